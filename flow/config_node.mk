# Flow settings of utr_node

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Pins
# The south edge's pins sit between B1 and the timing table, which covers the east of that edge
export UTR_SOUTH_PINS_CENTRE = 914.4

# Parasitics with the technology LEF's cut resistance, as the sign-off extracts
export LAYER_PARASITICS_FILE = $(UTR_FLOW)rc_node.tcl

# Macros
# The table moves by the grant port, and B1 and B0 stand at the bottom of the south-west leg
# against the inner corner, with a channel along the west edge. The coefficient pair and its
# band drop 20 um below the inner corner to keep 40 um from B3, and stand 137.76 um east of it,
# midway between two TopMetal1 straps as on the base.
export UTR_TABLE_SIDE = east
export UTR_PAIR_SIDE = east
export UTR_BAND_DROP = 20
export UTR_CORNER_GAP = 137.76

# Placement
export PLACE_DENSITY = 0.65

# Scan
# No chain ends on a flop that loads SRAM read data, which is unknown after reset; the timing
# table's read register ended one
export UTR_SCAN_END_KNOWN = 1

# Clock tree
# Clock loads on both sides of a macro are grouped by side before the tree is built (plan,
# section Outdoor node derivative)
export UTR_CLOCK_SIDE_PORTS = core_clk sample_clk reg_clk
# With the LEF's cut resistance, routing added about 50 ps to the tree's own skew. A tighter
# bound and leaf clusters of at most 80 um keep the routed core_clk skew under 0.15 ns.
export CTS_MAX_SKEW = 0.06
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter 80 -max_skew $(CTS_MAX_SKEW) -buf_list "$(CTS_BUF_LIST)"

# Routing
# The routed tree is evened out on the slow corner's capacitance, at which its skew is signed off
export UTR_CLOCK_REPAIR_SLOW = 1
export UTR_CLOCK_REPAIR_SKEW = 0.08
