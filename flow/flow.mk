# Implementation flow targets, included by the root Makefile
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 8

# The flow reads the committed RTL, copied out of git, so that a run names its commit
FLOW_RTL ?= $(FLOW_WORK)/snapshot/rtl

# One ORFS call per level, each with its own work folder (orfs_at: a
# level's configuration in another folder, as the B stepping's)
orfs_at = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk NUM_CORES=$(FLOW_CORES) VDEC_RTL=$(FLOW_RTL) \
  WORK_HOME=$(FLOW_WORK)/$(2) RESULTS_DIR=$(FLOW_WORK)/$(2)/results LOG_DIR=$(FLOW_WORK)/$(2)/logs \
  REPORTS_DIR=$(FLOW_WORK)/$(2)/reports OBJECTS_DIR=$(FLOW_WORK)/$(2)/objects
orfs = $(call orfs_at,$(1),$(1))
report = $(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_place.tcl REPORT_STAGE=$(2) \
  REPORT_IMAGE=$(FLOW_WORK)/$(1)/reports/$(2).png OPENROAD_CMD="openroad -gui -exit -no_init -threads $(FLOW_CORES)" \
  QT_QPA_PLATFORM=offscreen RUN_LOG_NAME_STEM=report_$(2)

.PHONY: rtl-snapshot idwt-lanes idwt-synth idwt-place idwt-repair idwt-tree idwt-grt idwt-route idwt-eco idwt-final idwt-report idwt-abstract idwt-clock-lead
.PHONY: top-synth top-place top-repair top-tree top-grt top-grt-probe top-route top-route-continue top-post-route top-eco top-final top-report top-spef top-abstract
.PHONY: floorplan-check floorplan-check-bad flow-clean unit-table

# Only files whose content changed are replaced, so that the flow's date
# checks redo a level only when its own sources changed
rtl-snapshot:
	rm -rf $(FLOW_WORK)/snapshot.new
	mkdir -p $(FLOW_WORK)/snapshot.new $(FLOW_WORK)/snapshot/rtl
	git -C $(FLOW_ROOT) archive HEAD rtl | tar -x -m -C $(FLOW_WORK)/snapshot.new
	for file in $(FLOW_WORK)/snapshot.new/rtl/*; do \
	  cmp -s $$file $(FLOW_WORK)/snapshot/rtl/$${file##*/} || cp $$file $(FLOW_WORK)/snapshot/rtl/; done
	for file in $(FLOW_WORK)/snapshot/rtl/*; do \
	  [ -e $(FLOW_WORK)/snapshot.new/rtl/$${file##*/} ] || rm $$file; done
	rm -rf $(FLOW_WORK)/snapshot.new
	git -C $(FLOW_ROOT) rev-parse HEAD > $(FLOW_WORK)/snapshot/commit

idwt-synth:
	$(call orfs,vdec_idwt) synth

# Partition synthesis at each lane count, each from its own copy of the
# snapshot with N_LANES changed in the package
IDWT_LANES ?= 5 6 7 8
LANES_WORK = $(FLOW_WORK)/vdec_idwt_lanes
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
idwt-lanes:
	for lanes in $(IDWT_LANES); do \
	  work=$(LANES_WORK)/n$$lanes; \
	  rm -rf $$work; mkdir -p $$work; cp -r $(FLOW_RTL) $$work/rtl; \
	  sed -i "s/localparam int N_LANES = [0-9]*;/localparam int N_LANES = $$lanes;/" $$work/rtl/vdec_pkg.sv; \
	  grep -q "localparam int N_LANES = $$lanes;" $$work/rtl/vdec_pkg.sv || { echo "N_LANES not set in $$work"; exit 1; }; \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/vdec_idwt/config.mk NUM_CORES=$(FLOW_CORES) VDEC_RTL=$$work/rtl \
	    WORK_HOME=$$work RESULTS_DIR=$$work/results LOG_DIR=$$work/logs REPORTS_DIR=$$work/reports OBJECTS_DIR=$$work/objects \
	    synth || exit 1; \
	done
	python3 $(FLOW_ROOT)/flow/scripts/synth_figures.py $(foreach lanes,$(IDWT_LANES),$(lanes)=$(LANES_WORK)/n$(lanes)/reports/synth_stat.txt) \
	  --lib $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	  | tee $(LANES_WORK)/figures.txt

idwt-place:
	$(call orfs,vdec_idwt) 3_4_place_resized

# A look past global placement: detailed placement and setup repair
idwt-repair:
	$(call orfs,vdec_idwt) 3_6_place_repair_timing

IDWT_REPORT_STAGE ?= 3_4_place_resized
idwt-report:
	$(call report,vdec_idwt,$(IDWT_REPORT_STAGE))

# Clock tree with the row store's early branch, then the budgets and repair
idwt-tree:
	$(call orfs,vdec_idwt) cts

# Global route alone, where floorplan changes are judged
idwt-grt:
	$(call orfs,vdec_idwt) grt

