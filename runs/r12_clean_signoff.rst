Run 12: clean make signoff, SIGNOFF PASS
=========================================

Run 12 is ``make signoff THREADS=12 RECORD=1`` on a fresh clone of main at commit "Power grid: a
strap pair at each end of the row regions that a pad reaches, pending list emptied", in a checkout
beside the locked limits and with an empty build folder. It built every stage from synthesis to the
GDS in one pass, the ECO included, ran the whole ``signoff`` command and every own script of
``scripts/signoff.sh``, and gave SIGNOFF PASS with 28 checks passed and nothing pending. Every own
script passed. The whole ``make signoff`` took 8,433 s: the flow 5,855 s, the ``signoff`` command
1,414 s, and the own scripts and views the rest.

The one change from run 11 is the power grid. Placement, the clock trees and the ECO's clock trim
repeat run 11's exactly (the stage logs give the same figures to the tenth of a picosecond up to
global routing), because the M9 pairs and their stacks do not enter placement. Routing differs where
the new stacks take tracks on M3, M5 and M7.

Power grid
----------

Run 11 missed the drop limit on VDD by 0.2 mV (3.026%) at ``clkbuf_5_31_0_clk_regs`` (152.12,
156.87), at the east end of the centre region, 6.9 um of rail from the nearest VDD strap. The grid
trials record (section "End pairs, on run 11's layout") tried a pair at each end of every row region
that a pad reaches on run 11's routed database, and found 2.37% on both rails. That grid went into
the flow unchanged. The stage reported::

    pdn: 19 M9 pairs at 6.260, 19.636, 33.013, 43.913, 60.318, 74.678, 88.432, 98.447, 108.461, 118.476,
         128.491, 138.505, 148.520, 162.274, 176.634, 193.013, 203.912, 217.275, 230.638 um
    pdn: 32 M8 ties, 128 spines, 176 single V8 cuts replaced by the ties' arrays
    pdn: VDD stacks on each SRAM 55 55 55 55 55 55 55 55

No via was reported as failed, and ``check_power_sources`` found 45 feed points a net, equal to the
committed ones.

.. list-table:: Static drop, sign-off ``ir``
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - worst VDD pin
     - worst VSS pin
   * - 11
     - 3.026% (21.2 mV)
     - 2.52% (17.7 mV)
     - ``clkbuf_5_31_0_clk_regs`` (152.12, 156.87)
     - ``clkbuf_leaf_253_clk_regs`` (88.29, 14.04)
   * - 12
     - 2.37% (16.6 mV)
     - 2.37% (16.6 mV)
     - ``clk_leaf_delay_171712`` (66.58, 143.91)
     - ``clkbuf_5_2_0_clk_regs`` (3.62, 52.38)

Both worst pins now lie in the rows between the SRAM rows. Run 11's worst VDD pin reads 2.05%, and
the centre region's worst VSS pin 1.42%. The figures equal the trial's on run 11's database to the
tenth of a millivolt, since the cells and their power are the same. Power is 70.1 mW on the
workload, 48.8 mW of it in the SRAMs and 8.2 mW in the clock network.

