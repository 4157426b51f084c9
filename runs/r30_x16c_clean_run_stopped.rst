Run 30: the compact derivative's clean run, stopped in detailed routing
=======================================================================

Run 30 is ``make signoff LANES=16 OUTLINE=compact THREADS=12 RECORD=1`` on a fresh clone of main
at commit "Compact derivative: the tree step's hold repair margin of 18 ps, from run 29's reading
of estimate against extraction on the compact layout" (c0bb9ad), with an empty build folder,
started at 01:30 UTC. It did not finish, and it gives no sign-off.

What happened
-------------

The run passed ``reset_x`` and ran every stage to global routing. Detailed routing started at about
02:06 at 8 threads. At 02:36 two ``signoff run --release`` checks of the released levels were
started beside it in another checkout (``-j 4`` and ``-j 3``). Together they held about 15 GB, and
at 02:51 the kernel's out-of-memory killer stopped detailed routing (``Command terminated by signal
9``, after 2,095 s with a 35.6 GB peak), in its second iteration. ``scripts/signoff.sh`` then
reported the flow step failed and every later step not run. The two release checks were stopped
unfinished, and their results are not used.

``make signoff`` was started again in the same checkout and build folder at 02:52, with nothing else
running beside it. Make reran detailed routing alone: every earlier database kept its date and
content. The first iteration gave 30,425 violations again, as in the killed attempt, and the second
5,523 (run 29's trial: 5,469; run 28: 4,411), after about 40 minutes. The third iteration ran slower
than run 28's (40% done after 12 minutes). The run was stopped by hand at 04:21, in that third
iteration, to leave the machine to the landing checks; its later
stages, the sign-off and the project's steps did not run, and the routed database was not written.
Pin access and the first two iterations took about 73 minutes against run 28's 53, so a clean run of
the compact level needs more than run 28's 10,734 s, and it must run with nothing else on the
machine: its detailed routing peaks near 36 GB at 8 threads, so on this 47 GB machine nothing that
holds more than about 10 GB may run beside it.

Stages that ran
---------------

Every stage to global routing gives run 29's databases where the scripts are the same: ``synth.v``
has ``malbork_csf_x16``'s digest (854a8f31...), and ``pdn.odb``, ``resize.odb`` and
``cts_setup.odb`` are byte for byte run 29's. The tree step's hold repair at 18 ps (run 29: 20 ps)
changes ``cts.odb`` and what follows.

.. list-table:: Stages, wall time at 12 threads
   :header-rows: 1

   * - stage
     - time
     - note
   * - synthesis
     - 145 s
     - 124,776 cells, the derivative's netlist
   * - floorplan, scan, regions, grid
     - 101 s
     - die 223.425 x 178.740 um, 39,935.0 um2; 18 strap pairs, 204 M8 ties
   * - placement, repair, stitch
     - 470 s
     - worst setup -361.7 ps before the repair and -40.8 ps after it
   * - clock trees and their repair
     - 1,123 s
     - 519 leaf delay buffers; clk 311.9 to 337.9 ps at the estimate after the repairs; 5,941 hold
       buffers (run 28: 6,475), 134,252 cells (run 28: 134,803)
   * - global routing
     - 106 s
     - overflow 0

.. list-table:: Worst slack by path group and corner (ps), the tree's repair and global routing
   :header-rows: 1

   * - group, corner
     - repaired, setup / hold
     - global routing, setup / hold
     - run 28 at global routing
   * - crossbar, SS
     - +164.2 / +93.8
     - +157.3 / +96.1
     - +167.4 / +80.8
   * - tags, SS
     - +5.8 / +51.8
     - -24.5 / +52.5
     - -21.7 / +51.8
   * - clk, SS
     - -21.5 / +40.2
     - -69.9 / +24.1
     - -53.0 / +39.1
   * - aclk, SS
     - +36.6 / +36.2
     - +26.8 / +39.0
     - -2.3 / +28.0
   * - crossbar, FF
     - +527.0 / +36.7
     - +526.2 / +38.3
     - +505.9 / +31.0
   * - tags, FF
     - +388.8 / +18.0
     - +391.2 / +16.0
     - +379.1 / +13.5
   * - clk, FF
     - +171.4 / +17.6
     - +171.5 / -3.3
     - +156.6 / +6.3
   * - aclk, FF
     - +363.4 / +17.7
     - +365.3 / +14.5
     - +344.3 / +17.9

The clk group reads -69.9 ps at global routing, 18 ps under run 29's trial with the 20 ps margin
(-51.8 ps) and run 28 (-53.0 ps). Its four worst endpoints are the projection unit's
``s5_u_carry_save[34]``, ``[33]``, ``[83]`` and ``[19]`` (-69.9 to -62.6 ps); the bulk of the
group's misses stands near -50 ps as in run 28. The worst path launches from ``s4_major[0]``, whose
clock passes two leaf delay buffers (347.9 ps), and is captured at 287.8 ps, so it carries 60 ps of
launch-capture skew, and about twenty of its data cells are at RVT or LVT. Whether the ECO's swaps
close it to the +8 ps target is not known, because the run stopped before the ECO. Hold at FF on the
clk group reads -3.3 ps at global routing (run 29 with 20 ps: -0.0 ps; run 28: +6.3 ps); the ECO's
hold step would take it.

Checks at these scripts
-----------------------

- The tree step's hold repair of commit c0bb9ad, run with ``LANES=16`` at 12 threads on a copy of
  run 28's ``cts_setup.odb``, gives run 28's ``cts.odb`` byte for byte (344 s), and with
  ``LANES=8`` on a copy of run 20's ``cts_setup.odb`` gives run 20's ``cts.odb`` byte for byte (211
  s). With run 29's check of the floorplan, scan and grid stages, the released levels' databases
  stand at these scripts.
- ``.ci/run`` on a fresh clone at c0bb9ad with an empty HOME: 14 of 14 steps passed in 1,136 s at
  ``THREADS=8``, with detailed routing running beside it; the compact level's steps took 437 s for
  its flow to placement, and under 10 s each for its lock and design, netlist, floorplan and
  feed-point checks.
