# ==============================================================================
# place_repair.tcl : setup repair of the placed design, ideal clocks
# ==============================================================================

# The flow's placement stage only repairs slew and capacitance, which leaves
# long nets on single-drive buffers. Setup is repaired here against the
# margin that the ECO needs, and the cells are legalized again.

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(FDC_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
source [file join [file dirname [info script]] rebuffer_chains.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 2

# Buffers added by placement and repair join the supply nets here, so the
# placed database has no open supply pin.
global_connect
