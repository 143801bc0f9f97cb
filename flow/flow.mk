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

# Placed timing of one mode at the slow corner, in logs/.../timing_MODE.log
flow_timing = $(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_report.tcl \
                CORNERS=slow TIMING_MODE=$(3) REPORT_SOURCE=$(2) RUN_LOG_NAME_STEM=timing_$(3)

# Placement picture beside the stage's database
FLOW_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
               asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
               asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
               fakeram_256x128.lef fakeram_256x64.lef fakeram7_256x32.lef) \
             $(call flow_results,txa_subblock)/txa_subblock.lef
flow_picture = $(call flow_orfs,$(1)) $(2).odb.def && \
               klayout -zz -r $(CURDIR)/flow/common/picture.py \
                 -rd def_file=$(call flow_results,$(1))/$(2).odb.def \
                 -rd lefs="$(filter-out %/$(1).lef,$(wildcard $(FLOW_LEFS)))" \
                 -rd png=$(FLOW_WORK)/$(1)/$(2).png

# ---------------------------------------------------------------- partition
.PHONY: flow-subblock-synth flow-subblock-floorplan flow-subblock-place flow-subblock-report
.PHONY: flow-subblock-views

flow-subblock-synth:
	$(call flow_orfs,txa_subblock) synth

flow-subblock-floorplan:
	$(call flow_orfs,txa_subblock) floorplan

flow-subblock-place:
	$(call flow_orfs,txa_subblock) place
	cp $(call flow_results,txa_subblock)/3_place.odb $(FLOW_WORK)/txa_subblock/placed.odb

flow-subblock-report: flow-subblock-place
	$(call flow_timing,txa_subblock,3_place,func)
	$(call flow_timing,txa_subblock,3_place,shift)
	$(call flow_picture,txa_subblock,3_place)

# Each timing view is written in a session of its own, because with both
# corners loaded the fast view takes the slow clock-to-output. A view is
# written again only when the placed database is newer, so that the top is
# not synthesized again for nothing.
flow_view = test $(call flow_results,txa_subblock)/txa_subblock_$(1).lib -nt $(call flow_results,txa_subblock)/3_place.odb || \
            $(call flow_orfs,txa_subblock) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
              CORNERS=$(1) VIEW_SOURCE=3_place RUN_LOG_NAME_STEM=views_$(1)

flow-subblock-views: flow-subblock-place
	$(call flow_view,slow)
	$(call flow_view,typ)
	$(call flow_view,fast)

# ---------------------------------------------------------------- top
.PHONY: flow-top-synth flow-top-floorplan flow-top-global-place flow-top-place flow-top-report

flow-top-synth: flow-subblock-views
	$(call flow_orfs,txa_top) synth

flow-top-floorplan: flow-subblock-views
	$(call flow_orfs,txa_top) floorplan

flow-top-global-place: flow-subblock-views
	$(call flow_orfs,txa_top) $(call flow_results,txa_top)/3_3_place_gp.odb
	cp $(call flow_results,txa_top)/3_3_place_gp.odb $(FLOW_WORK)/txa_top/placed.odb

flow-top-place: flow-subblock-views
	$(call flow_orfs,txa_top) place

flow-top-report: flow-top-global-place
	$(call flow_timing,txa_top,3_3_place_gp,func)
	$(call flow_timing,txa_top,3_3_place_gp,shift)
	$(call flow_picture,txa_top,3_3_place_gp)
