# ============================================================================
# flat.mk : flat timing and clock checks across the hierarchy
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLAT_WORK := $(FLAT_ROOT)/build/flat

# ---------------------------------------------------------------- inputs
# Sign-off outputs of both levels. {corner} stands for SS or FF.
FLAT_TOP_OUT           ?= $(FLAT_ROOT)/build/signoff/txa_top
FLAT_PARTITION_OUT     ?= $(FLAT_ROOT)/build/signoff/txa_subblock
FLAT_TOP_NETLIST       ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_PARTITION_NETLIST ?= $(FLAT_PARTITION_OUT)/layout/final.v
FLAT_TOP_SPEF          ?= $(FLAT_TOP_OUT)/parasitics/{corner}.spef
FLAT_PARTITION_SPEF    ?= $(FLAT_PARTITION_OUT)/parasitics/{corner}.spef
FLAT_TOP_SDC           ?= $(FLAT_ROOT)/flow/sdc/txa_top.sdc
FLAT_PARTITION_SDC     ?= $(FLAT_ROOT)/flow/sdc/txa_subblock.sdc
FLAT_INSTANCES         ?= u_subblock0 u_subblock1 u_subblock2 u_subblock3
FLAT_CORNERS           ?= SS FF
FLAT_MODES             ?= func shift
CLOCK_MODE             ?= func

# ---------------------------------------------------------------- clock targets
CLOCK_PARTITION_INSERTION := 250
CLOCK_FLAT_INSERTION      := 450
CLOCK_BOUNDARY_SKEW       := 30

# ---------------------------------------------------------------- liberty
# Cell and SRAM Liberty of a corner as the flow resolves it for both levels,
# without the partition's timing views, which a flat run replaces by its
# netlist.
flat_lib_key_SS := SLOW_LIB_FILES
flat_lib_key_FF := FAST_LIB_FILES

flat_print = $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(FLAT_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLAT_WORK)/orfs print-$(2)
flat_libs  = $$({ $(call flat_print,txa_subblock,$(1)); $(call flat_print,txa_top,$(1)); } | \
               sed -n 's/^$(1): //p' | tr ' ' '\n' | grep -v '/txa_subblock_[a-z]*\.lib$$' | \
               awk 'NF && !seen[$$0]++' | tr '\n' ' ')

# ---------------------------------------------------------------- sessions
# Arguments: corner, mode, scope, work folder, script, partition netlist and
# partition parasitics when not the default ones
flat_session = FLAT_CORNER=$(1) TIMING_MODE=$(2) FLAT_SCOPE=$(3) FLAT_WORK=$(4) \
               FLAT_LIBS="$(call flat_libs,$(or $(flat_lib_key_$(1)),$(error no Liberty list for corner $(1))))" \
               FLAT_TOP_MODULE=txa_top FLAT_PARTITION_MODULE=txa_subblock FLAT_INSTANCES="$(FLAT_INSTANCES)" \
               FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
               FLAT_PARTITION_NETLIST=$(or $(6),$(FLAT_PARTITION_NETLIST)) \
               FLAT_TOP_SPEF=$(subst {corner},$(1),$(FLAT_TOP_SPEF)) \
               FLAT_PARTITION_SPEF=$(or $(7),$(subst {corner},$(1),$(FLAT_PARTITION_SPEF))) \
               FLAT_TOP_SDC=$(FLAT_TOP_SDC) FLAT_PARTITION_SDC=$(FLAT_PARTITION_SDC) \
               CLOCK_PARTITION_INSERTION=$(CLOCK_PARTITION_INSERTION) CLOCK_FLAT_INSERTION=$(CLOCK_FLAT_INSERTION) \
               CLOCK_BOUNDARY_SKEW=$(CLOCK_BOUNDARY_SKEW) \
               sta -no_splash -exit $(FLAT_ROOT)/scripts/$(5).tcl

FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)-$(mode)))

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS)) flat-timing-verdict-test check-clock check-clock-test port-budgets

