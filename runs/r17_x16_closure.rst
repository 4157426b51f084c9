Run 17: the derivative's closure pass, from a clean checkout
=============================================================

Run 17 is ``make signoff LANES=16 THREADS=12 RECORD=1`` on a fresh clone of main at commit
"Derivative closure: grid pairs turned to feed VDD and VSS every 40 um, placement repair with slew
and load margins, ECO clock trim up to 24 rounds" (bbb94f8), with an empty build folder. During
detailed routing the clone was moved forward to commit "Merge main into s8-views" (a615030), which
changed only the view scripts, their read-back, the landing step and documents. No input of a flow
stage differs between the two commits, so the flow's stages ran at bbb94f8's scripts and every step
after the flow at a615030's.

Three changes of the derivative's flow were in the run:

- the grid turns a pair that has one strap under a bump pad where that shortens the rows between fed
  straps of each net (specification, section Power grid). Four pairs turn, and the longest stretch
  without a fed strap falls from 50.4 to 40.5 um on VDD and from 50.5 to 40.4 um on VSS;
- the placement's first ``repair_design`` keeps 30% of the slew limit and 20% of the load limit in
  hand (``flow/scripts/place_regions.tcl``);
- the ECO's clock trim may take 24 rounds instead of 12.

Release 1.0 is unchanged by them. On a copy of run 12's build at bbb94f8, ``make final`` reran
synthesis, the grid and the ECO, whose inputs had changed, and wrote run 12's ``synth.v``,
``pdn.odb``, ``eco.odb`` and ``final.odb`` byte for byte, with no other stage rerun. The GDS differs
only in its time stamps (KLayout's ``LayoutDiff``: identical layouts, 211 cells).

The run's first pass gave **SIGNOFF FAIL**: the ``ir`` check stopped with an error, because the
committed feed points (``signoff/malbork_csf_x16.sources.toml``) were still run 16's and two of them
lay on straps that the turned pairs had given to the other net, and ``electrical`` failed on one pin
3.1 ps over the slew limit. Setup and hold passed at every corner in both modes, DRC, LVS, the goals
(die area 48,295 um2 among them) and the other checks passed. Of the own steps, ``power_sources``
failed for the same stale file and ``check_clocks`` failed the insertion budget by 9.8 ps. Both
causes of the sign-off's failures were fixed in commit "Derivative: feed points regenerated from the
turned grid; ECO takes the driver of any pin at 300 ps of slew or more to SLVT" (d6ef533), and the
same checkout was taken forward to it for a second ``make signoff``, which reran the ECO onward on
the same routed database.

The second pass did not finish. Its ``reset_x`` step passed and its ``flow`` step passed in 871 s,
rerunning the ECO and every stage after it: the ECO's new slew step swapped three drivers to SLVT,
and its figures were otherwise the first pass's (hold +0.3 ps at FF, SLVT 11.6%). The machine that
ran it was then shut down during the sign-off run, and the build folder went with it, so no sign-off,
own check or view of the second pass was read, and the run's database is gone. Before that, one
probe had run on the first pass's database: ``signoff run signoff/malbork_csf_x16.toml --only ir``
into a folder of its own, with the regenerated feed points:

.. list-table:: Static drop, first pass's database, regenerated feed points (limit 3% a rail)
   :header-rows: 1

   * - rail
     - worst drop
     - worst pin
     - verdict
   * - VDD
     - 3.0841%, 21.6 mV
     - ``clkbuf_5_28__f_clk_regs`` at (148.824, 147.150) um, north of the keep-out's column
     - fail
   * - VSS
     - 2.8509%, 20.0 mV
     - ``sram_clock_buffer_2``
     - pass

The maps of both rails were drawn from that probe (``scripts/ir_map.py``) but were lost with the
build folder before they were committed; the map of VDD showed the middle band flat but for the one
hot spot at the worst pin. Run 17's figures below are the first pass's.

Flow
----

.. list-table:: Stages of the first pass, wall time at 12 threads
   :header-rows: 1

   * - stage
     - time
     - note
   * - synthesis
     - 232 s
     - 124,776 cells, run 15's netlist
   * - floorplan, regions, scan, grid
     - 203 s
     - the grid 180 s; 19 M9 pairs, four of them turned
   * - placement, repair, stitch
     - 607 s
     - setup -19.7 ps at SS after the repair (run 16: -22.5 ps on the same measure)
   * - clock trees and their repair
     - 1,725 s
     - the tree 730 s, setup repair 617 s, hold repair 378 s
   * - global routing
     - 151 s
     - overflow 0
   * - detailed routing
     - 4,599 s
     - 41.4 GB peak of 47 GB; 23,608 violations after the first pass, 3,828 after the second, 0 at
       the end
   * - extraction and ECO
     - 449 s
     - 1,701 clock cells trimmed in 14 rounds; 4,004 threshold swaps, 19 taken back for hold
   * - final stage and GDS
     - 401 s
     - utilization 48.41% final

.. list-table:: Worst setup slack at SS by stage (ps); run 16 in brackets
   :header-rows: 1

   * - stage
     - tags
     - clk
     - aclk
     - crossbar
   * - placed and repaired (the trial of the same placement)
     - -3.3 (-19.2)
     - -20.8 (-27.6)
     - +49.2 (+21.5)
     - +245.0 (+193.6)
   * - after the tree
     - -66.2 (-92.1)
     - -140.6 (-140.6)
     - -30.5 (-57.8)
     - +196.0 (+153.0)
   * - after setup and hold repair
     - -16.4 (-18.9)
     - -22.7 (-27.8)
     - -21.7 (+25.3)
     - +198.8 (+156.0)
   * - global routing
     - -45.7 (-49.1)
     - -73.8 (-79.5)
     - -32.0 (+6.5)
     - +194.2 (+153.0)
   * - extracted, before the ECO
     - -108.5 (-92.3)
     - -40.8 (-46.5)
     - -24.7 (+31.9)
     - +201.6 (+128.4)
   * - after the ECO (its own extraction)
     - +8.8 (+8.8)
     - +8.3 (+8.5)
     - +45.6 (+58.7)
     - +204.5 (+130.6)

The margins gained 16 ps in the tags group and 7 ps in clk by the end of the repair, and the crossbar
43 ps throughout. The tags group still lost 92 ps between the repair and extraction. Its worst path
before the ECO runs from the pass sequencer's key register into the tag compare (``p_key[30]`` to
``stage_match[0][12]``, -108.5 ps): an INVx1 and a chain of BUFx2 and INVx1 cells, each with ten
loads on 18 to 19 fF, carry the key across the tags region (slews of 150 to 185 ps, 92 to 135 ps a
stage), and the key register's leaf arrived 65 ps after the compare register's. Placement's estimate
undercounts that broadcast's wire, and the tree's leaf balancing sets the skew. The aclk group's
worst path is the tags' stall register into the AXI read data (``stall_q`` to
``s_axi_rdata[8]``), at the end of a chain of twelve buffers that the margin's repair built for the
stall's fanout.