# Global and detailed routing with antenna repair, then filler cells. Setup
# reads worse on global-route estimates than after the tree or extraction, so
# the repair there takes only the worst tenth of the failing endpoints.
# With IDWT_UNCHAIN=1 a step of its own between the global route and the
# detailed route takes the chains of rebuffer cells that the stage's repair
# strung out, each chain's head aside (flow/scripts/grt_unchain.tcl), and
# routes the design globally again. It is off: with the partition's leaf
# buffers by their loads, its fresh global route took setup from -0.238 to
# -1.054 ns and hold from -0.058 to -0.669 ns before its own repair (29
# chained cells, rebuild run record). The step writes the stage's database
# anew; it is redone when the stage's database is newer than its mark.
IDWT_UNCHAIN ?= 0
idwt-route:
	$(call orfs,vdec_idwt) TNS_END_PERCENT=10 grt
	R=$(FLOW_WORK)/vdec_idwt/results; \
	if [ "$(IDWT_UNCHAIN)" = 1 ] && { [ ! -f $$R/grt_unchain.done ] || [ $$R/5_1_grt.odb -nt $$R/grt_unchain.done ]; }; then \
	  rm -f $$R/grt_unchain.done; \
	  $(call orfs,vdec_idwt) TNS_END_PERCENT=10 run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/grt_unchain.tcl RUN_LOG_NAME_STEM=5_1_grt_unchain || exit 1; \
	  mv $$R/5_1_grt_unchained.odb $$R/5_1_grt.odb || exit 1; \
	  mv $$R/5_1_grt_unchained.sdc $$R/5_1_grt.sdc || exit 1; \
	  touch $$R/grt_unchain.done; \
	fi
	$(call orfs,vdec_idwt) TNS_END_PERCENT=10 route

# Metal fill stage, final report with extraction, GDS. The partition's final
# stage runs from the ECO's database (flow/scripts/eco.tcl, then the antenna
# loop of flow/scripts/eco_antennas.tcl): on the second route the ECO took
# setup from -1.824 to -1.301 ns, met hold and took the slew pins from 523
# to 133 in sign-off's whole run, and the antenna loop took its 55 antenna
# nets to none in four rounds (partition ECO run record). The top's final
# stage runs from the continued route (make top-eco stays apart).
# The finish targets run whatever their inputs' dates, so a mark keeps a
# second call (make signoff resumed in a later session) from writing new
# views, which the top's synthesis would take as changed sources.
final = R=$(FLOW_WORK)/$(1)/results; \
	if [ ! -f $$R/final.done ] || [ $$R/5_route.odb -nt $$R/final.done ]; then \
	  rm -f $$R/final.done; \
	  $(call orfs,$(1)) do-finish do-gds || exit 1; \
	  touch $$R/final.done; \
	fi

idwt-final: idwt-eco
	$(call final,vdec_idwt)

# Router violations that the antenna loop's route leaves are cleared by a
# new router session on the loop's database (flow/scripts/route_continue.tcl,
# CLEAR_PASSES passes at most), which writes 5_route.odb with the fillers.
# On the rebuilt top 28 shorts at the partition's north-west corner stood
# through the loop's three rounds, whose last passes gave up on them; the
# new session's first pass cleared them. Routing again every net whose
# guides crossed them stood at 70 after seven passes (rebuild run record).
CLEAR_PASSES ?= 20
clear = if grep -q '^violation type' $(FLOW_WORK)/$(2)/reports/5_eco_antenna_drc.rpt; then \
	  $(call orfs_at,$(1),$(2)) $(3) VDEC_ROUTE_CONTINUE_ITERATIONS=$(CLEAR_PASSES) VDEC_ROUTE_CONTINUE_IN=5_4_eco_antenna_drt.odb \
	    VDEC_ROUTE_CONTINUE_OUT=5_route.odb VDEC_ROUTE_CONTINUE_FILL=1 \
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/route_continue.tcl RUN_LOG_NAME_STEM=5_6_route_clear || exit 1; \
	fi

# The ECO is redone when the router's database is newer than its mark
eco = R=$(FLOW_WORK)/$(1)/results; \
	if [ ! -f $$R/eco.done ] || [ $$R/5_3_fillcell.odb -nt $$R/eco.done ]; then \
	  rm -f $$R/eco.done; \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco || exit 1; \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_antennas.tcl RUN_LOG_NAME_STEM=5_5_eco_antennas || exit 1; \
	  $(call clear,$(1),$(1)); \
	  touch $$R/eco.done; \
	fi

idwt-eco: idwt-route
	$(call eco,vdec_idwt)

