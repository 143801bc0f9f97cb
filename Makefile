# ============================================================================
# Makefile : Hamster-TXA build, checks and flow
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
SO_JOBS ?= 6

.PHONY: all check check-function check-subblock-place check-top-early check-fourstate lint cases

all: check

# ---------------------------------------------------------------- RTL lint
RTL_FILES   := rtl/txa_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
               $(sort $(wildcard rtl/subblock/*.sv)) $(sort $(wildcard rtl/top/*.sv))
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module txa_top \
	  $(KIT_VERILOG)/fakeram_256x128.v $(KIT_VERILOG)/fakeram_256x64.v $(KIT_VERILOG)/fakeram7_256x32.v \
	  $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(RTL_FILES)

# ---------------------------------------------------------------- model and cases
# tests/cases/ is written by the reference model and committed with it.
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# ---------------------------------------------------------------- bump feed points
# signoff/txa_top.power.toml is written from the top's floorplan and committed
power-sources: flow-top-floorplan
	POWER_DB=$(TOP_RESULTS)/2_floorplan.odb POWER_TOML=signoff/txa_top.power.toml \
	  openroad -exit -no_init -threads 1 scripts/power_sources.tcl

include flow/flow.mk
include scripts/check_placed.mk
include tests/fourstate/fourstate.mk
include tests/scan/scan.mk
include scripts/flat.mk
include scripts/handoff.mk

# ---------------------------------------------------------------- continuous integration
# Function at both levels, the partition through placement with its early
# sign-off and the project's placement checks, the top's early sign-off on
# its synthesized netlist, and the flat-timing verdict on made-up logs.
SUBBLOCK_RESULTS := build/flow/txa_subblock/results/asap7/txa_subblock/base
TOP_RESULTS      := build/flow/txa_top/results/asap7/txa_top/base

check: check-function check-fourstate check-subblock-place check-top-early flat-timing-verdict-test

check-function:
	$(SIGNOFF) run signoff/txa_top.toml --only lock,design,bench,coverage,mutants -j $(SO_JOBS) --out build/signoff/ci_top
	$(SIGNOFF) run signoff/txa_subblock.toml --only lock,design,bench,coverage,mutants -j $(SO_JOBS) --out build/signoff/ci_subblock

# Four-state reset check in Icarus, and its bad-input test
check-fourstate:
	$(MAKE) --no-print-directory fourstate
	$(MAKE) --no-print-directory fourstate-test

check-subblock-place: flow-subblock-place
	$(SIGNOFF) run signoff/txa_subblock.toml --early $(SUBBLOCK_RESULTS)/3_place.odb -j 2
	$(MAKE) --no-print-directory check-placed-txa_subblock CHECK_DB=$(CURDIR)/$(SUBBLOCK_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check-placed-test CHECK_DB=$(CURDIR)/$(SUBBLOCK_RESULTS)/3_place.odb

# The top is synthesized against views of the placed partition here
check-top-early:
	$(MAKE) --no-print-directory flow-top-synth VIEW_STAGE=3_place
	$(SIGNOFF) run signoff/txa_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j 2

# ---------------------------------------------------------------- sign-off
# Both levels to GDS, the partition first, each judged in full by signoff,
# then the project's own checks on the final databases. A verdict of FAIL or
# ERROR at one level does not stop the rest; the summary fails instead.
SIGNOFF_LOGS := build/signoff/logs

.PHONY: signoff signoff-subblock signoff-top signoff-own signoff-summary

signoff: signoff-subblock signoff-top signoff-own
	$(MAKE) --no-print-directory signoff-summary

signoff-subblock: flow-subblock-views
	mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/txa_subblock.toml -j $(SO_JOBS) > $(SIGNOFF_LOGS)/txa_subblock.log 2>&1; \
	  tail -1 $(SIGNOFF_LOGS)/txa_subblock.log

signoff-top: flow-top-final signoff-subblock
	mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/txa_top.toml -j $(SO_JOBS) > $(SIGNOFF_LOGS)/txa_top.log 2>&1; \
	  tail -1 $(SIGNOFF_LOGS)/txa_top.log

signoff-own: signoff-top
	mkdir -p $(SIGNOFF_LOGS)
	-$(MAKE) --no-print-directory check-placed-txa_subblock CHECK_DB=$(CURDIR)/$(SUBBLOCK_RESULTS)/6_final.odb \
	  > $(SIGNOFF_LOGS)/check_placed_txa_subblock.log 2>&1
	-$(MAKE) --no-print-directory check-placed-txa_top CHECK_DB=$(CURDIR)/$(TOP_RESULTS)/6_final.odb \
	  > $(SIGNOFF_LOGS)/check_placed_txa_top.log 2>&1
	-$(MAKE) --no-print-directory fourstate > $(SIGNOFF_LOGS)/fourstate.log 2>&1
	-$(MAKE) --no-print-directory check-clock > $(SIGNOFF_LOGS)/check_clock.log 2>&1
	-$(MAKE) --no-print-directory clock-leaves > $(SIGNOFF_LOGS)/clock_leaves.log 2>&1
	-$(MAKE) --no-print-directory flat-timing > $(SIGNOFF_LOGS)/flat_timing.log 2>&1
	-$(MAKE) --no-print-directory port-budgets > $(SIGNOFF_LOGS)/port_budgets.log 2>&1
	-$(MAKE) --no-print-directory scan-sim SCAN_SUBBLOCK_DB=$(CURDIR)/$(SUBBLOCK_RESULTS)/6_final.odb \
	  SCAN_TOP_DB=$(CURDIR)/$(TOP_RESULTS)/6_final.odb > $(SIGNOFF_LOGS)/scan_sim.log 2>&1

# Every verdict and every own check's closing line; FAIL, ERROR or a missing
# line fails
signoff-summary:
	@status=0; \
	for level in txa_subblock txa_top; do \
	  line=$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$level.log 2>/dev/null | tail -1); \
	  echo "$$level: $${line:-no verdict}"; \
	  case "$$line" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) status=1 ;; esac; \
	done; \
	for level in txa_subblock txa_top; do \
	  line=$$(grep -h "^SCAN [A-Z]* $$level: " $(SIGNOFF_LOGS)/scan_sim.log 2>/dev/null | tail -1); \
	  echo "scan shift $$level: $${line:-no verdict}"; \
	  case "$$line" in "SCAN PASS"*) ;; *) status=1 ;; esac; \
	done; \
	grep -hE '^(PASS|FAIL) flat-timing ' $(SIGNOFF_LOGS)/flat_timing.log 2>/dev/null; \
	line=$$(grep -hE '^flat-timing: [0-9]+ passed, [0-9]+ failed$$' $(SIGNOFF_LOGS)/flat_timing.log 2>/dev/null | tail -1); \
	echo "$${line:-flat-timing: no closing line}"; \
	case "$$line" in "flat-timing: $(words $(FLAT_RUNS)) passed, 0 failed") ;; *) status=1 ;; esac; \
	grep -h '^port-budget ' $(SIGNOFF_LOGS)/port_budgets.log || { echo "port budgets: no result"; status=1; }; \
	line=$$(grep -h '^FOURSTATE ' $(SIGNOFF_LOGS)/fourstate.log 2>/dev/null | tail -1); \
	echo "fourstate: $${line:-no closing line}"; \
	case "$$line" in "FOURSTATE PASS"*) ;; *) status=1 ;; esac; \
	line=$$(grep -hE '^check-clock: [0-9]+ passed, [0-9]+ failed$$' $(SIGNOFF_LOGS)/check_clock.log 2>/dev/null | tail -1); \
	echo "$${line:-check-clock: no closing line}"; \
	case "$$line" in *" 0 failed") ;; *) status=1 ;; esac; \
	for log in $(SIGNOFF_LOGS)/check_placed_*.log; do \
	  line=$$(grep -hE '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -1); \
	  echo "$$(basename $$log .log): $${line:-no closing line}"; \
	  case "$$line" in *" 0 failed") ;; *) status=1 ;; esac; \
	done; \
	exit $$status
