# Silistra-DLL: synthesis, layout, checks and sign-off
TOP := silistra_dll
CONFIG := signoff/silistra_dll.toml
PYTHON ?= python3
# One thread count for synthesis, every flow stage and the sign-off run, since their results repeat
# exactly only at a fixed count. The recorded run was built with it.
THREADS := 8

include tools/tools.mk

.PHONY: ci ci-signoff ci-early ci-floorplan model own-checks picture clean

# CI: sources and bench, the flow through global placement, equivalence of its netlist, early constraint checks
CI_STEPS := ci-signoff place-ci ci-equiv ci-early ci-floorplan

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
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-equiv:
	$(MAKE) eqcheck EQ_NETLIST=$(PLACED_NETLIST) EQ_NAME=placed

ci-early:
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/ci-early

ci-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF)

# The project's own checks on the final layout: Gray buses, SLVT share, four-state reset, scan shift
FINAL_DIR = $(FLOW_RESULTS)

own-checks:
	DESIGN=$(FINAL_DIR)/6_final.def SPEF=$(FINAL_DIR)/6_final.spef openroad -exit -no_init scripts/gray_report.tcl
	$(PYTHON) scripts/vt_share.py $(FINAL_DIR)/6_final.def
	$(PYTHON) scripts/xcheck --work build/checks/xcheck-rtl
	$(PYTHON) scripts/xcheck --netlist $(FINAL_DIR)/6_final.v --work build/checks/xcheck-final
	$(PYTHON) scripts/scan_shift $(FINAL_DIR)/6_final.v --work build/checks/scan-shift

# Picture of the routed layout for the README, without supplies and fill
picture:
	DEF=$(FINAL_DIR)/6_final.def OUT=$(CURDIR)/build/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash scripts/layout_image.tcl
	convert build/routed.png -resize 900x doc/images/routed.png

# Protocol models, outside CI
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	sh model/murphi/run.sh build/model

clean:
	rm -rf build/*

# PPM RUNS
# ppm_plus, ppm_minus and skew_beyond on the RTL and on a netlist, one log each under PPM_OUT
PPM_OUT ?= build/ppm
PPM_NETLIST ?= $(FLOW_RESULTS)/6_final.v

.PHONY: ppm-runs

ppm-runs:
	$(PYTHON) scripts/ppm_runs $(PPM_NETLIST) --out $(PPM_OUT)