# ---------------------------------------------------------------- flat timing verdict
# Arguments: corner, mode, log. A run passes when its flat summary gives
# setup and hold WNS of zero or more; no summary, two that differ or a
# figure that is not a number fail, and a missing log reads as an empty one.
# A slack printed as -0.0 is below zero, so the sign is read, not the value.
# The partition's own line gets no verdict: the flat figures take in every
# path inside the copies, and the partition alone is judged by its sign-off.
flat_verdict = cat $(3) 2>/dev/null | awk -v corner=$(1) -v mode=$(2) ' \
  $$1 == "flat-timing" && $$2 == corner && $$3 == mode && $$4 == "flat" { \
    if (line != "" && $$0 != line) differ = 1; \
    line = $$0; \
    for (i = 5; i <= NF; i++) if (split($$i, pair, "=") == 2) value[pair[1]] = pair[2] } \
  END { \
    label = "flat-timing " corner " " mode; \
    if (line == "") problem = "no flat summary in $(3)"; \
    else if (differ) problem = "flat summaries that differ in $(3)"; \
    split("setup_wns hold_wns", names, " "); \
    for (k = 1; k <= 2 && problem == ""; k++) \
      if (value[names[k]] !~ /^-?[0-9]+(\.[0-9]+)?$$/) problem = names[k] " missing or unreadable in $(3)"; \
    if (problem != "") { print "FAIL " label ": " problem; exit 1 } \
    met = value["setup_wns"] !~ /^-/ && value["hold_wns"] !~ /^-/; \
    printf "%s %s: setup WNS %s ps, hold WNS %s ps\n", met ? "PASS" : "FAIL", label, value["setup_wns"], value["hold_wns"]; \
    exit !met }'

# ---------------------------------------------------------------- flat timing
# The partition alone goes first, because the flat session compares the
# paths inside each copy with its slacks. Every run is made, whatever the
# verdict of the one before.
flat-timing:
	@passed=0; failed=0; \
	 for run in $(FLAT_RUNS); do \
	   if $(MAKE) --no-print-directory flat-timing-$$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	 done; \
	 echo "flat-timing: $$passed passed, $$failed failed"; \
	 test $$failed -eq 0 -a $$passed -gt 0

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@mkdir -p $(FLAT_WORK)/timing/$*
	@for scope in partition flat; do \
	  log=$(FLAT_WORK)/timing/$*/$$scope.log; \
	  $(call flat_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$$scope,$(FLAT_WORK)/timing/$*,flat_timing) \
	    > $$log 2>&1 || { tail -3 $$log; echo "FAIL flat-timing $(subst -, ,$*): the $$scope session failed, see $$log"; exit 1; }; \
	  grep '^flat-timing ' $$log || { echo "FAIL flat-timing $(subst -, ,$*): no summary in $$log"; exit 1; }; \
	done
	@$(call flat_verdict,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_WORK)/timing/$*/flat.log)

# ---------------------------------------------------------------- verdict test
# Made-up logs, judged as a run's flat.log is: each bad one must fail and
# each good one pass, with one verdict line.
FLAT_VERDICT_TEST := $(FLAT_WORK)/verdict_test

# Arguments: corner, mode, setup WNS, hold WNS
flat_summary = flat-timing $(1) $(2) flat setup_wns=$(3) setup_tns=0.0 hold_wns=$(4) hold_tns=0.0 \
               cross_setup=none cross_hold=none inside_setup_change=0.0 inside_hold_change=0.0

# Arguments: case, verdict expected, corner, mode, lines of the log
flat_verdict_case = printf '%s\n' $(5) > $(FLAT_VERDICT_TEST)/$(1).log; \
  line=$$($(call flat_verdict,$(3),$(4),$(FLAT_VERDICT_TEST)/$(1).log)); status=$$?; \
  case "$(2) $$status $$line" in \
    "PASS 0 PASS "*|"FAIL 1 FAIL "*) echo "PASS $(1): $$line"; passed=$$((passed + 1)) ;; \
    *) echo "FAIL $(1): $(2) expected, exit $$status: $$line"; failed=$$((failed + 1)) ;; \
  esac;

