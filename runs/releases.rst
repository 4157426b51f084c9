Releases
========

The project carries two variants of the block. ``malbork_csf`` has 8 tap lanes and is release 1.0.
``malbork_csf_x16`` has 16, the planned lane count, and first came out in release 1.1 beside the
8-lane block. No tag marks either release, so each is checked out by its hash or found by its commit
message with ``git log -F --grep``.

Release 1.0
-----------

Release 1.0 is the commit "Release 1.0: run 12's database signed off, its views read back"
(5d0b31f729005f0ef22d6e768fecee0015b419e1) on main. It is checked out with ``git checkout 5d0b31f``
or found with ``git log -F --grep "Release 1.0: run 12"``.

Its database is run 12's. Run 12 ran ``make signoff THREADS=12 RECORD=1`` from a clean checkout of
main at commit "Power grid: a strap pair at each end of the row regions that a pad reaches, pending
list emptied" (55ffe95), beside the locked limits and with an empty build folder. In one pass it
built synthesis, scan, the power grid, placement, clock trees, routing with no violation, the ECO
(clock trim and threshold swaps) on the routed database, fill and the GDS, and then ran the whole
``signoff`` command and the project's scripts. The command gave SIGNOFF PASS with 28 checks passed
and nothing pending, and all of the project's scripts passed (``r12_clean_signoff.rst``).

Between that commit and the release only the view scripts, the views' read-back, the synthesis copy
rule of ``flow/flow.mk`` (which keeps an unchanged netlist's date), ``scripts/layout_image.py`` and the
documents changed, so ``make signoff`` at the release rebuilds the same database.

.. list-table:: Release 1.0
   :header-rows: 1

   * - item
     - result
   * - ``make signoff``, run 12
     - SIGNOFF PASS, 28 passed. The own steps reset_x, flow, signoff, power_sources, check_layout,
       check_clocks, scan_shift and views passed, 8 of 8, in 8,433 s at 12 threads.
   * - ``signoff run signoff/malbork_csf.toml --release`` on run 12's build
     - SIGNOFF PASS, 29 passed, the record item among them (against run 12's ``runs/signoff.csv``).
       Not applicable: frozen, antenna, rebuilt, levels, faults.
   * - ``make views`` at the release, from run 12's ``final.odb``
     - GDS, LEF (580 signal pins, VDD and VSS on 19 M9 straps each, M1 to M7 obstructed except the
       keep-out on M1 to M4, M8 only the grid's shapes), Liberty at SS, TT and FF, netlist, SPEF at
       SS, TT and FF, SDC for func and shift at each corner, and the scan chain list.
   * - ``make check_views`` on those views
     - All checks pass at SS, TT and FF in both modes. Liberty setup is within 0.00 ps and
       clock-to-output within 1.62 ps of flat timing (``fill_req_tile[18]``).
       ``make check_views_selftest`` fails on a LEF without ``fill_data[17]`` and on a Liberty 20 ps
       off, as it must.
   * - ``make signoff`` at the release scripts on a copy of run 12's ``build/flow`` (run 13, at commit
       "README: local .ci/run on a fresh clone with an empty HOME, 8 of 8 passed in 17 min 45 s",
       fd5e84a, ``r13_release_signoff.rst``)
     - Signed off. 9 of 9 steps passed, ``check_views`` among them, and SIGNOFF PASS with 29 passed.
       Synthesis reran with the same netlist and no later stage ran. 3,861 s.
   * - the derivative's scripts on run 12's database (a copy of its ``build/flow``, run 17's record)
     - ``make final`` at commit "Derivative: feed points regenerated from the turned grid; ECO takes
       the driver of any pin at 300 ps of slew or more to SLVT" (d6ef533) reran synthesis, the grid
       and the ECO, whose scripts had changed, and gave run 12's ``synth.v``, ``pdn.odb``,
       ``eco.odb`` and ``final.odb`` byte for byte. The GDS differs only in its time stamps.
   * - ``make views check_views`` at commit "Merge main into s8-views" (a615030) on that database
     - All checks pass at SS, TT and FF in both modes. Liberty setup and hold are within 0.00 ps
       and clock-to-output within 0.12 ps of flat timing, and the cell, module and GDS cell names are
       as in ``flow/release_view_names.txt``. The Liberty's output tables are now measured on the
       parasitics, so they differ from the released ones. The other views are the same byte for
       byte, the SPEF but for its date.
   * - ``signoff run signoff/malbork_csf.toml --release`` at a615030 on that database
     - SIGNOFF PASS, 29 passed, the record item against run 12's figures among them.
   * - the derivative's grid and tree changes (commit cd98da3) at 8 lanes
     - The flow to the tree step at 3 threads at d6ef533 and at cd98da3 gave the same ``synth.v``,
       ``pdn.odb``, ``resize.odb``, ``stitch.odb`` and ``cts_tree.odb`` byte for byte. ``place.odb``
       differs in two instances' records, which the repair's legalization removes (run 18's
       record). The scripts of later stages, and the ECO's port hold step of the following commits,
       act only at 16 lanes. Run 12's build was lost with the machine that held it, so release 1.0's
       database was not rebuilt at these commits.
   * - run 20: release 1.0's database rebuilt from an empty build folder at commit 3eb848a (the
       scripts of release 1.1), ``make final THREADS=12`` (``r20_release_rebuild.rst``)
     - The flow took 5,931 s of work. The congestion picture of global routing is byte for byte run
       12's, and detailed routing's violation counts (12,888, 2,058, 0) and the ECO's report (14 clock
       cells trimmed, 942 swaps, clk setup +8.4 ps at SS, hold +2.2 ps at FF) are run 12's.
       ``signoff run signoff/malbork_csf.toml --release`` on it gave **SIGNOFF PASS**, 29 passed, the
       record item against run 12's figures among them (setup +8.416 ps, hold +2.185 ps, 70.119 mW,
       drop 2.374% on VDD and 2.3694% on VSS). The own steps of ``make signoff`` were not rerun on it.
   * - ``.ci/run`` on a fresh clone with an empty HOME
     - 8 of 8 steps passed in 16 min 27 s (987 s, THREADS=8) at the release commit, against the
       20-minute aim. At commit "README: signed off at run 12, release 1.0 section with the
       --release verdict and the views read back" (0d489fb) it took 17 min 45 s.

