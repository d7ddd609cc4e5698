# ==============================================================================
# rebuffer_chains.tcl : strip chains of repair buffers in series
# ==============================================================================

# repair_timing can string dozens of rebuffer cells in series on one side
# branch and then stop on that branch's own delay (3.6 ns of buf_1 in a row
# on a rotator sum). Every repair buffer that drives only another repair
# buffer is removed, and the survivors are repaired again by the caller.

set chained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
        lappend chained [$inst getName]
    }
}
puts "rebuffer_chains: [llength $chained] buffers in chains"
if {[llength $chained]} {
    remove_buffers {*}$chained
}
