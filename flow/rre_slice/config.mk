SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
SLICE_FLOW := $(SLICE_ROOT)/flow/rre_slice
RRE_FLOW   := $(SLICE_ROOT)/flow

# DESIGN AND PLATFORM
export DESIGN_NAME     = rre_slice
export DESIGN_NICKNAME = rre_slice
export PLATFORM        = asap7
export PLATFORM_DIR   ?= $(SLICE_ROOT)/build/platform/asap7_m7

# LIBRARIES AND CORNERS
# LVT comes first, so flops, taps, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

SLICE_MACROS = fakeram7_64x28 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The fakeram views are typical only, so the same file serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file is read, so it is overridden here.
# DFFHQx4 and the falling-edge flops have no rising-edge scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DFFASRHQN* DHL* DLL* ICG*

# SYNTHESIS
export SYNTH_NETLIST_FILES ?= $(SLICE_ROOT)/build/rre_slice/synth/rre_slice.v
export SDC_FILE            ?= $(SLICE_ROOT)/constraints/rre_slice_flow.sdc

# FLOORPLAN
# The outline is fixed at 108 x 108 um, the core 0.54 um inside it.
export DIE_AREA   = 0 0 108 108
export CORE_AREA  = 0.54 0.54 107.46 107.46
export POST_FLOORPLAN_TCL = $(RRE_FLOW)/post_floorplan.tcl
export REMOVE_ABC_BUFFERS = 0

# MACROS
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# TAPS AND GRID
export TAPCELL_TCL  = $(RRE_FLOW)/tapcell.tcl
export PDN_TCL      = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW)/pins.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(SLICE_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(SLICE_FLOW)/post_detail_place.tcl

# CLOCK TREE
# As in rre: BUFx12f at the root, BUFx4 to BUFx12f below it, all LVT, skew held to
# 30 ps and the register pins' slew to 60 ps. The flow's own repair is skipped, since
# post_cts.tcl repairs after the SDC is read again with the tree built.
export PRE_CTS_TCL            = $(SLICE_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(SLICE_FLOW)/post_cts.tcl
export CTS_ARGS               = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                                -root_buf BUFx12f_ASAP7_75t_L -max_skew 30 -max_sink_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
# Flat timing across the hierarchy reads hold inside the slice up to 6 ps worse than
# the slice alone, so the slice keeps 6 ps more than rre's 10.
export HOLD_SLACK_MARGIN      = 16

# ROUTING LAYERS
# The top's supply stripes and wires on M7 pass over the slice, so nothing of the
# slice goes above M6. The derived platform sets M7 after this file is read, so the
# top layer is overridden here.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
override export MAX_ROUTING_LAYER = M6

# GLOBAL ROUTING
export FASTROUTE_TCL = $(SLICE_FLOW)/global_route.tcl

# RUN
export NUM_CORES ?= 4