The views are described in the integration notes, section Hand-off views. They are built in
``build/views`` and are not committed.

Release 1.1
-----------

Release 1.1 holds both variants at one set of scripts: release 1.0's 8-lane block ``malbork_csf``
and the 16-lane derivative ``malbork_csf_x16``. It is the commit "Release 1.1: malbork_csf and
malbork_csf_x16, both rebuilt from an empty build folder at one set of scripts"
(3079d847a28c5264273e0363a11d51fdf4e2c173) on main. It is checked out with ``git checkout 3079d84``
or found with ``git log -F --grep "Release 1.1:"``.

Both variants were built from an empty build folder at the scripts of commit "ECO at 16 lanes, port
hold step: endpoints under the 2 ps hold floor, the capture register's faster twin as a last
candidate" (7eb9a69), through a clone of commit 3eb848a, after which only documents, records and the
pending list changed. Run 19 built the derivative with ``make signoff LANES=16`` (SIGNOFF PASS, and
SIGNOFF PASS with ``--release``; 8 of 9 own steps passed, ``check_clocks`` open on clk's insertion
at SS). Run 20 built release 1.0's 8-lane block with ``make final`` and judged it with
``--release`` (SIGNOFF PASS, with run 12's figures).

After release 1.1, main carries one change of the derivative's tree step (16 lanes only), the fourth
attempt at clk's insertion. It was judged to global routing in run 21 and has not been in a full run.

.. list-table:: Release 1.1
   :header-rows: 1

   * - item
     - ``malbork_csf`` (8 lanes, release 1.0)
     - ``malbork_csf_x16`` (16 lanes)
   * - clean build
     - Run 20, ``make final THREADS=12`` from an empty build folder, 5,931 s of work. The database is
       run 12's by every figure compared (``r20_release_rebuild.rst``).
     - Run 19, ``make signoff LANES=16 THREADS=12 RECORD=1`` from an empty build folder, 11,787 s. Its
       databases are byte for byte those of run 18's second pass (``r19_x16_clean_signoff.rst``).
   * - ``signoff run``
     - Run 12, SIGNOFF PASS, 28 passed.
     - Run 19, SIGNOFF PASS, 28 passed (record written, not compared).
   * - ``signoff run ... --release``
     - Run 20, **SIGNOFF PASS**, 29 passed, none of the command's checks open.
     - Run 19, **SIGNOFF PASS**, 29 passed, none of the command's checks open. The own
       ``check_clocks`` is not one of them.
   * - own steps
     - Run 12, all of the project's steps passing. Run 20 ran the flow and the release check only.
     - 8 of 9 passed. ``check_clocks`` is open on clk's insertion at SS, 309.7 ps against 300 ps
       (``signoff/pending``).
   * - views and their read-back
     - Run 13 and the row of a615030 in the section Release 1.0.
     - Run 19. All checks pass at SS, TT and FF in both modes under ``malbork_csf_x16``. Setup and
       hold are within 0.00 ps and clock-to-output within 0.20 ps.
   * - closed
     - All targets in the README's table of targets and results.
     - All targets in the derivative's table below but clk's insertion.
   * - open
     - Nothing of the sign-off. The weaknesses in the README's list of open items remain.
     - clk's insertion at SS, and thin margins (hold +0.75 ps at FF, setup +4.0 ps at SS). The
       weaknesses in the README's list of open items remain.
   * - ``.ci/run`` on a fresh clone of the release commit, empty HOME
     - 9 of 9 steps passed in 18 min 1 s (1,081 s, THREADS=8).
     - The same run, with the derivative's lock, design and bench among its steps (54 s).

Release 1.2
-----------

Release 1.2 holds both variants: release 1.0's 8-lane block ``malbork_csf``, unchanged, and the
16-lane derivative ``malbork_csf_x16`` signed off with every one of the project's steps passing. It
is the commit "Release 1.2: malbork_csf and malbork_csf_x16 signed off, the derivative from a clean
run at every project step" (958125c799e68779f8a9efa53a5587d38fa34973) on main. It is checked out with
``git checkout 958125c`` or found with ``git log -F --grep "Release 1.2:"``.

The derivative was built by run 28, ``make signoff LANES=16 THREADS=12 RECORD=1`` on a fresh clone
at commit 692e079 with an empty build folder (``r28_x16_clean_signoff.rst``). Between that commit and
the release only documents, records and ``runs/signoff.csv`` changed, and both ``--release`` runs
were made at commit 630c79f, after which only documents changed. Release 1.0's database is run
20's: main's tree step, hold repair and ECO give run 20's ``cts.odb`` and ``eco.odb`` byte for byte
with ``LANES=8`` (runs 22, 26 and 27), and the earlier stages' scripts are release 1.1's.

.. list-table:: Release 1.2
   :header-rows: 1

   * - item
     - ``malbork_csf`` (8 lanes, release 1.0)
     - ``malbork_csf_x16`` (16 lanes)
   * - clean build
     - Run 20 at the scripts of release 1.1, ``make final THREADS=12``; run 12's database by every
       figure compared
     - Run 28, ``make signoff LANES=16 THREADS=12 RECORD=1``, 10,734 s, detailed routing 5,430 s at 8
       threads with 39.2 GB peak
   * - ``signoff run``
     - Run 12, SIGNOFF PASS, 28 passed
     - Run 28, **SIGNOFF PASS**, 28 passed
   * - ``signoff run ... --release`` at the release commit
     - **SIGNOFF PASS**, 29 passed, the record item against run 12's figures among them, on run 20's
       database (1,665 s at ``-j 6``)
     - **SIGNOFF PASS**, 29 passed, the record item against run 28's figures among them (1,800 s at
       ``-j 6``)
   * - own steps
     - Run 12, every step passing
     - Run 28, 9 of 9 passing, ``check_clocks`` and ``check_views`` among them
   * - closed
     - every target
     - every target; setup at SS +8.2 ps, hold at FF +2.3 ps, clk 265.3 to 292.0 ps at SS
   * - open
     - nothing of the sign-off; the README's weaknesses
     - the tags group is negative at global routing (-21.7 ps) and the ECO takes 2,442 cells to SLVT,
       most for the clk group; the README's weaknesses

