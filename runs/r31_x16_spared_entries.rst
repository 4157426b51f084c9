Run 31: the derivative rebuilt with the tag stage's spared entries, hold at FF missed
=====================================================================================

Run 31 is ``make signoff LANES=16 THREADS=12 RECORD=1`` on a fresh clone with an empty build folder,
started at 15:24 UTC. The clone held the scripts of commit 0ccd5af and the tag stage of commit
b0e4711 ("Tag stage: a clear spares the tiles that the parked pass holds"), and was moved to b0e4711
before its sign-off step; ``rtl/csf_tile_tags.sv`` was byte for byte the same throughout, and no
flow script differs between the two commits. Detailed routing ran at 8 threads.

Result
------

``scripts/signoff.sh`` gave **SIGNOFF FAIL**, 27 passed and one failed: hold at FF in both modes,
-3.9 ps on 2 of 19,313 endpoints. Of the project's nine steps seven passed (reset_x, flow,
power_sources, check_layout, scan_shift, views and check_views), and check_clocks failed on the same
paths (``hold_aclk_to_clk: -3.9 ps at FF, to u_front_end/u_request_port/skid[16]$_DFF_P_/D``). Every
other target is met. ``runs/signoff.csv``
keeps run 28's rows, because this run is not signed off.

::

    fail hold/func/FF: -0.003882 ns (at least 0), u_axi_config/g_light[1].bias_q[11]$_SDFFE_PN0P_/QN
      to u_front_end/u_request_port/skid[16]$_DFF_P_/D; 2 of 19313 endpoints miss, by 0.005339 ns in all
    fail hold/shift/FF: -0.003882 ns (at least 0), the same path

.. list-table:: Run 31 against run 28, the same scripts before the tag stage's change
   :header-rows: 1

   * - figure
     - run 28
     - run 31
   * - synthesized cells
     - 124,776
     - 124,807
   * - hold repair at the tree step: buffers, clk group's FF hold at the estimate
     - 6,475, +13.2 ps
     - 598, **-14.5 ps** (``RSZ-0064 Unable to repair all hold checks within margin``)
   * - global routing: overflow; tags / clk / aclk setup at SS; clk hold at FF
     - 0; -21.7 / -53.0 / -2.3 ps; +6.3 ps
     - 0; -32.4 / -73.4 / -16.0 ps; -5.8 ps
   * - detailed routing
     - 0 violations after 8 iterations, 5,430 s, 39.2 GB
     - 0 violations after 14 iterations, 7,144 s, 39.0 GB
   * - ECO: clock cells trimmed, cells to SLVT, hold steps
     - 120, 2,442, none needed
     - 110, 6,064 (worst setup -78.9 ps before), 26 cells stepped
   * - setup at SS / TT / FF, sign-off
     - +8.2 / +121.7 / +180.3 ps
     - +8.0 / +130.2 / +189.1 ps
   * - hold at SS / TT / FF, both modes, sign-off
     - +15.9 / +10.3 / +2.3 ps
     - +8.3 / +4.4 / **-3.9** ps
   * - clk insertion and skew at SS, extracted
     - 265.3 to 292.0 ps, 26.7 ps
     - 263.6 to 292.1 ps, 28.4 ps
   * - aclk insertion and skew at SS / at FF
     - 279.5 to 294.4 ps, 14.8 ps
     - 278.1 to 296.0 ps, 17.8 ps / 158.0 to 173.9 ps (clk 184.9 to 218.5 ps)
   * - static drop VDD / VSS
     - 2.74% / 2.43%
     - 2.30% / 2.37%
   * - power, total / SRAMs / clock network
     - 70.13 / 48.82 / 7.22 mW
     - 70.83 / 48.82 / 7.66 mW
   * - SLVT share, cells, utilization final, wire length
     - 9.71%, 134,803, 48.30%, 776,357 um
     - 11.7%, 135,507, 48.42%, 782,345 um

