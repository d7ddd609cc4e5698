# ==============================================================================
# upsize_paths.tcl : setup repair by sizing up drivers on failing paths
# ==============================================================================

# repair_timing stopped with a segmentation fault in the global router's
# dirty-net callback when it sized a cell on the ECO's start database
# (run 17), while replace_cell outside it runs. Each pass takes the paths
# under the margin and sizes up by one step every driver on them that has
# a larger size; delay cells and macros are left alone.

proc larger_cell {cell} {
    if {![regexp {^(.*)_([0-9]+)$} $cell -> family size]} {
        return ""
    }
    foreach candidate {2 4 8 16} {
        if {$candidate > $size && [get_lib_cells -quiet */${family}_$candidate] ne ""} {
            return ${family}_$candidate
        }
    }
    return ""
}

set upsized 0
for {set pass 0} {$pass < 8} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 200 \
                  -slack_max $::env(FDC_ROUND_SETUP) -sort_by_slack]
    set chosen [dict create]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            set cell [get_property $inst ref_name]
            if {[string match *dlygate* $cell] || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
                continue
            }
            set larger [larger_cell $cell]
            if {$larger ne ""} {
                dict set chosen [get_full_name $inst] $larger
            }
        }
    }
    if {[dict size $chosen] == 0} {
        break
    }
    dict for {name larger} $chosen {
        replace_cell $name $larger
        incr upsized
    }
    puts "upsize_paths: pass $pass, [llength $ends] paths under the margin, [dict size $chosen] cells sized up"
}
puts "upsize_paths: $upsized cells sized up"
report_worst_slack -max -digits 3