Release 1.2.1
-------------

Release 1.2.1 holds both variants rebuilt on main's RTL, whose tag stage differs from release
1.2's: an invalidate spares the entries that a parked pass holds and clears them at the first edge
with no pass parked (commit b0e4711, for the bench run ``+test=invalidate_stream``, which failed
before it at both lane counts). Every other RTL file, port, register and budget is release 1.2's.
It is the commit "Release 1.2.1: malbork_csf and malbork_csf_x16 signed off on the tag stage's
spared entries, runs 32 and 34" (5cf52b8244091deef48262c5e400797f58dc26f9) on main. It is checked
out with ``git checkout 5cf52b8`` or found with ``git log -F --grep "Release 1.2.1:"``.

The derivative was built by run 34, ``make signoff LANES=16 THREADS=12 RECORD=1`` on a fresh clone
at commit e21b678 with an empty build folder (``r34_x16_launch_buffers.rst``). Its sign-off step
failed only on the pending row of run 31's hold miss, under which nothing failed any more. Commit
b975aed removed the row, and the sign-off and the release check were then run on run 34's build at
that commit. The 8-lane block is run 32's database (``r32_spared_entries.rst``). Its stages up to
detailed routing ran at the scripts of b0e4711 and its ECO and later stages at 7b7db78. Main's tree
step at ``LANES=8`` gives run 32's ``cts.odb`` byte for byte (run 33's record), and no other flow
script of the 8-lane level changed after 7b7db78. Between the release checks and the release only
documents, records, ``runs/signoff.csv``'s derivative rows and the released view-name lists
changed. The lists were written from the views of runs 32 and 34 for this release.

