Run 28: the derivative signed off from a clean checkout
=======================================================

Run 28 is ``make signoff LANES=16 THREADS=12 RECORD=1`` on a fresh clone of main at commit "Tree
step at 16 lanes: hold repair margin 20 ps (run 26's reading: 16 to 26 ps lost between the estimate
and extraction at FF); run 27 trials at global routing, 6,475 hold buffers and setup unchanged at
20 ps; release 1.0's cts.odb unchanged" (692e079), with an empty build folder, started at 18:29 UTC.
Its scripts are run 25's with the ECO's wider hold step (run 26) and the tree step's 20 ps hold
margin (run 27). Detailed routing ran at 8 threads.

Result
------

``scripts/signoff.sh`` gave **SIGNOFF PASS** (28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record) and every one of the project's nine steps passed: reset_x, flow, signoff,
power_sources, check_layout, check_clocks, scan_shift, views and check_views. ``RECORD=1`` wrote the
derivative's rows of ``runs/signoff.csv``, which are committed from this run. Hold at FF, the item
that runs 25 and 26 missed, closes at +2.3 ps, and setup at SS at +8.2 ps.

.. list-table:: The derivative against runs 25 and 26, slow corner unless stated
   :header-rows: 1

   * - figure
     - run 25 (run 26 from the ECO on)
     - run 28
   * - hold repair at the tree step, margin / buffers / cells after the tree
     - 12 ps / 3,637 / 131,965
     - 20 ps / 6,475 / 134,803
   * - global routing: tags / clk / aclk setup; clk hold at FF
     - -21.8 / -53.0 / -4.8 ps; -5.4 ps
     - -21.7 / -53.0 / -2.3 ps; +6.3 ps
   * - detailed routing
     - 0 violations after 20 iterations, 5,922 s, 38.8 GB
     - 0 violations after 8 iterations, 5,430 s, 39.2 GB
   * - before the ECO, extracted: tags / clk setup; clk hold at FF
     - -26.7 / -32.0 ps; -6.3 ps
     - -32.6 / -30.6 ps; -0.0 ps
   * - ECO: clock cells trimmed, cells to SLVT, hold steps
     - 105, 2,647, 9 (run 26: 27 moves)
     - 120, 2,442, none needed
   * - setup at SS / TT / FF, sign-off
     - +8.2 / +120.0 / +178.6 ps (run 26: +7.9 at SS)
     - **+8.2** / +121.7 / +180.3 ps
   * - hold at SS / TT / FF, both modes, sign-off
     - +8.1 / +5.3 / -4.1 ps (run 26: -0.79 at FF)
     - +15.9 / +10.3 / **+2.3** ps
   * - clk insertion and skew at SS, extracted (``check_clocks``)
     - 264.4 to 291.9 ps, 27.6 ps (run 26: 261.6 to 291.9 ps)
     - 265.3 to 292.0 ps, 26.7 ps
   * - aclk insertion and skew at SS, extracted
     - 279.8 to 295.1 ps, 15.3 ps
     - 279.5 to 294.4 ps, 14.8 ps
   * - static drop VDD / VSS
     - 2.7097% / 2.5187%
     - 2.7434% / 2.4281%
   * - power, total / SRAMs / clock network
     - 69.99 / 48.82 / 7.21 mW
     - 70.13 / 48.82 / 7.22 mW
   * - SLVT share, utilization placed / final
     - 10.07%, 46.23% / 47.86%
     - 9.71%, 46.23% / 48.30%

The worst paths in the sign-off::

    setup func SS  +8.2 ps  u_crossbar/x_ref[0] -> u_compare_reduce/s17_lit[3]/D
    hold  func FF  +2.3 ps  u_front_end/u_project/s4_operand[38] -> s5_b_carry_save[0][213]/SI
    hold  func SS +15.9 ps  u_tap_generator/s10_tap_x[164] -> s10_tap_x[155]/SI
    slew  func SS 299.5 ps  g_bank[5].u_bank/_422_/A (limit 320 ps)
    drop  VDD      2.7434%  19.2 mV at clkbuf_5_31_0_clk_regs
    drop  VSS      2.4281%  17.0 mV at g_bank[2].u_bank/u_sram/hold3375

