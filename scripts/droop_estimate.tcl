# ==============================================================================
# droop_estimate.tcl : supply droop at a clock edge by tile
# ==============================================================================

# usage: openroad -no_init -exit droop_estimate.tcl
#   FDC_DROOP_ODB   routed database
#   FDC_DROOP_SPEF  its parasitics at the typical corner
#   FDC_DROOP_CSV   table to write, one row a tile
#
# An estimate. Each 40 um tile draws its clock charge of one cycle in the
# edge from its own decap cells and idle logic alone, with no grid or
# package inductance and no refill: dV/V = Q / ((C_decap + C_idle) V).
# Every clock, clk_cfg included, is taken to switch in the same edge. The
# same figure for the 3 x 3 tiles centred on each, pooled, is given too.

set tile_um  40.0
set limit    0.10
set decap_ff [dict create sg13g2_decap_8 35.5 sg13g2_decap_4 17.9]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
set cell_lib $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set here     [file dirname [info script]]

foreach path [list $::env(FDC_DROOP_ODB) $::env(FDC_DROOP_SPEF) $cell_lib $sram_lib] {
    if {![file readable $path]} {
        puts "droop: FAIL cannot read $path"
        exit 1
    }
}

source [file join $here .. flow hooks droop_tiles.tcl]

read_db $::env(FDC_DROOP_ODB)
read_liberty $cell_lib
read_liberty $sram_lib
set ::clock_tree_built 1
read_sdc [file join $here .. constraints func.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(FDC_DROOP_SPEF)

set energy [droop_read_energy $cell_lib]
set tiles  [droop_tally $energy $tile_um $decap_ff 1]

# ------------------------------------------------------------------------------
# Problems
# ------------------------------------------------------------------------------

set failed 0
dict for {key tile} $tiles {
    if {[dict exists $tile problems]} {
        incr failed
        foreach problem [lrange [dict get $tile problems] 0 4] {
            puts "droop: tile $key: $problem"
        }
    }
}
if {$failed} {
    puts "droop: FAIL $failed tiles with problems"
    exit 1
}

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

proc value {tile key} {
    return [expr {[dict exists $tile $key] ? [dict get $tile $key] : 0}]
}

set rows    {}
set sums    [dict create clock_net 0.0 clock_cell 0.0 sink 0.0 decap 0.0 idle 0.0]
foreach key [lsort -dictionary [dict keys $tiles]] {
    set tile [dict get $tiles $key]
    foreach name [dict keys $sums] {
        dict set sums $name [expr {[dict get $sums $name] + [value $tile $name]}]
    }
    lappend rows [list $key [droop_of $tile] $tile [droop_block $tiles $key]]
}

set csv [open $::env(FDC_DROOP_CSV) w]
puts $csv "column,row,x_um,y_um,clock_net_fC,clock_cell_fC,register_fC,registers,decap_4,decap_8,decap_fF,idle_fF,droop_estimate_pct,block_estimate_pct"
foreach row $rows {
    lassign $row key droop tile pooled
    lassign [split $key ,] column line
    puts $csv [format "%d,%d,%.0f,%.0f,%.1f,%.1f,%.1f,%d,%d,%d,%.1f,%.1f,%.2f,%.2f" $column $line \
        [expr {$column * $tile_um}] [expr {$line * $tile_um}] \
        [value $tile clock_net] [value $tile clock_cell] [value $tile sink] [value $tile sinks] \
        [value $tile sg13g2_decap_4] [value $tile sg13g2_decap_8] [value $tile decap] [value $tile idle] \
        [expr {100.0 * $droop}] [expr {100.0 * $pooled}]]
}
close $csv

# Totals
set period [get_property [get_clocks clk_core] period]
set charge [expr {[dict get $sums clock_net] + [dict get $sums clock_cell] + [dict get $sums sink]}]
puts [format "droop: clock nets %.4f nC, clock cells %.4f nC, registers %.4f nC a cycle (%.1f mW at %.2f ns)" \
    [expr {[dict get $sums clock_net] / 1e6}] [expr {[dict get $sums clock_cell] / 1e6}] \
    [expr {[dict get $sums sink] / 1e6}] [expr {$charge * 1e-15 * $::droop_volts / ($period * 1e-9) * 1e3}] $period]
puts [format "droop: decap %.3f nF, idle logic %.3f nF, %d port-driven clock nets and %d macro clock pins left out" \
    [expr {[dict get $sums decap] / 1e6}] [expr {[dict get $sums idle] / 1e6}] \
    [dict get $::droop_totals port_nets] [dict get $::droop_totals macro_pins]]

# Worst tiles
puts ""
puts "Worst tiles (estimate, origin at the core's lower left corner)"
puts [format "%-9s %-12s %9s %9s %6s %9s %9s %7s %7s" tile "x, y (um)" "clock fC" "regs fC" regs "decap fF" "idle fF" "dV/V" "3 x 3"]
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 19] {
    lassign $row key droop tile pooled
    lassign [split $key ,] column line
    puts [format "%-9s %-12s %9.1f %9.1f %6d %9.1f %9.1f %6.1f%% %6.1f%%" "($key)" \
        [format "%.0f, %.0f" [expr {$column * $tile_um}] [expr {$line * $tile_um}]] \
        [expr {[value $tile clock_net] + [value $tile clock_cell]}] [value $tile sink] [value $tile sinks] \
        [value $tile decap] [value $tile idle] [expr {100.0 * $droop}] [expr {100.0 * $pooled}]]
}

# Histogram of the tiles that draw clock charge
puts ""
puts "Tiles by droop (estimate)"
set bins [lrepeat 11 0]
set over 0
set block_over 0
set drawing 0
foreach row $rows {
    lassign $row key droop tile pooled
    if {$droop == 0.0} {
        continue
    }
    incr drawing
    set bin [expr {min(10, int(floor($droop * 50.0)))}]
    lset bins $bin [expr {[lindex $bins $bin] + 1}]
    incr over       [expr {$droop > $limit}]
    incr block_over [expr {$pooled > $limit}]
}
for {set bin 0} {$bin < 11} {incr bin} {
    set label [expr {$bin < 10 ? [format "%2d to %2d%%" [expr {2 * $bin}] [expr {2 * $bin + 2}]] : "20% and up"}]
    puts [format "%-10s %5d %s" $label [lindex $bins $bin] [string repeat # [expr {int(ceil([lindex $bins $bin] / 10.0))}]]]
}

set worst [lindex [lsort -real -decreasing -index 1 $rows] 0]
puts ""
puts [format "droop: %d tiles draw clock charge, %d over %.0f%% (%d 3 x 3 blocks), worst %.1f%% at (%s) (estimate)" \
    $drawing $over [expr {100 * $limit}] $block_over [expr {100.0 * [lindex $worst 1]}] [lindex $worst 0]]
