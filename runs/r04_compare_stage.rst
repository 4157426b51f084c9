Run 04: compare stage, carry-save products and split scaling
============================================================

The RTL changes that run 03 called for, all placed with the same flow:

- Stage 12 compares the keys with the tag table one cycle ahead, so the tag cycle starts from
  registered matches. The victim is chosen one-hot.
- The stage-5 products are reduced to a sum and a carry word by rows of full adders, and stage 6
  adds them.
- The lane weights are formed from four corner products in stage 17, and the scale product is split
  over stages 20 and 21.

Latency went from 21 to 23 at 8 lanes, the limit. Synthesis gave 111,773 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - WNS after repair
     - -351 ps
     - -195 ps
   * - tags
     - -264 ps
     - -108 ps
   * - crossbar
     - +226 ps
     - +266 ps
   * - aclk
     - +213 ps
     - -7.5 ps
   * - TNS
     - -117.4 ns
     - -30.6 ns
   * - SLVT share
     - 2.1%
     - 3.9% of 113,507 cells
   * - utilization
     - 46.30%
     - 46.29% of 42,578 um2

Worst endpoints after repair::

    -194.8    78 u_front_end/u_project/s5_v_carry_save
    -170.8    78 u_front_end/u_project/s5_u_carry_save
    -108.0   111 u_tile_tags/stage_match
    -101.3   191 u_front_end/u_project/s5_b_carry_save
     -91.7     1 u_front_end/u_request_port/req_ready

The stage-5 path spends about 300 ps selecting and fanning out the major-axis reciprocal and about
100 ps in each of the seven full-adder levels. The worst tag path now runs from ``stall_q``, which
chooses the key to compare, through buffering to 32 x 4 comparators into ``stage_match``. The
request port's ready flop waits for ``res_ready`` at 365 ps through the credit count. Run 05 takes the
stage-5 products to 13 radix-4 Booth rows (five adder levels) with the registered mantissa recoded,
moves the stall choice behind the compare, and works out the credit room for every value of the two
late inputs ahead of time. Only 3.9% of cells are SLVT, so repair has room left.