# Views for the top, one corner per session, written from an SDC without the
# port drivers, since write_timing_model would count the clock port's driver
# into every arc. Each view gets a library name of its own, because the timer
# keeps only the first of two alike. IDWT_VIEW_SOURCE=4_cts gives early views.
IDWT_FOLDER ?= vdec_idwt
IDWT_RESULTS = $(FLOW_WORK)/$(IDWT_FOLDER)/results
IDWT_VIEW_SOURCE ?= 6_final
IDWT_VIEWS = $(firstword $(subst _, ,$(IDWT_VIEW_SOURCE)))_views
# Each corner's view reads the final extraction with sign-off's capacitance
# scale for that corner (VDEC_CAP_SCALE in the configuration), written into
# the SPEF's C_UNIT. Read unscaled at every corner, the slow view of the
# partition of d65491e was up to 0.34 ns early in its arcs and checks.
IDWT_CAP_SCALE = slow 1.12 fast 0.88 typ 1.0
# Redone when the source database is newer than the views' mark.
IDWT_VIEWS_MARK = $(IDWT_RESULTS)/$(IDWT_VIEWS).done
idwt-abstract:
	if [ ! -f $(IDWT_VIEWS_MARK) ] || [ $(IDWT_RESULTS)/$(IDWT_VIEW_SOURCE).odb -nt $(IDWT_VIEWS_MARK) ]; then \
	  rm -f $(IDWT_VIEWS_MARK); \
	  cp $(IDWT_RESULTS)/$(IDWT_VIEW_SOURCE).odb $(IDWT_RESULTS)/$(IDWT_VIEWS).odb || exit 1; \
	  grep -v '^set_driving_cell' $(IDWT_RESULTS)/$(IDWT_VIEW_SOURCE).sdc > $(IDWT_RESULTS)/$(IDWT_VIEWS).sdc || exit 1; \
	  rm -f $(IDWT_RESULTS)/$(IDWT_VIEWS).spef; \
	  spef=$(IDWT_RESULTS)/$(IDWT_VIEW_SOURCE).spef; \
	  if [ -f $$spef ] && ! grep -q '^\*C_UNIT 1 PF$$' $$spef; then echo "idwt-abstract: no '*C_UNIT 1 PF' line in $$spef"; exit 1; fi; \
	  set -- $(IDWT_CAP_SCALE); \
	  while [ $$# -gt 0 ]; do \
	    corner=$$1; scale=$$2; shift 2; \
	    if [ -f $$spef ]; then \
	      sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $$spef > $(IDWT_RESULTS)/$(IDWT_VIEWS).spef || exit 1; fi; \
	    $(call orfs_at,vdec_idwt,$(IDWT_FOLDER)) ABSTRACT_SOURCE=$(IDWT_VIEWS) CORNERS=$$corner do-generate_abstract || exit 1; \
	    sed -i "1s/^library (vdec_idwt)/library (vdec_idwt_$$corner)/" $(IDWT_RESULTS)/vdec_idwt_$$corner.lib; \
	  done; \
	  touch $(IDWT_VIEWS_MARK); \
	fi

# The partition's clock insertion delay to its port registers, the figure
# that the top aims its clock pin at (PARTITION_CLOCK_LEAD in the top's
# configuration). Written to the results folder as clock_lead.txt.
IDWT_LEAD_STAGE ?= 6_final
idwt-clock-lead:
	$(call orfs_at,vdec_idwt,$(IDWT_FOLDER)) LEAD_STAGE=$(IDWT_LEAD_STAGE) \
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/clock_lead.tcl RUN_LOG_NAME_STEM=clock_lead_$(IDWT_LEAD_STAGE)

# Hand-off views of a stepping's final database, written into a folder of
# their own beside its results so that the flow's views stay as they are.
# The B stepping's databases are the ECO's (vdec_top_b on the partition of
# vdec_idwt_b). HANDOFF_LEVEL=vdec_idwt with HANDOFF_RESULTS runs the same
# steps on a partition database.
STEPPING ?= A
ifeq ($(filter A B,$(STEPPING)),)
$(error STEPPING is A or B, not '$(STEPPING)')
endif
stepping_suffix = $(if $(filter B,$(STEPPING)),_b)
HANDOFF_LEVEL ?= vdec_top
HANDOFF_RESULTS ?= $(FLOW_WORK)/$(HANDOFF_LEVEL)$(stepping_suffix)/results
HANDOFF_IDWT ?= $(FLOW_WORK)/vdec_idwt$(stepping_suffix)/results
HANDOFF_VIEWS ?= $(patsubst %/,%,$(dir $(HANDOFF_RESULTS)))/handoff
handoff_orfs = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(HANDOFF_LEVEL)/config.mk NUM_CORES=$(FLOW_CORES) \
  IDWT_DIR=$(HANDOFF_IDWT) WORK_HOME=$(HANDOFF_VIEWS) RESULTS_DIR=$(HANDOFF_VIEWS) LOG_DIR=$(HANDOFF_VIEWS)/logs \
  REPORTS_DIR=$(HANDOFF_VIEWS)/reports OBJECTS_DIR=$(HANDOFF_VIEWS)/objects
# A step is redone when the final database is newer than its mark
handoff_stale = [ ! -f $(HANDOFF_VIEWS)/$(1).done ] || [ $(HANDOFF_RESULTS)/6_final.odb -nt $(HANDOFF_VIEWS)/$(1).done ]

# Extraction with the platform's rules, then a copy per corner at
# sign-off's capacitance scale (flow/scripts/handoff_spef.tcl)
top-spef:
	[ -f $(HANDOFF_RESULTS)/6_final.odb ] || { echo "top-spef: no final database in $(HANDOFF_RESULTS)"; exit 1; }
	if $(call handoff_stale,spef); then \
	  rm -f $(HANDOFF_VIEWS)/spef.done; mkdir -p $(HANDOFF_VIEWS); \
	  ln -sfn $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_VIEWS)/6_handoff.odb; \
	  $(handoff_orfs) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/handoff_spef.tcl RUN_LOG_NAME_STEM=handoff_spef || exit 1; \
	  touch $(HANDOFF_VIEWS)/spef.done; \
	fi