.. list-table:: Worst slack by path group and corner (ps), at the tree's repair, global routing, before the ECO and at the final stage
   :header-rows: 1

   * - group, corner
     - repaired, setup / hold
     - global routing
     - extracted, before the ECO
     - final
   * - crossbar, SS
     - +148.2 / +78.7
     - +167.4 / +80.8
     - +159.5 / +79.9
     - +161.1 / +79.9
   * - tags, SS
     - -5.5 / +56.8
     - -21.7 / +51.8
     - -32.6 / +48.8
     - +18.8 / +18.0
   * - clk, SS
     - -24.9 / +45.8
     - -53.0 / +39.1
     - -30.6 / +32.5
     - +8.2 / +15.9
   * - aclk, SS
     - +9.4 / +25.2
     - -2.3 / +28.0
     - +7.4 / +14.9
     - +112.7 / +32.8
   * - crossbar, FF
     - +499.7 / +30.1
     - +505.9 / +31.0
     - +508.1 / +30.7
     - +508.6 / +30.7
   * - tags, FF
     - +381.0 / +19.8
     - +379.1 / +13.5
     - +370.1 / +7.9
     - +420.0 / +4.1
   * - clk, FF
     - +159.5 / +13.2
     - +156.6 / +6.3
     - +174.7 / -0.0
     - +178.8 / +2.3
   * - aclk, FF
     - +346.2 / +20.0
     - +344.3 / +17.9
     - +345.1 / +15.2
     - +377.2 / +14.9

The first two columns are the flow's placement and global routing estimates, the last two the ECO's
and the final stage's readings on the extracted wires (``cts_hold.log``, ``grt.log``, ``eco.log``,
``final.log``). Before the ECO the clock is not yet trimmed, which is why aclk's and the hold
figures move so much at the final stage.

Stages
------

Every database up to the tree's setup repair is byte for byte run 25's (``synth.v``, ``pdn.odb``,
``resize.odb``, ``stitch.odb``, ``cts_tree.odb``, ``cts_setup.odb``; ``place.odb`` differs in
instance records that legalization removes, as in earlier runs). The hold repair and global routing
gave run 27's trial databases at 20 ps byte for byte (``cts.odb``, ``grt.odb``).

.. list-table:: Stages, wall time at 12 threads (detailed routing at 8)
   :header-rows: 1

   * - stage
     - time
     - note
   * - synthesis
     - 114 s
     - 124,776 cells
   * - floorplan, regions, scan, grid
     - 92 s
     -
   * - placement, repair, stitch
     - 289 s
     - utilization 46.23%
   * - clock trees and their repair
     - 963 s
     - 366 leaf delay buffers; clk 304.5 to 337.4 ps at the estimate; 6,475 hold buffers
   * - global routing
     - 83 s
     - overflow 0
   * - detailed routing
     - 5,430 s
     - 39.2 GB peak of 47 GB at 8 threads; violations after each iteration 26,938, 4,411,
       3,426, 278, 54, 15, 15, 0
   * - extraction and ECO
     - 213 s
     - 12 trim rounds, 120 clock cells; one slew swap; 2,443 setup swaps in one round, 2 taken back
   * - final stage and GDS
     - 173 s
     - utilization 48.30% final

The flow step took 7,357 s (run 25: 8,725 s); the sign-off 1,351 s; the whole run 10,734 s (run 25: 11,402 s).

Why hold closes
---------------

Run 26's reading showed three kinds of endpoint losing 16 to 26 ps of hold between the tree step's
estimate and extraction at FF. With the repair's margin at 20 ps the same endpoints stand 11 to 18
ps higher at the estimate (run 27), and after extraction the fast corner reads the clk group at
-0.0 ps before the ECO (run 25: -6.3 ps). The ECO's trim then moved 120 clock cells and left hold at
FF +2.3 ps with no hold step needed. The input paths that failed in run 25 (``fill_data`` into
``fill_q_data``, ``scan_in[4]``) are no longer among the worst; the worst is now a scan input inside
the front end's arithmetic. The price is 2,838 more hold buffers than run 25 and a final utilization
of 48.30% (47.86%); setup at SS is as in run 25.