.. list-table:: Release 1.2.1
   :header-rows: 1

   * - item
     - ``malbork_csf`` (8 lanes)
     - ``malbork_csf_x16`` (16 lanes)
   * - build
     - Run 32, ``make signoff THREADS=12 RECORD=1`` from an empty build folder, resumed at the ECO
       after the ECO's hold step was extended to 8 lanes; detailed routing 2,715 s at 12 threads,
       36.3 GB peak
     - Run 34, ``make signoff LANES=16 THREADS=12 RECORD=1``, 11,817 s, detailed routing 5,896 s at
       8 threads with 38.7 GB peak
   * - ``signoff run``
     - Run 32, **SIGNOFF PASS**, 28 passed
     - Run 34's build at b975aed, **SIGNOFF PASS**, 29 passed, the record item among them (the run
       itself failed only on the removed pending row)
   * - ``signoff run ... --release``
     - **SIGNOFF PASS**, 29 passed, the record item against run 32's figures among them, at commit
       e21b678 (2,839 s at ``-j 3``, beside run 34)
     - **SIGNOFF PASS**, 29 passed, the record item against run 34's figures among them, at commit
       b975aed (1,753 s at ``-j 6``, beside the run below)
   * - own steps
     - Run 32, 9 of 9 passing, check_views on a rerun after commit 6ab264e
     - Run 34, 8 of 9 passing in the run and the signoff step at b975aed
   * - closed
     - every target; setup at SS +8.1 ps, hold at FF +1.0 ps, clk 260.5 to 291.8 ps at SS
     - every target; setup at SS +7.8 ps, hold at FF +2.3 ps, clk 262.9 to 293.2 ps at SS
   * - open
     - nothing of the sign-off; the README's weaknesses
     - nothing of the sign-off; setup at SS is 0.2 ps under the ECO's own target, the ECO takes
       5,986 cells to SLVT, and the tags and clk groups are negative at global routing (-31.4 and
       -73.3 ps); the README's weaknesses

