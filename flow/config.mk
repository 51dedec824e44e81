# Flow settings of utr

UTR_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))
include $(UTR_FLOW)kit.mk
OUTLINE_FILE ?= $(UTR_FLOW)outline.mk

export DESIGN_NAME = utr
export DESIGN_NICKNAME = utr
export PLATFORM = ihp-sg13g2

# Libraries and macros
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_GDS = $(MACRO_GDS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_SLOW_LIB) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_FAST_LIB) $(MACRO_FAST_LIBS)
export ADDITIONAL_TYP_LIBS = $(MACRO_TYP_LIBS)

# Floorplan
include $(OUTLINE_FILE)
export MAKE_TRACKS = $(UTR_FLOW)tracks.tcl
export FASTROUTE_TCL = $(UTR_FLOW)route_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1

# Place the pins with the floorplan, which also skips the flow's own pin placer; the
# platform would read the pad ring's files along with such a script unless told not to
export FOOTPRINT_TCL = $(UTR_FLOW)pins.tcl
export LOAD_ADDITIONAL_FILES = 0

# Tie cells are shared by place once the chains are stitched, not one to each load
export SKIP_REPAIR_TIE_FANOUT = 1
export POST_FLOORPLAN_TCL = $(UTR_FLOW)floorplan.tcl

# Macros and grid
export MACRO_PLACEMENT_TCL = $(UTR_FLOW)macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(UTR_FLOW)rows.tcl
export PDN_TCL = $(UTR_FLOW)pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(UTR_FLOW)scan_stitch.tcl
export GPL_ROUTABILITY_DRIVEN = 1

# Leave timing out of placement on IHP while scan is stitched in the flow; synthesis
# leaves margin for it instead
export GPL_TIMING_DRIVEN = 0

# At 0.55 the routing estimate after placement overflows by 67 tracks and no area
# passes 102%; 0.6 overflowed by 148, and 0.5 and 0.65 gave no better routes for much
# longer wires on the Gray decode in utr_csr
export PLACE_DENSITY = 0.55

# Constraints for the hooks, which run after the flow has unset SDC_FILE
export UTR_SDC := $(abspath $(SDC_FILE))

# Parasitics
# Every stage reads the technology LEF's cut resistance, which the sign-off extracts from the DEF,
# and estimates wires from the kit's extraction rules
export LAYER_PARASITICS_FILE = $(UTR_FLOW)rc.tcl
export UTR_ESTIMATE_RULES = 1

# Clock tree
# Leaf clusters of eight at most, because the library's fanout limit of 8 binds clock nets
# too. The tree builder takes its options from CTS_ARGS alone once that is set.
# The tree is built from the stronger buffers and inverters alone and finds its own buffer
# distance. With 160 um and every size it was 31 levels deep from the corner port, with 506
# cells of drive 1 and 2 padding gated branches, whose delays grew by up to 0.28 ns once
# routed. With the LEF's cut resistance, routing added about 50 ps to the tree's own skew, so
# a bound of 0.06 ns and leaf clusters of at most 80 um keep the routed skew under 0.15 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.15
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter 80 -max_skew $(CTS_MAX_SKEW) -buf_list "$(CTS_BUF_LIST)"
export PRE_CTS_TCL = $(UTR_FLOW)cts_pre.tcl
export POST_CTS_TCL = $(UTR_FLOW)cts_post.tcl

# Timing repair after the tree
# The port budgets count from the tree's mean arrival, so repair waits for the post-tree hook
# to read the constraints again
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.1

# Routing
# The sign-off takes the slow corner's capacitance as 1.12 times the kit's nominal rules, so the
# repair on extracted wires takes it so too. On the nominal rules it left an SRAM read data pin at
# 63 fF, which the sign-off read as 69 fF against the macro's 64 fF.
export UTR_ROUTED_SLOW_CAPACITANCE = 1.12
# The routed tree is evened out on the slow corner's capacitance, at which its skew is judged
export UTR_CLOCK_REPAIR_SLOW = 1
export UTR_CLOCK_REPAIR_SKEW = 0.08
# Then the leaf drivers of branches outside a 0.12 ns window are resized, on the registers alone
export UTR_CLOCK_ECO_SKEW = 0.12
export UTR_SCALE_RULES = $(UTR_FLOW)scale_rules.tcl
export PRE_GLOBAL_ROUTE_TCL = $(UTR_FLOW)grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(UTR_FLOW)grt_post.tcl

# Fill with plain fill cells, because the decap cells break Metal1 spacing (M1.b)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
