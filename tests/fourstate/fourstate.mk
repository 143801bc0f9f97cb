# ============================================================================
# fourstate.mk : four-state reset check of txa_top in Icarus
# ============================================================================

.PHONY: fourstate fourstate-test fourstate-models

FOURSTATE_DIR     := build/fourstate
FOURSTATE_BENCH   := tests/fourstate/txa_fourstate_tb.sv
FOURSTATE_KIT     := $(FLOW_HOME)/platforms/asap7/verilog
FOURSTATE_RTL     ?= rtl/txa_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
                     $(sort $(wildcard rtl/subblock/*.sv)) $(sort $(wildcard rtl/top/*.sv))
FOURSTATE_TIMEOUT ?= 600

# ---------------------------------------------------------------- kit models
# Icarus cannot parse the specify blocks of the kit models (edge paths with
# ifnone or *>), so they are removed in a build copy. The delayed nets of the
# timing checks then have no driver and are tied to their inputs.
FOURSTATE_MODEL_SOURCES := $(FOURSTATE_KIT)/fakeram_256x128.v $(FOURSTATE_KIT)/fakeram_256x64.v \
                           $(FOURSTATE_KIT)/fakeram7_256x32.v \
                           $(FOURSTATE_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FOURSTATE_MODELS        := $(addprefix $(FOURSTATE_DIR)/models/,$(notdir $(FOURSTATE_MODEL_SOURCES)))

fourstate-models:
	@test -n "$(FLOW_HOME)" || { echo "fourstate: FLOW_HOME is not set"; exit 1; }
	mkdir -p $(FOURSTATE_DIR)/models
	for source in $(FOURSTATE_MODEL_SOURCES); do \
	  sed -e '/^\s*specify\b/,/^\s*endspecify\b/d' \
	      -e '/^\s*wire delayed_/s/\bdelayed_\(\w*\)/delayed_\1 = \1/g' \
	      $$source > $(FOURSTATE_DIR)/models/$$(basename $$source) || exit 1; \
	done

# ---------------------------------------------------------------- compile and run
# Arguments: run folder, RTL sources. Assertions are left to the other
# simulators because Icarus does not support concurrent assertions.
define fourstate_run
	rm -rf $(1) && mkdir -p $(1)
	iverilog -g2012 -gno-assertions -s txa_fourstate_tb -o $(1)/sim.vvp \
	  $(FOURSTATE_MODELS) $(2) $(FOURSTATE_BENCH) > $(1)/compile.log 2>&1 \
	  || { grep -v 'constant selects in always_' $(1)/compile.log; echo "fourstate: compile failed"; exit 1; }
	timeout $(FOURSTATE_TIMEOUT) vvp -n $(1)/sim.vvp > $(1)/sim.log 2>&1; status=$$?; cat $(1)/sim.log; exit $$status
endef

fourstate: fourstate-models
	$(call fourstate_run,$(FOURSTATE_DIR)/run,$(FOURSTATE_RTL))
	@! grep -q '^FOURSTATE FAIL' $(FOURSTATE_DIR)/run/sim.log
	@grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/run/sim.log || { echo "fourstate: no closing line"; exit 1; }

# ---------------------------------------------------------------- bad input
# The map_ready register loses its reset, so the bench must report it.
FOURSTATE_BROKEN := $(FOURSTATE_DIR)/broken/txa_ingress.sv

fourstate-test: fourstate-models
	mkdir -p $(dir $(FOURSTATE_BROKEN))
	sed "/^\s*ready\s*<= 1'b0;/d" rtl/top/txa_ingress.sv > $(FOURSTATE_BROKEN)
	test "$$(diff rtl/top/txa_ingress.sv $(FOURSTATE_BROKEN) | grep -c '^<')" = 1
	$(call fourstate_run,$(FOURSTATE_DIR)/test,$(patsubst rtl/top/txa_ingress.sv,$(FOURSTATE_BROKEN),$(FOURSTATE_RTL)))
	@grep -q '^FOURSTATE FAIL map_ready' $(FOURSTATE_DIR)/test/sim.log || { echo "fourstate-test: broken reset not reported"; exit 1; }
	@! grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/test/sim.log
	@echo "fourstate-test: broken reset reported"
