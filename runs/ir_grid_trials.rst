Grid trials for static drop on run 10's layout
==============================================

Run 10's sign-off left static IR drop open at 3.53% on VDD and 3.05% on VSS, against 3% of 0.7 V (21
mV). Three grids were tried on copies of run 10's routed database. In each, the grid was ripped up
and rebuilt with pdngen and the stage's own code, the feed points were written again by
``scripts/power_sources.tcl``, and the sign-off's own PSM script for each net (``ir/VDD.tcl`` and
``ir/VSS.tcl`` of run 10) was run with only the database and the feed points changed. The cells,
signal wires and instance power are run 10's, and the new grid shapes overlap the signal wires where
they moved. Run 10's plan rebuilt the same way gave 3.53% and 3.05% again, so the rebuild itself
changes nothing. Every figure below comes from the solver on run 10's routed database with the grid
named in its row.

Where the drop is
-----------------

The solver's network was written with ``write_pg_spice`` from the same script (1,508,335 resistors).
Its node voltages were solved outside the project with the pin voltages of ``ir/NET.voltage.csv``
held, and the currents leaving the feed points add up to the 97.41 mA of the pins. The path below
runs from the pin to a feed point, each step along the largest current flowing in, so its drops add
up to the pin's drop.

.. list-table:: Drop along the path from the worst pins, run 10's grid (mV)
   :header-rows: 1

   * - pin
     - rail to its strap
     - stack
     - M9 strap
     - rails and stacks to a fed strap
     - total
   * - VDD, ``clkbuf_5_7_0_clk_regs`` (64.53, 12.69), west channel
     - 6.23 (6.7 um)
     - 2.67
     - 10.76 (57.818 um, up 86 um)
     - 5.04
     - 24.70
   * - VSS, ``g_bank[6].u_bank/u_sram/hold4129`` (172.02, 31.32), east channel
     - 4.12 (7.1 um)
     - 3.52
     - 8.42 (179.134 um, up 62 um)
     - 5.27
     - 21.32
   * - VDD, ``clkbuf_leaf_266_clk_regs`` (35.80, 34.29), west edge
     - 4.02 (6.9 um)
     - 3.14
     - 9.39 (28.862 um, up 91 um)
     - 7.94
     - 24.48

The channel's straps lie under no bump, and its rails reach no other strap, so the channel's current
runs along M9 out of the SRAM row to rails that reach a fed strap. The strap is the largest share
(44% of the worst VDD pin). The west edge is the same case for VDD, since its rows in the SRAM rows
reach no VDD strap under a pad.

Grids
-----

- a. M8 ties 1.6 um wide at the bump row over each SRAM row and every 10 um from it, four to a row,
  join each channel's VDD strap to the VDD strap of the SRAM west of it and its VSS strap to the VSS
  strap of the SRAM east of it. With run 10's pair order each tie crossed the other net's strap over
  the SRAM, and M8.S.8 left out 72 SRAM stacks of each net (18 of the 55 on each of the four SRAMs
  beside the channels). The SRAM pairs were turned round (VSS west, VDD east), so that each tie
  joins two neighbouring straps of its own net and crosses none.
- b. As a, and each region of rows beside the SRAMs that a bump pad reaches gets a pair under that
  pad: the west edge (33.013 um), the east edge (203.912 um) and the centre (118.476 um, as before).
- c. As b, with the pairs spread at most 10 um apart instead of 14.6 um, for the rail share.

.. list-table:: Static drop, solver on run 10's routed database
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst VDD pin
     - worst VSS pin
   * - run 10 (sign-off)
     - 3.53% (24.7 mV)
     - 3.05% (21.3 mV)
     - ``clkbuf_5_7_0_clk_regs`` (64.53, 12.69), west channel
     - ``hold4129`` (172.02, 31.32), east channel
   * - a
     - 3.81% (26.7 mV)
     - 2.40% (16.8 mV)
     - ``clkbuf_leaf_266_clk_regs`` (35.80, 34.29), west edge
     - ``clkbuf_5_30_0_clk_regs`` (144.40, 173.34), centre
   * - b
     - 2.81% (19.7 mV)
     - 2.40% (16.8 mV)
     - ``clkbuf_5_31_0_clk_regs`` (152.12, 156.87), centre
     - ``clkbuf_5_30_0_clk_regs`` (144.40, 173.34), centre
   * - c
     - 2.51% (17.6 mV)
     - 2.74% (19.2 mV)
     - ``g_bank[5].u_bank/rdata_q[55]$_DFFE_PP_`` (85.35, 26.19)
     - ``clkbuf_5_31_0_clk_regs`` (152.12, 156.60), centre

