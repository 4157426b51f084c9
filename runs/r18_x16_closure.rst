Run 18: the derivative's third closure attempt, from a clean checkout
=====================================================================

Run 18 is ``make signoff LANES=16 THREADS=12 RECORD=1`` on a fresh clone of main at commit
"Derivative: the grid pair over the keep-out turned (VDD strap 1.9 um from run 17's worst VDD pin);
SRAM clock buffers beside the nearest leaf buffer, leaves balanced to the registers' latest, a late
SRAM's buffer to SLVT" (cd98da3), with an empty build folder, on a new machine (run 17's build was
lost with the old one). Started at 21:34 UTC.

Changes against run 17
----------------------

Three changes of the derivative's flow were in the run, each for 16 lanes only:

- **Grid.** Turning the fed pair at 155.1 um (run 17) left VSS on both sides of the column between
  146.9 and 152.6 um, north of the keep-out, and the VDD straps on either side 15.7 um apart. Run
  17's worst VDD pin, the clock buffer ``clkbuf_5_28__f_clk_regs`` of the tags region at x = 148.8
  um, stood 7.0 um from the nearest VDD strap. The pair over the keep-out (centre 144.364 um), which
  no pad reaches, is now turned as well, so that a VDD strap passes 1.9 um from that buffer. The
  feed points do not change, since neither of its straps is under a pad (``make
  check_power_sources LANES=16`` wrote the committed file again, unchanged).
- **SRAM clocks and leaf balancing.** Each SRAM's clock buffer stands beside the leaf buffer
  nearest its pin, on that buffer's input net, and drives the wire to the pin itself, so that the
  parent net takes one more input and no long wire. The leaves are balanced to the latest register
  leaf, and no longer to the SRAMs, which had been the latest sinks; an SRAM whose clock still
  arrives after the latest register takes the SLVT twin of its buffer.
- **Slew.** The ECO's step of commit d6ef533 takes the driver of every input pin at 300 ps of slew
  or more at SS to its SLVT twin within the hold guard (run 17's first pass failed ``electrical`` on
  one pin at 323.1 ps). Run 18 is the first full run with it.

