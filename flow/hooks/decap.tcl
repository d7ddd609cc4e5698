# ==============================================================================
# decap.tcl : decoupling cells beside the clock network
# ==============================================================================

# The kit's decap cells are placed before detailed routing, so that the
# router keeps its Metal1 pads clear of their supply fingers. Placed into
# the gaps of a routed design they broke M1.b.
#
# Every gap is first filled with candidates, and the decap cells nearest a
# clock driver are kept until the target is reached. Tiles of 40 um whose
# estimated droop at a clock edge is still over 10% then take candidates
# in their own gaps, and where those run out, in their eight neighbours
# until the 3 x 3 block meets 10%. No 10 um bin gives more than 60% of its
# free sites to decap cells, so the finishing repair and the ECO rounds
# keep room in every neighbourhood. The kept cells are fixed, and the
# later stages remove only the plain fill.

set target_ff    1200000.0
set bin_um       10.0
set bin_share    0.6
set reach_um     80.0
set limit        0.10
set decap_ff     [dict create sg13g2_decap_8 35.5 sg13g2_decap_4 17.9]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Droop estimate
# ------------------------------------------------------------------------------

# Wires are estimated from the placement and used unscaled. On run 25
# each total (clock charge, register charge, idle capacitance) came within
# 1% of the routed base's typical extraction, and the clock charge of nine
# tiles in ten within 5%. The global-route estimate read the clock wires
# 12% high.
source [file join [file dirname [info script]] droop_tiles.tcl]
set tile_um 40.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set energy [droop_read_energy $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set tiles  [droop_tally $energy $tile_um $decap_ff 0]
dict for {key tile} $tiles {
    if {[dict exists $tile problems]} {
        error "decap: tile $key: [lindex [dict get $tile problems] 0]"
    }
}

# ------------------------------------------------------------------------------
# Clock drivers
# ------------------------------------------------------------------------------

# Buffers and gates whose output drives a clock net, hashed by 40 um tile
set drivers [dict create]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lassign [$inst getLocation] x y
            set master [$inst getMaster]
            set cx [expr {($x + [$master getWidth] / 2.0) / $dbu}]
            set cy [expr {($y + [$master getHeight] / 2.0) / $dbu}]
            dict lappend drivers "[expr {int($cx / $tile_um)}],[expr {int($cy / $tile_um)}]" [list $cx $cy]
            break
        }
    }
}
puts "decap: [dict size $drivers] tiles hold clock drivers"

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

set free       [dict create]
set candidates {}
set plain      {}
foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    set cell   [$master getName]
    lassign [$inst getLocation] x y
    set cx  [expr {($x + [$master getWidth] / 2.0) / $dbu}]
    set cy  [expr {($y + [$master getHeight] / 2.0) / $dbu}]
    set bin "[expr {int($cx / $bin_um)}],[expr {int($cy / $bin_um)}]"
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set sum [expr {[dict exists $free $bin] ? [dict get $free $bin] : 0.0}]
    dict set free $bin [expr {$sum + $area}]
    if {![dict exists $decap_ff $cell]} {
        lappend plain $inst
        continue
    }
    set tile [droop_tile $inst [$core xMin] [$core yMin] $dbu $tile_um]

    # Nearest clock driver within reach
    set best $reach_um
    set tx [expr {int($cx / $tile_um)}]
    set ty [expr {int($cy / $tile_um)}]
    for {set i -2} {$i <= 2} {incr i} {
        for {set j -2} {$j <= 2} {incr j} {
            set key "[expr {$tx + $i}],[expr {$ty + $j}]"
            if {![dict exists $drivers $key]} {
                continue
            }
            foreach point [dict get $drivers $key] {
                lassign $point px py
                set distance [expr {hypot($px - $cx, $py - $cy)}]
                if {$distance < $best} {
                    set best $distance
                }
            }
        }
    }
    lappend candidates [list $best $inst $bin $area [dict get $decap_ff $cell] $tile]
}

foreach inst $plain {
    odb::dbInst_destroy $inst
}

# ------------------------------------------------------------------------------
# Selection
# ------------------------------------------------------------------------------

set placed_ff 0.0
set used      [dict create]
set kept      0
set kept_area 0.0
set farthest  0.0
set spare     [dict create]
set rejected  {}
foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance inst bin area capacitance tile
    set share [expr {[dict exists $used $bin] ? [dict get $used $bin] : 0.0}]
    if {$share + $area > $bin_share * [dict get $free $bin]} {
        lappend rejected $inst
        continue
    }
    if {$placed_ff >= $target_ff || $distance >= $reach_um} {
        dict lappend spare $tile [list $inst $bin $area $capacitance]
        continue
    }
    dict set used $bin [expr {$share + $area}]
    $inst setPlacementStatus FIRM
    droop_add tiles $tile decap $capacitance
    set placed_ff [expr {$placed_ff + $capacitance}]
    set kept_area [expr {$kept_area + $area}]
    set farthest  $distance
    incr kept
}

