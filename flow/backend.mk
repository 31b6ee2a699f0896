# Clock tree, routing and final settings

# Clock tree
# Liberty's fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 300
# Leaves of up to eight sinks within 100 um need only sg13g2_buf_4, and dummy loads
# cost power without better skew. CTS_ARGS replaces the settings above, so it repeats them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4 \
  -dont_use_dummy_load
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_sinks.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SRAM_CLOCK_LEAD = 0.4
export HOST_OUTPUT_CLOCK_LEAD = 0.2

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so repair waits for the session after the tree (cts_repair.tcl),
# which reads the constraints again.
# The flow unsets SDC_FILE before that stage.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_SDC_FILE = $(SDC_FILE)

# Repair margins
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.06

# Slew and capacitance are repaired after the tree on placement estimates,
# which read about a fifth short of global routing on long nets
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Global route. The flow's own repair there took 17 minutes in repair_design,
# which visits all 53,000 nets at about 20 ms each, and its setup repair
# strung up to 55 buffers in series on one path, so the repair after global
# routing is our own (route_repair.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Detailed route
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_hold.tcl
# Decap cells break Metal1 spacing in this kit
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Final
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_slack.tcl
