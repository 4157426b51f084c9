Run 26: the ECO's hold step on run 25's routed database
=======================================================

Run 26 is ``make signoff LANES=16 THREADS=8 RECORD=1`` in a fresh clone of main at commit "ECO hold
step: the launching register's clock cells at their slower twin as well (run 26's first pass left a
scan path and bank 0's wd_in[29] at -0.7 ps at FF, with the capture side's cells used up)"
(4a2df59), on a copy of run 25's build folder without its sign-off, views and logs of the steps.
The stage stamps kept every database of run 25 up to ``drt.odb``, and the flow reran from the ECO
(extraction, ECO, final stage, GDS: 509 s). It is not a clean run.

Its first pass, at commit 4baba6b (the hold step on every endpoint under the floor, data cells
slower first, the SRAM's clock pin as a capture pin, 48 steps), was stopped in the sign-off step
once its ECO had reported fast hold at -0.7 ps, and the second pass added the launching register's
clock cells.

Result
------

**SIGNOFF FAIL** on one item: hold at FF, -0.79 ps, in both modes (``scan_in[4]`` to
``u_front_end/u_project/s6_b_product[0][138]/SI``; 2 of 19,249 endpoints under 0, by 1.4 ps in
all). Every other check of the command passed (27). Setup at SS is +7.9 ps (``fill_valid`` to
``u_tile_tags/list_key[0][19]``), 0.3 ps under the ECO's +8 ps target and 0.3 ps under run 25's.
``check_clocks`` passes: clk 261.6 to 291.9 ps at SS, skew 30.3 ps (the earliest sink now bank 1's
SRAM clock pin, whose buffer the step took to SLVT; run 25: 264.4 to 291.9 ps, 27.6 ps); aclk 279.8
to 295.1 ps, skew 15.3 ps. ``check_layout``, ``scan_shift``, ``views`` and ``check_views`` pass as
well (8 of 9 steps; the views within 0.00 ps of flat timing for setup and hold and 0.23 ps for clock
to output, at SS, TT and FF in both modes). Power and static drop
equal run 25's to 0.01 mW and 0.0001%: 69.99 mW, clock network 7.21 mW, VDD 2.7096%, VSS 2.5187%.

.. list-table:: The ECO's hold step, run 25 against run 26 (the ECO's own extraction, FF)
   :header-rows: 1

   * - figure
     - run 25 (port paths, capture side, 12 steps)
     - run 26 (every endpoint, both sides, 48 steps)
   * - moves kept
     - 9
     - 27: 13 input buffers ``BUFx2`` of ``fill_data`` from LVT to RVT; 5 leaf buffers above
       launching registers (bank 0's and bank 1's write data, the scan path into ``p_key[69]``) from LVT
       to RVT; the SRAM clock buffers of banks 0 and 1 from LVT to SLVT; 5 capture-side clock cells from LVT
       to SLVT; one capture register (``fill_q_data[192]``) from RVT to LVT and then SLVT
   * - fast hold, the ECO's reading
     - -6.3 ps before, -3.6 ps after
     - -6.3 ps before, -0.7 ps after
   * - hold at FF, sign-off
     - -4.1 ps, 10 endpoints, 15.3 ps in all
     - -0.79 ps, 2 endpoints, 1.4 ps in all
   * - setup at SS, sign-off
     - +8.2 ps
     - +7.9 ps
   * - cells the ECO changed (``make eco_groups``)
     - 109 clock, 2,650 data
     - 117 clock, 2,661 data (tags 247, clk 2,325, aclk 8 on paths under +8 ps)

The miss left
-------------

