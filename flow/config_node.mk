# Flow settings of utr_node

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Pins
# The south edge's pins sit between B1 and the timing table, which covers the east of that edge
export UTR_SOUTH_PINS_CENTRE = 914.4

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

# Clock tree
# Clock loads on both sides of a macro are grouped by side before the tree is built (plan,
# section Outdoor node derivative)
export UTR_CLOCK_SIDE_PORTS = core_clk sample_clk reg_clk
# A tree cell left alone on one side of a macro moves into the free column, as on utr_b
export POST_CTS_TCL = $(UTR_FLOW)cts_post_macros.tcl
