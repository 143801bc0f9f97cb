# ============================================================================
# config.mk : top-level flow settings, ASAP7
# ============================================================================

export DESIGN_NAME     = txa_top
export DESIGN_NICKNAME = txa_top
export PLATFORM        = asap7

FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG))..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
PARTITION   := $(abspath $(FLOW_DIR)/../build/flow/txa_subblock/views)

# ---------------------------------------------------------------- libraries and corners
# The partition enters as its abstract and its own views of each corner.
# The first Vt named gives the flops, ties and clock buffers.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PARTITION)/txa_subblock.lef
export ADDITIONAL_GDS  = $(PARTITION)/txa_subblock.gds
SRAM_LIBS              = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PARTITION)/txa_subblock_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION)/txa_subblock_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PARTITION)/txa_subblock_fast.lib

# ---------------------------------------------------------------- synthesis
# The partition enters synthesis as the black box of its timing view, so
# neither its RTL nor its SRAM wrapper is read here.
export VERILOG_FILES          = $(PROJECT_DIR)/rtl/txa_pkg.sv \
                                $(PROJECT_DIR)/rtl/common/txa_sync.sv \
                                $(PROJECT_DIR)/rtl/common/txa_clock_gate.sv \
                                $(PROJECT_DIR)/rtl/common/txa_sram_256x64.sv \
                                $(PROJECT_DIR)/rtl/common/txa_sram_256x32.sv \
                                $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(FLOW_DIR)/sdc/txa_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 892.8
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
# ABC maps the adders, because the stock full and half adders are slow at SS.
export ADDER_MAP_FILE         =

# ---------------------------------------------------------------- floorplan
export DIE_AREA             = 0 0 482.184 260.28
export CORE_AREA            = 2.16 2.16 480.024 258.12
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/txa_top/macros.tcl
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/common/scan_swap.tcl
# Synchronizer stages stay off the scan chains
export SCAN_KEEP            = *_sync.*
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/txa_top/pins.tcl
export PDN_TCL              = $(FLOW_DIR)/txa_top/pdn.tcl

# ---------------------------------------------------------------- placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
# The late chains, then the scan crossings moved into the row's gaps
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/txa_top/global_place.tcl
export IO_PLACER_H                   = M4 M6
export IO_PLACER_V                   = M5
export PLACE_DENSITY                 = 0.55
export POST_RESIZE_TCL               = $(FLOW_DIR)/common/place_repair.tcl

# ---------------------------------------------------------------- clock tree
# As in the partition, timing is repaired once the SDC is read again with
# propagated clocks. A buffered spine carries the clock from the port to
# taps in the strip and the south band and to the partition pins, and the
# tree builder grows trees below the taps only. The partitions' branches
# are made early by their insertion delay, which is read from their slow
# view, and the taps are balanced, once the tree is built.
export PROJECT_SDC_FILE       = $(FLOW_DIR)/sdc/txa_top.sdc
export PRE_CTS_TCL            = $(FLOW_DIR)/txa_top/cts_prepare.tcl
# SLVT clock buffers, as on the spine, for the insertion limit at SS
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
# Small clusters keep each leaf net short, as in the partition. A buffer
# every 30 um as well made the top's tree 11 levels deep over the 500 um die
# (up to 850 ps at SS), so the tree builder spaces its buffers itself here.
# T8 read 106.8 ps of clock slew at TT against 60 ps at 50 register clock
# pins, on the 12-sink leaves behind the tagger's entry gates in the crowded
# north strip; the same leaves read 51 to 58 ps at SS on the placement
# estimate of a trial tree, so routing doubles them. Leaves of 8 sinks
# within 15 um halve each leaf's load and wire.
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 15
# The builder kept 8 sinks to a leaf but not the diameter behind the clock
# gates: T10's station and tagger entry leaves spread over up to 109 um and
# read 81.8 ps at TT. cts_spine.tcl splits a leaf wider than this
# (half-perimeter, um) onto copies of its buffer.
export CTS_LEAF_SPAN          = 30
# A branch net of buffers below a tree's root buffer whose loads span more
# than CTS_BRANCH_SPAN um is split into parts of at most CTS_BRANCH_PART um,
# each on a copy of its driver (cts_spine.tcl, wide branches). On T23
# station 3's tree carried a west cluster of registers on branch nets of
# 112 to 130 um from buffers beside its east cluster, and the west
# registers were clocked up to 185 ps after the east ones once routed. On
# T23's placement the split takes 25 branch nets, all in the gated trees
# of the stations, the tagger entries and the ingress gates (up to 156 um),
# and none below the spine taps, whose branch nets span at most 77 um.
export CTS_BRANCH_SPAN        = 80
export CTS_BRANCH_PART        = 50
# A clock net below the spine whose estimated slew at a load exceeds
# CTS_FAR_SLEW ps at SS, with a load more than CTS_FAR_REACH um from its
# driver, is rebuilt on part buffers, a hub and repeaters (cts_spine.tcl).
# On T15's placement, net12298 read 433.5 ps there (0.44 to 0.63 ns once
# routed). At 120 ps the trial also took net12296 (120.9 ps), a net of
# station clock gates, and its two added levels made every gated tree of
# stations 0 and 1 later, raising the spine target from 490.5 to 526.2 ps;
# the next nets read 126.4 ps and below on the estimate and stayed under
# the clock slew limits once routed on T15.
export CTS_FAR_SLEW           = 150
export CTS_FAR_REACH          = 80
export CTS_FAR_PART           = 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/txa_top/cts_spine.tcl
# Run T7 ended 9.3 ps short of hold at FF (109 endpoints) and with 279 pins
# over the slew limit at SS, on the long wires into the scan lockup latches,
# so the repairs keep margins for routing. A hold margin of 25 ps (T8) built
# chains of HB4 delay cells on the map_data and rx_in input paths, which
# then missed setup by 45 to 82 ps. The routed ECO mends the last hold
# misses on extracted parasitics with setup in view: on T10's routed
# database (10 ps here, hold -41.4 ps at FF, 894 endpoints) its repair,
# with its hold buffer cap raised to 3%, ended at setup +25.1 ps and hold
# -19.9 ps on its estimate (runs/routed_eco.rst, section 7), so the margin
# is 10 ps.
export SETUP_SLACK_MARGIN     = 5
export HOLD_SLACK_MARGIN      = 10
export SLEW_MARGIN            = 30
export CAP_MARGIN             = 20
export SKIP_REPORT_METRICS    = 1

