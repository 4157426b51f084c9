Run 07: the first routed design
===============================

Run 07 repeats run 05's flow from the floorplan, with the power stacks one cut column wide and the
north SRAMs dropped 42 nm so that their pins sit on the M4 tracks. Synthesis was not repeated.
The stages ran at 12 threads.

.. image:: r07_place_layout.png

.. list-table:: Run 07 by stage, SS setup / FF hold in ps
   :header-rows: 1

   * - stage
     - crossbar
     - tags
     - clk
     - aclk
   * - placed and repaired (estimated wires)
     - +223.9
     - -16.9
     - -54.8
     - +36.4
   * - clock tree and hold repair
     - +205.1 / +20.5
     - -56.9 / +11.1
     - -325.6 / +8.0
     - -26.8 / +12.3
   * - global routing
     - +201.8 / +18.3
     - -87.7 / +7.2
     - -348.8 / +5.9
     - -43.0 / +8.0

Placement: TNS -3.7 ns, SLVT 3.5% of 115,989 cells, utilization 46.39% of 43,201 um2. After the tree:
clk 281 to 340 ps at SS (mean 312 ps, skew 59 ps) and 165 to 224 ps at FF (skew 59 ps), aclk
balanced to it with six root buffers (mean 311 ps at SS), SLVT 3.3% of 121,936 cells. Global
routing: no overflow, 17.8% of the resources, 859,056 um of wire.

.. image:: r07_grt_congestion.png

Congestion of the centre window after global routing, with the crossbar's outline in black and the
keep-out in blue. The vertical stripes are the via stacks under the M9 straps, and the keep-out is
full because it is obstructed on M1 to M4.

Pin access reported no DRT-0419 warning, and detailed routing passed the point where runs 05 and 06
stopped.

Detailed routing at 12 threads took 4 minutes of pin access, then::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 19247 violations.
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 10% with 2561 violations.

The first pass took about 28 minutes and the second about 20. The run was still in its third pass
when this record was written, and its outcome, the GDS and the sign-off run are left to the next
run record.

``scripts/check_clocks.tcl`` on the tree database (placement estimate of the wires)::

    FAIL insertion_clk: 304.2 to 435.8 ps at SS, placement estimate (under 300.0)
    FAIL skew_clk: 131.6 ps at SS, from u_tap_generator/s10_fx[6]$_DFF_P_/CLK to
         u_compare_reduce/s20_tag[14]$_DFF_P_/CLK (under 40.0)
    FAIL insertion_aclk: 310.0 to 325.7 ps at SS, placement estimate (under 300.0)
    PASS skew_aclk: 15.7 ps at SS

The tree stage reports 59 ps of skew for clk from the mean of early and late arrivals; the check
takes the extreme pins with the derates removed, and the two have not yet been reconciled.
