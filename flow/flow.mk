# ============================================================================
# flow.mk : ORFS runs of the partition and the top
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    := $(CURDIR)/build/flow
FLOW_THREADS ?= 8

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command
# line. DFFHQx4 has no scan twin, and with it barred every flop maps to
# DFFHQN, which the scan swap replaces by SDFH.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
              WORK_HOME=$(FLOW_WORK)/$(1) \
              NUM_CORES=$(FLOW_THREADS) \
              DONT_USE_CELLS="$(FLOW_DONT_USE)"

flow_results = $(FLOW_WORK)/$(1)/results/asap7/$(1)/base

# Results are kept by the content of their inputs (scripts/flow_stamp.py)
flow_restore = $(PYTHON) $(CURDIR)/scripts/flow_stamp.py restore $(1)
flow_record  = $(PYTHON) $(CURDIR)/scripts/flow_stamp.py record $(1) $(2)

# The finishing stages, with the routed ECO in the fill stage. An ECO that
# fails (a detailed route that ends worse than the routed database, or a
# crash) leaves no fill result; the routed database is then finished
# without it, the ECO's log is kept beside it as 6_1_fill_eco_failed.log,
# and reports/.../eco_status.txt says so, for the run record.
flow_logs    = $(FLOW_WORK)/$(1)/logs/asap7/$(1)/base
flow_reports = $(FLOW_WORK)/$(1)/reports/asap7/$(1)/base
flow_finish  = mkdir -p $(call flow_reports,$(1)) && \
               if $(call flow_orfs,$(1)) finish; then \
                 echo "routed ECO: finished as configured" > $(call flow_reports,$(1))/eco_status.txt; \
               else \
                 echo "flow: the routed ECO of $(1) failed; finishing the routed database without it"; \
                 for log in $(call flow_logs,$(1))/6_1_fill.tmp.log $(call flow_logs,$(1))/6_1_fill.log; do \
                   if [ -f $$log ]; then cp $$log $(call flow_logs,$(1))/6_1_fill_eco_failed.log; fi; \
                 done; \
                 echo "routed ECO: FAILED, the routed database was finished without it (logs: 6_1_fill_eco_failed.log)" \
                   > $(call flow_reports,$(1))/eco_status.txt; \
                 $(call flow_orfs,$(1)) ROUTED_ECO=0 finish; \
               fi

# Placed timing of one mode at the slow corner, in logs/.../timing_MODE.log
flow_timing = $(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_report.tcl \
                CORNERS=slow TIMING_MODE=$(3) REPORT_SOURCE=$(2) RUN_LOG_NAME_STEM=timing_$(3)

# Placement picture beside the stage's database
FLOW_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
               asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
               asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
               fakeram_256x128.lef fakeram_256x64.lef fakeram7_256x32.lef) \
             $(FLOW_WORK)/txa_subblock/views/txa_subblock.lef
flow_picture = $(call flow_orfs,$(1)) $(2).odb.def && \
               klayout -zz -r $(CURDIR)/flow/common/picture.py \
                 -rd def_file=$(call flow_results,$(1))/$(2).odb.def \
                 -rd lefs="$(filter-out %/$(1).lef,$(wildcard $(FLOW_LEFS)))" \
                 -rd png=$(FLOW_WORK)/$(1)/$(2).png

# Routing picture of the final report, scaled for a run record
flow_routing_picture = klayout -zz -r $(CURDIR)/flow/common/picture_shrink.py \
                         -rd src=$(FLOW_WORK)/$(1)/reports/asap7/$(1)/base/final_routing.webp.png \
                         -rd width=$(2) -rd dst=$(FLOW_WORK)/$(1)/6_final_routing.png

# ---------------------------------------------------------------- partition
.PHONY: flow-subblock-stamp flow-subblock-synth flow-subblock-floorplan flow-subblock-place
.PHONY: flow-subblock-cts flow-subblock-grt flow-subblock-route flow-subblock-final
.PHONY: flow-subblock-report flow-subblock-views flow-subblock-picture flow-subblock-clock-gates

