# ============================================================================
# handoff.mk : integration views, edge pin orders, flat timing excerpts
# ============================================================================

HANDOFF         := $(CURDIR)/build/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_THREADS ?= 2
PYTHON_EXE      ?= python3

# The flow targets that build the final databases. Set empty to take the
# databases as they stand, without asking the flow whether they are current.
HANDOFF_FLOW ?= flow-subblock-final flow-top-final

HANDOFF_LEVELS  := txa_subblock txa_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

# ORFS corner of each sign-off corner
handoff_corner_SS := slow
handoff_corner_TT := typ
handoff_corner_FF := fast

handoff_results = $(HANDOFF_WORK)/$(1)/results/asap7/$(1)/base

# The top reads the partition's views of this hand-off, and its typical
# corner, which its flow does not use, is named here.
handoff_settings_txa_subblock :=
handoff_settings_txa_top       = PARTITION=$(call handoff_results,txa_subblock) \
                                 TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $$(PARTITION)/txa_subblock_typ.lib'

handoff_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
                 WORK_HOME=$(HANDOFF_WORK)/$(1) \
                 NUM_CORES=$(HANDOFF_THREADS) \
                 DONT_USE_CELLS="$(FLOW_DONT_USE)" \
                 $(handoff_settings_$(1)) run

# Arguments: level, script, log name, settings
handoff_run = $(call handoff_orfs,$(1)) RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) $(4) > /dev/null || \
                { tail -3 $(HANDOFF_WORK)/$(1)/logs/asap7/$(1)/base/$(3).log; echo "handoff: $(3) of $(1) failed"; exit 1; }

.PHONY: handoff handoff-databases handoff-gds handoff-netlists handoff-spef handoff-views handoff-sdc
.PHONY: handoff-sources handoff-flat pin-orders

# ---------------------------------------------------------------- hand-off
handoff: $(HANDOFF_FLOW)
	$(MAKE) --no-print-directory handoff-gds handoff-netlists handoff-spef handoff-views handoff-sdc handoff-sources

# ---------------------------------------------------------------- session scripts
define handoff_extract_tcl
read_db $$::env(RESULTS_DIR)/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $$::env(RCX_RULES)
write_spef $$::env(RESULTS_DIR)/6_final.spef
file delete $$::env(DESIGN_NAME).totCap
endef

# The SDC as sign-off reads it, with propagated clocks on the routed tree
define handoff_sdc_tcl
source $$::env(SCRIPTS_DIR)/util.tcl
source $$::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $$::env(RESULTS_DIR)/6_final.odb
read_spef $$::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $$::env(SDC_FILE)
write_sdc -no_timestamp $$::env(HANDOFF_SDC)
endef
export handoff_extract_tcl handoff_sdc_tcl

$(HANDOFF_WORK):
	mkdir -p $@

$(HANDOFF_WORK)/extract.tcl: scripts/handoff.mk | $(HANDOFF_WORK)
	printf '%s\n' "$$handoff_extract_tcl" > $@

$(HANDOFF_WORK)/write_sdc.tcl: scripts/handoff.mk | $(HANDOFF_WORK)
	printf '%s\n' "$$handoff_sdc_tcl" > $@

# ---------------------------------------------------------------- databases
# Each level's work folder links its final database, so that the flow's own
# results stay untouched.
handoff-databases: | $(HANDOFF_WORK)
	$(foreach level,$(HANDOFF_LEVELS), \
	  test -f $(call flow_results,$(level))/6_final.odb || { echo "handoff: no $(call flow_results,$(level))/6_final.odb"; exit 1; }; \
	  mkdir -p $(call handoff_results,$(level)); \
	  ln -sfn $(call flow_results,$(level))/6_final.odb $(call handoff_results,$(level))/6_final.odb;)

# ---------------------------------------------------------------- GDS
# The top's GDS is read with the partition's own GDS over its cell of the
# same name, so that the assembly holds exactly the partition of this
# hand-off, whether or not the flow's merge had put one in.
define handoff_gds_py
import sys
import klayout.db as db