# Abstract and timing models, one corner per session as for the partition's
# views, each named after its corner and read with its own corner's SPEF.
# The partition's views above are scaled the same way.
# On the partition's final database of d65491e the scaled slow model came
# out up to 0.34 ns later in its arcs and constraints (clk to
# hl_wb_wdata[24], setup of scan_en).
top-abstract: top-spef
	if $(call handoff_stale,abstract); then \
	  rm -f $(HANDOFF_VIEWS)/abstract.done; \
	  grep -v '^set_driving_cell' $(HANDOFF_RESULTS)/6_final.sdc > $(HANDOFF_VIEWS)/6_handoff.sdc || exit 1; \
	  for corner in slow fast typ; do \
	    ln -sfn $(HANDOFF_LEVEL)_$$corner.spef $(HANDOFF_VIEWS)/6_handoff.spef; \
	    $(handoff_orfs) ABSTRACT_SOURCE=6_handoff CORNERS=$$corner do-generate_abstract || exit 1; \
	    mv $(HANDOFF_VIEWS)/logs/generate_abstract.log $(HANDOFF_VIEWS)/logs/generate_abstract_$$corner.log; \
	    sed -i "1s/^library ($(HANDOFF_LEVEL))/library ($(HANDOFF_LEVEL)_$$corner)/" $(HANDOFF_VIEWS)/$(HANDOFF_LEVEL)_$$corner.lib; \
	    head -1 $(HANDOFF_VIEWS)/$(HANDOFF_LEVEL)_$$corner.lib | grep -q "^library ($(HANDOFF_LEVEL)_$$corner)" \
	      || { echo "top-abstract: $(HANDOFF_LEVEL)_$$corner.lib does not open with its own library name"; exit 1; }; \
	  done; \
	  rm -f $(HANDOFF_VIEWS)/6_handoff.spef; \
	  touch $(HANDOFF_VIEWS)/abstract.done; \
	fi

top-synth:
	$(call orfs,vdec_top) synth

top-place:
	$(call orfs,vdec_top) 3_4_place_resized

top-repair:
	$(call orfs,vdec_top) 3_6_place_repair_timing

# The tree with the macro branches and the AXI clock balanced, then the
# budgets and repair
top-tree:
	$(call orfs,vdec_top) cts

top-grt:
	$(call orfs,vdec_top) grt

