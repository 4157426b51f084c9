Run 34: the derivative signed off with buffers on the aclk launch registers
===========================================================================

Run 34 is ``make signoff LANES=16 THREADS=12 RECORD=1`` on a fresh clone of commit e21b678 with an
empty build folder, started at 21:08 UTC. The clone holds main's tag stage with the spared entries
(b0e4711) and the tree step's buffers on the outputs of aclk registers whose paths into clk
registers stay under the launch margin (1ccdf9d). Detailed routing ran at 8 threads, alone on the
machine apart from the 8-lane level's ``--release`` check at ``-j 3`` during its first 47 minutes.

Result
------

Hold at FF closes at +2.3 ps and every other target is met. ``scripts/signoff.sh`` still reported
**SIGNOFF FAIL**, 27 passed, because the pending row of the earlier miss was still listed while
nothing failed under it::

    FAIL  slack        36 of 37 items passed, 607 s
        fail pending/hold/*/FF: nothing fails under the pending row malbork_csf_x16:slack:hold/*/FF: remove the row

Commit b975aed removes ``signoff/pending`` and commits the derivative's rows of
``runs/signoff.csv`` from this run. ``signoff run signoff/malbork_csf_x16.toml`` on this run's build at
that commit then gave the verdict in the section Sign-off at b975aed. The other eight of the
project's nine steps passed in the run: reset_x, flow, power_sources, check_layout, check_clocks,
scan_shift, views and check_views. The run's worst hold and setup paths, and the hold between the
clocks at FF that ``check_clocks`` reads::

    pass hold/func/FF: 0.002278 ns (at least 0), u_tap_generator/s10_tap_y[125]$_DFF_P_/QN
      to u_tap_generator/s10_tap_y[126]$_DFF_P_/SI
    pass setup/func/SS: 0.007828 ns (at least 0), req_data[96] to u_front_end/u_request_port/s1_bias[9]$_DFF_P_/D
    PASS hold_aclk_to_clk: 28.0 ps at FF, to u_front_end/u_request_port/s1_depth_a[2]$_DFF_P_/D

The descriptor copies that failed in run 31 (-3.9 ps) now keep +28.0 ps of hold between the clocks
at FF, and the worst hold path at FF is a scan shift path inside the tap generator. Setup at SS is
+7.8 ps, 0.2 ps under the ECO's own +8 ps target, which the ECO's estimate read as met.

.. list-table:: Run 34 against run 31, the same RTL and scripts apart from the launch buffers
   :header-rows: 1

   * - figure
     - run 31
     - run 34
   * - hold repair at the tree step: buffers, clk group's FF hold at the estimate
     - 598, -14.5 ps
     - 598 and then 1,980 launch buffers in 12 rounds, +12.7 ps
   * - global routing: overflow; tags / clk / aclk setup at SS; clk hold at FF
     - 0; -32.4 / -73.4 / -16.0 ps; -5.8 ps
     - 0; -31.4 / -73.3 / -12.0 ps; +4.1 ps
   * - detailed routing
     - 0 violations after 14 iterations, 7,144 s, 39.0 GB
     - 0 violations after 15 iterations, 5,896 s, 38.7 GB
   * - ECO: clock cells trimmed, cells to SLVT, hold steps
     - 110, 6,064, 26 cells stepped
     - 164, 5,986 (worst setup -68.3 ps before), none needed (fast hold -2.2 ps before the swaps,
       +2.3 ps after)
   * - setup at SS / TT / FF, sign-off
     - +8.0 / +130.2 / +189.1 ps
     - +7.8 / +131.0 / +187.3 ps
   * - hold at SS / TT / FF, both modes, sign-off
     - +8.3 / +4.4 / **-3.9** ps
     - +12.3 / +5.6 / +2.3 ps
   * - hold from aclk to clk at FF (``check_clocks``)
     - -3.9 ps
     - +28.0 ps
   * - clk insertion and skew at SS, extracted
     - 263.6 to 292.1 ps, 28.4 ps
     - 262.9 to 293.2 ps, 30.3 ps
   * - aclk insertion and skew at SS / at FF
     - 278.1 to 296.0 ps, 17.8 ps / 158.0 to 173.9 ps
     - 279.0 to 295.1 ps, 16.2 ps / 156.5 to 169.8 ps (clk 182.4 to 216.7 ps)
   * - static drop VDD / VSS
     - 2.30% / 2.37%
     - 2.31% / 2.38%
   * - power, total / SRAMs / clock network
     - 70.83 / 48.82 / 7.66 mW
     - 70.92 / 48.82 / 7.75 mW
   * - SLVT share, cells, utilization final, wire length
     - 11.66%, 135,507, 48.42%, 782,345 um
     - 11.48%, 137,487, 48.73%, 783,730 um

