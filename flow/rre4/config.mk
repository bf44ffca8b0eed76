TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_FLOW := $(TOP_ROOT)/flow/rre4
RRE_FLOW := $(TOP_ROOT)/flow

# DESIGN AND PLATFORM
export DESIGN_NAME     = rre4
export DESIGN_NICKNAME = rre4
export PLATFORM        = asap7
export PLATFORM_DIR   ?= $(TOP_ROOT)/build/platform/asap7_m7

# LIBRARIES AND CORNERS
# LVT comes first, so flops, taps, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# The slice's views are chosen by the level's make include (SLICE_LEF, SLICE_LIB_SS
# and SLICE_LIB_FF), relative to the project's root.
# The slice's context macro is read too, since the outline counts the slice flat.
TOP_MACROS = fakeram7_64x256 fakeram7_256x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(TOP_MACROS) fakeram7_64x28,$(PLATFORM_DIR)/lef/$(macro).lef) $(TOP_ROOT)/$(SLICE_LEF)
export ADDITIONAL_LIBS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(TOP_ROOT)/$(SLICE_LIB_SS)

# The slice's layout is merged into the final GDS; the fakerams have none.
export ADDITIONAL_GDS = $(TOP_ROOT)/$(SLICE_GDS)

# The fakeram views are typical only, so the same file serves both corners. The
# slice has a view of its own at each corner.
FAKERAM_LIBS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIBS) $(TOP_ROOT)/$(SLICE_LIB_SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIBS) $(TOP_ROOT)/$(SLICE_LIB_FF)

# The platform assigns DONT_USE_CELLS after this file is read, so it is overridden here.
# DFFHQx4 and the falling-edge flops have no rising-edge scan twin. SDFH stays free
# for repair to size the scan flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DFFASRHQN* DHL* DLL* ICG*

# SYNTHESIS
export SYNTH_NETLIST_FILES ?= $(TOP_ROOT)/build/rre4/synth/rre4.v
export SDC_FILE            ?= $(TOP_ROOT)/constraints/rre4_flow.sdc

# FLOORPLAN
# floorplan.tcl redraws the die as the L at this utilization, counting the slices'
# cells and macros flat, and grows it where the slices and the top's macros do not fit.
export CORE_UTILIZATION   = 56
export CORE_ASPECT_RATIO  = 0.667
export CORE_MARGIN        = 0
export FOOTPRINT_TCL      = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(RRE_FLOW)/post_floorplan.tcl
export REMOVE_ABC_BUFFERS = 0

# MACROS
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# TAPS AND GRID
export TAPCELL_TCL  = $(RRE_FLOW)/tapcell.tcl
export PDN_TCL      = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(RRE_FLOW)/pins.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.60
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW)/pre_place.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_FLOW)/pre_place.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(RRE_FLOW)/post_detail_place.tcl

# CLOCK TREE
# As in rre: BUFx12f at the root, BUFx4 to BUFx12f below it, all LVT, skew held to
# 30 ps and the register pins' slew to 60 ps. The flow's own repair is skipped, since
# post_cts.tcl repairs after the SDC is read again with the tree built.
export PRE_CTS_TCL            = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export CTS_ARGS               = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                                -root_buf BUFx12f_ASAP7_75t_L -max_skew 30 -max_sink_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# DETAILED ROUTING
# The router stays at 250 to 300 markers, mostly M2 spacing, from its 10th to its
# 25th iteration and clears them after that. Capped at 24 iterations it left 21, which
# the flow refuses as an unrouted design.
export DETAILED_ROUTE_END_ITERATION = 40

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# GLOBAL ROUTING
export FASTROUTE_TCL = $(RRE_FLOW)/global_route.tcl

# RUN
export NUM_CORES ?= 6
