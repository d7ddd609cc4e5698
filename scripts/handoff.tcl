# ==============================================================================
# handoff.tcl : abstract, timing view, netlist and parasitics of one corner
# ==============================================================================

# usage: openroad -no_init -exit handoff.tcl
#   FDC_HANDOFF_ODB     final database
#   FDC_HANDOFF_CORNER  slow, typ or fast
#   FDC_HANDOFF_DIR     folder for the views
#
# Each corner runs in a session of its own: with several corners loaded the
# timing view of one gets the clock-to-output delays of another. Parasitics
# are extracted with the kit's nominal rules at every corner.

set corner $::env(FDC_HANDOFF_CORNER)
set out    $::env(FDC_HANDOFF_DIR)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram   RM_IHPSG13_1P_256x64_c2_bm_bist
set libs [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C ${sram}_slow_1p08V_125C] \
    typ  [list sg13g2_stdcell_typ_1p20V_25C   ${sram}_typ_1p20V_25C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C ${sram}_fast_1p32V_m55C]]

lassign [dict get $libs $corner] cell_lib sram_lib
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
read_liberty $kit/sg13g2_sram/lib/$sram_lib.lib
read_db $::env(FDC_HANDOFF_ODB)

set ::clock_tree_built 1
read_sdc constraints/func.sdc

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out/whitchurch_fdc_$corner.spef
write_timing_model -library_name whitchurch_fdc_$corner $out/whitchurch_fdc_$corner.lib

# Corner-free views
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $out/whitchurch_fdc.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out/whitchurch_fdc.v
    write_sdc -no_timestamp $out/whitchurch_fdc_func.sdc
}