The worst path at FF starts at the port ``scan_in[4]``, whose budget launches at the clock's mean
arrival (``s6_b_product[0][102]``'s clock pin, 181.5 ps at FF), and passes one input buffer
``scan_in_4_input`` (``BUFx2``, RVT) straight to the scan input of ``s6_b_product[0][138]``, whose
clock comes 33 ps later (214.9 ps) from another leaf of the same clock gate. Its data cell is already
at RVT, and every clock cell above the register (the leaf buffer and its delay buffer after the
step, the gate's upper buffers, the gate, the trunk) is at SLVT, so no move of the step is left for
it. A hold buffer there needs a routing ECO, which the flow does not have.

Where the margin went
---------------------

Hold at FF of the three endpoints that the step worked hardest, read in OpenROAD with both corners
loaded (the flow's SDC; the placement estimate on run 25's ``cts.odb`` as the tree step's hold repair
left it, global routing's estimate on its ``grt.odb``, and the extraction on ``drt.odb`` before the
ECO), against the ECO's own readings:

.. list-table:: Hold at FF (ps), run 25's databases
   :header-rows: 1

   * - endpoint
     - placement estimate
     - global routing
     - extracted, before the ECO
     - the ECO, before its hold step
   * - ``s6_b_product[0][138]/SI`` (from ``scan_in[4]``)
     - +14.6
     - +18.6
     - -6.3
     - -4.7
   * - bank 0's SRAM ``wd_in[29]``
     - +12.5
     - -0.7
     - -3.6
     - -3.0
   * - ``fill_q_data[187]/D`` (from ``fill_data[187]``)
     - +19.3
     - +7.8
     - -6.3
     - -3.6

All three lose 16 to 26 ps between the tree step's estimate, where the hold repair left its 12 ps
margin, and the extracted wires, and the ECO's trim gives back 0.6 to 2.7 ps before its hold step.
Each path read stage by stage at FF, as the change of hold slack from the estimate to the extraction
that each part brings (ps; a negative figure is a part that comes out faster at the launch side or
slower at the capture side):

.. list-table:: Where each path's hold changed between the estimate and the extraction, FF
   :header-rows: 1

   * - part of the path
     - ``scan_in[4]`` to ``s6_b_product[0][138]``
     - bank 0's ``wdata_q[29]`` to its SRAM
     - ``fill_data[187]`` to ``fill_q_data[187]``
   * - launch: the port budget's reference register (``tag_key[0][282]``) or the launching register,
       7.7 to 7.8 ps earlier
     - -7.8
     - -7.7
     - -7.8
   * - data path from the launch to the pin, faster
     - -9.6
     - -14.3
     - -10.2
   * - capture clock
     - -1.3 (later)
     - +6.1 (earlier)
     - -7.0 (later: its leaf net 16 ps slower)
   * - library hold time and pessimism removal
     - -2.2
     - -0.2
     - -0.6
   * - hold slack
     - -20.9
     - -16.1
     - -25.6

The register tree's upper levels, which carry the three-track rule, come out 6 to 8 ps faster at FF
than the estimate, which reads them at the default width (run 24's record), so every launch on that
tree, the port budgets' reference included, moves earlier. The data paths come out 10 to 14 ps
faster than the estimate of their wires, which uses the platform's one signal resistance and
capacitance for every layer. Global routing's estimate already reads two of the three under or near
the margin. A hold repair at global routing, a hold margin in the tree step that covers about 26 ps,
or the rule's resistance and capacitance in the tree step's estimate would each see them; none was
tried.

Release 1.0 at these scripts
----------------------------

The hold step and its procedures act only at 16 lanes. ``flow/scripts/eco.tcl`` at 4a2df59, run with
``LANES=8`` on a copy of run 20's ``drt.odb`` and ``eco_routed.spef`` (release 1.0's rebuilt
database) at 12 threads, gave run 20's ``eco.odb`` byte for byte (MD5 79bc59cf...), the same swap
list and the same report line by line (939 cells to SLVT). Detailed routing's thread count
(``DRT_THREADS``) is pinned at 8 only for the derivative; at 8 lanes it stays ``THREADS``, as
``make -n drt THREADS=12`` shows.

The final database
------------------

.. image:: r26_final_units.png
   :alt: the derivative's final database with the units coloured, run 26

``make unit_map LANES=16 UNIT_MAP_STAGE=final UNIT_MAP_TITLE="malbork_csf_x16, run 26, final.odb"``
on run 26's build: the units, fillers and decaps, the SRAMs, the keep-out and both regions. The
picture's count of cells that the ECO changed, 2,778, is the 2,647 taken to SLVT, the 105 clock cells
of the trim and the 26 cells of the hold step's 27 moves (one register moved twice).

What stays open
---------------

- Hold at FF, -0.79 ps at ``scan_in[4]``: not closed. Next: repair hold at global routing, or
  widen the tree step's hold margin to cover the 16 to 26 ps read above, or give its estimate the
  rule's resistance and capacitance on the upper clock nets; each needs a clean run to judge.
- Setup at SS +7.9 ps, under the ECO's +8 ps target by 0.3 ps.
- The tags group at global routing, -21.8 ps (run 25).
