# vdec_top, with vdec_idwt as a hardened macro
VDEC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VDEC_RTL ?= $(VDEC_ROOT)/rtl
IDWT_DIR ?= $(VDEC_ROOT)/build/flow/vdec_idwt/results
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export DESIGN_NAME = vdec_top
export DESIGN_NICKNAME = vdec_top
export PLATFORM = ihp-sg13g2

# Sources, the partition's own RTL left out
export SYNTH_HDL_FRONTEND = slang
VDEC_TOP_FILES ?= $(VDEC_RTL)/vdec_pkg.sv \
  $(filter-out $(VDEC_RTL)/vdec_pkg.sv $(VDEC_RTL)/vdec_idwt% $(VDEC_RTL)/vdec_hlift% $(VDEC_RTL)/vdec_vlift%, \
    $(sort $(wildcard $(VDEC_RTL)/*.sv)))
export VERILOG_FILES = $(VDEC_TOP_FILES)
export SDC_FILE = $(VDEC_ROOT)/sdc/vdec_top.sdc
export VDEC_SDC = $(SDC_FILE)
# Read by the flow's repairs after VDEC_SDC (sdc/vdec_top.flow.sdc): shift
# mode's input hold budget, and no setup repair from the scan controls
export VDEC_FLOW_SDC_EXTRA = $(VDEC_ROOT)/sdc/vdec_top.flow.sdc


# Macros and corners
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) $(IDWT_DIR)/vdec_idwt.lef
export ADDITIONAL_LIBS = $(IDWT_DIR)/vdec_idwt_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(IDWT_DIR)/vdec_idwt_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(IDWT_DIR)/vdec_idwt_fast.lib
# The typical corner is read only for the hand-off's timing model
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) $(IDWT_DIR)/vdec_idwt_typ.lib
export LIB_FILES = $(SLOW_LIB_FILES)
# Sign-off extracts the slow corner with 12% more capacitance and the fast
# corner with 12% less, so the estimates and the ECO's extraction do too
export VDEC_CAP_SCALE = slow 1.12 fast 0.88 typ 1.0
export LAYER_PARASITICS_FILE = $(VDEC_ROOT)/flow/scripts/layer_rc.tcl
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds) $(IDWT_DIR)/6_final.gds
export LOAD_ADDITIONAL_FILES = 0

# Synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan: 1.5:1 core, sizes derived in the floorplan document
export DIE_AREA = 0 0 3218.88 2165.94
export CORE_AREA = 30.24 30.24 3188.64 2135.70
export MAKE_TRACKS = $(VDEC_ROOT)/flow/scripts/tracks.tcl
export FASTROUTE_TCL = $(VDEC_ROOT)/flow/scripts/fastroute.tcl
export FOOTPRINT_TCL = $(VDEC_ROOT)/flow/vdec_top/pins.tcl
# The pin stage places the pins again under the constraints kept in the database
export PLACE_PINS_ARGS = -min_distance 0.96
export POST_FLOORPLAN_TCL = $(VDEC_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(VDEC_ROOT)/flow/vdec_top/macros.tcl
# Width of the zone west of the precinct column (floorplan document)
export VDEC_WEST_ZONE = 850.0
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(VDEC_ROOT)/flow/scripts/cut_rows.tcl
export PDN_TCL = $(VDEC_ROOT)/flow/vdec_top/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
# Signals may use TopMetal1 at the top. No layer below it runs north-south
# over a macro or the partition, and the column and the partition's edge
# overflowed there (runs/2026-12-20_top_column_channels.rst).
export MAX_ROUTING_LAYER = TopMetal1

# Placement. Timing-driven at a density of 0.55, for wire length alone
# otherwise. Against the layout of record (0.62, timing-driven mode off),
# the global route after the tree left 111 overflows instead of 377, all of
# them at the west mouths of two bank channels, and setup after its repair
# read -0.143 ns (-0.130 ns); the north-east quarter took cells and the strip
# was no longer packed. The routability mode on top of it inflated the cells
# by 99% and spread them over the whole die: 474 overflows, 12% more wire
# and -0.780 ns (top placement modes run record). The timing-driven placement
# takes about 18 minutes at 3 threads.
# The bank channel fences hold their wrappers at about 59% of their rows
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
# The strip between the column and the partition is screened during global
# placement (flow/vdec_top/strip_screen.tcl); the screen goes before the
# chains are stitched
# A screen of 30% took the global route of the placed top (no tree) from
# 694 to 194 overflows, and its wire length from 8.95 to 8.90 m (top strip
# screen run record)
export VDEC_STRIP_SCREEN = 0.3
export PRE_GLOBAL_PLACE_TCL = $(VDEC_ROOT)/flow/vdec_top/strip_screen.tcl
export POST_GLOBAL_PLACE_TCL = $(VDEC_ROOT)/flow/vdec_top/post_global_place.tcl
# Buffers inside a channel fence join it before each legalization
export PRE_DETAIL_PLACE_TCL = $(VDEC_ROOT)/flow/scripts/fences.tcl
export SCAN_CHAINS = 16
export SCAN_BLOCKS = vdec_idwt $(IDWT_DIR)/scan_chains.txt

# Resize, with buffer trees on every net above 32 loads built from placement
# first, and the flops kept at their size (see pre_resize.tcl)
export PRE_RESIZE_TCL = $(VDEC_ROOT)/flow/vdec_top/pre_resize.tcl
export POST_RESIZE_TCL = $(VDEC_ROOT)/flow/vdec_top/post_resize.tcl

# The resizer puts some repeaters over the partition, up to 470 um from the
# nearest row, since the gap beside the column is all keep-out.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 600}
export VDEC_DPL_ARGS = $(DETAIL_PLACEMENT_ARGS)

# Setup repair without buffer removal, whose estimate walked the whole fanout
# cone of the tree buffers and held the first pass for over three minutes
export SKIP_BUFFER_REMOVAL = 1
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(VDEC_ROOT)/flow/vdec_top/pre_repair.tcl

# Routing resources around the SRAMs and the partition, as in the partition.
# Transition, capacitance, setup and hold are repaired on the global route's
# parasitics. The repair had been off while the global route left 5,237
# overflows (channel fences, before the strip screen), since every
# incremental route rerouted them; with the screen the route leaves 435, and
# the repair took setup from -2.523 to -0.308 ns on the worst tenth of the
# failing endpoints, met hold with 24 buffers and repaired 407 slew and
# capacitance nets in 50 minutes at 4 threads, where the route without it
# read -2.195 ns, hold -0.214 ns and 3,288 slew pins after extraction (top
# global-route repair run record). Antenna repair at global route stays off.
export PRE_GLOBAL_ROUTE_TCL = $(VDEC_ROOT)/flow/scripts/pre_grt.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 0
# Hold endpoints the repair leaves get delay cells in front of their own pin
# (flow/scripts/hold_fallback.tcl): on the second probe from synthesis the
# repair took its buffer back in every pass on one scan input, 0.304 ns short
# Antennas are repaired on the global route (flow/scripts/grt_antennas.tcl),
# ahead of the hold fallback
# (flow/vdec_top/post_grt.tcl). The flow's own repair there stays off, since
# its diodes could not be legalized (DPL-0036 on 97 of 391 diodes on the
# timing-driven placement), and so does the repair after the detailed route,
# which after three router passes (32,591 violations left) had stopped the
# same way and written nothing after 98 minutes (top compact tree run record).
export VDEC_ROOT_SCRIPTS = $(VDEC_ROOT)/flow/scripts
export POST_GLOBAL_ROUTE_TCL = $(VDEC_ROOT)/flow/vdec_top/post_grt.tcl
# Before the global route, a diode beside each signal input of every SRAM
# and of the partition, and beside each cell that the partition drives
# (flow/scripts/block_diodes.tcl): the partition's abstract has no antenna
# values, so check_antennas does not see the gates behind its pins, and the
# kit's stricter antenna deck judges those nets in the GDS (make
# antenna-strict). The clock pins are left out.
export VDEC_BLOCK_DIODES = 1
export VDEC_BLOCK_DIODE_DRIVERS = vdec_idwt
export VDEC_BLOCK_DIODE_CLOCKS = A_CLK B_CLK A_BIST_CLK B_BIST_CLK clk
export VDEC_BLOCK_DIODE_HALO = $(MACRO_PLACE_HALO)
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The top's detailed route ends after ten passes, since the flow writes the
# routed database only when the router ends and a full route did not end
# within a session (top full route run record: 3,326 violations after eight
# passes, 3.5 hours at 8 threads). What is left is listed by the checks.
export DETAILED_ROUTE_END_ITERATION = 10
# The ECO gives repeaters to tree nets that run more than 700 um to a
# cluster of loads (flow/scripts/clock_repeaters.tcl)
export VDEC_ECO_CLOCK_REPEATERS = 700

# Clock tree and repair
# The SRAM clock pins leave the clock net before the tree and hang on an
# early branch after it, 0.7 ns ahead of the registers at the slow corner.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(VDEC_ROOT)/flow/vdec_top/pre_cts.tcl
# Clock nets stay on every routing layer at the top. With them on Metal4
# and Metal5 alone (flow/scripts/pre_grt.tcl) the routed top of 0dfa11f had
# a level-8 tree net of 0.51 pF whose leaf took 0.90 ns of wire delay (no
# vertical Metal4 over the bank column), port skew 0.912 ns on
# u_bist/b_din[32], and hold -0.175 ns where the global route had met it
# (run record of the tree buffers, clock layers and own diodes).
export VDEC_CLOCK_LAYERS =
export VDEC_CLOCK_WIRE_LAYER =
# Tree buffers split and moved next to their loads after the tree
# (flow/scripts/clock_relocate.tcl): MIN_UM SPREAD_UM ROUNDS. One round,
# the leaves only: their parents moved too had left long unbuffered wires
# above them (up to 0.96 ns at the fast corner on the partition's global
# route, 871 hold endpoints).
export VDEC_CLOCK_RELOCATE = 150 250 1
export POST_CTS_TCL = $(VDEC_ROOT)/flow/vdec_top/post_cts.tcl
export MACRO_CLOCK_LEAD = 0.7
# The precinct banks take their inputs from the request flops beside their
# pins, and the macro's setup time is negative (-0.7 ns), so their branch can
# lead by the whole 0.85 to 1.0 ns of input hold. At 0.7 ns the top needed
# 3,225 hold buffers, most of them on the bank pins in the channels.
export COLUMN_CLOCK_LEAD = 1.2
# The partition's own tree takes 3.13 ns to its port registers' mean at the
# slow corner (make idwt-clock-lead on its global route), so its pin is
# clocked that much ahead.
export PARTITION_CLOCK_LEAD = 3.13
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.03
# Setup passes after the tree (flow/scripts/setup_passes.tcl). The buffering
# pass left 34 sg13g2_buf_1 rebuffer cells in chains, 15 of them in a row on
# the worst path; without them the estimate went from -2.05 to -1.82 ns
# (probe on the tree of the fenced floorplan, top placement timing run
# record), so they are taken back before the sizing pass.
export VDEC_SETUP_PASSES = buffering unchain sizing
# The ECO takes no buffers back: on the routed top of f2ad133 the unchain
# pass removed 60 rebuffer cells, and the incremental global route then
# found no segment at a merged net's pin (GRT-0703) and stopped the B ECO
export VDEC_ECO_SETUP_PASSES = sizing buffering sizing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Reports. The stock metrics took 2.5 minutes a stage, mostly in power
# activity, so top-report gives the figures instead.
export SKIP_REPORT_METRICS = 1

# Transition is repaired toward 0.8 ns, a third inside the constraints'
# 1.2 ns (SLEW_MARGIN, a flow setting; the limits stay as they are), so that
# the B stepping's 0.8 ns limit leaves its ECO only what routing moved. A's
# routed databases had 3,299 pins over 0.8 ns at this level (run record of the
# B limits' first look), more than 1,500 added cells could mend.
export SLEW_MARGIN = 33
# Capacitance is repaired toward 60% of each pin's limit. The macros' data
# outputs allow 64 fF, and on the top of 132a6c0 seven of them (the codestream
# FIFO's B_DOUT, three buffer macros' A_DOUT[0]) reached 68 to 105 fF once
# routed, where placement had estimated them within the limit.
export CAP_MARGIN = 40

# The antenna loop's repair stopped the tool on the top of f2ad133 (signal
# 11 in RepairAntennas::setDiodeLoc, twice, with 129 nets to repair), so at
# the top both steppings' loops place their diodes themselves
# (flow/scripts/own_diodes.tcl; a probe on that top's routed database: 150
# diodes, the router joined them in 6 minutes with no violation, 129 nets to
# 6 in one round). A's loop after the continued route names its own rounds
# and goes on without it when it stops.
export VDEC_ANTENNA_DIODES = own
export VDEC_ECO_ANTENNA_ROUNDS = 3
