Malbork-CSF verification
========================

The block is verified against a bit-exact Python reference model. The model writes the expected
results of every lookup into command files, and a self-checking SystemVerilog testbench drives the
block from those files, compares every result and checks the protocol at every port. The ordering and
replay rules of the cache were model-checked separately in Murphi. Every check on the RTL runs on
Verilator through ``signoff``.

Reference model
---------------

``model/csf_model.py`` implements the function section of the specification in integer Python, with
the same intermediate quantities as the RTL stages. Its self-test (``selftest``) runs directed cases
for face ties, the corner rule, a disabled light and the final rounding, checks the reciprocal at
three fractions of every seed interval, and checks 20,000 random lookups for their invariants: the
weights, the factor range, footprint centres less than half a texel off the face, taps on their pass
face, window coverage, banks and keys, and the two roundings against exact fractions. It fails when
any check fails or when no lookup of one, two or three passes, or no null lookup, was drawn.
``accuracy`` prints the reciprocal error over all 2^23 fractions and the coordinate and depth errors
against exact arithmetic.

``model/gen_vectors.py`` writes one command file per run into ``tests/cases`` (``NAME.cmd`` for
``+test=NAME``). A file holds the register writes, the lookups with their expected results, the
L1's fill latencies, the resets with their triggers, and the minimum count of each situation class
that the run must reach. The files are generated and committed, and the generator is deterministic.

Testbench
---------

``tb/csf_tb.sv`` reads the command file named by ``+test=`` and runs at the clock of the func mode,
with ``aclk`` rising on every second rising edge of ``clk``. Inputs are driven at the falling edge, and
everything is sampled at the rising edge. Random data is driven on the data inputs whenever their
valid is low.

.. list-table:: Testbench parts
   :header-rows: 1

   * - Part
     - Function
   * - request driver
     - offers the lookups in order with random gaps, and drops them when ``rst_n`` is asserted
   * - result sink
     - drives ``res_ready`` high, at random, or in long random bursts
   * - L1 model
     - accepts tile requests with random gaps, serves each with 16 beats of the test content after a
       set or random latency, in request order, and drops its queue when ``rst_n`` is asserted
   * - AXI4-Lite master
     - issues writes and reads with address and data in either order and random response gaps,
       started at once, at an offset after a write was accepted, at the next tile request, or at a
       lookup
   * - reset sequencer
     - asserts ``rst_n``, ``aresetn`` or both for the length that the command file gives, on either
       phase of ``aclk`` or at a set offset from a write, a tile request or a lookup
   * - scoreboard
     - compares every ``{tag, factor}`` in request order with the expected value
   * - protocol monitor
     - checks every handshake rule of the interface specification at every edge
   * - reach counters
     - count the situation classes that occurred

Most lookups expect one exact result. A lookup of a light whose descriptor is written in mid-traffic
has two, chosen by whether it was accepted after the edge at which ``s_axi_bvalid`` rose for the
write. A lookup accepted within 10 edges of the start of an AXI reset may return either. A lookup in
flight across a change of its light's shadow map is checked for its tag only, because it may read
either map.

The monitor checks that:

