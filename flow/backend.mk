# ==============================================================================
# backend.mk : clock tree, routing and finishing settings
# ==============================================================================

# The back-end stages read the front-end settings and add their own, so a
# change here reruns neither synthesis nor placement.
include $(dir $(DESIGN_CONFIG))config.mk

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The library's fanout limit of 8 binds the tree too, so leaves take at
# most eight sinks. Repair waits for the constraints to be read again on
# the built tree.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export PRE_CTS_TCL            = $(FLOW_HOOKS)/cts_sram_detach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_HOOKS)/cts_repair.tcl
export FDC_HOLD_MARGIN        = 0.05

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Plain fill only: the kit's decap cells break M1.b beside some cells.
export FILL_CELLS          = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