.. figure:: r12_ir_vdd.png

   Static drop on VDD (``scripts/ir_map.py`` on the sign-off's ``ir/VDD.voltage.csv``), SRAMs grey,
   black at 35 mV.

.. figure:: r12_ir_vss.png

   Static drop on VSS, drawn the same way.

Flow
----

.. list-table:: Stages, wall time at 12 threads
   :header-rows: 1

   * - stage
     - time
     - note
   * - synthesis
     - 170 s
     - 113,104 cells
   * - floorplan, scan, grid
     - 174 s
     - the grid 154 s
   * - placement, repair, stitch
     - 357 s
     - setup -0.8 ps at SS after repair
   * - clock trees and their repair
     - 1,339 s
     - the tree 465 s, setup repair 607 s, hold repair 267 s, as run 11
   * - global routing
     - 126 s
     - overflow 0
   * - detailed routing
     - 3,065 s
     - 36.0 GB; 12,888 violations after the first pass, 2,058 after the second, 0 at the end
   * - extraction and ECO
     - 305 s
     - 14 clock cells trimmed, 942 threshold swaps in two rounds
   * - final stage and GDS
     - 318 s
     -

The flow step took 5,855 s in all (run 11: 6,501 s, of which detailed routing took 3,383 s).

.. figure:: r12_grt_congestion.png

   Global routing congestion (``reports/grt_congestion.png``).

Timing
------

.. list-table:: Worst setup slack at SS by stage (ps)
   :header-rows: 1

   * - stage
     - tags
     - clk
     - crossbar
   * - after the tree
     - -44.7
     - -56.5
     - +202.0
   * - global routing
     - -18.2
     - -42.5
     - +222.5
   * - extracted, before the ECO
     - -36.8
     - -9.5
     - +234.5
   * - after the ECO
     - +10.9
     - +8.4
     - +230.8

The ECO repaired 108 endpoints under its 8 ps target with 925 threshold swaps, and 1 more with 17,
taking 3 swaps back for hold. That target is why the worst clk paths stand in a band from +8.4 to
+9.9 ps at SS: the reduction's accumulator to ``s20_high[32]`` and ``s20_low[25]``, and the
projection's carry-save registers from the reciprocal and operand registers. The worst tags path
(+10.9 ps, ``reports/final_tags_slow.rpt``) runs from ``written_park_equal[3]`` to
``list_slot[3][3]``, as in run 11's first pass. Its launching flop is still RVT (79 ps to QN), a
repair buffer and three more take 155 ps to spread the bit over the slot list, and nineteen levels of
two- and three-input gates of the slot-list update take the remaining 565 ps. The clock reaches the
launching flop 60 ps after the capturing one at SS with the derates, which costs as much as the flop.
The worst crossbar path (+230.8 ps) starts at a bank's read-data register,
``g_bank[0].u_bank/rdata_q[32]``, as in run 11, and was not read again.

Sign-off
--------

.. list-table:: ``signoff run`` (SIGNOFF PASS, 28 passed)
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, placement, design, bench, coverage, grid, crossings, equiv, macros,
       mutants, gatesim, parasitics, electrical, corners, lvs, power, rtl, constrained, exceptions,
       clocks, sdc, drc, routing, goals, ir
     - pass
   * - slack, func and shift
     - setup +8.4 / +135.8 / +193.6 ps at SS / TT / FF in func, over +2.28 ns in shift; hold +12.3 /
       +6.9 / +2.2 ps in both modes
   * - ir
     - VDD 2.37% (16.6 mV), VSS 2.37% (16.6 mV)
   * - power
     - 70.1 mW on the workload, 48.8 mW in the SRAMs and 8.2 mW in the clock network
   * - clocks (the command's own figures)
     - clk skew 32.4 ps, latency 277 ps, port skew 19.2 ps
   * - mutants
     - 28 of 30 and 18 of 20
   * - goals
     - die 44,906.76 um2 against 44,907 um2
   * - rebuilt, frozen, antenna, levels, faults, record
     - not applicable (no rebuilt views, nothing frozen, no antenna rules in the kit, no hardened
       block, no fault list, figures written to ``runs/signoff.csv``)

Own checks
----------

.. list-table:: ``check_clocks`` on the SPEF views (late arrival, no derates)
   :header-rows: 1

   * - corner
     - clk insertion
     - clk skew
     - aclk insertion
     - aclk skew
     - worst slack clk to aclk, setup / hold
     - worst slack aclk to clk, setup / hold
   * - SS
     - 264.9 to 291.8 ps
     - 26.9 ps
     - 271.0 to 287.0 ps
     - 16.0 ps
     - +100.6 / +123.0 ps
     - +67.9 / +114.0 ps
   * - TT
     - 207.1 to 237.2 ps
     - 30.1 ps
     - 196.9 to 210.7 ps
     - 13.9 ps
     - +276.0 / +87.4 ps
     - +335.8 / +55.9 ps
   * - FF
     - 174.0 to 207.8 ps
     - 33.8 ps
     - 154.8 to 167.9 ps
     - 13.1 ps
     - +368.1 / +71.0 ps
     - +488.1 / +18.0 ps

``check_layout`` passed every item: utilization 46.30% placed and 48.15% final, SLVT 8.82% of
120,920 cells, no cell or M1-M4 shape in the keep-out, signals up to M7, supplies on M1, M2, M8 and
M9 beside the stacks, all 580 pins on their edges, crossbar +230.8 ps and tags +10.9 ps at SS on the
SPEF view. ``scan_shift`` shifted all 16 chains through the final netlist (longest 575 flops, 639
bits through each). ``reset_x``, ``check_power_sources`` and ``views`` passed.

.. figure:: r12_routed_layout.png

   The routed block, M3 to M9 (``scripts/layout_image.py`` on ``final.gds`` with GDS layers 30, 40,
   50, 60, 70, 80 and 90). The M9 strap pairs run north to south, and the SRAMs stand in the
   corners of the four quadrants.

What failed or went unchecked
-----------------------------

- Nothing failed. The hold margin at FF is +2.2 ps, as in runs 10 and 11, and the setup margin at
  SS is the ECO's 8 ps target.
- The views step of this run is the one at the run's commit. The hand-off views of the head of main
  (LEF open over the keep-out, SDC by mode and corner, ``check_views``) were built afterwards from
  this run's final database; their figures are in the README's release section.
- The M8 ties and V8 arrays were judged by the sign-off's DRC on the deck's sampled windows and by
  its LVS, which traces metal to pins, as in run 11.
- The SRAM model has typical timing only and no layout, so the timing through the SRAMs, their power
  and the static drop are estimates.
