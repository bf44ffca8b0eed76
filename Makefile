SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := route

SLICES ?= 1

# LEVELS
# rre is the released flat block. rre_slice and rre4 are the hierarchical derivative:
# the slice is hardened once and placed four times in rre4. Every stage below runs for
# one level at a time (make LEVEL=rre_slice route); a level other than rre adds its
# own settings and targets from flow/LEVEL/level.mk.
LEVEL ?= rre
LEVELS = rre rre_slice rre4
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif

# BUILD LAYOUT
# build/ is a link made by hand, so every path below stays relative to it.
PLATFORM_DIR  = build/platform/asap7_m7
PLATFORM_STAMPS = build/stamps
WORK          = build/$(LEVEL)
SYNTH_DIR     = $(WORK)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(LEVEL).v
RESULTS       = $(WORK)/results/asap7/$(LEVEL)/base
LOGS          = $(WORK)/logs/asap7/$(LEVEL)/base
ECO_RESULTS   = $(WORK)/results/asap7/$(LEVEL)/eco
ECO_LOGS      = $(WORK)/logs/asap7/$(LEVEL)/eco

ifeq ($(LEVEL),rre)
STAMPS        = build/stamps
DESIGN_JSON   = design.json
FLOW_CONFIG   = flow/config.mk
FLOW_SDC      = constraints/rre_flow.sdc
SYNTH_SDC     = constraints/rre_synth.sdc
SDC_FILES     = $(FLOW_SDC) constraints/rre_func.sdc constraints/rre_reset_ports.sdc
FLOW_FILES    = flow/config.mk $(sort $(filter-out flow/eco.tcl flow/views.tcl,$(wildcard flow/*.tcl))) tools/flow.mk
ECO_SCRIPT    = flow/eco.tcl
else
STAMPS        = build/stamps/$(LEVEL)
DESIGN_JSON   = designs/$(LEVEL).json
FLOW_CONFIG   = flow/$(LEVEL)/config.mk
include flow/$(LEVEL)/level.mk
endif

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')

MACROS     = fakeram7_64x28 fakeram7_64x256 fakeram7_256x256 fakeram_256x128
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
             $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

include tools/flow.mk

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates.
# STAGE.inputs holds the hashes of the inputs and is rewritten only when they
# differ; STAGE.done is made from it. A missing output renews STAGE.inputs.
# Usage: $(call record,STAMP,INPUT_FILES,OUTPUT_FILES,WORDS)
# Levels built side by side share the platform's stamp, so the new list has a name of
# its own in each shell.
define record
@mkdir -p $(dir $(1))
@new=$(1).new.$$$$; { sha256sum $(2); echo '$(4)'; } > $$new; \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "$(notdir $(1)) changed"; fi
@for output in $(3); do if [ ! -e $$output ]; then echo "$$output is missing"; touch $(1); fi; done
endef

.PHONY: FORCE
FORCE:

# BAD CASES
# A check's kept bad case must fail, and the fault that it gives is printed marked as
# expected, so that it does not read as a fault of the design.
# Usage in a recipe: grep PATTERN BAD_CASE.log | $(AS_IT_MUST)
AS_IT_MUST = sed 's/^/    (bad case, failed as it must) /'

# PLATFORM
STOCK_PLATFORM = $(FLOW_HOME)/platforms/asap7
PLATFORM_INPUTS = scripts/derive_platform.tcl scripts/check_platform.tcl \
	$(addprefix $(STOCK_PLATFORM)/,lef/asap7_tech_1x_201209.lef setRC.tcl openRoad/make_tracks.tcl KLayout/asap7.lyt KLayout/asap7.lyp config.mk)

$(PLATFORM_STAMPS)/platform.inputs: FORCE
	$(call record,$@,$(PLATFORM_INPUTS),$(PLATFORM_DIR)/config.mk,)

$(PLATFORM_STAMPS)/platform.done: $(PLATFORM_STAMPS)/platform.inputs
	tclsh scripts/derive_platform.tcl $(PLATFORM_DIR) $(STOCK_PLATFORM)
	tclsh scripts/check_platform.tcl $(PLATFORM_DIR)
	touch $@

.PHONY: platform check-platform
platform: $(PLATFORM_STAMPS)/platform.done

# The derived platform must pass and the kept bad LEF must fail.
check-platform: platform
	tclsh scripts/check_platform.tcl $(PLATFORM_DIR)
	mkdir -p build/platform_check
	if tclsh scripts/check_platform.tcl tests/cases/platform_m8_kept.lef > build/platform_check/m8_kept.log 2>&1; then \
		echo "check-platform: the bad case passed" >&2; exit 1; fi
	grep FAIL build/platform_check/m8_kept.log | $(AS_IT_MUST)
	@echo "check-platform: derived platform passed, bad case failed as it must"

# SYNTHESIS
$(STAMPS)/synth.inputs: FORCE $(PLATFORM_STAMPS)/platform.done
	$(call record,$@,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) $(SDC_FILES) $(SYNTH_INPUTS) $(PLATFORM_STAMPS)/platform.inputs,$(SYNTH_NETLIST),SLICES=$(SLICES))

$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	mkdir -p $(SYNTH_DIR)
	$(RUN_SYNTH) $(SYNTH_DIR) $(SYNTH_SDC) $(SLICES) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/reports/summary.txt
	touch $@

.PHONY: synth check-synth-rules
synth: $(STAMPS)/synth.done

# The synthesis step must refuse a flop with an asynchronous clear outside the
# reset synchronizers.
check-synth-rules: platform
	mkdir -p $(WORK)
	if $(RUN_SYNTH) $(WORK)/synth_case $(SYNTH_SDC) 1 tests/cases/synth_async_flop.sv > $(WORK)/synth_case.log 2>&1; then \
		echo "check-synth-rules: the bad case passed" >&2; exit 1; fi
	grep -q "asynchronous set or reset outside the reset synchronizers" $(WORK)/synth_case.log
	@echo "check-synth-rules: the bad case failed as it must"

# LAYOUT STAGES
# Each stage saves its database, DEF and Verilog in $(RESULTS).
$(STAMPS)/floorplan.inputs: FORCE $(STAMPS)/synth.done
	$(call record,$@,$(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_FILES) $(PLATFORM_STAMPS)/platform.inputs,$(RESULTS)/2_floorplan.odb,)

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	$(ENTER_FLOW)
	$(call RUN_STAGE,do-floorplan,2_floorplan.odb)
	touch $@

$(STAMPS)/place.inputs: FORCE $(STAMPS)/floorplan.done
	$(call record,$@,$(RESULTS)/2_floorplan.odb $(FLOW_FILES),$(RESULTS)/3_place.odb,)

$(STAMPS)/place.done: $(STAMPS)/place.inputs
	$(call RUN_STAGE,do-place,3_place.odb)
	touch $@

$(STAMPS)/cts.inputs: FORCE $(STAMPS)/place.done
	$(call record,$@,$(RESULTS)/3_place.odb $(FLOW_FILES) $(SDC_FILES),$(RESULTS)/4_cts.odb,)

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	$(call RUN_STAGE,do-cts,4_cts.odb)
	touch $@

$(STAMPS)/route.inputs: FORCE $(STAMPS)/cts.done
	$(call record,$@,$(RESULTS)/4_cts.odb $(FLOW_FILES),$(RESULTS)/5_route.odb,)

$(STAMPS)/route.done: $(STAMPS)/route.inputs
	$(call RUN_STAGE,do-route,5_route.odb)
	touch $@

$(STAMPS)/final.inputs: FORCE $(STAMPS)/route.done
	$(call record,$@,$(RESULTS)/5_route.odb $(FLOW_FILES),$(RESULTS)/6_final.odb $(RESULTS)/6_final.gds,)

$(STAMPS)/final.done: $(STAMPS)/final.inputs
	$(call RUN_STAGE,do-finish,6_final.odb)
	$(RUN_GDS)
	touch $@

# ECO
# The last repairs run on the final database in a flow variant of their own: setup
# and hold are repaired on extracted parasitics, the touched nets are routed again,
# and the variant's final report and GDS follow. Sign-off reads this layout.
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN  ?= 2
ECO_PORT_HOLD_MARGIN ?= 15
ECO_SRAM_RATIO   ?= 1.65
ECO_SETTINGS     = ECO_FROM=../base/6_final ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
                   ECO_PORT_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN) ECO_SRAM_RATIO=$(ECO_SRAM_RATIO)

$(STAMPS)/eco.inputs: FORCE $(STAMPS)/final.done
	$(call record,$@,$(RESULTS)/6_final.odb $(ECO_SCRIPT) $(SDC_FILES) $(FLOW_CONFIG) tools/flow.mk,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds,$(ECO_SETTINGS))

$(STAMPS)/eco.done: $(STAMPS)/eco.inputs
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	$(ORFS) FLOW_VARIANT=eco $(ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco
	grep -q "^ECO after:\|^ECO: setup and hold met" $(ECO_LOGS)/5_4_eco.log
	$(ORFS) FLOW_VARIANT=eco do-6_report 2>&1 | tee $(ECO_LOGS)/6_report.make.log
	$(ORFS) FLOW_VARIANT=eco do-gds 2>&1 | tee $(ECO_LOGS)/6_gds.make.log
	touch $@

.PHONY: floorplan place cts route final eco
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done
eco: $(STAMPS)/eco.done

# HAND-OFF VIEWS
# From the ECO stage's layout: parasitics, abstract, netlist, pin list and GDS, then
# for each corner both modes' constraints with the port budgets resolved and the
# timing model, each step in a session of its own. The small views are committed in
# handoff/ by make update-handoff, and sign-off's rebuilt check compares them with
# the views built here.
VIEWS         = $(WORK)/handoff
VIEW_RESULTS  = $(ECO_RESULTS)
VIEW_CORNERS  = SS TT FF
VIEW_JOBS    ?= 3
VIEW_INPUTS   = $(VIEW_RESULTS)/6_final.odb $(VIEW_RESULTS)/6_final.def $(VIEW_RESULTS)/6_final.gds \
                flow/views.tcl flow/outline.tcl constraints/rre_func.sdc constraints/rre_shift.sdc \
                constraints/handoff/handoff_sdc.tcl scripts/check_handoff_groups.tcl scripts/derive_platform.tcl tools/flow.mk $(VIEW_TOOL_FILES)
SMALL_VIEWS   = rre.lef rre_pins.csv $(foreach corner,ss tt ff,rre_$(corner).lib rre_func_$(corner).sdc rre_shift_$(corner).sdc)

# Usage in a recipe: $(call RUN_OPEN_VIEWS,TOOL,STEP,CORNER), for the steps that the
# open tools run.
define RUN_OPEN_VIEWS
RESULTS=$(VIEW_RESULTS) VIEWS=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_STEP=$(2) CORNER=$(3) \
	$(1) -no_splash -exit flow/views.tcl > $(LOGS)/views_$(2)$(3).log 2>&1 || { tail -20 $(LOGS)/views_$(2)$(3).log; exit 1; }
endef

$(STAMPS)/views.inputs: FORCE $(STAMPS)/eco.done
	$(call record,$@,$(VIEW_INPUTS),$(addprefix $(VIEWS)/,$(SMALL_VIEWS)),)

# The constraint steps of the three corners run side by side, one thread each.
$(STAMPS)/views.done: $(STAMPS)/views.inputs
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(LOGS)
	$(call RUN_OPEN_VIEWS,openroad,parasitics,)
	$(call RUN_VIEWS,abstract,)
	pids=; for corner in $(VIEW_CORNERS); do \
		{ $(call RUN_OPEN_VIEWS,sta,sdc_func,$$corner) && $(call RUN_OPEN_VIEWS,sta,sdc_shift,$$corner); } & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	$(call RUN_VIEWS,model,SS)
	$(call RUN_VIEWS,model,TT)
	$(call RUN_VIEWS,model,FF)
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/rre.gds
	cp scripts/derive_platform.tcl $(VIEWS)/
	ls -l $(VIEWS)
	touch $@

.PHONY: handoff update-handoff check-handoff
handoff: $(STAMPS)/views.done

update-handoff: handoff
	cp $(addprefix $(VIEWS)/,$(SMALL_VIEWS)) handoff/

# Each hand-off view against the signed-off layout, each check with its bad case: the
# constraints of each mode and corner in a plain timing session against the session
# that resolved them and against sign-off's worst slack, the timing models against
# flat timing, the abstract and pin list against the GDS, the set-up script against
# the block's platform, and the committed views against these.
HANDOFF_CHECK ?= $(WORK)/handoff_check
HANDOFF_SLACK ?= $(HANDOFF_CHECK)/slack/report.json
HANDOFF_STA    = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(VIEWS) sta -no_splash -exit
HANDOFF_LOG    = $(HANDOFF_CHECK)/timing

$(HANDOFF_CHECK)/slack/report.json: $(STAMPS)/views.done
	signoff run signoff/rre.toml --only slack -j $(VIEW_JOBS) --out $(HANDOFF_CHECK)/slack

check-handoff: handoff $(HANDOFF_SLACK)
	rm -rf $(HANDOFF_LOG) $(HANDOFF_CHECK)/abstract $(HANDOFF_CHECK)/platform
	mkdir -p $(HANDOFF_LOG) $(HANDOFF_CHECK)/abstract $(HANDOFF_CHECK)/platform
	for mode in func shift; do \
		for corner in $(VIEW_CORNERS); do \
			MODE=$$mode CORNER=$$corner SIGNOFF_REPORT=$(HANDOFF_SLACK) OUT=$(HANDOFF_LOG)/$${mode}_$$corner.flat \
				$(HANDOFF_STA) scripts/check_handoff_sdc.tcl > $(HANDOFF_LOG)/$${mode}_$$corner.log 2>&1 & \
		done; wait; \
	done
	for mode in func shift; do for corner in $(VIEW_CORNERS); do \
		grep "check_handoff_sdc: .*worst\|check_handoff_sdc: rre_[a-z_]* \(passed\|FAILED\)" $(HANDOFF_LOG)/$${mode}_$$corner.log \
			|| { tail -5 $(HANDOFF_LOG)/$${mode}_$$corner.log; exit 1; }; \
		grep -q "check_handoff_sdc: rre_[a-z_]* passed" $(HANDOFF_LOG)/$${mode}_$$corner.log \
			|| { grep FAIL $(HANDOFF_LOG)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	if MODE=func CORNER=SS EXTRA_SDC=tests/cases/handoff_budget_unresolved.sdc \
		$(HANDOFF_STA) scripts/check_handoff_sdc.tcl > $(HANDOFF_LOG)/unresolved.log 2>&1; then \
		echo "check-handoff: the unresolved budget passed" >&2; exit 1; fi
	grep "FAIL rre_func_ss rsp" $(HANDOFF_LOG)/unresolved.log | $(AS_IT_MUST)
	for corner in $(VIEW_CORNERS); do \
		CORNER=$$corner FLAT=$(HANDOFF_LOG)/func_$$corner.flat OUT=$(HANDOFF_LOG)/model_$$corner.txt \
			$(HANDOFF_STA) scripts/check_handoff_model.tcl > $(HANDOFF_LOG)/model_$$corner.log 2>&1 \
			|| { grep "FAIL" $(HANDOFF_LOG)/model_$$corner.log; touch $(HANDOFF_LOG)/model_failed; }; \
		grep "insertion\|check_handoff_model: [A-Z]* passed" $(HANDOFF_LOG)/model_$$corner.log || true; \
	done
	python3 tests/cases/handoff_model_damage.py $(VIEWS)/rre_ss.lib $(HANDOFF_LOG)/model_damaged.lib
	if CORNER=SS MODEL=$(HANDOFF_LOG)/model_damaged.lib FLAT=$(HANDOFF_LOG)/func_SS.flat OUT=$(HANDOFF_LOG)/model_damaged.txt \
		$(HANDOFF_STA) scripts/check_handoff_model.tcl > $(HANDOFF_LOG)/model_damaged.log 2>&1; then \
		echo "check-handoff: the damaged model passed" >&2; exit 1; fi
	grep "FAIL SS hw *input *setup" $(HANDOFF_LOG)/model_damaged.log | $(AS_IT_MUST)
	python3 tests/cases/handoff_model_damage.py $(VIEWS)/rre_ss.lib $(HANDOFF_LOG)/model_optimistic.lib cq_ready hold_rising -10
	if CORNER=SS MODEL=$(HANDOFF_LOG)/model_optimistic.lib FLAT=$(HANDOFF_LOG)/func_SS.flat OUT=$(HANDOFF_LOG)/model_optimistic.txt \
		$(HANDOFF_STA) scripts/check_handoff_model.tcl > $(HANDOFF_LOG)/model_optimistic.log 2>&1; then \
		echo "check-handoff: the optimistic model passed" >&2; exit 1; fi
	grep "FAIL SS cq *input *hold" $(HANDOFF_LOG)/model_optimistic.log | $(AS_IT_MUST)
	python3 scripts/check_handoff_abstract.py $(VIEWS)/rre.lef $(VIEWS)/rre_pins.csv $(VIEWS)/rre.gds
	for damage in pin obs m8 order; do \
		python3 tests/cases/handoff_abstract_damage.py $(VIEWS)/rre.lef $(VIEWS)/rre_pins.csv $(HANDOFF_CHECK)/abstract/$$damage $$damage; \
		if python3 scripts/check_handoff_abstract.py $(HANDOFF_CHECK)/abstract/$$damage/rre.lef \
			$(HANDOFF_CHECK)/abstract/$$damage/rre_pins.csv $(VIEWS)/rre.gds > $(HANDOFF_CHECK)/abstract/$$damage.log 2>&1; then \
			echo "check-handoff: the damaged abstract ($$damage) passed" >&2; exit 1; fi; \
		grep -m1 FAIL $(HANDOFF_CHECK)/abstract/$$damage.log | $(AS_IT_MUST); \
	done
	tclsh scripts/check_handoff_platform.tcl $(VIEWS)/derive_platform.tcl $(PLATFORM_DIR) $(HANDOFF_CHECK)/platform/clean
	tclsh tests/cases/handoff_platform_drift.tcl $(VIEWS)/derive_platform.tcl $(HANDOFF_CHECK)/platform/drift.tcl
	if tclsh scripts/check_handoff_platform.tcl $(HANDOFF_CHECK)/platform/drift.tcl $(PLATFORM_DIR) \
		$(HANDOFF_CHECK)/platform/drift > $(HANDOFF_CHECK)/platform/drift.log 2>&1; then \
		echo "check-handoff: the drifted set-up script passed" >&2; exit 1; fi
	grep FAIL $(HANDOFF_CHECK)/platform/drift.log | $(AS_IT_MUST)
	signoff run signoff/rre.toml --only rebuilt -j 2 --out $(HANDOFF_CHECK)/rebuilt
	@if [ -e $(HANDOFF_LOG)/model_failed ]; then \
		echo "check-handoff: the timing models missed their tolerance, the other views passed" >&2; exit 1; fi
	@echo "check-handoff: every view passed, the bad cases failed as they must"

# CHECKS
# early: constraints and taps on the placed design. check-floorplan: the placed
# design and the flow settings against the floorplan and scan targets, and a
# damaged copy that the check must fail.
.PHONY: early check-floorplan
early: place
	signoff run signoff/rre.toml --early $(RESULTS)/3_place.def

check-floorplan: place
	tclsh scripts/check_floorplan.tcl $(RESULTS)/3_place.def
	PLATFORM_DIR=$(PLATFORM_DIR) tclsh scripts/check_floorplan_selftest.tcl $(RESULTS)/3_place.def

# Scan shift through every chain of the latest placed, final or ECO netlist. Three damaged
# copies must fail: a cell left out of chain 7, two cells of chain 7 swapped, and a
# cell of chain 15 on core_clk.
SCAN_NETLIST = $(lastword $(wildcard $(addprefix $(RESULTS)/,3_place.v 4_cts.v 5_route.v 6_final.v) $(ECO_RESULTS)/6_final.v))
SCAN_DIR     = $(WORK)/scan_shift

.PHONY: scan-shift
scan-shift:
	@if [ -z "$(SCAN_NETLIST)" ]; then echo "scan-shift: no placed netlist in $(RESULTS)" >&2; exit 1; fi
	tools/scan_shift.sh $(SCAN_NETLIST) $(RESULTS)/scan_chains.txt $(SCAN_DIR)/netlist
	for damage in skip swap clock; do \
		python3 tests/cases/scan_link_damage.py $(SCAN_NETLIST) $(RESULTS)/scan_chains.txt $(SCAN_DIR)/$$damage.v $$damage; \
		if tools/scan_shift.sh $(SCAN_DIR)/$$damage.v $(RESULTS)/scan_chains.txt $(SCAN_DIR)/$$damage \
			> $(SCAN_DIR)/$$damage.log 2>&1; then \
			echo "scan-shift: the damaged netlist ($$damage) passed" >&2; exit 1; fi; \
		grep "scan_shift: chain [0-9]* has" $(SCAN_DIR)/$$damage/sim.log | $(AS_IT_MUST); \
	done
	@echo "scan-shift: $(SCAN_NETLIST) passed, the damaged copies failed as they must"

# The final GDS must keep to M1 to M7, and the kept bad case must fail.
.PHONY: check-gds
check-gds: eco
	tclsh scripts/check_gds_layers.tcl $(ECO_RESULTS)/6_final.gds
	tclsh tests/cases/gds_above_m7.tcl $(WORK)/gds_above_m7.gds
	if tclsh scripts/check_gds_layers.tcl $(WORK)/gds_above_m7.gds > $(WORK)/gds_above_m7.log 2>&1; then \
		echo "check-gds: the bad case passed" >&2; exit 1; fi
	grep "FAIL shapes above M7" $(WORK)/gds_above_m7.log | $(AS_IT_MUST)
	@echo "check-gds: final GDS passed, bad case failed as it must"

# SLVT may hold at most 28% of the standard cells of the final layout, and the kept
# case with 30% must fail.
.PHONY: check-vt
check-vt: eco
	tclsh scripts/check_vt_share.tcl $(ECO_RESULTS)/6_final.def
	if tclsh scripts/check_vt_share.tcl tests/cases/vt_share_over.def > $(WORK)/vt_share_over.log 2>&1; then \
		echo "check-vt: the bad case passed" >&2; exit 1; fi
	grep "SLVT is .* over" $(WORK)/vt_share_over.log | $(AS_IT_MUST)
	@echo "check-vt: final layout passed, bad case failed as it must"

# Every valid and ready port must fall from its reset pin, through the clear of its
# port chain, within its bound on the ECO layout at SS, and a bound that the layout
# cannot meet must fail.
.PHONY: check-reset-ports
check-reset-ports: eco
	DEF=$(ECO_RESULTS)/6_final.def SPEF=$(ECO_RESULTS)/6_final.spef $(RUN_TIMING) scripts/check_reset_ports.tcl > $(WORK)/reset_ports.log 2>&1 \
		|| { grep check_reset_ports $(WORK)/reset_ports.log; exit 1; }
	grep check_reset_ports $(WORK)/reset_ports.log
	if DEF=$(ECO_RESULTS)/6_final.def SPEF=$(ECO_RESULTS)/6_final.spef EXTRA_SDC=tests/cases/reset_ports_tight.sdc \
		$(RUN_TIMING) scripts/check_reset_ports.tcl > $(WORK)/reset_ports_tight.log 2>&1; then \
		echo "check-reset-ports: the bad case passed" >&2; exit 1; fi
	grep -q "ports FAILED" $(WORK)/reset_ports_tight.log
	@echo "check-reset-ports: passed, the bad case failed as it must"

# No control output may be unknown after reset in a four-state run of the bench, and
# a run with an unknown injected on one control output must fail.
.PHONY: four-state
four-state:
	FOURSTATE_DESIGN=$(DESIGN_JSON) FOURSTATE_OUT=$(WORK)/four_state tools/fourstate.sh fourstate 1
	mkdir -p $(WORK)/four_state_bad
	if FOURSTATE_DESIGN=$(DESIGN_JSON) FOURSTATE_OUT=$(WORK)/four_state_bad tools/fourstate.sh fourstate 1 +inject=x_control \
		> $(WORK)/four_state_bad/run.log 2>&1; then \
		echo "four-state: the injected unknown passed" >&2; exit 1; fi
	grep "^FOURSTATE FAIL" $(WORK)/four_state_bad/run.log | $(AS_IT_MUST)
	@echo "four-state: passed, the injected unknown failed as it must"

# FLAT TIMING ACROSS THE HIERARCHY
# rre4 timed flat from each level's ECO netlist and parasitics, the slice's read into
# each of its copies, in both modes at SS and FF, one corner at a time. Each run
# must pass, and three kept cases must fail: core_clk at half its period, a top
# without its parasitics, and a slice SPEF that has lost every tenth net.
FLAT_DIR        = build/rre4/flat_timing
FLAT_TOP        = build/rre4/results/asap7/rre4/eco
FLAT_BLOCK      = build/rre_slice/results/asap7/rre_slice/eco
FLAT_TOP_SPEF   ?= $(FLAT_TOP)/6_final.spef
FLAT_BLOCK_SPEF ?= $(FLAT_BLOCK)/6_final.spef
FLAT_INPUTS     = TOP_NETLIST=$(FLAT_TOP)/6_final.v TOP_SPEF=$(FLAT_TOP_SPEF) \
                  BLOCK_NETLIST=$(FLAT_BLOCK)/6_final.v BLOCK_SPEF=$(FLAT_BLOCK_SPEF)

.PHONY: flat-timing
flat-timing: private FLOW_THREADS = 4
flat-timing: $(FLAT_TOP)/6_final.v $(FLAT_TOP_SPEF) $(FLAT_BLOCK)/6_final.v $(FLAT_BLOCK_SPEF)
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	status=0; for mode in func shift; do for corner in SS FF; do \
		MODE=$$mode CORNER=$$corner OUT=$(FLAT_DIR)/$${mode}_$$corner.txt $(FLAT_INPUTS) \
			$(RUN_TIMING) scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
		grep "^flat_timing: " $(FLAT_DIR)/$${mode}_$$corner.log || tail -5 $(FLAT_DIR)/$${mode}_$$corner.log; \
	done; done; exit $$status
	if MODE=func CORNER=SS EXTRA_SDC=tests/cases/flat_timing_half_period.sdc OUT=$(FLAT_DIR)/half_period.txt $(FLAT_INPUTS) \
		$(RUN_TIMING) scripts/flat_timing.tcl > $(FLAT_DIR)/half_period.log 2>&1; then \
		echo "flat-timing: core_clk at half its period passed" >&2; exit 1; fi
	grep "^flat_timing: func SS setup .*FAILED" $(FLAT_DIR)/half_period.log | $(AS_IT_MUST)
	if MODE=func CORNER=SS OUT=$(FLAT_DIR)/no_spef.txt $(FLAT_INPUTS) TOP_SPEF=$(FLAT_DIR)/missing.spef \
		$(RUN_TIMING) scripts/flat_timing.tcl > $(FLAT_DIR)/no_spef.log 2>&1; then \
		echo "flat-timing: the top without parasitics passed" >&2; exit 1; fi
	grep "^flat_timing: FAIL TOP_SPEF names no readable file" $(FLAT_DIR)/no_spef.log | $(AS_IT_MUST)
	python3 tests/cases/spef_drop_nets.py $(FLAT_BLOCK_SPEF) $(FLAT_DIR)/block_dropped.spef
	if MODE=func CORNER=SS OUT=$(FLAT_DIR)/dropped.txt $(FLAT_INPUTS) BLOCK_SPEF=$(FLAT_DIR)/block_dropped.spef \
		$(RUN_TIMING) scripts/flat_timing.tcl > $(FLAT_DIR)/dropped.log 2>&1; then \
		echo "flat-timing: the slice SPEF short of nets passed" >&2; exit 1; fi
	grep "^flat_timing: FAIL [0-9]* loaded drivers are not fully annotated" $(FLAT_DIR)/dropped.log | $(AS_IT_MUST)
	@echo "flat-timing: both modes passed at SS and FF, the bad cases failed as they must"

# STATIC DROP OF BOTH LEVELS
# For each slice copy and supply net, the top's drop at the slice's pins and the
# slice's own worst drop, each from its level's sign-off run of the ECO layout, must
# add up to no more than the specification's limit, and the top's analysis must draw
# each copy's own current through the slice's feed points. Two kept cases must fail: a
# made-up pair of runs whose VDD drops add up to 3.29%, and the same top with the
# slice mirrored about y, so that its feed points miss the top's stripes.
IR_SUM_DIR           = build/rre4/ir_sum
IR_SUM_CASE          = tests/cases/ir_sum
IR_SUM_TOP_SIGNOFF   ?= build/signoff/rre4
IR_SUM_SLICE_SIGNOFF ?= build/signoff/rre_slice
IR_SUM_CASE_INPUTS   = TOP_SIGNOFF=$(IR_SUM_CASE)/top SLICE_DEF=$(IR_SUM_CASE)/slice.def \
                       SLICE_SIGNOFF=$(IR_SUM_CASE)/slice SOURCES=$(IR_SUM_CASE)/sources.toml

.PHONY: check-ir-sum
check-ir-sum:
	rm -rf $(IR_SUM_DIR)
	mkdir -p $(IR_SUM_DIR)
	TOP_DEF=build/rre4/results/asap7/rre4/eco/6_final.def TOP_SIGNOFF=$(IR_SUM_TOP_SIGNOFF) \
		SLICE_DEF=build/rre_slice/results/asap7/rre_slice/eco/6_final.def SLICE_SIGNOFF=$(IR_SUM_SLICE_SIGNOFF) \
		OUT=$(IR_SUM_DIR)/sums.tsv python3 scripts/ir_sum.py | tee $(IR_SUM_DIR)/ir_sum.log
	if TOP_DEF=$(IR_SUM_CASE)/top.def $(IR_SUM_CASE_INPUTS) python3 scripts/ir_sum.py > $(IR_SUM_DIR)/over.log 2>&1; then \
		echo "check-ir-sum: the drops over the limit passed" >&2; exit 1; fi
	grep "^ir_sum: FAIL .* VDD: 23.00 mV over the limit" $(IR_SUM_DIR)/over.log | $(AS_IT_MUST)
	if TOP_DEF=$(IR_SUM_CASE)/top_mirrored.def $(IR_SUM_CASE_INPUTS) python3 scripts/ir_sum.py > $(IR_SUM_DIR)/mirrored.log 2>&1; then \
		echo "check-ir-sum: the mirrored slice passed" >&2; exit 1; fi
	grep "^ir_sum: FAIL .* VDD: 2 of 2 source points have no M6 to M7 cut" $(IR_SUM_DIR)/mirrored.log | $(AS_IT_MUST)
	@echo "check-ir-sum: the sums passed, the bad cases failed as they must"

# MUTANT PROOFS
# Survivors 94, 102 and 107 of the mutant check, each proved against a mutated copy
# of its unit (tests/formal/README.rst). Each proof must pass and each kept bad case
# must fail with a counterexample: 94 and 107 without their assumption, the retire
# unit's count without the interface's range, a load of the reissue's rkey that is
# not equivalent for 102, and A94 from an unreset engine. A time-out fails. The pool
# and slice tasks take one thread and the A94 tasks two (base case and induction),
# so -j 3 runs the three lists side by side in four threads.
FORMAL_DIR = build/formal/sby
PROVE      = tests/formal/prove.sh $(FORMAL_DIR)

.PHONY: prove-mutants prove-pool-mutants prove-slice-mutants prove-probe-count
prove-mutants: prove-pool-mutants prove-slice-mutants prove-probe-count
	@echo "prove-mutants: the proofs passed, the bad cases failed as they must"

prove-pool-mutants:
	$(PROVE) tests/formal/pool.sby m102 PASS
	$(PROVE) tests/formal/pool.sby bad102 FAIL
	$(PROVE) tests/formal/pool.sby m94 PASS
	$(PROVE) tests/formal/pool.sby m94_open FAIL m94

prove-slice-mutants:
	$(PROVE) tests/formal/retire.sby count PASS
	$(PROVE) tests/formal/retire.sby count_open FAIL
	$(PROVE) tests/formal/slice.sby m107 PASS
	$(PROVE) tests/formal/slice.sby m107_open FAIL m107

# A94 at the engine, one task for each group of the inductive invariant
PROBE_GROUPS = final phase sequence store ring copy walk window load probe

prove-probe-count:
	for group in $(PROBE_GROUPS); do \
		$(PROVE) tests/formal/probe_count.sby $$group PASS || exit 1; \
	done
	$(PROVE) tests/formal/probe_count.sby unreset FAIL

# SIZES
# Synthesis at each SLICES, each in its own folder, for the size table of the plan,
# split by unit at one slice and set against the main build's placed DEF of the
# same netlist. Two kept cases must fail: a netlist one cell short of its summary,
# and a DEF placed from another netlist.
SIZES_DIR    = build/sizes
SIZES_SLICES = 1 2 3 4
SIZES_PLACED ?= $(wildcard $(RESULTS)/3_place.def)
SIZE_TABLE   = python3 scripts/size_table.py --lib-dir $(PLATFORM_DIR)/lib/NLDM

.PHONY: sizes
sizes: SYNTH_THREADS = 4
sizes: platform
	for slices in $(SIZES_SLICES); do \
		mkdir -p $(SIZES_DIR)/slices$$slices; \
		$(RUN_SYNTH) $(SIZES_DIR)/slices$$slices $(SYNTH_SDC) $$slices $(RTL_FILES) > $(SIZES_DIR)/slices$$slices/synth.log 2>&1 \
			|| { tail -20 $(SIZES_DIR)/slices$$slices/synth.log; exit 1; }; \
	done
	$(SIZE_TABLE) $(foreach slices,$(SIZES_SLICES),--run $(slices)=$(SIZES_DIR)/slices$(slices)) \
		$(if $(SIZES_PLACED),--placed $(SIZES_PLACED)) | tee $(SIZES_DIR)/size_table.rst
	if $(SIZE_TABLE) --run 1=tests/cases/size_table/lost_cell > $(SIZES_DIR)/lost_cell.log 2>&1; then \
		echo "sizes: the netlist short of a cell passed" >&2; exit 1; fi
	grep "the summary says" $(SIZES_DIR)/lost_cell.log | $(AS_IT_MUST)
	if $(SIZE_TABLE) --run 1=$(SIZES_DIR)/slices1 --placed tests/cases/size_table/other_macros.def > $(SIZES_DIR)/other_macros.log 2>&1; then \
		echo "sizes: the DEF of another netlist passed" >&2; exit 1; fi
	grep "not placed from this netlist" $(SIZES_DIR)/other_macros.log | $(AS_IT_MUST)
	@echo "sizes: table in $(SIZES_DIR)/size_table.rst, the bad cases failed as they must"

# PICTURES AND ANALYSES
# Both read the ECO stage's layout and run no layout stage, so make eco comes first.
# pictures rewrites the layout pictures in doc/img. sram-derate times the SRAM paths
# at SS with the typical SRAM views scaled by the SS/TT ratio of the kit's own cells
# around the SRAMs; a ratio that no layout can meet must fail it first.
ANALYSIS         = build/analysis
ANALYSIS_THREADS ?= 3
ECO_DEF          = $(ECO_RESULTS)/6_final.def
ECO_SPEF         = $(ECO_RESULTS)/6_final.spef
PICTURE_DIR      = $(ANALYSIS)/pictures
SRAM_DIR         = $(ANALYSIS)/sram

.PHONY: pictures sram-derate
pictures: $(ECO_DEF) $(ECO_SPEF)
	mkdir -p $(PICTURE_DIR)
	DEF=$(ECO_DEF) SPEF=$(ECO_SPEF) OUT=doc/img REPORTS=$(PICTURE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init -exit -threads $(ANALYSIS_THREADS) scripts/pictures.tcl < /dev/null > $(PICTURE_DIR)/pictures.log 2>&1 \
		|| { tail -20 $(PICTURE_DIR)/pictures.log; exit 1; }
	grep "^pictures: " $(PICTURE_DIR)/pictures.log
	grep -q "^pictures: all five written" $(PICTURE_DIR)/pictures.log

sram-derate: private FLOW_THREADS = $(ANALYSIS_THREADS)
sram-derate: $(ECO_DEF) $(ECO_SPEF)
	mkdir -p $(SRAM_DIR)
	DEF=$(ECO_DEF) SPEF=$(ECO_SPEF) OUT=$(SRAM_DIR)/ratio.txt $(RUN_TIMING) scripts/corner_ratio.tcl > $(SRAM_DIR)/ratio.log 2>&1 \
		|| { grep corner_ratio: $(SRAM_DIR)/ratio.log; tail -5 $(SRAM_DIR)/ratio.log; exit 1; }
	grep corner_ratio: $(SRAM_DIR)/ratio.log
	if DEF=$(ECO_DEF) SPEF=$(ECO_SPEF) RATIO=tests/cases/sram_ratio_over.txt $(RUN_TIMING) scripts/sram_derate.tcl > $(SRAM_DIR)/over.log 2>&1; then \
		echo "sram-derate: the bad ratio passed" >&2; exit 1; fi
	grep "setup FAILED" $(SRAM_DIR)/over.log | $(AS_IT_MUST)
	DEF=$(ECO_DEF) SPEF=$(ECO_SPEF) RATIO=$(SRAM_DIR)/ratio.txt REPORT=$(SRAM_DIR)/paths.rpt $(RUN_TIMING) scripts/sram_derate.tcl \
		> $(SRAM_DIR)/derate.log 2>&1 || { grep sram_derate: $(SRAM_DIR)/derate.log; exit 1; }
	grep sram_derate: $(SRAM_DIR)/derate.log
	@echo "sram-derate: setup met at the measured ratio, the bad ratio failed as it must"

# POWER BY CORNER
# Power of the ECO layout in both modes at SS, TT and FF, one corner a session, with
# the macro share. func takes its activity from the bench's workload run on the routed
# netlist, shift from the scan-shift model in scripts/power_corners.tcl. The TT func
# figure must stay within 3% of sign-off's power check on the same layout. A SAIF of
# another design, a missing activity file and a mode without constraints must fail.
POWER_DIR    = build/power
POWER_JOBS  ?= 3
POWER_MODES  = func shift
POWER_INPUTS = DEF=$(ECO_RESULTS)/6_final.def SPEF=$(ECO_RESULTS)/6_final.spef PLATFORM_DIR=$(PLATFORM_DIR)
POWER_RUN    = openroad -no_splash -threads 1 -exit scripts/power_corners.tcl
POWER_SAIF   = $(POWER_DIR)/activity/workload.saif
POWER_REPORT = $(POWER_DIR)/signoff/report.json
POWER_LOG    = $(POWER_DIR)/corners

$(POWER_SAIF): $(ECO_RESULTS)/6_final.v
	POWER_THREADS=$(POWER_JOBS) tools/power_activity.sh $< $(POWER_DIR)/activity

$(POWER_REPORT): $(ECO_RESULTS)/6_final.def
	signoff run signoff/rre.toml --only power -j $(POWER_JOBS) --out $(POWER_DIR)/signoff

.PHONY: power-corners
power-corners: $(POWER_SAIF) $(POWER_REPORT)
	rm -rf $(POWER_LOG)
	mkdir -p $(POWER_LOG)
	for mode in $(POWER_MODES); do for corner in SS TT FF; do \
		report=; if [ $$mode$$corner = funcTT ]; then report=$(POWER_REPORT); fi; \
		MODE=$$mode CORNER=$$corner $(POWER_INPUTS) ACTIVITY=$(POWER_SAIF) SIGNOFF_REPORT=$$report \
			OUT=$(POWER_LOG)/$${mode}_$$corner.tsv $(POWER_RUN) > $(POWER_LOG)/$${mode}_$$corner.log 2>&1 & \
		while [ $$(jobs -rp | wc -l) -ge $(POWER_JOBS) ]; do wait -n || true; done; \
	done; done; wait
	for mode in $(POWER_MODES); do for corner in SS TT FF; do \
		grep "^power_corners: .*\(annotated\|register outputs\|sign-off\|total\|FAIL\)" $(POWER_LOG)/$${mode}_$$corner.log \
			|| { tail -5 $(POWER_LOG)/$${mode}_$$corner.log; exit 1; }; \
		grep -q "^power_corners: $$mode $$corner passed" $(POWER_LOG)/$${mode}_$$corner.log; \
	done; done
	{ printf '%-6s %-6s %10s %10s %10s %10s %10s %7s\n' mode corner total_mw internal switching leakage macros share; \
	  for mode in $(POWER_MODES); do for corner in SS TT FF; do \
		awk -F'\t' '{ value[$$1] = $$2 } END { printf "%-6s %-6s %10.2f %10.2f %10.2f %10.3f %10.2f %6.1f%%\n", \
			value["mode"], value["corner"], value["total_mw"], value["internal_mw"], value["switching_mw"], \
			value["leakage_mw"], value["macro_mw"], value["macro_share_pct"] }' $(POWER_LOG)/$${mode}_$$corner.tsv; \
	  done; done; } | tee $(POWER_DIR)/power_corners.txt
	if MODE=func CORNER=TT $(POWER_INPUTS) ACTIVITY=tests/cases/power_other_design.saif OUT=$(POWER_LOG)/other_design.tsv \
		$(POWER_RUN) > $(POWER_LOG)/other_design.log 2>&1; then \
		echo "power-corners: the SAIF of another design passed" >&2; exit 1; fi
	grep "power_corners: FAIL the activity covers 0 of" $(POWER_LOG)/other_design.log | $(AS_IT_MUST)
	if MODE=func CORNER=TT $(POWER_INPUTS) ACTIVITY=$(POWER_LOG)/missing.saif OUT=$(POWER_LOG)/missing.tsv \
		$(POWER_RUN) > $(POWER_LOG)/missing.log 2>&1; then \
		echo "power-corners: a missing activity file passed" >&2; exit 1; fi
	grep "power_corners: FAIL func needs the workload activity" $(POWER_LOG)/missing.log | $(AS_IT_MUST)
	if MODE=capture CORNER=TT $(POWER_INPUTS) OUT=$(POWER_LOG)/capture.tsv $(POWER_RUN) > $(POWER_LOG)/capture.log 2>&1; then \
		echo "power-corners: a mode without constraints passed" >&2; exit 1; fi
	grep "power_corners: FAIL constraints/rre_capture.sdc is missing" $(POWER_LOG)/capture.log | $(AS_IT_MUST)
	@echo "power-corners: table in $(POWER_DIR)/power_corners.txt, the bad cases failed as they must"

# MODEL
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
.PHONY: model
model:
	@echo "model: model/model.mk is missing" >&2; exit 1
endif

# BENCH AND SIGN-OFF
.PHONY: bench ci
bench:
	signoff run signoff/rre.toml --only lock,design,bench,coverage,mutants -j 8

# SIGN-OFF
# make level-signoff does one level: its ECO stage, the project's own checks of what
# the command does not measure, then the command, whose figures go to
# runs/signoff.csv. Each step's outcome goes to build/signoff/levels/LEVEL.tsv, and a
# failed own check stops neither the others nor the command. Once the ECO stage has
# failed, nothing that reads it runs. The level passes when every step passes and
# the command says SIGNOFF PASS; it is open when every failed own check has a row
# LEVEL-CHECK in signoff/pending and the command says PASS or OPEN; else it fails
# (scripts/signoff_levels.py). Four cores keep a run within the machine's memory
# (about 36 GB for rre).
# make signoff does every level to its end, whatever the one before gave: rre, the
# released block, first, then the slice, then rre4, whose levels check reads the
# slice's run. It ends with a table of all three, and fails if any level fails.
SIGNOFF_JOBS ?= 4
SIGNOFF_RECORDS = build/signoff/levels
LEVEL_RECORD    = $(SIGNOFF_RECORDS)/$(LEVEL).tsv
JUDGE_LEVELS    = python3 scripts/signoff_levels.py --records $(SIGNOFF_RECORDS) --reports build/signoff --pending signoff/pending
LEVEL_CHECKS_rre       = check-floorplan check-gds check-vt check-reset-ports scan-shift four-state handoff
LEVEL_CHECKS_rre_slice = check-gds check-vt check-supply slice-views check-abstract four-state
LEVEL_CHECKS_rre4      = check-gds check-vt four-state flat-timing
LEVEL_AFTER_rre4       = check-ir-sum

.PHONY: level-signoff
level-signoff:
	mkdir -p $(SIGNOFF_RECORDS)
	rm -f $(LEVEL_RECORD) $(SIGNOFF_RECORDS)/$(LEVEL).signoff.log
	note() { printf '%s\t%s\n' "$$1" "$$2" >> $(LEVEL_RECORD); }; \
	step() { if $(MAKE) --no-print-directory LEVEL=$(LEVEL) $$1; then note $$1 pass; else note $$1 FAIL; fi; }; \
	step eco; \
	if grep -q "^eco[[:space:]]pass$$" $(LEVEL_RECORD); then \
		for check in $(LEVEL_CHECKS_$(LEVEL)); do step $$check; done; \
		if signoff run signoff/$(LEVEL).toml --record -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_RECORDS)/$(LEVEL).signoff.log; \
			then note signoff pass; else note signoff FAIL; fi; \
		for check in $(LEVEL_AFTER_$(LEVEL)); do step $$check; done; \
	fi
	$(JUDGE_LEVELS) $(LEVEL)

.PHONY: signoff
signoff:
	rm -rf $(SIGNOFF_RECORDS)
	for level in rre rre_slice rre4; do $(MAKE) --no-print-directory LEVEL=$$level level-signoff || true; done
	@echo "=== every level"
	$(JUDGE_LEVELS) rre rre_slice rre4

# The judge of the levels must fail on a failed own check with no pending row, on a
# level with no record, and on a verdict that report.json contradicts, and must give
# OPEN where every miss is listed (tests/cases/signoff_levels).
LEVELS_CASE  = tests/cases/signoff_levels
LEVELS_CHECK = build/signoff_levels_check

.PHONY: check-signoff-levels
check-signoff-levels:
	rm -rf $(LEVELS_CHECK)
	mkdir -p $(LEVELS_CHECK)
	python3 scripts/signoff_levels.py --records $(LEVELS_CASE)/records --reports $(LEVELS_CASE)/reports \
		--pending $(LEVELS_CASE)/pending listed | tee $(LEVELS_CHECK)/listed.log
	grep -q "^signoff levels: OPEN (listed OPEN)" $(LEVELS_CHECK)/listed.log
	for level in unlisted missing contradicted; do \
		if python3 scripts/signoff_levels.py --records $(LEVELS_CASE)/records --reports $(LEVELS_CASE)/reports \
			--pending $(LEVELS_CASE)/pending $$level > $(LEVELS_CHECK)/$$level.log; then \
			echo "check-signoff-levels: the bad case $$level passed" >&2; exit 1; fi; \
		grep -q "^signoff levels: FAIL ($$level FAIL)" $(LEVELS_CHECK)/$$level.log; \
	done
	@echo "check-signoff-levels: the listed case is open, the bad cases failed as they must"

# The release bars of rre, under which nothing may be open, in a run of their own after
# the recorded one, since the command records and releases in separate runs.
.PHONY: release
release:
	$(MAKE) LEVEL=rre level-signoff
	$(JUDGE_LEVELS) rre | tail -1 | grep -q "^signoff levels: PASS"
	signoff run signoff/rre.toml --release -j $(SIGNOFF_JOBS)

ci:
	bash .ci/run

.PHONY: clean
clean:
	rm -rf $(WORK) $(STAMPS) build/signoff/$(LEVEL) build/signoff/$(LEVEL).early
ifeq ($(LEVEL),rre)
	rm -rf build/platform
endif

# FAULT BUILDS
# A fault in the crossings needs no layout. The patched RTL is synthesized and its
# netlist written, unplaced, over the ECO DEF that sign-off reads, so this runs only
# in the copy that the faults check makes, with FAULT_COPY=1.
.PHONY: fault-netlist
fault-netlist:
	@if [ "$(FAULT_COPY)" != 1 ]; then \
		echo "fault-netlist: overwrites $(ECO_RESULTS)/6_final.def, so it runs only in a fault copy (FAULT_COPY=1)" >&2; exit 1; fi
	$(MAKE) --no-print-directory synth
	mkdir -p $(ECO_RESULTS)
	NETLIST=$(SYNTH_NETLIST) DEF=$(ECO_RESULTS)/6_final.def $(RUN_TIMING) tests/faults/netlist_def.tcl
