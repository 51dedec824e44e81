# Flow settings of utr_b

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Parasitics
# Every stage reads the technology LEF's cut resistance, which the sign-off extracts from the DEF,
# and estimates wires from the kit's extraction rules
export LAYER_PARASITICS_FILE = $(UTR_FLOW)rc_b.tcl
export UTR_ESTIMATE_RULES = 1

# Floorplan
# The channel count synchronizers stand together below the coefficient pair, east of the free column
export POST_FLOORPLAN_TCL = $(UTR_FLOW)floorplan_b.tcl
export UTR_SYNC_FENCE = 1000 400 1130 500

# Scan
# No chain ends on a flop that loads SRAM read data, which is unknown after reset
export UTR_SCAN_END_KNOWN = 1

# Spares
# Clusters are placed once the clock tree stands, and stand only among the logic: where it fills a
# quarter of the rows within 30 um, or, in a channel between macros or along the die's edge,
# beside two cells within 20 um, so that the 30 um rule still holds once those cells have moved
export UTR_SPARES_AFTER_PLACE = 1
export UTR_SPARES_AFTER_TREE = 1
export UTR_SPARES_AMONG_LOGIC = 1
export UTR_SPARES_DENSITY = 0.25
export UTR_SPARES_CELLS = 2
export UTR_SPARES_CELL_WINDOW = 20

# Clock tree
# Clock loads on both sides of a macro are grouped by side in the free column before the tree is
# built; the tighter bound and leaf clusters of at most 80 um are the node's
export UTR_CLOCK_SIDE_PORTS = core_clk sample_clk reg_clk
export POST_CTS_TCL = $(UTR_FLOW)cts_post_b.tcl
export CTS_MAX_SKEW = 0.06
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter 80 -max_skew $(CTS_MAX_SKEW) -buf_list "$(CTS_BUF_LIST)"

# Routing
# The routed tree is evened out on the slow corner's capacitance, at which its skew is signed off
export UTR_CLOCK_REPAIR_SLOW = 1
export UTR_CLOCK_REPAIR_SKEW = 0.08
# The spare outputs are kept clear on Metal2 and Metal3 while the router and its repairs run,
# so that a metal-only change can reach each of them; the keep-outs go before the fill
export PRE_GLOBAL_ROUTE_TCL = $(UTR_FLOW)grt_pre_b.tcl
export PRE_FILLCELL_TCL = $(UTR_FLOW)spare_access.tcl
export UTR_SPARE_ACCESS = 1
