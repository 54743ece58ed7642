# SYNTHESIS AND EQUIVALENCE
# Recipes for gatesyn and eqcheck. The floorplan-to-routing recipes follow in a section of their own.

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3

DESIGN_JSON ?= design.json
RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
# Macros of the design file's "defines", as NAME=VALUE words. gatesyn gets them in RTL_DEFINES (synthesis)
# and as -D options (the reference of the equivalence check); with none, both commands stay as they were.
RTL_DEFINES = $(shell $(PYTHON) -c "import json; print(' '.join(f'{k}={v}' for k, v in (json.load(open('$(DESIGN_JSON)')).get('defines') or {}).items()))")
FUNC_SDC ?= constraints/silistra_dll_func.sdc

# Synthesis, slow corner, on THREADS threads (set in the Makefile)
SYNTH_DIR ?= $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/silistra_dll.v

.PHONY: synth equiv-check

synth: $(SYNTH_NETLIST)

# The grade and the defines are a file whose date changes only with its content, so that a new grade or a
# new set of defines synthesizes again.
LAYOUT_GRADE ?= standard
GRADE_STAMP = $(SYNTH_DIR)/grade.txt
GRADE_STAMP_TEXT = $(strip $(LAYOUT_GRADE) $(RTL_DEFINES))

.PHONY: grade-stamp
grade-stamp:
	mkdir -p $(SYNTH_DIR)
	echo $(GRADE_STAMP_TEXT) | cmp -s - $(GRADE_STAMP) || echo $(GRADE_STAMP_TEXT) > $(GRADE_STAMP)

$(GRADE_STAMP): grade-stamp

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(FUNC_SDC) $(GRADE_STAMP)
	mkdir -p $(SYNTH_DIR)
	SPEED_GRADE=$(LAYOUT_GRADE) $(if $(RTL_DEFINES),RTL_DEFINES="$(RTL_DEFINES)" )$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	cat $(SYNTH_DIR)/cell_counts.txt
	grep -h 'FLOW-04[0-6]' $(SYNTH_DIR)/synth.log || true

# Equivalence of a netlist with the RTL
# EQ_NETLIST is the synthesized netlist unless a placed one is given, with EQ_NAME=placed. The job runs in
# a real folder with its inputs one level below it, because eqcheck refuses paths through the build link.
# scan_en is held at 0 and scan_out is taken off both designs, since the chains exist only after placement.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= synth
EQ_WORK ?= $(realpath build)$(BUILD_DIR:build%=%)/eqcheck
EQ_DIR = $(EQ_WORK)/$(EQ_NAME)
EQ_CLOCKS ?= core_clk rx_clk0 rx_clk1 hclk
EQ_IGNORED_CELLS ?=
EQ_WALL_S ?= 3600
comma := ,
space := $(subst ,, )

