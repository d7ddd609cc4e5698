# ==============================================================================
# handoff_sdc.tcl : stand-alone constraints of one mode
# ==============================================================================

# usage: openroad -no_init -exit handoff_sdc.tcl
#   FDC_HANDOFF_ODB   final database
#   FDC_HANDOFF_MODE  func or shift
#   FDC_HANDOFF_DIR   folder of the views, holding whitchurch_fdc_CORNER.spef
#   FDC_CORE_PERIOD   7.25 for the ECO revision; the base's 7.5 without it
#
# The project's constraints are written back by write_sdc, so that every
# budget is a plain number and nothing is sourced. With all three corners
# loaded, each port delay counts from the register clock pin nearest the
# clock's mean arrival at the three together.

set mode     $::env(FDC_HANDOFF_MODE)
set out      [file normalize $::env(FDC_HANDOFF_DIR)]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set root     [file normalize [file join [file dirname [info script]] ..]]

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

define_corners slow typ fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner typ  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ  $sram_lib/${sram}_typ_1p20V_25C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(FDC_HANDOFF_ODB)

foreach corner {slow typ fast} {
    read_spef -corner $corner $out/whitchurch_fdc_$corner.spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
cd $root
source constraints/$mode.sdc

write_sdc -no_timestamp -digits 4 $out/whitchurch_fdc_$mode.sdc

# Mean arrivals for the log
foreach clock {clk_core clk_cfg} {
    foreach corner {slow typ fast} {
        puts [format "handoff_sdc: %s %s mean arrival %.4f ns" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
