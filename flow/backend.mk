# clock tree; the kit's fanout limit of 8 binds the tree, and a leaf keeps one
# place free for the forwarded clock pad that cts_post.tcl adds. Left to
# itself the tree builder takes only sg13g2_buf_16. Gated branches are
# balanced by level against free ones: on route-06 the clk_core registers
# behind a clock gate arrived 3.37 to 4.44 ns after the pad edge and the free
# ones 3.04 to 3.73 ns, with 15 to 19 buffers on the way, at 100 um between
# trunk buffers
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 7 -distance_between_buffers 150 \
  -buf_list "sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16"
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

# global route: diodes at the srams' edges, then the flow's repair and antenna passes
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# detailed route after decap
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