flat-timing-verdict-test:
	@mkdir -p $(FLAT_VERDICT_TEST)
	@passed=0; failed=0; \
	 $(call flat_verdict_case,negative-setup,FAIL,SS,func,'$(call flat_summary,SS,func,-15.1,12.2)') \
	 $(call flat_verdict_case,negative-hold,FAIL,FF,func,'$(call flat_summary,FF,func,179.1,-4.5)') \
	 $(call flat_verdict_case,rounded-to-zero,FAIL,SS,shift,'$(call flat_summary,SS,shift,-0.0,12.2)') \
	 $(call flat_verdict_case,other-run-only,FAIL,FF,shift,'$(call flat_summary,FF,func,179.1,2.6)') \
	 $(call flat_verdict_case,partition-only,FAIL,FF,shift,'flat-timing FF shift partition setup_wns=3606.9 setup_tns=0.0 hold_wns=2.6 hold_tns=0.0') \
	 $(call flat_verdict_case,empty,FAIL,SS,func,) \
	 $(call flat_verdict_case,cut-short,FAIL,SS,func,'flat-timing SS func flat setup_wns=5.5 setup_tns=0.0 hold_w') \
	 $(call flat_verdict_case,not-a-number,FAIL,SS,func,'$(call flat_summary,SS,func,nan,12.2)') \
	 $(call flat_verdict_case,differing,FAIL,SS,func,'$(call flat_summary,SS,func,5.5,12.2)' '$(call flat_summary,SS,func,-15.1,12.2)') \
	 $(call flat_verdict_case,met,PASS,SS,func,'Path group            setup WNS' '$(call flat_summary,SS,func,5.5,12.2)') \
	 $(call flat_verdict_case,met-twice,PASS,FF,func,'$(call flat_summary,FF,func,179.1,2.6)' '$(call flat_summary,FF,func,179.1,2.6)') \
	 $(call flat_verdict_case,met-at-zero,PASS,FF,shift,'$(call flat_summary,FF,shift,0.0,0.0)') \
	 echo "flat-timing-verdict-test: $$passed passed, $$failed failed"; \
	 test $$failed -eq 0

# ---------------------------------------------------------------- port budgets
# The outside's share of the period at each partition pin, flat, at SS in
# func mode, per group of the partition's SDC
port-budgets:
	@mkdir -p $(FLAT_WORK)/budgets
	@$(call flat_session,SS,func,flat,$(FLAT_WORK)/budgets,port_budgets) > $(FLAT_WORK)/budgets/SS-func.log 2>&1 || \
	  { tail -3 $(FLAT_WORK)/budgets/SS-func.log; echo "port-budgets: the session failed, see $(FLAT_WORK)/budgets/SS-func.log"; exit 1; }
	@grep '^port-budget ' $(FLAT_WORK)/budgets/SS-func.log || { echo "port-budgets: no result in $(FLAT_WORK)/budgets/SS-func.log"; exit 1; }

# ---------------------------------------------------------------- clock leaves
# The top's registers by the buffer that clocks them, at SS (a report)
.PHONY: clock-leaves
clock-leaves:
	@mkdir -p $(FLAT_WORK)/leaves
	@$(call flat_session,SS,$(CLOCK_MODE),flat,$(FLAT_WORK)/leaves,clock_leaves) > $(FLAT_WORK)/leaves/SS.log 2>&1 || \
	  { tail -3 $(FLAT_WORK)/leaves/SS.log; echo "clock-leaves: the session failed, see $(FLAT_WORK)/leaves/SS.log"; exit 1; }
	@grep '^clock-leaves: ' $(FLAT_WORK)/leaves/SS.log || { echo "clock-leaves: no summary in $(FLAT_WORK)/leaves/SS.log"; exit 1; }

# ---------------------------------------------------------------- clock tree
# A session without its closing line failed, whatever its exit status.
clock_verdict = grep -E '^(PASS|FAIL) |^[0-9]+ passed, ' $(1); \
                grep -qE '^[0-9]+ passed, 0 failed$$' $(1) || status=1; \
                grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(1) || \
                { echo "FAIL $(2): the session ended early, see $(1)"; status=1; ended=$$((ended + 1)); }

check-clock:
	@mkdir -p $(FLAT_WORK)/clock
	@status=0; ended=0; \
	 $(foreach scope,partition flat,$(foreach corner,$(FLAT_CORNERS), \
	   $(call flat_session,$(corner),$(CLOCK_MODE),$(scope),$(FLAT_WORK)/clock/$(scope)-$(corner),check_clock) \
	     > $(FLAT_WORK)/clock/$(scope)-$(corner).log 2>&1; \
	   $(call clock_verdict,$(FLAT_WORK)/clock/$(scope)-$(corner).log,$(scope) $(corner)); )) \
	 cat $(foreach scope,partition flat,$(foreach corner,$(FLAT_CORNERS),$(FLAT_WORK)/clock/$(scope)-$(corner).log)) | \
	   awk -v ended=$$ended '/^[0-9]+ passed, [0-9]+ failed$$/ { passed += $$1; failed += $$3 } \
	     END { printf "check-clock: %d passed, %d failed\n", passed, failed + ended }'; \
	 exit $$status

