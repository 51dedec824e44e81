# Flow settings of utr_b

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# The channel count synchronizers stand together below the coefficient pair, east of the free column
export POST_FLOORPLAN_TCL = $(UTR_FLOW)floorplan_b.tcl
export UTR_SYNC_FENCE = 1000 400 1130 500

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
# built
export UTR_CLOCK_SIDE_PORTS = core_clk sample_clk reg_clk
export POST_CTS_TCL = $(UTR_FLOW)cts_post_macros.tcl

# Routing
# The spare outputs are kept clear on Metal2 and Metal3 while the router and its repairs run,
# so that a metal-only change can reach each of them; the keep-outs go before the fill
export PRE_GLOBAL_ROUTE_TCL = $(UTR_FLOW)grt_pre_b.tcl
export PRE_FILLCELL_TCL = $(UTR_FLOW)spare_access.tcl
export UTR_SPARE_ACCESS = 1
