Run 29: the compact derivative, trials to global routing and a first detailed route
====================================================================================

Run 29 is the set of trials that decided the compact derivative ``malbork_csf_x16c`` before its
clean run: the outline and pair centres, the power grid judged by the solver on the placed and
treed design, the placement density judged at placement, one flow to global routing at the
scripts that run 30 takes, and the first two iterations of detailed routing on that database, whose
extraction gave the hold margin of the tree step. Every flow stage ran at commit 8db147a's scripts
(or the variants named below) in ``build/x16c`` of the working checkout, at 8 or 12 threads as
stated.

Outline and pair centres
------------------------

The floorplan stage (``make floorplan LANES=16 OUTLINE=compact``):

::

    floorplan: compact outline, die 39935.0 um2 of at most 40000.0 um2
    floorplan: core 219.078 x 174.420 um (646 rows, 4057 sites), 38211.6 um2, 55.7% planned
    floorplan: die 223.425 x 178.740 um, ratio 1.2500
    floorplan: pairs under the pads for offsets 55.958 to 58.334 um, 57.145 um taken
    floorplan: SRAM pairs 57.145 um either side of the centre, every SRAM's strap pair under a bump pad

``make check_floorplan_pads_selftest LANES=16 OUTLINE=compact`` runs the stage with the pairs a
quarter of the core width from the centre, and it stops as it should::

    floorplan: pairs at 54.770 um from the centre, no bump pad reaches SRAM at x = 34.250 um, SRAM at x = 172.482 um

The synthesized netlist is ``malbork_csf_x16``'s (``make check_netlist LANES=16 OUTLINE=compact``:
digest 854a8f31...b211988 in both), and ``make check_netlist_selftest`` fails a copy with one cell
changed.

Power grid
----------

The sign-off's drop analysis needs a routed database, so the grids were judged by the same solver
on the trial databases: the sign-off's own PSM script of run 28 (``ir/VDD.tcl`` and ``ir/VSS.tcl``)
with only the database and the feed points changed, run 28's instance power by instance name and
its resistances. The names that match (all but the buffers that the tree and the repairs added in
each run) carry 61.6 mW of run 28's 70.1 mW in every row, so the figures are for comparing grids,
not a forecast of the sign-off. Each grid was rebuilt on the same placement (the compact level's
first placement, at 0.60 density). Drops in mV; "cells" leaves the SRAMs out.

.. list-table:: Grid trials, compact placement, run 28's power by name
   :header-rows: 1

   * - grid
     - VDD worst
     - VSS worst
     - cells VDD: worst / 99% / 90%
     - cells VSS: worst / 99% / 90%
     - SRAMs, VDD / VSS
   * - run 28's rules on the compact die (16 pairs)
     - 17.0 (2.43%)
     - 16.8 (2.40%)
     - 11.1 / 8.5 / 6.8
     - 12.0 / 10.0 / 5.8
     - 11.1 to 17.0 / 11.3 to 16.8
   * - two pairs under each pad, M8 ties from every unfed strap (taken)
     - 12.5 (1.78%)
     - 17.2 (2.45%)
     - 12.5 / 5.5 / 2.4
     - 11.2 / 6.5 / 2.4
     - 7.2 to 12.4 / 7.9 to 17.2
   * - the taken grid, and ties between neighbouring straps of one net
     - 12.5 (1.78%)
     - 17.1 (2.45%)
     - not read
     - not read
     - 6.7 to 12.4 / 7.9 to 17.1
   * - the same, with pairs turned so that each SRAM reaches two fed straps of each net where it can
     - 12.5 (1.78%)
     - 20.0 (2.86%)
     - 12.5 / 5.5 / 2.4
     - 14.0 / 6.8 / 2.8
     - 6.7 to 12.4 / 7.9 to 20.0
   * - the taken grid with the outer SRAMs' pairs turned
     - 16.0 (2.28%)
     - 17.3 (2.47%)
     - not read
     - not read
     - 6.7 to 15.9 / 7.9 to 17.3

The compact grid lowers the drop over the cells to a third at the 90% point and takes VDD from
2.43% to 1.78%. VSS stays at about 2.45%, set by the outer SRAMs (banks 0, 3, 4 and 7), which have
one strap of each net over them. The solver injects an SRAM's current at its centre on each of its 56
M4 supply stripes, so the strap 6 um from the centre (VSS at the outer SRAMs) adds about 4 mV of M4 over
the strap 1 um from it, and the single-cut stacks to one strap carry the rest. Ties between
neighbouring straps of one net brought bank 0 from 17.2 to 15.1 mV but left the worst where it
was, and with the pairs turned for the SRAMs the east edge's ties joined bank 3's VSS strap, which
rose to 20.0 mV, and the VSS cells at the west edge rose from 11.2 to 14.0 mV. Turning the outer SRAMs'
pairs moved the far strap to VDD, and the VDD ties then crossed the SRAMs' VSS straps. Neither was taken. On the tree step's database of the
trial below (``cts.odb``), the taken grid reads 2.15% on VDD (15.1 mV, result FIFO cells at the west
end of the south SRAM row, 6 um of rail from the nearest VDD strap) and 2.45% on VSS (the outer
SRAMs); run 28's ``cts.odb`` read the same way gives 2.07% and 2.08%, against 2.74% and 2.43% in its
sign-off.

Placement density
-----------------

The first trial to global routing ran at the derivative's placement settings (density 0.60, regions
at 0.65 fill). It closed with overflow 0 but read -137.6 ps on the clk group at SS at global routing
(run 28: -53.0 ps), on the projection unit's carry-save registers. Its placed picture showed the front
end spread out of the west of the band into the north gap: 12,791 of the projection unit's 34,751
cells lay north of y = +40 um, so its paths crossed the crossbar region. Three placements of the same
database at 4 threads, each followed by the flow's setup repair (``resize.tcl``), judged the density
and the regions' fill:

