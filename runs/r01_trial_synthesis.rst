Run 01: trial synthesis and the number of tap lanes
===================================================

The whole RTL was synthesized with the flow's Yosys at the WC corner, hierarchically, once with
``TAP_LANES = 16`` and once with ``TAP_LANES = 8``. Both runs used the same settings (threshold
flavours RVT, LVT and SLVT, ``ABC_AREA = 1``, no adder map, ``SYNTH_ARGS = -noabc``) and were timed
unplaced in OpenSTA at SS against a 909 ps clock. The counts are cells of the mapped netlist, buffers
and ties included, without the eight SRAMs.

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - 16 lanes
     - 8 lanes
   * - projection and reference depths (``u_project``)
     - 35,467
     - 35,467
   * - crossbar
     - 19,360
     - 9,840
   * - tile tags
     - 14,186
     - 14,126
   * - compare and reduction
     - 7,864
     - 6,767
   * - three reciprocals
     - 19,185
     - 19,108
   * - tap generator
     - 6,563
     - 6,563
   * - AXI4-Lite configuration
     - 6,093
     - 6,094
   * - result port
     - 4,142
     - 4,142
   * - pass sequencer
     - 2,723
     - 2,707
   * - request port and face select
     - 3,538
     - 3,538
   * - eight banks
     - 3,888
     - 3,888
   * - whole design
     - 123,056
     - 112,287
   * - flip-flops
     - 8,484
     - 8,098

The plan estimated about 47,000 cells. The front-end arithmetic is most of the difference: the three
Newton reciprocals and the five 24 x 24 products of the projection and depth stages came to 54,600
cells, against about 13,000 planned. Neither lane count comes near 50,000, and 8 lanes is the nearer,
so ``TAP_LANES`` is set to 8. Nothing was added or removed to move the count. At 8 lanes a pass takes
two cycles through the crossbar and the reduction, throughput on hits is one interior lookup every two
clocks, and the latency limit rises by one cycle.

Synthesis settings
------------------

The same RTL at 8 lanes was synthesized with four settings to choose the flow's. WNS is unplaced, at
SS, with 27 ps of uncertainty and no wire load.

.. list-table::
   :header-rows: 1

   * - flavours
     - ABC script
     - adder map
     - cells
     - SLVT share
     - WNS (ps)
   * - RVT LVT SLVT
     - area (``ABC_AREA = 1``)
     - none
     - 112,287
     - 41.2%
     - 0
   * - RVT LVT SLVT
     - speed
     - none
     - 88,879
     - 30.5%
     - -112
   * - RVT LVT
     - area (``ABC_AREA = 1``)
     - none
     - 113,215
     - 0%
     - -14
   * - RVT LVT
     - speed
     - stock
     - 79,183
     - 0%
     - -562

The first setting breaks the SLVT limit of 32% of cells before any repair, and its 112,287 cells are
more than the locked bar of 100,000. The flow takes the second (``flow/config.mk``): 88,879 cells and
30.5% SLVT, with its worst paths in the stage-5 partial products of the projection (``s5_b_low``,
``s5_u_high``), 112 ps short before placement. The third keeps every cell out of SLVT and is 14 ps
short, but at 113,215 cells it is also over the bar. The stock adder map saves another 10,000 cells
but leaves the same products 562 ps short, because its full-adder cells are slow at SS. Run 02 shows
what placement made of the chosen setting.
