# Silistra-DLL: synthesis, layout, checks and sign-off
TOP := silistra_dll
PYTHON ?= python3
# One thread count for synthesis, every flow stage and the sign-off run, since their results repeat
# exactly only at a fixed count. The recorded run was built with it.
THREADS := 8

# LAYOUTS
# Two layouts come from the same sources and scripts. LAYOUT=base is release 1.5's, closed at the fast grade
# (1.375 GHz) and signed off at both grades: CONFIG is the standard grade's configuration and FAST_CONFIG
# the fast grade's. LAYOUT=deep is the deep-buffer derivative, at the standard grade alone, in build/deep
# with its own design file and flow configuration. deep-TARGET is short for LAYOUT=deep TARGET.
# Synthesis and the flow read the constraints at LAYOUT_GRADE, and LAYOUT_CONFIG is that grade's
# configuration, which the hold ECO and the early check use.
LAYOUT ?= base
FAST_CONFIG := signoff/silistra_dll_fast.toml
FAST_SIGNOFF_OUT ?= build/signoff/silistra_dll_fast
ifeq ($(LAYOUT),base)
CONFIG := signoff/silistra_dll.toml
LAYOUT_CONFIG := $(FAST_CONFIG)
LAYOUT_GRADE := fast
LAYOUT_GRADES := standard fast
FLOW_CONFIG := flow/config.mk
BUILD_DIR := build
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
SIGNOFF_STEPS := signoff-release signoff-fast
CLOCK_LIMITS :=
HOLD_BUFFER_LIMIT := 1000
else ifeq ($(LAYOUT),deep)
CONFIG := signoff/silistra_dll_deep.toml
LAYOUT_CONFIG := $(CONFIG)
LAYOUT_GRADE := standard
LAYOUT_GRADES := standard
DESIGN_JSON := design_deep.json
FLOW_CONFIG := flow/config_deep.mk
BUILD_DIR := build/deep
CI_SIGNOFF_CHECKS := lock,design,bench
SIGNOFF_STEPS := signoff-release
# The derivative's trunk reaches 30 um further each way: 300 ps at the lane ends and 330 ps at any sink.
CLOCK_LIMITS := LANE_LIMIT_PS=300 INSERTION_LIMIT_PS=330
# Six more SRAMs and a die 19% longer raise the hold buffers: the first layout has 1,061, with 488 at the
# twelve SRAMs' inputs and 226 on scan links, where release 1.4 has 284 at six SRAMs and 101 on scan links.
# That adds about 300 to release 1.4's limit of 1,000.
HOLD_BUFFER_LIMIT := 1300
else
$(error LAYOUT is base or deep, not $(LAYOUT))
endif
LAYOUT_SIGNOFF_OUT = $(if $(filter fast,$(LAYOUT_GRADE)),$(FAST_SIGNOFF_OUT),$(SIGNOFF_OUT))
# The machine's flow and kit, where the environment does not name them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include tools/tools.mk

.PHONY: ci ci-signoff ci-signoff-fast ci-early ci-floorplan model own-checks gray-report vt-share xcheck-rtl xcheck-final scan-shift grt-check \
  picture spares-picture clean

deep-%:
	$(MAKE) --no-print-directory LAYOUT=deep $*

# CI: sources and bench, the flow through global placement, equivalence of its netlist, early constraint checks,
# for the base layout and the derivative's, with coverage and mutants in the base's standard configuration.
CI_STEPS := ci-signoff ci-signoff-fast place-ci ci-equiv ci-early ci-floorplan \
  deep-ci-signoff deep-place-ci deep-ci-equiv deep-ci-early deep-ci-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	signoff run $(CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD_DIR)/signoff/ci-function

ci-signoff-fast:
	signoff run $(FAST_CONFIG) --only lock,design,bench --out build/signoff/ci-function-fast

ci-equiv:
	$(MAKE) equiv-check EQ_NETLIST=$(PLACED_NETLIST) EQ_NAME=placed

ci-early:
	signoff run $(LAYOUT_CONFIG) --early $(PLACED_DEF) --out $(BUILD_DIR)/signoff/ci-early

ci-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) --config $(FLOW_CONFIG)

# The project's own checks on the final layout: Gray buses, SLVT share, four-state reset, scan shift and the
# floorplan check. FINAL_DIR, CHECKS_DIR and CHECK_DESIGN name another layout.
FINAL_DIR = $(FLOW_RESULTS)
CHECKS_DIR ?= $(BUILD_DIR)/checks
CHECK_DESIGN ?= $(DESIGN_JSON)
DROP_COUNT ?= 1
CHECK_SDC ?= constraints/silistra_dll_func.sdc

own-checks: gray-report vt-share xcheck-rtl xcheck-final scan-shift floorplan-final grt-check

gray-report:
	DESIGN=$(FINAL_DIR)/6_final.def SPEF=$(FINAL_DIR)/6_final.spef DROP_COUNT=$(DROP_COUNT) SDC=$(CHECK_SDC) \
	  openroad -exit -no_init scripts/gray_report.tcl

# SPARES_USED names the list of spares that a metal-only change used, which the floorplan check holds it to
SPARES_USED ?=

floorplan-final:
	$(PYTHON) scripts/check_floorplan.py $(FINAL_DIR)/6_final.def --floorplan $(FLOW_RESULTS)/2_floorplan.odb.def --config $(FLOW_CONFIG) \
	  $(if $(SPARES_USED),--spares-used $(SPARES_USED))