flow-subblock-stamp:
	$(call flow_restore,txa_subblock)

# ABC maps the partition with LVT and RVT only. With SLVT offered it took
# SLVT for 36% of the cells at depth 7 (28.0% after placement, against the
# 28% limit), while placed setup had +12 ps to spare; repair then swaps to
# SLVT only where a path needs it.
SUBBLOCK_SYNTH_DONT_USE := $(FLOW_DONT_USE) *_SL

flow-subblock-synth: flow-subblock-stamp
	$(call flow_orfs,txa_subblock) synth DONT_USE_CELLS="$(SUBBLOCK_SYNTH_DONT_USE)"
	$(call flow_record,txa_subblock,synth)

flow-subblock-floorplan: flow-subblock-synth
	$(call flow_orfs,txa_subblock) floorplan
	$(call flow_record,txa_subblock,layout)

flow-subblock-place: flow-subblock-floorplan
	$(call flow_orfs,txa_subblock) place
	$(call flow_record,txa_subblock,layout)

flow-subblock-cts: flow-subblock-place
	$(call flow_orfs,txa_subblock) cts
	$(call flow_record,txa_subblock,layout)

flow-subblock-grt: flow-subblock-cts
	$(call flow_orfs,txa_subblock) grt
	$(call flow_record,txa_subblock,layout)

flow-subblock-route: flow-subblock-grt
	$(call flow_orfs,txa_subblock) route
	$(call flow_record,txa_subblock,layout)

flow-subblock-final: flow-subblock-route
	$(call flow_finish,txa_subblock)
	$(call flow_record,txa_subblock,layout)

# Pictures of the routed partition: cells, and the final report's routing
flow-subblock-picture: flow-subblock-final
	$(call flow_picture,txa_subblock,6_final)
	$(call flow_routing_picture,txa_subblock,500)

flow-subblock-report: flow-subblock-place
	$(call flow_timing,txa_subblock,3_place,func)
	$(call flow_timing,txa_subblock,3_place,shift)
	$(call flow_picture,txa_subblock,3_place)

# Each timing view is written in a session of its own, because with both
# corners loaded the fast view takes the slow clock-to-output. The views,
# the abstract and the GDS that the top reads are copied to views/. CI
# writes them from the placed partition (VIEW_STAGE=3_place), so that the
# top can be synthesized without routing the partition.
SUBBLOCK_VIEWS := $(FLOW_WORK)/txa_subblock/views
VIEW_STAGE     ?= 6_final

flow_view = test $(call flow_results,txa_subblock)/txa_subblock_$(1).lib -nt $(call flow_results,txa_subblock)/$(VIEW_STAGE).odb || \
            $(call flow_orfs,txa_subblock) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
              CORNERS=$(1) VIEW_SOURCE=$(VIEW_STAGE) RUN_LOG_NAME_STEM=views_$(1)

# The mean clock arrival at the port registers, for the top's spine, in a
# session of its own, from a database with its clock tree
flow_latency = test $(call flow_results,txa_subblock)/txa_subblock_slow.latency -nt $(call flow_results,txa_subblock)/$(VIEW_STAGE).odb || \
               $(call flow_orfs,txa_subblock) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
                 CORNERS=slow VIEW_SOURCE=$(VIEW_STAGE) VIEW_LATENCY=1 RUN_LOG_NAME_STEM=views_latency

