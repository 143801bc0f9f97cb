=============================
Hamster-TXA integration notes
=============================

1 Design
========

Hamster-TXA is the transmit tone assembler of the 6 GHz radio. It is one
hard block, ``txa_top``, of about 500 by 260 um in ASAP7, which holds four
placements of the hardened partition ``txa_subblock``. The constellation
mapper feeds it from the north, and it drives the spatial mapper on the
south. The receive FFT bus to the channel estimator crosses it from west to
east through three register stages. Its function and ports are given in the
Hamster-TXA specification and the Hamster-TXA interface specification.

2 Hand-off views
================

The views are built by ``make`` from the block's own checkout, with the
installed tools, into ``build/flow/LEVEL/results/asap7/LEVEL/base/`` for the
levels ``txa_subblock`` and ``txa_top``. Their state is listed below.

==================  ==================================  ===========================  ====================
View                File                                make target                  Built by make
==================  ==================================  ===========================  ====================
Partition netlist   ``1_2_yosys.v``                     ``flow-subblock-synth``      Yes, from synthesis
Top netlist         ``1_2_yosys.v``                     ``flow-top-synth``           Yes, from synthesis
Partition LEF       ``txa_subblock.lef``                ``flow-subblock-views``      Yes, from placement
Partition Liberty   ``txa_subblock_slow.lib``,          ``flow-subblock-views``      Yes, from placement
                    ``_typ.lib``, ``_fast.lib``
SDC                 ``flow/sdc/txa_top.sdc``,           None, source files           Not needed
                    ``flow/sdc/txa_subblock.sdc``
GDS                 ``6_final.gds``                     None yet                     Not built yet
SPEF                None yet                            None yet                     Not built yet
Top LEF, Liberty    None yet                            None yet                     Not built yet
Routed netlists     None yet                            None yet                     Not built yet
==================  ==================================  ===========================  ====================

The synthesized netlists are taken before the scan swap, and the top's
netlist holds the partitions as black boxes. The partition's LEF and its
Liberty views are written from the placed database with placement
parasitics, one corner in each session, and the SRAMs in them have typical
timing only, so their timing is an estimate until they are written again
from the routed database. The partition enters the top's flow through these
views.

Each SDC holds both modes, and the environment variable ``TIMING_MODE``
selects ``func`` or ``shift`` when the file is read. The port budgets in it
use ``at_mean_arrival`` from the sign-off tool's ``sdc.tcl``, so the SDC
reads only where that tool is installed.

3 Pin edges and orders
======================

The flow's pin scripts fix the edge, the span and the layer of every pin.
The order of the pins within a span is set by the pin placer in each run,
and it stays so until the floorplan is frozen. The top's pins are listed
below by edge, with spans in die coordinates.

=====  ====================================================  ======  ========================
Edge   Pins                                                  Layer   Span (um)
=====  ====================================================  ======  ========================
North  ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,     M5      x 0 to 500.04
       ``map_*``, ``txv_*``, ``ring_in_*``, ``ring_out_*``,
       ``scan_en``, ``test_mode``, ``scan_in[8:0]``,
       ``scan_out[8:0]`` (745 pins)
South  Lane 0: ``sm_valid[0]``, ``sm_first[0]``,             M5      x 8.160 to 123.072
       ``sm_data[127:0]``
South  Lane 1: ``sm_valid[1]``, ``sm_first[1]``,             M5      x 131.088 to 246.000
       ``sm_data[255:128]``
South  Lane 2: ``sm_valid[2]``, ``sm_first[2]``,             M5      x 254.016 to 368.928
       ``sm_data[383:256]``
South  Lane 3: ``sm_valid[3]``, ``sm_first[3]``,             M5      x 376.944 to 491.856
       ``sm_data[511:384]``
West   ``rx_in_valid``, ``rx_in_data[255:0]``                M4, M6  y 2.16 to 20.25
East   ``rx_out_valid``, ``rx_out_data[255:0]``              M4, M6  y 2.16 to 20.25
=====  ====================================================  ======  ========================

For the mapper team, the mapper, TX vector, ring, clock, reset and test pins
share the whole north edge. For the spatial-mapper team, each lane's 130 pins
lie below the partition that drives it, lane 0 on the west. For the receive
team, the input and output buses lie at the west and east ends of the 18.09
um south band, level with the three receive stages.

The partition's pins lie on its north edge (``clk``, ``rst_n``, ``wr_*``,
``ctl_*``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``)
and its south edge (``out_valid``, ``out_first``, ``out_data[127:0]``,
``status_*``), all on M5. All four placements are R0, so their pins stand
in the same place relative to each partition.

4 Clocks and resets
===================

The block needs the clocks and resets listed below. The behaviour of each
reset is given in the specification, section 10.

==============  =================================================================
Input           Requirement
==============  =================================================================
``clk``         892.8 ps (1.12 GHz) in ``func``, 10 ns in ``shift``
``ring_clk``    10 ns in both modes, asynchronous to ``clk`` at any phase
``rst_n``       Low active, asynchronous at the pin. Low for at least three ``clk`` cycles (2.68 ns) with ``clk`` running
``ring_rst_n``  Low active, asynchronous at the pin. Low for at least three ``ring_clk`` cycles (30 ns) with ``ring_clk`` running
``scan_en``     0 in ``func``, 1 in ``shift``
``test_mode``   0 in ``func``, 1 in ``shift``
==============  =================================================================

Both clocks are constrained with 27 ps of setup uncertainty and 8 ps of
hold uncertainty. Each reset pin feeds only its own three-flop synchronizer,
which sets the minimum pulse. Either domain can be reset alone while the
other runs, and the outcome of a ring access around a reset is given in the
interface specification, section 2.4.

5 Port budgets
==============

The top's budgets are the delays that the neighbouring blocks may take
outside this block, counted from the mean arrival of the clock at this
block's registers, with a minimum of 0 at every port. The chip's clock tree
must therefore give the neighbours' registers that same mean arrival. The
budgets in ``func`` are listed below.

=================  =====  ============  ==========  ==========================
Interface          Edge   Clock         Input       Output
=================  =====  ============  ==========  ==========================
Mapper ingress     North  ``clk``       400 ps      400 ps (``map_ready``)
TX vector          North  ``clk``       355 ps      355 ps (``txv_ready``)
Register ring      North  ``ring_clk``  4.0 ns      4.0 ns
Spatial mapper     South  ``clk``       None        490 ps
Receive FFT in     West   ``clk``       355 ps      None
Receive FFT out    East   ``clk``       None        355 ps
Test               North  See below     40%         40%
=================  =====  ============  ==========  ==========================

The test ports take 40% of their clock's period, with scan chain 8 on
``ring_clk`` and chains 0 to 7 on ``clk``. In ``shift`` every port takes 40%
of its 10 ns clock, 4.0 ns. The budgets assume a
``BUFx4_ASAP7_75t_R`` driving every input and a load of 4 fF on every output.

The partition has one set of budgets for all four placements. Its boundary
is registered on both sides, with a station or return register within 20 um
of every pin, and the outside takes 60% of the period (535.7 ps) on every
input and output. These first budgets have not yet been set again from flat
timing with extracted parasitics of both levels.

6 Power
=======

The top's supply pins are its M9 straps of ``VDD`` and ``VSS``, which follow
the chip's bump grid. The block's static IR-drop analysis rests on the bump
pitch and pad given in the specification, section 13.2, and on the share of
the limit given in section 15.7.
