Run 10: power grid from the bump array, threshold-swap ECO, make signoff from a clean checkout
================================================================================================

Run 10 is ``make signoff THREADS=12 RECORD=1`` on a fresh clone of main in a folder of its own, with
an empty home directory, at commit "ECO: take back the swaps of paths that fall under the hold
floor; grid documents". Two changes went into it after run 08, each tried first on run 08's routed
database: a power grid placed from the bump array, and a timing ECO that swaps thresholds on the
routed database without rerouting. It also carries the flow fixes for run 08's misses (one-column
SRAM stacks, four buffers before each reset synchronizer, a 15 ps slew margin after hold repair and
a 30 ps setup margin after the tree).

That first pass ran every stage and every check and gave SIGNOFF FAIL, because the ECO stage had
written its database after its own extraction, which rewrites the routed wires (see below). The fix
(commit "ECO: extraction in a session of its own; pending list after run 10's first pass") was
pulled into the same checkout and ``make signoff`` was run again; make's content stamps redid only
the ECO stage and what follows it. That second pass gave SIGNOFF OPEN, with static IR drop the only
open item, and is the source of every run 10 figure below unless a line says otherwise.

Static drop at the SRAMs
------------------------

Run 08's sign-off gave 52.2% on VDD and 52.4% on VSS at the four south SRAMs. The solver's own
files (``ir/VDD.current.csv``) show where the current went. The largest currents, 17.4 mA each, ran
up four M9 straps just below the north SRAMs, one strap over each SRAM column, and together they
carried the current of all eight SRAMs (6.1 mW each on the workload, 48.8 mW in all)::

    M9,71.5400,143.9100,M9,71.5400,144.9510,1.743e-02
    M9,42.4680,143.9100,M9,42.4680,144.9510,1.743e-02

The same solver run by hand with the current of one south SRAM alone (8.7 mA) dropped 295 mV.
All of it crossed one 101 um segment of the strap above that SRAM::

    M9,72.0250,44.0640,M9,72.0250,145.4640,8.716e-03

No bump fed the straps over the SRAMs: the feed points stood on the nearest strap to each bump,
and with straps every 14.5 um and bumps every 40 um only six of the sixteen VDD straps had one,
none over an SRAM. The solver joins an SRAM's stacks to the rest of the strap only at the next
SRAM row, so each SRAM's current ran the length of the core along one strap. The grid has no M8
to spread it sideways, since the rule deck keeps a long M8 shape 1 um from any other M8 shape
(M8.S.8), closer than the rail stacks under every strap stand.

The grid was redrawn from the bump array. Bumps stand on a 40 um grid centred on the die, with a
column on its centre line, so every SRAM lies under a bump column (38.5, 78.5, 158.5 and 198.5
um). Each bump has a 16 um pad that lands on every strap of its rail under it. Each SRAM gets a
strap pair over its supply pins under that pad, each channel between SRAMs a pair over its middle,
and the other gaps pairs spread evenly. The redrawn grid on run 08's routed database (the straps
and stacks redrawn over the routed cells, which is good for the drop only) with sign-off's
resistances and run 08's instance power:

.. list-table:: Static drop, run 08's layout and workload power
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - at the SRAMs
     - worst place
   * - run 08 (sign-off)
     - 52.16%
     - 52.38%
     - 52%
     - south SRAMs
   * - redrawn (solver by hand)
     - 3.54%
     - 3.04%
     - 2.2%
     - cells in the channels between SRAMs

.. image:: r10_ir_vdd_run08.png

.. image:: r10_ir_vdd.png

.. image:: r10_ir_vss.png