# Global-route overflow of the routing stage, from its log
GRT_LOG ?= $(FLOW_WORK)/logs/asap7/silistra_dll/base/5_1_grt.log

grt-check:
	$(PYTHON) scripts/check_grt.py $(GRT_LOG)

vt-share:
	$(PYTHON) scripts/vt_share.py $(FINAL_DIR)/6_final.def

xcheck-rtl:
	$(PYTHON) scripts/xcheck --design $(CHECK_DESIGN) --work $(CHECKS_DIR)/xcheck-rtl

xcheck-final:
	$(PYTHON) scripts/xcheck --netlist $(FINAL_DIR)/6_final.v --work $(CHECKS_DIR)/xcheck-final

scan-shift:
	$(PYTHON) scripts/scan_shift $(FINAL_DIR)/6_final.v --work $(CHECKS_DIR)/scan-shift

# Picture of the routed layout for the README, without supplies and fill
PICTURE = doc/images/$(if $(filter deep,$(LAYOUT)),deep-routed,routed).png

picture:
	DEF=$(FINAL_DIR)/6_final.def OUT=$(CURDIR)/$(BUILD_DIR)/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash scripts/layout_image.tcl
	convert $(BUILD_DIR)/routed.png -resize 900x $(PICTURE)

# Picture of the final layout with the spare cells in red
spares-picture:
	$(PYTHON) scripts/layout_maps.py spares $(FINAL_DIR)/6_final.def build/spares.png
	convert build/spares.png -resize 900x doc/images/spares.png

# Protocol models, outside CI
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	sh model/murphi/run.sh build/model

