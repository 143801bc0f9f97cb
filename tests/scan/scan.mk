# ============================================================================
# scan.mk : scan shift simulation of both levels, bad-input test
# ============================================================================

.PHONY: scan-sim scan-sim-txa_subblock scan-sim-txa_top scan-sim-test scan-sim-models

FLOW_HOME  ?= /opt/orfs/flow
SCAN_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
SCAN_TESTS := $(SCAN_ROOT)/tests/scan
SCAN_WORK  := $(SCAN_ROOT)/build/scan_sim
SCAN_KIT   := $(FLOW_HOME)/platforms/asap7/verilog

# ---------------------------------------------------------------- inputs
# A database of each level and the folder that holds its scan_chain_N.txt
SCAN_SUBBLOCK_RESULTS ?= $(SCAN_ROOT)/build/flow/txa_subblock/results/asap7/txa_subblock/base
SCAN_SUBBLOCK_DB      ?= $(SCAN_SUBBLOCK_RESULTS)/3_place.odb
SCAN_TOP_RESULTS      ?= $(SCAN_ROOT)/build/flow/txa_top/results/asap7/txa_top/base
SCAN_TOP_DB           ?= $(SCAN_TOP_RESULTS)/3_place.odb

SCAN_SEED    ?= 1
SCAN_BITS    ?= 512
SCAN_THREADS ?= 3
SCAN_TIMEOUT ?= 3600

# The chain and the flop whose SI the bad-input test moves
SCAN_BROKEN_CHAIN    ?= 3
SCAN_BROKEN_POSITION ?= 200

SCAN_SRAMS := $(SCAN_KIT)/fakeram_256x128.v $(SCAN_KIT)/fakeram_256x64.v $(SCAN_KIT)/fakeram7_256x32.v
SCAN_CELLS := $(addprefix $(SCAN_KIT)/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)

# ---------------------------------------------------------------- cell models
# The kit models cover RVT only, so each file is copied for every Vt under
# that Vt's cell names. The kit's DFFHQN and SDFH models give way to
# txa_scan_flops.v, because their UDP races at zero delay in Verilator.
SCAN_OWN_FLOPS := DFFHQNx|SDFHx

scan-sim-models:
	@test -n "$(FLOW_HOME)" || { echo "scan: FLOW_HOME is not set"; exit 1; }
	@for source in $(SCAN_SRAMS) $(SCAN_CELLS); do \
	  test -f $$source || { echo "scan: missing $$source"; exit 1; }; \
	done
	@mkdir -p $(SCAN_WORK)/models
	@for vt in R L SL; do \
	  for source in $(SCAN_CELLS); do \
	    awk '/^module ($(SCAN_OWN_FLOPS))/ {skip = 1} !skip {print} /^endmodule/ {skip = 0}' $$source | \
	      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(SCAN_WORK)/models/$$(basename $$source .v)_$$vt.v || exit 1; \
	  done; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(SCAN_TESTS)/txa_scan_flops.v > $(SCAN_WORK)/models/txa_scan_flops_$$vt.v; \
	done

# ---------------------------------------------------------------- steps
# Arguments: database, netlist
define scan_netlist
	@test -f $(1) || { echo "scan: missing database $(1)"; exit 1; }
	@mkdir -p $(dir $(2))
	SCAN_DB=$(1) SCAN_NETLIST=$(2) openroad -exit -no_init -threads 1 $(SCAN_TESTS)/write_netlist.tcl \
	  > $(basename $(2)).log 2>&1 || { tail -5 $(basename $(2)).log; echo "scan: netlist not written"; exit 1; }
	@grep '^Netlist:' $(basename $(2)).log
endef

