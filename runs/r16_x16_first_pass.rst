Run 16: the derivative's first full pass, from a clean checkout
===============================================================

Run 16 is ``make signoff LANES=16 THREADS=12 RECORD=1`` on a fresh clone of main at commit
"Derivative regions at 65% fill: placed WNS at SS -89.2 to -27.6 ps; floorplan check allows the
legalizer's reach; assertions take LANES" (d516e20), with an empty build folder. It built the
derivative ``malbork_csf_x16`` from synthesis to the GDS, the ECO included, in ``build/x16``, ran the
whole ``signoff run signoff/malbork_csf_x16.toml`` in both modes and every own script of
``scripts/signoff.sh``. Its figures are the first of the derivative. Apart from the regions and the
placement wrapper of run 15 and the grid's edge-pair rule, the flow's scripts are release 1.0's.

The ``signoff`` command gave **SIGNOFF FAIL** with 26 checks passed and two failed: ``ir`` (VDD
3.575% against 3%) and ``electrical`` (two pins 0.5 and 1.9 ps over the 320 ps slew limit at SS).
Setup and hold pass at every corner in both modes (setup +8.1 ps at SS, hold +2.1 ps at FF), detailed
routing left no violation, and DRC and LVS pass. Of the own scripts, ``check_clocks`` fails the
insertion budget at SS by up to 12.9 ps, ``check_views`` fails one clock-to-output figure at FF by
0.02 ps, and the others pass; ``scripts/signoff.sh`` ended with 6 passed and 3 failed (signoff,
check_clocks, check_views) after 13,672 s. The flow took 9,229 s, 5,081 s of it in
detailed routing at 41.0 GB.

Flow
----

.. list-table:: Stages, wall time at 12 threads
   :header-rows: 1

   * - stage
     - time
     - note
   * - synthesis
     - 241 s
     - 124,776 cells, the netlist of run 15
   * - floorplan, regions, scan, grid
     - 230 s
     - the grid 203 s; 19 M9 pairs, 45 feed points a net
   * - placement, repair, stitch
     - 554 s
     - setup -27.6 ps at SS after repair, as run 15 (d); 16 chains, 9,230 flops, longest 604
   * - clock trees and their repair
     - 1,923 s
     - the tree 822 s, setup repair 680 s, hold repair 421 s
   * - global routing
     - 166 s
     - overflow 0
   * - detailed routing
     - 5,081 s
     - 41.0 GB peak of 47 GB; 23,194 violations after the first pass, 3,857 after the second, 0 at
       the end
   * - extraction and ECO
     - 612 s
     - 1,725 clock cells trimmed in 12 rounds and 7 ``aclk`` root steps; 4,884 threshold swaps in two
       rounds, 33 taken back for hold
   * - final stage and GDS
     - 389 s and the GDS
     - utilization 48.32% final

Placement repeated run 15's placement (d) exactly at 12 threads: the same slack, SLVT share and
unit boxes.

Clock trees
-----------

The register tree of ``clk`` came out 306.3 to 367.3 ps at SS on the placement estimate (release
1.0, run 12: 282.2 to 335.7 ps), on a die 8.8 um wider and 7.0 um taller. The leaf balancing of
``flow/scripts/cts.tcl`` raises every leaf to within 24 ps of the latest one, and the latest were
the clock pins of the north-west pair's SRAMs (363.9 and 363.1 ps), which hang on a leaf net whose
nearest register is 32.0 um from ``g_bank[0]``'s SRAM: the derivative's placement drew that bank's
pin registers toward the tags, out of their pin channel. After 1,185 leaf delay buffers (release 1.0:
420) the leaves stood at 336.2 to 358.2 ps, skew 22.0 ps, and ``aclk`` took 7 root buffers to reach
``clk``'s mean (338.2 against 346.9 ps). The insertion is about 40 ps over release 1.0's at the same
point, and over the 300 ps budget before extraction.

