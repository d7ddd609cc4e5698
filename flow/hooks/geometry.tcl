# ==============================================================================
# geometry.tcl : macro rows, lane bands and keep-out from the core
# ==============================================================================

# Sourced by the floorplan, macro, pin and region hooks so that all of them
# work from one set of coordinates (microns).

set geo_block   [ord::get_db_block]
set geo_dbu     [$geo_block getDbUnitsPerMicron]
set geo_die     [$geo_block getDieArea]
set geo_core    [$geo_block getCoreArea]
set die_x1      [expr {[$geo_die xMax] / double($geo_dbu)}]
set die_y1      [expr {[$geo_die yMax] / double($geo_dbu)}]
set core_x0     [expr {[$geo_core xMin] / double($geo_dbu)}]
set core_y0     [expr {[$geo_core yMin] / double($geo_dbu)}]
set core_x1     [expr {[$geo_core xMax] / double($geo_dbu)}]
set core_y1     [expr {[$geo_core yMax] / double($geo_dbu)}]

# Skew-buffer macro
set geo_macro   [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set macro_w     [expr {[$geo_macro getWidth] / double($geo_dbu)}]
set macro_h     [expr {[$geo_macro getHeight] / double($geo_dbu)}]
set channel     40.0
set middle_gap  7.56
set row_height  3.78

# Rows A to D (lanes 0 to 3), south edge of each
set middle [expr {$core_y0 + round(($core_y1 - $core_y0) / 2.0 / $row_height) * $row_height}]
set row_y [dict create \
    0 $core_y0 \
    1 [expr {$middle - $middle_gap / 2.0 - $macro_h}] \
    2 [expr {$middle + $middle_gap / 2.0}] \
    3 [expr {$core_y1 - $macro_h}]]
set row_orient [dict create 0 MX 1 R0 2 MX 3 R0]
set row_x1     [expr {$core_x0 + 2 * $macro_w + $channel}]

# Bands between the rows; each lane takes the half next to its macros' pins
set band1_y0 [expr {[dict get $row_y 0] + $macro_h}]
set band1_y1 [dict get $row_y 1]
set band2_y0 [expr {[dict get $row_y 2] + $macro_h}]
set band2_y1 [dict get $row_y 3]
set lane_band [dict create \
    0 [list $band1_y0 [expr {($band1_y0 + $band1_y1) / 2.0}]] \
    1 [list [expr {($band1_y0 + $band1_y1) / 2.0}] $band1_y1] \
    2 [list $band2_y0 [expr {($band2_y0 + $band2_y1) / 2.0}]] \
    3 [list [expr {($band2_y0 + $band2_y1) / 2.0}] $band2_y1]]

# Keep-out square at the die's north-east corner
set keep_out_side [expr {$die_y1 / 5.0}]
set keep_out [list [expr {$die_x1 - $keep_out_side}] [expr {$die_y1 - $keep_out_side}] $die_x1 $die_y1]