top_file, partition_file, out_file = sys.argv[1:4]

def shapes(layout, cell):
    return sum(layout.cell(cell).shapes(layer).size() for layer in layout.layer_indexes())

layout = db.Layout()
layout.read(top_file)
if not layout.has_cell("txa_subblock"):
    sys.exit("handoff: the top's GDS has no txa_subblock cell")
before = shapes(layout, layout.cell_by_name("txa_subblock"))

options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
layout.read(partition_file, options)
partition = layout.cell_by_name("txa_subblock")
after = shapes(layout, partition)
placed = sum(1 for _ in layout.cell(partition).each_parent_inst())
if after == 0:
    sys.exit(f"handoff: {partition_file} holds no shapes in txa_subblock")
if placed != 4:
    sys.exit(f"handoff: txa_subblock is placed {placed} times in the top, not 4")

layout.write(out_file)
print(f"{out_file}: txa_subblock with {after} shapes, placed {placed} times "
      f"(the top's GDS held {before} in that cell)")
endef
export handoff_gds_py

# The partition's GDS is the views' copy, the file that both levels' sign-off
# runs read.
handoff-gds:
	mkdir -p $(HANDOFF)
	cp $(SUBBLOCK_VIEWS)/txa_subblock.gds $(HANDOFF)/txa_subblock.gds
	$(PYTHON_EXE) -c "$$handoff_gds_py" $(call flow_results,txa_top)/6_final.gds \
	  $(HANDOFF)/txa_subblock.gds $(HANDOFF)/txa_top.gds

# ---------------------------------------------------------------- netlists
handoff-netlists:
	mkdir -p $(HANDOFF)
	$(foreach level,$(HANDOFF_LEVELS),cp $(call flow_results,$(level))/6_final.v $(HANDOFF)/$(level).v;)

# ---------------------------------------------------------------- parasitics
# The platform's extraction rules hold one process corner, so the three
# corners' files are the same extraction.
handoff-spef: handoff-databases $(HANDOFF_WORK)/extract.tcl
	$(foreach level,$(HANDOFF_LEVELS), \
	  rm -f $(call handoff_results,$(level))/6_final.spef; \
	  $(call handoff_run,$(level),$(HANDOFF_WORK)/extract.tcl,extract); \
	  test -s $(call handoff_results,$(level))/6_final.spef || { echo "handoff: no SPEF of $(level)"; exit 1; }; \
	  $(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_results,$(level))/6_final.spef $(HANDOFF)/$(level)_$(corner).spef;))

# ---------------------------------------------------------------- abstracts and timing views
# flow/common/views.tcl writes each corner in a session of its own, with
# TIMING_VIEW set, so that neither SDC sets a driving cell.
handoff-views: handoff-spef
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
	  rm -f $(call handoff_results,$(level))/$(level)_$(handoff_corner_$(corner)).lib; \
	  $(call handoff_run,$(level),$(CURDIR)/flow/common/views.tcl,views_$(corner), \
	    CORNERS=$(handoff_corner_$(corner)) VIEW_SOURCE=6_final); \
	  test -s $(call handoff_results,$(level))/$(level)_$(handoff_corner_$(corner)).lib || \
	    { echo "handoff: no $(corner) timing view of $(level)"; exit 1; }; \
	  cp $(call handoff_results,$(level))/$(level)_$(handoff_corner_$(corner)).lib $(HANDOFF)/$(level)_$(corner).lib;) \
	  cp $(call handoff_results,$(level))/$(level).lef $(HANDOFF)/$(level).lef;)

