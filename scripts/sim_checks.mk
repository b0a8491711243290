# Scan shift, reset X and full-height workload simulations, included by the root Makefile
SIM_CHECKS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
ROOT ?= $(abspath $(dir $(SIM_CHECKS_MK))/..)
SIM_WORK ?= $(ROOT)/build/sim_checks
SIM_SCRIPTS := $(ROOT)/scripts

.PHONY: scan-shift scan-shift-idwt scan-shift-top scan-shift-bad reset-x reset-x-bad workload-full workload-lanes

# Scan shift inputs. A netlist given as SCAN_*_NETLIST is used instead of
# writing one from the database.
SCAN_TOP_ODB ?= $(ROOT)/build/flow/vdec_top/results/6_final.odb
SCAN_IDWT_ODB ?= $(ROOT)/build/flow/vdec_idwt/results/6_final.odb
SCAN_TOP_NETLIST ?=
SCAN_IDWT_NETLIST ?=
SCAN_TOP_CHAINS ?= $(ROOT)/build/flow/vdec_top/results/scan_chains.txt
SCAN_IDWT_CHAINS ?= $(ROOT)/build/flow/vdec_idwt/results/scan_chains.txt
SCAN_TIMEOUT ?= 900

# The top runs with the partition's netlist inside (partition) or with shift
# registers of the partition's chain lengths in its place (standin). The
# stand-in takes its pins from the top's database.
SCAN_TOP_MODE ?= partition
SCAN_STANDIN_CHAINS ?= $(SCAN_IDWT_CHAINS)

scan_level = LABEL=$(1) WORK=$(SIM_WORK)/scan/$(1) TIMEOUT=$(SCAN_TIMEOUT) \
  bash $(SIM_SCRIPTS)/scan_shift/run_level.sh

# Both levels at once, two Icarus processes
scan-shift:
	$(MAKE) -f $(SIM_CHECKS_MK) -j2 --no-print-directory ROOT=$(ROOT) scan-shift-idwt scan-shift-top

scan-shift-idwt:
	mkdir -p $(SIM_WORK)
	TOP=vdec_idwt CHAINS=$(SCAN_IDWT_CHAINS) ODB=$(SCAN_IDWT_ODB) NETLIST=$(SCAN_IDWT_NETLIST) \
	  $(call scan_level,idwt) > $(SIM_WORK)/scan_idwt.log 2>&1; status=$$?; cat $(SIM_WORK)/scan_idwt.log; exit $$status

scan_top_standin = STANDIN=vdec_idwt STANDIN_CHAINS=$(SCAN_STANDIN_CHAINS)
scan_top_partition = INNER_ODB=$(SCAN_IDWT_ODB) INNER_NETLIST=$(SCAN_IDWT_NETLIST)

scan-shift-top:
	case "$(SCAN_TOP_MODE)" in partition|standin) ;; *) echo "SCAN_TOP_MODE is partition or standin"; exit 1;; esac
	mkdir -p $(SIM_WORK)
	TOP=vdec_top CHAINS=$(SCAN_TOP_CHAINS) ODB=$(SCAN_TOP_ODB) NETLIST=$(SCAN_TOP_NETLIST) $(scan_top_$(SCAN_TOP_MODE)) \
	  $(call scan_level,top) > $(SIM_WORK)/scan_top.log 2>&1; status=$$?; cat $(SIM_WORK)/scan_top.log; exit $$status

# The partition with one scan flop's SCD moved to another flop's Q must fail
scan-shift-bad:
	mkdir -p $(SIM_WORK)
	TOP=vdec_idwt CHAINS=$(SCAN_IDWT_CHAINS) ODB=$(SCAN_IDWT_ODB) NETLIST=$(SCAN_IDWT_NETLIST) BREAK=1 \
	  $(call scan_level,idwt_bad) > $(SIM_WORK)/scan_bad.log 2>&1; status=$$?; cat $(SIM_WORK)/scan_bad.log; \
	if [ $$status = 0 ]; then echo "scan-shift-bad: the check passed a broken chain"; exit 1; fi; \
	if ! grep -q '^broken:' $(SIM_WORK)/scan_bad.log || ! grep -q '^SCAN FAIL idwt_bad: chain' $(SIM_WORK)/scan_bad.log; then \
	  echo "scan-shift-bad: the check failed, but not on a chain"; exit 1; fi; \
	echo "scan-shift-bad: the check failed on the broken netlist, as it should:"; \
	grep '^SCAN FAIL idwt_bad: chain' $(SIM_WORK)/scan_bad.log

# Reset X inputs
RESET_X_RTL ?= $(ROOT)/rtl
RESET_X_TIMEOUT ?= 300
RESET_X_BAD_FILE ?= vdec_regs.sv
RESET_X_BAD_REGISTER ?= s_axil_bvalid

reset_x = RTL=$(RESET_X_RTL) WORK=$(SIM_WORK)/$(1) TIMEOUT=$(RESET_X_TIMEOUT) bash $(SIM_SCRIPTS)/reset_x/run.sh

reset-x:
	mkdir -p $(SIM_WORK)
	$(call reset_x,reset_x) > $(SIM_WORK)/reset_x.log 2>&1; status=$$?; cat $(SIM_WORK)/reset_x.log; exit $$status

# The RTL copy with one control register's reset removed must fail
reset-x-bad:
	mkdir -p $(SIM_WORK)
	BAD_FILE=$(RESET_X_BAD_FILE) BAD_REGISTER=$(RESET_X_BAD_REGISTER) \
	  $(call reset_x,reset_x_bad) > $(SIM_WORK)/reset_x_bad.log 2>&1; status=$$?; cat $(SIM_WORK)/reset_x_bad.log; \
	if [ $$status = 0 ]; then echo "reset-x-bad: the check passed the RTL without the reset"; exit 1; fi; \
	if ! grep -q '^reset removed:' $(SIM_WORK)/reset_x_bad.log || ! grep -qE '^RESET-X FAIL (in reset|after release): ' $(SIM_WORK)/reset_x_bad.log; then \
	  echo "reset-x-bad: the check failed, but not on an unknown output"; exit 1; fi; \
	echo "reset-x-bad: the check failed without the reset of $(RESET_X_BAD_REGISTER), as it should:"; \
	grep -E '^RESET-X FAIL (in reset|after release): ' $(SIM_WORK)/reset_x_bad.log

# Workload run on a 1920 x 1080 picture, outside CI. The case is generated in
# the work folder, not under tests/cases, and the bench has its own build there.
WORKLOAD_WORK ?= $(ROOT)/build/workload_full
WORKLOAD_CASE ?= workload_1080
WORKLOAD_JOBS ?= 3

workload-full:
	WORK=$(WORKLOAD_WORK) CASE=$(WORKLOAD_CASE) JOBS=$(WORKLOAD_JOBS) PYTHON=$(PYTHON) \
	  bash $(SIM_SCRIPTS)/workload_full.sh

# The same run at each lane count, on both workload cases, for the
# specification's period and latency figures
WORKLOAD_LANES ?= 5 6 7 8
WORKLOAD_LANE_CASES ?= workload workload_1080
workload-lanes:
	for lanes in $(WORKLOAD_LANES); do \
	  for case in $(WORKLOAD_LANE_CASES); do \
	    WORK=$(WORKLOAD_WORK)_n$$lanes LANES=$$lanes CASE=$$case JOBS=$(WORKLOAD_JOBS) PYTHON=$(PYTHON) \
	      bash $(SIM_SCRIPTS)/workload_full.sh | sed "s/^/n$$lanes $$case: /" || exit 1; \
	  done; \
	done