Release 1.2's commit still builds the levels that it signed off, with the tag stage before the
change. Run 31, which rebuilt the derivative on the new tag stage before the launch buffers and
missed hold at FF by 3.9 ps, and run 33, the trials of the launch buffers to global routing, are in
the run list.

The 16-lane derivative at release 1.1
-------------------------------------

``malbork_csf_x16`` is the same design at 16 tap lanes, the planned lane count, which takes one
interior lookup per clock on cache hits. The macro ``CSF_TAP_LANES`` sets the top's lane count, and
``make ... LANES=16`` builds the derivative into ``build/x16`` under
``signoff/malbork_csf_x16.toml``, which includes the locked limits of that name. Release 1.0 builds as
before.

Run 19, ``make signoff LANES=16 THREADS=12 RECORD=1`` from a clean checkout with an empty build
folder at the scripts of release 1.1, gave **SIGNOFF PASS** (28 passed). ``signoff run
signoff/malbork_csf_x16.toml --release`` on its build gave **SIGNOFF PASS**, 29 passed, the record
item among them. Of the project's own steps, 8 of 9 passed. ``check_clocks`` is open on clk's
insertion budget at SS (309.7 ps against 300 ps) and is listed in ``signoff/pending`` with its cause
after three attempts, so ``scripts/signoff.sh`` ends "not signed off". All other targets of the
derivative are met.

Figures come from run 19 at commit "README: .ci/run at 8302373, 9 of 9 in 19 min 49 s" (3eb848a),
whose scripts are those of commit 7eb9a69, unless the row names another source
(``r19_x16_clean_signoff.rst``). Run 19's databases are byte for byte those of run 18's second pass
(``r18_x16_closure.rst``), which had given the same figures on a copy of run 18's routed database.

.. figure:: r19_final_units.png

   The derivative's final database of run 19, the units coloured, the SRAMs, the keep-out and both
   regions outlined (``make unit_map LANES=16 UNIT_MAP_STAGE=final``).