set free_area 0.0
dict for {bin area} $free {
    set free_area [expr {$free_area + $area}]
}
puts [format "decap: %d cells, %.3f nF, %.0f um2 of %.0f um2 free (%.1f%%), farthest %.1f um from a clock driver" \
    $kept [expr {$placed_ff / 1e6}] $kept_area $free_area [expr {100.0 * $kept_area / $free_area}] $farthest]

# ------------------------------------------------------------------------------
# Tiles over the limit
# ------------------------------------------------------------------------------

# Counts of tiles and of the blocks centred on them over the limit, among
# the tiles that draw clock charge
proc over_limit {tiles limit} {
    set tile_over  0
    set block_over 0
    dict for {key tile} $tiles {
        if {[droop_of $tile] == 0.0} {
            continue
        }
        incr tile_over  [expr {[droop_of $tile] > $limit}]
        incr block_over [expr {[droop_block $tiles $key] > $limit}]
    }
    return [list $tile_over $block_over]
}

proc worst_droop {tiles} {
    set worst 0.0
    dict for {key tile} $tiles {
        set worst [expr {max($worst, [droop_of $tile])}]
    }
    return $worst
}

lassign [over_limit $tiles $limit] tile_over block_over
puts [format "decap: after the clock-driver rule %d tiles over %.0f%%, %d 3 x 3 blocks, worst tile %.1f%% (estimate)" \
    $tile_over [expr {100 * $limit}] $block_over [expr {100.0 * [worst_droop $tiles]}]]

# A tile takes its own gaps first. The block pass then serves the worst
# block first, from its middle tile outwards.
set next      [dict create]
set extra     0
set extra_ff  0.0
set extra_area 0.0
set touched   [dict create]
foreach pass {tile block} {
    set order {}
    dict for {key tile} $tiles {
        set droop [expr {$pass eq "tile" ? [droop_of $tile] : [droop_block $tiles $key]}]
        if {[droop_of $tile] > 0.0 && $droop > $limit} {
            lappend order [list $key $droop]
        }
    }
    foreach entry [lsort -real -decreasing -index 1 $order] {
        set key [lindex $entry 0]
        lassign [split $key ,] column row
        set sources [list $key]
        if {$pass eq "block"} {
            foreach {dx dy} {-1 0 1 0 0 -1 0 1 -1 -1 1 -1 -1 1 1 1} {
                lappend sources "[expr {$column + $dx}],[expr {$row + $dy}]"
            }
        }
        foreach source $sources {
            if {![dict exists $spare $source]} {
                continue
            }
            set list  [dict get $spare $source]
            set index [expr {[dict exists $next $source] ? [dict get $next $source] : 0}]
            while {$index < [llength $list]} {
                set droop [expr {$pass eq "tile" ? [droop_of [dict get $tiles $key]] : [droop_block $tiles $key]}]
                if {$droop <= $limit} {
                    break
                }
                lassign [lindex $list $index] inst bin area capacitance
                incr index
                set share [expr {[dict exists $used $bin] ? [dict get $used $bin] : 0.0}]
                if {$share + $area > $bin_share * [dict get $free $bin]} {
                    lappend rejected $inst
                    continue
                }
                dict set used $bin [expr {$share + $area}]
                $inst setPlacementStatus FIRM
                droop_add tiles $source decap $capacitance
                dict incr touched $source
                set extra_ff   [expr {$extra_ff + $capacitance}]
                set extra_area [expr {$extra_area + $area}]
                incr extra
            }
            dict set next $source $index
        }
    }
}

# Candidates not taken
foreach inst $rejected {
    odb::dbInst_destroy $inst
}
dict for {source list} $spare {
    set index [expr {[dict exists $next $source] ? [dict get $next $source] : 0}]
    foreach candidate [lrange $list $index end] {
        odb::dbInst_destroy [lindex $candidate 0]
    }
}

lassign [over_limit $tiles $limit] tile_over block_over
puts [format "decap: %d more cells in %d tiles, %.3f nF, %.0f um2; %d tiles over %.0f%%, %d 3 x 3 blocks, worst tile %.1f%% (estimate)" \
    $extra [dict size $touched] [expr {$extra_ff / 1e6}] $extra_area $tile_over [expr {100 * $limit}] $block_over \
    [expr {100.0 * [worst_droop $tiles]}]]

global_connect