clean:
	rm -rf build/*

# PPM RUNS
# ppm_plus, ppm_minus and skew_beyond on the RTL and on a netlist, one log each under PPM_OUT
PPM_OUT ?= $(BUILD_DIR)/ppm
PPM_NETLIST ?= $(FLOW_RESULTS)/6_final.v
PPM_DESIGN ?= $(DESIGN_JSON)

.PHONY: ppm-runs

ppm-runs:
	$(PYTHON) scripts/ppm_runs $(PPM_NETLIST) --design $(PPM_DESIGN) --out $(PPM_OUT)

# POWER REPORT
# Power by group, by unit and by register group from the power check of a sign-off run, with the hold
# buffer count. The clock-pin power of flops and SRAMs comes from a second session of that check's own
# settings. POWER_MAX_HOLD, where set, fails the target above that many hold buffers.
POWER_RUN ?= $(SIGNOFF_OUT)
POWER_OUT ?= $(BUILD_DIR)/power/power_report.txt
POWER_LIMITS ?= $(CONFIG:.toml=.limits.toml)
POWER_MAX_HOLD ?=
POWER_CLOCK_PINS = $(basename $(POWER_OUT))_clock_pins.tsv

.PHONY: power-report

power-report:
	test -f $(POWER_RUN)/power/power.tcl || { echo "power-report: no power check in $(POWER_RUN)"; exit 1; }
	mkdir -p $(dir $(POWER_OUT))
	rm -f $(POWER_CLOCK_PINS) $(POWER_OUT)
	POWER_RUN=$(abspath $(POWER_RUN)) OUT=$(abspath $(POWER_CLOCK_PINS)) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/clock_pin_power.tcl > $(basename $(POWER_OUT))_clock_pins.log 2>&1 \
	  || (tail -20 $(basename $(POWER_OUT))_clock_pins.log; exit 1)
	$(PYTHON) scripts/power_report.py $(POWER_RUN) --clock-pins $(POWER_CLOCK_PINS) --limits $(POWER_LIMITS) -o $(POWER_OUT) \
	  $(if $(POWER_MAX_HOLD),--max-hold-buffers $(POWER_MAX_HOLD))

# METAL-ONLY TRIAL
# The metal-only ECO of flow/metal_eco.tcl on a copy of the routed layout, the slack of the nets that it
# routed again, and sign-off's frozen check of the result against the copy. Nothing of it ships.
# METAL_LAYOUT names the routed layout's folder and METAL_DIR the trial's (both in tools/tools.mk).
.PHONY: metal-trial

metal-trial:
	$(MAKE) --no-print-directory metal-eco metal-eco-timing
	signoff run signoff/silistra_dll_metal_trial.toml --only frozen -v -j 4 -D trial=$(METAL_DIR) \
	  --out build/signoff/metal-trial

# HAND-OFF VIEWS
# Every view of the routed block for its integration, in HANDOFF_DIR with a manifest. FLOW_WORK names the
# layout, and SIGNOFF_OUT and FAST_SIGNOFF_OUT its sign-off runs at the standard and the fast grade. The
# constraints are written and read back for each grade, with the grade fixed in every file. Each view is
# read back once by the open tool that an integrator would use, and a failed read, a missing file or an
# empty view fails the target. The abstract, the LVS netlist and the timing models are the router's, in
# tools/.
HANDOFF_GRADES := standard fast
HANDOFF_MODES := func scan
HANDOFF_SDC_DIR ?= constraints
HANDOFF_GRAY_CORNERS := SS FF
HANDOFF_JOBS ?= 3
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
grade_of = $(firstword $(subst _, ,$1))
mode_of = $(word 2,$(subst _, ,$1))
corner_of = $(lastword $(subst _, ,$1))
signoff_of = $(if $(filter fast,$1),$(FAST_SIGNOFF_OUT),$(SIGNOFF_OUT))
HANDOFF_DESIGN_DIR ?=
design_of = $(HANDOFF_DESIGN_DIR)$(if $(filter fast,$1),design_fast.json,design.json)
grade_mode_corner = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$1,\
  $(foreach corner,$(HANDOFF_CORNERS),$(grade)_$(mode)_$(corner))))

HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/silistra_dll_$(corner).spef)
HANDOFF_SDCS = $(foreach name,$(call grade_mode_corner,$(HANDOFF_MODES)),$(HANDOFF_DIR)/sdc/silistra_dll_$(name).sdc)
HANDOFF_MODELS = $(foreach grade,$(HANDOFF_GRADES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/lib/silistra_dll_$(grade)_$(corner).lib))
HANDOFF_VIEWS = $(HANDOFF_DIR)/gds/silistra_dll.gds $(HANDOFF_DIR)/lef/silistra_dll.lef \
  $(HANDOFF_DIR)/netlist/silistra_dll.v $(HANDOFF_DIR)/netlist/silistra_dll_lvs.v \
  $(HANDOFF_SPEFS) $(HANDOFF_SDCS) \
  $(foreach corner,$(HANDOFF_GRAY_CORNERS),$(HANDOFF_DIR)/timing/gray_buses_$(corner).txt) \
  $(HANDOFF_DIR)/README.rst
HANDOFF_READ_BACK = $(HANDOFF_DIR)/readback/gds.txt $(HANDOFF_DIR)/readback/lvs_netlist.txt \
  $(foreach name,$(call grade_mode_corner,$(HANDOFF_MODES)),$(HANDOFF_DIR)/readback/flat_$(name).txt) \
  $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_DIR)/readback/slack_against_signoff_$(grade).txt) \
  $(HANDOFF_DIR)/readback/liberty_grades.txt \
  $(foreach name,$(call grade_mode_corner,func),$(HANDOFF_DIR)/readback/block_$(name).txt) \
  $(HANDOFF_DIR)/timing/port_arcs.txt

# The abstract is compared with the previous release's pin table (HANDOFF_REFERENCE), since the chip team
# keeps its floorplan only if outline and pins are unchanged, and each corner's timing model with that
# release's arc table, whose differences over 2 ps are listed for the chip team. Release 1.5's views are
# compared with release 1.4's tables, which release 1.4.1 kept: its abstract was release 1.4's, and no arc
# of its models moved by more than 2 ps at SS, TT or FF.
HANDOFF_REFERENCE ?= 1.4
HANDOFF_PREVIOUS ?= 1.4.1
HANDOFF_RELEASE ?= 1.5

.PHONY: handoff handoff-views

# The ppm runs on the RTL and the shipped netlist come from their own target, once for each grade.
handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views
	$(PYTHON) scripts/compare_lef.py handoff/release-$(HANDOFF_REFERENCE)-pins.txt $(HANDOFF_DIR)/lef/silistra_dll.lef \
	  > $(HANDOFF_DIR)/readback/lef_against_release_$(HANDOFF_REFERENCE).txt \
	  || (cat $(HANDOFF_DIR)/readback/lef_against_release_$(HANDOFF_REFERENCE).txt; exit 1)
	for lib in $(HANDOFF_DIR)/lib/*.lib; do \
	  name=$$(basename $$lib .lib); name=$${name#silistra_dll_}; \
	  result=$(HANDOFF_DIR)/readback/liberty_against_release_$(HANDOFF_REFERENCE)_$$name.txt; \
	  $(PYTHON) scripts/compare_liberty.py handoff/release-$(HANDOFF_REFERENCE)-arcs-$${name##*_}.txt $$lib \
	    > $$result || { cat $$result; exit 1; }; \
	  echo "$$name: $$(head -2 $$result | tail -1)"; \
	done
	cat $(HANDOFF_DIR)/readback/slack_against_signoff_*.txt
	tail -1 $(HANDOFF_DIR)/readback/liberty_grades.txt
	status=0; \
	$(foreach grade,$(HANDOFF_GRADES),$(MAKE) --no-print-directory ppm-runs PPM_NETLIST=$(HANDOFF_DIR)/netlist/silistra_dll.v \
	  PPM_DESIGN=$(call design_of,$(grade)) PPM_OUT=$(HANDOFF_DIR)/ppm/$(grade) || status=1;) \
	exit $$status
	ls $(HANDOFF_DIR)/ppm/*/*.log
	{ \
	  echo "release $(HANDOFF_RELEASE), compared with release $(HANDOFF_REFERENCE)"; \
	  echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ', with uncommitted changes')"; \
	  echo "layout $(HANDOFF_DEF)"; \
	  echo "sign-off run $(SIGNOFF_OUT)"; \
	  echo "sign-off run of the fast grade $(FAST_SIGNOFF_OUT)"; \
	  echo "grades $(HANDOFF_GRADES)"; \
	  echo "$$(tail -1 $(HANDOFF_DIR)/readback/liberty_grades.txt)"; \
	  echo; \
	  echo "bytes sha256 file"; \
	  cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST.txt -printf '%P\n' | sort | while read file; do \
	    echo "$$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$file"; \
	  done; \
	} > $(HANDOFF_WORK)/MANIFEST.txt
	mv $(HANDOFF_WORK)/MANIFEST.txt $(HANDOFF_DIR)/MANIFEST.txt
	cat $(HANDOFF_DIR)/MANIFEST.txt