Clock trees
-----------

The tree is run 16's: the registers stand where run 16 placed them, so the tree builder, the SRAM
clock buffers (bank 0's SRAM again on a leaf 32.0 um from its nearest register) and the leaf
balancing (1,185 delay buffers, leaves 339.9 to 363.9 ps) repeat it exactly. The ECO's trim, allowed
24 rounds, changed 1,701 clock cells and stopped after round 13 with the window unreached, because no
clock cell above the latest sinks had a faster threshold left::

    eco: clock trim round 12, clk 281.7 to 311.0 ps, skew 29.3 ps
    eco: clock trim round 13, clk 281.7 to 309.8 ps, skew 28.1 ps
    eco: clock trim round 14, window 260.0 to 292.0 ps, 0 clock cells changed

``check_clocks`` on the extracted views then read clk 281.7 to 309.8 ps at SS (skew 28.1 ps) and aclk
290.1 to 307.0 ps (skew 16.9 ps); the latest clk sink is bank 0's SRAM clock pin. The registers alone
end at 299.8 ps (the final report). The register trim is therefore close to the budget, and the
SRAM clock buffers of the north-west pair, hung on a parent net 32 um away, set the late end.

Sign-off, first pass
--------------------

.. list-table:: ``signoff run signoff/malbork_csf_x16.toml`` at the first pass (SIGNOFF FAIL, 26 passed)
   :header-rows: 1

   * - check
     - result
   * - slack, func and shift
     - setup +8.3 / +126.8 / +183.6 ps at SS / TT / FF in func, over +2.18 ns in shift; hold +5.7 /
       +4.2 / +0.3 ps
   * - electrical
     - slew at SS, both modes: ``g_bank[5].u_bank/_413_/A`` at 323.1 ps (limit 320 ps); its net runs
       72 um from bank 5's address register ``addr_q[0]`` (at x = 139 um) to the inverter beside the
       SRAM's pins (x = 67 um), 18.8 fF, driven by the register's SDFHx1
   * - ir
     - error: ``power.sources: ['M9', 88.146, 18.28] lies on no wire of VDD`` (and one VSS point)
   * - goals
     - 4 of 4: hit interval 1.0, latency 22, 16 lanes, die area 48,295 um2 (at most 48,295)
   * - power
     - 76.1 mW on the workload at TT
   * - every other check
     - pass (DRC, LVS, equivalence, gatesim 22 of 22, crossings, clocks with port skew 11.3 ps,
       routing, macros, grid and the rest)

The fixes of d6ef533: the feed points were regenerated from run 17's grid (``make
check_power_sources`` writes them), and at 16 lanes the ECO now takes the driver of every input pin
at 300 ps of slew or more at SS to its SLVT twin within the hold guard, ahead of the setup rounds. On
run 17's routed database that swapped three drivers of the five pins at 300 ps or more, and no pin
stayed at 300 ps on the ECO's own extraction. Release 1.0 takes the script's old path, since the
step is for 16 lanes only; its routed database had three pins at 300 ps or more before its ECO
(321.6 ps the worst) and none over the limit at its sign-off, so the step is kept from it rather
than change its database.


