RRE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
RRE_FLOW := $(RRE_ROOT)/flow

# DESIGN AND PLATFORM
export DESIGN_NAME     = rre
export DESIGN_NICKNAME = rre
export PLATFORM        = asap7
export PLATFORM_DIR   ?= $(RRE_ROOT)/build/platform/asap7_m7

# LIBRARIES AND CORNERS
# LVT comes first, so flops, taps, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

RRE_MACROS = fakeram7_64x28 fakeram7_64x256 fakeram7_256x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(RRE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(RRE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The fakeram views are typical only, so the same file serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file is read, so it is overridden here.
# DFFHQx4 and the falling-edge flops have no rising-edge scan twin. SDFH stays free
# for repair to size the scan flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DFFASRHQN* DHL* DLL* ICG*

# SYNTHESIS
# The netlist comes from our own synthesis step, so the flow does not synthesize.
export SYNTH_NETLIST_FILES ?= $(RRE_ROOT)/build/rre/synth/rre.v
export SDC_FILE            ?= $(RRE_ROOT)/constraints/rre_flow.sdc

# FLOORPLAN
# The stock floorplan is a placeholder: floorplan.tcl redraws the die as the L. At
# the first RTL freeze, 793 rows gave 56% starting utilization of synthesized cells
# and macros (run 013). The outline keeps those rows, which later RTL fixes fill
# further, and the floorplan check holds the L to them.
export CORE_UTILIZATION  = 56
export CORE_ROWS         = 793
export CORE_ASPECT_RATIO = 0.667
export CORE_MARGIN       = 0
export FOOTPRINT_TCL      = $(RRE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(RRE_FLOW)/post_floorplan.tcl
export REMOVE_ABC_BUFFERS = 0

# MACROS
export MACRO_PLACEMENT_TCL = $(RRE_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# TAPS AND GRID
export TAPCELL_TCL = $(RRE_FLOW)/tapcell.tcl
export PDN_TCL     = $(RRE_FLOW)/pdn.tcl
# The M7 stripes are the block's supply pins, which the top level feeds, so their
# pitch is fixed here rather than worked out from each netlist's power.
export PDN_M7_PITCH = 31.488
export POST_PDN_TCL = $(RRE_FLOW)/pins.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(RRE_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(RRE_FLOW)/post_detail_place.tcl

# CLOCK TREE
# BUFx12f at the root and BUFx4 to BUFx12f below it, all LVT. Skew is held to 30 ps,
# so that the tree builder spends none on data paths, and the register pins' slew to
# 60 ps. The flow's own repair is skipped, since post_cts.tcl repairs after the SDC
# is read again with the tree built.
export PRE_CTS_TCL            = $(RRE_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(RRE_FLOW)/post_cts.tcl
export CTS_ARGS               = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                                -root_buf BUFx12f_ASAP7_75t_L -max_skew 30 -max_sink_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# GLOBAL ROUTING
export FASTROUTE_TCL = $(RRE_FLOW)/global_route.tcl

# RUN
export NUM_CORES ?= 8
