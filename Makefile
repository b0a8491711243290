# Sivash-VDEC build, test and sign-off targets
SHELL := /bin/bash
ROOT := $(abspath .)
PYTHON ?= python3
export TMPDIR ?= /tmp

include flow/flow.mk
include scripts/sim_checks.mk
include scripts/layout_checks.mk

.PHONY: test model-test bench cases early-idwt early-top idwt-early-views floorplan-check-idwt signoff handoff handoff-bad

# Continuous integration: model, bench and mutants, the four-state reset
# simulation, the stricter antenna check on its small layouts, the partition placed, the early sign-off of both levels and the
# floorplan check
test: model-test bench reset-x reset-x-bad antenna-strict-selftest rtl-snapshot idwt-place early-idwt idwt-early-views top-synth early-top floorplan-check-idwt floorplan-check-bad

model-test:
	$(PYTHON) -m pytest -q model

bench:
	signoff run signoff/vdec_top.toml --only lock,design,bench,coverage,mutants -j 8

cases:
	$(PYTHON) tests/gen_cases.py

early-idwt:
	signoff run signoff/vdec_idwt.toml --early build/flow/vdec_idwt/results/3_3_place_gp.odb

early-top:
	signoff run signoff/vdec_top.toml --early build/flow/vdec_top/results/1_2_yosys.v

floorplan-check-idwt:
	$(call check,vdec_idwt)

# Views of the floorplanned partition, enough for the top's synthesis in CI
idwt-early-views:
	$(MAKE) idwt-abstract IDWT_VIEW_SOURCE=2_floorplan

# Both levels from the committed sources to GDS, the sign-off command at both
# levels and the project's own checks, with a summary in build/signoff
signoff:
	scripts/signoff_all.sh

# Views for chip integration, one folder per stepping: make handoff STEPPING=B
HANDOFF_OUT ?= $(ROOT)/build/handoff/$(STEPPING)
handoff: top-abstract
	scripts/handoff.sh $(STEPPING) $(HANDOFF_LEVEL) $(HANDOFF_RESULTS) $(HANDOFF_VIEWS) $(HANDOFF_OUT)

# The same script on a copy of the results folder without the netlist must
# fail, name the netlist alone and write no folder
HANDOFF_BAD = $(ROOT)/build/handoff_bad
handoff-bad:
	[ -f $(HANDOFF_RESULTS)/6_final.v ] || { echo "handoff-bad: no netlist in $(HANDOFF_RESULTS) to take away"; exit 1; }
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/results
	for file in $(HANDOFF_RESULTS)/*; do ln -s $$file $(HANDOFF_BAD)/results/; done
	rm $(HANDOFF_BAD)/results/6_final.v
	if scripts/handoff.sh $(STEPPING) $(HANDOFF_LEVEL) $(HANDOFF_BAD)/results $(HANDOFF_VIEWS) $(HANDOFF_BAD)/out \
	  > $(HANDOFF_BAD)/run.log 2>&1; then \
	  cat $(HANDOFF_BAD)/run.log; echo "handoff-bad: the script passed a results folder without its netlist"; exit 1; fi
	cat $(HANDOFF_BAD)/run.log
	if [ "$$(grep -c '^handoff: missing' $(HANDOFF_BAD)/run.log)" = 1 ] && \
	  grep -q '^handoff: missing .*/6_final\.v$$' $(HANDOFF_BAD)/run.log && [ ! -e $(HANDOFF_BAD)/out ]; then \
	  echo "handoff-bad: the script failed on the missing netlist and wrote nothing, as it should"; \
	else echo "handoff-bad: the script failed, but not on the netlist alone"; exit 1; fi