# ---------------------------------------------------------------- global route
# Timing is repaired again on global-route parasitics. Up to run T6 this
# was left to the routed ECO, because the partition's gated trees made its
# views' clock arrivals far worse there than on the placement estimate.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/txa_top/grt_repair.tcl
# The partition row's channels close below M7 in every global route, the
# routed ECO's too, so that the strip-to-band nets cross on M7
export GRT_CHANNELS_TCL        = $(FLOW_DIR)/txa_top/grt_channels.tcl
# A trial global route of the first netlist overflowed along the partitions'
# south edges. The route goes on with its overflow, which detailed routing
# must then clear, so that the congestion map of the full netlist is seen.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# ---------------------------------------------------------------- routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ---------------------------------------------------------------- routed ECO
# The fill stage starts from the routed database, so the ECO hook there
# repairs the last violations on extracted parasitics and routes the nets
# that the repair touched, with every other wire kept, as in the partition.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/common/eco.tcl
export ROUTED_ECO            = 1
# With the untouched wires kept the router stopped twice on T10's routed
# database with DRT-1231 (the scan-enable pin of an untouched station flop,
# u_trunk.g_station[0].held_data[28], without an access point) before its
# first pass, also with a pin access of every instance run first. Routing
# every signal net again converged on the same database with no violation
# in 3,263 s (runs/routed_eco.rst, sections 6 and 7); the ECO falls back to
# that when the router stops so. On T11 that fallback, after the stop in
# the same session, stalled at 260 violations, and the flow finished T11
# without the ECO (runs/closure_top.rst, section 6). T12's ECO with the
# untouched wires kept stopped twice with DRT-1231 (the scan-enable pins of
# u_tagger.entry_data[964] and u_trunk.g_station[2].map_register[65]), and
# after the second retry its route held 552 violations from its third
# iteration to its 64th, most of them between the CTS roots' clock nets
# and the supply straps. Every signal net is routed again, in a session
# whose router has not stopped before. On T17 that reroute took the
# repaired setup at SS from +6.0 to -16.8 ps (sign-off: -19.5 ps, five
# endpoints behind txv_valid), so a second round repairs on that route's
# extraction and routes only the nets that it touched, with every other
# wire kept (flow/common/eco.tcl).
export ECO_REROUTE_ALL        = 1
export ECO_REROUTE_ALL_ROUNDS = 1
export ECO_ROUNDS             = 2
# Setup is repaired to 25 ps in the ECO, since the routes of the touched
# nets took the partition's repaired setup at SS from +25.9 to +1.7 ps (P16)
export ECO_SETUP_MARGIN      = 25
# The setup repair keeps its buffers (its buffer removal stopped T12's ECO
# with RSZ-0074); after the hold cells, setup is repaired to the 10 ps that
# the hold cells keep, and a hold miss left then gets delay cells again
# (flow/common/eco.tcl).
export ECO_KEEP_BUFFERS      = 1
export ECO_SETUP_AFTER_HOLD  = 10
export ECO_HOLD_AFTER_SETUP  = 1
# Port registers within 5% of the period (44.6 ps) of the mean register
# arrival at each corner: groups whose port registers lie further than
# 30 ps from it get a spine delay buffer more or fewer (eco.tcl, port clock
# balance). The flow's extraction read the groups within 3 ps of sign-off
# on T12.
export ECO_CLOCK_BALANCE     = 1
export ECO_PORT_SKEW_TARGET  = 30
# The scan crossings take wide wires in the ECO's route (eco.tcl)
export ECO_WIDE_NETS         = scan_cross_*_net
# A register clock pin over 60 ps of slew at SS moves to the nearest leaf
# buffer of its net, or its driver is sized up (eco.tcl, clock slew):
# sign-off's limit is 60 ps at TT, and T22's one pin over it read 97.8 ps
# at SS on the flow's extraction and 82.7 ps at TT at sign-off, the next
# pin 33 ps at SS.
export ECO_CLOCK_SLEW        = 60
# The fill stage erases the settings of the earlier stages (fill cells,
# padding, routing layers), which the ECO needs.
export KEEP_VARS             = 1

# ---------------------------------------------------------------- final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# The same hook mends the last slew misses (final_slew.tcl) and gives the
# paths into the partitions the hold that their views do not show
# (final_hold.tcl): each partition input pin below FINAL_BOUNDARY_HOLD ps of
# hold on the views gets slower threshold flavours on its path. Flat timing
# of T24 at FF read most such paths 2.7 to 10.0 ps worse than the views
# did; the margin is that 10.0 ps and 2 ps for a layout that differs.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/txa_top/final_rc.tcl
export FINAL_BOUNDARY_HOLD  = 12
