# ============================================================================
# check_placed.mk : placed-level checks and their bad-input test
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECK_WORK := $(CHECK_ROOT)/build/check

check_results = $(CHECK_ROOT)/build/flow/$(1)/results/asap7/$(1)/base
check_logs    = $(CHECK_ROOT)/build/flow/$(1)/logs/asap7/$(1)/base

# Newest placed database of a level, detailed or global placement
check_database = $(or $(CHECK_DB),$(shell ls -t $(call check_results,$(1))/3_place.odb \
                   $(call check_results,$(1))/3_3_place_gp.odb 2>/dev/null | head -1))

# Flow settings, as ORFS resolves them from the level's config.mk
CHECK_SETTINGS := MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MACRO_PLACE_HALO \
                  SDC_FILE SLOW_LIB_FILES
check_settings = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(CHECK_ROOT)/flow/$(1)/config.mk $(addprefix print-,$(CHECK_SETTINGS)) | \
                 sed -nE "s/^([A-Z_]+): (.*)$$/export \1='\2'/p" > $(CHECK_WORK)/$(1).settings

# The level, the database, the log and the pending list
check_run = (. $(CHECK_WORK)/$(1).settings && \
             CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_LOGS=$(call check_logs,$(1)) \
             CHECK_PENDING=$(or $(4),$(CHECK_ROOT)/signoff/pending) \
             openroad -exit -no_init -threads 2 $(CHECK_ROOT)/scripts/check_placed.tcl) > $(3) 2>&1

# A run without its closing line failed, whatever its exit status
check_verdict = grep -E '^(PASS|FAIL|MISS) |^[0-9]+ passed, ' $(1); \
                grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(1) || \
                { echo "FAIL check_placed ended early: $$(tail -1 $(1))"; status=1; }

.PHONY: check-placed check-placed-txa_subblock check-placed-txa_top check-placed-test

check-placed: check-placed-txa_subblock check-placed-txa_top

# ---------------------------------------------------------------- levels
check-placed-txa_subblock check-placed-txa_top: check-placed-%:
	@mkdir -p $(CHECK_WORK)
	@$(call check_settings,$*)
	@test -n "$(call check_database,$*)" || { echo "FAIL database none (a placed database of $*)"; exit 1; }
	@echo "$* $(call check_database,$*)"
	@status=0; $(call check_run,$*,$(call check_database,$*),$(CHECK_WORK)/$*.log) || status=$$?; \
	 $(call check_verdict,$(CHECK_WORK)/$*.log); exit $$status

# ---------------------------------------------------------------- bad input
check-placed-test:
	@mkdir -p $(CHECK_WORK)
	@$(call check_settings,txa_subblock)
	@CHECK_SETTINGS_FILE=$(CHECK_WORK)/txa_subblock.settings CHECK_WORK=$(CHECK_WORK) \
	 CHECK_LOGS=$(call check_logs,txa_subblock) \
	 bash $(CHECK_ROOT)/scripts/check_placed_test.sh $(call check_database,txa_subblock)
