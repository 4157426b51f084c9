Run 03: delay-mapped synthesis, placed
=====================================

Run 02 placed a netlist mapped with the area script, and its worst paths ran through ripple adders
(stage-8 depth sums at -226 ps, stage-6 product adds at -151 ps after repair). Run 03 synthesized the
same RTL (with the bank chip enables taken off the hit decision) with ``ABC_AREA=1`` on RVT and LVT
only, which maps to the clock period, and kept SLVT for timing repair. The floorplan, power grid,
placement and repair stages were unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 03
   * - synthesized cells
     - 88,879
     - 114,239
   * - core
     - 215.73 x 171.72 um
     - 231.93 x 184.68 um
   * - WNS after repair
     - -329 ps
     - -351 ps
   * - tags
     - -157 ps
     - -264 ps
   * - crossbar
     - +400 ps
     - +226 ps
   * - TNS
     - -74.9 ns
     - -117.4 ns
   * - SLVT share
     - 32.9%
     - 2.1% of 116,268 cells

The adders were cured (stage 6 at -15 ps, stage 8 at -7 ps), but three groups of paths stayed far
short, by endpoint, from a worst-slack sweep of the repaired database::

    -358.3    32 u_tile_tags/tag_valid
    -309.9     5 u_tile_tags/round_robin
    -285.4    80 u_tile_tags/list_key
    -310.4    31 u_front_end/u_project/s5_u_high
    -287.2    84 u_front_end/u_project/s5_b_low
    -200.9    16 u_compare_reduce/r_data
    -100.3    27 u_compare_reduce/s16_term

The worst tag path ran from ``stall_q`` through the compare-key multiplexer, the 20-bit compare of all
32 entries, the held and eligible vectors and two 32-bit priority encoders to the valid bits, 30
levels in all. The stage-5 products were 24 x 12 array multipliers, and the final scaling was a
20 x 32 constant multiply in one stage. A trial synthesis with Yosys's Booth mapping (``synth
-booth``) made the stage-5 products slower before placement (-240 ps against -106 ps) and was not
taken. These paths call for RTL changes, which run 04 carries.