.. list-table:: The derivative's targets and results, run 19
   :header-rows: 1

   * - target
     - limit
     - measured
     - source
   * - lanes, as the bench reads them from the block
     - at least 16
     - 16
     - sign-off goals
   * - hit throughput, relative to one lookup per 16/lanes clocks
     - at most 1.0
     - 1.0 (2,399 clocks for 2,399 intervals)
     - sign-off bench, ``+test=workload``
   * - latency, accepted to result valid, interior hit
     - 22 edges
     - 22
     - same
   * - testbench on RTL, on the synthesized and final netlists
     - all pass
     - all pass; the RTL assertions pass in all eleven runs (``make assertions LANES=16``)
     - sign-off bench and gatesim
   * - mutants, all modules / control logic
     - 85% / 70%
     - 28 of 30 / 18 of 20. Survivors 7, 99 and 106 are proved equivalent and 14 is not equivalent,
       as for release 1.0.
     - sign-off mutants; ``make mutant_proofs LANES=16`` (verification document)
   * - cells (planned about 50,000)
     - locked bar 100,000, at most 150,000
     - 124,780 synthesized, 133,398 after the tree and the ECO
     - sign-off size, ``check_layout``
   * - die area
     - at most 48,295 um2 (locked goal)
     - 245.700 x 196.560 um, 48,294.79 um2 (core 241.380 x 192.240 um)
     - sign-off goals
   * - crossbar and tags regions
     - in the middle band, clear of the keep-out's halo
     - crossbar x = -29.1 to +10.0 um over the band, tags east of it and north of the keep-out
     - ``regions.log``
   * - setup, extracted, func and shift, SS / TT / FF
     - not negative
     - +4.0 / +118.1 / +171.2 ps in func, over +2.20 ns in shift. Run 18's first pass, before the
       ECO's port hold step, gave +3.6 / +117.9 / +169.3 ps.
     - sign-off slack
   * - hold, extracted, func and shift, SS / TT / FF
     - not negative
     - +10.2 / +6.3 / +0.75 ps in both modes, the worst at FF a bank's write data into its SRAM. Run
       18's first pass, before the ECO's port hold step, gave -2.84 ps at FF from ``scan_in[11]`` to
       the scan input of ``u_front_end/u_project/s8_depth[0][36]``.
     - same
   * - slew, capacitance, fanout
     - Liberty's limits
     - pass, worst slew 298.9 ps of 320 ps (run 17: 323.1 ps)
     - sign-off electrical
   * - clock insertion and skew at SS, late arrival, no derates
     - under 300 ps and 40 ps
     - **fails insertion on clk**: 278.5 to 309.7 ps, skew 31.2 ps, the latest sink bank 0's SRAM
       clock pin. aclk 282.0 to 299.2 ps, skew 17.2 ps, passes.
     - ``check_clocks``
   * - SLVT share of cells
     - at most 32%
     - 9.68% of 133,398
     - ``check_layout``
   * - starting and final utilization
     - 46%
     - 46.15% placed, 48.25% final
     - ``check_layout``
   * - keep-out, layers, pin sides
     - no cells or M1-M4 shapes; signals M1-M7, grid M8-M9
     - all pass
     - ``check_layout``
   * - global routing overflow
     - zero at 46%
     - 0
     - ``grt.log``
   * - detailed routing
     - no violation
     - 0 (63 minutes at 12 threads, 40.5 GB peak of 47)
     - ``drt.log``
   * - DRC, LVS, routing, placement, macros, grid, lock
     - pass
     - pass
     - sign-off
   * - static IR drop
     - at most 3%
     - 2.5719% VDD (18.0 mV), 2.8187% VSS (19.7 mV); run 17: 3.084% VDD
     - sign-off ir
   * - power on the workload
     - recorded
     - 74.69 mW (48.82 mW in the SRAMs, 11.82 mW in the clock network; run 16: 76.1 and 13.2 mW)
     - sign-off power
   * - views read back (``make check_views LANES=16``)
     - within 5 ps of flat timing
     - All pass at SS, TT and FF in both modes, under the cell name ``malbork_csf_x16``. Setup and
       hold are within 0.00 ps and clock-to-output within 0.20 ps (``fill_req_tile[9]`` fall at SS).
       No netlist module and no differing GDS cell shares a name with release 1.0's views.
     - ``check_views``
   * - scan chains
     - 16, every chain delivers
     - 16 chains, all deliver
     - ``scan_shift``

Closed for the derivative, all from one clean run (run 19): function at 16 lanes with its goals, the
outline, the regions, placed timing, setup and hold after extraction at every corner, slew and load,
the static drop on both rails, aclk's insertion, routing, DRC, LVS, the views and their read-back.

Open, in ``signoff/pending`` with its figure and cause, is clk's insertion at SS. The best figure is
309.7 ps (runs 17 to 19), after three attempts. Bank 0's SRAM clock pin stands 33.9 um from the
nearest leaf buffer and its clock arrives 10 ps after the latest register. Every cell above it is
already at SLVT, so the ECO's trim has nothing left to move.

A fourth attempt is in the tree step's script after release 1.1 (16 lanes only) and has not been in
a full run. An SRAM clock that still comes after the latest register moves its buffer to the upper
tree buffer's input net, beside that buffer. On run 19's placement it put banks 0 and 1 at 339.8 and
329.4 ps against the registers' mean of 340.3 ps at the tree step, with the latest register 1.1 ps
later. Global routing kept overflow 0 with setup as good or better in every group, and clk hold at FF
4.8 ps worse (run 21, ``r21_x16_sram_clock_trial.rst``). The next clean ``make signoff LANES=16``
decides it.

