# ORFS settings for clock tree and routing, on top of the placement settings
export ROUTE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ROUTE_DIR)/config.mk

# Clock tree
# The tree is built of BUFx12 on a wire model of M5 and M6. Non-default rules stay off, because
# repair_timing after the tree can stop on them (ODB-0445). Clusters of up to 20 sinks within
# 50 um and no dummy loads took the tree from 2,661 to 837 cells in the first trial.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
  -dont_use_dummy_load -repair_clock_nets -apply_ndr none -buf_list BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(ROUTE_DIR)/cts_memories.tcl

# Timing repair after the tree is our own, so that the port budgets are taken from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ROUTE_DIR)/post_cts.tcl

# Hold margin from the tree on: 8 ps covers the 4 to 6 ps by which hold reads worse in flat
# sign-off timing than in the flow. The 15 ps of placement doubled the hold buffers.
export HOLD_SLACK_MARGIN = 8

# Global routing
# Congestion is reported rather than fatal, so that a trial shows where it is; route_global.tcl
# then stops before repair.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(ROUTE_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(ROUTE_DIR)/route_report.tcl

export SKIP_REPORT_METRICS = 1

# Detailed routing
# The router's stubborn-tile rounds after the tenth iteration took memory from 20 GB to over
# 48 GB and were killed, while the tenth ended where the eighth had, at 78 markers.
export DETAILED_ROUTE_END_ITERATION = 10
