# ==============================================================================
# macros.tcl : skew-buffer macros in four rows on the west edge
# ==============================================================================

# Rows from south to north: A (lane 0, pins north), B (lane 1, pins south),
# C (lane 2, pins north), D (lane 3, pins south). A and D are flush with the
# core's south and north edges, B and C stand back to back at mid height, and
# each row holds the lane's even bank on the west and its odd bank east of a
# 40 um channel. The macros' pins lie on their south edge in R0, so MX faces
# them north.

source [file join [file dirname [info script]] geometry.tcl]

set macros {}
foreach inst [$geo_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {u_lane([0-3]).*u_ram_(even|odd)} [$inst getName] -> lane bank]} {
        error "macros: unexpected macro [$inst getName]"
    }
    lappend macros [list $inst $lane $bank]
}
if {[llength $macros] != 8} {
    error "macros: found [llength $macros] skew-buffer macros, expected 8"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

foreach entry $macros {
    lassign $entry inst lane bank
    set x [expr {$core_x0 + ($bank eq "odd" ? $macro_w + $channel : 0.0)}]
    set y [dict get $row_y $lane]
    place_macro -macro_name [$inst getName] \
        -location [list $x $y] \
        -orientation [dict get $row_orient $lane] \
        -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: lane %d %-4s at %8.2f %8.2f %s" $lane $bank $x $y \
        [dict get $row_orient $lane]]
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

# The channels between the banks carry north-south wiring, so only repair
# buffers may sit there (soft blockage). The slot between rows B and C is too
# narrow for useful logic and is blocked outright.
foreach lane {0 1 2 3} {
    set y [dict get $row_y $lane]
    create_blockage -soft -region [list [expr {$core_x0 + $macro_w}] $y \
        [expr {$core_x0 + $macro_w + $channel}] [expr {$y + $macro_h}]]
}
create_blockage -region [list $core_x0 [expr {$middle - $middle_gap / 2.0}] \
    $row_x1 [expr {$middle + $middle_gap / 2.0}]]

