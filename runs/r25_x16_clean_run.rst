Run 25: the derivative's fifth attempt from a clean checkout
============================================================

Run 25 is ``make signoff LANES=16 THREADS=12 RECORD=1`` on a fresh clone of main at commit
"Detailed routing of the derivative pinned at 8 threads (DRT_THREADS), since run 23's router peaked
at 42.4 GB of 47 at 12; release 1.0 keeps THREADS" (581fcca), with an empty build folder, started at
13:48 UTC. Its scripts are those of the fifth attempt (the upper clock nets on the three-track rule
``clock_wide``, the pass key registers copied for each quarter of their loads), with detailed
routing at 8 threads. Release 1.0's sign-off ran beside it with ``--release -j 2`` until detailed
routing started (killed at 14:28, unfinished; every check that it had ended passed).

Result
------

``scripts/signoff.sh`` gave **SIGNOFF FAIL** on one item: hold at FF, -4.1 ps, in both modes
(``fill_data[187]`` to ``u_tile_tags/fill_q_data[187]``; 10 of 19,249 endpoints under 0, by 15.3 ps
in all). Every other check of the command passed (27), and so did each of the project's steps that
ran: the flow, the reset check, the feed points, ``check_layout``, ``check_clocks``,
``scan_shift``, ``views`` and ``check_views`` (8 of 9 steps passed, 11,402 s in all).
``check_clocks`` passes at 16 lanes for the first time: the open item of release 1.1 is closed by
this run. ``RECORD=1`` wrote ``runs/signoff.csv`` in the run's clone, which is not
committed, since the run does not sign off. Run 26 is the next pass of the ECO on this run's routed
database.

.. list-table:: The derivative against run 19 (release 1.1), slow corner unless stated
   :header-rows: 1

   * - figure
     - run 19
     - run 25
   * - clk insertion at SS, extracted (``check_clocks``)
     - 278.5 to 309.7 ps, skew 31.2 ps (open)
     - **264.4 to 291.9 ps, skew 27.6 ps** (pass, 8.1 ps under 300)
   * - aclk insertion at SS, extracted
     - 282.0 to 299.2 ps, skew 17.2 ps
     - 279.8 to 295.1 ps, skew 15.3 ps; the ECO brought aclk's mean to 288.4 ps against clk's 282.5
   * - clock cells that the ECO's trim changed
     - 1,029
     - 105
   * - leaf delay buffers / clock network power (TT, workload)
     - 944 / 11.82 mW
     - 366 / 7.21 mW (total 69.99 mW against 74.69)
   * - tags group at SS: global routing / extracted before the ECO
     - -44.9 / -85.7 ps
     - -21.8 / -26.7 ps
   * - worst setup before the ECO, extracted (the ECO's first round)
     - -80.0 ps, 369 endpoints under +8 ps
     - -30.0 ps, 267 endpoints under +8 ps
   * - cells that the ECO took to SLVT (``make eco_groups``)
     - 3,334: clk 2,707, tags 582, 45 in later rounds
     - 2,647: see below
   * - setup at SS after the ECO, sign-off
     - +4.0 ps
     - **+8.2 ps** (``s4_reciprocal[3]`` to ``s5_b_carry_save[0][101]``), at the ECO's +8 ps target
   * - hold at FF, sign-off
     - +0.75 ps
     - **-4.1 ps** (fails)
   * - detailed routing
     - 0 violations, 3,766 s at 12 threads, 40.5 GB
     - 0 violations, 5,922 s at 8 threads, 38.8 GB
   * - SLVT share, final utilization
     - 9.68%, 48.25%
     - 10.07%, 47.86%
   * - static drop, VDD / VSS
     - 2.5719% / 2.8187%
     - 2.7097% / 2.5187%

Same databases as run 24
------------------------

Every database up to global routing is byte for byte run 24's (``synth.v``, ``pdn.odb``,
``place.odb``, ``resize.odb``, ``stitch.odb``, ``cts_tree.odb``, ``cts_setup.odb``, ``cts.odb``,
``grt.odb``), so run 24's stage figures in its record are this run's, from a clean checkout. Detailed
routing at 8 threads gave the same count after each of the first two iterations as run 24 at 12
(27,424 and 4,461).

.. list-table:: Stages, wall time at 12 threads (detailed routing at 8)
   :header-rows: 1

   * - stage
     - time
     - note
   * - synthesis
     - 201 s
     - 124,780 cells, run 19's netlist
   * - floorplan, regions, scan, grid
     - 164 s
     - the grid 144 s
   * - placement, repair, stitch
     - 522 s
     - 471 buffers taken out of the pass key broadcast, 102 copies of 34 key registers
   * - clock trees and their repair
     - 1,365 s
     - 88 upper clock nets on ``clock_wide``, 366 leaf delay buffers; clk 304.5 to 337.4 ps at the
       tree step's estimate; setup repair 597 s, hold repair 236 s (3,637 hold buffers)
   * - global routing
     - 115 s
     - overflow 0; tags -21.8, clk -53.0, aclk -4.8, crossbar +167.6 ps; clk hold at FF -5.4 ps
   * - detailed routing
     - 5,922 s
     - 38.8 GB peak of 47 GB at 8 threads; violations after each iteration 27,424, 4,461, 3,526,
       274, 68, 22, 22, 9 (seven times), 3 (five times), 0
   * - extraction and ECO
     - 241 s
     - 105 clock cells trimmed; 2,647 cells to SLVT; 9 hold steps; fast hold -6.3 ps before, -3.6
       ps after
   * - final stage and GDS
     - 193 s
     - utilization 47.86% final

The flow step took 8,725 s in all, against run 19's 7,204 s at 12 threads throughout.

