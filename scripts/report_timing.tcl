# ==============================================================================
# report_timing.tcl : placed or routed timing at the slow and fast corners
# ==============================================================================

# usage: openroad -no_init -exit report_timing.tcl
#   FDC_TIMING_ODB   database
#   FDC_TIMING_SDC   constraints to read
#   FDC_TIMING_SPEF  optional: parasitics per corner as slow=FILE,fast=FILE,
#                    or "none" for a synthesized netlist without wires;
#                    without it, parasitics are estimated from placement
#   FDC_TIMING_PATHS optional: number of worst endpoints to list (default 40)

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_256x64_c2_bm_bist

define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib

read_db  $::env(FDC_TIMING_ODB)
read_sdc $::env(FDC_TIMING_SDC)
source   $platform/setRC.tcl

if {[info exists ::env(FDC_TIMING_SPEF)] && $::env(FDC_TIMING_SPEF) eq "none"} {
    puts "parasitics: none"
} elseif {[info exists ::env(FDC_TIMING_SPEF)]} {
    foreach entry [split $::env(FDC_TIMING_SPEF) ,] {
        lassign [split $entry =] corner file
        read_spef -corner $corner $file
    }
} else {
    estimate_parasitics -placement
}

set paths 40
if {[info exists ::env(FDC_TIMING_PATHS)]} {
    set paths $::env(FDC_TIMING_PATHS)
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

# Setup is worst at the slow corner and hold at the fast one.
puts "summary setup"
report_worst_slack -max -digits 3
report_tns -max -digits 2
puts "summary hold"
report_worst_slack -min -digits 3
report_tns -min -digits 2

# ------------------------------------------------------------------------------
# Worst endpoints
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 \
    -corner slow -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -corner fast -format end