# ---------------------------------------------------------------- constraints
# One SDC per level and mode, written from the SDC read with TIMING_MODE set
handoff-sdc: handoff-views $(HANDOFF_WORK)/write_sdc.tcl
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	  rm -f $(HANDOFF)/$(level)_$(mode).sdc; \
	  $(call handoff_run,$(level),$(HANDOFF_WORK)/write_sdc.tcl,sdc_$(mode), \
	    TIMING_MODE=$(mode) HANDOFF_SDC=$(HANDOFF)/$(level)_$(mode).sdc); \
	  test -s $(HANDOFF)/$(level)_$(mode).sdc || { echo "handoff: no $(mode) SDC of $(level)"; exit 1; };))

# ---------------------------------------------------------------- sources
# The databases behind the views, by checksum, and the commit of the
# constraints and scripts
handoff-sources:
	{ echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow scripts || echo ', with local changes in flow/ or scripts/')"; \
	  $(foreach level,$(HANDOFF_LEVELS),sha256sum $(call flow_results,$(level))/6_final.odb;) \
	  sha256sum $(SUBBLOCK_VIEWS)/txa_subblock.gds $(call flow_results,txa_top)/6_final.gds; \
	  cd $(HANDOFF) && sha256sum *.gds *.lef *.lib *.v *.spef *.sdc; } > $(HANDOFF)/SOURCES
	cat $(HANDOFF)/SOURCES

# ---------------------------------------------------------------- edge pin orders
# doc/pins/ is written from the final databases and committed. The runs are
# named by hand, because a database does not know its run, and a note may
# be added to every file's header.
PIN_TOP_RUN        ?=
PIN_PARTITION_RUN  ?=
PIN_TOP_NOTE       ?=
PIN_PARTITION_NOTE ?=

pin_order = PIN_DB=$(patsubst $(CURDIR)/%,%,$(call flow_results,$(1)))/6_final.odb PIN_LEVEL=$(1) \
            PIN_RUN=$(2) PIN_NOTE="$(3)" PIN_OUT=doc/pins \
            openroad -exit -no_init -no_splash -threads 1 scripts/pin_order.tcl

pin-orders: $(HANDOFF_FLOW)
	@test -n "$(PIN_TOP_RUN)" -a -n "$(PIN_PARTITION_RUN)" || \
	  { echo "pin-orders: name the runs, as in PIN_TOP_RUN=T5 PIN_PARTITION_RUN=P5"; exit 1; }
	$(call pin_order,txa_top,$(PIN_TOP_RUN),$(PIN_TOP_NOTE))
	$(call pin_order,txa_subblock,$(PIN_PARTITION_RUN),$(PIN_PARTITION_NOTE))

# ---------------------------------------------------------------- flat timing excerpts
# The summary takes the closing lines of make flat-timing. Its logs list
# only the start and end of the paths across a boundary, so one more flat
# session per corner and mode, on the same inputs and in the same way,
# reports the worst path of each group in full. HANDOFF_FLAT_TIMING set
# empty takes the flat-timing logs as they stand.
HANDOFF_FLAT        := $(HANDOFF)/flat
HANDOFF_FLAT_TIMING ?= flat-timing
HANDOFF_FLAT_RUNS   := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)-$(mode)))

define handoff_paths_tcl
source $(FLAT_ROOT)/scripts/sta_session.tcl

set corner [setting FLAT_CORNER]
set mode   [setting TIMING_MODE]
set work   [setting FLAT_WORK]
file mkdir $$work
suppress_msg 1212 1010

read_session_liberty $$work
set instances [link_session_design flat]
read_session_parasitics flat $$instances
read_session_constraints flat
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_session_parasitics flat $$instances