# The integration notes' list of Liberty arcs that moved against the previous release, from the last make
# handoff. The lists of releases 1.2 to 1.3.1 were written at their releases' commits. Where the hand-off
# ships a set of models for each grade, LIBERTY_GRADE names the set to list.
LIBERTY_GRADE ?=
LIBERTY_CHANGES ?= doc/liberty-changes-$(HANDOFF_RELEASE).rst

.PHONY: liberty-changes
liberty-changes:
	$(PYTHON) scripts/liberty_changes.py $(HANDOFF_DIR)/readback --manifest $(HANDOFF_DIR)/MANIFEST.txt \
	  --old $(HANDOFF_REFERENCE) --previous $(HANDOFF_PREVIOUS) --new $(HANDOFF_RELEASE) \
	  $(if $(LIBERTY_GRADE),--grade $(LIBERTY_GRADE)) -o $(LIBERTY_CHANGES)

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_READ_BACK)
	for file in $^ $(HANDOFF_DIR)/lib/*.lib; do test -s $$file || { echo "handoff: $$file is empty"; exit 1; }; done

# COPIED VIEWS
# The GDS is the flow's merge of the routed block with the kit's cell layouts. The three SPEF files are
# sign-off's extraction at each corner, which the kit's one set of extraction rules makes the same for
# both grades. The slack comparison checks the fast grade's run against them.
$(HANDOFF_DIR)/gds/silistra_dll.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/netlist/silistra_dll.v: $(FLOW_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/spef/silistra_dll_%.spef: $(SIGNOFF_OUT)/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/README.rst: handoff/README.rst
	mkdir -p $(@D)
	cp $< $@

# CLOCK GATES IN SCAN MODE
# The kit's clock gates pass CLK to GCLK through an arc whose condition reads scan_en, and OpenSTA leaves
# that arc out where the scan SDC holds scan_en at 1, so every register behind a gate gets no clock. The
# sessions that time scan mode read copies of the sequential libraries without that one condition: the
# SDC writer, whose helper then takes the mean clock arrival over every register as sign-off does, and the
# flat read-back.
HANDOFF_SEQ_DIR = $(HANDOFF_WORK)/liberty
HANDOFF_SEQ_LIBS = $(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach vt,RVT LVT SLVT,$(HANDOFF_SEQ_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(HANDOFF_SEQ_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	awk 'previous ~ /timing_type : combinational_fall;/ && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { dropped++; next } \
	  /^ *cell \(ICG/ { gates++ } { print; previous = $$0 } \
	  END { if (gates == 0 || dropped != gates) { print "clock gates " gates ", conditions dropped " dropped > "/dev/stderr"; exit 1 } }' \
	  $< > $@.new
	mv $@.new $@

# CONSTRAINTS
# The timing models are written without the input drivers of the SDC. Each mode's SDC is written out
# at each corner for each grade as sign-off reads it, with the helper's reference pins resolved and the
# grade's clock periods as numbers.
$(HANDOFF_WORK)/func_model.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	! grep -q set_driving_cell $@

$(HANDOFF_DIR)/sdc/silistra_dll_%.sdc: handoff/constraints.tcl handoff/kit.tcl $(HANDOFF_SDC_DIR)/silistra_dll_func.sdc \
    $(HANDOFF_SDC_DIR)/silistra_dll_scan.sdc $(HANDOFF_DEF) $(HANDOFF_SPEFS) $(HANDOFF_SEQ_LIBS)
	mkdir -p $(@D) $(HANDOFF_WORK)
	SPEED_GRADE=$(call grade_of,$*) CORNER=$(call corner_of,$*) SDC=$(HANDOFF_SDC_DIR)/silistra_dll_$(call mode_of,$*).sdc \
	  DEF=$(HANDOFF_DEF) SPEF=$(HANDOFF_DIR)/spef/silistra_dll_$(call corner_of,$*).spef SEQ_LIBERTY_DIR=$(HANDOFF_SEQ_DIR) \
	  OUT=$@ $(HANDOFF_OPENROAD) handoff/constraints.tcl > $(HANDOFF_WORK)/constraints_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/constraints_$*.log; exit 1)

# GRAY BUSES
# Datapath delays alone, which the grade does not change
$(HANDOFF_DIR)/timing/gray_buses_%.txt: scripts/gray_report.tcl $(HANDOFF_DEF) \
    $(HANDOFF_DIR)/spef/silistra_dll_%.spef
	mkdir -p $(@D) $(HANDOFF_WORK)
	status=0; \
	CORNER=$* DESIGN=$(HANDOFF_DEF) SPEF=$(HANDOFF_DIR)/spef/silistra_dll_$*.spef DROP_COUNT=$(DROP_COUNT) \
	  SDC=$(HANDOFF_SDC_DIR)/silistra_dll_func.sdc $(HANDOFF_OPENROAD) scripts/gray_report.tcl > $(HANDOFF_WORK)/gray_buses_$*.log 2>&1 || status=1; \
	sed -n '/^Gray pointer buses/,$$p' $(HANDOFF_WORK)/gray_buses_$*.log > $@; \
	test $$status -eq 0 || (tail -20 $(HANDOFF_WORK)/gray_buses_$*.log; exit 1)

# TIMING MODELS
# Each grade's models are written (tools/) and compared entry by entry at each corner. A clock period
# changes no arc, so where every arc agrees within 0.5 ps the standard grade's set ships for both grades.
# Otherwise each grade's set ships under its own name, with the grade in its library's name.
$(HANDOFF_DIR)/readback/liberty_grades.txt: scripts/compare_liberty.py $(HANDOFF_MODELS)
	mkdir -p $(@D) $(HANDOFF_DIR)/lib
	rm -f $(HANDOFF_DIR)/lib/*.lib
	differ=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  result=$(HANDOFF_WORK)/liberty_grades_$$corner.txt; \
	  if $(PYTHON) scripts/compare_liberty.py $(HANDOFF_WORK)/lib/silistra_dll_standard_$$corner.lib \
	      $(HANDOFF_WORK)/lib/silistra_dll_fast_$$corner.lib --every-entry --limit 0.5 > $$result; then :; \
	  elif tail -1 $$result | grep -q '^compare_liberty: FAIL: [0-9]* tables differ by more than'; then differ=1; \
	  else cat $$result; exit 1; fi; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	  if [ $$differ -eq 0 ]; then \
	    cp $(HANDOFF_WORK)/lib/silistra_dll_standard_$$corner.lib $(HANDOFF_DIR)/lib/silistra_dll_$$corner.lib; \
	  else \
	    for grade in $(HANDOFF_GRADES); do \
	      shipped=$(HANDOFF_DIR)/lib/silistra_dll_$${grade}_$$corner.lib; \
	      sed "s/^library (silistra_dll_$$corner)/library (silistra_dll_$${grade}_$$corner)/" \
	        $(HANDOFF_WORK)/lib/silistra_dll_$${grade}_$$corner.lib > $$shipped; \
	      grep -q "^library (silistra_dll_$${grade}_$$corner)" $$shipped || { echo "no library name in $$shipped"; exit 1; }; \
	    done; \
	  fi; \
	done; \
	{ \
	  for corner in $(HANDOFF_CORNERS); do cat $(HANDOFF_WORK)/liberty_grades_$$corner.txt; echo; done; \
	  if [ $$differ -eq 0 ]; then echo "timing models: one set for both grades, every arc within 0.5 ps"; \
	  else echo "timing models: a set for each grade, since arcs differ by more than 0.5 ps"; fi; \
	} > $(HANDOFF_WORK)/liberty_grades.txt
	mv $(HANDOFF_WORK)/liberty_grades.txt $@

# READ-BACK
$(HANDOFF_DIR)/readback/gds.txt: handoff/read_gds.py $(HANDOFF_DIR)/gds/silistra_dll.gds
	mkdir -p $(@D)
	klayout -b -r handoff/read_gds.py -rd gds=$(HANDOFF_DIR)/gds/silistra_dll.gds -rd top=silistra_dll \
	  -rd allow_empty='fakeram_.*' -rd report=$@

$(HANDOFF_DIR)/readback/lvs_netlist.txt: handoff/read_back_lvs.tcl handoff/kit.tcl \
    $(HANDOFF_DIR)/netlist/silistra_dll_lvs.v
	mkdir -p $(@D) $(HANDOFF_WORK)
	NETLIST=$(HANDOFF_DIR)/netlist/silistra_dll_lvs.v REPORT=$@ \
	  $(HANDOFF_OPENROAD) handoff/read_back_lvs.tcl > $(HANDOFF_WORK)/read_back_lvs.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/read_back_lvs.log; exit 1)

# The flat netlist with its SPEF and SDC, in one session for each grade, mode and corner. SPEED_GRADE is
# unset, since each SDC must give its grade's periods alone.
$(HANDOFF_DIR)/readback/flat_%.txt: handoff/read_back_flat.tcl handoff/ports.tcl handoff/kit.tcl \
    $(HANDOFF_DIR)/netlist/silistra_dll.v $(HANDOFF_SPEFS) $(HANDOFF_DIR)/sdc/silistra_dll_%.sdc $(HANDOFF_SEQ_LIBS)
	mkdir -p $(@D) $(HANDOFF_WORK)
	env -u SPEED_GRADE CORNER=$(call corner_of,$*) MODE=$(call mode_of,$*) NETLIST=$(HANDOFF_DIR)/netlist/silistra_dll.v \
	  SPEF=$(HANDOFF_DIR)/spef/silistra_dll_$(call corner_of,$*).spef SDC=$(HANDOFF_DIR)/sdc/silistra_dll_$*.sdc \
	  SEQ_LIBERTY_DIR=$(HANDOFF_SEQ_DIR) REPORT=$@ PORT_TIMES=$(HANDOFF_WORK)/flat_ports_$*.tcl \
	  $(HANDOFF_OPENROAD) handoff/read_back_flat.tcl > $(HANDOFF_WORK)/read_back_flat_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/read_back_flat_$*.log; exit 1)

# Worst setup and hold slack of every flat read-back of a grade against that grade's sign-off run, within
# 2 ps, on the same layout and parasitics
$(HANDOFF_DIR)/readback/slack_against_signoff_%.txt: scripts/compare_slack.py $(HANDOFF_DEF) $(HANDOFF_SPEFS) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/readback/flat_%_$(mode)_$(corner).txt))
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(PYTHON) scripts/compare_slack.py $(call signoff_of,$*) $(filter $(HANDOFF_DIR)/readback/flat_%,$^) --grade $* \
	  --layout $(HANDOFF_DEF) --parasitics $(HANDOFF_DIR)/spef --limit 2 > $(HANDOFF_WORK)/slack_against_signoff_$*.txt \
	  || (cat $(HANDOFF_WORK)/slack_against_signoff_$*.txt; exit 1)
	mv $(HANDOFF_WORK)/slack_against_signoff_$*.txt $@

# The abstract and the shipped model of each corner in a wrapper, against the flat timing of func mode of
# each grade
$(HANDOFF_DIR)/readback/block_%.txt $(HANDOFF_WORK)/port_arcs_%.txt: handoff/read_back_block.tcl \
    handoff/ports.tcl handoff/kit.tcl $(HANDOFF_DIR)/lef/silistra_dll.lef $(HANDOFF_DIR)/readback/liberty_grades.txt \
    $(HANDOFF_DIR)/sdc/silistra_dll_%.sdc $(HANDOFF_DIR)/readback/flat_%.txt
	mkdir -p $(@D) $(HANDOFF_WORK)
	model=$(HANDOFF_DIR)/lib/silistra_dll_$(call corner_of,$*).lib; \
	test -f $$model || model=$(HANDOFF_DIR)/lib/silistra_dll_$(call grade_of,$*)_$(call corner_of,$*).lib; \
	GRADE=$(call grade_of,$*) CORNER=$(call corner_of,$*) LEF=$(HANDOFF_DIR)/lef/silistra_dll.lef LIBERTY=$$model \
	  SDC=$(HANDOFF_DIR)/sdc/silistra_dll_$*.sdc FLAT_TIMES=$(HANDOFF_WORK)/flat_ports_$*.tcl \
	  WRAPPER=$(HANDOFF_WORK)/wrapper_$*.v REPORT=$(HANDOFF_DIR)/readback/block_$*.txt \
	  COMPARISON=$(HANDOFF_WORK)/port_arcs_$*.txt \
	  $(HANDOFF_OPENROAD) handoff/read_back_block.tcl > $(HANDOFF_WORK)/read_back_block_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/read_back_block_$*.log; exit 1)

$(HANDOFF_DIR)/timing/port_arcs.txt: $(foreach name,$(call grade_mode_corner,func),$(HANDOFF_WORK)/port_arcs_$(name).txt)
	mkdir -p $(@D)
	cat $^ > $@

# BENCH RUNS OUTSIDE CI
# Runs of the testbench that the sign-off bench list can't take, since it holds at most twelve. A run
# passes only when its log holds BENCH PASS and no failure line. They run at the first clock's period of
# DESIGN_JSON, as sign-off runs the bench (DESIGN_JSON=design_fast.json for the fast grade).
BENCH_LONG_TESTS ?= skew_beyond
BENCH_PERIOD = $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN_JSON)'))['clocks'][0]['period_ns'])")

.PHONY: bench-long

bench-long:
	@failed=0; \
	for test in $(BENCH_LONG_TESTS); do \
	  log=$(BENCH_DIR)/$$test.log; \
	  $(MAKE) --no-print-directory bench-sim BENCH_TEST=$$test BENCH_ARGS=+period_ns=$(BENCH_PERIOD); \
	  if grep -qx 'BENCH PASS' $$log 2>/dev/null && ! grep -q -e 'BENCH FAIL' -e ' ERROR ' $$log; then \
	    echo "bench-long: $$test passed, log $$log"; \
	  else \
	    echo "bench-long: $$test FAILED, log $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# SIGN-OFF
# The sign-off command, the clock report, the own checks and the power report with its hold-buffer limit,
# for the standard grade. On the base layout the fast grade's sign-off runs too, with its own configuration
# and power report. make signoff then builds the derivative's layout and signs it off the same way. Every
# step runs, and any failure fails the target.
.PHONY: signoff signoff-release signoff-fast

signoff: layout
	status=0; \
	for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory $$step || status=1; done; \
	$(if $(filter base,$(LAYOUT)),$(MAKE) --no-print-directory LAYOUT=deep signoff || status=1;) \
	exit $$status

signoff-release:
	status=0; \
	signoff run $(CONFIG) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory power-report POWER_RUN=$(SIGNOFF_OUT) POWER_MAX_HOLD=$(HOLD_BUFFER_LIMIT) || status=1; \
	exit $$status

signoff-fast:
	status=0; \
	signoff run $(FAST_CONFIG) --out $(FAST_SIGNOFF_OUT) || status=1; \
	SPEED_GRADE=fast $(MAKE) --no-print-directory clock-report || status=1; \
	SPEED_GRADE=fast $(MAKE) --no-print-directory gray-report || status=1; \
	$(MAKE) --no-print-directory power-report POWER_RUN=$(FAST_SIGNOFF_OUT) POWER_OUT=build/power/fast/power_report.txt \
	  POWER_MAX_HOLD=1000 || status=1; \
	exit $$status

# SPEED PROFILE
# Setup slack by class of path at SS in both grades, after placement (ideal clocks), after the clock tree and
# on the routed layout with sign-off's extraction, with the clocks' mean arrivals and the port registers'
# arrivals against them once the tree is built. One report a stage and grade in SPEED_DIR.
SPEED_DIR ?= $(BUILD_DIR)/speed
SPEED_GRADES := $(LAYOUT_GRADES)
SPEED_STAGES ?= place cts route
speed_def = $(if $(filter place,$1),$(FLOW_RESULTS)/3_place.odb.def,$(if $(filter cts,$1),$(FLOW_RESULTS)/4_cts.odb.def,$(FLOW_RESULTS)/6_final.def))
speed_spef = $(if $(filter route,$1),SPEF=$(LAYOUT_SIGNOFF_OUT)/parasitics/SS.spef)
speed_clocks = $(if $(filter place,$1),,CLOCKS=propagated)
# Behind the tree the estimate charges clock wires as the flow's repairs did.
speed_wires = $(if $(filter cts,$1),CLOCK_WIRES=flow/clock_wires.tcl)

.PHONY: speed-profile

speed-profile: stage-defs
	mkdir -p $(SPEED_DIR)
	status=0; \
	$(foreach stage,$(SPEED_STAGES),$(foreach grade,$(SPEED_GRADES),\
	  DESIGN=$(call speed_def,$(stage)) GRADE=$(grade) $(call speed_spef,$(stage)) $(call speed_clocks,$(stage)) $(call speed_wires,$(stage)) \
	    REPORT=$(SPEED_DIR)/$(stage)_$(grade).txt PORT_REPORT=$(SPEED_DIR)/$(stage)_$(grade)_ports.txt openroad -exit -no_init -threads 4 scripts/speed_profile.tcl \
	    > $(SPEED_DIR)/$(stage)_$(grade).log 2>&1 || { tail -5 $(SPEED_DIR)/$(stage)_$(grade).log; status=1; }; )) \
	exit $$status
	head -40 $(SPEED_DIR)/*.txt

# The routed layout's slack by class and port-register arrivals at each corner, in each grade of the layout,
# on the extraction of the sign-off run at the layout's grade.
.PHONY: port-arrivals

port-arrivals:
	mkdir -p $(SPEED_DIR)
	status=0; \
	$(foreach corner,SS TT FF,$(foreach grade,$(SPEED_GRADES),\
	  DESIGN=$(FLOW_RESULTS)/6_final.def GRADE=$(grade) CORNER=$(corner) SPEF=$(LAYOUT_SIGNOFF_OUT)/parasitics/$(corner).spef \
	    CLOCKS=propagated REPORT=$(SPEED_DIR)/route_$(grade)_$(corner).txt PORT_REPORT=$(SPEED_DIR)/route_$(grade)_$(corner)_ports.txt \
	    openroad -exit -no_init -threads 4 scripts/speed_profile.tcl > $(SPEED_DIR)/route_$(grade)_$(corner).log 2>&1 \
	    || { tail -5 $(SPEED_DIR)/route_$(grade)_$(corner).log; status=1; }; )) \
	exit $$status
	grep -h -A9 '^Port registers' $(foreach corner,SS TT FF,$(SPEED_DIR)/route_*_$(corner).txt)

# ECO 3: RELEASE 1.4.1
# Release 1.4.1 is a metal-only change of release 1.4's routed layout. eco/ holds the change as patches on
# release 1.4's sources, which are applied to a copy in ECO_SRC with a design file for each grade that
# names the copy (tools/tools.mk, section ECO 3 LAYOUT). The sources now carry the change, so the patches
# apply, and these targets run, at commit 8f5e825 alone. They are outside make signoff and CI.
ECO_DIR := build/eco3
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/silistra_dll_eco3.toml
ECO_FAST_CONFIG := signoff/silistra_dll_eco3_fast.toml

.PHONY: eco-src ci-eco-signoff ci-eco-signoff-fast

eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCHES) design.json design_fast.json scripts/eco_design.py \
    $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/cells/*.sv constraints/*.sdc)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb constraints design.json design_fast.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	for grade in design design_fast; do \
	  $(PYTHON) scripts/eco_design.py $(ECO_SRC)/$$grade.json $(ECO_SRC) > $(ECO_SRC)/$$grade.json.new || exit 1; \
	  mv $(ECO_SRC)/$$grade.json.new $(ECO_SRC)/$$grade.json; \
	done

ci-eco-signoff: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-eco-function

ci-eco-signoff-fast: eco-src
	signoff run $(ECO_FAST_CONFIG) --only lock,design,bench --out build/signoff/ci-eco-function-fast

# The floorplan check of ECO 3's final layout against release 1.4's floorplan, with the change's used spares
.PHONY: eco-floorplan

eco-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(ECO_RESULTS)/6_final.def --floorplan $(FLOW_RESULTS)/2_floorplan.odb.def \
	  --config $(FLOW_CONFIG) --spares-used $(ECO_DIR)/metal/spares_used.txt

# SIGN-OFF OF RELEASE 1.4.1
# The metal-only layout, its equivalence with the patched RTL (and a changed copy that must fail), the
# sign-off command at both grades, the timing of the changed paths, the clock report and the own checks on
# the ECO's layout and netlist, and the power report of each grade. The floorplan check compares the spares
# with the ECO's list of used spares, and the global-route check reads the ECO's incremental route, whose
# table counts the rerouted nets alone.
ECO_SIGNOFF_OUT ?= build/signoff/silistra_dll_eco3
ECO_FAST_SIGNOFF_OUT ?= build/signoff/silistra_dll_eco3_fast
ECO_CHECK_ARGS = FINAL_DIR=$(ECO_RESULTS) CHECKS_DIR=build/checks/eco3 CHECK_DESIGN=$(ECO_SRC)/design.json \
  CHECK_SDC=$(ECO_SRC)/constraints/silistra_dll_func.sdc GRT_LOG=$(ECO_LOGS)/6_0_metal_eco.log \
  SPARES_USED=$(ECO_DIR)/metal/spares_used.txt

.PHONY: signoff-eco eco-own-checks eco-paths eco-picture

signoff-eco:
	status=0; \
	$(MAKE) --no-print-directory eco-layout || exit 1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory eco-equiv-fault || status=1; \
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) || status=1; \
	signoff run $(ECO_FAST_CONFIG) --out $(ECO_FAST_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-paths || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory power-report POWER_RUN=$(ECO_SIGNOFF_OUT) POWER_OUT=build/power/eco3/power_report.txt \
	  POWER_LIMITS=signoff/silistra_dll.limits.toml POWER_MAX_HOLD=1000 || status=1; \
	$(MAKE) --no-print-directory power-report POWER_RUN=$(ECO_FAST_SIGNOFF_OUT) POWER_OUT=build/power/eco3-fast/power_report.txt \
	  POWER_LIMITS=signoff/silistra_dll.limits.toml POWER_MAX_HOLD=1000 || status=1; \
	exit $$status

eco-own-checks:
	status=0; \
	$(MAKE) --no-print-directory clock-report $(ECO_CHECK_ARGS) || status=1; \
	SPEED_GRADE=fast $(MAKE) --no-print-directory clock-report $(ECO_CHECK_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_ARGS) || status=1; \
	exit $$status

# Setup and hold of the paths through the changed pins, on release 1.4's layout and on the ECO's, at each
# grade on that grade's sign-off extraction and functional constraints, one corner a session
ECO_PATH_CORNERS := SS FF
ECO_PATHS_DIR := $(ECO_DIR)/paths
eco_release_run = $(if $(filter fast,$1),$(FAST_SIGNOFF_OUT),$(SIGNOFF_OUT))
eco_run = $(if $(filter fast,$1),$(ECO_FAST_SIGNOFF_OUT),$(ECO_SIGNOFF_OUT))

eco-paths:
	test -s $(ECO_DIR)/metal/path_pins.txt && test -s $(ECO_DIR)/metal/release_pins.txt
	mkdir -p $(ECO_PATHS_DIR)
	$(foreach grade,standard fast,$(foreach corner,$(ECO_PATH_CORNERS),\
	  DESIGN=$(FLOW_RESULTS)/6_final.def SPEF=$(call eco_release_run,$(grade))/parasitics/$(corner).spef \
	    SDC=$(call eco_release_run,$(grade))/timing/func/$(corner)/effective.sdc CORNER=$(corner) \
	    PINS=$(ECO_DIR)/metal/release_pins.txt REPORT=$(ECO_PATHS_DIR)/release_$(grade)_$(corner).txt \
	    openroad -no_init -no_splash -threads 4 -exit scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/release_$(grade)_$(corner).log 2>&1 \
	    || { tail -5 $(ECO_PATHS_DIR)/release_$(grade)_$(corner).log; exit 1; }; \
	  DESIGN=$(ECO_RESULTS)/6_final.def SPEF=$(call eco_run,$(grade))/parasitics/$(corner).spef \
	    SDC=$(call eco_run,$(grade))/timing/func/$(corner)/effective.sdc CORNER=$(corner) \
	    PINS=$(ECO_DIR)/metal/path_pins.txt REPORT=$(ECO_PATHS_DIR)/eco_$(grade)_$(corner).txt \
	    openroad -no_init -no_splash -threads 4 -exit scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/eco_$(grade)_$(corner).log 2>&1 \
	    || { tail -5 $(ECO_PATHS_DIR)/eco_$(grade)_$(corner).log; exit 1; }; \
	  echo "== $(grade) $(corner), release 1.4 and release 1.4.1"; \
	  awk '/^Startpoint/ { nextfile } FNR > 2' $(ECO_PATHS_DIR)/release_$(grade)_$(corner).txt $(ECO_PATHS_DIR)/eco_$(grade)_$(corner).txt;))

# Picture of the changed region for the ECO's record: used spares framed red, rewired cells blue, the
# rerouted nets' wires by layer
eco-picture:
	$(PYTHON) scripts/layout_maps.py metal $(ECO_RESULTS)/6_final.def build/eco3.png --spares-used $(ECO_DIR)/metal/spares_used.txt \
	  --nets $(ECO_DIR)/metal/nets_routed.txt --cells "_57905_,_57907_,u_tx_dll.in_ready_q\$$_DFF_P_"
	cp build/eco3.png doc/images/eco3.png

# The masks of release 1.4.1: the GDS layers whose shapes differ from release 1.4's, from the two merged
# layouts that the hand-offs copy
.PHONY: mask-list

mask-list:
	$(PYTHON) scripts/mask_layers.py $(FLOW_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds --top silistra_dll \
	  -o $(ECO_DIR)/mask_layers.txt
	cat $(ECO_DIR)/mask_layers.txt
