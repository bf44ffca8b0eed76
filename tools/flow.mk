# Tool bindings of the top Makefile: synthesis (gatesyn), place and route
# (laypnr under OpenROAD-flow-scripts) and equivalence (eqcheck).

SYNTH_THREADS ?= 8
FLOW_THREADS  ?= 4
LAYPNR        ?= /usr/local/bin/laypnr

# SYNTHESIS
# Usage in a recipe: $(RUN_SYNTH) OUT_DIR SDC SLICES RTL_FILES..
# A level's settings name its top, resets and hardened blocks.
RUN_SYNTH = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=$(DESIGN_TOP) \
	SYNTH_RESETS="$(SYNTH_RESETS)" SYNTH_BLACKBOX="$(SYNTH_BLACKBOX)" \
	SYNTH_BLOCK_LIBS="$(SYNTH_BLOCK_LIBS)" SYNTH_BLOCK_LEFS="$(SYNTH_BLOCK_LEFS)" gatesyn tools/synth.tcl

# LAYOUT
# The stock flow runs on laypnr. Each stage is run by its do- target, which does
# not look at file dates; the top Makefile decides by content what to redo.
# RRE_SDC names the flow SDC for hooks that read it again after the clock tree,
# since the flow unsets SDC_FILE by then.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(WORK) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	OPENROAD_EXE=$(LAYPNR) \
	SDC_FILE=$(CURDIR)/$(FLOW_SDC) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) \
	NUM_CORES=$(FLOW_THREADS)
export RRE_SDC = $(CURDIR)/$(FLOW_SDC)

# Usage in a recipe: $(call RUN_STAGE,do-TARGET,STAGE_DB)
# Runs the stage, then writes its database as DEF and Verilog for the open tools
# and the equivalence check, which cannot read the router's database.
define RUN_STAGE
mkdir -p $(LOGS)
$(ORFS) $(1) 2>&1 | tee $(LOGS)/$(basename $(2)).make.log
$(ORFS) $(2).def $(2).v > $(LOGS)/$(basename $(2)).export.log 2>&1
mv $(RESULTS)/$(2).def $(RESULTS)/$(basename $(2)).def
mv $(RESULTS)/$(2).v $(RESULTS)/$(basename $(2)).v
endef

# The synthesized netlist enters the flow as its first database. The flow SDC
# finds the mode files beside itself, so the flow's copy sources it in place.
define ENTER_FLOW
mkdir -p $(RESULTS) $(LOGS)
cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
echo 'source $(CURDIR)/$(FLOW_SDC)' > $(RESULTS)/1_2_yosys.sdc
$(ORFS) do-1_synth 2>&1 | tee $(LOGS)/1_synth.make.log
endef

define RUN_GDS
$(ORFS) do-gds 2>&1 | tee $(LOGS)/6_gds.make.log
endef

# HAND-OFF VIEWS
# Usage in a recipe: $(call RUN_VIEWS,STEP,CORNER), with no corner for the abstract step.
# Each step and corner runs in a session of its own.
VIEW_TOOL_FILES = tools/views_model.tcl
define RUN_VIEWS
RESULTS=$(VIEW_RESULTS) VIEWS=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_STEP=$(1) CORNER=$(2) VIEW_MODEL_TCL=$(CURDIR)/tools/views_model.tcl \
	$(LAYPNR) -threads $(FLOW_THREADS) -exit flow/views.tcl > $(LOGS)/views_$(1)$(2).log 2>&1 || { tail -20 $(LOGS)/views_$(1)$(2).log; exit 1; }
endef

# TIMING CHECKS
# Usage in a recipe: $(RUN_TIMING) SCRIPT, with the script's inputs in the environment.
RUN_TIMING = PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -threads $(FLOW_THREADS) -exit

# EQUIVALENCE
# The reference is the RTL as word-level cells; the candidate is the last netlist
# the flow wrote from placement on, the ECO stage's included, else the synthesized one. The floorplan's
# netlist is passed over: its scan flops are swapped in but their scan inputs stay
# open until the chains are stitched after global placement. Scan is compared in functional mode: scan_en is held at 0 and
# scan_out, which the RTL ties low, is taken off both. The checker refuses paths
# through links and inputs in its working folder, so it runs in the real folder
# with its inputs one level down.
EQ_DIR    = $(WORK)/eqcheck
EQ_LIBS   = $(SYNTH_LIBS)
EQ_BUDGET ?= 3600
EQ_CANDIDATE ?=
EQ_CLOCKS    ?= $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))')

.PHONY: equivalence
equivalence: synth
	@netlist=$(EQ_CANDIDATE); \
	netlist=$${netlist:-$$(ls -t $(RESULTS)/[3-6]_*.v $(ECO_RESULTS)/6_final.v 2>/dev/null | head -1 || true)}; \
	netlist=$${netlist:-$(SYNTH_NETLIST)}; \
	echo "eqcheck: candidate $$netlist"; \
	rm -rf $(EQ_DIR); mkdir -p $(EQ_DIR)/in; \
	gatesyn ref --top $(DESIGN_TOP) $(if $(filter rre,$(DESIGN_TOP)),-G SLICES=$(SLICES)) $(addprefix --lib ,$(EQ_LIBS)) \
		$(addprefix --blackbox ,$(SYNTH_BLACKBOX)) --remove-port scan_out -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1; \
	EQ_TOP=$(DESIGN_TOP) EQ_CLOCKS="$(EQ_CLOCKS)" tclsh tools/eqcheck_job.tcl $$netlist $(EQ_DIR) $(SYNTH_DIR)/hints $(EQ_BUDGET) $(EQ_LIBS); \
	real=$$(realpath $(EQ_DIR)); \
	status=0; (cd $$real && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$$?; \
	tail -5 $$real/eqcheck.log; \
	if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved equal" >&2; exit 1; fi