flow-subblock-views: $(if $(filter 3_place,$(VIEW_STAGE)),flow-subblock-place,flow-subblock-final)
	$(call flow_view,slow)
	$(call flow_view,typ)
	$(call flow_view,fast)
	$(if $(filter 3_place,$(VIEW_STAGE)),rm -f $(call flow_results,txa_subblock)/txa_subblock_slow.latency,$(flow_latency))
	mkdir -p $(SUBBLOCK_VIEWS)
	for file in txa_subblock.lef txa_subblock_slow.lib txa_subblock_typ.lib txa_subblock_fast.lib; do \
	  cmp -s $(call flow_results,txa_subblock)/$$file $(SUBBLOCK_VIEWS)/$$file || \
	    cp $(call flow_results,txa_subblock)/$$file $(SUBBLOCK_VIEWS)/$$file; \
	done
	if [ -f $(call flow_results,txa_subblock)/txa_subblock_slow.latency ]; then \
	  cmp -s $(call flow_results,txa_subblock)/txa_subblock_slow.latency $(SUBBLOCK_VIEWS)/txa_subblock_slow.latency || \
	    cp $(call flow_results,txa_subblock)/txa_subblock_slow.latency $(SUBBLOCK_VIEWS)/txa_subblock_slow.latency; \
	else \
	  rm -f $(SUBBLOCK_VIEWS)/txa_subblock_slow.latency; \
	fi
	if [ $(VIEW_STAGE) = 6_final ]; then \
	  cmp -s $(call flow_results,txa_subblock)/6_final.gds $(SUBBLOCK_VIEWS)/txa_subblock.gds || \
	    cp $(call flow_results,txa_subblock)/6_final.gds $(SUBBLOCK_VIEWS)/txa_subblock.gds; \
	else \
	  rm -f $(SUBBLOCK_VIEWS)/txa_subblock.gds; \
	fi

# ---------------------------------------------------------------- top
.PHONY: flow-top-stamp flow-top-synth flow-top-floorplan flow-top-global-place flow-top-place
.PHONY: flow-top-cts flow-top-grt flow-top-route flow-top-final flow-top-report flow-top-picture

flow-top-stamp: flow-subblock-views
	$(call flow_restore,txa_top)

flow-top-synth: flow-top-stamp
	$(call flow_orfs,txa_top) synth
	$(call flow_record,txa_top,synth)

flow-top-floorplan: flow-top-synth
	$(call flow_orfs,txa_top) floorplan
	$(call flow_record,txa_top,layout)

flow-top-global-place: flow-top-floorplan
	$(call flow_orfs,txa_top) $(call flow_results,txa_top)/3_3_place_gp.odb
	$(call flow_record,txa_top,layout)

flow-top-place: flow-top-floorplan
	$(call flow_orfs,txa_top) place
	$(call flow_record,txa_top,layout)

flow-top-cts: flow-top-place
	$(call flow_orfs,txa_top) cts
	$(call flow_record,txa_top,layout)

flow-top-grt: flow-top-cts
	$(call flow_orfs,txa_top) grt
	$(call flow_record,txa_top,layout)

flow-top-route: flow-top-grt
	$(call flow_orfs,txa_top) route
	$(call flow_record,txa_top,layout)

flow-top-final: flow-top-route
	$(call flow_finish,txa_top)
	$(call flow_record,txa_top,layout)

flow-top-report: flow-top-place
	$(call flow_timing,txa_top,3_place,func)
	$(call flow_timing,txa_top,3_place,shift)
	$(call flow_picture,txa_top,3_place)

# Pictures of the routed top: cells, and the final report's routing
flow-top-picture: flow-top-final
	$(call flow_picture,txa_top,6_final)
	$(call flow_routing_picture,txa_top,1000)

# ---------------------------------------------------------------- clock gate report
# Clock gates and the trees below them in the partition's clock-tree
# database, on global-route parasitics at SS (scripts/clock_gates.tcl)
flow-subblock-clock-gates: flow-subblock-cts
	mkdir -p $(FLOW_WORK)/txa_subblock/reports
	CLOCK_GATES_DB=$(call flow_results,txa_subblock)/4_cts.odb CLOCK_GATES_ROUTE=1 \
	CLOCK_GATES_SDC=$(CURDIR)/flow/sdc/txa_subblock.sdc \
	CLOCK_GATES_LIBS="$$($(call flow_orfs,txa_subblock) -s print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	CLOCK_GATES_OUT=$(FLOW_WORK)/txa_subblock/reports/clock_gates.csv \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TIMING_MODE=func \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLK_ROUTING_LAYER=M4 \
	openroad -no_splash -threads $(FLOW_THREADS) -exit $(CURDIR)/scripts/clock_gates.tcl
