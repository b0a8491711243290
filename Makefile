# Sivash-VDEC build, test and sign-off targets
SHELL := /bin/bash
ROOT := $(abspath .)
PYTHON ?= python3
export TMPDIR ?= /tmp

include flow/flow.mk
include scripts/sim_checks.mk
include scripts/layout_checks.mk

.PHONY: test model-test bench cases early-idwt early-top idwt-early-views floorplan-check-idwt signoff

# Continuous integration: model, bench and mutants, the four-state reset
# simulation, the partition placed, the early sign-off of both levels and the
# floorplan check
test: model-test bench reset-x reset-x-bad rtl-snapshot idwt-place early-idwt idwt-early-views top-synth early-top floorplan-check-idwt floorplan-check-bad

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