.. list-table:: Placement trials (setup at SS, placement estimate)
   :header-rows: 1

   * - placement density / region fill
     - HPWL (um)
     - worst setup before / after the repair
     - projection unit north of +40 um
   * - 0.60 / 0.65 (first trial, 8 threads)
     - 674,599
     - -431.8 / -80.3 ps
     - 12,791 cells
   * - 0.65 / 0.65
     - 662,971
     - -405.8 / -58.3 ps
     - 9,920
   * - 0.70 / 0.65
     - 650,151
     - -375.0 / -61.5 ps
     - 7,394
   * - 0.70 / 0.75 (taken)
     - 637,456
     - -348.0 / -26.8 ps
     - 6,104
   * - run 28 (0.60 / 0.65, larger die)
     - 671,647
     - -316.0 / -30.4 ps
     - 4,632

Flow to global routing
----------------------

With the density 0.70 and the regions at 0.75, the flow at 12 threads from the scan stage to global
routing (``make grt LANES=16 OUTLINE=compact THREADS=12``, the scripts of commit 8db147a):

.. list-table:: Stage results, run 29's flow to global routing and run 28
   :header-rows: 1

   * - figure
     - run 29
     - run 28
   * - placement, worst setup after the repair
     - -40.8 ps
     - -30.4 ps
   * - utilization at first placement (``check_floorplan``)
     - 56.04% (56 +- 1)
     - 46.23%
   * - clk tree at the placement estimate, SS
     - 298.6 to 347.9 ps, 519 leaf delay buffers
     - 288.2 to 343.6 ps, 366 leaf delay buffers
   * - setup at SS after the tree's repair, tags / clk
     - +5.9 / -21.5 ps
     - -5.5 / -24.7 ps
   * - hold buffers (margin 20 ps), cells after the tree step
     - 6,870, 135,181
     - 6,475, 134,803
   * - global routing: overflow, setup at SS tags / clk / aclk / crossbar
     - 0; -24.7 / -51.8 / +29.7 / +158.7 ps
     - 0; -21.7 / -53.0 / -2.3 / +167.4 ps
   * - global routing: hold at FF tags / clk / aclk
     - +16.2 / -0.0 / +17.9 ps
     - +13.5 / +6.3 / +17.9 ps

The centre window reaches 100% peak usage at global routing, as in run 28, and the map is warmer
over the whole window, with the strap columns visible; no edge overflows.

Hold margin
-----------

Detailed routing of that global-routing database ran two iterations at 8 threads (``detailed_route
-droute_end_iter 1``, 4,079 s, 36.7 GB peak; 29,720 violations after the first iteration, 5,469
after the second; run 28 had 26,938 and 4,411), and the routed database was extracted
(``flow/scripts/extract.tcl``). ``scripts/hold_reading.tcl`` then read hold at FF, the fast corner
alone, on every endpoint within 60 ps of a miss: on ``cts.odb`` with the tree step's placement
estimate, and on the routed database with the extraction. ``scripts/hold_reading.py`` compares the
two. Run 28's ``cts.odb`` and its routed database before the ECO, read the same way, calibrate it.

.. list-table:: Hold lost at FF from the tree step's estimate to the extraction (ps)
   :header-rows: 1

   * - reading
     - endpoints
     - median
     - 90%
     - 99%
     - 99.9%
     - most
     - below zero extracted
   * - compact, run 29 (margin 20 ps)
     - 15,106
     - 0.3
     - 4.1
     - 14.1
     - 17.1
     - 23.0
     - 0
   * - derivative, run 28 (margin 20 ps)
     - 15,259
     - 0.3
     - 4.4
     - 13.1
     - 19.8
     - 26.5
     - 20 (the ECO mended them)

The compact layout loses a little less than run 28's. Its worst endpoints are the result FIFO's
scan inputs, fill registers of the tags and the projection unit's registers. A margin of 18 ps covers
the 99.9% quantile, as 20 ps covers run 28's; 49 endpoints lose more than 16 ps, 4 more than 18 ps
and 1 more than 20 ps. Commit c0bb9ad takes 18 ps for the compact level, and the released levels
keep 12 and 20 ps.

.. image:: r29_first_grt_units.png
   :alt: first trial, global routing, units coloured

The first trial's global-routing database with the units coloured (``make unit_map LANES=16
OUTLINE=compact UNIT_MAP_STAGE=grt``): the front end (orange) fills the north gap between the
inner SRAM pairs as well as the west.

.. image:: r29_grt_units.png
   :alt: the flow to global routing at density 0.70, units coloured

The same at density 0.70 with the regions at 0.75 fill: the front end keeps the west of the band, with
a spill into the north gap about as large as run 28's.

.. image:: r29_grt_congestion.png
   :alt: global routing congestion, centre window

Global routing congestion in the centre window (``reports/grt_congestion.png``), overflow 0.

The released levels
-------------------

Commit 8db147a changes the floorplan, scan-hook and power grid scripts that the released levels run
too. Each released level's stages were run again at those scripts on a copy of its build, with the
stamps and dates of the copy (``make pdn LANES=16`` on run 28's build and ``make pdn`` on run 20's,
at 12 threads). The floorplan, scan and power grid databases came out byte for byte the same as run
28's and run 20's; the power grid stage kept the old ``pdn.odb`` ("same grid as before"), so no
later stage reran. Synthesis ran again in both copies, because their stamps were written before the
script comments changed in commit 24b0695, and gave each level's netlist again (``synth.v`` kept).
Commit c0bb9ad changes only the compact level's branch of the tree step's hold repair; the
released levels' check on that script is in run 30's record.