.. list-table:: Worst slack by path group and corner (ps): the tree's repair, global routing, before and after the ECO
   :header-rows: 1

   * - group, corner
     - repaired, setup / hold
     - global routing
     - before the ECO
     - after the ECO
   * - crossbar, SS
     - +155.8 / +69.5
     - +181.7 / +72.7
     - +167.2 / +72.0
     - +166.2 / +72.2
   * - tags, SS
     - -9.0 / +56.8
     - -31.4 / +55.0
     - -46.1 / +50.6
     - +15.6 / +20.8
   * - clk, SS
     - -16.6 / +45.1
     - -73.3 / +35.3
     - -67.4 / +35.3
     - +8.9 / +12.3
   * - aclk, SS
     - -15.1 / +37.1
     - -12.0 / +35.0
     - -28.9 / +35.5
     - +53.7 / +28.3
   * - crossbar, FF
     - +504.3 / +23.9
     - +526.9 / +26.9
     - +516.1 / +25.8
     - +516.8 / +25.9
   * - tags, FF
     - +392.0 / +18.3
     - +382.3 / +14.8
     - +371.5 / +15.0
     - +407.9 / +6.0
   * - clk, FF
     - +171.2 / +12.7
     - +182.0 / +4.1
     - +190.5 / -2.2
     - +187.9 / +2.3
   * - aclk, FF
     - +315.9 / +20.1
     - +329.0 / +20.0
     - +303.6 / +16.7
     - +328.2 / +14.7

The columns are the tree step's placement estimate after the launch buffers, global routing's
estimate and the ECO's readings on the extracted wires (``cts_hold.log``, ``grt.log``, ``eco.log``,
``reports/final_summary.txt``). Up to global routing the figures repeat run 33's second trial,
which ran the same script on run 31's tree.

``make eco_groups LANES=16`` counts the ECO's swaps by the path group of the worst path under
+8 ps through each cell: clk 5,366 cells on 716 endpoints, tags 572 on 164, aclk 1, and 47 on no
such path (run 31: clk 5,444, tags 567, aclk 1, 76). The ECO still rescues the clk group's
front-end arithmetic, as in runs 28 and 31, and takes more than twice run 28's 2,442 swaps.

Sign-off at b975aed
-------------------

After the pending row was removed, two runs of the command read this run's build at commit b975aed
beside each other, ``signoff run signoff/malbork_csf_x16.toml -j 4`` and ``signoff run
signoff/malbork_csf_x16.toml --release -j 6``. The release check is reported in the release
records.

Both gave **SIGNOFF PASS** with 29 passed, the record item against the committed rows among them,
and nothing failed (not applicable: frozen, antenna, rebuilt, levels, faults). The plain run took
2,246 s at ``-j 4`` and the release check 1,753 s at ``-j 6``::

    PASS  slack        36 of 36 items passed, 681 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS malbork_csf_x16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make check_views LANES=16``, the run's last step, passed at SS, TT and FF in both modes, within
0.16 ps of flat timing (``fill_req_tile[3]`` at TT), with no module or GDS cell named as in
``malbork_csf``'s released views with other content. It then held the level to release 1.0's list.
The lists were written afresh from the views of runs 32 and 34 for release 1.2.1, and the name check
of each level against the other's new list passed
(``scripts/view_names.py check``, 205 GDS cells, 184 shared, none with other content).

Pictures
--------

.. figure:: r34_final_units.png

   Run 34's final database, the units coloured, the SRAMs, the keep-out and both regions outlined
   (``make unit_map LANES=16 UNIT_MAP_STAGE=final``).

.. figure:: r34_grt_congestion.png

   The centre's congestion map at global routing (overflow 0).

.. figure:: r34_ir_vdd.png

   Static drop on VDD, 2.31% at worst (``scripts/ir_map.py`` on the sign-off's ``ir/VDD.voltage.csv``).

.. figure:: r34_ir_vss.png

   Static drop on VSS, 2.38% at worst.

.. figure:: r34_routed_layout.png

   The routed block, M3 to M9 (``scripts/layout_image.py`` on ``final.gds`` with GDS layers 30, 40,
   50, 60, 70, 80 and 90).

Stages
------

.. list-table:: Stages, wall time at 12 threads (detailed routing at 8)
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 146 s
   * - floorplan, regions, scan, grid
     - 126 s
   * - placement, repair, stitch
     - 439 s
   * - clock trees and their repair, launch buffers included
     - 1,211 s (the hold step 533 s, run 31: 1,058 s for all three)
   * - global routing
     - 115 s
   * - detailed routing
     - 5,896 s, 38.7 GB peak; violations after each iteration 27,656, 4,600, 3,635, 314, 64, 14,
       14, 6, 6, 6, 6, 6, 6, 6, 6, 0
   * - extraction and ECO
     - 266 s
   * - final stage and GDS
     - 260 s

The flow step took 8,460 s, the sign-off 1,595 s, the views 872 s, check_views 370 s and the whole
run 11,817 s.