Placement trials
----------------

Three changes were judged on the derivative's placement before the run, each from the scan stage's
database of a copy of run 16's build, with placement, the setup repair of ``resize.tcl`` and the
placed report (``report.tcl``). Figures are the worst setup slack at SS in each group after the
repair.

.. list-table:: Placed slack at SS after the setup repair (ps)
   :header-rows: 1

   * - placement
     - tags
     - clk
     - aclk
     - crossbar
     - TNS (ns)
   * - run 16
     - -19.2
     - -27.6
     - +21.5
     - +193.6
     - -1.51
   * - bank strips, repair margins
     - -22.6
     - -44.4
     - -16.3
     - +174.5
     - -2.53
   * - bank strips alone
     - -19.2
     - -62.6
     - -3.4
     - +115.1
     - -2.34
   * - repair margins alone (taken; run 17 repeats it exactly)
     - -3.3
     - -20.8
     - +49.2
     - +245.0
     - -0.26

The bank strips put each bank's cells in a strip of the channel beside its SRAM's pins, 45% full,
to keep the pin registers by their SRAM (run 16 drew bank 0's 32 um toward the tags). As a region
with a group, the global placer rejected them (a negative target density, then GPL-0305), so the
trial spread the banks' cells over their strips after global placement, and the legalizer kept all
but a few within 5.1 um. The worst tags paths then ran from the tags' stall register through 22
levels into the address registers of the south-west banks (``u_tile_tags/stall_q`` to
``g_bank[5].u_bank/addr_q[4]``, -22.6 ps): the stall selects every bank's next address, and the
placer draws the address registers toward it. The strips were not taken.

The repair margins make the placement's ``repair_design`` keep 30% of the slew limit and 20% of the
load limit in hand. It inserted 879 buffers on 409 nets and resized 351 cells, against 281 buffers
and 58 cells in run 16, and the long nets it buffered were the ones that the setup repair had
struggled with.