.. list-table:: Worst setup slack at SS by stage (ps)
   :header-rows: 1

   * - stage
     - tags
     - clk
     - aclk
     - crossbar
   * - placed and repaired
     - -19.2
     - -27.6
     - +21.5
     - +193.6
   * - after the tree
     - -92.1
     - -140.6
     - -57.8
     - +153.0
   * - after setup and hold repair
     - -18.9
     - -27.8
     - +25.3
     - +156.0
   * - global routing
     - -49.1
     - -79.5
     - +6.5
     - +153.0
   * - extracted, before the ECO
     - -92.3
     - -46.5
     - +31.9
     - +128.4
   * - after the ECO (its own extraction)
     - +8.8
     - +8.5
     - +58.7
     - +130.6

.. figure:: r16_grt_congestion.png

   Global routing congestion in the centre window, around the crossbar's cells (outlined in black),
   with the keep-out in blue (``reports/grt_congestion.png``). Overflow 0 at 46.10% starting
   utilization; the peak gcell usage in the window is 100.0%.

ECO
---

The extracted database before the ECO missed setup at SS by 92.3 ps in the tags group and 46.5 ps in
clk, and hold at FF by 5.3 ps. The ECO of ``flow/scripts/eco.tcl`` (release 1.0's) first trimmed the
tree: 1,725 clock cells changed in twelve rounds took ``clk`` from 327.2 to 368.2 ps to 284.4 to
314.6 ps on its own estimate, and ``aclk`` was brought to within 5.3 ps of ``clk``'s mean. It then
swapped 4,818 cells to SLVT in its first round (586 endpoints under its 8 ps target, the worst at
-78.5 ps) and 66 in its second, taking 33 back for hold. No net lost its wires::

    eco: round 1, 586 endpoints under 8.0 ps (worst -78.5 ps), 4818 cells swapped, 33 taken back for hold, 48 held
    eco: round 2, 4 endpoints under 8.0 ps (worst 7.3 ps), 66 cells swapped, 0 taken back for hold, 49 held
    eco: fast hold -5.3 ps before, 2.1 ps after
    eco: slvt share 11.9% of 133530 cells

The SLVT share rose from 7.0% to 11.9% (release 1.0: 8.8%). The worst tags path after the ECO runs
from the fill request's slot register to the replacement list (``fill_q_slot[4]`` to
``list_slot[1][2]``, +8.8 ps at SS on the SPEF view), the path that bound the tags group at half-fill
placement in run 15.

Sign-off
--------