# ---------------------------------------------------------------- bad input
# One clock leaf buffer is taken out of the partition netlist, so the
# registers on its branch get no clock. The check must fail on them, and
# must fail again when the parasitics are missing.
CLOCK_TEST := $(FLAT_WORK)/clock_test

check-clock-test:
	@mkdir -p $(CLOCK_TEST)
	@awk '!done && $$2 ~ /^clkbuf_leaf_/ { skip = 1; print $$2 > "$(CLOCK_TEST)/removed.txt" } \
	      skip { if (/;[[:space:]]*$$/) { skip = 0; done = 1 }; next } { print }' \
	   $(FLAT_PARTITION_NETLIST) > $(CLOCK_TEST)/damaged.v
	@test -s $(CLOCK_TEST)/removed.txt || { echo "FAIL check-clock-test: no clock leaf buffer in $(FLAT_PARTITION_NETLIST)"; exit 1; }
	@if $(call flat_session,SS,$(CLOCK_MODE),partition,$(CLOCK_TEST)/damaged,check_clock,$(CLOCK_TEST)/damaged.v) \
	     > $(CLOCK_TEST)/damaged.log 2>&1; then \
	   echo "FAIL check-clock-test: the check passed without $$(cat $(CLOCK_TEST)/removed.txt)"; exit 1; fi
	@grep -E '^FAIL .* without a clock arrival' $(CLOCK_TEST)/damaged.log || \
	 { echo "FAIL check-clock-test: the check failed for another reason, see $(CLOCK_TEST)/damaged.log"; exit 1; }
	@echo "PASS check-clock-test: without $$(cat $(CLOCK_TEST)/removed.txt) the check fails"
	@if $(call flat_session,SS,$(CLOCK_MODE),partition,$(CLOCK_TEST)/missing,check_clock,,$(CLOCK_TEST)/missing.spef) \
	     > $(CLOCK_TEST)/missing.log 2>&1; then \
	   echo "FAIL check-clock-test: the check passed without parasitics"; exit 1; fi
	@grep -E '^FAIL .* could not run: .*no file' $(CLOCK_TEST)/missing.log || \
	 { echo "FAIL check-clock-test: no failure for the missing parasitics, see $(CLOCK_TEST)/missing.log"; exit 1; }
	@echo "PASS check-clock-test: without parasitics the check fails"

# ---------------------------------------------------------------- bad input
# An exception of the top's SDC that names partition pins together with
# another object cannot be taken as -through in the flat session, so the
# session must stop on it: the scan entry's false path is given the scan_en
# port as a second end.
FLAT_TEST := $(FLAT_WORK)/timing_test

flat-timing-test:
	@mkdir -p $(FLAT_TEST)
	@sed 's|set_false_path -to \[get_pins u_subblock\*/scan_in\*\]|set_false_path -to [concat [get_pins u_subblock*/scan_in*] [get_ports scan_en]]|' \
	   $(FLAT_TOP_SDC) > $(FLAT_TEST)/mixed.sdc
	@! cmp -s $(FLAT_TOP_SDC) $(FLAT_TEST)/mixed.sdc || \
	 { echo "FAIL flat-timing-test: no scan entry exception to change in $(FLAT_TOP_SDC)"; exit 1; }
	@if $(MAKE) --no-print-directory flat-timing-test-run FLAT_TOP_SDC=$(FLAT_TEST)/mixed.sdc \
	     > $(FLAT_TEST)/mixed.log 2>&1; then \
	   echo "FAIL flat-timing-test: the flat session ran with a mixed exception"; exit 1; fi
	@grep -q 'an exception names partition pins together with other objects' $(FLAT_TEST)/mixed.log || \
	 { echo "FAIL flat-timing-test: the session failed for another reason, see $(FLAT_TEST)/mixed.log"; exit 1; }
	@echo "PASS flat-timing-test: the flat session stops on an exception that mixes partition pins and a port"

.PHONY: flat-timing-test flat-timing-test-run
flat-timing-test-run:
	$(call flat_session,SS,func,flat,$(FLAT_TEST)/mixed,flat_timing)
