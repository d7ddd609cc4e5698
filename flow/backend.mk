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
# most eight sinks. Every cell is named, because the builder's default
# puts sg13g2_buf_16 on every node: a buf_4 drives a leaf of eight clock
# pins, a buf_8 a 200 um trunk segment or up to eight leaves. Dummy loads
# are left out, since each burns a buffer's clock power. CTS_ARGS replaces
# the builder's other settings, so all are listed.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 8 -distance_between_buffers 200 \
                  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
                  -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 \
                  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load

# Repair waits for the constraints to be read again on the built tree.
export PRE_CTS_TCL            = $(FLOW_HOOKS)/cts_sram_detach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_HOOKS)/cts_repair.tcl
export FDC_HOLD_MARGIN        = 0.05

# cts_rebalance.tcl after the builder is off. With all four of its
# sections (solo regroup bigleaf chains) it cut clk_core's routed spread
# from 0.73 to 0.59 ns but lost 0.03 ns of setup and widened clk_cfg's.
export FDC_TREE_FIX           =
export FDC_TREE_REGROUP_UM    = 150
export FDC_TREE_LEAF_NET_UM   = 450

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_DETAIL_ROUTE_TCL         = $(FLOW_HOOKS)/decap.tcl

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# The decap cells are in place before routing (decap.tcl). Put into the
# routed gaps, they broke M1.b beside the router's Metal1 pads.
export FILL_CELLS          = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