# Global route of the placed top without the tree, where floorplans are judged
# PROBE_TAG names a probe's reports and log, PROBE_CLEAR moves the cells
# out of a box first, PROBE_BOX sums the overflow inside a box
# (flow/scripts/grt_probe.tcl)
PROBE_TAG ?=
PROBE_CLEAR ?=
PROBE_BOX ?=
top-grt-probe:
	$(call orfs,vdec_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/grt_probe.tcl \
	  VDEC_PROBE_TAG="$(PROBE_TAG)" VDEC_CORNER_CLEAR="$(PROBE_CLEAR)" VDEC_PROBE_BOX="$(PROBE_BOX)" \
	  RUN_LOG_NAME_STEM=grt_probe$(if $(PROBE_TAG),_$(PROBE_TAG))

# Setup repair at the top's global route takes every failing endpoint
# (TOP_GRT_TNS percent): with a tenth (31 of 316 on the top of f2ad133) the
# routed top missed by 0.443 ns on endpoints outside that tenth.
TOP_GRT_TNS ?= 100
top-route:
	$(call orfs,vdec_top) TNS_END_PERCENT=$(TOP_GRT_TNS) route

# The top's route stops after DETAILED_ROUTE_END_ITERATION passes and goes
# on from its own database (flow/scripts/route_continue.tcl) in rounds of
# TOP_CONTINUE_ROUNDS passes, each from the last one's database, then the
# fillers go in again. The rounds are those the database of record took
# (top screened route run record): the router's passes depend on where a
# round starts, so one round of 110 would not give the same wires. Redone
# when the router's database is newer than the mark; the rounds up to the
# last one whose mark is newer than the database are not run again, so that
# a call cut off between rounds goes on after the last round that ended.
TOP_CONTINUE_ROUNDS ?= 20 30 60
# Then the partition's repair-and-route loop for antennas
# (flow/scripts/eco_antennas.tcl) on the router's database before the
# fillers, which writes 5_route.odb with the fillers put back. The top's
# route now ends clean, so each round's route has only the repaired nets
# to take; the top of 132a6c0 had 514 antenna nets without it (top channel
# nets run record). On the top of f2ad133 the loop's first repair stopped
# the tool (signal 11 in RepairAntennas::setDiodeLoc, 129 nets), and the
# flow then goes on with the router's database, whose antenna nets the
# sign-off check lists (make signoff of both steppings run record). The
# router violations that the loop's route leaves are cleared after it
# (clear, above).
TOP_ANTENNA_ROUNDS ?= 3
top-route-continue: top-route
	R=$(FLOW_WORK)/vdec_top/results; \
	if [ ! -f $$R/route_continue.done ] || [ $$R/5_2_route.odb -nt $$R/route_continue.done ]; then \
	  rm -f $$R/route_continue.done; round=0; last=0; \
	  for passes in $(TOP_CONTINUE_ROUNDS); do \
	    last=$$((last + 1)); mark=$$R/route_continue_$$last.done; \
	    if [ -f $$mark ] && [ ! $$R/5_2_route.odb -nt $$mark ]; then round=$$last; fi; \
	  done; \
	  done_rounds=$$round; round=0; \
	  for passes in $(TOP_CONTINUE_ROUNDS); do \
	    round=$$((round + 1)); mark=$$R/route_continue_$$round.done; \
	    if [ $$round -le $$done_rounds ]; then continue; fi; \
	    $(call orfs,vdec_top) VDEC_ROUTE_CONTINUE_ITERATIONS=$$passes \
	      run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/route_continue.tcl RUN_LOG_NAME_STEM=5_2_route_continue_$$passes || exit 1; \
	    mv $$R/5_2_route_continued.odb $$R/5_2_route.odb; \
	    touch $$mark; \
	  done; \
	  $(call orfs,vdec_top) do-5_3_fillcell do-5_route do-5_route.sdc || exit 1; \
	  $(call orfs,vdec_top) VDEC_ECO_ANTENNA_IN=5_2_route.odb VDEC_ECO_ANTENNA_ROUNDS=$(TOP_ANTENNA_ROUNDS) \
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_antennas.tcl RUN_LOG_NAME_STEM=5_5_antennas \
	    && { $(call clear,vdec_top,vdec_top); } \
	    || echo "top-route-continue: the antenna loop stopped (logs/5_5_antennas.log), so 5_route.odb stays the router's with the fillers"; \
	  touch $$R/route_continue.done; \
	fi

# The top's ECO on the continued route (flow/scripts/eco.tcl): transition,
# capacitance, setup and hold repaired on the extracted database and
# repeaters on long tree nets, then TOP_ECO_CONTINUE_ITERATIONS more passes
# from the ECO's router database with the fillers put in, written as
# 5_route.odb. It is not part of the final stage: neither of its routes
# ended within a session at the top (every wire again: 102,824 violations
# after the first pass; kept wires: 372,343 by 30% of it; top ECO run
# record). Redone when the fill stage's database is newer than the mark.
TOP_ECO_CONTINUE_ITERATIONS ?= 30
top-eco: top-route-continue
	R=$(FLOW_WORK)/vdec_top/results; \
	if [ ! -f $$R/eco.done ] || [ $$R/5_3_fillcell.odb -nt $$R/eco.done ]; then \
	  rm -f $$R/eco.done; \
	  $(call orfs,vdec_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco || exit 1; \
	  $(call orfs,vdec_top) VDEC_ROUTE_CONTINUE_ITERATIONS=$(TOP_ECO_CONTINUE_ITERATIONS) \
	    VDEC_ROUTE_CONTINUE_IN=5_4_eco_drt.odb VDEC_ROUTE_CONTINUE_OUT=5_route.odb VDEC_ROUTE_CONTINUE_FILL=1 \
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/route_continue.tcl RUN_LOG_NAME_STEM=5_4_eco_continue || exit 1; \
	  touch $$R/eco.done; \
	fi

# After the route, three steps on the routed top, each redone when the one
# before it is newer than its mark: the hold fallback's delay cells taken to
# the pins they feed (flow/scripts/hold_fb_move.tcl), the partition's LEF as
# its results now hold it put in, with the fillers out
# (flow/scripts/partition_lef.py), then a new router session that repairs
# what the partition's obstructions meet and puts the fillers back
# (flow/scripts/route_continue.tcl, CLEAR_PASSES passes at most), which
# writes 5_route.odb for the final stage. No antenna loop follows: on the
# top of record its three rounds took the move's 9 antenna nets to 1 and
# left 32 router violations, 14 of which a clearing session kept through
# 13 passes (post-route run record).
# With TOP_CORNER = 1 two more steps follow, where the router's session left
# violations (flow/scripts/corner_reroute.tcl): the standard cells in
# TOP_CORNER_CLEAR, at the partition's north-west corner, are moved out of
# it and their nets and those with a violation in TOP_CORNER_BOX or a guide
# through it are routed again, then the nets that the corner's route
# still names are routed again alone. They are off: on the rebuilt top with
# the block diodes they took the session's 156 violations at the corner to
# 2 and then 0, but the first step's incremental global route sent nets
# that had run round the corner on detours of 4 to 5 mm (180 um before),
# and sign-off's setup on its layout went from -0.594 ns to -9.910 ns, with
# 314 slew pins (rebuilt top final run record). Routing the nets again without moving the cells had ended
# at 263 violations.
TOP_CORNER ?= 0
TOP_NAMED_BOX ?= 0 0 3300 2200
TOP_CORNER_BOX ?= 1950 1415 2000 1505
TOP_CORNER_CLEAR ?= 1940 1455 1995 1520
TOP_CORNER_PASSES ?= 10
top-post-route: top-route-continue
	R=$(FLOW_WORK)/vdec_top/results; \
	if [ ! -f $$R/hold_move.done ] || [ $$R/route_continue.done -nt $$R/hold_move.done ]; then \
	  rm -f $$R/hold_move.done; \
	  $(call orfs,vdec_top) VDEC_HOLD_MOVE_IN=5_route.odb VDEC_HOLD_MOVE_OUT=5_route_hold_move.odb \
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/hold_fb_move.tcl RUN_LOG_NAME_STEM=5_6_hold_move || exit 1; \
	  touch $$R/hold_move.done; \
	fi; \
	if [ ! -f $$R/partition_lef.done ] || [ $$R/hold_move.done -nt $$R/partition_lef.done ] \
	  || [ $(IDWT_RESULTS)/vdec_idwt.lef -nt $$R/partition_lef.done ]; then \
	  rm -f $$R/partition_lef.done; \
	  $(call orfs,vdec_top) VDEC_PARTITION_LEF_IN=5_route_hold_move.odb VDEC_PARTITION_LEF_OUT=5_route_partition.odb \
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/partition_lef.py RUN_LOG_NAME_STEM=5_6_partition_lef || exit 1; \
	  touch $$R/partition_lef.done; \
	fi; \
	if [ ! -f $$R/post_route.done ] || [ $$R/partition_lef.done -nt $$R/post_route.done ]; then \
	  rm -f $$R/post_route.done; \
	  $(call orfs,vdec_top) VDEC_ROUTE_CONTINUE_ITERATIONS=$(CLEAR_PASSES) VDEC_ROUTE_CONTINUE_IN=5_route_partition.odb \
	    VDEC_ROUTE_CONTINUE_OUT=5_route.odb VDEC_ROUTE_CONTINUE_FILL=1 \
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/route_continue.tcl RUN_LOG_NAME_STEM=5_6_post_route || exit 1; \
	  touch $$R/post_route.done; \
	fi; \
	if [ "$(TOP_CORNER)" = 1 ] && { [ ! -f $$R/corner.done ] || [ $$R/post_route.done -nt $$R/corner.done ]; }; then \
	  rm -f $$R/corner.done $(FLOW_WORK)/vdec_top/reports/5_corner_drc.rpt; \
	  if grep -q '^violation type' $(FLOW_WORK)/vdec_top/reports/5_route_drc_continue.rpt; then \
	    $(call orfs,vdec_top) VDEC_CORNER_IN=5_route.odb VDEC_CORNER_OUT=5_route_corner.odb \
	      VDEC_CORNER_BOX="$(TOP_CORNER_BOX)" VDEC_CORNER_CLEAR="$(TOP_CORNER_CLEAR)" \
	      VDEC_CORNER_DRC=$(FLOW_WORK)/vdec_top/reports/5_route_drc_continue.rpt VDEC_CORNER_ITERATIONS=$(TOP_CORNER_PASSES) \
	      run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/corner_reroute.tcl RUN_LOG_NAME_STEM=5_7_corner || exit 1; \
	    mv $$R/5_route_corner.odb $$R/5_route.odb; \
	  fi; \
	  touch $$R/corner.done; \
	fi; \
	if [ "$(TOP_CORNER)" = 1 ] && { [ ! -f $$R/named.done ] || [ $$R/corner.done -nt $$R/named.done ]; }; then \
	  rm -f $$R/named.done; \
	  if [ -f $(FLOW_WORK)/vdec_top/reports/5_corner_drc.rpt ] \
	    && grep -q '^violation type' $(FLOW_WORK)/vdec_top/reports/5_corner_drc.rpt; then \
	    $(call orfs,vdec_top) VDEC_CORNER_IN=5_route.odb VDEC_CORNER_OUT=5_route_named.odb \
	      VDEC_CORNER_BOX="$(TOP_NAMED_BOX)" VDEC_CORNER_GUIDES=0 VDEC_CORNER_REPORT=5_named_drc.rpt \
	      VDEC_CORNER_DRC=$(FLOW_WORK)/vdec_top/reports/5_corner_drc.rpt VDEC_CORNER_ITERATIONS=$(TOP_CORNER_PASSES) \
	      run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/corner_reroute.tcl RUN_LOG_NAME_STEM=5_8_named || exit 1; \
	    mv $$R/5_route_named.odb $$R/5_route.odb; \
	  fi; \
	  touch $$R/named.done; \
	fi

top-final: top-post-route
	$(call final,vdec_top)

# The viewer leaves out cells smaller than a few pixels, so the top needs the wider picture
TOP_REPORT_STAGE ?= 3_6_place_repair_timing
top-report:
	$(call report,vdec_top,$(TOP_REPORT_STAGE)) REPORT_WIDTH=960

# A picture of one area of a stage (flow/scripts/report_area.tcl), with the
# router's violations that the database holds:
# make area-picture-vdec_top AREA_STAGE=6_final AREA_BOX="1930 1430 2030 1530"
AREA_STAGE ?= 6_final
area-picture-%:
	$(call orfs,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_area.tcl AREA_STAGE=$(AREA_STAGE) \
	  AREA_BOX="$(AREA_BOX)" AREA_IMAGE=$(FLOW_WORK)/$*/reports/area_$(AREA_STAGE).png \
	  OPENROAD_CMD="openroad -gui -exit -no_init -threads $(FLOW_CORES)" QT_QPA_PLATFORM=offscreen \
	  RUN_LOG_NAME_STEM=area_$(AREA_STAGE)

# Worst paths of a stage: make -f flow/flow.mk paths-vdec_top PATHS_STAGE=3_5_place_dp
PATHS_STAGE ?= 3_5_place_dp
paths-%:
	$(call orfs,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/report_paths.tcl REPORT_STAGE=$(PATHS_STAGE) \
	  RUN_LOG_NAME_STEM=paths_$(PATHS_STAGE)

# B stepping: the hold and transition ECO (flow/scripts/eco.tcl with the B
# constraints on top of A's) on A's final database of each level, in a work
# folder of its own; A's folders are only read. Setup is repaired as well,
# unchanged cells stay locked while the new ones are legalized, and the
# tree gets no repeaters, since B keeps A's clock tree. The top's
# ECO runs on the B partition's views, with the B partition's LEF put into
# A's top first (flow/scripts/partition_lef.py), since the partition's ECO
# can move its obstructions' edge. Redone when A's final database is
# newer than the mark.
#
# The route is B_REROUTE's. With changed, unchanged cells stay locked and
# only the changed nets, and those of the cells within B_NEIGHBOURS um of a
# new or moved cell, are routed again; with guides every wire is routed
# again along the incremental global route's guides. On the partition of
# d65491e (758 new or resized cells) the changed route stood at 326
# violations, mostly Metal2 shorts, after 13 passes, as the route of the
# changed nets alone had stood at 161 (changed-nets ECO run record), so B's
# partition routes every wire. On the top after its post-route stage
# (1,150 cells new or resized) the changed route stood at 62,867 violations
# after its first pass with the 1 um neighbours (post-route and B run
# record); without them it went from 40,919 to 1,162 in eleven passes,
# nearly all Metal2 shorts at kept wires, and each round that routed the
# named kept nets again began near 16,400 and came back to about 1,170.
# Every wire along the guides went from 57,914 to 450 in ten passes, the
# course of A's own route, so the top routes every wire too (shift
# constraints and B top run record).
B_REROUTE ?= guides
B_NEIGHBOURS ?= 1
# B repairs transition to its own 0.8 ns limit with a small margin for the
# changed routes, not to A's flow target a third inside it
B_SLEW_MARGIN ?= 5
# Each step of B's ECO leaves a mark in its results folder, so that a run
# stopped part way goes on from the last database written: the ECO and its
# route (eco_route.done), then the router's continuation in chunks of
# $(3) passes, each written to 5_4_eco_continue_N.odb (eco_continue_N.done),
# until a chunk ends with no violation or $(4) chunks have run, then the
# antenna loop, the clearing session and the final stage (eco.done). All is
# redone when A's final database is newer than the ECO's mark.
b_eco = A=$(FLOW_WORK)/$(1)/results; B=$(FLOW_WORK)/$(1)_b/results; \
	if [ ! -f $$B/eco.done ] || [ $$A/6_final.odb -nt $$B/eco.done ]; then \
	  if [ ! -f $$B/eco_route.done ] || [ $$A/6_final.odb -nt $$B/eco_route.done ]; then \
	    rm -rf $(FLOW_WORK)/$(1)_b; mkdir -p $$B || exit 1; \
	    cp $$A/6_final.odb $$B/5_b_start.odb && cp $$A/6_final.sdc $$B/5_route.sdc && cp $$A/6_final.sdc $$B/5_1_grt.sdc && \
	    cp $$A/clock_period.txt $$B/ || exit 1; \
	    if [ -f $$A/scan_chains.txt ]; then cp $$A/scan_chains.txt $$B/; fi; \
	    if [ "$(1)" = vdec_top ]; then \
	      $(call orfs_at,$(1),$(1)_b) $(2) VDEC_PARTITION_LEF_IN=5_b_start.odb VDEC_PARTITION_LEF_OUT=5_b_start.odb \
	        run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/partition_lef.py RUN_LOG_NAME_STEM=5_b_partition_lef || exit 1; \
	    fi; \
	    $(call orfs_at,$(1),$(1)_b) $(2) VDEC_ECO_IN=5_b_start.odb VDEC_ECO_REROUTE=$(or $(B_REROUTE_$(1)),$(B_REROUTE)) VDEC_ECO_LOCK=1 SLEW_MARGIN=$(B_SLEW_MARGIN) \
	      VDEC_ECO_NEIGHBOURS=$(B_NEIGHBOURS) VDEC_ECO_CLOCK_REPEATERS= VDEC_ECO_ANTENNAS=0 VDEC_SDC_EXTRA=$(FLOW_ROOT)/sdc/$(1)_b.sdc \
	      run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco || exit 1; \
	    touch $$B/eco_route.done; \
	  fi; \
	  route_db=5_4_eco_drt.odb; \
	  if [ -n "$(3)" ]; then \
	    for chunk in $$(seq 1 $(4)); do \
	      if [ ! -f $$B/eco_continue_$$chunk.done ]; then \
	        $(call orfs_at,$(1),$(1)_b) $(2) VDEC_ROUTE_CONTINUE_ITERATIONS=$(3) VDEC_ROUTE_CONTINUE_IN=$$route_db \
	          VDEC_ROUTE_CONTINUE_OUT=5_4_eco_continue_$$chunk.odb run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/route_continue.tcl \
	          RUN_LOG_NAME_STEM=5_4_eco_continue_$$chunk || exit 1; \
	        cp $(FLOW_WORK)/$(1)_b/reports/5_route_drc_continue.rpt $(FLOW_WORK)/$(1)_b/reports/5_route_drc_continue_$$chunk.rpt || exit 1; \
	        touch $$B/eco_continue_$$chunk.done; \
	      fi; \
	      route_db=5_4_eco_continue_$$chunk.odb; \
	      grep -q '^violation type' $(FLOW_WORK)/$(1)_b/reports/5_route_drc_continue_$$chunk.rpt || break; \
	    done; \
	  fi; \
	  $(call orfs_at,$(1),$(1)_b) $(2) VDEC_ECO_ANTENNA_IN=$$route_db \
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_antennas.tcl RUN_LOG_NAME_STEM=5_5_eco_antennas \
	    || { echo "b_eco: the antenna loop stopped (logs/5_5_eco_antennas.log)"; exit 1; }; \
	  $(call clear,$(1),$(1)_b,$(2)); \
	  $(call orfs_at,$(1),$(1)_b) $(2) do-finish do-gds || exit 1; \
	  touch $$B/eco.done; \
	fi

.PHONY: idwt-b top-b
idwt-b:
	$(call b_eco,vdec_idwt,)
	$(MAKE) idwt-abstract IDWT_FOLDER=vdec_idwt_b

# The top's ECO route goes on from its own database
# (flow/scripts/route_continue.tcl) in up to B_TOP_CONTINUE_CHUNKS chunks of
# B_TOP_CONTINUE_PASSES passes, since its ten passes left 183 violations on
# the top of f2ad133 and 262 on the top of record, where A's own route had
# needed nineteen passes. A chunk is ten passes: each session starts the
# router's schedule of passes afresh, and A's own continuation cleared its
# last 40 violations only in its sixth to eighth passes, where chunks of
# five held B's top at 265 through their first three passes.
B_TOP_CONTINUE_PASSES ?= 10
B_TOP_CONTINUE_CHUNKS ?= 2
top-b:
	$(call b_eco,vdec_top,IDWT_DIR=$(FLOW_WORK)/vdec_idwt_b/results,$(B_TOP_CONTINUE_PASSES),$(B_TOP_CONTINUE_CHUNKS))

flow-clean:
	rm -rf $(FLOW_WORK)/vdec_idwt $(FLOW_WORK)/vdec_top $(FLOW_WORK)/vdec_idwt_b $(FLOW_WORK)/vdec_top_b

# Floorplan and scan targets on the placed databases
# Each level is checked at its own stage unless a stage is named
check_stage_vdec_idwt = 3_4_place_resized
check_stage_vdec_top = 3_3_place_gp
check = $(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl CHECK_STAGE=$(or $(2),$(check_stage_$(1))) \
  RUN_LOG_NAME_STEM=check$(3)

floorplan-check:
	$(call check,vdec_idwt,3_4_place_resized)
	$(call check,vdec_top,3_3_place_gp)

# The same check on a deliberately spoilt copy must fail, and on each of
# the three faults put in
check_bad_log = $(FLOW_WORK)/vdec_idwt/logs/check_bad.log
floorplan-check-bad:
	if $(call check,vdec_idwt,3_4_place_resized,_bad) CHECK_BREAK=1; then echo "check passed a spoilt database"; exit 1; fi
	if grep -q '^FAIL .* is R180, ' $(check_bad_log) && grep -q '^FAIL pin .* is not on the ' $(check_bad_log) && \
	  grep -q -E '^FAIL (chain .* does not reach|.* scan flops are on no chain)' $(check_bad_log); then \
	  echo "check failed the spoilt database on the macro, the pin and the chain, as it should"; \
	else echo "check failed the spoilt database, but not on all three faults"; exit 1; fi

# Cells, flops and area by unit from both levels' synthesis, for the
# specification's size table
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
unit-table:
	python3 $(FLOW_ROOT)/flow/scripts/unit_table.py \
	  $(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,--lef $(SRAM_LEF)/$(m).lef) \
	  --lef $(IDWT_RESULTS)/vdec_idwt.lef --lib $(IDWT_RESULTS)/vdec_idwt_slow.lib \
	  vdec_top $(FLOW_WORK)/vdec_top/reports/synth_stat.txt vdec_idwt $(FLOW_WORK)/vdec_idwt/reports/synth_stat.txt