Release 1.0 takes none of them. For 8 lanes the flow was run to the tree step
(``cts_tree.odb``) at 3 threads at d6ef533 and at cd98da3 side by side: ``synth.v``, ``pdn.odb``,
``resize.odb``, ``stitch.odb`` and ``cts_tree.odb`` are byte for byte the same. ``place.odb``
differs in the records of two instances, a difference of the global placer between two runs at the
same thread count, since its inputs and scripts are the same; the repair's legalization removes it,
and every later database is equal. The scripts of the later stages do not differ between the two
commits. Commit d6ef533 had given run 12's ``synth.v``, ``pdn.odb``, ``eco.odb`` and ``final.odb``
byte for byte (run 17's record).

Trials
------

Both changes were judged before the run on the derivative's placement and tree as run 17's scripts
build them (a flow to the tree step at d6ef533, whose placement equals run 17's).

.. list-table:: The tree step, slow corner, placement estimate
   :header-rows: 1

   * - tree step
     - registers' insertion
     - latest SRAM (bank 0)
     - leaf delay buffers
     - worst setup after the tree, tags / clk / aclk / crossbar
   * - run 17's scripts
     - 336.2 to 358.0 ps, mean 346.9 ps
     - 363.9 ps
     - 1,185
     - -66.2 / -140.6 / -30.5 / +196.0 ps
   * - SRAM buffer beside the nearest leaf buffer, leaves balanced to the registers
     - 326.5 to 356.0 ps, mean 340.1 ps
     - 364.0 ps (390.0 ps late arrival with derates)
     - 944
     - -53.1 / -126.8 / -13.1 / +212.3 ps
   * - as above, and a late SRAM's buffer one level up the tree
     - 326.5 to 360.7 ps
     - 336.6 ps late arrival, 53 ps earlier
     - 944
     - not read
   * - as above, and a late SRAM's buffer to SLVT in its place (taken)
     - 326.5 to 356.0 ps
     - 381.8 ps late arrival, equal to the latest register's
     - 944
     - -53.1 / -126.8 / -13.1 / +212.3 ps

Moving bank 0's buffer one level up overshot by a whole level and made the upper net's other
branches later, so it was not taken.

The sign-off's drop analysis needs a routed database, so the grid was judged by OpenROAD's solver
on the tree step's database with the grid rebuilt, the feed points of the committed file and the
placement estimate's power at one uniform activity, which is not the workload's: its worst pins
differ from the sign-off's. Figures in mV.

.. list-table:: Grid trial, drop at run 17's worst VDD pin and each rail's worst
   :header-rows: 1

   * - grid
     - activity
     - at ``clkbuf_5_28__f_clk_regs``, VDD / VSS
     - worst VDD
     - worst VSS
   * - run 17's
     - 0.2
     - 20.2 / 21.4
     - 20.9
     - 26.9
   * - the pair over the keep-out turned
     - 0.2
     - 16.6 / 23.2
     - 21.5
     - 26.3
   * - that pair and the one west of it turned
     - 0.2
     - 16.3 / 23.2
     - 27.7
     - 26.2
   * - run 17's
     - 0.05
     - 16.7 / 15.7
     - 17.2
     - 20.8
   * - the pair over the keep-out turned (taken)
     - 0.05
     - 13.2 / 17.4
     - 17.1
     - 20.2

First pass
----------

The flow step passed in 6,054 s. The placement is run 17's (setup -19.7 ps at SS after the repair,
the same figure), since no input of the placement changed. **SIGNOFF FAIL**, 25 passed: ``slack``
failed on one hold endpoint at FF, and ``ir`` and ``electrical`` failed only because their rows in
``signoff/pending`` no longer matched a miss ("nothing fails under the pending row: remove the
row"); every item of both checks passed.

.. list-table:: Stages, wall time at 12 threads
   :header-rows: 1

   * - stage
     - time
     - note
   * - synthesis
     - 184 s
     - run 15's netlist (124,780 cells)
   * - floorplan, regions, scan, grid
     - 136 s
     - the grid 116 s; 19 M9 pairs, four turned for the pads and the pair over the keep-out
   * - placement, repair, stitch
     - 354 s
     - setup -19.7 ps at SS after the repair
   * - clock trees and their repair
     - 1,321 s
     - the tree 484 s (944 leaf delay buffers), setup repair 577 s, hold repair 260 s
   * - global routing
     - 99 s
     - overflow 0
   * - detailed routing
     - 3,353 s
     - 41.0 GB peak of 47 GB; 23,258 violations at 20%, 0 at the end
   * - extraction and ECO
     - 324 s
     - 1,029 clock cells trimmed in 14 rounds; 3,334 cells to SLVT, 4 of them drivers of slew,
       after 20 were taken back for hold
   * - final stage and GDS
     - 281 s
     - utilization 48.25% final

.. list-table:: Worst setup slack at SS by stage (ps); run 17 in brackets
   :header-rows: 1

   * - stage
     - tags
     - clk
     - aclk
     - crossbar
   * - after the tree
     - -53.1 (-66.2)
     - -126.8 (-140.6)
     - -13.1 (-30.5)
     - +212.3 (+196.0)
   * - after setup and hold repair
     - -14.8 (-16.4)
     - -33.3 (-22.7)
     - -4.1 (-21.7)
     - +213.7 (+198.8)
   * - global routing
     - -44.9 (-45.7)
     - -69.2 (-73.8)
     - -15.0 (-32.0)
     - +202.0 (+194.2)
   * - extracted, before the ECO
     - -85.7 (-108.5)
     - -32.4 (-40.8)
     - +8.2 (-24.7)
     - +205.7 (+201.6)
   * - after the ECO (its own extraction)
     - +9.3 (+8.8)
     - +3.5 (+8.3)
     - +52.2 (+45.6)
     - +198.4 (+204.5)

The tags group still loses 71 ps between the repair and extraction (run 17: 92 ps), and the ECO took
3,334 cells to SLVT against run 17's 3,983. The ECO's setup rounds stopped at +3.5 ps in clk, short of
their +8 ps target, on paths whose cells were held for hold.

.. list-table:: ``signoff run signoff/malbork_csf_x16.toml``, first pass
   :header-rows: 1

   * - check
     - result
   * - slack, func and shift
     - setup +3.6 / +117.9 / +169.3 ps at SS / TT / FF in func, over +2.20 ns in shift; hold +10.2 /
       +4.5 ps at SS / TT; **hold at FF -2.84 ps** in both modes, one endpoint of 19,045:
       ``scan_in[11]`` to the scan input of ``u_front_end/u_project/s8_depth[0][36]``
   * - ir
     - VDD 2.5719% (18.0 mV) at ``sram_clock_buffer_1`` (88.182, 154.17); VSS 2.8187% (19.7 mV) at
       ``sram_clock_buffer_6`` (176.094, 48.06); both under 3%
   * - electrical
     - every item passes: worst slew 298.9 ps at SS (``g_bank[4].u_bank/_694_/A``, limit 320 ps),
       worst load 14.7 fF against 23.0 fF
   * - power
     - 74.69 mW on the workload at TT: 48.82 mW in the SRAMs, 11.82 mW in the clock network (run 16:
       76.1 and 13.2 mW)
   * - clocks
     - port skew 15.3 ps for clk and 8.4 ps for aclk at SS
   * - goals
     - 4 of 4: hit interval 1.0, latency 22, 16 lanes, die area 48,295 um2
   * - every other check
     - pass (DRC, LVS, equivalence, gatesim, crossings, routing, macros, grid and the rest)

The grid's change closed the drop on VDD: the worst pin moved from the tags' clock buffer north of
the keep-out to the SRAM clock buffers, on both rails (maps below). The slew step and the repair's
margins closed ``electrical``.

.. image:: r18_ir_vdd.png
   :alt: static drop on VDD, run 18

Static drop on VDD, run 18 (``python3 scripts/ir_map.py ir/VDD.voltage.csv 0.7``): white is no drop,
black 5% of the supply, grey squares hold no pin (the SRAMs and the keep-out).

.. image:: r18_ir_vss.png
   :alt: static drop on VSS, run 18

Static drop on VSS, drawn the same way. The VSS straps that face each other now stand at 136.1 and
141.9 um, west of the keep-out's column, and the map is warmest there.

.. image:: r18_grt_congestion.png
   :alt: global routing congestion, run 18

Congestion at global routing, run 18 (overflow 0).

Hold at FF
~~~~~~~~~~

The port's budget launches ``scan_in[11]`` at the clock's mean (185.7 ps at FF on this stage's
extraction), and the capture register's gated leaf arrives at 210.1 ps, behind the ICG of stage 8
and two leaf delay buffers at LVT that the leaf balancing added for the slow corner. With the 8 ps
hold uncertainty the path misses by 0.7 ps on the ECO's extraction and by 2.84 ps in the sign-off.
The ECO takes no new buffer on the routed database, so it had no step for such a path.

Clock trees
~~~~~~~~~~~

.. list-table:: ``check_clocks`` at SS on the extracted views, late arrival, no derates
   :header-rows: 1

   * - clock
     - insertion
     - skew
     - latest sink
   * - clk
     - 278.5 to 309.7 ps, over the 300 ps budget (run 17: 281.7 to 309.8)
     - 31.2 ps
     - bank 0's SRAM clock pin
   * - aclk
     - 282.0 to 299.2 ps, within the budget (run 17: 290.1 to 307.0)
     - 17.2 ps
     - ``u_axi_config/g_light[5].depth_a_q[28]``

The registers' own insertion fell (the ECO's report: clk 271.3 to 299.3 ps after the trim), and the
trees gave back 241 leaf delay buffers and 1.4 mW of clock power against run 16. Bank 0's SRAM clock
pin stays 10 ps after the latest register: its nearest leaf buffer stands 33.9 um away, the buffer
on that tap is already SLVT, and every cell above it is SLVT, so the trim has nothing left to move.

Own checks
~~~~~~~~~~

``power_sources`` passed, ``check_layout`` passed (utilization 46.15% placed and 48.25% final, SLVT
9.68% of 133,398 cells, keep-out, layers and pin sides), ``check_clocks`` is open on clk's insertion
(above), ``scan_shift`` passed (16 chains, the longest 604 flops, 668 bits through each).

``views`` built the derivative's hand-off views under the cell name ``malbork_csf_x16`` in 1,148 s,
and ``check_views`` passed every item in 494 s: 16 files, the cell name in the LEF, Liberty, netlist,
SPEF and GDS, one netlist module and none named as in release 1.0's views, 208 GDS cells of which
187 are named as in release 1.0's views and equal to them, 580 pins alike in LEF, Liberty and
netlist and on their edges, both SDC modes on a wrapper at every corner, and the Liberty figures
against flat timing at SS, TT and FF: setup (900 figures) and hold (896) within 0.00 ps, clock to
output (222) within 0.20 ps (``fill_req_tile[9]`` fall at SS). Each corner's Liberty is written in
a session of its own with that corner's cells alone.

.. image:: r18_final_units.png
   :alt: the derivative's final database with the units coloured, run 18

The final database with the units coloured, the fillers and decaps drawn and the SRAMs outlined
(``make unit_map LANES=16 UNIT_MAP_STAGE=final UNIT_MAP_TITLE="malbork_csf_x16, run 18, final.odb"``
on run 18's build). The SRAM pin registers' central 90% spans x = -29.1 to +64.5 um from the die's
centre: the placement still draws them toward the middle band.


Second pass: the ECO's port hold step
-------------------------------------

The hold miss was answered in the ECO stage, for 16 lanes only (commits "ECO at 16 lanes: a hold
miss from an input port is mended by taking the capture leaf's clock cells faster" and "ECO at 16
lanes, port hold step: endpoints under the 2 ps hold floor, the capture register's faster twin as a
last candidate", fa9366a and 7eb9a69; specification, section Clock trees). A copy of run 18's build
folder then ran ``make signoff LANES=16 THREADS=12 RECORD=1`` again at 7eb9a69, in a clone of its
own, so that only the ECO and the stages after it reran; the first pass's folder was left as it was.
The first try of the step (fa9366a, stopping at 0 ps) was stopped after its ECO, since it left the
endpoint at +0.4 ps on the ECO's extraction, which the sign-off had read 2.1 ps worse in the first
pass.

The ECO's log of the step::

    eco: hold -0.7 to 0.4 ps at u_front_end/u_project/s8_depth[0][36]$_SDFF_PP0_/SI, clk_leaf_delay_7152711 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
    eco: hold 0.4 to 1.2 ps at u_front_end/u_project/s8_depth[0][36]$_SDFF_PP0_/SI, clk_leaf_delay_2832279 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
    eco: hold at u_front_end/u_project/s8_depth[0][36]$_SDFF_PP0_/SI, u_front_end/u_project/s8_depth\[0\]\[36\]$_SDFF_PP0_ kept at SDFHx1_ASAP7_75t_R (end -1.4 ps, hold -1.4 ps, setup 3.5 ps)
    eco: 2 cells taken faster for hold from input ports

The LVT twin of the register needs more hold time than its RVT cell, so that move was taken back.
The flow step passed in 651 s, and the ECO's own report gave fast hold +0.7 ps and every other
figure as in the first pass.

.. list-table:: ``signoff run signoff/malbork_csf_x16.toml``, second pass
   :header-rows: 1

   * - check
     - result
   * - slack, func and shift
     - setup +4.0 / +118.1 / +171.2 ps at SS / TT / FF in func, over +2.20 ns in shift; hold +10.2 /
       +6.3 / +0.75 ps at SS / TT / FF in both modes, the worst at FF now a bank's write data into its
       SRAM (``g_bank[1].u_bank/wdata_q[53]`` to ``wd_in[53]``); every item passes
   * - ir, electrical
     - every item passes with the first pass's figures; each check failed only on its stale row in
       ``signoff/pending`` (the clone was at 7eb9a69, before the rows were removed)
   * - verdict
     - SIGNOFF FAIL, 26 passed; failed: ir and electrical, on those rows alone

With the rows removed (commit 8302373, which changed only ``signoff/pending``), ``signoff run
signoff/malbork_csf_x16.toml`` on the second pass's build, into a folder of its own, gave **SIGNOFF
PASS**, 29 passed (the record item among them, against the second pass's ``runs/signoff.csv``); not
applicable: frozen, antenna, rebuilt, levels, faults. It is the derivative's first sign-off pass. It
is not a sign-off of the derivative in the project's sense, which needs one ``make signoff`` from an
empty build folder with every own step passing: this database comes from a copy of the first pass's
routed database, and ``check_clocks`` is still open on clk's insertion (278.5 to 309.7 ps, the same
tree). Of the second pass's own steps, ``power_sources``, ``check_layout`` (SLVT 9.68%, 48.25%
final) and ``scan_shift`` passed and ``check_clocks`` is open as above. ``views`` (1,294 s) and ``check_views``
(513 s) passed with the first pass's figures: setup and hold within 0.00 ps and clock-to-output
within 0.20 ps of flat timing at every corner, and the names as before. The second pass's
``make signoff`` itself ended with 7 steps passed, ``check_clocks`` open and ``signoff`` failed on
the stale rows, before the rerun above.