The derivative's hold margin at FF came down over its runs. Run 16 gave +2.1 ps, run 17 +0.3 ps, and
run 18 missed by 2.84 ps on one input-port path. Run 19, with the ECO's port hold step, holds
+0.75 ps at FF, with setup at SS +4.0 ps, under the ECO's +8 ps target.

Run times
---------

Measured times of ``make signoff THREADS=12``, from an empty build folder unless stated.

.. list-table:: ``make signoff``
   :header-rows: 1

   * - variant and run
     - total
     - flow
     - detailed routing
   * - 8 lanes, run 12
     - 8,433 s
     - 5,855 s
     - 3,065 s, 36.0 GB peak
   * - 8 lanes, run 13, on a copy of run 12's ``build/flow``
     - 3,861 s
     - 213 s, synthesis only
     - not run
   * - 8 lanes, at 08e05fe
     - 12,755 s
     - not recorded
     - 4,688 s
   * - 8 lanes, run 20, ``make final`` and ``--release`` only
     - -
     - 5,931 s
     - 2,862 s, 36.4 GB peak
   * - 16 lanes, run 16
     - 13,672 s
     - 9,229 s
     - 5,081 s, 41.0 GB peak
   * - 16 lanes, run 18
     - 10,061 s
     - 6,054 s
     - 3,353 s, 41.0 GB peak
   * - 16 lanes, run 19
     - 11,787 s
     - 7,204 s
     - 3,766 s, 40.5 GB peak
   * - 16 lanes, run 23, stopped in detailed routing
     - -
     - -
     - stopped after 7,919 s, 42.4 GB peak
   * - 16 lanes, run 25, detailed routing at 8 threads
     - 11,402 s
     - 8,725 s
     - 5,922 s, 38.8 GB peak
   * - 16 lanes, run 28, detailed routing at 8 threads
     - 10,734 s
     - 7,357 s
     - 5,430 s, 39.2 GB peak

Landing checks on a fresh clone
-------------------------------

Each ``.ci/run`` below ran on a fresh clone with an empty HOME.

.. list-table:: ``.ci/run``
   :header-rows: 1

   * - commit
     - steps
     - time
     - note
   * - "README: signed off at run 12, release 1.0 section with the --release verdict and the views
       read back" (0d489fb)
     - 8 of 8
     - 17 min 45 s
     -
   * - release 1.0 (5d0b31f)
     - 8 of 8
     - 16 min 27 s (987 s, THREADS=8)
     -
   * - "Pending: the derivative's hold rows removed" (8302373)
     - 9 of 9
     - 19 min 49 s at THREADS=4
     -
   * - release 1.1 (3079d84)
     - 9 of 9
     - 18 min 1 s (1,081 s, THREADS=8)
     - the derivative's lock, design and bench among the steps (54 s), beside a trial of the
       derivative's tree step at 12 threads for part of the time
   * - 0646933
     - 9 of 9
     - 16 min 16 s at THREADS=8
     - with the derivative's tree-step change of run 21
   * - 692e079
     - 9 of 9
     - 9 min 3 s (543 s, THREADS=8)
     - the scripts of run 28
   * - 24b0695
     - 9 of 9
     - 13 min 33 s (812 s, THREADS=8)
     - the script comments after release 1.2
   * - c0bb9ad
     - 14 of 14
     - 18 min 56 s (1,136 s, THREADS=8)
     - the compact level's lock, design, flow to placement (437 s), netlist, floorplan and
       feed-point checks added; detailed routing of run 30 ran beside it at 8 threads
   * - 247e9b4
     - 14 of 14
     - 21 min 17 s (1,277 s, THREADS=8)
     - the tag stage's spared entries and the invalidate_stream run; runs 31 and 32 ran beside it
   * - ef1acd0
     - 14 of 14
     - 16 min 49 s (1,009 s, THREADS=8)
     - the tree step's launch buffers, the ECO's hold step at 8 lanes and the view name rule;
       later commits change documents only
   * - d84b877
     - 14 of 14
     - 15 min 21 s (921 s, THREADS=8)
     - the released view-name lists of release 1.2.1; the release commit 5cf52b8 after it changes
       documents only

