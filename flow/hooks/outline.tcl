# ==============================================================================
# outline.tcl : die and core sized from the netlist's cell area
# ==============================================================================

# Starting utilization is the cell area after scan replacement plus the macro
# area, over the core less the part of the keep-out inside it. The die is 3:2
# with a margin all round, and the keep-out is a square at its north-east
# corner, one fifth of the die's short edge on a side.

set block       [ord::get_db_block]
set db          [ord::get_db]
set dbu         [$block getDbUnitsPerMicron]
set utilization $::env(FDC_UTILIZATION)
set margin      $::env(FDC_MARGIN)
set site_width  0.48
set row_height  3.78

# ------------------------------------------------------------------------------
# Cell and macro area
# ------------------------------------------------------------------------------

# ABC's buffers are removed here rather than later in the floorplan step, so
# that the area is that of the cells the floorplan keeps.
remove_buffers

set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]

    # Each flop is costed as its scan twin, which replaces it after the floorplan.
    if {[regexp {^sg13g2_(dfrbpq?_[12])$} $name -> flop]} {
        set master [$db findMaster sg13g2_s$flop]
        incr flop_count
    }

    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]

    # The floorplan gives every load of a tie cell a tie cell of its own.
    if {[regexp {^sg13g2_tie(hi|lo)$} $name -> level]} {
        set loads 0
        set output [$inst findITerm [string toupper "L_$level"]]
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set area [expr {$area * max(1, $loads)}]
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Bisection on the die height; free core area rises with the height.
proc free_core_area {height margin} {
    set width     [expr {1.5 * $height}]
    set keep_out  [expr {$height / 5.0 - $margin}]
    return [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $keep_out * $keep_out}]
}

set needed [expr {($cell_area + $macro_area) / $utilization}]
set low    500.0
set high   5000.0
while {$high - $low > 0.01} {
    set middle [expr {($low + $high) / 2.0}]
    if {[free_core_area $middle $margin] < $needed} {
        set low $middle
    } else {
        set high $middle
    }
}

# Core corners snap to whole sites and rows.
set core_x0 [expr {ceil($margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($margin / $row_height) * $row_height}]
set core_w  [expr {round((1.5 * $high - 2 * $margin) / $site_width) * $site_width}]
set core_h  [expr {round(($high - 2 * $margin) / $row_height) * $row_height}]
set die_w   [expr {$core_w + 2 * $core_x0}]
set die_h   [expr {$core_h + 2 * $core_y0}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x0 $core_y0 \
    [expr {$core_x0 + $core_w}] [expr {$core_y0 + $core_h}]]

puts [format "outline: %d flops, cell area %.0f um2 with scan, macro area %.0f um2" \
    $flop_count $cell_area $macro_area]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, keep-out %.2f um" \
    $die_w $die_h $core_w $core_h [expr {$die_h / 5.0}]]
