Run 27: the derivative's hold margin at the tree step, judged at global routing
================================================================================

Run 27 is two trials on run 25's ``cts_setup.odb`` (the tree after its setup repair), each running
``flow/scripts/cts_hold.tcl`` and ``flow/scripts/grt.tcl`` of commit e9bd08c at 4 threads beside each
other, with the hold repair's margin set to 20 ps (trial h20) or 28 ps (trial h28) in place of
12 ps. Run 26's record found that three FF hold paths lose 16 to 26 ps between the tree step's
estimate and extraction; the trials ask what a margin that covers that costs. Neither trial was
routed or extracted.

.. list-table:: The hold repair's margin, run 25's tree (ps unless stated)
   :header-rows: 1

   * - figure
     - 12 ps (run 25)
     - 20 ps (h20)
     - 28 ps (h28)
   * - endpoints under the margin / hold buffers inserted
     - 2,248 / 3,637
     - 3,755 / 6,475
     - 9,179 / 13,010
   * - cells after the repair
     - 131,965
     - 134,803
     - 141,338
   * - setup at SS after the repair, tags / clk
     - -5.6 / -24.9
     - -5.5 / -24.9
     - -5.0 / -25.1
   * - hold at FF after the repair, clk group's worst (placement estimate)
     - +11.7
     - +13.2
     - -2.1
   * - global routing: overflow; setup at SS, tags / clk / aclk
     - 0; -21.8 / -53.0 / -4.8
     - 0; -21.7 / -53.0 / -2.3
     - 0; -22.7 / -54.5 / -0.6
   * - global routing: hold at FF, tags / clk / aclk
     - +5.9 / -5.4 / +12.8
     - +13.5 / +6.3 / +17.9
     - +23.0 / +13.8 / +26.4

On h20's repaired database, at the placement estimate, the three paths of run 26's record read at
FF: ``scan_in[4]`` to ``s6_b_product[0][138]/SI`` +25.9 ps (run 25: +14.6), bank 0's ``wdata_q[29]``
to its SRAM +30.0 ps (+12.5) and ``fill_data[187]`` to ``fill_q_data[187]`` +30.1 ps (+19.3). Less
the losses that run 25's extraction showed for the same paths (20.9, 16.1 and 25.6 ps), they would
stand at about +5.0, +13.9 and +4.5 ps before the ECO; this assumes the losses repeat, which only a
routed and extracted run shows.

A margin of 20 ps costs 2,838 more hold buffers (2.2% more cells) and leaves setup where it was at
both the repair and global routing; as with 12 ps, the repair leaves a few endpoints under its
margin (the clk group's worst +13.2 ps). A margin of 28 ps costs 3.6 times run 25's buffers and
leaves the clk group's worst at -2.1 ps. The commit that adds this record takes 20 ps for the
derivative only; release 1.0's hold repair keeps 12 ps, and its ``cts.odb`` at that commit is run
20's byte for byte (below). No clean run has judged the 20 ps margin yet.

Release 1.0
-----------

``flow/scripts/cts_hold.tcl`` at the new commit, run with ``LANES=8`` at 12 threads on a copy of run
20's ``cts_setup.odb``, gave run 20's ``cts.odb`` byte for byte (MD5 7fd8bad1...) and the same report, line by line.
