# ==============================================================================
# post_route_repair.tcl : slew, load and timing repair on extracted wires
# ==============================================================================

# usage: openroad -exit post_route_repair.tcl
#   FDC_REPAIR_ODB   routed and filled database, rewritten in place
#   FDC_REPAIR_SDC   its constraints, rewritten in place
#   FDC_REPAIR_SPEF  parasitics per corner as slow=FILE,fast=FILE, from
#                    extract_corners.tcl
#
# Run 13 came out of routing with 216 slew and 40 load misses and 16 setup
# misses once its wires were extracted: the flow repairs on estimated wires,
# and its fanout trees of single-drive buffers along the 780 um SRAM rows
# carry about 200 fF a net. This stage repairs the routed database against
# the extracted wires, routes only what changed, and refills the rows.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set fillers  {sg13g2_fill_1 sg13g2_fill_2}

# The cells' Liberty is the platform's, which the flow and sign-off read;
# the kit's own copy is a later revision with other pin capacitances. The
# SRAM's is the kit's, since the platform's copy gives its outputs a
# maximum load of 6.4e-14 pF, which stops repair_design (RSZ-0169).
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib

read_db  $::env(FDC_REPAIR_ODB)
read_sdc $::env(FDC_REPAIR_SDC)
source   $platform/setRC.tcl
source   [file join [file dirname [info script]] fastroute.tcl]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_*}

# ------------------------------------------------------------------------------
# Connections and places before repair
# ------------------------------------------------------------------------------

set block  [ord::get_db_block]
source [file join [file dirname [info script]] reroute.tcl]
set before [net_snapshot $block]

remove_fill_cells $block

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The extracted wires are read over placement estimates, so a net that the
# repair changes is estimated from its Steiner tree. The global router
# stays out of the repair: with its incremental mode open, the resizer
# stopped on the stale routes of a database read afresh (RSZ-0074,
# GRT-0703).
estimate_parasitics -placement

foreach entry [split $::env(FDC_REPAIR_SPEF) ,] {
    lassign [split $entry =] corner file
    read_spef -corner $corner $file
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# scan_mode reaches every clock gate's test input and both reset bypasses;
# held at 0 by case analysis it is passed over by buffering, so it is freed
# for the slew and load repair only.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]

# The base is closed with 0.3 ns of setup margin, so that few paths fail
# at the ECO revision's 7.25 ns. As after the clock tree, the repair
# buffers that end up in series are removed and the survivors are mended
# without buffering (run 16 left 47 buf_1 in a row on lane 2's phase sum).
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_last_gasp
source [file join [file dirname [info script]] rebuffer_chains.tcl]
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_last_gasp -skip_buffering
repair_timing -hold -hold_margin 0.03

# Hold buffers into the SRAMs' data inputs broke those pins' 0.6 ns slew
# limit (run 14), so slew and load are repaired once more after timing,
# and setup once more after that.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_last_gasp -skip_buffering
detailed_placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Reroute what changed
# ------------------------------------------------------------------------------

reroute_changed $block $before [file join [file dirname $::env(FDC_REPAIR_ODB)] 6_0_repair_drc.rpt]

filler_placement $fillers
global_connect
write_db  $::env(FDC_REPAIR_ODB)
write_sdc -no_timestamp $::env(FDC_REPAIR_SDC)

# check_placement -verbose stops with a Tcl error on a filled database in
# this release, so only the count is read.
puts "post_route_repair: [check_placement] placement violations"
check_antennas
