Malbork-CSF design review
=========================

The plan was reviewed before any design work, against the statement of work alone, by reading and
arithmetic. Every finding below was shown with a concrete failing case, and the plan was fixed before
the RTL was written. Rows L1 to L3 come from the review of later changes to the architecture, and
rows L4 and L5 from faults that the bench runs found in the RTL, whose fixes changed the architecture,
and row L6 from the review of the compare stage, the chip enables without the hit decision, the
one-hot victim choice, the Booth products, the split scaling and the longer latency. Row L7 comes
from a fault in the tag stage's rules for requests and clears, found after release 1.2 by a case
worked through the RTL and its trace.
Rows R11 to R15 come from the review of the plan for the 16-lane derivative ``malbork_csf_x16``
(specification, section 16-lane derivative), read against the statement of work, the plan and
release 1.0's documents, scripts and run records.
Rows R16 to R19 come from the review of the plan for the compact derivative ``malbork_csf_x16c``
(specification, section Compact derivative), read against the statement of work, the plan and the
16-lane derivative's scripts and run records, run 28's above all.
Bench runs are named by their ``+test=`` argument. Placed timing means timing at SS in func mode after
placement, with the path groups ``crossbar`` and ``tags``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Any miss. The parked pass entered stage 12 with its enables low and the stall then gated stage
       12's clock, so fill beats could not reach the SRAM pins and the pass left without a read.
     - high
     - The SRAM pin registers are clocked every cycle and load the pass, a fill beat or idle, chosen by
       the registered stall. The stall falls at the edge that loads the parked pass's addresses.
     - ``+test=misses`` at every fill latency from zero, ``formal/tag_stage.m``
   * - R2
     - Light 0 at FACE_LOG2 8, columns 14 to 17 missing two tiles. INVALIDATE = 0x01 during the first
       tile's beats cleared light 0, then the second tile was installed valid with the old content and
       the first was never requested again, so the parked pass never left.
     - high
     - Tags are cleared only with no tile request or beat owed, a pending invalidate blocks new tile
       requests, and a parked pass requests again any tile it finds missing with no request open.
     - ``+test=invalidate``, ``formal/cache_messages.m``, ``formal/tag_stage.m``
   * - R3
     - A lookup on light 3 held in stage 1 by a miss for 200 cycles. A BIAS write to light 3 answered at
       cycle 30 was copied into the lookup at cycle 200, although the lookup was accepted first.
     - high
     - The descriptor is copied at the accepting edge. A write takes effect at the edge at which its
       response rises and affects only lookups accepted later.
     - ``+test=descriptors``
   * - R4
     - A core reset after beats 0 to 5 of a tile. The L1 still owed beats 6 to 15, and the next miss
       took them as its own beats 0 to 9, so every later tile was shifted.
     - high
     - ``rst_n`` is asserted together with the resets of the L1's tile-request and fill channel and of
       the request and result neighbours, as the integration notes state. The testbench's L1 model
       drops its queue on ``rst_n``.
     - ``+test=reset_core`` in mid-fill with an access in the first cycle after the reset
   * - R5
     - North SRAMs in orientation N put their address pins about 190 um from the tag keys. Keys,
       32-way compare, encode, tile choice and setup came to about 1,040 ps at SS against 882 ps.
     - high
     - North SRAMs are placed MX and R180 and south SRAMs N and MY, so every address pin faces the
       middle band. The key registers sit with the tags. The cycle is its own path group ``tags``.
     - placed timing (path group ``tags``), ``scripts/check_floorplan.tcl`` (macro orientation)
   * - R6
     - With the read-data registers at their SRAM pins their centroid was at (0, -12) um, inside the
       keep-out's rows (-23 to -7 um with halo). A 37 um crossbar there overlapped the keep-out by
       6 x 16 um, and the tags were centred on it.
     - medium
     - The plan put the read-data registers at the band end of each pin channel, the crossbar at
       about (-10, 0) um and the tags at about (+28, +12) um. The flow set no region for them, and
       release 1.0 built them elsewhere, clear of the keep-out (see R13 and the specification, section
       Floorplan, Regions).
     - ``scripts/check_floorplan.tcl`` (keep-out contents), placed timing (path group ``crossbar``)
   * - R7
     - Light 0 at FACE_LOG2 10 with tile {0, +X, 10, 10} cached. After a write of 11 a lookup formed
       the same key and hit on texels of the old resolution.
     - medium
     - A write to a light's FACE word invalidates that light's tiles through the invalidate path, and
       the new value takes effect when the write responds.
     - ``+test=invalidate`` with FACE writes while tiles of the light are cached
   * - R8
     - A one-cycle clk strobe launched on an edge shared with aclk was gone before the next aclk edge,
       so the write response never rose. An aclk strobe lasted two clk cycles and acted twice. An
       INVALIDATE write could be accepted while the core was in reset.
     - medium
     - Every control signal between the domains is a level request and a level acknowledge, each
       reset drives its own side low, and the AXI write channel is not ready while the core is in
       reset.
     - ``+test=reset_core``, ``+test=reset_axi`` and ``+test=reset_both`` in each cycle of an
       invalidate handshake and on both aclk phases
   * - R9
     - Each 12 um pin channel is bounded by SRAMs, so its rails are fed only from straps above it. A
       regular M9 pitch over 8 um could leave a channel with no VDD or no VSS strap.
     - medium
     - M9 strap positions are derived from the floorplan, with one VDD and one VSS strap over each
       channel.
     - the power-grid check at placement
   * - R10
     - Stage 8 (alignment, add, clamp and unorm16 conversion) is about 1,075 ps of RVT logic at SS.
     - low
     - One of the two spare stages is reserved for it, or its cells move to a faster threshold within
       the SLVT share. As built, the chain is split over stages 7 to 9 and no spare stage is used.
     - placed timing, latency from ``+test=workload``
   * - L1
     - An invalidate pending as a pass parks. Under the rule of R2 as first written (clear only with no
       pass parked) the invalidate waited for the pass while the pass's tile request waited for the
       invalidate, and both stayed blocked.
     - high
     - Tags are cleared whenever no tile request or beat is owed, even with a pass parked. The parked
       pass compares again after the clear and requests what is missing.
     - ``formal/tag_stage.m``, ``+test=invalidate`` with an invalidate at the edge a pass parks
   * - L2
     - ``req_ready`` high at the edge at which the stall rises. The lookup accepted at that edge had no
       register to enter, because stage 1 was holding, and was lost.
     - high
     - A one-entry skid register keeps the lookup with its descriptor copy, and ``req_ready`` is a flop
       driven from the skid state and the credit count.
     - ``+test=misses``, ``+test=backpressure``
   * - L3
     - The clk and aclk trees of the cluster can reach the macro pins at different times. Paths between
       the clocks were timed with the in-clock uncertainty only, so an offset at the pins was not
       covered, and a hold check at a shared edge has only 8 ps.
     - medium
     - The integration notes limit the offset at the pins to 15 ps, and the constraints add it to the
       setup and hold uncertainty between the clocks in both directions.
     - placed timing, with the offset in the func constraints
   * - L4
     - ``TAP_LANES`` = 8 with one clock gate for stages 1 to 10. The sequencer held stage 10 for the
       second sub-pass of every lookup, which froze the whole front end every other cycle, and the
       workload run measured a latency of 31 against the limit of 23.
     - high
     - Each of stages 1 to 10 has its own clock gate, and a stage that carries no lookup keeps
       loading while the stages ahead hold. At 8 lanes the request port accepts at most one lookup
       every two clocks, so the hold of stage 10 falls on an empty stage.
     - ``+test=workload`` (latency 21, one lookup every two clocks)
   * - L5
     - A core reset with beats owed. The ready flops were reset by the same signal as the logic, so
       they fell one edge after the logic's first reset edge, and ``fill_ready`` was still high at
       that edge. A beat could be accepted by a fill writer in reset.
     - high
     - The ready flops take the synchronizer output, and the logic takes a third flop, so every port
       closes one edge before the logic behind it is reset.
     - ``+test=reset_core``, ``+test=reset_both``
   * - L6
     - A pass misses with the L1 answering at once. The specification said the parked pass reads the
       banks only in the cycle in which it parks, but the chip enables follow the parked pass's bank
       enables in every stalled cycle without a fill beat, so it reads again in each of them until
       its tiles arrive.
     - low
     - The specification now states the behaviour. The reads are never issued, so they cost SRAM
       read power while misses are served and change no result.
     - ``+test=misses`` (results), the assertion ``a_no_read_with_beat``
   * - L7
     - Lights 0 and 1 at FACE_LOG2 11, an L1 that accepts a tile request 8 cycles after it is
       presented, and a light-0 pass whose window spans two missing tiles K1 and K2, with ten
       light-1 hits behind it. INVALIDATE = 0x01 is written again as soon as each write completes.
       Each clear took K1 as soon as it was installed, the next pending invalidate blocked the
       request for K2, and the pass requested K1 again every 38 edges. No result of any light came
       out for as long as the writes went on.
     - high
     - A clear spares the entries that the parked pass holds and clears them at the first edge at
       which no pass is parked. After each clear the pass requests a tile that it still misses, so it
       meets at most one clear short of a tile for each tile it misses. The invalidate's own bound,
       the latency and the throughput are unchanged, and no stage was added.
     - ``+test=invalidate_stream`` (fails on the RTL before the change), ``formal/tag_stage.m``
       (bound on clears and the read of spared entries), ``formal/cache_messages.m``, the assertion
       ``a_deferred_held``; the layout of the changed RTL: run 32 (8 lanes) and run 34 (16 lanes),
       both signed off in release 1.2.1
   * - R11
     - A build of ``malbork_csf_x16``. Its design description gave the lane count as a define that no
       RTL file read, and the top's ``TAP_LANES`` defaulted to 8, so simulation, synthesis and
       sign-off all built 8 lanes. The throughput and latency goals are scaled by the lane count that
       the bench reads from the block, so the 8-lane block met both (4,798 x 8 / (16 x 2,399) = 1.0
       and 23 - 1 = 22) and would have signed off as the derivative.
     - high
     - The macro ``CSF_TAP_LANES`` sets the default of the top's ``TAP_LANES`` (8 when it is not
       defined), given alike to simulation, synthesis and equivalence, and ``LANES=16`` gives it to
       the flow. The 8-lane synthesized netlist stays byte-identical to release 1.0's. The
       derivative's locked limits add the goal ``bench_tap_lanes`` of at least 16, which an 8-lane
       build fails.
     - the derivative's bench under its own configuration with its goals (``make bench LANES=16``:
       16 lanes, hit interval 1.0 of plan, latency 22); the 8-lane synthesized netlist compared with
       release 1.0's: byte for byte equal, and no later stage reran (run 14)
   * - R12
     - The derivative's grid judged on its placed design. Every worst pin of runs 10 to 12 was a clock
       or hold buffer added after placement, and one grid read 2.81% in the trials on run 10's routed
       database and 3.026% in run 11, whose tree had changed. The plan also scaled all power with the
       lookup rate, but at 8 lanes every sub-pass reads the banks, so they are read once a cycle at
       either lane count and the SRAMs stay near 48.8 mW. The rise, about 13 mW for about 84 mW in
       all, is logic between the SRAM rows.
     - medium
     - The grid is sized for the logic current between the SRAM rows and judged by the solver after
       the clock tree, its repair and the ECO. A trial on the placed design is a first estimate only.
     - the solver's worst pins and the IR maps of VDD and VSS on the derivative's extracted database:
       run 16, release 1.0's rules on the larger die, VDD 3.575% at a clock buffer north of the
       keep-out, VSS 2.82%; run 17, with pairs turned so that each net is fed at every bump column,
       VDD 3.084% at the same buffer and VSS 2.85%; run 18, with the pair over the keep-out turned as
       well, VDD 2.5719% and VSS 2.8187%, both at SRAM clock buffers and within the limit, the maps in
       its record; run 19, the clean run at the released scripts, repeats these figures; run 25,
       the clean run of the fifth clock attempt, VDD 2.7097% and VSS 2.5187%, both at hold buffers
       by the SRAM rows, the maps in its record; run 28, the signed-off clean run, VDD 2.7434% at a
       clock buffer and VSS 2.4281% at a hold buffer of bank 2, the maps in its record
   * - R13
     - The crossbar's region at 16 lanes. The flow sets no region, and release 1.0's crossbar lies
       east of the keep-out (x = +33 to +86 um, y = -34 to +5 um) with the tags in the north gap, not
       at the places of R6. Doubled, the crossbar is about 5,400 um2, a 73 um square: centred at
       (-10, 0) um it covers the keep-out's halo, and moved north far enough to clear it, its north
       edge enters the north SRAM row.
     - medium
     - The floorplan gives the crossbar a region, found by query, in the middle band and clear of the
       halo, with the tags beside it toward the banks. The specification states where each unit lies
       as built (section Floorplan, Regions, for release 1.0), measured by ``scripts/unit_map.tcl``.
     - the placed picture with the units coloured (``make unit_map LANES=16``), the path groups
       ``crossbar`` and ``tags`` in placed timing and at SS on the extracted wires, and the centre
       congestion map at global routing: run 15 (regions, placed picture, placed timing, crossbar +193.6
       ps and tags -19.2 ps), run 16 (crossbar +130.6 ps and tags +8.8 ps at SS extracted,
       overflow 0), run 17 (crossbar +204.5 ps and tags +8.8 ps at SS extracted, overflow 0, the
       final picture with the units coloured in its record) and run 18 (crossbar +198.4 ps and tags
       +9.3 ps at SS extracted, overflow 0, the final picture and the congestion map in its record) and
       run 19 (the same figures from a clean run, its final picture in its record); run 25, with the
       pass key registers copied (tags -26.7 ps at SS extracted before the ECO, +16.1 ps after it,
       crossbar +158.5 ps, overflow 0, the congestion map in its record) and run 26 (its final
       picture in its record); run 28, the signed-off clean run (tags -32.6 ps at SS extracted
       before the ECO and +18.8 ps after it, crossbar +161.1 ps, overflow 0, the congestion map and
       the final picture in its record);
       release 1.0's positions in the run record "Unit positions of release 1.0, on run 12's
       databases"
   * - R14
     - A stage added for timing at 16 lanes. The bench measures a latency of 22, the bound, and with a
       lookup accepted at every clock a credit is held for 23 edges against the result FIFO's 24. One
       more stage gives latency 23 and needs 24 credits, so ``req_ready`` falls and the hit interval
       exceeds 1.0 of plan.
     - medium
     - The derivative has no spare stage, and a timing fix closes without one.
     - ``+test=workload`` under the derivative's configuration (latency and hit interval): on the RTL
       (latency 22, 2,399 clocks for 2,399 intervals), and on the synthesized and final netlists in
       the derivative's first full pass (run 16: the goals met on the RTL, and the eleven runs passing
       on both netlists in the sign-off's gatesim, 22 of 22, with no stage added; the latency and
       interval figures are read from the RTL run only, so on the netlists they are not measured; the
       sign-off's equivalence check, which passed, holds the netlists to the RTL)
   * - R15
     - Both levels hand off GDS, LEF, Liberty and netlist under the cell name ``malbork_csf`` at
       different sizes, and sub-modules such as ``csf_crossbar`` share names with different port
       widths, so a library or chip netlist that holds both gets conflicting definitions.
     - low
     - The derivative's views carry the cell name ``malbork_csf_x16``, and no module in them shares a
       name with a module of release 1.0's views whose content differs.
     - ``make check_views LANES=16``: its items ``cell_names`` (the cell name in the LEF, Liberty,
       netlist, SPEF and GDS) and ``module_names`` and ``gds_cell_names`` (each netlist module and GDS
       cell that shares a name with release 1.0's views has the same content, against the list
       ``flow/release_view_names.txt``); ``make check_views_selftest`` fails on a netlist whose top
       module takes release 1.0's name. Runs 18 and 19: all three pass on the derivative's views (one netlist
       module, none named as in release 1.0's; 208 GDS cells, 187 named as in release 1.0's and equal
       to them)
   * - R16
     - The compact level starts above the statement of work's 46% utilization. Run 28's cells take
       21,243 um2 at the floorplan, about 56% of the largest core inside 40,000 um2, and the
       floorplan check held every level at 46 +/- 1%, so the first landing would fail, while the
       plan also claimed that every other target holds unchanged.
     - high
     - The 46% starting utilization stays the outline rule of the two released levels. The compact
       level is a derivative in another outline, and its starting utilization (56%) is stated in the
       specification (section Compact derivative) and the README beside the released levels' 46%.
       ``check_floorplan`` holds each level to its own planned figure (46, 46 and 56%, each within
       1 point), and zero overflow holds at it.
     - ``make check_floorplan`` on each level in ``make ci``; run 29 (56.04%, overflow 0 at global
       routing); run 30, the compact level's clean run, stopped before its sign-off
   * - R17
     - The outer SRAMs lie under no bump pad. The floorplan script put the pair centres a quarter of
       the core width from the centre, 54.77 um on the compact core, and the west outer SRAM (34.25
       to 50.97 um) needs its strap pair between 38.35 and 46.87 um, which no pad reaches, so the
       grid stage stops with "no bump pad reaches". Pairs at run 28's 60 um leave the edge regions
       with no fed strap.
     - high
     - The floorplan stage sets the pair centres from the bump columns: the middle of the offsets at
       which every SRAM's strap pair and both outer row regions lie under a pad (55.958 to 58.334 um,
       57.145 um taken), and it stops when the pairs it is given miss a pad.
     - ``make check_floorplan_pads_selftest LANES=16 OUTLINE=compact`` (the floorplan stops at 54.770
       um: "no bump pad reaches SRAM at x = 34.250 um, SRAM at x = 172.482 um"); the grid stage and
       ``make check_power_sources LANES=16 OUTLINE=compact`` on the compact level in ``make ci``; the
       solver's worst pins at each SRAM in run 29's grid trials; run 30 stopped before its sign-off
   * - R18
     - The stated outline was over its goal: 223.6 x 178.9 um is 40,002 um2, and the floorplan
       script's rounding up of the row count gives 647 rows and 223.765 x 179.012 um (40,056 um2).
     - medium
     - The compact outline rounds the row count down: 646 rows, a core of 219.078 x 174.420 um
       (4,057 sites) and a die of 223.425 x 178.740 um (39,935 um2) at 1.25 to 1. The middle band is
       89.4 um tall.
     - the die-area goal in the compact level's sign-off and the floorplan log (``floorplan: compact
       outline, die 39935.0 um2 of at most 40000.0 um2``): run 29; the sign-off's goal: run 30 stopped before
       its sign-off
   * - R19
     - The grid plan misjudged what costs tracks and what lowers the drop. Every strap has via stacks
       from M2 to M9 at a 0.54 um pitch along the full core height, which take M3 to M7 tracks
       through the crossbar and tags regions. Only straps under a pad are fed, so the M9 pitch and
       width do not shorten the rails between fed straps. With run 28's rules on the compact die the
       longest unfed VDD stretch over the tags grows from 40.5 to 47.6 um, the core edges go 21.6 and
       26.6 um without a fed strap, and the current density is 1.21 times run 28's, whose drop was
       2.74%.
     - medium
     - Two pairs under every pad, one pair between two pads, M8 ties from every unfed strap to a fed
       strap of its net, with the other net's stacks beside a tie taken out where every rail keeps a
       stack, and stacks of one cut column (specification, section Power grid, Compact outline).
       The added stacks are read in the centre's congestion map at global routing before the tree
       is built.
     - run 29's grid trials on the compact placement with run 28's instance power (run 28's rules:
       VDD 2.43%, VSS 2.40%; the compact grid: VDD 1.78%, VSS 2.45%, the SRAMs the worst VSS pins)
       and its centre congestion map at global routing (overflow 0); the solver's drop on both rails
       after the ECO: run 30 stopped before its ECO
