Run 20: release 1.0's database rebuilt at the scripts of release 1.1
=====================================================================

Run 20 rebuilds the 8-lane block ``malbork_csf`` (release 1.0) from an empty build folder, on a
fresh clone of main at commit "README: .ci/run at 8302373, 9 of 9 in 19 min 49 s" (3eb848a), whose
scripts are those of release 1.1. Run 12's build, release 1.0's database, was lost with the machine
that held it, and every change to the flow since then was shown to act only at 16 lanes up to the
tree step (run 18's record) or to leave run 12's databases unchanged (run 17's record); run 20 gives
the whole database again and judges it with ``--release``.

The run was ``make grt THREADS=12`` and then ``make final THREADS=12`` (the same stages as ``make
final``, split so that detailed routing started only with 40 GB of memory free), followed by
``signoff run signoff/malbork_csf.toml -j 12 --release``. It started at 03:48 UTC beside run 19's
sign-off steps, once run 19's detailed routing had ended. The project's own steps of ``make
signoff`` (the layout, clock, scan and view checks) were not run on it; their results for this
database are run 12's and run 13's.

Same database as run 12
-----------------------

Run 12's databases are gone, so they could not be compared byte for byte. What was compared:

- the congestion picture of global routing, ``reports/grt_congestion.png``, is byte for byte run
  12's committed ``r12_grt_congestion.png``;
- detailed routing left 12,888 violations after its first pass and 2,058 after its second, as in run
  12, and 0 at the end;
- the ECO trimmed 14 clock cells and made 942 threshold swaps in two rounds (925 and 17, three taken
  back for hold), and its report gives clk setup +8.4 ps at SS and hold +2.2 ps at FF, as run 12's;
  SLVT share 8.8% of 120,920 cells, as run 12's count;
- the ``--release`` run's record item compares the run's main figures with run 12's rows of
  ``runs/signoff.csv`` (below).

.. list-table:: Stages, wall time at 12 threads
   :header-rows: 1

   * - stage
     - time
     - run 12
   * - synthesis
     - 176 s
     - 170 s
   * - floorplan, scan, grid
     - 164 s
     - 174 s
   * - placement, repair, stitch
     - 341 s
     - 357 s
   * - clock trees and their repair
     - 1,617 s (beside run 19's sign-off run)
     - 1,339 s
   * - global routing
     - 131 s
     - 126 s
   * - detailed routing
     - 2,862 s, 36.4 GB peak (``/usr/bin/time``; the router's own figure 35.5 GB)
     - 3,065 s, 36.0 GB
   * - extraction and ECO
     - 292 s
     - 305 s
   * - final stage and GDS
     - 348 s
     - 318 s

The flow took 5,931 s of work (run 12: 5,855 s), from 03:48 to 05:30 UTC with a wait of 210 s for
memory before detailed routing.

Release check
-------------

``signoff run signoff/malbork_csf.toml -j 12 --release --out build/signoff_release`` on run 20's
build, from 05:30 to 06:03 UTC beside run 19's release check: **SIGNOFF PASS**, 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults. The record item passed 21 of 21 items against
run 12's rows of ``runs/signoff.csv``, and the figures it printed equal those rows: setup +8.416 ps
and hold +2.185 ps, 70.119 mW on the workload, 664,234 um of wire, 14,937.7 um2 of cells, 113,104
cells synthesized, 36,708 timed endpoints. The drop read 2.374% on VDD and 2.3694% on VSS (run 12:
2.37% each, 16.6 mV), the worst slew 316 ps of 320 ps at SS.

So release 1.0's ``--release`` passes at the scripts of release 1.1 on a database rebuilt from an
empty build folder. The views of release 1.0 were not rebuilt from it in this run; ``make views
check_views`` on run 12's database at a615030 is the latest read-back of release 1.0's views.
