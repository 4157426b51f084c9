Run 11: clock trees on the extracted wires, grid with M8 ties, make signoff from a clean checkout
=================================================================================================

Run 11 is ``make signoff THREADS=12 RECORD=1`` in a fresh clone of main with an empty build folder,
at commit "Pending list emptied ahead of the clean run", in a folder beside the locked limits so that
the sign-off's lock item is judged. Its first pass built every stage from synthesis to the GDS, the
ECO included, and ran the whole ``signoff`` command in both modes and every own script. A second
``make signoff`` in the same checkout redid the ECO stage and everything after it (see below). Three
changes went into the run after run 10, each tried first on run 10's databases: the clock tree steps
and the ECO's clock trim, a grid with M8 ties, and ``check_clocks`` on the SPEF views.

Main moved on during the first pass by the mutant proofs (commit "Formal proofs for surviving mutants
7, 99 and 106; port comparison for mutant 14"), the verification document and the comment fix in
``rtl/csf_crossbar.sv``. No flow script changed with them. Synthesis at commit "Merge branch
'mutants-formal'" gave a netlist byte for byte equal to run 11's (``synth.v``, MD5
1fe7bc05c10271621625b71fdf6d763f), and every stage after it repeats exactly at a fixed thread count
(run 11's placement repair ended at -0.79 ps, as run 10's did).

Which clock figure is right
---------------------------

Run 10 reported two different clk insertion delays at SS: 282.3 to 336.8 ps from the tree stage on
placement estimates, and 165.8 to 223.3 ps from ``check_clocks`` on run 10's final database. That
database was read again with the parasitics from the SPEF that the flow writes, and with the
derates taken off as before:

.. list-table:: Run 10's final database at SS, late arrivals, no derates
   :header-rows: 1

   * - parasitics
     - delay of the clk port's driving cell
     - clk insertion, all registers
   * - extracted in the session (``check_clocks`` of run 10)
     - 9.3 ps
     - 165.8 to 223.3 ps
   * - SPEF read back (``final.spef``, and the SPEF views below)
     - 40.8 ps
     - 253.9 to 320.7 ps

The in-session extraction left the timer with far less than the routed load: the clk port's own
net (14.9 fF from the SPEF, about 100 um of wire to the two roots) read 9.3 ps against 40.8 ps, and
every stage of the tree and of the data paths was shorter (the worst path into the same register
arrived at 749.6 ps against 1,041.3 ps). Why the timer saw less after the extraction in its own
session was not traced further. The sign-off times from SPEF files that its own extraction writes and reads back, and so
do the flow's ECO and final stages. The SPEF figures are the right ones. Derates and corner do not
explain the gap: ``check_clocks`` takes the derates off, the tree report takes the midpoint of early
and late, and both read SS. ``check_clocks`` now reads the SPEF view of its corner and runs at SS, TT
and FF; on run 10's final database it gives:

.. list-table:: ``check_clocks`` on run 10's final database, SPEF views
   :header-rows: 1

   * - corner
     - clk insertion
     - clk skew
     - aclk insertion
     - aclk skew
   * - SS
     - 253.9 to 320.7 ps
     - 66.8 ps
     - 298.1 to 312.7 ps
     - 14.6 ps
   * - TT
     - 191.9 to 248.1 ps
     - 56.2 ps
     - 211.9 to 224.1 ps
     - 12.2 ps
   * - FF
     - 158.3 to 209.9 ps
     - 51.5 ps
     - 162.7 to 174.3 ps
     - 11.6 ps

So run 10 missed the skew by more than its record said (66.8 ps, not 57.5 ps), and both insertion
delays were over 300 ps at SS. The placement estimate reads clk about 30 ps late against the SPEF and
the skew about 12 ps narrow, while aclk, whose balance is a chain of root buffers with little wire,
reads about the same. Balanced on the estimate, aclk's mean ended 27 ps after clk's.

Clock trees
-----------

