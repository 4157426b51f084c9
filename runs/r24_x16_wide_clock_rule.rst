Run 24: the derivative's three-track clock rule, from run 23's placement
=========================================================================

Run 24 is ``make signoff LANES=16 THREADS=12 RECORD=1`` in a fresh clone of main at commit
"Derivative's clock rule within the kit's width table: three-track wires on M4 to M7; run 23
record" (d559a3f), on a copy of run 23's build folder, started at 12:12 UTC. The stage stamps kept
synthesis to ``stitch.odb`` from run 23, since their scripts are unchanged: the grid stage reran for a
comment and kept its database, and the flow reran from the tree step. The databases up to
``stitch.odb`` are therefore those of a clean run at d559a3f. It is not a clean run in itself, and
it started too late to end within the working session that started it.

Stages
------

.. list-table:: Stages at 12 threads, slow corner, worst setup slack by group (ps)
   :header-rows: 1

   * - stage
     - figures
   * - tree step, 573 s
     - 88 upper nets on ``clock_wide``, 366 leaf delay buffers; clk 304.5 to 337.4 ps, mean 321.5 ps,
       skew 32.9 ps; aclk 330.5 to 343.4 ps
   * - setup and hold repair
     - tags -5.6, clk -24.9, aclk +9.3, crossbar +148.2; 3,637 hold buffers
   * - global routing
     - overflow 0; tags -21.8, clk -53.0, aclk -4.8, crossbar +167.6 (run 23: -21.9, -56.0, -6.9,
       +161.0); clk hold at FF -5.4 (run 23: -2.8)
   * - detailed routing
     - 27,424 violations after the first iteration (run 23: 27,256; run 19: 23,258) and 4,461 after
       the second (run 23: 4,869; run 19: 3,898), read at 13:31 UTC

The tree step and both repairs gave run 23's figures to 0.1 ps, although the rule's widths on M4 to
M7 differ between the two runs. The placement estimate does not read the rule's widths on the clock
layers, so the leaf and aclk balancing rest on default-width figures for the upper nets, and only
global routing and extraction see the wider wires. In run 22's trials, whose rule doubled M2 and M3 as
well, the estimate moved (trial n1 against run 21, on one placement), and between runs 23 and 24,
whose rules differ only on M4 to M7, it did not; the estimator's code was not read.

What was not checked
--------------------

The record was closed at 13:31 UTC with detailed routing in its third iteration, and the run ends
with the working session. Whether the router clears the three-track rule, and every extracted
timing, clock insertion and sign-off figure of this rule, is therefore not known: the next clean
``make signoff LANES=16`` at main decides them.
