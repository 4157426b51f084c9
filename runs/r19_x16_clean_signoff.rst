Run 19: the derivative from a clean checkout at the released scripts
====================================================================

Run 19 is ``make signoff LANES=16 THREADS=12 RECORD=1`` on a fresh clone of main at commit "README:
.ci/run at 8302373, 9 of 9 in 19 min 49 s" (3eb848a), with an empty build folder. Its scripts are
those of commit "ECO at 16 lanes, port hold step: endpoints under the 2 ps hold floor, the capture
register's faster twin as a last candidate" (7eb9a69); the later commits changed documents and
``signoff/pending`` only. Started at 02:00 UTC; nothing else ran on the machine until 03:48, when
run 20 (release 1.0's database) started beside its sign-off steps.

Result
------

``scripts/signoff.sh`` ended with 8 steps passed, ``check_clocks`` open (listed in
``signoff/pending`` as ``check_clocks_x16``) and none failed. The ``signoff`` step gave **SIGNOFF
PASS**, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, and record, since
``RECORD=1`` wrote the figures (``runs/signoff.csv`` came out equal to the committed file, written by
run 18's second pass).

.. list-table:: ``scripts/signoff.sh``, 11,787 s in all
   :header-rows: 1

   * - step
     - result
   * - reset_x
     - pass, 4 s
   * - flow
     - pass, 7,204 s
   * - signoff
     - SIGNOFF PASS, 28 passed, 1,901 s
   * - power_sources
     - pass, 2 s (the committed feed points equal the grid's)
   * - check_layout
     - pass, 300 s: utilization 46.15% placed and 48.25% final, SLVT 9.68% of 133,398 cells,
       keep-out, layers and pin sides
   * - check_clocks
     - open, 393 s: clk 278.5 to 309.7 ps at SS, over the 300 ps budget, skew 31.2 ps, the latest
       sink ``g_bank[0].u_bank/u_sram/u_macro/clk``; aclk 282.0 to 299.2 ps, skew 17.2 ps; every item
       at TT and FF and every crossing item passes
   * - scan_shift
     - pass, 123 s: 16 chains, the longest 604 flops, 668 bits through each
   * - views
     - pass, 1,334 s: the hand-off views under the cell name ``malbork_csf_x16``, each corner's Liberty
       written in a session of its own
   * - check_views
     - pass, 527 s, at SS, TT and FF in both modes: the cell name in every view; one netlist module,
       none named as in release 1.0's views; 208 GDS cells, 187 named as in release 1.0's views and
       equal to them; 580 pins alike in LEF, Liberty and netlist and on their edges; setup (900
       figures) and hold (896) within 0.00 ps of flat timing, clock to output (222) within 0.20 ps
       (``fill_req_tile[9]`` fall at SS)

Same database as run 18's second pass
-------------------------------------

Every database up to detailed routing is byte for byte run 18's (``synth.v``, ``pdn.odb``,
``place.odb``, ``resize.odb``, ``stitch.odb``, ``cts.odb``, ``grt.odb``, ``drt.odb``), and
``eco.odb`` and ``final.odb`` are byte for byte those of run 18's second pass, which ran the same
ECO at 7eb9a69 on a copy of run 18's routed database. The ECO's log gives the same port hold step
(``clk_leaf_delay_7152711`` and ``clk_leaf_delay_2832279`` to SLVT, the register kept at RVT) and the
same report. So run 19 repeats run 18's figures from a clean checkout, and the second pass's figures
now come from a clean run.

.. list-table:: Stages, wall time at 12 threads
   :header-rows: 1

   * - stage
     - time
     - note
   * - synthesis
     - 225 s
     - 124,780 cells, run 18's netlist
   * - floorplan, regions, scan, grid
     - 184 s
     - the grid 160 s
   * - placement, repair, stitch
     - 533 s
     - setup -19.7 ps at SS after the repair
   * - clock trees and their repair
     - 1,647 s
     - the tree 614 s (944 leaf delay buffers), setup repair 699 s, hold repair 334 s
   * - global routing
     - 133 s
     - overflow 0
   * - detailed routing
     - 3,766 s
     - 40.5 GB peak of 47 GB (``/usr/bin/time``; the router's own figure 39.5 GB); 0 violations
   * - extraction and ECO
     - 385 s
     - 1,029 clock cells trimmed; 3,334 cells to SLVT; 2 leaf buffers to SLVT for one port hold path
   * - final stage and GDS
     - 327 s
     - utilization 48.25% final

Each stage took 12 to 55% longer than in run 18 at the same thread count and with the same
results; no other run was on the machine before 03:48, when detailed routing had ended.

.. list-table:: ``signoff run signoff/malbork_csf_x16.toml``
   :header-rows: 1

   * - check
     - result
   * - slack, func and shift
     - setup +4.0 / +118.1 / +171.2 ps at SS / TT / FF in func (``fill_valid`` to
       ``u_tile_tags/list_key[1][3]`` at SS), over +2.20 ns in shift; hold +10.2 / +6.3 / +0.75 ps at
       SS / TT / FF in both modes, the worst at FF a bank's write data into its SRAM
   * - ir
     - VDD 2.5719% (18.0 mV) at ``sram_clock_buffer_1``; VSS 2.8187% (19.7 mV) at
       ``sram_clock_buffer_6``; both under 3%
   * - electrical
     - worst slew 298.9 ps at SS (``g_bank[4].u_bank/_694_/A``, limit 320 ps), worst load 14.7 fF
       against 23.0 fF
   * - power
     - 74.69 mW on the workload at TT: 48.82 mW in the SRAMs, 11.82 mW in the clock network
   * - goals
     - 4 of 4: hit interval 1.0, latency 22, 16 lanes, die area 48,295 um2 (at most 48,295)
   * - every other check
     - pass (DRC, LVS, equivalence, gatesim, mutants, coverage, crossings, routing, macros, grid and
       the rest)

The IR maps, the congestion map and the units picture of run 18 stand for this database (its
``grt.odb`` is run 18's, and ``final.odb`` differs from run 18's first pass only in the two leaf
buffers of the port hold step): ``r18_ir_vdd.png``, ``r18_ir_vss.png``, ``r18_grt_congestion.png``
and ``r19_final_units.png`` below. The congestion picture of run 19's build is byte for byte run
18's.

.. image:: r19_final_units.png
   :alt: the derivative's final database with the units coloured, run 19

The final database with the units coloured, the fillers and decaps drawn, the SRAMs, the keep-out
and both regions outlined (``make unit_map LANES=16 UNIT_MAP_STAGE=final UNIT_MAP_TITLE="malbork_csf_x16,
run 19, final.odb"`` on run 19's build, 27 s). The picture's count of cells that the ECO swapped, 4,365, is 3,334 taken to
SLVT for setup and slew (after 20 were taken back for hold), 1,029 clock cells of the trim and the
two leaf buffers of the port hold step.

Release check
-------------

``signoff run signoff/malbork_csf_x16.toml -j 8 --release --out build/x16/signoff_release`` on run
19's build, from 05:25 to 06:10 UTC beside run 20's release check: **SIGNOFF PASS**, 29 passed, the
record item (21 of 21 items, against ``runs/signoff.csv``) among them; not applicable: frozen,
antenna, rebuilt, levels, faults. Every figure equals the ``signoff`` step's. The release bars judge
the command's own checks; the project's ``check_clocks`` is not one of them and stays open.

What stays open
---------------

- clk's insertion at SS, 309.7 ps against 300 ps (``signoff/pending``), after three attempts (run
  18's record): bank 0's SRAM clock pin, 33.9 um from its nearest leaf buffer, with every cell above it
  at SLVT.
- Hold at FF closes by +0.75 ps and setup at SS by +4.0 ps, under the ECO's +8 ps target.
