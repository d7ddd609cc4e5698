# ==============================================================================
# decap.tcl : decoupling cells beside the clock network
# ==============================================================================

# The kit's decap cells are placed before detailed routing, so that the
# router keeps its Metal1 pads clear of their supply fingers. Placed into
# the gaps of a routed design they broke M1.b.
#
# Every gap is first filled with candidates, and the decap cells nearest a
# clock driver are kept until the target is reached. No 10 um bin gives
# more than 60% of its free sites to decap cells, so the finishing repair
# and the ECO rounds keep room in every neighbourhood. The kept cells are
# fixed, and the later stages remove only the plain fill.

set target_ff    1200000.0
set bin_um       10.0
set bin_share    0.6
set reach_um     80.0
set decap_ff     [dict create sg13g2_decap_8 35.5 sg13g2_decap_4 17.9]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock drivers
# ------------------------------------------------------------------------------

# Buffers and gates whose output drives a clock net, hashed by 40 um tile
set tile_um 40.0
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
    lappend candidates [list $best $inst $bin $area [dict get $decap_ff $cell]]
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
foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance inst bin area capacitance
    set share [expr {[dict exists $used $bin] ? [dict get $used $bin] : 0.0}]
    if {$placed_ff >= $target_ff || $distance >= $reach_um
        || $share + $area > $bin_share * [dict get $free $bin]} {
        odb::dbInst_destroy $inst
        continue
    }
    dict set used $bin [expr {$share + $area}]
    $inst setPlacementStatus FIRM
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

global_connect
