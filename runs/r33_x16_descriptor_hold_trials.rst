Run 33: buffers on the aclk launchers at the tree step, judged at global routing
================================================================================

Run 31 missed hold at FF on descriptor copies, paths from aclk registers of ``u_axi_config`` into
the request port's ``skid`` and ``s1_depth_a`` registers, which the tree step's hold repair could not
buffer at the capturing register (``r31_x16_spared_entries.rst``). Run 33 is two trials of a step
added to ``flow/scripts/cts_hold.tcl`` after the hold repair, at 16 lanes only: while a path from an
aclk register to a clk register stays under a launch margin at FF, the launching register's output
gets BUFx2 buffers, and the timing is estimated again. Each trial ran ``cts_hold.tcl`` and
``grt.tcl`` at 4 threads on a copy of run 31's ``cts_setup.odb``. Neither was routed or extracted.

.. list-table:: Trials on run 31's tree (ps unless stated)
   :header-rows: 1

   * - figure
     - run 31
     - trial 1
     - trial 2 (committed)
   * - launch margin, buffers per register and round, rounds
     - none
     - 20 ps (the hold margin), 1, up to 6
     - 40 ps (the hold margin and the trim's 20 ps), 2, up to 12
   * - buffers after aclk launchers; launchers still under the margin
     - none
     - 453; 57
     - 1,980; 64
   * - cells after the tree step
     - 135,507 (after the ECO)
     - 135,960
     - 137,487
   * - clk group's FF hold at the estimate
     - -14.5
     - +5.2
     - +12.7
   * - setup at SS at the estimate, tags / clk / aclk
     - -9.0 / -16.6 / -15.1
     - -9.0 / -16.6 / -15.1
     - -9.0 / -16.6 / -15.1
   * - global routing: overflow; setup at SS, tags / clk / aclk
     - 0; -32.4 / -73.4 / -16.0
     - 0; -32.7 / -74.1 / -15.2
     - 0; -31.4 / -73.3 / -12.0
   * - global routing: hold at FF, tags / clk / aclk
     - +14.0 / -5.8 / +17.7
     - +14.7 / +4.2 / +17.3
     - +14.8 / +4.1 / +20.0

The buffers leave setup where it was, because the descriptor copies have most of a clk period of
setup. Both trials lift the clk group's worst hold at FF at global routing by about 10 ps; trial 2's
further 7.5 ps at the estimate does not show in the group's worst at global routing, which is then
set by other endpoints. Trial 2 is committed because run 31 lost 12.2 ps on these paths between
global routing and the ECO's extraction and trim (-5.8 to -18.0 ps), and its launch margin covers
that. The 8-lane level does not run the step: ``cts_hold.tcl`` at commit 1ccdf9d with ``LANES=8`` at
12 threads on a copy of run 32's ``cts_setup.odb`` gave run 32's ``cts.odb`` byte for byte (MD5
a09e5c4d...), so run 32 stands for the 8-lane level at the new scripts.

Whether the derivative now closes hold at FF is for a clean ``make signoff LANES=16``, which this
run does not replace.