# Arguments: run folder, level define, netlists. Verilator's own make gets
# none of the calling make's flags, so that it keeps to SCAN_THREADS.
define scan_build
	rm -rf $(1)/obj
	MAKEFLAGS= MFLAGS= verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN $(2) \
	  -j $(SCAN_THREADS) -Mdir $(1)/obj --top-module txa_scan_tb -o sim \
	  $(SCAN_WORK)/models/*.v $(SCAN_SRAMS) $(3) $(SCAN_TESTS)/txa_scan_tb.sv > $(1)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(1)/build.log; echo "scan: build failed"; exit 1; }
endef

# Arguments: run folder. A run without its closing line failed.
define scan_run
	@status=0; timeout $(SCAN_TIMEOUT) $(1)/obj/sim +chains=$(1)/chains.txt +seed=$(SCAN_SEED) \
	  +bits=$(SCAN_BITS) > $(1)/sim.log 2>&1 || status=$$?; \
	 grep '^SCAN' $(1)/sim.log; \
	 grep -qE '^SCAN (PASS|FAIL) txa_\w+: ' $(1)/sim.log \
	   || { tail -5 $(1)/sim.log; echo "scan: no closing line, exit $$status"; exit 1; }; \
	 [ $$status -eq 0 ] || { echo "scan: simulation exit $$status"; exit 1; }
endef

# Arguments: run folder, level
define scan_verdict
	@! grep -q '^SCAN FAIL' $(1)/sim.log
	@grep -q '^SCAN PASS $(2): ' $(1)/sim.log
endef

# ---------------------------------------------------------------- levels
scan-sim: scan-sim-txa_subblock scan-sim-txa_top

scan-sim-txa_subblock: scan-sim-models
	@mkdir -p $(SCAN_WORK)/txa_subblock
	$(call scan_netlist,$(SCAN_SUBBLOCK_DB),$(SCAN_WORK)/txa_subblock/txa_subblock.v)
	python3 $(SCAN_TESTS)/scan_chains.py --level txa_subblock --chains $(SCAN_SUBBLOCK_RESULTS) \
	  --out $(SCAN_WORK)/txa_subblock/chains.txt
	$(call scan_build,$(SCAN_WORK)/txa_subblock,,$(SCAN_WORK)/txa_subblock/txa_subblock.v)
	$(call scan_run,$(SCAN_WORK)/txa_subblock)
	$(call scan_verdict,$(SCAN_WORK)/txa_subblock,txa_subblock)

# The top's netlist holds each u_subblockN as an instance of txa_subblock,
# so the partition's netlist and chain files come in too.
scan-sim-txa_top: scan-sim-models
	@mkdir -p $(SCAN_WORK)/txa_top
	$(call scan_netlist,$(SCAN_SUBBLOCK_DB),$(SCAN_WORK)/txa_top/txa_subblock.v)
	$(call scan_netlist,$(SCAN_TOP_DB),$(SCAN_WORK)/txa_top/txa_top.v)
	python3 $(SCAN_TESTS)/scan_chains.py --level txa_top --chains $(SCAN_TOP_RESULTS) \
	  --partition-chains $(SCAN_SUBBLOCK_RESULTS) --out $(SCAN_WORK)/txa_top/chains.txt
	$(call scan_build,$(SCAN_WORK)/txa_top,-DSCAN_TOP,$(SCAN_WORK)/txa_top/txa_subblock.v $(SCAN_WORK)/txa_top/txa_top.v)
	$(call scan_run,$(SCAN_WORK)/txa_top)
	$(call scan_verdict,$(SCAN_WORK)/txa_top,txa_top)

# ---------------------------------------------------------------- bad input
# One flop of a partition chain is bypassed in a copy of the netlist. The
# test passes only when that chain, and no other, fails one clock short
# with its polarity flipped.
SCAN_TEST_WORK := $(SCAN_WORK)/test

scan-sim-test: scan-sim-models
	@mkdir -p $(SCAN_TEST_WORK)
	$(call scan_netlist,$(SCAN_SUBBLOCK_DB),$(SCAN_TEST_WORK)/txa_subblock.v)
	python3 $(SCAN_TESTS)/scan_chains.py --level txa_subblock --chains $(SCAN_SUBBLOCK_RESULTS) \
	  --out $(SCAN_TEST_WORK)/chains.txt
	python3 $(SCAN_TESTS)/break_chain.py --netlist $(SCAN_TEST_WORK)/txa_subblock.v \
	  --chains $(SCAN_SUBBLOCK_RESULTS) --chain $(SCAN_BROKEN_CHAIN) --position $(SCAN_BROKEN_POSITION) \
	  --out $(SCAN_TEST_WORK)/txa_subblock_broken.v
	test "$$(diff $(SCAN_TEST_WORK)/txa_subblock.v $(SCAN_TEST_WORK)/txa_subblock_broken.v | grep -c '^<')" = 1
	$(call scan_build,$(SCAN_TEST_WORK),,$(SCAN_TEST_WORK)/txa_subblock_broken.v)
	$(call scan_run,$(SCAN_TEST_WORK))
	@set -e; log=$(SCAN_TEST_WORK)/sim.log; \
	 length=$$(awk '$$1 == $(SCAN_BROKEN_CHAIN) {print $$3}' $(SCAN_TEST_WORK)/chains.txt); \
	 invert=$$(awk '$$1 == $(SCAN_BROKEN_CHAIN) {print $$4}' $(SCAN_TEST_WORK)/chains.txt); \
	 flipped=$$([ "$$invert" = 1 ] && echo non-inverting || echo inverting); \
	 grep -q "^SCAN FAIL chain $(SCAN_BROKEN_CHAIN): .*pattern seen after $$((length - 1)) clocks, $$flipped$$" $$log \
	   || { echo "scan-sim-test: broken chain $(SCAN_BROKEN_CHAIN) not reported one clock short"; exit 1; }; \
	 grep -q '^SCAN FAIL txa_subblock: 1 of 8 chains$$' $$log \
	   || { echo "scan-sim-test: other chains did not pass"; exit 1; }; \
	 ! grep -q '^SCAN PASS txa_subblock' $$log
	@echo "scan-sim-test: bypassed flop in chain $(SCAN_BROKEN_CHAIN) reported"
