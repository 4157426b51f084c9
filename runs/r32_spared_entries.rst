Run 32: the 8-lane block signed off with the tag stage's spared entries
=======================================================================

Run 32 builds ``malbork_csf`` from main's RTL of commit b0e4711 ("Tag stage: a clear spares the
tiles that the parked pass holds") on a fresh clone with an empty build folder, at 12 threads. It ran
in three parts, because detailed routing could not share the machine's memory with run 31's:

- ``make grt THREADS=12`` from 15:24 UTC, 1,638 s, with the tag stage of b0e4711 copied onto the
  scripts of 0ccd5af (the clone was moved to b0e4711 before the next part; no flow script differs).
- ``make signoff THREADS=12 RECORD=1`` from 18:27 UTC. Detailed routing reached 0 violations after 6
  iterations (2,715 s, 36.3 GB), and the ECO then stopped on its own guard::

      eco: slow hold 14.4 ps before, 14.0 ps after
      eco: fast hold 1.5 ps before, -0.1 ps after
      Error: eco.tcl, 533 eco: the swaps made fast hold worse (-0.104527 ps)

  The setup swaps had left one endpoint under zero at FF, and the ECO's hold step, which steps the
  cells of such a path to their slower or faster twins, ran only at 16 lanes. Commit 7b7db78 runs it
  at every lane count.
- ``make signoff THREADS=12 RECORD=1`` again at 7b7db78 from 19:23 UTC. That commit also carries the
  tree step's launch buffers of run 33, which the 8-lane level skips: ``cts_hold.tcl`` at the new
  commit with ``LANES=8`` gave this run's ``cts.odb`` byte for byte (run 33's record). The make was
  first started with the changed stamp, reran the tree step's hold repair for a few minutes and was
  stopped; ``cts.odb``, ``grt.odb`` and ``drt.odb`` were left as they were and their dates moved on by
  hand, so the flow resumed at the ECO. The interrupted rerun overwrote ``logs/cts_hold.log``; the
  figures of that stage below come from the check's own log, which gave the same database.

Result
------

``scripts/signoff.sh`` gave **SIGNOFF PASS** (28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record), and eight of the project's nine steps passed: reset_x, flow, signoff,
power_sources, check_layout, check_clocks, scan_shift and views. check_views failed on its name rule
alone::

    FAIL module_names: 1 netlist modules, 1 named as in malbork_csf's views, of these with other content: malbork_csf
    FAIL gds_cell_names: 209 GDS cells, 204 named as in malbork_csf's views, of these with other content: malbork_csf

The level was held to the names of its own release 1.0 views, which its new views replace. Commit
"check_views: a level is not held to its own earlier release's view names" holds each level to the
other levels' released lists, and ``make check_views`` on this run's views then passed at SS, TT and
FF in both modes, within 0.07 ps of flat timing (``s_axi_rdata[23]``), with no module or GDS cell named
as in ``malbork_csf_x16``'s views with other content. ``make check_views_selftest`` still fails the
check on its three bad inputs. ``RECORD=1`` wrote the 8-lane rows of ``runs/signoff.csv``, which are
committed from this run.

