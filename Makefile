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

# ---------------------------------------------------------------- continuous integration
# Function at both levels, the partition through placement with its early
# sign-off and the project's placement checks, and the top's early sign-off
# on its synthesized netlist.
SUBBLOCK_RESULTS := build/flow/txa_subblock/results/asap7/txa_subblock/base
TOP_RESULTS      := build/flow/txa_top/results/asap7/txa_top/base

check: check-function check-fourstate check-subblock-place check-top-early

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

check-top-early: flow-top-synth
	$(SIGNOFF) run signoff/txa_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j 2
