# Layout checks of both levels: flat timing, hold-repair area, outline figures, the top's floorplan
LAYOUT_WORK ?= $(ROOT)/build/layout_checks
LAYOUT_FLOW ?= $(ROOT)/build/flow
LAYOUT_SCRIPTS = $(ROOT)/scripts
LAYOUT_PYTHON ?= python3
LAYOUT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LAYOUT_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
LAYOUT_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

.PHONY: flat-timing flat-timing-early flat-timing-bad flat-timing-bad-period flat-timing-bad-spef flat-timing-bad-hold
.PHONY: hold-area hold-area-bad outline outline-bad

# Flat timing, on each level's netlist and nominal extraction as the
# sign-off run exported them from its final database (make signoff's
# folders under build/signoff), so that netlist and SPEF come from one
# database. The flow's own 6_final.v and 6_final.spef did not: flat timing
# on them read 4,640 SPEF warnings and 25 nets with loads missing (make
# signoff run record).
FLAT_SIGNOFF ?= $(ROOT)/build/signoff
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/top/layout/final.v
FLAT_IDWT_NETLIST ?= $(FLAT_SIGNOFF)/idwt/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_SIGNOFF)/top/parasitics/typ_1p20V_25C.spef
FLAT_IDWT_SPEF ?= $(FLAT_SIGNOFF)/idwt/parasitics/typ_1p20V_25C.spef
FLAT_IDWT_VIEWS ?= $(LAYOUT_FLOW)/vdec_idwt/results
FLAT_SCOPES ?= flat
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_JOBS ?= 4
FLAT_PARASITICS ?= extracted
# Modes, SDCs and clock margins come from the sign-off configuration of each
# level (signoff/vdec_top_b.toml and vdec_idwt_b.toml for the B stepping)
FLAT_CONFIG ?= signoff/vdec_top.toml
FLAT_IDWT_CONFIG ?= signoff/vdec_idwt.toml
flat_timing = $(LAYOUT_PYTHON) $(LAYOUT_SCRIPTS)/flat_timing/run_timing.py --root $(ROOT) \
  --config $(FLAT_CONFIG) --idwt-config $(FLAT_IDWT_CONFIG) \
  --top-netlist $(FLAT_TOP_NETLIST) --idwt-netlist $(FLAT_IDWT_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
  --idwt-views $(FLAT_IDWT_VIEWS) --scopes "$(FLAT_SCOPES)" --jobs $(FLAT_JOBS) --parasitics "$(FLAT_PARASITICS)"

# Constraints beyond the configuration's (FLAT_EXTRA_SDC)
FLAT_EXTRA_SDC ?=
flat-timing:
	$(flat_timing) --idwt-spef $(FLAT_IDWT_SPEF) --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" --work $(LAYOUT_WORK)/flat_timing \
	  $(foreach sdc,$(FLAT_EXTRA_SDC),--extra-sdc $(sdc))

# Development run on the databases after the clock tree, with parasitics
# estimated from placement. Each level is timed alone when the partition's
# ports differ from the top's instance of it.
FLAT_DEVDB ?= $(ROOT)/build/devdb
EARLY_VIEWS = $(LAYOUT_WORK)/flat_timing_early/views
early_view = VIEW_ODB=$(FLAT_DEVDB)/$(1)/4_cts.odb VIEW_SDC=$(FLAT_DEVDB)/$(1)/4_cts.sdc VIEW_OUT=$(EARLY_VIEWS)/$(2) \
  VIEW_LIBS="$(LAYOUT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(LAYOUT_SRAMS),$(LAYOUT_SRAM_LIB)/$(sram)_slow_1p08V_125C.lib) $(3)" \
  openroad -no_init -no_splash -exit -threads 1 $(LAYOUT_SCRIPTS)/flat_timing/estimate_views.tcl > $(EARLY_VIEWS)/$(2).log 2>&1
flat-timing-early:
	rm -rf $(EARLY_VIEWS)
	mkdir -p $(EARLY_VIEWS)
	$(call early_view,idwt,vdec_idwt) & idwt=$$!; \
	$(call early_view,top,vdec_top,$(FLAT_DEVDB)/idwt/vdec_idwt_slow.lib) || { echo "FAIL top views, see $(EARLY_VIEWS)/vdec_top.log"; exit 1; }; \
	wait $$idwt || { echo "FAIL partition views, see $(EARLY_VIEWS)/vdec_idwt.log"; exit 1; }
	$(LAYOUT_PYTHON) $(LAYOUT_SCRIPTS)/flat_timing/run_timing.py --root $(ROOT) --scopes auto \
	  --top-netlist $(EARLY_VIEWS)/vdec_top.v --idwt-netlist $(EARLY_VIEWS)/vdec_idwt.v \
	  --top-spef $(EARLY_VIEWS)/vdec_top.spef --idwt-spef $(EARLY_VIEWS)/vdec_idwt.spef --idwt-views $(FLAT_DEVDB)/idwt \
	  --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" --jobs $(FLAT_JOBS) \
	  --parasitics "estimated from placement" --work $(LAYOUT_WORK)/flat_timing_early

# Failure runs: clk at 4 ns, the partition's SPEF missing, and the hold
# uncertainty raised past the worst hold slack. Each passes only when the
# check fails for that reason. FLAT_SCOPES=idwt and the early views in the
# variables above run them before the final databases exist.
FLAT_BAD_MODES ?= func
# The fast corner has the most setup room, so a failure there comes from the clock
FLAT_BAD_CORNERS ?= fast
flat-timing-bad: flat-timing-bad-period flat-timing-bad-spef flat-timing-bad-hold

flat-timing-bad-period:
	if $(flat_timing) --idwt-spef $(FLAT_IDWT_SPEF) --modes "$(FLAT_BAD_MODES)" --corners "$(FLAT_BAD_CORNERS)" \
	  --extra-sdc $(LAYOUT_SCRIPTS)/flat_timing/tight_clock.sdc --work $(LAYOUT_WORK)/flat_timing_bad_period; then \
	  echo "flat-timing-bad-period: the check passed clk at 4 ns"; exit 1; fi
	if grep -q '^FAIL .*: setup: ' $(LAYOUT_WORK)/flat_timing_bad_period/summary.txt && \
	  grep -q 'clocks clk 4.000' $(LAYOUT_WORK)/flat_timing_bad_period/summary.txt; then \
	  echo "flat-timing-bad-period: the check failed on setup with clk at 4 ns, as it should"; \
	else echo "flat-timing-bad-period: the check failed, but not on setup"; exit 1; fi

flat-timing-bad-spef:
	if $(flat_timing) --idwt-spef $(LAYOUT_WORK)/flat_timing_bad_spef/missing.spef --modes "$(FLAT_BAD_MODES)" \
	  --corners "$(FLAT_BAD_CORNERS)" --work $(LAYOUT_WORK)/flat_timing_bad_spef; then \
	  echo "flat-timing-bad-spef: the check passed without the partition's SPEF"; exit 1; fi
	if grep -q '^FAIL .*SPEF missing' $(LAYOUT_WORK)/flat_timing_bad_spef/summary.txt && \
	  grep -q '^FAIL .*loaded nets without parasitics' $(LAYOUT_WORK)/flat_timing_bad_spef/summary.txt; then \
	  echo "flat-timing-bad-spef: the check failed on the missing SPEF and its bare nets, as it should"; \
	else echo "flat-timing-bad-spef: the check failed, but not on the missing SPEF"; exit 1; fi

# The hold run starts from the worst hold slack that make flat-timing found
# at FLAT_BAD_MODES and FLAT_BAD_CORNERS, and raises every clock's hold
# uncertainty by that slack and 50 ps more, on the same inputs. Hold slack
# falls by exactly the added uncertainty, so that path must fail by 50 ps.
# A passing run, or a worst hold slack that did not fall by the whole raise,
# shows that the configuration's hold margin is not what the sessions apply.
FLAT_BAD_HOLD_EXCESS ?= 0.05
flat_bad_hold_work = $(LAYOUT_WORK)/flat_timing_bad_hold
flat_hold_worst = awk '$$1 == "hold_worst" && (!found++ || $$2 + 0 < worst) { worst = $$2 + 0 } END { if (found) print worst }' \
  $(LAYOUT_WORK)/$(1)/*_$(firstword $(FLAT_BAD_MODES))_$(firstword $(FLAT_BAD_CORNERS))/results.txt 2>/dev/null
flat-timing-bad-hold:
	slack=$$($(call flat_hold_worst,flat_timing)); \
	[ -n "$$slack" ] || { echo "flat-timing-bad-hold: no hold slack in $(LAYOUT_WORK)/flat_timing, run make flat-timing first"; exit 1; }; \
	raise=$$(awk -v slack=$$slack 'BEGIN { printf "%.3f", (slack > 0 ? slack : 0) + $(FLAT_BAD_HOLD_EXCESS) }'); \
	echo "flat-timing-bad-hold: worst hold slack $$slack ns, hold uncertainty raised by $$raise ns"; \
	if $(flat_timing) --idwt-spef $(FLAT_IDWT_SPEF) --modes "$(firstword $(FLAT_BAD_MODES))" --corners "$(firstword $(FLAT_BAD_CORNERS))" \
	  $(foreach sdc,$(FLAT_EXTRA_SDC),--extra-sdc $(sdc)) --add-hold-uncertainty $$raise --work $(flat_bad_hold_work); then \
	  echo "flat-timing-bad-hold: the check passed with the hold uncertainty $$raise ns above the configuration's"; exit 1; fi; \
	after=$$($(call flat_hold_worst,flat_timing_bad_hold)); \
	if grep -q '^FAIL .*: hold: ' $(flat_bad_hold_work)/summary.txt && grep -q "^margins of .*, hold raised by $$raise ns" $(flat_bad_hold_work)/summary.txt && \
	  awk -v before=$$slack -v after=$$after -v raise=$$raise 'BEGIN { exit !(after != "" && after <= before - raise + 0.002) }'; then \
	  echo "flat-timing-bad-hold: the check failed on hold, worst slack $$slack ns became $$after ns, as it should"; \
	else echo "flat-timing-bad-hold: the check failed, but not on the raised hold margin (worst hold slack $$slack ns, now $${after:-none})"; exit 1; fi

# Hold-repair area
HOLD_ODBS ?= $(LAYOUT_FLOW)/vdec_top/results/6_final.odb $(LAYOUT_FLOW)/vdec_idwt/results/6_final.odb
HOLD_BAD_SOURCE ?= $(LAYOUT_FLOW)/vdec_top/results/6_final.odb
HOLD_LIMIT ?= 10
hold_area = HOLD_ODB=$(1) HOLD_LIMIT=$(HOLD_LIMIT) openroad -no_init -no_splash -exit -threads 1 $(LAYOUT_SCRIPTS)/hold_area/hold_area.tcl

hold-area:
	mkdir -p $(LAYOUT_WORK)/hold_area
	failed=0; for odb in $(HOLD_ODBS); do \
	  $(call hold_area,$$odb) > $(LAYOUT_WORK)/hold_area/run.log 2>&1 || failed=1; \
	  grep -E '^(ok|FAIL|Error|\[ERROR)|: (standard|hold)' $(LAYOUT_WORK)/hold_area/run.log || failed=1; \
	  grep -q -E '^(ok|FAIL)' $(LAYOUT_WORK)/hold_area/run.log || { echo "FAIL no result for $$odb"; failed=1; }; \
	done; \
	if [ $$failed = 0 ]; then echo "hold area: pass"; else echo "hold area: FAIL"; exit 1; fi

# The same check on a copy with buffers named hold<N> added, a fifth of the cell area
hold-area-bad:
	mkdir -p $(LAYOUT_WORK)/hold_area
	HOLD_ODB=$(HOLD_BAD_SOURCE) HOLD_BAD_ODB=$(LAYOUT_WORK)/hold_area/bad.odb \
	  openroad -no_init -no_splash -exit -threads 1 $(LAYOUT_SCRIPTS)/hold_area/add_hold_buffers.tcl > $(LAYOUT_WORK)/hold_area/bad_copy.log 2>&1 \
	  || { cat $(LAYOUT_WORK)/hold_area/bad_copy.log; echo "hold-area-bad: no spoilt copy"; exit 1; }
	grep '^added' $(LAYOUT_WORK)/hold_area/bad_copy.log
	if $(call hold_area,$(LAYOUT_WORK)/hold_area/bad.odb) > $(LAYOUT_WORK)/hold_area/bad.log 2>&1; then \
	  cat $(LAYOUT_WORK)/hold_area/bad.log; echo "hold-area-bad: the check passed the spoilt copy"; exit 1; fi
	if grep -q '^FAIL .*hold repair' $(LAYOUT_WORK)/hold_area/bad.log; then \
	  grep -E '^FAIL|: (standard|hold)' $(LAYOUT_WORK)/hold_area/bad.log; \
	  echo "hold-area-bad: the check failed the copy with extra hold buffers, as it should"; \
	else cat $(LAYOUT_WORK)/hold_area/bad.log; echo "hold-area-bad: the check failed, but not on the hold area"; exit 1; fi

# Floorplan and scan check of the top (scripts/check_floorplan.tcl) on any
# database of its own and the reports and partition views it was built from.
# Every folder is made absolute, since the flow's make runs in FLOW_HOME and
# make signoff names B's folders from the repository root.
floorplan_run = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/vdec_top/config.mk NUM_CORES=1 \
  IDWT_DIR=$(abspath $(3)) WORK_HOME=$(abspath $(LAYOUT_WORK)/$(4)) RESULTS_DIR=$(abspath $(dir $(1))) \
  REPORTS_DIR=$(abspath $(2)) LOG_DIR=$(abspath $(LAYOUT_WORK)/$(4)) OBJECTS_DIR=$(abspath $(LAYOUT_WORK)/$(4)/objects) \
  run RUN_SCRIPT=$(LAYOUT_SCRIPTS)/check_floorplan.tcl CHECK_STAGE=$(basename $(notdir $(1)))

# Outline figures of the final top
OUTLINE_ODB ?= $(LAYOUT_FLOW)/vdec_top/results/6_final.odb
OUTLINE_REPORTS ?= $(LAYOUT_FLOW)/vdec_top/reports
OUTLINE_IDWT_VIEWS ?= $(LAYOUT_FLOW)/vdec_idwt/results
# Aspect 1.14 and about 71% flat utilization, outside both limits
OUTLINE_BAD_CORE ?= 2400 2105.46
outline_check = $(call floorplan_run,$(OUTLINE_ODB),$(OUTLINE_REPORTS),$(OUTLINE_IDWT_VIEWS),outline) CHECK_ONLY=outline

outline:
	mkdir -p $(LAYOUT_WORK)/outline
	$(outline_check) RUN_LOG_NAME_STEM=outline > $(LAYOUT_WORK)/outline.log 2>&1 || { grep -E '^(ok|FAIL|note|outline|Error|\[ERROR)' $(LAYOUT_WORK)/outline.log; exit 1; }
	grep -E '^(ok|FAIL|outline)' $(LAYOUT_WORK)/outline.log

outline-bad:
	mkdir -p $(LAYOUT_WORK)/outline
	if $(outline_check) RUN_LOG_NAME_STEM=outline_bad CHECK_CORE="$(OUTLINE_BAD_CORE)" > $(LAYOUT_WORK)/outline_bad.log 2>&1; then \
	  grep -E '^(ok|FAIL|note|outline)' $(LAYOUT_WORK)/outline_bad.log; echo "outline-bad: the check passed a $(OUTLINE_BAD_CORE) um core"; exit 1; fi
	grep -E '^(ok|FAIL|note|outline|Error|\[ERROR)' $(LAYOUT_WORK)/outline_bad.log
	if grep -q -E '^FAIL (core aspect|flat utilization)' $(LAYOUT_WORK)/outline_bad.log; then \
	  echo "outline-bad: the check failed the $(OUTLINE_BAD_CORE) um core on its figures, as it should"; \
	else echo "outline-bad: the check failed, but not on the outline figures"; exit 1; fi

# The whole check on the top: A after global placement, where the chains
# are first stitched, and B on its final database. B keeps A's synthesis,
# so its flat utilization reads A's reports.
FLOORPLAN_ODB ?= $(LAYOUT_FLOW)/vdec_top/results/3_3_place_gp.odb
FLOORPLAN_REPORTS ?= $(LAYOUT_FLOW)/vdec_top/reports
FLOORPLAN_IDWT_VIEWS ?= $(LAYOUT_FLOW)/vdec_idwt/results
# The spoilt run mirrors this pin to the opposite edge
FLOORPLAN_BAD_PIN ?= bist_en
floorplan_top = $(call floorplan_run,$(FLOORPLAN_ODB),$(FLOORPLAN_REPORTS),$(FLOORPLAN_IDWT_VIEWS),floorplan)

.PHONY: floorplan-top floorplan-top-bad
floorplan-top:
	mkdir -p $(LAYOUT_WORK)/floorplan
	$(floorplan_top) RUN_LOG_NAME_STEM=check > $(LAYOUT_WORK)/floorplan.log 2>&1 || \
	  { grep -E '^(ok|FAIL|note|floorplan check|Error|\[ERROR)' $(LAYOUT_WORK)/floorplan.log; exit 1; }
	grep -E '^(ok|FAIL|floorplan check)' $(LAYOUT_WORK)/floorplan.log

floorplan-top-bad:
	mkdir -p $(LAYOUT_WORK)/floorplan
	if $(floorplan_top) RUN_LOG_NAME_STEM=check_bad CHECK_MIRROR_PIN=$(FLOORPLAN_BAD_PIN) > $(LAYOUT_WORK)/floorplan_bad.log 2>&1; then \
	  grep -E '^(ok|FAIL|note|floorplan check)' $(LAYOUT_WORK)/floorplan_bad.log; \
	  echo "floorplan-top-bad: the check passed with $(FLOORPLAN_BAD_PIN) on the opposite edge"; exit 1; fi
	grep -E '^(ok|FAIL|note|floorplan check|Error|\[ERROR)' $(LAYOUT_WORK)/floorplan_bad.log
	if grep -q '^note pin $(FLOORPLAN_BAD_PIN) was mirrored' $(LAYOUT_WORK)/floorplan_bad.log && \
	  grep -q '^FAIL pin $(FLOORPLAN_BAD_PIN) is not on the [a-z]* edge$$' $(LAYOUT_WORK)/floorplan_bad.log && \
	  ! grep '^FAIL pin ' $(LAYOUT_WORK)/floorplan_bad.log | grep -v -q '^FAIL pin $(FLOORPLAN_BAD_PIN) '; then \
	  echo "floorplan-top-bad: the check failed on $(FLOORPLAN_BAD_PIN) off its edge, as it should"; \
	else echo "floorplan-top-bad: the check failed, but not on $(FLOORPLAN_BAD_PIN) alone"; exit 1; fi

# Cells that the B stepping's ECO added at both levels together, and the
# cells it moved at each level, from A's and B's final databases
ECO_PAIRS ?= --pair $(LAYOUT_FLOW)/vdec_idwt/results/6_final.odb $(LAYOUT_FLOW)/vdec_idwt_b/results/6_final.odb \
  --pair $(LAYOUT_FLOW)/vdec_top/results/6_final.odb $(LAYOUT_FLOW)/vdec_top_b/results/6_final.odb
# The partition's placed database stands in for A, so the tree's buffers count as added
ECO_BAD_PAIRS ?= --pair $(LAYOUT_FLOW)/vdec_idwt/results/3_place.odb $(LAYOUT_FLOW)/vdec_idwt_b/results/6_final.odb

.PHONY: eco-cells eco-cells-bad
eco-cells:
	$(LAYOUT_PYTHON) $(LAYOUT_SCRIPTS)/eco_cells/eco_cells.py $(ECO_PAIRS)

eco-cells-bad:
	mkdir -p $(LAYOUT_WORK)
	if $(LAYOUT_PYTHON) $(LAYOUT_SCRIPTS)/eco_cells/eco_cells.py $(ECO_BAD_PAIRS) > $(LAYOUT_WORK)/eco_cells_bad.log 2>&1; then \
	  cat $(LAYOUT_WORK)/eco_cells_bad.log; echo "eco-cells-bad: the check passed the placed database as A"; exit 1; fi
	cat $(LAYOUT_WORK)/eco_cells_bad.log
	if grep -q '^FAIL .* cells added, over' $(LAYOUT_WORK)/eco_cells_bad.log; then \
	  echo "eco-cells-bad: the check failed on the added cells, as it should"; \
	else echo "eco-cells-bad: the check failed, but not on the added cells"; exit 1; fi

# Antennas in the GDS under the kit's antenna deck made stricter
# (scripts/antenna_strict/antenna_strict.py): a diffusion protects a gate
# on a layer only once the metal up to that layer joins it, and the metal
# and gates inside the SRAMs and the partition count. Metal ratios up to
# 220 against the limit of 200 stand and are listed. A run on the top's
# GDS takes over half an hour at 4 threads.
ANTENNA_GDS ?= $(LAYOUT_FLOW)/vdec_top/results/6_final.gds
ANTENNA_TOP ?= vdec_top
ANTENNA_THREADS ?= 4
ANTENNA_WORK = $(LAYOUT_WORK)/antenna_strict
antenna_strict = $(LAYOUT_PYTHON) $(LAYOUT_SCRIPTS)/antenna_strict/antenna_strict.py

.PHONY: antenna-strict antenna-strict-bad antenna-strict-selftest
antenna-strict:
	$(antenna_strict) run --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) --work $(ANTENNA_WORK)/$(ANTENNA_TOP) --threads $(ANTENNA_THREADS)

# The same GDS with every diode of the top cell taken out must fail on
# metal ratios
antenna-strict-bad:
	mkdir -p $(ANTENNA_WORK)
	$(antenna_strict) spoil --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) --out $(ANTENNA_WORK)/$(ANTENNA_TOP)_no_diodes.gds
	if $(antenna_strict) run --gds $(ANTENNA_WORK)/$(ANTENNA_TOP)_no_diodes.gds --top $(ANTENNA_TOP) \
	  --work $(ANTENNA_WORK)/$(ANTENNA_TOP)_bad --threads $(ANTENNA_THREADS) > $(ANTENNA_WORK)/$(ANTENNA_TOP)_bad.log 2>&1; then \
	  tail -5 $(ANTENNA_WORK)/$(ANTENNA_TOP)_bad.log; echo "antenna-strict-bad: the check passed the GDS without its diodes"; exit 1; fi
	grep -E '^(FAIL|antenna-strict)' $(ANTENNA_WORK)/$(ANTENNA_TOP)_bad.log | tail -15
	if grep -q '^FAIL   Ant\.b_' $(ANTENNA_WORK)/$(ANTENNA_TOP)_bad.log; then \
	  echo "antenna-strict-bad: the check failed the GDS without its diodes on metal ratios, as it should"; \
	else echo "antenna-strict-bad: the check failed, but not on a metal ratio"; exit 1; fi

# Small layouts: a gate on a large Metal2 plate must fail without a
# diffusion and with one that only Metal3 joins, and pass with one joined
# on Metal1 (run in CI)
antenna-strict-selftest:
	$(antenna_strict) selftest --work $(ANTENNA_WORK)/selftest
