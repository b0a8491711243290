# vdec_idwt, the hardened inverse wavelet partition
VDEC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VDEC_RTL ?= $(VDEC_ROOT)/rtl

export DESIGN_NAME = vdec_idwt
export DESIGN_NICKNAME = vdec_idwt
export PLATFORM = ihp-sg13g2

# Sources
export SYNTH_HDL_FRONTEND = slang
VDEC_IDWT_FILES ?= $(VDEC_RTL)/vdec_pkg.sv \
  $(sort $(wildcard $(VDEC_RTL)/vdec_idwt*.sv)) \
  $(sort $(wildcard $(VDEC_RTL)/vdec_hlift*.sv)) \
  $(sort $(wildcard $(VDEC_RTL)/vdec_vlift*.sv)) \
  $(VDEC_RTL)/vdec_sram_2p512x32.sv \
  $(VDEC_RTL)/vdec_clkgate.sv
export VERILOG_FILES = $(VDEC_IDWT_FILES)
export SDC_FILE = $(VDEC_ROOT)/sdc/vdec_idwt.sdc
export VDEC_SDC = $(SDC_FILE)

# Macros and corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
# Sign-off extracts the slow corner with 12% more capacitance and the fast
# corner with 12% less, so the estimates and the ECO's extraction do too
export VDEC_CAP_SCALE = slow 1.12 fast 0.88 typ 1.0
export LAYER_PARASITICS_FILE = $(VDEC_ROOT)/flow/scripts/layer_rc.tcl
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
export LOAD_ADDITIONAL_FILES = 0

# Synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan: outline from the floorplan document, with a routing corridor east
# of the row-store stack
export DIE_AREA = 0 0 1213.92 1451.52
export CORE_AREA = 10.08 11.34 1203.84 1436.40
export MAKE_TRACKS = $(VDEC_ROOT)/flow/scripts/tracks.tcl
export FASTROUTE_TCL = $(VDEC_ROOT)/flow/scripts/fastroute.tcl
export FOOTPRINT_TCL = $(VDEC_ROOT)/flow/vdec_idwt/pins.tcl
# The pin stage places the pins again under the constraints kept in the database
export PLACE_PINS_ARGS = -min_distance 0.96
export POST_FLOORPLAN_TCL = $(VDEC_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(VDEC_ROOT)/flow/vdec_idwt/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(VDEC_ROOT)/flow/scripts/cut_rows.tcl
export PDN_TCL = $(VDEC_ROOT)/flow/vdec_idwt/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement. Timing-driven global placement stalled in its first virtual
# repair (28,557 nets untouched), so cells are placed for wire length and
# repaired in the resize step.
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(VDEC_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = 4

# Routing resources around the row store, set just before the router since
# the floorplan stage has no macros in place yet. The router may finish with
# overflow at the channel mouths and leave it to detailed routing.
export PRE_GLOBAL_ROUTE_TCL = $(VDEC_ROOT)/flow/scripts/pre_grt.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# Repair on global-route parasitics. Setup was met after the tree on
# placement estimates, but the routed nets from the row store to the even
# lifts ran long round the stack (0.20 pF against 0.06 pF estimated), and
# extraction read -3.9 ns. The incremental routes after the repair had
# hung on the 70 um channels' overflow; the 100 um channels route with none.
export SKIP_INCREMENTAL_REPAIR = 0
# The detailed route ends after 30 passes, so that a route that does not
# close still writes its database for the ECO and the checks. The layout of
# record routed clean in seven; the rebuild on 100 um channels kept about
# 300 shorts after 22 passes of five to seven minutes each (make signoff run
# record). The ECO's route and its antenna loop take the same bound.
export DETAILED_ROUTE_END_ITERATION = 30
# Antennas are repaired after detailed routing only. The repair at global
# route ran its incremental routes for over 15 minutes around the channel
# mouths without ending.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Clock tree and repair
# The row store's clock pins leave the clock net before the tree and hang on
# an early branch after it, 0.65 ns ahead of the registers at the slow corner.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(VDEC_ROOT)/flow/scripts/macro_clock_detach.tcl
# Clock nets on every routing layer. On Metal4 and Metal5 alone
# (flow/scripts/pre_grt.tcl, flow/scripts/layer_rc.tcl) the moved leaves
# left 163 overflows and 8 shorts at a macro's pin edge.
export VDEC_CLOCK_LAYERS =
# The global route's rebuffer chains are taken out only when there are at
# least this many (flow/scripts/grt_unchain.tcl)
export VDEC_UNCHAIN_MIN = 20
export VDEC_CLOCK_WIRE_LAYER =
# Tree buffers split and moved next to their loads after the tree
# (flow/scripts/clock_relocate.tcl): MIN_UM SPREAD_UM ROUNDS. One round,
# the leaves only: their parents moved too had left long unbuffered wires
# above them (up to 0.96 ns at the fast corner on the partition's global
# route, 871 hold endpoints).
export VDEC_CLOCK_RELOCATE = 150 250 1
export POST_CTS_TCL = $(VDEC_ROOT)/flow/vdec_idwt/post_cts.tcl
export MACRO_CLOCK_LEAD = 0.65
export CTS_CLUSTER_SIZE = 8
# Left to itself the builder characterizes sg13g2_buf_16 alone, and the 58
# gated nets of 64 flops then took 2,079 of them (94,000 um2).
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.03
# Setup passes after the tree (flow/scripts/post_cts.tcl)
export VDEC_SETUP_PASSES = sizing buffering sizing
# Setup passes of the ECO on the routed database (flow/scripts/eco.tcl).
# The ECO takes no buffers back: in its incremental global route the
# unchain-tails pass removed 56 rebuffer cells and the route then found no
# segment at a merged net's pin (GRT-0703, the partition with its tree
# buffers by their loads), as the top's ECO had stopped on f2ad133.
export VDEC_ECO_SETUP_PASSES = sizing buffering sizing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ECO on the routed database (flow/scripts/eco.tcl), with antenna repair on
# its incremental global route (one net on the second route), then the
# repair-and-route loop after its detailed route in a session of its own
# (flow/scripts/eco_antennas.tcl), which took the 55 nets left to none. An
# earlier form of the ECO, which routed the whole level from a new global
# route, rerouted 932 nets in its antenna repair without ending after 45
# minutes (partition ECO run record).
export VDEC_ECO_ANTENNAS = 1

# Transition is repaired toward 0.8 ns, a third inside the constraints'
# 1.2 ns (SLEW_MARGIN, a flow setting; the limits stay as they are), so that
# the B stepping's 0.8 ns limit leaves its ECO only what routing moved. A's
# routed databases had 1,736 pins over 0.8 ns at this level (run record of the
# B limits' first look), more than 1,500 added cells could mend.
export SLEW_MARGIN = 33
