# ==============================================================================
# reroute.tcl : net snapshot and rerouting of changed nets
# ==============================================================================

# The plain fill goes before an edit and comes back after it. remove_fillers
# would also take the decap cells, which must stay where the router saw them.
proc remove_fill_cells {block} {
    foreach inst [$block getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

# A net's pins, with each cell's place and master
proc net_state {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
    }
    return [lsort $pins]
}

proc net_snapshot {block} {
    set states [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set states [$net getName] [net_state $net]
        }
    }
    return $states
}

# Wires of every net whose pins changed or moved since the snapshot are
# destroyed. The global routes are then made afresh for every net, and the
# detailed router routes the nets that have no wires and keeps the others.
# Rerouted long nets can break the antenna rules again, so antenna repair
# and detailed routing repeat up to three times.
proc reroute_changed {block before drc_report} {
    set touched 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_state $net]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    puts "reroute: $touched nets to route again"

    global_route
    detailed_route -output_drc $drc_report -verbose 0

    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route -output_drc $drc_report -verbose 0
    }
    return $touched
}
