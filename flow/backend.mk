# clock tree; the kit's fanout limit of 8 binds the tree, and a leaf keeps one
# place free for the forwarded clock pad that cts_post.tcl adds. The tree
# builder puts the largest buffer of its list everywhere. sg13g2_buf_16 is
# left out because it cost 41.0 mW of clock power at the tree stage against
# 24.1 mW with sg13g2_buf_8 (typical corner, placement estimates, default
# activity). Dummy loads added 2 mW and did not change the skew. This OpenROAD
# ignores -balance_levels. With the trunk on Metal4 and Metal5 (fastroute.tcl,
# set_rc.tcl) a repeater every 300 um keeps the slew, and the trunk from the pad
# to most free registers shrank from 16 stages to 10 (runs/cts-05.rst).
CTS_BUFFER_DISTANCE_UM ?= 300
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 7 -distance_between_buffers $(CTS_BUFFER_DISTANCE_UM) \
  -buf_list "sg13g2_buf_4 sg13g2_buf_8" -dont_use_dummy_load
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_LEAD_NS = 0.7
# the flow unsets SDC_FILE before the tree hook reads it again
export FLOW_SDC_FILE = $(SDC_FILE)

# repair after the tree and at global route, both corners
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# global route: diodes at the srams' edges, then the flow's repair and antenna
# passes, then the egress leaves balanced again on global-route estimates
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl

# detailed route after decap, with antenna passes while they remove violations
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_post.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