* ``req_ready``, ``fill_ready``, and ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` in their
  own domain, are low from the fourth edge that samples their reset low, and the valid outputs from
  the fifth.
* ``s_axi_awready`` and ``s_axi_wready`` are low while the core is in reset.
* every valid output stays high with stable data until it is taken.
* no lookup is accepted with 24 results outstanding, no result appears with none outstanding, and
  ``fill_ready`` is high only while beats are owed.
* every tile request lies on a face and inside the shadow map of a light that a lookup can reach, and
  no tile is requested during the stream of hits.
* every write response and read has the expected response code and data.

A run fails when any check fails, when a class that its command file requires was reached fewer
times than required, when nothing progresses for 20,000 cycles, or when the run exceeds its cycle
limit. A missing or empty command file also fails. The run prints a ``REACH`` line for every class
and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 32 14

   * - Run
     - Content
     - Classes required
     - Review rows
   * - workload
     - an unbroken stream of 2,400 interior hits with ``res_ready`` high, then random lookups
     - 2,000 stream hits, 3,000 lookups, edges, corners
     - R10, L4
   * - edges
     - edge and corner footprints on every face, ties, FACE_LOG2 4 to 11
     - edges, corners, face ties, corner overshoot ties
     -
   * - misses
     - misses at fill latencies 0, 1, 2, 3, 5, 9, 17 and random, one-, two- and four-tile windows,
       back-to-back misses, eviction and fetch again
     - each latency, two- and four-tile windows, two and four tiles owed, tile fetched again
     - R1, L2
   * - invalidate
     - INVALIDATE at every offset from a four-tile miss, FACE writes during fills and parked passes,
       a new shadow map, a FACE_LOG2 change with tiles cached
     - invalidate during a fill, near a tile request, FACE write with tiles cached, lookups after
       and across the write
     - R2, R7, L1
   * - invalidate_stream
     - 150 INVALIDATE writes and then 150 FACE writes of light 0 back to back, each stream behind a
       parked four-tile pass of light 0 with ten hits of light 1 behind it, and a tile of an old
       shadow map held by a parked pass while the map changes
     - every result of a stream before a set cycle while its writes go on, 340 invalidating writes,
       four-tile windows, 4 lookups after the write
     - L7
   * - descriptors
     - descriptor writes to the light in use during misses and multi-pass lookups
     - 100 lookups before and 100 after a write
     - R3
   * - reset_core
     - core resets in mid-traffic on both ``aclk`` phases, with beats owed, and in each cycle of an
       invalidate handshake, with an access in the first cycle after each reset
     - 40 resets, 14 handshake cycles, 5 with beats owed, 40 first-cycle accesses
     - R4, R8, L5
   * - reset_axi
     - the same for the AXI reset, including a FACE write cut by the reset
     - 40 resets, 14 handshake cycles, 4 writes abandoned, a lookup in the reset window
     - R8
   * - reset_both
     - the same with both resets together
     - 40 resets, 14 handshake cycles, 5 with beats owed
     - R8, L5
   * - backpressure
     - ``res_ready`` low at random and for long spans
     - 500 stalled results, 20 cycles at the credit limit
     - L2
   * - special
     - zero, denormal, infinite and NaN components, ties, disabled lights, FACE_LOG2 out of range,
       depth constants at their limits, stage-5 products that carry from bit 18 into a coordinate
     - each kind of null lookup, face ties, 100 null lookups
     -
   * - registers
     - reset values, full and partial writes, unmapped and read-only addresses, back to back
       accesses, a descriptor built from partial writes
     - 60 SLVERR responses, 100 reads, 100 writes
     -

Every reset in the reset runs lasts the minimum length, 8 clk cycles, which is 4 aclk cycles for the
AXI reset.

The invalidate_stream run parks a four-tile pass, because at most three tile requests fit between
one clear and the next pending invalidate when the writes follow one another at once. A two-tile
pass could leave without the spared tiles whenever the L1 model accepted its first request within
about three cycles, which the bench draws at random. Each stream is followed by a cycle limit that
its results must meet. With the spared tiles the writes of the streams end near edges 1,200 and
2,300 at either lane count, and a pass that lost its tiles at every clear would hold its results
until near edges 6,800 and 7,900, so the limits of 3,000 and 4,200 lie about a factor of two from
each. In the last part of the run four lookups are accepted after a write response while a tile of
the old shadow map is spared for the parked pass, and they must read the new map.

The workload run prints the figures that the throughput and latency limits use. ``hit_cycles`` is the
number of clocks from the first to the last result of the stream, ``hit_lookups`` the number of
results in the stream less one, ``hit_latency_max`` the largest latency in the stream, counted as in
the specification, and ``tap_lanes`` the value read from the ID register. The throughput holds when
``hit_cycles * tap_lanes / (16 * hit_lookups)`` is at most 1.0, and the latency limit is 22 plus
``(16 - tap_lanes) / 8``.

.. list-table:: Workload figures
   :header-rows: 1

   * - TAP_LANES
     - hit_cycles
     - hit_lookups
     - Throughput figure
     - hit_latency_max
     - Limit
   * - 8
     - 4,798
     - 2,399
     - 1.0
     - 23
     - 23

The figures come from ``signoff run --only lock,design,bench`` on the RTL with the compare stage 12
and the split scaling stage 20. A copy of the same RTL and bench with ``TAP_LANES`` = 16, built with
Verilator outside sign-off, gave 2,399 cycles for 2,399 lookups at a latency of 22 (limit 22) in the
workload run, and passed the misses, invalidate, reset_core and backpressure runs.

Cache protocol models
---------------------

``formal/cache_messages.m`` and ``formal/tag_stage.m`` are run by ``make model`` with rumur, outside
CI, and each must finish within 300 s. What they check, what they leave out, their results and the
rules they showed to fail are in the specification, section Cache protocol models.

RTL assertions
--------------

The sign-off bench builds without assertion checking, so ``scripts/check_assertions.sh`` (``make
assertions``) builds the same bench with Verilator's ``--assert`` and runs all twelve runs. It fails
when a run does not end in BENCH PASS or when any concurrent or immediate assertion of the RTL fails.
Among them, ``a_match_exact`` holds the registered matches of the tag stage equal to a direct compare
of the current table in every cycle, which is what lets the tag-stage Murphi model stand for the
pipelined compare. ``make assertions_selftest`` runs the check on a copy of the RTL in which the
correction for the slot written at the last edge is removed, and expects it to fail.

Coverage and mutants
--------------------

``signoff run --only lock,design,bench,coverage,mutants`` on commit 2d29201 (the special run with the
carry operands) gave 100% of 983 lines and 99.4% of 336 branches. The two branches not taken are the
``scan_mode`` bypass of the reset synchronizers, which no functional run selects. The mutants were
caught at 28 of 30 (all modules, one more proved equivalent by the command) and 18 of 20 (control
logic). The same check on commit 79a256b, before the carry operands, caught 27 of 30 and 18 of 20.
``signoff run --only lock,design,bench,mutants`` on commit bebce1b drew the same mutants and again
caught 28 of 30 and 18 of 20, with the same four survivors. On commit b0e4711, which adds the tag stage's spared
entries and the invalidate_stream run, the check gave 100% of 992 lines and 99.4% of 339 branches
(the same two not taken) and again the same four survivors, 28 of 30 and 18 of 20.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Verdict
   * - 7
     - tap generator, ``row[121]`` (the high flag of footprint row 2) stuck at 1 in the corner choice
       of tap 11
     - equivalent at the tap generator's ports within the coordinate bound, proof ``mutant_7``
   * - 14
     - the reset term of the stage 7 clock gate's enable stuck at 0
     - not equivalent, because ``res_data`` differs at edges where ``res_valid`` is low (shown by
       ``make mutant_compare``), and no check of a defined port value can catch it
   * - 99
     - ``fill_q_last`` inverted in the tag key write of slot 19
     - equivalent at the tag stage's ports, and so at the block's, after a core reset, proof
       ``mutant_99``
   * - 106
     - the low flag of footprint row 3 (``base[12] && base != '1``) stuck at 0
     - equivalent at the block's ports within the coordinate bound, the four proofs
       ``mutant_106_*``

The command mutates the netlist that Yosys reads and gates each mutant by one select bit in
``mutated.v``. Each change above was read off that netlist and is applied to the RTL file by a patch
in ``formal/mutants``, which also renames the module.

Mutant 24 drops one majority term at bit 17 of the second level of the tc product's adder tree, in
the compressor that takes the carry word of Booth rows 3 to 5 and the sum and carry words of rows 6
to 8. Where both words of rows 6 to 8 have bit 17 set and the other input has not, the product loses
2^18. The coordinate moves only when the product is zero from bit 18 up to the alignment shift (bit 29
at FACE_LOG2 11 with equal exponents). Random operands seldom do that (about one product in 2^11 at
that shift, fewer at longer ones), and fewer still also have the bit pattern. The special run now
searches for major and tc operands with both properties, and likewise on sc, and keeps only lookups
whose factor changes with the last bit of the coordinate. The special run catches the mutant.

Proofs
~~~~~~

``make mutant_proofs`` runs ``formal/mutants/run_proofs.sh``, one SBY proof per row below, and fails
unless every proof reports PASS. A counterexample, an induction that does not close, a tool error or
a run past 900 s fails it. Each harness instantiates the module twice: the RTL and its mutant, or,
for the proofs that follow mutant 106 downstream, two copies of the unchanged module whose inputs
differ only as the proof before allows. Both copies start from one arbitrary state, assumed through
hierarchical references. The tap generator harness needs no such assumption, because every output
register loads at every edge and the outputs are compared from the first edge on. Every output port
is asserted equal at every clock edge, except what the claim below exempts. Where the induction
needs invariants they are asserted, so they are proved and not assumed. The RTL's own assertions are
removed from the harnesses.

.. list-table:: Mutant proofs
   :header-rows: 1
   :widths: 19 19 23 14 11 7 7

   * - Proof
     - Modules
     - Claim
     - Engine
     - Method
     - Run time
     - Result
   * - ``mutant_7``
     - ``csf_tap_generator``
     - every output equal
     - smtbmc, z3
     - k-induction, depth 2
     - 2 s
     - PASS
   * - ``mutant_106_tap_generator``
     - ``csf_tap_generator``
     - every output equal but the rows of taps 12 to 15 of a null lookup, and a null lookup has one
       pass with every tap in it
     - smtbmc, z3
     - k-induction, depth 2
     - 5 s
     - PASS
   * - ``mutant_106_pass_sequencer``
     - ``csf_pass_sequencer``, two copies
     - every output equal but ``p_sel`` of a null pass
     - abc pdr
     - unbounded
     - 47 s
     - PASS
   * - ``mutant_106_tile_tags``
     - ``csf_tile_tags``, two copies
     - every output equal but ``issue_sel`` of a null pass
     - smtbmc, base case z3, induction yices
     - k-induction, depth 1
     - 136 s
     - PASS
   * - ``mutant_106_crossbar_compare``
     - ``csf_crossbar`` and ``csf_compare_reduce``, two copies
     - ``r_valid`` and ``r_data`` equal
     - smtbmc, z3
     - k-induction, depth 1
     - 149 s
     - PASS
   * - ``mutant_99``
     - ``csf_tile_tags``
     - every output equal
     - smtbmc, base case z3, induction yices
     - k-induction, depth 2
     - 112 s
     - PASS

Every proof reported PASS on commit 2080636. The whole target took 7 min 32 s, with at most two
solver processes at a time. Yices takes only the induction steps of the tag stage, which holds no sum
wider than 10 bits. The compare stage's 52-bit sum is left to z3.

Each harness has one clock. The tap generator has only its stage clock, which is tied to ``clk``,
since a closed gate stops both copies alike. A high ``stall_q`` holds every register of the pass
sequencer (``gclk_pass``, and the enables of ``pass_id`` and ``half``), so a stalled cycle repeats
the one before in both copies, and that harness leaves the stall out. In the tag stage ``gclk_pass``
clocks only the stage 12 registers, which load the ``p_`` inputs unchanged, so a held stage 12 is the
same as the same inputs offered again, and ``gclk_pass`` is tied to ``clk``. All other inputs are
free.

Mutants 7 and 106 both need a footprint row above the face (texel row j below 0) while the footprint
centre lies on the face. In a lookup that is not null the major component has the largest magnitude
(specification, section Face select), and the reciprocal is never above the exact value
(specification, section Reciprocal), so ``T`` stays below 2^(L+7) and ``-128 < v8 < 256*N - 128``. The
integer part ``fv`` is therefore at least -1, rows 2 and 3 (``j = fv + 1`` and ``fv + 2``) are never
above the face, and the low flags of rows 2 and 3 are 0. The tap generator harness states the lower
half of this bound as the assumption ``a_row_bound``, which holds ``s9_v``, taken as signed, above
-128 in every stage 9 content whose null flag is low. The model's self-test checks the bound on its
random lookups. The bound holds for every content that stages 2 to 9 compute from a stage 1 content.
After power-up a reset of the minimum length loads stages 2 to 8 with such contents, but stage 9 only
at the first edge after the reset, so for one cycle stage 9 can hold a power-up content, with its
valid bit low, that the assumption does not cover. A proof of the bound on ``csf_project`` was not
attempted.

Mutant 7 makes tap 11 (column 3, row 2) compare the overshoot past the high edge of row 2 where it
should take the low edge. The result is used only for a tap that is off the face in both directions,
and row 2 is then past the high edge, where the mutant changes nothing. A null lookup puts every tap
in pass 0 before the corner choice is read. ``mutant_7`` shows every output of the tap generator
equal, so within the bound the mutant is equivalent at the block's ports as well.

Mutant 106 is not equivalent at the tap generator's ports. For a null lookup with ``fv`` at most -3,
row 3 of the footprint lies above the face, and the mutant no longer clamps its taps to row 0. The
same harness without the exemption for those rows fails at the first edge. A null lookup can lie
anywhere, because a FACE_LOG2 of 13 to 15 overflows the 21-bit texel offset. The difference travels
with the null lookup's selects through the pass sequencer, the tag stage and the crossbar, and ends at
stage 17, where a null pass forces every tap lit (specification, section Reduction and rounding). The
four proofs follow it, each assuming of its inputs what the one before proves of its outputs. The
front end, the banks, the AXI configuration and the result port are in no harness. They are the same
in both copies and see equal inputs, because the proofs show every signal that reaches them equal
(``seq_hold``, ``stall_next``, ``stall_q``, the bank pins, ``inv_ack``, ``status``, ``r_valid`` and
``r_data``). Together the proofs show that no port of ``malbork_csf`` can tell mutant 106 from the
RTL, within the coordinate bound and with the clocks taken as above.

Mutant 99 inverts ``fill_q_last`` in the key write of slot 19 alone. That key is then written in
every cycle in which the fill register holds slot 19 and no last beat, and not at the last beat. The
slot is invalid while its tile is filled, and the key written before the last beat is the key of that
fill, so no output changes. The harness holds the core reset for the first 7 edges, which is what a
reset of the minimum length gives after the synchronizer (specification, section Resets), and leaves
it free after that. The
induction needs invariants on the fill bookkeeping (the outstanding list fills from entry 0, the
beats owed and received make 16 for each accepted request, and the fill register holds the head
entry while its beats arrive) and on slot 19 (listed at most once, invalid while listed or in its
last beat, and its key the same in both copies while valid and at its last beat).

``make mutant_proofs_selftest`` runs the harness of mutant 7 on mutant 26 (the row cross select of
row 2 stuck, which the edges run catches) and the harness of mutant 99 on mutant 28 (the key of slot
13 never written, which the invalidate run catches), and passes only when both proofs report FAIL.
On commit 2080636 mutant 26 failed ``a_outputs_equal`` at step 1 of the base case. Mutant 28 failed
``a_same_state`` at step 1 of the base case, where the key of slot 13 differs after a write during
the reset, so that failure shows the harness rejecting the mutant, not an output that differs. With
the select assumption removed, the tag stage and crossbar harnesses did not pass either (induction
failed on ``a_stage_sel`` and ``a_sel_14``).

Mutant 14
~~~~~~~~~

Mutant 14 is not equivalent. Without its reset term the stage 7 gate stays closed at the first edge
of a core reset if stage 7 holds then (stages 7 to 9 carry lookups and stage 10 holds), and opens
from the second edge on, when the stall copy and the valid bits are reset. Stage 7 keeps an older
lookup's data for that one edge. Every valid bit is still reset, but the data moves on behind low
valid bits and reaches the result port, whose head register follows the compare stage while
``res_valid`` is low. This happens with a core reset of any length.

``make mutant_compare`` (``formal/mutants/compare_ports.sh``) builds the bench on the RTL and on the
mutant, runs ``+test=reset_core`` on both, logs every output port at every clk edge, and passes when
the logs differ only in ``res_data`` at edges where ``res_valid`` is low. On commit 2080636, 17 of
25,143 edges differed, each in ``res_data`` alone and with ``res_valid`` low. The interface
specification (section Handshakes) sets rules for data only while valid is high, and the bench
compares results at transfers, so no run can catch the mutant without checking a value that the
interface leaves open. The mutant stays a survivor. No proof covers the narrower claim that nothing
else differs, and the comparison shows it for one run only. ``make mutant_compare_selftest`` runs the
comparison on mutant 28 and the invalidate run and passes when it fails. On commit 2080636 the
comparison failed on 10,870 edges that differ in more than ``res_data``, the first at edge 2,809.

Derivative at 16 lanes
----------------------

``malbork_csf_x16`` is the same RTL and bench with the top's ``TAP_LANES`` at 16, set by the macro
``CSF_TAP_LANES`` that ``designs/malbork_csf_x16.json`` defines, and signed off by
``signoff/malbork_csf_x16.toml``. At 16 lanes the pass sequencer has no second half-pass and the
request port does not pace its acceptance. ``make bench LANES=16`` runs lock, design and bench,
which CI runs as well (step ``function_x16``). The goals are judged in the whole sign-off run only,
because the derivative's limits hold its die area as a goal, which a run without a layout cannot
measure, so the goals check fails there. Coverage, mutants, ``make mutant_proofs`` and ``make
mutant_compare`` run at 16 lanes on request, outside CI. ``make assertions LANES=16`` passed all
eleven runs with the RTL assertions, and ``make reset_x LANES=16`` passed (RESET X PASS after 372
clk cycles), both at commit d516e20. Run 16 simulated the eleven runs on the derivative's
synthesized and final netlists (gatesim, 22 of 22) and shifted its scan chains.

.. list-table:: Figures at 16 lanes
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Result
     - Run
   * - bench, goals
     - 15 of 15 items: the eleven runs pass; hit_cycles 2,399 for 2,399 lookups, hit_latency_max 22,
       tap_lanes 16; goals 3 of 3: hit_interval_to_plan 1.0 (at most 1.0), hit_latency_to_plan 22
       (at most 22), bench_tap_lanes 16 (at least 16)
     - ``signoff run signoff/malbork_csf_x16.toml --only lock,design,bench,goals -j 4``, CI's step
       alone, on commit 07886c0, 59 s
   * - coverage
     - 100% of 978 lines, 99.4% of 332 branches (at least 90% each). The two branches not taken are
       the ``scan_mode`` bypasses of the reset synchronizers, as at 8 lanes. Code that the lane count
       switches off is not counted, hence fewer than the 983 lines and 336 branches at 8 lanes
     - ``signoff run signoff/malbork_csf_x16.toml --only lock,design,bench,coverage,mutants -j 4``
       on commit 6a75356, 6 min 25 s (its inputs are the same at 07886c0)
   * - mutants
     - 28 of 30 over all modules (at least 85%; mutant 1 proved equivalent by the command and
       replaced) and 18 of 20 in control logic (at least 70%), as at 8 lanes
     - the same run
   * - survivors
     - 7, 14, 99 and 106, the same changes as at 8 lanes (read off the run's ``mutated.v``: tap 11,
       the stage 7 gate, slot 19, the low flag of row 3), so the patches in ``formal/mutants`` apply.
       Elsewhere the draw moves with the lane count: mutant 4 lies in crossbar lane 9, and mutant 26
       is ``issue_fx[7]`` stuck at 1, not the row cross select that ``mutant_26.patch`` holds
     - the same run
   * - proofs
     - every proof PASS at 16 lanes: ``mutant_7`` 2 s, ``mutant_106_tap_generator`` 2 s,
       ``mutant_106_pass_sequencer`` 15 s, ``mutant_106_tile_tags`` 183 s,
       ``mutant_106_crossbar_compare`` 273 s, ``mutant_99`` 112 s; 9 min 48 s in all. The self-test
       fails on mutants 26 and 28, as it must, in the base case on ``a_outputs_equal`` and
       ``a_same_state``, as at 8 lanes
     - ``make mutant_proofs LANES=16``, ``make mutant_proofs_selftest LANES=16``, tree of commit
       07886c0
   * - mutant 14
     - 17 of 24,109 edges of the reset_core run differ, each in ``res_data`` alone with
       ``res_valid`` low; the self-test fails on mutant 28 (10,104 edges differ in more than
       ``res_data``, the first at edge 2,866)
     - ``make mutant_compare LANES=16``, ``make mutant_compare_selftest LANES=16``, tree of commit
       07886c0

``LANES=16`` gives the proof and comparison scripts the defines of the derivative's design
description: the harnesses' ``TAP_LANES`` follows ``CSF_TAP_LANES`` as the top's does, the
comparison's bench is built with it and its log must show 16 lanes. The models of the four
harnesses with a lane parameter were checked to hold 16 lanes (80 select bits). The tap generator has no lane parameter, so ``mutant_7``
and ``mutant_106_tap_generator`` prove the same module at both lane counts.

Verdicts at 16 lanes: 7, 99 and 106 are equivalent, 7 and 106 within the coordinate bound, as at 8
lanes. 14 is not equivalent and, as at 8 lanes, changes only ``res_data`` while ``res_valid`` is low,
which the interface leaves open, so no bench change can catch it (shown for the reset_core run
alone, as at 8 lanes). No survivor needs a better test,
and nothing is pending for the derivative. On the same tree without ``LANES`` the four targets
gave the 8-lane results of section Coverage and mutants: every proof PASS (8 min 54 s), 17 of 25,143
edges differing in ``res_data`` alone, mutants 26 and 28 failing the proofs, and mutant 28 failing
the comparison on 10,870 edges, the first at edge 2,809.

Not covered yet
---------------

No run makes an unaligned register access, so its SLVERR response is not tested. A tile requested
twice is seen only through a wrong result. Gate-level simulation runs in the full sign-off only: in
run 12 (the release's database) the sign-off's gatesim check passed all 22 items on the synthesized
and final netlists, and the scan shift simulation passed all 16 chains on the final netlist.
The coordinate bound that the proofs of mutants 7 and 106 assume is not proved on the front end's
RTL, and it does not cover the one power-up content of stage 9 described above. That mutant 14
changes nothing but ``res_data`` while ``res_valid`` is low is shown for the reset_core run alone.

Tools
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Runs
   * - ``make bench``
     - ``signoff run signoff/malbork_csf.toml --only lock,design,bench``, the twelve runs on the RTL
   * - ``make mutants``
     - the same with the coverage and mutant checks added
   * - ``make assertions``
     - the twelve runs with the RTL assertions checked (``scripts/check_assertions.sh``)
   * - ``make reset_x``
     - the four-state reset check in Icarus (``scripts/check_reset_x.sh``)
   * - ``make model``
     - both Murphi models (``formal/run_models.sh``)
   * - ``make mutant_proofs``
     - the SBY proofs of mutants 7, 99 and 106 (``formal/mutants/run_proofs.sh``), outside CI
   * - ``make mutant_proofs_selftest``
     - the same harnesses on mutants 26 and 28, which must fail
   * - ``make mutant_compare``
     - the reset_core run on the RTL and on mutant 14 with every output port logged
       (``formal/mutants/compare_ports.sh``), outside CI
   * - ``make mutant_compare_selftest``
     - the same comparison on mutant 28 and the invalidate run, which must fail
   * - ``make vectors``
     - ``model/gen_vectors.py``, which rewrites ``tests/cases``
   * - ``python3 model/csf_model.py selftest``
     - the model's self-test
   * - ``python3 model/csf_model.py accuracy``
     - the model's error figures

The following were run on the RTL as described here, at ``TAP_LANES`` = 8. The bench passed all
eleven runs with the figures above, both Murphi models found no error, the model's self-test passed
with 20,000 lookups, and ``make vectors`` reproduced the committed command files exactly. On commit
2d29201 the bench, coverage and mutant checks, ``make assertions``, the model's self-test and
``make vectors`` were run again. The Murphi models were not, because neither the cache nor its
models changed. On commit 2080636, which changes no RTL line but a comment, the four mutant targets
were run with the results in section Coverage and mutants, and the bench, coverage, assertions,
vectors and models were not run again.
