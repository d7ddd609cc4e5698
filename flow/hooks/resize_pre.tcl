# ==============================================================================
# resize_pre.tcl : scan enable buffered with the other high-fanout nets
# ==============================================================================

# scan_en reaches every flop (8,095 pins). Held at 0 by the functional case
# analysis, it is a constant that the flow's buffering passes over, so it is
# freed for this stage's repair, which builds its tree within the fanout
# limit of 8. Sign-off times it in neither mode, where it is constant.
unset_case_analysis [get_ports scan_en]
