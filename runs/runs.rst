Runs
====

One row for each run that decided something. Figures are copied from the run's own reports, named in
its record. WNS and TNS are setup at SS in the func mode; a dash means the stage did not report the
figure.

A run repeats its results at a fixed thread count, set by ``THREADS`` (8 by default). Runs 10 to 12
ran at 12 threads. ``build/`` holds every generated file and is not committed.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - 01
     - synthesis, 16 and 8 lanes, four settings
     - -112 (unplaced, chosen setting)
     - -16,458
     - -
     - -
     - -
     - 88,879 cells
     - ``r01_trial_synthesis.rst``
   * - 02
     - placement and one timing repair
     - -329 (tags -157, crossbar +400)
     - -74,853
     - -
     - -
     - -
     - 89,995 cells, 46.41% of 37,045 um2
     - ``r02_first_placement.rst``
   * - 03
     - placement and one timing repair, delay-mapped netlist
     - -351 (tags -264, crossbar +226)
     - -117,376
     - -
     - -
     - -
     - 116,268 cells, 46.30% of 42,833 um2
     - ``r03_delay_mapping.rst``
   * - 04
     - placement and one timing repair, compare stage and carry-save products
     - -195 (tags -108, crossbar +266)
     - -30,644
     - -
     - -
     - -
     - 113,507 cells, 46.29% of 42,578 um2
     - ``r04_compare_stage.rst``
   * - 05
     - placement, repair, scan chains, clock trees, global routing; detailed routing stopped (DRT-0255)
     - -52.6 placed (tags -11.2, crossbar +220.1); -339.7 after global routing
     - -3,740 placed
     - +9.6 at FF after the tree
     - 0
     - stopped
     - 122,158 cells after the tree, 46.39% of 43,201 um2 placed
     - ``r05_first_full_pass.rst``
   * - 06
     - as run 05 with one-column power stacks; detailed routing stopped (DRT-0255, north SRAM pins off track)
     - -339.8 after global routing (tags -92.3)
     - -
     - +3.7 at FF after global routing
     - 0
     - stopped
     - as run 05
     - ``r05_first_full_pass.rst``
   * - 07
     - as run 06 with the north SRAMs on track; detailed routing converging, unfinished at this record
     - -54.8 placed (tags -16.9, crossbar +223.9); -348.8 after global routing
     - -3,703 placed
     - +5.9 at FF after global routing
     - 0
     - 2,561 at the start of the third pass
     - 121,936 cells after the tree, 46.39% of 43,201 um2 placed
     - ``r07_routed.rst``
   * - 08
     - full run from synthesis with the clock gates' own stall register; placement, repair after the
       tree at SS alone, hold at both corners, routing, GDS, ``make signoff`` (SIGNOFF FAIL); a
       threshold-swap ECO tried and set aside
     - -1.2 placed (tags +16.5, crossbar +269.2); +1.1 after the tree; -44.7 after global routing;
       -25.9 extracted (tags -23.9); +5.4 after the ECO, which left 788 nets open
     - -1.2 placed; -922 extracted (146 endpoints)
     - +1.7 at FF in the final stage, +2.7 in the sign-off; -21.9 at SS in scan shift
     - 0
     - 0 from the router; 645 in the sign-off DRC (power-grid via stacks over the SRAMs)
     - 113,112 cells synthesized, 120,335 after the tree, 46.37% of 43,078 um2 placed
     - ``r08_closure.rst``
   * - 10
     - ``make signoff`` from a clean checkout: grid from the bump array, one-column SRAM stacks,
       reset synchronizer buffers, slew margin, threshold-swap ECO; first pass SIGNOFF FAIL (the
       ECO's extraction rewrote the wires), second pass after the fix SIGNOFF OPEN (IR only)
     - -1.2 placed; +3.1 after the tree; -44.0 after global routing; -27.7 extracted before the
       ECO (tags -36.3); +9.3 in the sign-off
     - 0 in the sign-off
     - +2.2 at FF, +10.5 at SS, in both modes
     - 0
     - 0 from the router and 0 beyond a stock block's in the sign-off DRC (second pass)
     - 113,104 cells synthesized, 120,518 after the tree, 47.89% final; IR 3.53% / 3.05%
     - ``r10_clean_signoff.rst``
   * - 11
     - ``make signoff`` from a clean checkout beside the locked limits: gate sizing, port buffer and
       leaf delay buffers after the tree, clock trim in the ECO, grid with M8 ties and edge pairs; one
       pass to the GDS (SIGNOFF FAIL on the VDD drop, ``check_clocks`` over 300 ps), second ECO with
       the trim capped at 292 ps (SIGNOFF OPEN, IR on VDD only)
     - -0.8 placed; -0.8 after the tree; -42.5 after global routing; -41.0 extracted before the
       ECO (tags -41.0, clk -13.8); +8.7 in the sign-off
     - 0 in the sign-off
     - +2.0 at FF, +11.5 at SS, in both modes
     - 0
     - 0 from the router and 0 beyond a stock block's in the sign-off DRC
     - 113,104 cells synthesized, 120,920 after the tree, 48.15% final; IR 3.026% / 2.52%
     - ``r11_clean_signoff.rst``
   * - 12
     - ``make signoff`` from a clean checkout beside the locked limits, grid with end pairs in the
       centre region; one pass to the GDS, SIGNOFF PASS with every own script passing
     - -0.8 placed; -42.5 after global routing; -36.8 extracted before the ECO (tags); +8.4 in the
       sign-off
     - 0 in the sign-off
     - +2.2 at FF, +12.3 at SS, in both modes
     - 0
     - 0 from the router and 0 beyond a stock block's in the sign-off DRC
     - 113,104 cells synthesized, 120,920 after the tree, 48.15% final; IR 2.37% / 2.37%
     - ``r12_clean_signoff.rst``
   * - 13
     - ``make signoff`` at the release scripts on a copy of run 12's ``build/flow``: synthesis again
       with the same netlist and no later stage, the whole ``signoff`` command, own scripts, views and
       ``check_views``; signed off
     - +8.4 in the sign-off (run 12's database)
     - 0 in the sign-off
     - +2.2 at FF, +12.3 at SS, in both modes
     - 0
     - 0 beyond a stock block's in the sign-off DRC
     - as run 12
     - ``r13_release_signoff.rst``
   * - 14
     - release 1.0 at the derivative's scripts: ``make final`` on a copy of run 13's ``build/flow``;
       synthesis and the power grid reran with the same netlist and grid, no later stage
     - as run 12
     - as run 12
     - as run 12
     - as run 12
     - as run 12
     - ``synth.v``, ``pdn.odb`` and ``final.odb`` equal to run 12's
     - ``r14_release_unchanged.rst``
   * - 15
     - derivative (16 lanes): trial synthesis, outline, regions, placement and repair, four
       placements
     - -27.6 placed (tags -19.2, crossbar +193.6); -89.2 at half-fill regions
     - -1,508
     - -
     - -
     - -
     - 124,776 cells synthesized, 126,420 placed; die 245.700 x 196.560 um, 46.10%
     - ``r15_x16_placement.rst``
   * - 16
     - derivative's first full pass: ``make signoff LANES=16`` from a clean checkout, synthesis to
       GDS with the ECO, the whole ``signoff`` run and own scripts; SIGNOFF FAIL on ``ir`` and
       ``electrical``, ``check_clocks`` fails insertion and ``check_views`` one figure
     - +8.1 in the sign-off (-79.5 at global routing, -46.5 before the ECO)
     - 0 in the sign-off
     - +2.1 at FF, +9.5 at SS, in both modes
     - 0
     - 0 from the router and 0 beyond a stock block's in the sign-off DRC
     - 124,776 cells synthesized, 133,530 final, 48.32% final; IR 3.575% / 2.82%
     - ``r16_x16_first_pass.rst``
   * - 17
     - derivative's closure pass: ``make signoff LANES=16`` from a clean checkout with turned grid
       pairs, placement repair margins and a 24-round clock trim; first pass SIGNOFF FAIL (stale feed
       points, one slew pin), second pass from the ECO on with the feed points regenerated and the
       ECO's slew step passed its flow step, then was cut off with the machine during the sign-off
       run, and its build was lost
     - +8.3 in the sign-off (-73.8 at global routing, -108.5 before the ECO)
     - 0 in the sign-off
     - +0.3 at FF, +5.7 at SS, in both modes
     - 0
     - 0 from the router and 0 beyond a stock block's in the sign-off DRC
     - 133,922 cells final, 48.41% final; IR 3.084% / 2.85%
     - ``r17_x16_closure.rst``
   * - 18
     - derivative's third closure attempt: ``make signoff LANES=16`` from a clean checkout with the
       pair over the keep-out turned, SRAM clock buffers beside the nearest leaf buffer and the leaves
       balanced to the registers; SIGNOFF FAIL on one hold endpoint at FF, ``check_clocks`` open on
       clk's insertion (309.7 ps); drop and slew closed. Second pass on a copy of its routed
       database with the ECO's port hold step: SIGNOFF PASS, 29 passed (with the pending list
       corrected), ``check_clocks`` still open
     - +3.6 in the sign-off, +4.0 in the second pass (-69.2 at global routing, -85.7 before the ECO)
     - 0 in the sign-off
     - -2.84 at FF (one port path), +10.2 at SS, in both modes; second pass +0.75 at FF
     - 0
     - 0 from the router and 0 beyond a stock block's in the sign-off DRC
     - 133,398 cells final, 48.25% final; IR 2.5719% / 2.8187%
     - ``r18_x16_closure.rst``
   * - 19
     - derivative from a clean checkout at the released scripts (7eb9a69): ``make signoff LANES=16``;
       every database equal to run 18's second pass; SIGNOFF PASS, 28 passed, 8 own steps passed,
       ``check_clocks`` open on clk's insertion (309.7 ps)
     - +4.0 in the sign-off (-69.2 at global routing, -85.7 before the ECO)
     - 0 in the sign-off
     - +0.75 at FF, +10.2 at SS, in both modes
     - 0
     - 0 from the router and 0 beyond a stock block's in the sign-off DRC
     - 133,398 cells final, 48.25% final; IR 2.5719% / 2.8187%
     - ``r19_x16_clean_signoff.rst``
   * - 20
     - release 1.0's database rebuilt from an empty build folder at the scripts of release 1.1
       (3eb848a): ``make final`` and ``signoff run signoff/malbork_csf.toml --release``; SIGNOFF
       PASS, 29 passed, every compared figure equal to run 12's
     - +8.4 in the sign-off
     - 0 in the sign-off
     - +2.2 at FF, in both modes
     - 0
     - 0 from the router and 0 beyond a stock block's in the sign-off DRC
     - 120,920 cells final; IR 2.374% / 2.369%
     - ``r20_release_rebuild.rst``
   * - 21
     - derivative, trial of the tree step on a copy of run 19's build, to global routing: a late
       SRAM's clock buffer moved to the upper tree buffer (banks 0 and 1 at the registers' mean on
       the placement estimate)
     - -65.9 at global routing (run 19: -69.2)
     - -
     - clk -10.6 at FF at global routing (run 19: -5.8)
     - 0
     - not routed
     - 944 leaf delay buffers, 4,440 hold buffers
     - ``r21_x16_sram_clock_trial.rst``
   * - 22
     - derivative, trials on copies of run 19's databases to global routing: four tree settings
       (later, dropped), upper clock nets at double width (n1), the pass key broadcast rebuilt (pA,
       dropped) and its registers copied for each quarter of their loads (k1, with n1's tree)
     - k1: -51.1 at global routing, tags -22.0 (run 19: -69.2, tags -44.9)
     - -
     - k1: clk -0.4 at FF at global routing (run 19: -5.8)
     - 0
     - not routed
     - n1: 519 leaf delay buffers (944); k1: 3,044 hold buffers, 8,546 clk registers
     - ``r22_x16_tree_and_key_trials.rst``
   * - 23
     - derivative, ``make signoff LANES=16`` from a clean checkout at d20a7b4 (upper clock nets at
       twice the width, pass key registers copied); stopped in detailed routing after 12 iterations,
       the rule's widths being outside the kit's width table
     - -56.0 at global routing, tags -21.9 (run 19: -69.2, tags -44.9)
     - -
     - clk -2.8 at FF at global routing (run 19: -5.8)
     - 0
     - 268 router violations when stopped (run 19: 0 after 8 iterations)
     - 366 leaf delay buffers, 3,637 hold buffers, 131,965 cells after the hold repair
     - ``r23_x16_clean_run_stopped.rst``
   * - 24
     - derivative, ``make signoff LANES=16`` at d559a3f (three-track clock rule) on a copy of run 23's
       build folder, rerun from the tree step; detailed routing had not ended when this row was
       written
     - -53.0 at global routing, tags -21.8
     - -
     - clk -5.4 at FF at global routing
     - 0
     - 27,424 after the router's first iteration, 4,461 after the second (run 23: 4,869); the run
       ended with the working session
     - as run 23 up to the hold repair
     - ``r24_x16_wide_clock_rule.rst``
   * - 25
     - derivative, clean ``make signoff LANES=16 THREADS=12`` at 581fcca (fifth attempt, detailed
       routing at 8 threads); SIGNOFF FAIL on hold at FF, every other check and own step that ran
       passing, ``check_clocks`` among them (clk 264.4 to 291.9 ps)
     - +8.2 after the ECO (-30.0 before it, tags -26.7)
     - -
     - -4.1 at FF (``fill_data[187]``), 10 endpoints
     - 0
     - 0 (5,922 s, 38.8 GB)
     - 131,965 cells, 47.86% final
     - ``r25_x16_clean_run.rst``
   * - 26
     - derivative, ``make signoff LANES=16 THREADS=8`` at 4a2df59 (the ECO's hold step widened) on a
       copy of run 25's build, rerun from the ECO; SIGNOFF FAIL on hold at FF, every own step passing
       (``check_clocks``: clk 261.6 to 291.9 ps)
     - +7.9 after the ECO
     - -
     - -0.79 at FF (``scan_in[4]``), 2 endpoints
     - 0
     - 0 (run 25's routing)
     - 131,965 cells, 47.86% final
     - ``r26_x16_eco_hold_step.rst``
   * - 27
     - derivative, the tree step's hold repair with a 20 or 28 ps margin on run 25's tree, to global
       routing (trials; 20 ps taken for the derivative)
     - -53.0 at global routing (20 ps), tags -21.7
     - -
     - clk +6.3 at FF at global routing (20 ps; run 25: -5.4)
     - 0
     - -
     - 134,803 cells (20 ps), 6,475 hold buffers
     - ``r27_x16_hold_margin_trial.rst``
   * - 28
     - derivative, clean ``make signoff LANES=16 THREADS=12`` at 692e079 (the tree step's hold repair
       at 20 ps); **SIGNOFF PASS**, all nine own steps passing (clk 265.3 to 292.0 ps)
     - +8.2 after the ECO (-35.5 before it, tags -32.6)
     - -
     - +2.3 at FF
     - 0
     - 0 (5,430 s, 39.2 GB)
     - 134,803 cells, 48.30% final
     - ``r28_x16_clean_signoff.rst``
   * - 29
     - compact derivative ``malbork_csf_x16c``, trials: grids on the placed design, placement at
       density 0.60 to 0.70, the flow to global routing at 0.70, two iterations of detailed routing
       and the hold reading on their extraction (18 ps taken)
     - -51.8 at global routing (density 0.60: -137.6), tags -24.7
     - -
     - clk -0.0 at FF at global routing; 17.1 ps lost to extraction at the 99.9% quantile
     - 0
     - 5,469 after two iterations (4,079 s, 36.7 GB)
     - 135,181 cells, 56.04% placed
     - ``r29_x16c_trials.rst``
   * - 30
     - compact derivative, clean ``make signoff LANES=16 OUTLINE=compact THREADS=12`` at c0bb9ad
       (the tree step's hold repair at 18 ps); detailed routing killed by the out-of-memory killer
       beside two release checks, started again, and stopped by hand in detailed routing;
       no sign-off
     - -69.9 at global routing, tags -24.5
     - -
     - clk -3.3 at FF at global routing
     - 0
     - not finished (30,425 after the first iteration)
     - 134,252 cells, 5,941 hold buffers
     - ``r30_x16c_clean_run_stopped.rst``
   * - 31
     - derivative, clean ``make signoff LANES=16 THREADS=12`` with the tag stage's spared entries
       (b0e4711); SIGNOFF FAIL, 27 passed, hold at FF missed on two descriptor copies; 7 of 9 own
       steps passed, check_clocks failed on the same paths
     - +8.0 after the ECO (-78.9 before it, tags -51.5)
     - -
     - **-3.9 at FF**
     - 0
     - 0 (7,144 s, 39.0 GB)
     - 135,507 cells, 48.42% final, 598 hold buffers
     - ``r31_x16_spared_entries.rst``
   * - 32
     - 8 lanes, clean ``make signoff THREADS=12`` with the tag stage's spared entries (b0e4711),
       resumed at the ECO at 7b7db78 after the first ECO stopped on its hold guard (-0.1 ps at FF);
       **SIGNOFF PASS**; eight own steps passed and check_views passed when rerun after its name
       rule stopped holding a level to its own earlier release
     - +8.1 after the ECO (-32.4 before it)
     - -
     - +1.0 at FF
     - 0
     - 0 (2,715 s, 36.3 GB)
     - 120,358 cells, 48.10% final
     - ``r32_spared_entries.rst``
   * - 33
     - derivative, trials on run 31's tree: buffers on the aclk registers whose paths into clk
       registers stay under a launch margin, to global routing
     - -73.3 at global routing (tags -31.4)
     - -
     - clk +4.1 at FF at global routing (run 31: -5.8)
     - 0
     - -
     - 137,487 cells after the tree step, 1,980 launch buffers
     - ``r33_x16_descriptor_hold_trials.rst``
   * - 34
     - derivative, clean ``make signoff LANES=16 THREADS=12 RECORD=1`` at e21b678, with the tree
       step's launch buffers; hold at FF closed; SIGNOFF FAIL only on the stale pending row, and
       **SIGNOFF PASS** on its build once the row was removed (b975aed); nine of nine own steps
     - +7.8 after the ECO (-68.3 before it, tags -46.1)
     - -
     - +2.3 at FF
     - 0
     - 0 (5,896 s, 38.7 GB)
     - 137,487 cells, 48.73% final, 598 hold and 1,980 launch buffers
     - ``r34_x16_launch_buffers.rst``

Releases
--------

Release 1.0 rests on run 12, release 1.1 on runs 19 and 20, release 1.2 on runs 20 and 28, and
release 1.2.1, which carries the tag stage's spared entries, on runs 32 and 34.
Each release's commit, hash and results, the 16-lane derivative's table of targets and results at
release 1.1, the run times, the landing checks' times, the RTL freeze and the repository's folders
are kept in ``releases.rst``.