equiv-check: $(EQ_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net
	$(GATESYN) ref --top silistra_dll $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/libs.txt)) \
	  --remove-port scan_out --findings $(EQ_DIR)/ref/findings.txt -o $(EQ_DIR)/ref/silistra_dll.v \
	  $(addprefix -D ,$(RTL_DEFINES)) $(RTL_FILES) \
	  > $(EQ_DIR)/ref/ref.log 2>&1 || (tail -20 $(EQ_DIR)/ref/ref.log; exit 1)
	perl -0pe 's/(module\s+silistra_dll\s*\([^;]*?)(\bscan_out\s*,\s*|,\s*scan_out\b)/$$1/s; s/\boutput\s*(\[15:0\])\s*scan_out\s*;/wire $$1 scan_out;/' \
	  $(EQ_NETLIST) > $(EQ_DIR)/net/silistra_dll.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/stages
	{ \
	  echo "input_paths:"; \
	  echo "  - ['ref/silistra_dll.v', 'ref/silistra_dll.v.boxes']"; \
	  echo "  - ['net/silistra_dll.v', 'ref/silistra_dll.v.boxes']"; \
	  echo "verilog_design1_top: 'silistra_dll'"; \
	  echo "verilog_design2_top: 'silistra_dll'"; \
	  echo "liberty_files: [$$(sed "s/.*/'&'/" $(SYNTH_DIR)/libs.txt | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/ref/findings.txt && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(EQ_CLOCKS)))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  $(if $(EQ_IGNORED_CELLS),echo "ignored_cells: [$(EQ_IGNORED_CELLS)]";) \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml

# PLACE AND ROUTE
# laypnr runs OpenROAD-flow-scripts on the synthesized netlist with the layout's configuration (FLOW_CONFIG,
# set in the Makefile) and its hooks.
# Targets: flow-floorplan, flow-place (to detailed placement), place-ci (to global placement, then
# the checks that CI runs) and flow-check (the floorplan check on the detailed placement).

LAYPNR ?= laypnr
FLOW_WORK ?= $(CURDIR)/$(BUILD_DIR)/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= $(FUNC_SDC)
FLOW_THREADS = $(THREADS)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/silistra_dll/base
PLACED_DEF = $(FLOW_RESULTS)/3_3_place_gp.odb.def
PLACED_NETLIST = $(FLOW_RESULTS)/3_3_place_gp.odb.v

# make -o takes the copied netlist as up to date, so the synthesis steps of the flow never run.
ORFS = SPEED_GRADE=$(LAYOUT_GRADE) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-inputs flow-floorplan flow-place place-ci flow-check

# A new netlist, new constraints or a changed flow script starts the flow afresh, since the
# flow's own rules do not see them.
# The metal-only change's scripts (flow/metal_*.tcl) work on a copy of the routed layout and are no input.
FLOW_SCRIPTS = $(filter-out flow/metal_%,$(sort $(wildcard flow/*.tcl)))
flow-inputs: $(FLOW_NETLIST) $(FLOW_SDC)
	mkdir -p $(FLOW_WORK)
	{ cat $(FLOW_NETLIST) $(FLOW_SDC) $(sort flow/config.mk $(FLOW_CONFIG)) $(FLOW_SCRIPTS); echo $(LAYOUT_GRADE); } | md5sum > $(FLOW_WORK)/inputs.new
	if ! cmp -s $(FLOW_WORK)/inputs.new $(FLOW_WORK)/inputs.md5; then \
	  rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects; \
	  mkdir -p $(FLOW_RESULTS); \
	  cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v; \
	  cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; \
	  mv $(FLOW_WORK)/inputs.new $(FLOW_WORK)/inputs.md5; \
	fi

flow-floorplan: flow-inputs
	$(ORFS) floorplan
	rm -f $(FLOW_RESULTS)/2_floorplan.odb.def
	$(ORFS) 2_floorplan.odb.def

flow-place: flow-floorplan
	$(ORFS) place
	rm -f $(FLOW_RESULTS)/3_place.odb.def $(FLOW_RESULTS)/3_place.odb.v
	$(ORFS) 3_place.odb.def 3_place.odb.v

# CI stops after global placement and checks constraints, macros, supplies, floorplan and chains.
place-ci: flow-floorplan
	$(ORFS) 3_3_place_gp
	rm -f $(PLACED_DEF) $(PLACED_NETLIST)
	$(ORFS) 3_3_place_gp.odb.def 3_3_place_gp.odb.v
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) --config $(FLOW_CONFIG)

flow-check: flow-place
	$(PYTHON) scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.odb.def --config $(FLOW_CONFIG)

# SIMULATION CHECKS
# The simulator run behind scripts/xcheck, scripts/scan_shift and scripts/ppm_runs. Each script writes
# files.f into SIM_DIR, calls this recipe with its testbench top and judges sim.log itself. Specify blocks
# are off, so netlists run with the kit's cell models and no delays. SIM_DEFINES holds macros as NAME=VALUE
# words, which reach every file of the run (a design file's "defines"), and is empty by default.
POPPY ?= poppy
SIM_DIR ?=
SIM_TOP ?=
SIM_DEFINES ?=

.PHONY: check-sim

check-sim:
	test -n "$(SIM_DIR)" && test -n "$(SIM_TOP)" && test -f "$(SIM_DIR)/files.f"
	cd $(SIM_DIR) && $(POPPY) sim $(addprefix -D ,$(SIM_DEFINES)) -f files.f --top $(SIM_TOP) -nospecify --threads 4 --build-threads 4 --seed 1 > sim.log 2>&1

# One run of the testbench on the RTL, named by BENCH_TEST, into BENCH_DIR/BENCH_TEST.log, with the
# plusargs in BENCH_ARGS. The caller judges the log, and a failed build leaves none.
BENCH_DIR ?= build/bench-long
BENCH_TEST ?=
BENCH_ARGS ?=
BENCH_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")

.PHONY: bench-sim

bench-sim:
	test -n "$(BENCH_TEST)"
	mkdir -p $(BENCH_DIR)
	rm -f $(BENCH_DIR)/$(BENCH_TEST).log
	$(POPPY) sim $(RTL_FILES) model/fakeram_256x64.sv tb/cells/icg_model.sv tb/cells/tie_model.sv $(BENCH_FILES) +test=$(BENCH_TEST) $(BENCH_ARGS) \
	  --top silistra_dll_tb --threads 4 --build-threads 4 --seed 1 > $(BENCH_DIR)/$(BENCH_TEST).log 2>&1

# ROUTING AND SIGN-OFF
# The stages after placement, each from the saved database of the stage before it, so that a changed
# hook reruns from its own stage: flow-cts, flow-grt, flow-route, flow-eco (only where the routed
# layout needs it) and flow-final, which writes the DEF that sign-off reads and merges the GDS.
# layout runs them all after flow-place, and the Makefile's signoff runs the sign-off command and the checks.

# flow/cts.tcl builds the whole tree, so laypnr's own clock_tree_synthesis call in the flow only
# keeps it. The tree builder spends skew on timing unless -max_skew bounds it; the slew aim leaves
# room under the 60 ps clock slew limit at the typical corner. Leaf clusters of 30 sinks in place of the
# default 20 took 0.66 mW off the clock network, with core_clk skew 51 ps at the slow corner.
CTS_TOOL_ARGS ?= -max_skew 50 -max_slew 45 -sink_clustering_size 30
# Without -hold_missed_only, the router's hold repair also pads ends that meet the margin narrowly, up to
# 0.6% of the area.
HOLD_REPAIR_ARGS ?= -hold_missed_only
FLOW_STAGE_ARGS = CTS_ARGS="-keep_tree -apply_ndr none" CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" \
  HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)"
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/$(basename $(notdir $(CONFIG)))

.PHONY: layout flow-cts flow-grt flow-route flow-eco flow-final flow-hold-eco hold-eco-scan hold-signoff-files \
  clock-report

layout: flow-place
	$(MAKE) --no-print-directory flow-cts flow-grt flow-route flow-eco flow-final flow-hold-eco

flow-cts:
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(ORFS) $(FLOW_STAGE_ARGS) do-4_1_cts do-4_cts

flow-grt:
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(ORFS) $(FLOW_STAGE_ARGS) do-5_1_grt

flow-route:
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route* $(FLOW_RESULTS)/6_*
	$(ORFS) $(FLOW_STAGE_ARGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO works on 5_route.odb in place and keeps the database before it as 5_route_pre_eco.odb.
flow-eco:
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_pre_eco.odb
	$(ORFS) $(FLOW_STAGE_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

flow-final:
	rm -f $(FLOW_RESULTS)/6_*
	$(ORFS) $(FLOW_STAGE_ARGS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) $(FLOW_STAGE_ARGS) do-gds

# The SPEF of each corner and the constraints of one mode as sign-off read them at that corner.
HOLD_CORNERS = SS FF

hold-signoff-files:
	for corner in $(HOLD_CORNERS); do \
	  test -s $(HOLD_SIGNOFF_OUT)/parasitics/$$corner.spef || { echo "missing $(HOLD_SIGNOFF_OUT)/parasitics/$$corner.spef"; exit 1; }; \
	  test -s $(HOLD_SIGNOFF_OUT)/timing/$(HOLD_MODE)/$$corner/effective.sdc || \
	    { echo "missing $(HOLD_SIGNOFF_OUT)/timing/$(HOLD_MODE)/$$corner/effective.sdc"; exit 1; }; \
	done

# Hold ECO on the final layout, timed on sign-off's constraints and parasitics of each corner, in the
# configuration of the grade that the layout is closed at (LAYOUT_CONFIG). The sign-off run here only
# extracts and times the layout for the ECO: its verdict is not read, and its SPEF files and the
# constraints as it read them must exist.
HOLD_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/hold-eco

flow-hold-eco:
	rm -rf $(HOLD_SIGNOFF_OUT)
	signoff run $(LAYOUT_CONFIG) --only slack --out $(HOLD_SIGNOFF_OUT) > $(FLOW_WORK)/hold_eco_timing.log 2>&1 || true
	tail -4 $(FLOW_WORK)/hold_eco_timing.log
	$(MAKE) --no-print-directory hold-signoff-files HOLD_MODE=func
	$(ORFS) $(FLOW_STAGE_ARGS) HOLD_SIGNOFF=$(abspath $(HOLD_SIGNOFF_OUT)) HOLD_MODE=func run \
	  RUN_SCRIPT=$(CURDIR)/flow/hold_eco.tcl RUN_LOG_NAME_STEM=6_0_hold_eco
	$(MAKE) --no-print-directory hold-eco-scan

# The shift-mode pass needs an extraction of the layout that the functional pass changed, since a SPEF
# that names split nets leaves them without parasitics and shows hundreds of false misses.
hold-eco-scan:
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc
	rm -f $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v
	$(ORFS) $(FLOW_STAGE_ARGS) do-6_report
	rm -rf $(HOLD_SIGNOFF_OUT)
	signoff run $(LAYOUT_CONFIG) --only slack --out $(HOLD_SIGNOFF_OUT) > $(FLOW_WORK)/hold_eco_scan_timing.log 2>&1 || true
	tail -4 $(FLOW_WORK)/hold_eco_scan_timing.log
	$(MAKE) --no-print-directory hold-signoff-files HOLD_MODE=scan
	$(ORFS) $(FLOW_STAGE_ARGS) HOLD_SIGNOFF=$(abspath $(HOLD_SIGNOFF_OUT)) HOLD_MODE=scan run \
	  RUN_SCRIPT=$(CURDIR)/flow/hold_eco.tcl RUN_LOG_NAME_STEM=6_0_hold_eco_scan
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc
	rm -f $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.gds
	$(ORFS) $(FLOW_STAGE_ARGS) do-6_report
	$(ORFS) $(FLOW_STAGE_ARGS) do-gds

# Placement picture, coloured by unit with the fences outlined, and the congestion map of global routing
# from its route guides. The global-route database is written out as DEF first, for openroad to read.
MAPS_DIR ?= $(BUILD_DIR)/maps

.PHONY: maps

maps:
	rm -f $(FLOW_RESULTS)/5_1_grt.odb.def
	$(ORFS) 5_1_grt.odb.def
	mkdir -p $(MAPS_DIR)
	$(PYTHON) scripts/layout_maps.py placement $(FLOW_RESULTS)/3_place.odb.def $(MAPS_DIR)/placement.png
	$(PYTHON) scripts/layout_maps.py congestion $(FLOW_RESULTS)/5_1_grt.odb.def $(MAPS_DIR)/congestion.png \
	  --guide $(FLOW_RESULTS)/route.guide

# The DEF of the placed and clock-built databases, for the speed profile in openroad
.PHONY: stage-defs

stage-defs:
	rm -f $(FLOW_RESULTS)/4_cts.odb.def
	$(ORFS) 4_cts.odb.def
	test -s $(FLOW_RESULTS)/3_place.odb.def && test -s $(FLOW_RESULTS)/4_cts.odb.def

# The clock report reads the DEF in openroad, which can't read laypnr's .odb. CLOCK_LIMITS (the Makefile)
# gives a layout's own limits.
clock-report:
	DESIGN=$(FINAL_DIR)/6_final.def $(CLOCK_LIMITS) openroad -exit -no_init scripts/clock_report.tcl

# HAND-OFF VIEWS
# The router writes the block's abstract, the LVS netlist and the timing model of each grade and corner,
# from the routed DEF and sign-off's extraction. Each model is written in a session of its own, from
# the func SDC without set_driving_cell, because a session with several corners mixes their clock
# latencies and a driver in the SDC would be counted into every arc. The models go to HANDOFF_WORK, and the
# Makefile's section of the same name compares the grades, ships the models and builds and reads back the
# rest of the hand-off.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK ?= $(BUILD_DIR)/handoff-work
HANDOFF_CORNERS := SS TT FF
HANDOFF_DEF = $(FLOW_RESULTS)/6_final.def
HANDOFF_ROUTER = $(LAYPNR) -no_init -no_splash -threads 1 -exit

$(HANDOFF_DIR)/lef/silistra_dll.lef $(HANDOFF_DIR)/netlist/silistra_dll_lvs.v &: handoff/abstract.tcl \
    handoff/kit.tcl $(HANDOFF_DEF)
	mkdir -p $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/netlist $(HANDOFF_WORK)
	DEF=$(HANDOFF_DEF) LEF=$(HANDOFF_DIR)/lef/silistra_dll.lef LVS_NETLIST=$(HANDOFF_DIR)/netlist/silistra_dll_lvs.v \
	  $(HANDOFF_ROUTER) handoff/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/abstract.log; exit 1)

$(HANDOFF_WORK)/lib/silistra_dll_%.lib: handoff/timing_model.tcl handoff/kit.tcl $(HANDOFF_WORK)/func_model.sdc \
    $(HANDOFF_DEF) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/silistra_dll_$(corner).spef)
	mkdir -p $(@D)
	SPEED_GRADE=$(call grade_of,$*) CORNER=$(call corner_of,$*) DEF=$(HANDOFF_DEF) \
	  SPEF=$(HANDOFF_DIR)/spef/silistra_dll_$(call corner_of,$*).spef SDC=$(HANDOFF_WORK)/func_model.sdc \
	  LIBERTY=$@ $(HANDOFF_ROUTER) handoff/timing_model.tcl > $(HANDOFF_WORK)/timing_model_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/timing_model_$*.log; exit 1)

# METAL-ONLY ECO
# flow/metal_eco.tcl changes a copy of a routed layout in metal alone, and scripts/metal_eco_timing.tcl
# times the nets it routed again on the router's extraction of the layout before and after, one corner a
# session. Both run in the router through the flow's run step, since openroad can't read the router's
# database, with their logs in METAL_DIR/flow. METAL_LAYOUT names the folder of the routed layout
# (6_final.odb, .def and .v, and 6_final.sdc or 6_1_fill.sdc), which is copied to METAL_DIR/start. The
# changed layout goes to METAL_DIR/trial. The trial's change is in the files of METAL_TRIAL_CHANGES.
# Where the change lists spare flops that it joined to a clock leaf (trial/spare_flops.txt),
# scripts/metal_flop_timing.tcl reads the same extraction and reports the leaf's load and insertion, the
# clock's skew and the flops' slack. The router runs on 4 threads here (METAL_ROUTE_THREADS).
METAL_LAYOUT ?= $(CURDIR)/build/flow/results/asap7/silistra_dll/base
METAL_TRIAL_CHANGES ?= $(CURDIR)/flow/metal_trial.tcl $(CURDIR)/flow/metal_trial_flops.tcl
METAL_DIR ?= build/metal-trial
METAL_CORNERS := SS FF
METAL_ORFS = $(ORFS) WORK_HOME=$(abspath $(METAL_DIR))/flow NUM_CORES=4 METAL_ROUTE_THREADS=4
METAL_LOGS = $(METAL_DIR)/flow/logs/asap7/silistra_dll/base

.PHONY: metal-eco metal-eco-timing

metal-eco:
	rm -rf $(METAL_DIR)
	mkdir -p $(METAL_DIR)/start $(METAL_DIR)/trial
	cp $(METAL_LAYOUT)/6_final.odb $(METAL_LAYOUT)/6_final.def $(METAL_LAYOUT)/6_final.v $(METAL_DIR)/start/
	cp $(firstword $(wildcard $(METAL_LAYOUT)/6_final.sdc $(METAL_LAYOUT)/6_1_fill.sdc)) $(METAL_DIR)/start/6_final.sdc
	$(METAL_ORFS) METAL_START=$(abspath $(METAL_DIR))/start/6_final.odb METAL_RESULT=$(abspath $(METAL_DIR))/trial \
	  METAL_CHANGES="$(METAL_TRIAL_CHANGES)" \
	  run RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=metal_eco > /dev/null \
	  || (tail -20 $(METAL_LOGS)/metal_eco.log; exit 1)
	grep -E '^(Revision field|.* D: |Nearest leaf|[0-9]+ spares used)' $(METAL_LOGS)/metal_eco.log

metal-eco-timing:
	mkdir -p $(METAL_DIR)/timing
	for layout in start trial; do \
	  for corner in $(METAL_CORNERS); do \
	    $(METAL_ORFS) DESIGN=$(abspath $(METAL_DIR))/$$layout/6_final.odb CORNER=$$corner SDC=$(abspath $(FUNC_SDC)) \
	      NETS=$(abspath $(METAL_DIR))/trial/nets_routed.txt REPORT=$(abspath $(METAL_DIR))/timing/$${layout}_$$corner.txt \
	      run RUN_SCRIPT=$(CURDIR)/scripts/metal_eco_timing.tcl RUN_LOG_NAME_STEM=timing_$${layout}_$$corner > /dev/null \
	      || { tail -20 $(METAL_LOGS)/timing_$${layout}_$$corner.log; exit 1; }; \
	    echo "$$layout $$corner: $$(grep '^worst' $(METAL_DIR)/timing/$${layout}_$$corner.txt)"; \
	    if [ -s $(METAL_DIR)/trial/spare_flops.txt ]; then \
	      $(METAL_ORFS) DESIGN=$(abspath $(METAL_DIR))/$$layout/6_final.odb CORNER=$$corner SDC=$(abspath $(FUNC_SDC)) \
	        SPEF=$(abspath $(METAL_DIR))/timing/$${layout}_$$corner.spef FLOPS=$(abspath $(METAL_DIR))/trial/spare_flops.txt \
	        REPORT=$(abspath $(METAL_DIR))/timing/flops_$${layout}_$$corner.txt \
	        run RUN_SCRIPT=$(CURDIR)/scripts/metal_flop_timing.tcl RUN_LOG_NAME_STEM=flops_$${layout}_$$corner > /dev/null \
	        || { tail -20 $(METAL_LOGS)/flops_$${layout}_$$corner.log; exit 1; }; \
	      sed -n '2,/^$$/p' $(METAL_DIR)/timing/flops_$${layout}_$$corner.txt | sed '/^$$/d'; \
	    fi; \
	  done; \
	done

# ECO 3 LAYOUT (RELEASE 1.4.1)
# The metal-only change of flow/metal_eco3.tcl, made by flow/metal_eco.tcl on a copy of release 1.4's routed
# database in ECO_FLOW_WORK, then the flow's final report (the routed DEF, netlist and SPEF) and GDS merge
# there. The patched copy is synthesized as release 1.4 was, for the equivalence check and sign-off's
# netlist runs; the layout does not use that netlist. Release 1.4's layout was closed at the fast grade, so
# the flow reads the constraints at that grade. The patches apply to the sources up to commit 8f5e825, where
# these targets run; make signoff and CI leave them out.
ECO_FLOW_WORK = $(CURDIR)/$(ECO_DIR)/flow
ECO_RESULTS = $(ECO_FLOW_WORK)/results/asap7/silistra_dll/base
ECO_LOGS = $(ECO_FLOW_WORK)/logs/asap7/silistra_dll/base
RELEASE_RESULTS := $(CURDIR)/build/flow/results/asap7/silistra_dll/base
ECO_CHANGES := $(CURDIR)/flow/metal_eco3.tcl
ECO_SYNTH_ARGS = SYNTH_DIR=$(ECO_DIR)/synth DESIGN_JSON=$(ECO_SRC)/design.json \
  FUNC_SDC=$(ECO_SRC)/constraints/silistra_dll_func.sdc LAYOUT_GRADE=fast
ECO_ORFS = SPEED_GRADE=fast $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ECO_FLOW_WORK) OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_DIR)/synth/silistra_dll.v) \
  SDC_FILE=$(abspath $(ECO_SRC)/constraints/silistra_dll_func.sdc) \
  -o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc

.PHONY: eco-synth eco-layout eco-equiv eco-equiv-fault

eco-synth: eco-src
	$(MAKE) --no-print-directory synth $(ECO_SYNTH_ARGS)

eco-layout: eco-synth
	test -s $(RELEASE_RESULTS)/6_final.odb && test -s $(RELEASE_RESULTS)/6_final.sdc
	rm -rf $(ECO_FLOW_WORK) $(ECO_DIR)/metal
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_DIR)/metal
	cp $(RELEASE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_release.odb
	cp $(ECO_DIR)/synth/silistra_dll.v $(ECO_RESULTS)/1_2_yosys.v
	cp $(ECO_SRC)/constraints/silistra_dll_func.sdc $(ECO_RESULTS)/1_2_yosys.sdc
	$(ECO_ORFS) METAL_START=$(ECO_RESULTS)/6_0_release.odb METAL_RESULT=$(abspath $(ECO_DIR))/metal \
	  METAL_CHANGES=$(ECO_CHANGES) METAL_ROUTE_THREADS=$(FLOW_THREADS) \
	  run RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal_eco > /dev/null \
	  || (tail -20 $(ECO_LOGS)/6_0_metal_eco.log; exit 1)
	grep -E '^(Revision field|spare_.* -> |[0-9]+ spares used)' $(ECO_LOGS)/6_0_metal_eco.log
	cp $(ECO_DIR)/metal/6_final.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(RELEASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RELEASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
	test -s $(ECO_RESULTS)/6_final.def && test -s $(ECO_RESULTS)/6_final.gds && test -s $(ECO_RESULTS)/6_final.v

# Equivalence of the ECO's routed netlist with the patched RTL
eco-equiv:
	$(MAKE) --no-print-directory equiv-check EQ_NETLIST=$(ECO_RESULTS)/6_final.v EQ_NAME=eco3 $(ECO_SYNTH_ARGS)

# A copy of the routed netlist with the change's room gate turned into another gate, compared with the routed
# netlist register by register, must end NOT-EQUIVALENT. The job of eco-equiv on such a copy ended with no
# answer (exit 2) after 14 minutes, since its registers are free and the difference needs a full buffer to
# reach a port.
ECO_FAULT_DIR = $(realpath build)$(ECO_DIR:build%=%)/eqcheck-fault

eco-equiv-fault:
	rm -rf $(ECO_FAULT_DIR)
	mkdir -p $(ECO_FAULT_DIR)/in
	cp $(ECO_RESULTS)/6_final.v $(ECO_FAULT_DIR)/in/golden.v
	$(PYTHON) tests/faults/swap_gate.py $(ECO_RESULTS)/6_final.v $$(sed -n 's|/Y$$||p' $(ECO_DIR)/metal/path_pins.txt | head -1) \
	  -o $(ECO_FAULT_DIR)/in/candidate.v
	cd $(ECO_FAULT_DIR) && { $(EQCHECK) in/golden.v in/candidate.v --top silistra_dll \
	  $(addprefix --lib ,$(shell cat $(ECO_DIR)/synth/libs.txt)) --paired --const scan_en=0 \
	  $(addprefix --clock ,$(EQ_CLOCKS)) --threads 4 --wall 900 --report report.json --log eqcheck.log > run.log 2>&1; \
	  echo $$? > exit.txt; }
	test "$$(cat $(ECO_FAULT_DIR)/exit.txt)" = 1 && grep -q 'Verdict: NOT-EQUIVALENT' $(ECO_FAULT_DIR)/eqcheck.log \
	  || { tail -5 $(ECO_FAULT_DIR)/eqcheck.log; echo "eco-equiv-fault: the changed copy was not found different"; exit 1; }
	grep -h 'Found difference\|Verdict' $(ECO_FAULT_DIR)/eqcheck.log
