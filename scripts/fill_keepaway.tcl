# ==============================================================================
# fill_keepaway.tcl : wider fill spacing beside clock and critical nets
# ==============================================================================

# usage: openroad -no_init -exit fill_keepaway.tcl
#   FDC_KEEPAWAY_ODB   routed database
#   FDC_KEEPAWAY_NETS  list of the nets kept clear, one name a line
#   FDC_KEEPAWAY_SPEF  optional: parasitics at the slow corner, without
#                      fill; with it the nets are chosen and the list is
#                      written, without it the list is read
#   FDC_KEEPAWAY_OUT   boxes for scripts/fill.py: LAYER X1 Y1 X2 Y2 (um)
#
# A net is critical when its driver's setup slack at the slow corner is
# under 0.5 ns at the ECO revision's 7.25 ns, and the ECO revision reads
# the base's list, so that both keep the same nets clear. On its own layer the fill stays
# 1.5 um from such a net (0.42 um elsewhere), and on the layers above and
# below it stays 0.3 um clear of its outline, so no fill lies over or
# under it.

set lib      $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram     RM_IHPSG13_1P_256x64_c2_bm_bist
set critical 0.5
set beside   1.5
set across   0.3

read_liberty $lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $lib/${sram}_slow_1p08V_125C.lib
read_db      $::env(FDC_KEEPAWAY_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# Routing layers in order, for the neighbours of each
set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    }
}

# Nets to keep clear
set kept {}
if {[info exists ::env(FDC_KEEPAWAY_SPEF)]} {
    read_spef $::env(FDC_KEEPAWAY_SPEF)
    set ::env(FDC_CORE_PERIOD) 7.25
    set ::clock_tree_built 1
    source constraints/func.sdc
    set_propagated_clock [all_clocks]

    set clock_count 0
    set critical_count 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend kept $net
            incr clock_count
            continue
        }
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet [$driver getName /]]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $critical} {
            lappend kept $net
            incr critical_count
        }
    }
    puts "fill_keepaway: $clock_count clock nets, $critical_count critical nets"
    set names [open $::env(FDC_KEEPAWAY_NETS) w]
    foreach net $kept {
        puts $names [$net getName]
    }
    close $names
} else {
    set names [open $::env(FDC_KEEPAWAY_NETS) r]
    set missing 0
    while {[gets $names name] >= 0} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            incr missing
            continue
        }
        if {[$net getWire] ne "NULL"} {
            lappend kept $net
        }
    }
    close $names
    puts "fill_keepaway: [llength $kept] nets from the list, $missing not in this database"
}

# Wire outlines, grown on the net's own layer and on its neighbours
set out [open $::env(FDC_KEEPAWAY_OUT) w]
set boxes 0
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net $kept {
    set itr [odb::dbWirePathItr]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                continue
            }
            set name  [[$box getTechLayer] getName]
            set index [lsearch $routing $name]
            set x1 [expr {[$box xMin] / double($dbu)}]
            set y1 [expr {[$box yMin] / double($dbu)}]
            set x2 [expr {[$box xMax] / double($dbu)}]
            set y2 [expr {[$box yMax] / double($dbu)}]
            foreach {offset grow} [list 0 $beside -1 $across 1 $across] {
                set other [lindex $routing [expr {$index + $offset}]]
                if {$other eq "" || $index + $offset < 0} {
                    continue
                }
                puts $out [format "%s %.3f %.3f %.3f %.3f" $other \
                    [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
                incr boxes
            }
        }
    }
}
close $out
puts "fill_keepaway: $boxes boxes"
if {$boxes == 0} {
    error "fill_keepaway: no boxes written"
}