A clean ``make signoff THREADS=12`` of release 1.0 at commit "Grid trials: end pairs named as the
fourth change to the grid" (08e05fe) took 12,755 s, with 4,688 s in detailed routing, and gave every
figure equal to run 12's.

RTL freeze
----------

The RTL is frozen at the commit "Clock gates read their own copy of the stall register" (d21b1d7),
as the specification states in its section RTL freeze. Run 08's misses are answered by the flow, not
by the RTL. From that commit on, an RTL change needs a reason from a report, a review or a failing
test, named in its commit. The die outline held from then on is 236.925 x 189.540 um, 44,906.76 um2
(core 232.578 x 185.220 um), from run 08's floorplan at 46% starting utilization.

One RTL change followed the freeze, for the derivative. The default of the top's ``TAP_LANES`` now
comes from the macro ``CSF_TAP_LANES`` (8 when it is not defined), in commit "Derivative
malbork_csf_x16: lane count from the macro CSF_TAP_LANES, LANES=16 builds into build/x16" (6a75356).
The reason is the design review's finding R11: the lane count did not reach the RTL, so every tool
built 8 lanes for the derivative. Release 1.0's synthesized netlist is the same byte for byte after
it (run 14).

Repository
----------

A release is a commit of this repository. ``build/`` holds all generated files, and the ECO stage
sits between detailed routing and the final stage.

.. list-table:: Folders
   :header-rows: 1

   * - folder
     - content
   * - ``rtl/``
     - SystemVerilog, one module per file; ``malbork_csf`` is the top
   * - ``tb/``
     - the self-checking testbench and the behavioural SRAM and clock-gate models
   * - ``model/``
     - the bit-exact Python reference model and the vector generator
   * - ``tests/cases/``
     - command files written by ``model/gen_vectors.py`` (generated, committed)
   * - ``tests/scan/``, ``tests/xprop/``
     - the scan shift and four-state reset testbenches
   * - ``formal/``
     - the two Murphi models of the cache's ordering and replay rules
   * - ``flow/``
     - synthesis settings, constraints by mode, and the Tcl stages of the flow
   * - ``scripts/``
     - the project's own checks and the landing and sign-off scripts
   * - ``signoff/``
     - the sign-off configuration, the locked limits, the IR-drop feed points and the pending list
   * - ``doc/``
     - specification, interface, integration notes, design review, verification
   * - ``runs/``
     - the table of runs, a record of each run that decided something, ``signoff.csv``

.. list-table:: Commands in detail
   :header-rows: 1

   * - command
     - what it does
   * - ``make views``
     - GDS, LEF, Liberty (one corner a session) and SPEF per corner, netlist, and SDC by mode and
       corner, into ``build/views``
   * - ``make check_views``
     - the views read back: the cell name in every view, module and GDS cell names against release
       1.0's views, pins alike in LEF, Liberty and netlist and on their planned edges, both SDC modes
       on a wrapper of the block, and Liberty setup, hold and clock-to-output figures within 5 ps of
       flat timing at each corner
   * - ``make unit_map``
     - where each unit lies: the cells coloured by unit (``scripts/unit_map.py``) and each unit's cell
       count, area, central 90% box and centroid (``scripts/unit_map.tcl``), from the database
       ``UNIT_MAP_ODB`` (only read), by default that of ``UNIT_MAP_STAGE`` (``place``), into
       ``reports/`` of the build folder. ``UNIT_MAP_STAGE=final`` also draws the fillers and decaps,
       outlines the SRAMs and counts the ECO's swapped cells by group. ``LANES=16`` selects the
       derivative.