The late registers were behind the clock gates. The tree builder drove each gate from the third
level of its clk tree and each gated branch had three more levels, so the gated leaves ended about
60 ps after the earliest ungated leaves, and the ``ICGx1`` itself took 37 ps into the gated root. On
run 10's tree database (slow corner, placement estimate, no derates) the latest leaf's chain read,
as arrival at each cell's output::

    clkbuf_0_clk                        105 ps
    clkbuf_1_0__f_clk                   136 ps
    clkbuf_leaf_0_clk                   162 ps
    u_front_gates/g_gate[2].u_gate/u_icg  199 ps  (ICGx1)
    clkbuf_0_gclk_stage[2]              234 ps
    clkbuf_1_0__f_gclk_stage[2]         271 ps
    clkbuf_leaf_4_gclk_stage[2]         346 ps

against 287.5 ps for the earliest ungated leaf, ``clknet_leaf_247_clk_regs``.

The tree stage now sizes the eleven gates to ``ICGx4``, puts a ``BUFx24`` at the clk port, and gives
each clk leaf net more than 24 ps behind the latest a ``BUFx12f`` ahead of its sinks. The
builder's own ``-balance_levels`` was tried first and built the same tree. The routed database is
then trimmed on its extraction (specification, section Clock trees).

.. list-table:: clk at the slow corner, the tree stage's own report (placement estimate, midpoint of early and late)
   :header-rows: 1

   * - step
     - clk insertion
     - clk skew
   * - after the builder (run 10 and run 11)
     - 282.2 to 335.7 ps
     - 53.5 ps
   * - gates at ``ICGx4``, buffer at the port
     - 273.5 to 320.3 ps
     - 46.8 ps
   * - 420 leaf delay buffers in two passes
     - 292.9 to 320.3 ps
     - 27.4 ps

With the narrower tree, the stages after it had less to do: setup after the tree -56.5 ps against
run 10's -77.7 ps, and hold repair put in 1,319 buffers against 4,575.

Power grid
----------

The grid tried as grid b on run 10's layout (grid trials record) went in unchanged: M8 ties from each
channel's straps to the straps of the SRAMs beside it, the SRAM pairs turned round so that no tie
crosses a strap of the other net, and pairs under the bump pads at the west and east core edges.
The stage reported::

    pdn: 17 M9 pairs at 6.260, 19.636, 33.013, 43.913, 60.318, 74.678, 89.277, 103.877, 118.476, ...
    pdn: 32 M8 ties, 128 spines, 176 single V8 cuts replaced by the ties' arrays
    pdn: VDD stacks on each SRAM 55 55 55 55 55 55 55 55

