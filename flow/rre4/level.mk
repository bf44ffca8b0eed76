# CONSTRAINTS
SYNTH_SDC = constraints/rre4_synth.sdc
FLOW_SDC  = constraints/rre4_flow.sdc
SDC_FILES = $(FLOW_SDC) constraints/rre4_func.sdc constraints/rre_reset_ports.sdc

FLOW_THREADS  = 6
SYNTH_THREADS = 6

# SLICE VIEWS
# The slice is hardened as a level of its own. Its hand-off views are used once they
# exist, else its early abstract, else our own provisional views of a 108 um square
# block with every signal pin on its south edge.
SLICE_HANDOFF     = build/rre_slice/handoff
SLICE_EARLY       = build/rre_slice/early
SLICE_PROVISIONAL = $(WORK)/provisional
SLICE_LEF    = $(firstword $(wildcard $(SLICE_HANDOFF)/rre_slice.lef $(SLICE_EARLY)/rre_slice.lef) $(SLICE_PROVISIONAL)/rre_slice.lef)
SLICE_LIB_SS = $(firstword $(wildcard $(SLICE_HANDOFF)/rre_slice_ss.lib $(SLICE_EARLY)/rre_slice_ss.lib) $(SLICE_PROVISIONAL)/rre_slice_ss.lib)
SLICE_LIB_FF = $(firstword $(wildcard $(SLICE_HANDOFF)/rre_slice_ff.lib $(SLICE_EARLY)/rre_slice_ff.lib) $(SLICE_PROVISIONAL)/rre_slice_ff.lib)
SLICE_GDS    = $(SLICE_HANDOFF)/rre_slice.gds

# The outline counts the slice flat, from its synthesized netlist, and its scan
# segments come from its placed layout.
SLICE_NETLIST ?= build/rre_slice/synth/rre_slice.v
SLICE_CHAINS  ?= build/rre_slice/results/asap7/rre_slice/base/scan_chains.txt
export SLICE_LEF SLICE_LIB_SS SLICE_LIB_FF SLICE_GDS SLICE_NETLIST SLICE_CHAINS

# SYNTHESIS
# Without the slice's own views synthesis guesses the times at its pins.
SYNTH_BLACKBOX   = rre_slice
SYNTH_BLOCK_LIBS = $(filter-out $(SLICE_PROVISIONAL)/%,$(SLICE_LIB_SS))
SYNTH_BLOCK_LEFS = $(filter-out $(SLICE_PROVISIONAL)/%,$(SLICE_LEF))
SYNTH_INPUTS     = $(SYNTH_BLOCK_LIBS) $(SYNTH_BLOCK_LEFS)

# LAYOUT
# rre's scripts that this level sources unchanged are inputs too; the scripts that
# make views and reports of the level are not.
RRE_SCRIPTS = flow/outline.tcl flow/pins.tcl flow/scan.tcl flow/cts.tcl flow/tapcell.tcl flow/global_route.tcl \
              flow/post_floorplan.tcl
LEVEL_TOOLS = flow/rre4/provisional_views.tcl flow/rre4/drawing_image.tcl flow/rre4/slice_paths.tcl
FLOW_FILES  = flow/rre4/config.mk $(sort $(filter-out $(LEVEL_TOOLS),$(wildcard flow/rre4/*.tcl))) $(RRE_SCRIPTS) tools/flow.mk \
              $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_FF) $(SLICE_NETLIST) $(wildcard $(SLICE_CHAINS))
ECO_SCRIPT  = flow/eco.tcl

# PROVISIONAL SLICE VIEWS
$(SLICE_PROVISIONAL)/rre_slice.lef: flow/rre4/provisional_views.tcl $(SLICE_NETLIST)
	mkdir -p $(SLICE_PROVISIONAL)
	tclsh flow/rre4/provisional_views.tcl $(SLICE_NETLIST) $(SLICE_PROVISIONAL)

$(SLICE_PROVISIONAL)/rre_slice_ss.lib $(SLICE_PROVISIONAL)/rre_slice_tt.lib $(SLICE_PROVISIONAL)/rre_slice_ff.lib: $(SLICE_PROVISIONAL)/rre_slice.lef

.PHONY: provisional
provisional: $(SLICE_PROVISIONAL)/rre_slice.lef

# LEVEL CHECKS
# drawing: pictures of the floorplan at the starting utilization and as built.
# early-level: constraints and taps on the placed DEF. slice-paths: timing at SS of
# the paths through each slice's res_ pins, placed, and routed once the ECO stage's
# parasitics exist.
.PHONY: drawing early-level slice-paths
drawing: floorplan
	mkdir -p $(WORK)/drawing
	DEF=$(RESULTS)/2_floorplan.def OUT=$(WORK)/drawing PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init -exit -threads $(FLOW_THREADS) flow/rre4/drawing_image.tcl < /dev/null > $(WORK)/drawing/drawing.log 2>&1 \
		|| { tail -20 $(WORK)/drawing/drawing.log; exit 1; }
	grep "^drawing_image: " $(WORK)/drawing/drawing.log

early-level: place
	signoff run signoff/rre4.toml --early $(RESULTS)/3_place.def

slice-paths: place
	DEF=$(RESULTS)/3_place.def OUT=$(WORK)/slice_paths_placed.txt $(RUN_TIMING) flow/rre4/slice_paths.tcl \
		> $(WORK)/slice_paths_placed.log 2>&1 || { tail -20 $(WORK)/slice_paths_placed.log; exit 1; }
	head -8 $(WORK)/slice_paths_placed.txt
	if [ -e $(ECO_RESULTS)/6_final.spef ]; then \
		DEF=$(ECO_RESULTS)/6_final.def SPEF=$(ECO_RESULTS)/6_final.spef OUT=$(WORK)/slice_paths_routed.txt \
			$(RUN_TIMING) flow/rre4/slice_paths.tcl > $(WORK)/slice_paths_routed.log 2>&1 \
			|| { tail -20 $(WORK)/slice_paths_routed.log; exit 1; }; \
		head -8 $(WORK)/slice_paths_routed.txt; \
	fi

# The provisional views are made before the first stage that reads them.
$(STAMPS)/floorplan.inputs: $(filter $(SLICE_PROVISIONAL)/%,$(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_FF))
