Run 02: first placement of the full design
==========================================

The synthesized netlist at 8 lanes (ABC default script, RVT, LVT and SLVT, 88,009 instances) went
through the project's floorplan, scan-flop swap, power grid and placement stages, then one timing
repair at SS (``flow/scripts/resize.tcl``) and the placed report (``flow/scripts/report.tcl``), all
with 6 to 8 threads. The flow commit is the one that adds ``resize.tcl``.

.. image:: r02_place_layout.png

Front end orange, tap generator brown, tags and pass sequencer green, crossbar red, compare,
reduction and result port purple, AXI grey, bank registers light blue, SRAMs dark blue, the monitor
keep-out outlined in red.

Floorplan
---------

The synthesized cell area came to 11,173 um2 with scan flops, against the planned 6,500, so the
core at 46% is 215.73 x 171.72 um (die 220.05 x 176.04 um) instead of the planned 180 x 145 um.
Utilization after placement was 46.41%. ``scripts/check_floorplan.tcl`` passed all twelve checks on
the placed database.

Timing
------

Wirelength-driven global placement took 223 s. The timing-driven mode spent about 45 minutes in each
of its rebuffering passes at this size and was stopped after over an hour, so placement is
wirelength-driven and timing is repaired in a stage of its own.

.. list-table:: Worst setup slack at SS, func mode, estimated parasitics
   :header-rows: 1

   * - group
     - placed
     - after ``repair_timing``
   * - crossbar
     - +401 ps
     - +400 ps
   * - tags
     - -343 ps
     - -157 ps
   * - clk (other paths)
     - -484 ps
     - -329 ps
   * - aclk
     - -7 ps
     - +32 ps
   * - TNS
     - -169.7 ns
     - -74.9 ns
   * - SLVT share
     - 31.0%
     - 32.9% of 89,995 cells

From the repair log::

    worst slack max -484.28
    [INFO RSZ-0051] Resized 2896 instances: 739 up, 0 up match, 0 down, 2157 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -323.59

From ``place_paths.txt``::

    tags   -157.2  18  u_pass_sequencer/p_key[74]$_DFF_P_/QN -> g_bank[5].u_bank/ce_q$_SDFF_PN0_/D
    tags    -94.6  18  u_pass_sequencer/p_key[45]$_DFF_P_/QN -> g_bank[5].u_bank/addr_q[6]$_DFF_P_/D

Diagnosis
---------

The clk group's twenty worst endpoints all lie in the stage-4 to stage-5 products of the front end
(``s4_operand``, ``s4_reciprocal`` into the 24 x 12 partial products): the multiply is too deep for
one stage at SS, and the default ABC script maps it about 100 ps slower than the delay script did
before placement (run 01). The worst tag paths end at the banks' chip-enable pin registers, because
the enable waits for the hit decision of all four keys, while the address paths end about 60 ps
better. The crossbar has 400 ps to spare, so its placement at the centre is not the problem. The SLVT
share passed the limit of 32% in the repair, which swapped 2,157 cells to a faster threshold.

Next run
--------

- Split the stage-5 products of the projection into 24 x 6 partial products summed in stage 6, or give
  the front end one of its two spare latency stages (the latency is 21 against 23 at 8 lanes).
- Take the hit decision off the chip-enable path: a pass that parks may read harmlessly in the cycle
  it parks, since no fill write can fall in that cycle, so the enable can follow the pass's bank
  enables alone.
- Keep repair within the SLVT limit (swap by slack with a cap, or start from fewer SLVT cells).

Not run: clock tree, routing, hold, the fast corner, shift mode timing (OpenSTA passes no clock
through a gate whose SE is held at 1, so 2,887 endpoints show as unclocked in the flow), IR drop.