Detailed routing, the sign-off's DRC, LVS and routing checks and ``check_layout`` all passed with
it. The drop fell to 3.026% on VDD and 2.52% on VSS (second pass; 3.025% on VDD in the first),
against 3.53% and 3.05% in run 10. VDD still misses by 0.2 mV, at ``clkbuf_5_31_0_clk_regs`` (152.1,
156.9) in the north centre, the pin that was worst in the trials too (2.81% there on run 10's power).
Run 11 draws 70.1 mW against run 10's 68.2 mW, 8.2 mW of it in the clock network. The solver's files
of run 11 were not split again. In the trials about half of that pin's drop was in the M1 and M2
rails between the VDD straps at 145.2 and 159.8 um, so the next step is a narrower strap gap beside
the centre bump columns. The grid is judged at the solver, so that step needs a new placement and
route.

The pass and its second ECO
---------------------------

The pass built every stage from synthesis to the GDS in 6,501 s at 12 threads (detailed routing
3,383 s and 36.7 GB, with 13,082 violations after the first pass, 2,311 after the second and none at
the end). The whole ``signoff`` command gave SIGNOFF FAIL: 27 checks passed, the lock item among
them, and ``ir`` failed on VDD alone (3.025%). Of the project's own scripts, ``check_clocks`` failed
at SS on the clk insertion delay, 278.9 to 310.1 ps against 300 ps (skew 31.2 ps, aclk 284.3 to
299.6 ps), and every other script passed.

The ECO's clock trim had kept the window of 32 ps that holds the most sinks, which ended at 311 ps,
and it had stopped where a cell above the late sinks qualified but was already SLVT. The fix (commit
"ECO clock trim: the window ends at 292 ps at most, and a cell moves unless one above it can") was
tried on run 11's routed database and then pulled into the same checkout, with the VDD drop added to
``signoff/pending`` (commit "Pending: static drop on VDD 3.025% after run 11's first pass"). Main
had by then also taken the mutant proofs and the comment fix in ``rtl/csf_crossbar.sv``, whose
synthesis gives the same netlist. Pulling them changed the synthesis stamp, and the interrupted
start of the second ``make signoff`` rewrote it, so the stamp's date was set back by hand to before
``synth.v``'s, whose content is unchanged. The second ``make signoff`` then redid the ECO stage and
everything after it, and is the source of the sign-off figures below unless a line says otherwise.

Timing
------

Setup was repaired after the tree and by the ECO's threshold swaps on the routed database. Global
routing and the extraction before the ECO read it negative in between, as in run 10. The narrower
tree left less to repair after it, but the extracted tags group came out 5 ps worse than run 10's.

.. list-table:: Worst setup slack at SS by stage, tags and clk groups (ps)
   :header-rows: 1

   * - stage
     - run 10 tags
     - run 10 clk
     - run 11 tags
     - run 11 clk
   * - after the tree
     - -77.1
     - -77.7
     - -44.7
     - -56.5
   * - after setup repair
     - +5.6
     - +3.1
     - +15.6
     - +6.5
   * - after hold repair
     - +5.6
     - +1.0
     - +15.6
     - -0.8
   * - global routing
     - -27.4
     - -44.0
     - -19.3
     - -42.5
   * - extracted, before the ECO
     - -36.3
     - -27.7
     - -41.0
     - -13.8
   * - after the ECO (run 11's second pass)
     - +9.3
     - +9.1
     - +8.7
     - +8.7

In the second pass the worst tags path (+8.7 ps) runs from the pass sequencer's key register
``p_key[71]`` to the tag compare ``stage_match[3][11]``. The key bit is broadcast to the compares of
all 32 slots through an ``INVx1`` that drives 18.0 fF (129 ps, slew 283 ps) and a tree of ``BUFx2``
cells (99, 58, 78 and 116 ps), so 480 ps of the path is buffering and only four levels (XNOR, OR5,
NOR2, AO21, 240 ps) are compare logic. It is a fan-out tree built with weak cells at placement, which
the routed database can only swap by threshold. Upsizing the key's drivers belongs to the repair
after placement. In the first pass the worst tags path (+11.2 ps) ran from
``written_park_equal[3]`` to ``list_slot[2][1]`` through twenty two-input levels of the slot-list
update. The worst crossbar path (+233.7 ps) is a bank's read-data register whose ``INVx1`` drives
18.9 fF across to the crossbar (161 ps, slew 304 ps); the five mux levels after it take 176 ps.
The second pass's ECO repaired 135 endpoints under 8 ps with 1,147 threshold swaps in two rounds
(5 taken back for hold), after its clock trim had moved 15 clock cells, and SLVT ended at 8.99% of
cells.

Sign-off
--------

.. list-table:: ``signoff run``, second pass (SIGNOFF OPEN: 27 passed, ir open)
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, placement, design, bench, coverage, grid, crossings, equiv, macros,
       mutants, gatesim, parasitics, electrical, corners, lvs, power, rtl, constrained, exceptions,
       clocks, sdc, drc, routing, goals
     - pass
   * - slack, func and shift
     - setup +8.7 / +135.1 / +192.3 ps at SS / TT / FF in func, over +2.28 ns in shift; hold +11.5 /
       +7.0 / +2.0 ps in both modes
   * - ir
     - VDD 3.026% (21.2 mV) at ``clkbuf_5_31_0_clk_regs`` (152.1, 156.9), open in
       ``signoff/pending``; VSS 2.52% (17.7 mV) at ``clkbuf_leaf_253_clk_regs`` (88.3, 14.0)
   * - power
     - 70.1 mW on the workload, 48.8 mW in the SRAMs and 8.2 mW in the clock network
   * - clocks (the command's own figures)
     - clk skew 31.4 ps, latency 277 ps, port skew 19.1 ps
   * - rebuilt, frozen, antenna, levels, faults, record
     - not applicable (no rebuilt views, nothing frozen, no antenna rules in the kit, no hardened
       block, no fault list, figures written to ``runs/signoff.csv``)

The first pass gave the same results but for ``ir``, which failed there (VDD 3.025%, VSS 2.52%), and
its slack (setup +8.7 ps at SS, hold +2.1 ps at FF).

.. figure:: r11_ir_vdd.png

   Static drop on VDD, second pass (``scripts/ir_map.py`` on the sign-off's ``ir/VDD.voltage.csv``),
   SRAMs grey, black at 35 mV. The drop is highest in the centre between the SRAM columns, in the
   north row.

.. figure:: r11_ir_vss.png

   Static drop on VSS, second pass, drawn the same way.

.. figure:: r11_grt_congestion.png

   Global routing congestion at the die centre, first pass.

Own checks
----------

.. list-table:: ``check_clocks`` on the SPEF views, second pass (late arrival, no derates)
   :header-rows: 1

   * - corner
     - clk insertion
     - clk skew
     - aclk insertion
     - aclk skew
     - worst slack clk to aclk, setup / hold
     - worst slack aclk to clk, setup / hold
   * - SS
     - 265.0 to 291.7 ps
     - 26.7 ps
     - 271.5 to 286.8 ps
     - 15.3 ps
     - +96.0 / +119.1 ps
     - +46.5 / +108.6 ps
   * - TT
     - 206.0 to 235.9 ps
     - 29.9 ps
     - 197.7 to 210.3 ps
     - 12.6 ps
     - +266.7 / +84.7 ps
     - +322.3 / +53.5 ps
   * - FF
     - 174.3 to 207.4 ps
     - 33.2 ps
     - 155.7 to 167.3 ps
     - 11.6 ps
     - +357.6 / +68.9 ps
     - +480.7 / +15.9 ps

In the first pass ``check_clocks`` failed at SS on the clk insertion delay (278.9 to 310.1 ps, skew
31.2 ps, aclk 284.3 to 299.6 ps) and passed at TT and FF. The budget applies at SS only. At FF the
clk skew is 33.2 ps and aclk's mean lies about 20 ps before clk's, because the trim balances the
means at SS; the paths between the clocks keep +15.9 ps of hold at FF with the 23 ps inter-clock
uncertainty, so the difference is harmless.

``check_layout`` passed every item: utilization 46.30% placed and 48.15% final, SLVT 8.99% of 120,920
cells, no cell or M1-M4 shape in the keep-out, signals up to M7, supplies on M1, M2, M8 and M9 beside
the stacks, pins on their edges, crossbar +233.7 ps and tags +8.7 ps at SS on the SPEF view.
``check_power_sources`` found the feed points equal to the grid's. ``scan_shift`` shifted all 16 chains on the final netlist (longest 575 flops, 639 bits through
each), with the eleven clock gates now ``ICGx4`` modelled from the ``ICGx1`` model, and the views
were built.

What failed or went unchecked
-----------------------------

- Static IR drop on VDD is 3.026% against 3% and stays in ``signoff/pending``. The three grids of the
  trials were the attempts, and the chosen one missed by 0.2 mV once the clock tree's extra power came
  in.
- The passing clock figures come from the second ECO in the same checkout, not from the one pass.
  The one pass missed the insertion budget.
- The synthesis stamp's date was set back by hand for the second pass, after checking that the
  netlist of the head of main is byte for byte the pass's. ``make`` judges ``synth.v`` by date, so any
  rerun of synthesis rebuilds every stage after it, even with the same netlist.
- The clock trim moves clock cells by threshold only, so it cannot mend a leaf whose own buffer is
  already SLVT. Its window and budget figures are in the specification, section Clock trees.
- The new grid's M8 ties and V8 arrays were judged by the sign-off's DRC on the deck's sampled
  windows (92 of the die's 456) and by its LVS, which traces metal to pins.
