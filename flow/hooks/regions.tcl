# ==============================================================================
# regions.tcl : lane region guides beside each lane's macro pins
# ==============================================================================

# Each lane's packer, accumulator and read scheduler stay in a strip along its
# own macros' pin edge, which keeps the accumulator-to-address loop short.
# The Farrow and rotator stages are left free, so the placer draws them east
# towards the combiner through the middle of the band. The global placer
# keeps other cells out of a region, so the strips are sized to their groups
# (about 50% full) and no larger.

source [file join [file dirname [info script]] geometry.tcl]

set region_x1     [expr {$row_x1 + 60.0}]
set region_height 165.0

foreach lane {0 1 2 3} {
    # Lanes 0 and 2 face north from rows A and C, lanes 1 and 3 south from B and D.
    lassign [dict get $lane_band $lane] band_y0 band_y1
    if {$lane % 2 == 0} {
        set band_y1 [expr {$band_y0 + $region_height}]
    } else {
        set band_y0 [expr {$band_y1 - $region_height}]
    }
    set box [lmap value [list $core_x0 $band_y0 $region_x1 $band_y1] {expr {round($value * $geo_dbu)}}]

    set region [odb::dbRegion_create $geo_block lane${lane}_region]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region lane${lane}_group]

    set members 0
    foreach inst [$geo_block getInsts] {
        set name [$inst getName]
        if {![regexp "^u_lane${lane}\[./\]" $name]} {
            continue
        }
        if {[regexp {u_farrow|u_rotator} $name] || [[$inst getMaster] isBlock]} {
            continue
        }
        $group addInst $inst
        incr members
    }
    puts [format "regions: lane %d %d cells in %.1f %.1f %.1f %.1f" $lane $members \
        $core_x0 $band_y0 $region_x1 $band_y1]
}