.. list-table:: Worst drop by region, VDD / VSS, run 10's grid and grid b
   :header-rows: 1

   * - region
     - run 10
     - b
   * - west channel
     - 3.53% / 2.95%
     - 2.08% / 1.96%
   * - east channel
     - 2.90% / 3.05%
     - 1.89% / 1.95%
   * - west edge
     - 3.50% / 1.96%
     - 1.60% / 2.07%
   * - centre
     - 2.76% / 2.48%
     - 2.81% / 2.40%
   * - rows between the SRAM rows
     - 3.13% / 2.18%
     - 2.22% / 2.25%
   * - SRAMs
     - 2.26% / 2.24%
     - 2.24% / 2.24%

Grid a moved SRAM 4's VDD strap 5 um away from the west edge, which made that edge worse. Grid c's
even spreading put a VSS strap at 153.825 um, across the west edge of SRAMs 2 and 6 and beyond the
end of the rows at 152.82 um, so it reaches no rail. Its worst VSS pin is then 9.2 um of rail from a
strap, and the grid costs 1,244 more stacks. Grid b is the one in the flow. At its worst VDD pin the
rails now carry the largest share (9.45 of 19.67 mV: 5.47 mV over 6.9 um to strap 145.175 um, 3.98
mV in the rows between the SRAM rows), then the unfed M9 strap (5.28 mV) and the stacks (4.95 mV).

Grid b in the flow
------------------

``make pdn`` on a copy of run 10's ``scan.odb``, in a build folder of its own (``logs/pdn.log``)::

    pdn: 17 M9 pairs at 6.260, 19.636, 33.013, 43.913, 60.318, 74.678, 89.277, 103.877, 118.476, 133.075, 147.675, 162.274, 176.634, 193.013, 203.912, 217.275, 230.638 um
    pdn: 32 M8 ties, 128 spines, 176 single V8 cuts replaced by the ties' arrays
    pdn: VDD stacks on each SRAM 55 55 55 55 55 55 55 55
    pdn: VSS stacks on each SRAM 55 55 55 55 55 55 55 55
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    wall 207.82 s, peak memory 1802588 kB

The stage checks that every planned strap and tie is in the grid, that every rail keeps a stack,
that every M8 pad is 1 um from each tie or covered by it or a spine, and that no grid shape on M1 to
M4 lies in the keep-out. With the spines left out, it stopped as it should::

    Error: pdn.tcl, 478 pdn: an M8 pad of VDD at (164.68, 36.364) um is closer than 1.0 um to a tie

``make check_power_sources`` passes with the new feed points, 35 for each net (30 before). The feed
rule itself is unchanged.

.. list-table:: Grid shapes, run 10 and grid b
   :header-rows: 1

   * - item
     - run 10
     - b
   * - strap pairs, stack columns
     - 17, 34
     - 17, 34
   * - stacks to M9, both nets
     - 11,219
     - 11,219
   * - stacks left out under the ties
     - none
     - none
   * - M8 ties, V8 arrays of 14 x 14 cuts, spines
     - none
     - 32, 64, 128

Grid b takes the same tracks on M3 to M7 as run 10: one vertical track on M3, M5 and M7 under each
of the 34 stack columns, and the stack pads on M4 and M6 every 0.54 um. Four pairs moved (18.811 to
19.636, 31.362 to 33.013, 205.554 to 203.912 and 218.096 to 217.275 um). Under the turned SRAM pairs
the stacks moved to the other net's pin rows over the SRAMs and to the other net's rails, 0.27 um
away, between the SRAM rows. The ties and spines lie on M8, which no signal uses.

