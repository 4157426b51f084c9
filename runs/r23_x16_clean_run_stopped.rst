Run 23: the derivative from a clean checkout with the wider clock nets, stopped in detailed routing
===================================================================================================

Run 23 is ``make signoff LANES=16 THREADS=12 RECORD=1`` on a fresh clone of main at commit
"Derivative: upper clock nets at double width, pass key registers copied for each quarter of their
loads" (d20a7b4), with an empty build folder, started at 09:15 UTC. It was stopped at 12:08 UTC in
the 13th iteration of detailed routing, with 268 violations left after the 12th and falling by about
7% an iteration. No database after global routing exists, so the run gives no extracted figure and
no sign-off verdict.

Stages
------

.. list-table:: Stages at 12 threads, slow corner, worst setup slack by group (ps)
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 207 s
     - run 19's netlist
   * - floorplan, regions, scan, grid
     - 171 s
     - the grid 150 s
   * - placement
     - 196 s
     - 471 buffers taken out of the pass key broadcast, 102 copies of 34 key registers
   * - placement repair, stitch
     - 299 s
     - -316.0 ps before and -30.4 ps after the repair (run 19: -325.4 and -19.7)
   * - tree step
     - 573 s
     - 88 upper nets on the rule; 366 leaf delay buffers (run 19: 944); clk 304.5 to 337.4 ps,
       mean 321.5 ps, skew 32.9 ps (run 19: 326.5 to 356.0 ps); aclk 330.5 to 343.4 ps
   * - setup repair
     - 626 s
     - tags -5.5, clk -21.2, aclk +9.4, crossbar +148.2 (run 19: -14.8, -35.6, -4.7, +212.3);
       SLVT 8.2%
   * - hold repair
     - 236 s
     - 3,637 hold buffers (run 19: 4,534); SLVT 8.0% of 131,965 cells
   * - global routing
     - 124 s
     - overflow 0; tags -21.9, clk -56.0, aclk -6.9, crossbar +161.0 (run 19: -44.9, -69.2, -15.0,
       +202.0); clk hold at FF -2.8 (run 19: -5.8)
   * - detailed routing
     - stopped after 7,919 s
     - 27,256 violations after the first iteration (run 19: 23,258), then 4,869, 4,013, 1,109, 764,
       602, 513, 425, 388, 361, 319, 287 and 268; peak memory 42.4 GB by the router's count and
       43.8 GB used on the machine of 47 GB

Run 19 reached no violation in its 8th iteration, at 3,766 s for the whole stage.

Cause
-----

The rule ``clock_double`` of d20a7b4 gives the upper clock nets twice the minimum width on M4 to M7:
48 nm on M4 and M5 and 64 nm on M6 and M7. The kit's technology LEF allows only the widths of its
width table on those layers (``LEF58_WIDTHTABLE``): 24, 120, 216 nm and wider on M4 and M5, and 32,
160, 288 nm and wider on M6 and M7. Every wire of the rule is therefore of a width the kit does not
allow, and the router's own rule check can not be met by rerouting. The run was stopped before the
router wrote its violation report, so the violation types were not read: the diagnosis rests on the
width table and on the router's slow convergence where run 19, without the rule, cleared in eight
iterations.

Change that followed
--------------------

The rule is now ``clock_wide``: the upper clock nets take a wire three tracks wide, the width plus
two pitches, which gives 120 nm on M4 and M5 and 160 nm on M6 and M7, both in the width table, at
the minimum spacing. It was judged to global routing only (run 24, a trial on run 23's placement);
the next clean ``make signoff LANES=16`` decides it, at a lower thread count for detailed routing
since run 23 came within 1 GB of the 44 GB mark.

Release 1.0
-----------

The rule and the key copies run at 16 lanes only. The tree step of d20a7b4 run on run 20's 8-lane
``stitch.odb`` at 12 threads gave a ``cts_tree.odb`` byte for byte equal to run 20's and the same log
apart from the times, so release 1.0's databases are unchanged by it.

What was not checked
--------------------

No extracted timing, clock insertion, IR drop, power or sign-off figure exists for these scripts.
The pass key copies were placed, buffered, stitched and globally routed, but not routed in detail or
checked by the sign-off's equivalence, scan or gate-level steps.
