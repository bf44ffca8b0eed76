# CONSTRAINTS AND FLOW FILES
FLOW_SDC     = constraints/rre_slice_flow.sdc
SYNTH_SDC    = constraints/rre_slice_synth.sdc
SDC_FILES    = $(FLOW_SDC) constraints/rre_slice_func.sdc
SLICE_FLOW   = $(filter-out flow/rre_slice/eco.tcl flow/rre_slice/views.tcl,$(wildcard flow/rre_slice/*.tcl))
FLOW_FILES   = $(FLOW_CONFIG) $(sort $(SLICE_FLOW)) flow/scan.tcl flow/cts.tcl flow/post_floorplan.tcl flow/tapcell.tcl tools/flow.mk
ECO_SCRIPT   = flow/rre_slice/eco.tcl
SYNTH_RESETS = rst_n

# Pinned, so that the slice's runs share the machine predictably.
FLOW_THREADS  = 4
SYNTH_THREADS = 4

# EARLY ABSTRACT
# Outline, pins, obstructions and M6 supply pins of the floorplan, for the top's own
# floorplan while the slice is laid out.
EARLY_VIEWS = $(WORK)/early

.PHONY: early-abstract
early-abstract: $(STAMPS)/floorplan.done
	mkdir -p $(EARLY_VIEWS)
	RESULTS=$(RESULTS) VIEWS=$(EARLY_VIEWS) VIEW_STEP=early $(RUN_TIMING) flow/rre_slice/views.tcl \
		> $(EARLY_VIEWS)/early.log 2>&1 || { tail -20 $(EARLY_VIEWS)/early.log; exit 1; }
	grep "^views:" $(EARLY_VIEWS)/early.log

# ECO
# Flat timing across the hierarchy reads hold inside the slice up to 6 ps worse than
# the slice alone, so the ECO aims 8 ps past zero, not rre's 2. Sign-off read hold from
# the slice's inputs at FF 22 ps or more without a further margin at the ports, and
# rre's 15 ps there put hold buffers on input paths that then missed setup at SS.
ECO_HOLD_MARGIN = 8
ECO_PORT_HOLD_MARGIN = 0

# EARLY SIGN-OFF
# Constraints and taps of the placed slice, in every mode and corner.
.PHONY: early-signoff
early-signoff: $(STAMPS)/place.done
	signoff run signoff/rre_slice.toml --early $(RESULTS)/3_place.def

# HAND-OFF VIEWS
# From the ECO stage's layout: parasitics, abstract, then the timing model of each
# corner in a session of its own, and the GDS. The top reads the hand-off folder at
# the start of each of its runs, so the views are built beside it and copied in only
# once the abstract has passed its checks.
SLICE_VIEWS       = $(WORK)/handoff
SLICE_VIEW_STAGE  = $(WORK)/handoff_stage
SLICE_VIEW_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds \
                    flow/rre_slice/views.tcl $(SDC_FILES) tools/views_model.tcl tools/flow.mk \
                    scripts/check_slice_abstract.py scripts/check_slice_pin_access.tcl
SLICE_VIEW_FILES  = rre_slice.lef rre_slice_ss.lib rre_slice_tt.lib rre_slice_ff.lib rre_slice.gds
SLICE_VIEW_RUN    = RESULTS=$(ECO_RESULTS) VIEWS=$(SLICE_VIEW_STAGE) VIEW_MODEL_TCL=$(CURDIR)/tools/views_model.tcl

# Usage in a recipe: $(call SLICE_VIEW,TOOL,STEP,CORNER)
define SLICE_VIEW
$(SLICE_VIEW_RUN) VIEW_STEP=$(2) CORNER=$(3) $(1) flow/rre_slice/views.tcl > $(SLICE_VIEW_STAGE)/work/$(2)$(3).log 2>&1 \
	|| { tail -20 $(SLICE_VIEW_STAGE)/work/$(2)$(3).log; exit 1; }
endef

# ABSTRACT CHECKS
# Against the ECO layout's DEF: no obstruction over a signal pin, and every metal and
# cut shape in the 0.6 um pin band in the abstract, in its own pin or an obstruction.
# Then the router's pin access on two slices, R0 and MX, in an empty die.
SLICE_LIBRARY_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                     $(foreach flavour,L R SL SRAM,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                     $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CHECK_SLICE_ABSTRACT = python3 scripts/check_slice_abstract.py $(ECO_RESULTS)/6_final.def

# Usage in a recipe: $(call CHECK_ABSTRACT,LEF,OUT_DIR)
define CHECK_ABSTRACT
mkdir -p $(2)
$(CHECK_SLICE_ABSTRACT) $(1) $(SLICE_LIBRARY_LEFS) > $(2)/abstract.log 2>&1 \
	|| { grep FAIL $(2)/abstract.log | cut -c1-200 | head -20; exit 1; }
tail -2 $(2)/abstract.log
LEF=$(1) OUT=$(2)/pin_access $(RUN_TIMING) scripts/check_slice_pin_access.tcl > $(2)/pin_access.log 2>&1 \
	|| { grep "FAIL\|DRT-0073" $(2)/pin_access.log | cut -c1-300; exit 1; }
grep "check_slice_pin_access: .* passed" $(2)/pin_access.log
endef

$(STAMPS)/slice_views.inputs: FORCE $(STAMPS)/eco.done
	$(call record,$@,$(SLICE_VIEW_INPUTS),$(addprefix $(SLICE_VIEWS)/,$(SLICE_VIEW_FILES)),)

$(STAMPS)/slice_views.done: $(STAMPS)/slice_views.inputs
	rm -rf $(SLICE_VIEW_STAGE)
	mkdir -p $(SLICE_VIEW_STAGE)/work
	$(call SLICE_VIEW,PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit,parasitics,)
	$(call SLICE_VIEW,$(RUN_TIMING),abstract,)
	$(call SLICE_VIEW,$(RUN_TIMING),model,SS)
	$(call SLICE_VIEW,$(RUN_TIMING),model,TT)
	$(call SLICE_VIEW,$(RUN_TIMING),model,FF)
	cp $(ECO_RESULTS)/6_final.gds $(SLICE_VIEW_STAGE)/rre_slice.gds
	grep -h "^views:" $(SLICE_VIEW_STAGE)/work/*.log
	$(call CHECK_ABSTRACT,$(SLICE_VIEW_STAGE)/rre_slice.lef,$(SLICE_VIEW_STAGE)/check)
	mkdir -p $(SLICE_VIEWS)
	rm -rf $(SLICE_VIEWS)/work
	for view in $(SLICE_VIEW_FILES); do \
		cp $(SLICE_VIEW_STAGE)/$$view $(SLICE_VIEWS)/.$$view.new && mv $(SLICE_VIEWS)/.$$view.new $(SLICE_VIEWS)/$$view; \
	done
	touch $@

.PHONY: slice-views check-abstract
slice-views: $(STAMPS)/slice_views.done

# The hand-off abstract must pass, and three bad ones must fail: two damaged copies
# of it (an obstruction over a pin, the band's M5 obstructions left out) and the
# abstract writer's own output, whose grown obstructions cover the pins and shut some
# of them in (DRT-0073).
ABSTRACT_CHECK = $(WORK)/abstract_check
ABSTRACT_GROWN = $(SLICE_VIEW_STAGE)/work/rre_slice_grown.lef

check-abstract: $(STAMPS)/slice_views.done
	rm -rf $(ABSTRACT_CHECK)
	$(call CHECK_ABSTRACT,$(SLICE_VIEWS)/rre_slice.lef,$(ABSTRACT_CHECK)/handoff)
	for damage in cover:a drop:b; do \
		python3 tests/cases/slice_abstract_damage.py $(SLICE_VIEWS)/rre_slice.lef $(ABSTRACT_CHECK)/$${damage%:*}.lef $${damage%:*}; \
		if $(CHECK_SLICE_ABSTRACT) $(ABSTRACT_CHECK)/$${damage%:*}.lef $(SLICE_LIBRARY_LEFS) > $(ABSTRACT_CHECK)/$${damage%:*}.log 2>&1; then \
			echo "check-abstract: the damaged abstract ($${damage%:*}) passed" >&2; exit 1; fi; \
		grep -m1 "FAIL ($${damage#*:})" $(ABSTRACT_CHECK)/$${damage%:*}.log | cut -c1-200 | $(AS_IT_MUST); \
	done
	if $(CHECK_SLICE_ABSTRACT) $(ABSTRACT_GROWN) $(SLICE_LIBRARY_LEFS) > $(ABSTRACT_CHECK)/grown.log 2>&1; then \
		echo "check-abstract: the grown abstract passed" >&2; exit 1; fi
	grep -m1 "FAIL (a)" $(ABSTRACT_CHECK)/grown.log | cut -c1-200 | $(AS_IT_MUST)
	if LEF=$(ABSTRACT_GROWN) OUT=$(ABSTRACT_CHECK)/grown_pin_access $(RUN_TIMING) scripts/check_slice_pin_access.tcl \
		> $(ABSTRACT_CHECK)/grown_pin_access.log 2>&1; then \
		echo "check-abstract: the grown abstract gave every pin access" >&2; exit 1; fi
	grep -m1 "DRT-0073" $(ABSTRACT_CHECK)/grown_pin_access.log | cut -c1-120 | $(AS_IT_MUST)
	@echo "check-abstract: the hand-off abstract passed, the bad ones failed as they must"

# SUPPLY SOURCES
# The sign-off configuration's feed points against the M6 straps of the ECO layout,
# and a copy of its DEF with the first VDD strap starting at x = 6 um, past the first
# VDD stripe, which must fail.
SUPPLY_CHECK = $(WORK)/supply_check

.PHONY: check-supply
check-supply: $(STAMPS)/eco.done
	python3 flow/rre_slice/supply_sources.py $(ECO_RESULTS)/6_final.def --toml signoff/rre_slice.toml
	mkdir -p $(SUPPLY_CHECK)
	awk '/^SPECIALNETS/ { inside = 1 } inside && /^ *- VDD/ { vdd = 1 } inside && /^ *- VSS/ { vdd = 0 } \
		vdd && !cut && /M6 [0-9]+ \+ SHAPE STRIPE \( 0 / { sub(/STRIPE \( 0 /, "STRIPE ( 6000 "); cut = 1 } { print }' \
		$(ECO_RESULTS)/6_final.def > $(SUPPLY_CHECK)/strap_cut.def
	if python3 flow/rre_slice/supply_sources.py $(SUPPLY_CHECK)/strap_cut.def --toml signoff/rre_slice.toml \
		> $(SUPPLY_CHECK)/strap_cut.log 2>&1; then echo "check-supply: the cut strap passed" >&2; exit 1; fi
	grep "FAIL VDD strap at y = .* x = 5.4 um" $(SUPPLY_CHECK)/strap_cut.log | $(AS_IT_MUST)
	@echo "check-supply: the sources match the straps, the cut strap failed as it must"
