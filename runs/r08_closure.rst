Run 08: timing met through global routing's estimate, first routed database
=============================================================================

Run 08 is the first full run from synthesis on the RTL in which the clock gates read their own copy
of the stall register (commit "Clock gates read their own copy of the stall register"), with the
flow of commit "Flow: setup repair after the tree at SS alone, more placement repair, routed
database kept". It was built stage by stage with ``make`` in a folder of its own, at 3 threads up
to the hold repair after the tree and at 12 threads from global routing on.

.. image:: r08_place_layout.png

Synthesis: 113,112 cells (ORFS ``synth_stat.txt``), 246 s. Floorplan from 46% starting
utilization::

    floorplan: core 232.578 x 185.220 um (686 rows, 4307 sites), 43078.1 um2 for 43047.3 um2 at 46%
    floorplan: die 236.925 x 189.540 um, ratio 1.2500
    floorplan: utilization 45.80% with taps and scan flops

Placement repair, ten passes at a 20 ps margin (``resize.log``)::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   | ...
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -340.852 | ...
        final |       1 |    5008 |      223 |      0 |    74 |    +0.1% |   -0.786 | ...

Placed timing (``reports/place_summary.txt``, SS, estimated wires, ideal clocks)::

    wns crossbar    269.2 ps
    wns tags         16.5 ps
    wns clk          -1.2 ps
    wns aclk         45.9 ps
    wns all          -1.2 ps
    tns all          -1.2 ps
    slvt share 3.9% of 115093 cells
    utilization 46.37% of 43078.1 um2

.. list-table:: Run 08 by stage, worst slack in ps, SS setup / FF hold
   :header-rows: 1

   * - stage
     - crossbar
     - tags
     - clk
     - aclk
   * - placed and repaired (report stage)
     - +269.2
     - +16.5
     - -1.2
     - +45.9
   * - clock tree built (``cts.log``)
     - +215.6 / +22.6
     - -77.1 / -20.3
     - -77.7 / -44.3
     - +1.0 / -20.4
   * - setup repair at SS alone (``cts_setup.log``)
     - +204.4
     - +4.9
     - +1.1
     - +12.7
   * - hold repair at both corners (``cts_hold.log``)
     - +204.4 / +23.0
     - +4.9 / +12.0
     - +1.1 / +11.9
     - +12.8 / +12.6
   * - global routing (``grt.log``)
     - +209.4 / +24.8
     - -27.5 / +9.0
     - -44.7 / +6.1
     - -7.5 / +11.1

The clock gates' own stall register took the gate enables off the worst list: after the tree the
worst clk path was -77.7 ps (a reciprocal correction word), against -325.6 ps at the gate enables
in run 07. The setup repair at SS alone took 989 s (284 buffers, 4,841 cells resized, 4,659 of them
to a faster threshold) and the hold repair 476 s (4,562 hold buffers). SLVT: 7.8% of 115,773 cells
after the setup repair, 7.5% of 120,335 after the hold repair.