.. list-table:: Worst slack by path group and corner (ps): the tree's repair, global routing, before and after the ECO
   :header-rows: 1

   * - group, corner
     - repaired, setup / hold
     - global routing
     - before the ECO
     - after the ECO
   * - crossbar, SS
     - +155.8 / +69.5
     - +181.7 / +72.6
     - +147.1 / +71.9
     - +147.7 / +72.1
   * - tags, SS
     - -9.0 / +56.8
     - -32.4 / +55.4
     - -51.5 / +54.2
     - +17.8 / +19.3
   * - clk, SS
     - -16.6 / +45.1
     - -73.4 / +32.1
     - -73.5 / +27.1
     - +8.4 / +8.3
   * - aclk, SS
     - -15.1 / +37.1
     - -16.0 / +35.2
     - -31.7 / +33.5
     - +50.1 / +26.2
   * - crossbar, FF
     - +504.3 / +23.9
     - +527.0 / +26.7
     - +503.7 / +25.7
     - +504.1 / +25.7
   * - tags, FF
     - +392.0 / +18.3
     - +375.1 / +14.0
     - +365.3 / +13.6
     - +406.4 / +2.5
   * - clk, FF
     - +171.2 / -14.5
     - +181.5 / -5.8
     - +188.9 / -18.0
     - +189.2 / -3.9
   * - aclk, FF
     - +315.9 / +19.5
     - +325.2 / +17.7
     - +300.9 / +11.7
     - +325.4 / +11.7

The columns are the tree step's placement estimate, global routing's estimate and the ECO's readings
on the extracted wires (``cts_hold.log``, ``grt.log``, ``eco.log``).

Cause
-----

The tag stage's change adds 31 cells to the netlist, and placement moved everywhere from it. Two
things went worse than in run 28.

The hold repair at the tree step stopped after 598 buffers (run 28: 6,475) with 67 endpoints still
negative at FF, every one of them a descriptor copy: a path from an aclk register of ``u_axi_config``
into the request port's ``skid`` or ``s1_depth_a`` registers. A reading of ``cts.odb`` with the fast
corner alone gave the worst as ``g_light[7].depth_a_q[27]`` to ``skid[80]`` at -14.5 ps, with aclk
at 160.8 ps and clk at 234.5 ps at the two registers and 23 ps of uncertainty between the clocks.
The last gates of these paths (the light select of the descriptor mux) are shared with the request
inputs' setup paths, which have a few picoseconds of setup at SS, so the repair cannot place a hold
buffer in front of the capturing register. The ECO's trim then brought aclk's mean at SS from 308.5
to 288.5 ps, onto clk's 282.7 ps, and at FF aclk arrives about 30 ps before clk. The ECO's hold step
took 26 swaps on these paths, from -18.0 to -3.9 ps, and had no move left.

Setup was also further from closure before the ECO: the tags group read -32.4 ps at global routing
and the clk group -73.4 ps, and the ECO took 6,064 cells to SLVT to reach +8.0 ps (11.7% of cells,
within the 32% limit). Detailed routing took 14 iterations.
``make eco_groups LANES=16`` counts the ECO's swaps by the path group of the worst path under +8 ps
through each cell: clk 5,444 cells on 789 endpoints, tags 567 on 168, aclk 1, and 76 on no such path
(run 28: clk 2,174, tags 259, aclk 8). The clk group's front-end arithmetic takes most of them, as
in run 28.

.. figure:: r31_final_units.png

   Run 31's final database, the units coloured, the SRAMs, the keep-out and both regions outlined
   (``make unit_map LANES=16 UNIT_MAP_STAGE=final``).

.. figure:: r31_grt_congestion.png

   The centre's congestion map at global routing (overflow 0).

.. figure:: r31_ir_vdd.png

   Static drop on VDD, 2.30% at worst (``scripts/ir_map.py`` on the sign-off's ``ir/VDD.voltage.csv``).

.. figure:: r31_ir_vss.png

   Static drop on VSS, 2.37% at worst.

Fix
---

The tree step now puts buffers on the outputs of the aclk registers whose paths into clk registers
stay under the hold margin plus 20 ps (the trim's shift), at 16 lanes only. Run 33 judges it at
global routing on this run's tree. No clean run of it has been made, so hold at FF of the
derivative stands in ``signoff/pending`` with this run's figure.

Stages
------

.. list-table:: Stages, wall time at 12 threads (detailed routing at 8)
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 150 s
   * - floorplan, regions, scan, grid
     - 120 s
   * - placement, repair, stitch
     - 454 s
   * - clock trees and their repair
     - 1,058 s
   * - global routing
     - 91 s
   * - detailed routing
     - 7,144 s, 39.0 GB peak; violations after each iteration 27,195, 4,571, 3,676, 296, 78, 25,
       21, 21, 6, 6, 6, 6, 6, 6, 0
   * - extraction and ECO
     - 340 s
   * - final stage and GDS
     - 243 s

The flow step took 9,602 s, the sign-off 1,586 s, the views 1,251 s and the whole run 13,614 s.