.. list-table:: Run 32 against run 12 (release 1.0's database), slow corner unless stated
   :header-rows: 1

   * - figure
     - run 12
     - run 32
   * - synthesized cells, final cells
     - 113,104, 120,920
     - 112,916, 120,358
   * - hold repair at the tree step: buffers; clk group's FF hold at the estimate
     - -
     - 4,034; +11.7 ps
   * - global routing: overflow; tags / clk / aclk setup; clk hold at FF
     - 0; setup -42.5 ps
     - 0; -19.3 / -48.3 / +46.9 ps; +6.2 ps
   * - detailed routing
     - 0 violations
     - 0 violations after 6 iterations (20,795, 2,849, 2,204, 55, 3, 3, 0), 2,715 s, 36.3 GB
   * - ECO: clock cells trimmed, cells to SLVT, hold steps
     - -
     - 17, 1,731 (worst setup -32.4 ps before), 1 cell stepped (-0.1 to +0.9 ps)
   * - setup at SS / TT / FF, sign-off
     - +8.4 / +135.8 / +193.6 ps
     - **+8.1** / +123.4 / +180.8 ps
   * - hold at SS / TT / FF, both modes, sign-off
     - +12.3 / +6.9 / +2.2 ps
     - +14.0 / +7.5 / **+1.0** ps
   * - clk insertion and skew at SS, extracted
     - 264.9 to 291.8 ps, 26.9 ps
     - 260.5 to 291.8 ps, 31.3 ps
   * - aclk insertion and skew at SS
     - 271.0 to 287.0 ps, 16.0 ps
     - 273.6 to 285.3 ps, 11.7 ps
   * - static drop VDD / VSS
     - 2.37% / 2.37%
     - 2.36% / 2.24%
   * - power, total / SRAMs / clock network
     - 70.1 / 48.8 / 8.2 mW
     - 70.62 / 48.81 / 8.69 mW
   * - SLVT share, utilization placed / final, wire length
     - 8.82%, 46.30% / 48.15%, 664,234 um
     - 9.39%, 46.25% / 48.10%, 669,449 um
   * - scan chains
     - 16, longest 575 flops
     - 16, longest 577 flops

``make eco_groups`` counts the swaps by path group: clk 1,522 cells on 164 endpoints, tags 189 on 26,
and 20 on no such path. Hold at FF closes at +1.0 ps, less than run 12's +2.2 ps; the worst endpoint
is the one that the hold step took from -0.1 to +0.9 ps at the ECO's extraction.

.. list-table:: Worst slack by path group and corner (ps): the tree's repair, global routing, before and after the ECO
   :header-rows: 1

   * - group, corner
     - repaired, setup / hold
     - global routing
     - before the ECO
     - after the ECO
   * - crossbar, SS
     - +245.0 / +70.7
     - +229.5 / +72.0
     - +238.4 / +66.8
     - +234.8 / +66.8
   * - tags, SS
     - +16.0 / +42.5
     - -19.3 / +38.7
     - -46.0 / +35.4
     - +8.1 / +18.0
   * - clk, SS
     - -0.3 / +35.3
     - -48.3 / +31.1
     - -25.6 / +19.4
     - +8.5 / +14.0
   * - aclk, SS
     - +66.5 / +32.3
     - +46.9 / +35.0
     - +84.3 / +14.4
     - +120.1 / +24.7
   * - crossbar, FF
     - +565.5 / +23.7
     - +560.3 / +23.9
     - +561.1 / +21.7
     - +559.9 / +21.7
   * - tags, FF
     - +397.1 / +11.9
     - +376.2 / +8.3
     - +374.5 / +3.1
     - +390.3 / +4.2
   * - clk, FF
     - +172.7 / +11.7
     - +169.2 / +6.2
     - +179.0 / +1.5
     - +180.6 / +0.9
   * - aclk, FF
     - +347.5 / +12.2
     - +331.7 / +12.0
     - +357.8 / +10.0
     - +368.4 / +10.0

.. figure:: r32_final_units.png

   Run 32's final database, the units coloured (``make unit_map UNIT_MAP_STAGE=final``).

.. figure:: r32_grt_congestion.png

   The centre's congestion map at global routing (overflow 0).

.. figure:: r32_ir_vdd.png

   Static drop on VDD, 2.36% at worst (``scripts/ir_map.py`` on the sign-off's ``ir/VDD.voltage.csv``).

.. figure:: r32_ir_vss.png

   Static drop on VSS, 2.24% at worst.

Stages
------

.. list-table:: Stages, wall time at 12 threads
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 134 s
   * - floorplan, scan, grid
     - 118 s
   * - placement, repair, stitch
     - 267 s
   * - clock trees and their repair (the tree and its setup repair)
     - 820 s, and the hold repair
   * - global routing
     - 105 s
   * - detailed routing
     - 2,715 s, 36.3 GB peak
   * - extraction and ECO (the second time)
     - 223 s
   * - final stage and GDS
     - 231 s

The resumed part took 454 s for the flow, 1,120 s for the sign-off and 907 s for the views.
