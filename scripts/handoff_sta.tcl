# ==============================================================================
# handoff_sta.tcl : port constraints of one mode at three corners
# ==============================================================================

# usage: sta -no_init -exit handoff_sta.tcl
#        openroad -no_init -exit handoff_sta.tcl
#   FDC_HANDOFF_DIR   folder of the views
#   FDC_HANDOFF_MODE  func or shift
#   FDC_HANDOFF_SDC   handoff: in plain sta, the hand-off netlist and the
#                     views' SDC of the mode, read as it stands
#                     project: in openroad, the final database and the
#                     project's SDC of the mode, as sign-off reads them
#   FDC_HANDOFF_ODB   final database, for the project's run
#   FDC_CORE_PERIOD   7.25 for the ECO revision, read by the project's SDC
#
# Both runs print the worst slacks and a few ports' arrival or required
# time at each corner, which must be equal. The project's run reads the
# database because sign-off's sdc.tcl leaves the SRAMs out of the mean
# arrival only where it sees one.

set views    [file normalize $::env(FDC_HANDOFF_DIR)]
set mode     $::env(FDC_HANDOFF_MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set root     [file normalize [file join [file dirname [info script]] ..]]

# ------------------------------------------------------------------------------
# Netlist, Liberty and parasitics
# ------------------------------------------------------------------------------

define_corners slow typ fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner typ  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ  $sram_lib/${sram}_typ_1p20V_25C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib

if {$::env(FDC_HANDOFF_SDC) eq "handoff"} {
    read_verilog $views/whitchurch_fdc.v
    link_design whitchurch_fdc
} else {
    read_db $::env(FDC_HANDOFF_ODB)
}

foreach corner {slow typ fast} {
    read_spef -corner $corner $views/whitchurch_fdc_$corner.spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

if {$::env(FDC_HANDOFF_SDC) eq "handoff"} {
    read_sdc $views/whitchurch_fdc_$mode.sdc
} else {
    set ::clock_tree_built 1
    cd $root
    source constraints/$mode.sdc
}

# ------------------------------------------------------------------------------
# Port figures
# ------------------------------------------------------------------------------

# Full timing first: report_arrival starts no search of its own.
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# One port of each budget group
set inputs  {s0_axis_tdata[0] s3_axis_tvalid cmd_tdata[29] rsp_tready scan_in[0] scan_in[7]}
set outputs {m_axis_tdata[0] m_axis_tvalid cmd_tready rsp_tdata[31] scan_out[0] scan_out[7]}

foreach corner {slow typ fast} {
    foreach port $inputs {
        puts "== input $port $corner"
        report_arrival -scene $corner -digits 4 [get_ports $port]
    }
    foreach port $outputs {
        puts "== output $port $corner"
        report_required -scene $corner -digits 4 [get_ports $port]
    }
}