Clock tree after the repairs (``cts_hold.log``, wires on M5's values)::

    repaired: clk  slow insertion  282.3 to  336.8 ps, mean  304.3 ps, skew  54.5 ps, 8041 registers
    repaired: clk  fast insertion  173.9 to  218.6 ps, mean  187.7 ps, skew  44.7 ps, 8041 registers
    repaired: aclk slow insertion  302.8 to  316.3 ps, mean  311.9 ps, skew  13.4 ps, 786 registers
    repaired: aclk fast insertion  165.5 to  175.8 ps, mean  172.2 ps, skew  10.3 ps, 786 registers

``scripts/check_clocks.tcl`` on ``cts.odb`` (the platform's clock wire estimate, derates removed)::

    PASS tree_clk: 8049 sinks (8 SRAM) on 524 leaf nets, widest 27 (at most 64)
    FAIL insertion_clk: 325.0 to 434.0 ps at SS, placement estimate (under 300.0)
    FAIL skew_clk: 109.0 ps at SS, from u_tile_tags/tag_key[0][104]$_DFFE_PP_/CLK to u_compare_reduce/s20_tag[7]$_DFF_P_/CLK (under 40.0)
    PASS tree_aclk: 786 sinks (0 SRAM) on 46 leaf nets, widest 21 (at most 64)
    FAIL insertion_aclk: 305.4 to 326.5 ps at SS, placement estimate (under 300.0)
    PASS skew_aclk: 21.0 ps at SS

Global routing: overflow 0, 17.64% of the resources, 848,312 um of wire, 148 s.

.. image:: r08_grt_congestion.png

Congestion of the centre window after global routing, the crossbar's cell outline in black and the
keep-out in blue.

Detailed routing at 12 threads converged to no violation in eight passes (``drt.log``)::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 19763.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 2673.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 1821.
    [INFO DRT-0195] Start 3rd optimization iteration.
    [INFO DRT-0199]   Number of violations = 85.
    [INFO DRT-0195] Start 4th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 4.
    ...
    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    drt: 0 nets with antenna violations
    drt: 0 violations
    wall 3784.41 s, peak memory 36700860 kB

Wire: 663,466 um (M2 154,342, M3 250,761, M4 174,469, M5 58,742, M6 23,892, M7 1,257; none on M1, M8
or M9), 1,175,699 vias. Pin access took 6.5 minutes and the eight passes 55 minutes.

Final stage (fill and decap, extraction with the kit's rules read at both corners, ``final_summary.txt``)::

    slow crossbar  setup wns    229.7 tns        0.0 ps  hold wns     67.5 tns        0.0 ps
    slow tags      setup wns    -23.9 tns     -405.2 ps  hold wns     40.8 tns        0.0 ps
    slow clk       setup wns    -25.9 tns     -517.1 ps  hold wns     19.3 tns        0.0 ps
    slow aclk      setup wns     21.4 tns        0.0 ps  hold wns      4.4 tns        0.0 ps
    fast crossbar  setup wns    563.7 tns        0.0 ps  hold wns     23.1 tns        0.0 ps
    fast tags      setup wns    374.4 tns        0.0 ps  hold wns      5.8 tns        0.0 ps
    fast clk       setup wns    195.2 tns        0.0 ps  hold wns      2.8 tns        0.0 ps
    fast aclk      setup wns    322.3 tns        0.0 ps  hold wns      1.7 tns        0.0 ps
    slow clk  insertion  249.8 to  308.0 ps, mean  273.9 ps, skew  58.3 ps
    fast clk  insertion  155.8 to  201.3 ps, mean  171.3 ps, skew  45.4 ps
    slow aclk insertion  293.9 to  308.2 ps, mean  303.8 ps, skew  14.3 ps
    fast aclk insertion  160.9 to  172.7 ps, mean  168.6 ps, skew  11.8 ps
    slvt share 7.5% of 120335 cells

Worst setup paths at SS after extraction: tags, ``u_tile_tags/stall_q`` to
``g_bank[1].u_bank/addr_q[7]`` (-23.9 ps, the bank address choice behind the registered stall);
clk, ``u_front_end/u_reciprocal_z/s4_reciprocal[21]`` to
``u_front_end/u_project/s5_b_carry_save[0][222]`` (-25.9 ps, a stage-5 product). The final stage took
364 s and the GDS stream 31 s.

Whole sign-off before the ECO
-----------------------------

``make signoff THREADS=10 RECORD=1`` on this layout ran the reset check, the flow (up to date), the
whole ``signoff run`` (2,210 s at 10 cores) and the project's own checks. The sign-off's verdict::

    SIGNOFF FAIL malbork_csf (not signed off): 22 passed; failed: structure, crossings, ir, drc,
    slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its failing items::

    fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
    fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": req_data[100], ...
    fail other/rst_n: aresetn: matches no crossing that an earlier entry has not taken
    fail drop/VDD: 52.16 % (at most 3), 365 mV at g_bank[5].u_bank/u_sram/u_macro (74.678, 23.328)
    fail drop/VSS: 52.381 % (at most 3), 367 mV at g_bank[5].u_bank/u_sram/u_macro (74.678, 22.944)
    fail rule/M7.W.2: 35 of 'Max. horizontal width of M7 : 640nm' at (158.76, 145.46) ...
    fail rule/V6.S.1-2-3: 610 of 'Min. spacing between V6 : 45nm' at (158.95, 147.77) ...
    fail setup/func/SS: -0.025935 ns (at least 0), u_front_end/u_reciprocal_z/s4_reciprocal[21]$_DFF_P_/QN
         to u_front_end/u_project/s5_b_carry_save[0][222]$_DFF_P_/D; 146 of 18244 endpoints miss
    fail hold/shift/SS: -0.021889 ns (at least 0), aresetn to u_axi_reset/sync_first$_DFF_P_/D; 2 of 18242 endpoints miss
    fail hold/shift/TT: -0.018442 ns ...
    fail hold/shift/FF: -0.015707 ns ...
    fail slew/func/SS: 8 pins over; worst u_crossbar/_11875_/A 0.346 ns (at most 0.32)
    fail slew/shift/SS: 8 pins over; worst u_crossbar/_11875_/A 0.346 ns (at most 0.32)

Passed: lock, design, bench, coverage (100% of 983 lines, 99.4% of 336 branches), mutants (27 of 30,
18 of 20), gatesim (22 of 22 items), size (113,104 cells), equiv, rtl, placement, macros, grid,
routing, lvs, power (68.1 mW on the workload, 48.8 mW of it in the SRAMs), corners, parasitics,
clocks, sdc, constrained, exceptions, goals. The structure and crossings items were configuration:
the reserved request bits and the constant response bits are now listed with their reasons, and
the crossing entry for the scan shift mode, which the command does not search, is removed.

The project's own checks in the same run: ``check_layout`` passed every item but ``setup_tags``
(-23.9 ps at SS, the same path as above)::

    PASS utilization_start: 46.30% in place.odb (46 +- 1)
    PASS utilization_end: 47.84% in final.odb, fillers and decaps left out
    PASS slvt_share: 7.49% (9009 of 120335 standard cells, taps, fillers and decaps left out; at most 32%)
    PASS keepout_cells: 0 instances in the keep-out
    PASS keepout_routing: 0 shapes on M1-M4 in the 14 um square
    PASS signal_layers: 121301 routed nets, 2063407 shapes, highest M7
    PASS supply_layers: wires on M1 M2 M9 beside via stacks
    PASS pin_sides: 580 pins
    PASS setup_crossbar: worst slack 229.7 ps at SS (malbork_csf_SS.spef)
    FAIL setup_tags: worst slack -23.9 ps at SS (malbork_csf_SS.spef)

``check_clocks`` on the extracted wires::

    PASS insertion_clk: 165.8 to 223.3 ps at SS, extracted (under 300.0)
    FAIL skew_clk: 57.5 ps at SS, from g_bank[5].u_bank/addr_q[5]$_DFF_P_/CLK to u_front_end/u_project/s8_depth[0][33]$_SDFF_PP0_/CLK (under 40.0)
    PASS insertion_aclk: 274.6 to 280.9 ps at SS, extracted (under 300.0)
    PASS skew_aclk: 6.3 ps at SS

``scan_shift`` passed on the final netlist (16 chains, longest 575 flops, 639 bits through each),
and ``views`` built the GDS, LEF, netlist, SPEF of SS, TT and FF, Liberty of each corner in a
session of its own, and the SDC of both modes (574 s). ``check_power_sources`` failed because the
committed feed points were those of run 07's grid; they were regenerated from run 08's.

The IR map of the run is not committed: the solver's voltage file gives each SRAM one node, on M1 at
its centre, at 0.335 V (south) and 0.555 V (north), and fill cells beside the north SRAMs' lower
edge at 0.606 V, while the die averages 0.683 V. Each SRAM has 55 stacks from its M4 supply
stripes to the one M9 strap of each supply above it (counted in final.odb). Why the drop collects
at the SRAMs is not settled yet.

Threshold-swap ECO, tried and taken out of the chain
----------------------------------------------------

``flow/scripts/eco.tcl`` repairs setup at SS on the extracted wires by threshold swaps alone
(``repair_timing -sequence vt_swap -match_cell_footprint``) on ``drt.odb``. Three findings, in
order:

- With ``global_route -start_incremental`` around the repair and the default moves, the repair
  stopped with ``[ERROR RSZ-0074] Failed to build tree from global routes``.
- Without the global routes loaded, the first swap crashed in the router's callback
  (``grt::GlobalRouter::addDirtyNet`` from ``odb::dbInst::swapMaster``, signal 11).
- With the routes loaded, the swaps took SS setup from -25.9 ps to +5.0 ps in 128 s (288 cells, four
  of them moved to another drive strength by the move and taken back to their own size in SLVT;
  SLVT 7.7%), and the final stage on the result read +5.4 ps (tags +6.6, clk +5.4) and +1.5 ps of
  hold at FF. But the swaps had removed the wires of every net on a swapped cell: 788 nets had no
  wires (``eco: 788 nets without wires after the swaps``), found by comparing the DEF before and
  after. Routing them again with ``detailed_route`` on the routed database began at::

      [INFO DRT-0195] Start 0th optimization iteration.
          Completing 30% with 1301461 violations.

  and was stopped. The four drivers of slew-failing pins that were RVT or LVT were swapped to SLVT
  without bringing their pins under the limit.

The final stage therefore reads ``drt.odb`` again, and the sign-off below is on the routed design
without the ECO. The stage stays as ``make eco``.

Whole sign-off on the final configuration
-----------------------------------------

``make signoff THREADS=12 RECORD=1`` on the routed design without the ECO, with the sign-off
configuration of commit "Sign-off configuration after run 08's first whole run", ran the whole
``signoff run`` in 1,732 s (also writing ``runs/signoff.csv``, 19 figures). Its verdict::

    SIGNOFF FAIL malbork_csf (not signed off): 24 passed; failed: slack; open: ir, drc, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Structure and crossings now pass. The failing items and figures are those of the first whole run
above (setup -25.9 ps, shift hold -21.9 ps, slew 8 pins, DRC 645 markers, IR 52.4%). Slack counts as
failed rather than open because the row for setup at SS was added to ``signoff/pending`` after the
run had read it; every failing item now has its row there.

Figures of the run (``report.json``): setup slack func SS -25.9 ps, TT +129.5 ps, FF +195.2 ps; hold
func FF +2.7 ps, TT +12.3 ps; shift hold SS -21.9 ps; clock arrival at SS clk 273.9 ps, aclk 303.8 ps;
power 68.1 mW on the workload (SRAMs 48.8 mW, clock 6.2 mW, leakage 1.2 mW); 663,466 um of wire;
utilization 47.84%; 120,335 placed cells.

With that row in place, ``signoff run --only slack`` on the same build gave
``OPEN  slack        32 of 36 items passed, 653 s`` (verdict PARTIAL, as for any --only run).

The own checks of the same ``make signoff``: ``reset_x`` and ``power_sources`` passed (the feed
points regenerated from run 08's grid), ``check_layout`` and ``check_clocks`` were open with the
figures above and their rows in ``signoff/pending``, ``scan_shift`` passed on the final netlist, and
``views`` built the hand-off views (453 s). The script ended with ``signoff.sh: 5 passed, 2 open, 1 failed`` (failed: signoff).