The ECO
-------

The trim ran 12 rounds (run 25: 11) from clk 298.9 to 341.7 ps to 265.3 to 292.0 ps, and moved
aclk's mean from 340.6 ps to 287.9 ps against clk's 283.2 ps::

    eco: clock trim round 1, clk 298.9 to 341.7 ps, skew 42.8 ps
    eco: clock trim round 12, clk 265.3 to 292.0 ps, skew 26.7 ps
    eco: clock trim changed 120 clock cells
    eco: round 1, 243 endpoints under 8.0 ps (worst -35.5 ps), 2443 cells swapped, 2 taken back for hold, 2 held
    eco: round 2, no setup endpoint under 8.0 ps
    eco: fast hold -0.0 ps before, 2.3 ps after

``make eco_groups LANES=16`` counts the swaps by the path group of the worst path under +8 ps
through each cell, on the routed database with the trim applied:

.. list-table:: ECO swaps by path group
   :header-rows: 1

   * - group
     - run 19: endpoints, cells
     - run 25: endpoints, cells
     - run 28: endpoints, cells
   * - clk
     - 286, 2,707
     - 242, 2,341
     - 221, 2,174
   * - tags
     - 83, 582
     - 30, 247
     - 32, 259
   * - aclk
     - 0, 0
     - 1, 8
     - 1, 8
   * - crossbar
     - 0, 0
     - 0, 0
     - 0, 0
   * - on no such path (later rounds, slew, hold step)
     - 45
     - 54
     - 1
   * - clock cells (trim and hold step)
     - 1,031
     - 109
     - 120

The clk group, the front end's arithmetic and ``u_compare_reduce``, still takes most of the swaps.
Its worst endpoints at global routing stand at -53.0 ps, as in run 25, so the ECO still rescues that
group rather than trimming paths.

Pictures
--------

.. image:: r28_routed_layout.png
   :alt: routed derivative, run 28

The routed block, M3 to M9 (``scripts/layout_image.py`` on ``final.gds`` with GDS layers 30, 40,
50, 60, 70, 80 and 90), on its die of 245.700 x 196.560 um.

.. image:: r28_ir_vdd.png
   :alt: static drop on VDD, run 28

Static drop on VDD (``python3 scripts/ir_map.py ir/VDD.voltage.csv 0.7 runs/r28_ir_vdd.png`` on the
sign-off's voltage file); white is no drop, black 35 mV. The worst pin is 19.2 mV (2.74%), at a
clock buffer in the north-east quadrant.

.. image:: r28_ir_vss.png
   :alt: static rise on VSS, run 28

The same for VSS, with the supply given as 0. The worst pin is 17.0 mV (2.43%), at a hold buffer
of bank 2.

.. image:: r28_grt_congestion.png
   :alt: global routing congestion, run 28

Global routing congestion in the centre window (``reports/grt_congestion.png`` of the build),
overflow 0.

.. image:: r28_final_units.png
   :alt: final database by unit, run 28

The final database with the units coloured (``make unit_map LANES=16 UNIT_MAP_STAGE=final``).

What stays open
---------------

- The tags group is still negative at global routing (-21.7 ps) and the ECO still takes about 2,400
  cells to SLVT, most of them for the clk group's arithmetic. Setup at SS closes at +8.2 ps, at the
  ECO's target.
- Hold at FF closes by +2.3 ps, the same thin margin as release 1.0's +2.2 ps.
- ``make views`` and ``make check_views`` passed every item at SS, TT and FF in both modes under the
  cell name ``malbork_csf_x16``. Setup and hold are within 0.00 ps of flat timing and clock to output
  within 0.23 ps (``fill_req_tile[12]`` fall at SS). One netlist module, none named as in release
  1.0's views, and 206 GDS cells, 187 of them named as in release 1.0's views and equal to them.
- ``signoff run signoff/malbork_csf_x16.toml --release -j 6`` on this build at commit 630c79f, the
  commit that added this record and ``runs/signoff.csv``: **SIGNOFF PASS**, 29 passed, the record
  item among them, in 1,800 s (not applicable: frozen, antenna, rebuilt, levels, faults).