# groups by the level of the start and end register
set partition_cells {}
foreach instance $$instances {
  lappend partition_cells {*}[get_cells $$instance/*]
}
set top_cells [get_cells -filter "ref_name != [setting FLAT_PARTITION_MODULE]" *]
set groups [list \
  "inside the partition"        $$partition_cells $$partition_cells \
  "inside the top"              $$top_cells       $$top_cells \
  "top into a partition"        $$top_cells       $$partition_cells \
  "partition into the top"      $$partition_cells $$top_cells]

# One path is found for each clock's path group and for the max-delay
# group, so they are sorted by slack: the summary gives the worst of them.
foreach {group from to} $$groups {
  foreach side {max min} title {setup hold} {
    set worst [find_timing_paths -from $$from -to $$to -path_delay $$side -group_path_count 1 -endpoint_path_count 1 \
                 -sort_by_slack]
    if {![llength $$worst]} {
      puts [format "handoff-flat %s %s %-24s %-5s none" $$corner $$mode $$group $$title]
      continue
    }
    set path_end [lindex $$worst 0]
    puts [format "handoff-flat %s %s %-24s %-5s %9.1f  %s -> %s" $$corner $$mode $$group $$title \
            [get_property $$path_end slack] [get_full_name [get_property $$path_end startpoint]] \
            [get_full_name [get_property $$path_end endpoint]]]
    puts "Worst $$title path $$group, $$corner $$mode"
    report_checks -from $$from -to $$to -path_delay $$side -group_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}
endef
export handoff_paths_tcl

handoff-flat: $(HANDOFF_FLAT_TIMING)
	mkdir -p $(HANDOFF_FLAT)
	printf '%s\n' "$$handoff_paths_tcl" > $(HANDOFF_FLAT)/worst_paths.tcl
	$(foreach run,$(HANDOFF_FLAT_RUNS), \
	  $(call flat_session,$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run))),flat,$(HANDOFF_FLAT)/$(run),../build/handoff/flat/worst_paths) \
	    > $(HANDOFF_FLAT)/$(run).log 2>&1 || { tail -3 $(HANDOFF_FLAT)/$(run).log; echo "handoff-flat $(run): the session failed"; exit 1; }; \
	  sed -n '/^Worst /,$$p' $(HANDOFF_FLAT)/$(run).log | grep -v '^handoff-flat ' > $(HANDOFF_FLAT)/$(run).paths;)
	{ echo "Flat timing, worst slack in ps, from make flat-timing in $(FLAT_WORK)/timing"; \
	  echo; \
	  printf '%-9s %-6s %11s %11s %11s %11s %11s %11s %12s %12s\n' corner mode \
	    "part setup" "part hold" "flat setup" "flat hold" "cross setup" "cross hold" "flat TNS s" "flat TNS h"; \
	  field() { echo "$$1" | tr ' ' '\n' | sed -n "s/^$$2=//p"; }; \
	  for run in $(HANDOFF_FLAT_RUNS); do \
	    alone=$$(grep -h '^flat-timing .* partition ' $(FLAT_WORK)/timing/$$run/partition.log); \
	    flat=$$(grep -h '^flat-timing .* flat ' $(FLAT_WORK)/timing/$$run/flat.log); \
	    test -n "$$alone" -a -n "$$flat" || { echo "handoff-flat: no flat-timing line for $$run" >&2; exit 1; }; \
	    printf '%-9s %-6s %11s %11s %11s %11s %11s %11s %12s %12s\n' $${run%-*} $${run#*-} \
	      $$(field "$$alone" setup_wns) $$(field "$$alone" hold_wns) $$(field "$$flat" setup_wns) $$(field "$$flat" hold_wns) \
	      $$(field "$$flat" cross_setup) $$(field "$$flat" cross_hold) $$(field "$$flat" setup_tns) $$(field "$$flat" hold_tns); \
	  done; \
	  echo; \
	  echo "Worst path of each group, from $(HANDOFF_FLAT)/CORNER-MODE.log (slack, startpoint -> endpoint)"; \
	  echo; \
	  $(foreach run,$(HANDOFF_FLAT_RUNS),grep -h '^handoff-flat ' $(HANDOFF_FLAT)/$(run).log | cut -c14-;) \
	} > $(HANDOFF_FLAT)/summary.txt
	cat $(HANDOFF_FLAT)/summary.txt