The clock tree
--------------

The three-track wires on M4 to M7 routed clean: the router's count fell as in run 19, with 9 and 3
left through several iterations, and reached 0 at the twentieth. The extracted tree is faster than
the placement estimate showed (clk 304.5 to 337.4 ps there, 297.8 to 338.9 ps at the ECO's first
reading), and the ECO's trim needed 11 rounds and 105 cells to bring the latest register under its
window (run 19: 14 rounds, 1,029 cells, and the SRAM pin 10 ps late at the end). No SRAM clock pin
is the latest sink now. The ECO's report, line by line::

    eco: clock trim round 1, clk 297.8 to 338.9 ps, skew 41.1 ps
    eco: clock trim round 9, clk 264.4 to 299.4 ps, skew 35.1 ps
    eco: clock trim round 11, clk 264.4 to 291.9 ps, skew 27.5 ps
    eco: clock trim changed 105 clock cells

The tags group and the ECO
--------------------------

Before the ECO, on this run's routed database and the ECO's own extraction (``report_checks`` at
SS in a session of OpenROAD with both corners loaded, as in run 22's reading), the tags group reads -26.7 ps at SS, where run 19 read -85.7 ps. The key copies took the
pass key's broadcast off the worst paths: the group's worst endpoints now are bank 4's and bank 0's
address and chip-enable registers, reached from ``u_tile_tags`` through six BUFx3 wire repeaters
(about 180 ps) and captured 37 ps before the launch, and ``tag_valid``, ``list_key`` and
``round_robin_mask`` inside the region. The group is still negative at global routing (-21.8 ps),
so the aim of a group that is not negative at global routing is not met; after the ECO the sign-off reads the
group's paths at +16.1 ps or better (``check_layout``'s ``setup_tags``).

The ECO's first round found 267 endpoints under its +8 ps target (run 19: 369) with the worst at
-30.0 ps (run 19: -80.0), and three rounds left none. ``make eco_groups`` counts the swaps by the path
group of the worst path under +8 ps through each cell, on the routed database with every clock
swap of the ECO applied (the trim's and the hold step's, so its endpoint counts differ slightly from
the ECO's first round):

.. list-table:: ECO swaps by path group (``make eco_groups`` on each run's build)
   :header-rows: 1

   * - group
     - run 19: endpoints under +8 ps, cells
     - run 25: endpoints under +8 ps, cells
   * - clk
     - 286, 2,707
     - 242, 2,341
   * - tags
     - 83, 582
     - 30, 247
   * - aclk
     - 0, 0
     - 1, 8
   * - crossbar
     - 0, 0
     - 0, 0
   * - on no such path (later rounds, slew, hold step)
     - 45
     - 54
   * - clock cells (trim and hold step)
     - 1,031
     - 109

The tags group's share fell from 582 cells to 247. The clk group, the front end's arithmetic and
``u_compare_reduce``, still takes 2,341: its worst endpoints at global routing were -53.0 ps, with
about 50 ps of skew between launch and capture on the worst paths, so there the ECO still rescues a
group rather than trimming paths.

Hold at FF
----------

The sign-off's 10 hold misses at FF are input paths from ``fill_data`` into ``fill_q_data`` (north
edge) and bank 0's write data into its SRAM. Each has over 59 ps of setup at SS. The ECO's hold step
at 16 lanes took only paths from input ports and only the capture side's clock cells, and it ran out
of its 12 attempts with the worst at -3.6 ps by its own reading. The tree step repaired hold with a
12 ps margin at the placement estimate, which does not read the clock rule's widths; the extracted
fast-corner clock differs from that estimate by more than the margin at these endpoints.
The sign-off's worst paths at FF::

    fill_data[187]             -> u_tile_tags/fill_q_data[187]/D        -4.1 ps
    g_bank[0].u_bank/wdata_q[29] -> g_bank[0] SRAM wd_in[29]             -3.0 ps
    fill_data[192]             -> u_tile_tags/fill_q_data[192]/D        -1.9 ps
    fill_data[195]             -> u_tile_tags/fill_q_data[195]/D        -1.7 ps
    fill_data[186]             -> u_tile_tags/fill_q_data[186]/D        -1.4 ps

Pictures
--------

.. image:: r25_ir_vdd.png
   :alt: static drop on VDD, run 25

Static drop on VDD (``python3 scripts/ir_map.py ir/VDD.voltage.csv 0.7 runs/r25_ir_vdd.png`` on the
sign-off's voltage file): white is no drop, black 35 mV; the worst pin 19.0 mV (2.71%) at a hold
buffer of bank 3, between the north-east SRAM pair.

.. image:: r25_ir_vss.png
   :alt: static rise on VSS, run 25

The same for VSS (supply given as 0, so the rise above 0 V is drawn): the worst pin 17.6 mV (2.52%)
at a hold buffer of bank 2's SRAM.

.. image:: r25_grt_congestion.png
   :alt: global routing congestion, run 25

Global routing congestion in the centre window (``reports/grt_congestion.png`` of the build), overflow
0; the picture is byte for byte run 24's, as is ``grt.odb``.

The final database with the units coloured is run 26's (``r26_final_units.png`` in its record),
since run 26 holds run 25's placement and routing with its own ECO.

What stays open
---------------

- Hold at FF (-4.1 ps): run 26 takes it up in the ECO.
- The tags group at global routing, -21.8 ps.
- ``--release`` was not run on this database, since it does not sign off. The views and their
  read-back pass: every item at SS, TT and FF in both modes, setup and hold within 0.00 ps and clock
  to output within 0.23 ps of flat timing (``fill_req_tile[12]`` fall at SS); 208 GDS cells, 188 named
  as in release 1.0's views and equal to them.
