# ==============================================================================
# cts_sram_detach.tcl : SRAM clock pins kept out of the tree builder
# ==============================================================================

# The tree builder gives the SRAMs a tree of their own and balances it with
# chains of delay buffers against the latest register branch, which clocked
# them up to 0.85 ns after the mean register (run 11). The pins leave the
# clock net here and join the built register tree in cts_repair.tcl.

set ::fdc_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm A_CLK]
    lappend ::fdc_sram_clocks [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "cts_sram_detach: [llength $::fdc_sram_clocks] SRAM clock pins detached"