Rule checks
-----------

The M6, M7, V6, V7, M8, M9 and V8 rules of the sign-off's deck (``drc/deck.drc`` of run 10) were run
with KLayout on every grid shape from M6 to M9 of grids a, b and c, written from the database to
GDS. Each gives only M8.W.2 and V7.M8.AUX.2 (b: 21,702 and 11,219), the two markers of run 10's grid
(22,438 and 11,219) and stock rules for the sign-off. None gives M8.S.*, M8.W.5, V8.* or M9.*. The
same run with two pads added 0.5 um and 0.99 um from a tie marks both as M8.S.8, so the rule does
see them.

The whole deck also ran on two windows of 44 x 46 um (west channel in the south row, east channel in
the north row) of grid b's GDS, streamed as the flow streams ``final.gds``, and on the same windows
of run 10's GDS. M8.W.2 falls from 778 to 594 and from 832 to 648, and no other rule of M7 to M9
differs. Grid b adds M4.S.1, M4.AUX.3, M6.S.1 and M6.AUX.3 markers (2 to 18 in each window), all
under the turned SRAM pairs, where the moved stacks meet run 10's signal wires in the copy.

Not checked
-----------

Grid b has not been through placement, routing or the sign-off. Its figures rest on run 10's cells,
wires and power, and the VDD margin is 1.3 mV, so a run with new placement or a new clock tree can
reach the limit again. The router's own check and LVS have not seen the ties or their V8 arrays, and
the full DRC ran on two windows only. The static drop stays on the pending list until a full run
signs it off.

End pairs, on run 11's layout
-----------------------------

Run 11 put grid b through placement and routing and read 3.026% (21.2 mV) on VDD, at
``clkbuf_5_31_0_clk_regs`` (152.12, 156.87) at the east end of the centre region. The rows there
end at 152.82 um against the halo of SRAMs 2 and 6, and the nearest VDD strap was 145.175 um, so
the pin sat 6.9 um of rail from its strap. In grid b each pair is VDD west and VSS east, so the
east end of every region is nearer VSS, and the pairs are spread between the SRAM pairs with no
regard to where the rows stop.

Grid d is a fourth change to the grid, after the three trials above, aimed at the rails' share that
the trials had measured. It adds a pair at each end of every row region that a pad reaches, where no other pair stands
within 10 um, and fills the gaps again at 14.6 um at most. Only the centre region gains pairs (5
to 7, at 10.0 um), and the feed rule finds 45 points a net instead of 35. A pair flush with the
rows' end lost every stack (210 vias reported as obstructed by pdngen), so the end pairs stand 1 um
inside the ends. Both grids were rebuilt on a copy of run 11's ``final.odb`` and solved with run
11's own ``ir/VDD.tcl`` and ``ir/VSS.tcl``, as above.

.. list-table:: Static drop, solver on run 11's routed database
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst VDD pin
     - worst VSS pin
   * - run 11 (sign-off)
     - 3.026% (21.2 mV)
     - 2.52% (17.7 mV)
     - ``clkbuf_5_31_0_clk_regs`` (152.12, 156.87), centre
     - ``clkbuf_leaf_253_clk_regs`` (88.29, 14.04), centre
   * - b, rebuilt
     - 3.03% (21.2 mV)
     - 2.52% (17.7 mV)
     - ``clkbuf_5_31_0_clk_regs`` (152.12, 156.87), centre
     - ``clkbuf_leaf_253_clk_regs`` (88.29, 14.04), centre
   * - d
     - 2.37% (16.6 mV)
     - 2.37% (16.6 mV)
     - ``clk_leaf_delay_171712`` (66.58, 143.91), rows between the SRAM rows
     - ``clkbuf_5_2_0_clk_regs`` (3.62, 52.38), rows between the SRAM rows

Run 11's worst VDD pin reads 2.04% with grid d, and the centre region is no longer the worst on
either rail (VDD 2.04%, VSS 1.62%). Grid d is the one in the flow. The solver took about two
minutes a net on one thread, and the grid itself 217 s.
