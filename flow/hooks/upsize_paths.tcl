# ==============================================================================
# upsize_paths.tcl : setup repair by trial sizing on extracted wires
# ==============================================================================

# Sourced by eco_round.tcl once the extracted wires are read. replace_cell
# leaves each net's extracted parasitics in place, as a new size leaves the
# net's wires where they were, so every trial is timed on the extracted
# wires. Each step takes the worst endpoint under the margin
# (FDC_ROUND_SETUP), tries each larger size of every gate and buffer on its
# worst path, and keeps the size that raises the endpoints under the margin
# most, by 5 ps at least, unless it lowers the worst setup slack, takes
# hold under min_hold or adds a slew or load miss. Registers, delay cells,
# macros and the clock tree keep their size, and a size that does not fit
# in the cell's row is not tried.

proc larger_cells {cell} {
    if {![regexp {^(.*)_([0-9]+)$} $cell -> family size]} {
        return {}
    }
    set larger {}
    foreach candidate {2 4 8 16} {
        if {$candidate > $size && [get_lib_cells -quiet */${family}_$candidate] ne ""} {
            lappend larger ${family}_$candidate
        }
    }
    return $larger
}

# The clock tree is frozen, and its small buffers lie on every path's clock
# side, so cells that drive a clock net are never sized.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Cells of each row, as {x_min x_max name} by the row's y, with the rows'
# own spans. A size is tried only where the larger cell fits in the free
# span around the cell within less than a row's height of shift, so that
# legalization keeps it in its row. A cell that leaves its row takes its
# nets' extracted wires with it: in run 22's first round a buf_4 that
# legalization had moved three rows down had its nets rerouted, and the
# round's gain on lane 2's rotator path was lost in routing.
proc row_index {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
            continue
        }
        set box [$inst getBBox]
        dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set height [[lindex [$block getRows] 0] getBBox]
    return [list $cells $rows [expr {[$height yMax] - [$height yMin]}]]
}

proc fits_in_row {index inst width} {
    lassign $index cells rows height
    set box [$inst getBBox]
    set y   [$box yMin]
    set x0  [$box xMin]
    set left  {}
    set right {}
    foreach span [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
        lassign $span row_min row_max
        if {$row_min <= $x0 && $x0 < $row_max} {
            set left $row_min
            set right $row_max
        }
    }
    if {$left eq ""} {
        return 0
    }
    foreach cell [dict get $cells $y] {
        lassign $cell min max name
        if {$name eq [$inst getName]} {
            continue
        }
        if {$max <= $x0 && $max > $left} {
            set left $max
        } elseif {$min >= $x0 && $min < $right} {
            set right $min
        } elseif {$min < $x0 && $max > $x0} {
            return 0
        }
    }
    if {$right - $left < $width} {
        return 0
    }
    set shift [expr {max(0, $x0 + $width - $right)}]
    return [expr {$shift < $height}]
}

proc limit_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Sum of what the endpoints lack to the margin
proc shortfall {pins margin} {
    set sum 0.0
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack < $margin} {
            set sum [expr {$sum + $slack - $margin}]
        }
    }
    return $sum
}

set margin   $::env(FDC_ROUND_SETUP)
set min_hold [expr {min([worst_slack -min], 0.03)}]
set sized    [dict create]
set stuck    {}
for {set step 0} {$step < 100} {incr step} {
    # Path objects do not outlive a netlist edit; pins and cells do.
    set pins {}
    set drivers {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                     -slack_max $margin -sort_by_slack] {
        set pin [$end pin]
        lappend pins $pin
        if {$drivers eq "" && [get_full_name $pin] ni $stuck} {
            set target $pin
            foreach path_pin [[$end path] pins] {
                if {[get_property $path_pin direction] eq "output" && ![$path_pin is_top_level_port]} {
                    lappend drivers [get_cells -of_objects $path_pin]
                }
            }
        }
    }
    if {$drivers eq ""} {
        break
    }

    set index          [row_index [ord::get_db_block]]
    set base_shortfall [shortfall $pins $margin]
    set base_worst     [worst_slack -max]
    set base_limits    [limit_misses]
    set best_gain      0.005
    set best           {}
    foreach inst $drivers {
        set name   [get_full_name $inst]
        set master [[sta::sta_to_db_inst $inst] getMaster]
        set cell   [$master getName]
        if {[$master isBlock] || [$master isSequential] || [string match *dlygate* $cell]
            || [drives_clock [sta::sta_to_db_inst $inst]]} {
            continue
        }
        foreach larger [larger_cells $cell] {
            set width [[[ord::get_db] findMaster $larger] getWidth]
            if {![fits_in_row $index [sta::sta_to_db_inst $inst] $width]} {
                continue
            }
            replace_cell $name $larger
            set gain [expr {[shortfall $pins $margin] - $base_shortfall}]
            if {$gain > $best_gain && [worst_slack -max] >= $base_worst - 1e-4
                && [worst_slack -min] >= $min_hold && [limit_misses] <= $base_limits} {
                set best_gain $gain
                set best [list $name $cell $larger]
            }
            replace_cell $name $cell
        }
    }

    if {$best eq ""} {
        lappend stuck [get_full_name $target]
        continue
    }
    lassign $best name cell larger
    replace_cell $name $larger
    if {![dict exists $sized $name]} {
        dict set sized $name $cell
    }
    puts [format "upsize_paths: %s %s -> %s, %.3f ns gained under the margin, worst %.3f ns" \
              $name $cell $larger $best_gain [worst_slack -max]]
}
puts "upsize_paths: [dict size $sized] cells sized up, [llength $stuck] endpoints left under the margin"
foreach name $stuck {
    puts "upsize_paths: left under the margin $name"
}
