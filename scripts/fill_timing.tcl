# ==============================================================================
# fill_timing.tcl : slack of one mode and corner on given parasitics
# ==============================================================================

# usage: openroad -no_init -exit fill_timing.tcl
#   FDC_TIMING_ODB     final database
#   FDC_TIMING_SPEF    its parasitics at this corner
#   FDC_TIMING_CORNER  slow, typ or fast
#   FDC_TIMING_MODE    func or shift
#   FDC_CORE_PERIOD    7.25 for the ECO revision, read by constraints/func.sdc
#
# One corner a session, as sign-off times them. The last line is
# "fill_timing: MODE CORNER setup WNS hold WNS", and the exit status is 1
# when either is negative.

set corner   $::env(FDC_TIMING_CORNER)
set mode     $::env(FDC_TIMING_MODE)
set lib      $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram     RM_IHPSG13_1P_256x64_c2_bm_bist

# Cell and SRAM corners
set pvts [dict create \
    slow {slow_1p08V_125C slow_1p08V_125C} \
    typ  {typ_1p20V_25C   typ_1p20V_25C} \
    fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $pvts $corner] cell_pvt sram_pvt
read_liberty $lib/sg13g2_stdcell_$cell_pvt.lib
read_liberty $lib/${sram}_$sram_pvt.lib

read_db   $::env(FDC_TIMING_ODB)
read_spef $::env(FDC_TIMING_SPEF)

# Port budgets count from the built tree's mean arrival, which depends on
# the parasitics, so the constraints are read after the SPEF.
set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -fields {cap slew fanout} -digits 3

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
puts [format "fill_timing: %s %s setup %.3f hold %.3f" $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
    exit 1
}
