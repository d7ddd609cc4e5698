# ==============================================================================
# pins.tcl : ports by edge, next to the logic they serve
# ==============================================================================

# Sample inputs enter on the west edge at their own lane's band, the output
# leaves on the east edge level with the combiner, and the config streams,
# clocks, resets and scan ports sit on the south edge under the east column.

source [file join [file dirname [info script]] geometry.tcl]

set pin_pitch_west  2.52
set pin_pitch_south 2.88

# Pins in bus order, centred on one coordinate along an edge.
proc place_pin_line {names layer edge centre pitch die_x1} {
    set first [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    set index 0
    foreach name $names {
        set along [expr {$first + $index * $pitch}]
        switch $edge {
            west  { set location [list 0.0 $along];      set size {0.8 0.2} }
            east  { set location [list $die_x1 $along];  set size {0.8 0.2} }
            south { set location [list $along 0.0];      set size {0.2 0.8} }
        }
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# ------------------------------------------------------------------------------
# West: channelizer inputs
# ------------------------------------------------------------------------------

foreach lane {0 1 2 3} {
    lassign [dict get $lane_band $lane] band_y0 band_y1
    set names [concat [bus s${lane}_axis_tdata 16] [list s${lane}_axis_tvalid]]
    place_pin_line $names Metal3 west [expr {($band_y0 + $band_y1) / 2.0}] $pin_pitch_west $die_x1
}

# ------------------------------------------------------------------------------
# East: downlink mapper output
# ------------------------------------------------------------------------------

# The keep-out takes the column's north end, so the combiner and its output
# sit midway along the free part of the column.
set output_centre [expr {($core_y0 + [lindex $keep_out 1]) / 2.0}]
place_pin_line [concat [bus m_axis_tdata 24] [list m_axis_tvalid]] Metal3 east \
    $output_centre $pin_pitch_west $die_x1

# ------------------------------------------------------------------------------
# South: config streams, clocks, resets and scan
# ------------------------------------------------------------------------------

set south_names [concat \
    [bus cmd_tdata 32] [list cmd_tvalid cmd_tlast cmd_tready] \
    [bus rsp_tdata 32] [list rsp_tvalid rsp_tlast rsp_tready] \
    [list clk_cfg rst_cfg_n clk_core rst_core_n] \
    [list scan_en scan_mode] [bus scan_in 8] [bus scan_out 8]]
set column_centre [expr {($row_x1 + $core_x1) / 2.0}]
place_pin_line $south_names Metal2 south $column_centre $pin_pitch_south $die_x1

set placed 0
foreach bterm [$geo_block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
        incr placed
    }
}
puts "pins: $placed of [llength [$geo_block getBTerms]] ports placed"