The pictures (``scripts/ir_map.py`` on the solver's voltage files, worst drop in each 2 um square,
black at 5%) show VDD in run 08's sign-off, then VDD and VSS in run 10's; run 10's sign-off gave the
same worst points as the trial (3.53% and 3.05%, below). The channels between the SRAMs lie
between bump columns, so their straps are fed only through the rows above and below the SRAM rows;
a clock buffer at the east side of the west channel, 6.7 um of rail from its strap, was the worst
pin (3.54%). The west edge is fed through one VDD strap under its bump, the east edge through two.
Both are left for the next grid change. Two other plans were solved the same way and set aside:
pairs every 10 um on the bump columns (4.63% and 5.85%, the channels' rows reaching fewer straps),
and four straps across each channel (3.49% on VDD; on VSS the solver gave 50%, with one channel
strap left without stacks).

Threshold-swap ECO
------------------

Run 08's ECO stage swapped thresholds through ``repair_timing``, which needs the global router's
incremental mode; ending that mode took the wires off the 788 nets of the swapped cells. The stage
now swaps each cell with ``replace_cell``, checks that the SLVT cell has the same size and pin
shapes, and counts the nets with wires before and after. The version in run 10 still turns the
router's incremental mode on (and never ends it), from run 08's segmentation fault in the router's
callback; a trial without it on run 08's database made exactly the same 3,091 swaps, so the call
is not needed. The first version of the stage read path objects after a swap, which stopped it
with a segmentation fault, and compared slacks in seconds where the constraints give ps.

Its second trial on run 08's routed database held each cell to 12 ps of hold at both corners, but
swaps along one path added up and FF hold fell from +2.8 to -1.1 ps, so the stage stopped as it
should. Each round now takes back the swapped cells of every hold path under 2 ps. The third trial
(``eco.log``)::

    eco: round 1, 366 endpoints under 8.0 ps (worst -25.9 ps), 3105 cells swapped, 25 taken back for hold, 55 held
    eco: round 2, 1 endpoints under 8.0 ps (worst 4.8 ps), 11 cells swapped, 0 taken back for hold, 55 held
    eco: round 3, no setup endpoint under 8.0 ps
    eco: slow hold 7.4 ps before, 7.4 ps after
    eco: fast hold 2.8 ps before, 2.1 ps after
    eco: 3091 cells swapped to SLVT; nets with wires 121301 before, 121301 after
    eco: slvt share 10.1% of 120335 cells

The final stage and the GDS were then built from that database, and ``signoff run --only
slack,electrical`` judged it: setup passed in both modes at every corner (worst +8.5 ps at SS in
func), so the pending row for setup was stale; hold failed only in scan shift at the reset
synchronizers (-21.9 ps at SS, run 08's miss, whose fix is in the hold stage), and slew was run
08's eight pins.

Run 10
------

The stages up to global routing repeat run 08 exactly: the placed layout is byte for byte run 08's
picture and the placed timing is the same (tags +16.5, crossbar +269.2, clk -1.2 ps). The new grid
changes no placement.

.. list-table:: Run 10 by stage, worst slack in ps at SS (FF hold where given)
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
     - +215.6
     - -77.1
     - -77.7
     - +1.0
   * - setup repair at SS, 30 ps margin (``cts_setup.log``)
     - +204.4
     - +5.6
     - +3.1
     - +17.8
   * - hold repair, 4,575 buffers (``cts_hold.log``)
     - +204.4 / +23.0
     - +5.6 / +12.0
     - +1.0 / +11.9
     - +18.0 / +12.6
   * - global routing (``grt.log``)
     - +209.8 / +23.7
     - -27.4 / +8.4
     - -44.0 / +6.1
     - +8.2 / +12.0
   * - ECO's extraction of the routed wires (``eco.log``)
     - +232.0 / +22.2
     - -36.3 / +6.7
     - -27.7 / +4.9
     - +71.4 / +0.1
   * - after the ECO (``eco.log``)
     - +232.0 / +22.2
     - +9.3 / +4.5
     - +9.1 / +2.2
     - +114.3 / +0.1

Global routing: overflow 0 at 17.57% of the resources. Detailed routing: 20,401 violations after
the first pass, 0 at the end, 73 minutes at 12 threads with a peak of 37.1 GB. The congestion map of
the centre (crossbar and keep-out outlined):

.. image:: r10_grt_congestion.png

The ECO (second pass)::

    eco: round 1, 156 endpoints under 8.0 ps (worst -36.3 ps), 1643 cells swapped, 10 taken back for hold, 21 held
    eco: round 2, 2 endpoints under 8.0 ps (worst 6.8 ps), 32 cells swapped, 0 taken back for hold, 21 held
    eco: round 3, no setup endpoint under 8.0 ps
    eco: 1665 cells swapped to SLVT; nets with wires and their wire codes 121484/5189518 before, 121484/5189518 after
    eco: slvt share 9.4% of 120518 cells

The first pass made the same 1,665 swaps, but its database had 934,397 wire codes against drt.odb's
5,189,518: the stage's ``extract_parasitics`` had rewritten the wires before ``write_db``, and its
check counted only nets with wires. The sign-off of that pass found corner-spacing markers on M2 to
M6 in the router's check (7,658 on M3), 37,104 V1 enclosure markers and 2,405 M3 corner-spacing
markers in the DRC deck, and 12 shapes of the database missing from the GDS (LVS). Its slack,
electrical and IR figures were those of the second pass.

Sign-off (``signoff run`` in ``make signoff``, second pass, 1,521 s): SIGNOFF OPEN, 26 checks passed,
ir open, and lock N/A because the clone's folder has no shared lock beside it (lock passes in the
working tree; ``make ci`` runs it on every landing).

.. list-table:: Sign-off figures, run 10
   :header-rows: 1

   * - item
     - run 08
     - run 10
   * - setup, func, SS / TT / FF
     - -25.9 ps at SS (146 endpoints)
     - +9.3 / +137.6 / +196.1 ps
   * - hold, func and shift, SS / TT / FF
     - +2.7 ps at FF in func, -21.9 ps at SS in shift
     - +10.5 / +7.2 / +2.2 ps in both modes
   * - slew, capacitance, fanout
     - 8 pins over 320 ps
     - pass
   * - DRC beyond a stock block's
     - 645 markers (M7.W.2, V6.S.1-2-3)
     - 0
   * - routing, LVS
     - pass
     - pass
   * - static IR drop, VDD / VSS
     - 52.16% / 52.38%
     - 3.53% / 3.05% (limit 3%)
   * - power on the workload
     - 68.1 mW
     - 68.2 mW (48.8 mW in the SRAMs, leakage 1.2 mW)
   * - wire length
     - -
     - 663,835 um (M2 154,213, M3 250,419, M4 174,597, M5 59,413, M6 24,075, M7 1,119)

The project's own checks in the same ``make signoff``: reset_x, power_sources, check_layout (start
46.30%, end 47.89%, SLVT 9.43% of 120,518 cells, keep-out, layers, pin sides, setup_tags +9.3 ps and
setup_crossbar +232.0 ps at SS on the extracted wires) and scan_shift (16 chains, longest 575 flops)
passed, and ``make views`` built the hand-off views. ``scripts/signoff.sh`` ended with 7 passed,
1 open (check_clocks) and 0 failed, "not signed off", in 3,284 s for the second pass; the first
pass took 7,825 s from synthesis to the GDS. check_clocks failed on clk skew as in run 08, with the
same tree: 57.5 ps at SS against 40 ps (insertion 165.8 to 223.3 ps; aclk 274.6 to 280.9 ps, skew 6.3 ps); it is listed as open.

A probe on run 10's tree database (placement estimates, derates off, outside the flow) delayed each
leaf net whose first register was more than 34 ps ahead of the latest with a BUFx4 at its driver:
297 buffers narrowed the spread of the leaf nets' earliest arrivals from 59.1 to 40.2 ps. That step
is not in the flow yet.