.. list-table:: ``signoff run signoff/malbork_csf_x16.toml`` (SIGNOFF FAIL, 26 passed)
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, design, structure, bench, coverage, grid, crossings, equiv, mutants,
       macros, gatesim, lvs, parasitics, corners, rtl, power, drc, exceptions, constrained, clocks,
       sdc, routing, goals
     - pass
   * - slack, func and shift
     - setup +8.1 / +114.0 / +172.6 ps at SS / TT / FF in func (the worst at SS from ``fill_valid`` to
       ``u_tile_tags/list_valid[3]``), over +2.22 ns in shift; hold +9.5 / +6.1 / +2.1 ps in both
       modes
   * - bench and goals
     - eleven runs pass at 16 lanes; hit interval 1.0 of plan (2,399 clocks for 2,399 intervals),
       latency 22, ``bench_tap_lanes`` 16
   * - gatesim
     - 22 of 22: the eleven runs on the synthesized and on the final netlist
   * - coverage, mutants
     - 100% of lines, 99.4% of branches; 93.3% of mutants, 90% of control mutants
   * - size
     - 116,578 logic cells (buffers and ties aside) against the bar of 150,000; 124,776 synthesized,
       133,530 placed after the tree and the ECO
   * - power
     - 76.1 mW on the workload at TT: 48.8 mW in the SRAMs, 13.2 mW in the clock network (release
       1.0: 70.1 and 8.2)
   * - clocks (the command's own figures)
     - clk skew 31.9 ps, latency 297.6 ps, port skew 16.7 ps, clock slew 28.2 ps
   * - goals
     - hit interval 1.0, latency 22, 16 lanes; the derivative's limits hold no die-area goal yet
   * - **ir**
     - **VDD 3.575% (25.0 mV) at** ``clkbuf_5_28__f_clk_regs`` **(148.8, 147.2); VSS 2.82% (19.7
       mV)**
   * - **electrical**
     - **slew at SS in both modes: 2 pins over 320 ps,** ``u_crossbar/_21428_/A`` **321.9 ps and**
       ``g_bank[4].u_bank/wdata_q[43]`` **D 320.5 ps**
   * - frozen, antenna, rebuilt, levels, faults, record
     - not applicable (nothing frozen, no antenna rules in the kit, no rebuilt views, no hardened
       block, no fault list, figures written to ``runs/signoff.csv`` with ``--record``)

Static drop
-----------

.. figure:: r16_ir_vdd.png

   Static drop on VDD (``scripts/ir_map.py`` on the sign-off's ``ir/VDD.voltage.csv``), SRAMs grey,
   black at 35 mV.

.. figure:: r16_ir_vss.png

   Static drop on VSS, drawn the same way.

The grid is release 1.0's script on the larger die: 19 M9 pairs and 45 feed points a net under the
35 bumps of a 40 um grid. The worst VDD pins stand in a band from x = 140 to 160 um (die
coordinates), north of the keep-out and in the tags region, halfway between the VDD feed columns at
x = 120.4 and 170.8 um. The keep-out's column carries no via stacks below M5, the tags and the
clock tree's buffers draw their current there, and the 16-lane logic draws 6.0 mW more than release
1.0 in all, 5.0 mW of it in the clock network. The grid was not resized for this pass, since the
drop was to be judged after the tree, its repair and the ECO; this is that judgement.

Slew
----

The two pins over the limit are at the end of long nets with small drivers. ``bank_rdata[245]``
runs from an INVx1 of bank 3 (north-east pair) over a net of 23 x 70 um into the crossbar region;
the other is the D pin of a bank's write-data register. Placement repair judged both under the limit
on its estimate, and the ECO swaps thresholds without resizing.

Own checks
----------

.. list-table:: ``scripts/signoff.sh`` steps
   :header-rows: 1

   * - step
     - result
   * - reset_x
     - pass (RESET X PASS at 16 lanes)
   * - flow
     - pass, 9,229 s
   * - signoff
     - SIGNOFF FAIL, 26 passed; ``ir`` and ``electrical`` fail
   * - power_sources
     - pass: the committed feed points are those of the grid just built
   * - check_layout
     - pass: utilization 46.02% placed and 48.32% final, SLVT 11.89% of 133,530, keep-out clear of
       cells and of M1 to M4 shapes, signals on M1 to M7, the grid on M8 and M9, 580 pins on their
       edges, crossbar +130.6 ps and tags +8.8 ps at SS on the SPEF view
   * - check_clocks
     - **fails at SS**: insertion ``clk`` 284.4 to 312.9 ps (skew 28.5 ps), ``aclk`` 293.7 to 310.5
       ps (skew 16.8 ps), against 300 ps; the crossings between the clocks pass (setup +37.9 ps and
       more, hold +85.6 ps and more). TT and FF pass
   * - scan_shift
     - pass: 16 chains, longest 604 flops, 668 bits through each, on the final netlist
   * - views
     - pass, 1,090 s (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC by mode and corner,
       all under release 1.0's cell name ``malbork_csf``)
   * - check_views
     - **fails at FF in func**: Liberty clock-to-output of ``req_ready`` fall 5.02 ps from flat
       timing (limit 5 ps); every other item at SS, TT and FF in both modes passes (setup within 0.00
       ps)

``check_floorplan`` on run 16's placed database passed every item, the regions among them (20,512
of 20,523 crossbar cells and 16,025 of 16,029 tag cells assigned, none over 1 um outside).

.. figure:: r16_routed_layout.png

   The derivative's routed block, M3 to M9 (``scripts/layout_image.py`` on ``final.gds`` with GDS
   layers 30, 40, 50, 60, 70, 80 and 90), on its die of 245.700 x 196.560 um.

Units on the final database
---------------------------

The picture was drawn after the run from its ``final.odb`` and the ECO's swap list, which were only
read, by ``scripts/unit_map.tcl`` and ``scripts/unit_map.py`` as of commit "unit_map:
UNIT_MAP_STAGE selects the database; the final one draws fillers and decaps, outlines the SRAMs, and
counts the ECO's swapped cells by group; leaf delay buffers a group of their own; the placed picture
unchanged"::

    make unit_map LANES=16 UNIT_MAP_STAGE=final UNIT_MAP_ODB=<run 16's build/x16>/final.odb \
        UNIT_MAP_TITLE="malbork_csf_x16, run 16, final.odb"

The target writes ``reports/unit_map_final.png`` and its table, and the picture is committed as
``r16_final_units.png``. Each unit's central 90% box and centroid lie within 2.3 um of the placed
database's, with two exceptions. The front end reaches 3.8 um further south (y = -61.2 um), and the
42 clock gates of ``u_front_gates`` spread over x = -40.6 to +45.4 um, because the tree stage sizes
and moves them. The final database adds the following cells of no unit.

.. list-table:: Cells of no unit added after placement, run 16's final database
   :header-rows: 1

   * - group
     - names
     - cells
     - area (um2)
     - centroid (um)
   * - clock tree
     - ``clkbuf_*``, ``delaybuf_*``, ``clk_port_buffer*``, ``sram_clock_buffer_*``, ``aclk_balance_*``
     - 719
     - 239.6
     - (-1.7, -10.0)
   * - leaf delay buffers
     - ``clk_leaf_delay_*``
     - 1,185
     - 311.0
     - (-2.5, -6.2)
   * - hold buffers
     - ``hold*``, ``reset_hold_*``
     - 2,920
     - 212.9
     - (-15.0, -2.8)
   * - repair buffers
     - ``wire*``, ``load_slew*``, ``rebuffer*``, ``clone*``
     - 694 (154 placed)
     - 129.2
     - (+0.2, -7.6)
   * - decaps
     - ``FILLER_*`` of a ``DECAP`` master
     - 102,456
     - 21,304.2
     - (+11.3, +4.0)
   * - fillers
     - ``FILLER_*``
     - 71,743
     - 1,500.6
     - (-12.9, -3.8)

A further 2,694 hold and repair buffers carry a unit's prefix and are counted in that unit. The
6,576 cells of the ECO's swap list keep their names, so each is counted in its own group: 4,830 in
units (front end 2,648, tap generator 957, tags 612, compare and reduction 534) and 1,746 in the
clock tree, the leaf delay buffers and the buffers of no unit. The 6,503 taps are those of placement.

.. figure:: r16_final_units.png

   Cells of run 16's final database coloured by unit. Clock tree buffers are cyan, leaf delay
   buffers magenta and hold buffers pink. Decaps (beige) and fillers (pale blue) are drawn only where
   no other cell lies. The SRAMs are outlined in dark blue, the keep-out in red with its halo dotted,
   and the crossbar and tags regions are dashed.

What failed or went unchecked
-----------------------------

- ``ir`` and ``electrical`` fail, as listed in ``signoff/pending`` with their figures and causes.
- ``check_clocks`` fails the insertion budget at SS and ``check_views`` one figure at FF, listed in
  ``signoff/pending`` as ``check_clocks_x16`` and ``check_views_x16``; the cause of the
  ``check_views`` excess was not read. Run 16 ran ``scripts/signoff.sh`` from before that suffix existed, so it
  reported the step as failed, not open.
- The derivative's views carry release 1.0's cell name ``malbork_csf``; ``make signoff`` builds them
  for the SPEF that ``check_layout`` and ``check_clocks`` read, and reads them back. Views named ``malbork_csf_x16`` and their
  read-back are the next step (design review, R15).
- Timing through the SRAMs, their power and the static drop rest on the SRAM model, which has typical
  timing only and no layout; those figures are estimates.
- ``runs/signoff.csv`` gained the derivative's 19 recorded figures; the record item compares them
  from the next run on.
