Run 15: the 16-lane derivative, trial synthesis, outline and placement
======================================================================

Run 15 took the derivative ``malbork_csf_x16`` from synthesis to placed timing in ``build/x16``,
stage by stage with ``make ... LANES=16 THREADS=8``, at the commits named below. It fixed the
derivative's outline and its unit regions. The first full pass from a clean checkout is run 16.

Trial synthesis
---------------

Synthesis ran with the flow's settings (WC corner, hierarchical, RVT and LVT, ``ABC_AREA = 1``, no
adder map) at commit "Derivative malbork_csf_x16: lane count from the macro CSF_TAP_LANES, LANES=16
builds into build/x16" in 228 s. The table is written by ``scripts/synth_units.py`` from the two
builds' ``synth_stat.txt``, release 1.0's from run 12's folder. Counts are cells of the mapped
netlist without the eight SRAMs; buffers and ties are included.

.. list-table:: Cells and standard-cell area by unit after synthesis
   :header-rows: 1

   * - unit
     - release 1.0 cells
     - release 1.0 um2
     - derivative cells
     - derivative um2
   * - ``u_front_end``
     - 56,275
     - 6,281.6
     - 56,970
     - 6,343.7
   * - ``u_crossbar``
     - 10,416
     - 1,354.9
     - 20,512
     - 2,660.0
   * - ``u_tile_tags``
     - 15,772
     - 1,950.0
     - 16,025
     - 1,990.0
   * - ``u_compare_reduce``
     - 7,531
     - 830.7
     - 8,166
     - 893.6
   * - ``u_axi_config``
     - 5,652
     - 724.9
     - 5,655
     - 729.2
   * - ``u_tap_generator``
     - 6,600
     - 712.6
     - 6,600
     - 712.6
   * - banks (8)
     - 3,888
     - 590.7
     - 3,888
     - 590.7
   * - ``u_result_port``
     - 4,140
     - 533.4
     - 4,140
     - 533.4
   * - ``u_pass_sequencer``
     - 2,756
     - 289.7
     - 2,746
     - 297.7
   * - ``u_front_gates``
     - 40
     - 6.5
     - 40
     - 6.5
   * - reset synchronizers
     - 16
     - 2.7
     - 16
     - 2.7
   * - top level
     - 18
     - 1.4
     - 18
     - 1.4
   * - whole design
     - 113,104
     - 13,278.8
     - 124,776
     - 14,761.3

The crossbar doubles (20,512 cells against 10,416) and the compare and reduction grows by 635
cells. Standard-cell area rises by 11.2%. Synthesis maps no SLVT cell at either lane count, since
SLVT is left to timing repair; the SLVT share after placement and repair is 3.9% of 126,420 cells.

Outline
-------

``flow/scripts/floorplan.tcl`` sizes the core from the synthesized area with every flop counted as
its scan twin (15,434.6 um2), the SRAMs (5,617.9 um2) and a tap allowance of 0.6%, at 46% starting
utilization and 1.25 wide to 1 tall, as for release 1.0::

    floorplan: core 241.380 x 192.240 um (712 rows, 4470 sites), 46402.9 um2 for 46371.3 um2 at 46%
    floorplan: die 245.700 x 196.560 um, ratio 1.2500
    floorplan: utilization 45.78% with taps and scan flops

The derivative's outline is therefore **245.700 x 196.560 um, 48,294.79 um2** (core 241.380 x
192.240 um), against 236.925 x 189.540 um for release 1.0. The pair centres stand at x = -60.3 and
+60.4 um, the north row from y = +54.096 um to the core's north edge and the south row against its
south edge; pins and keep-out are placed by the same script as for release 1.0.

Regions
-------

``flow/scripts/regions.tcl`` runs on the scan stage's database at 16 lanes only. It finds the middle
band between the SRAM rows and the keep-out's placement blockage by query, and sizes each region from
its unit's cell area::

    regions: crossbar (-29.14, -53.12) to (10.00, 53.10) um from the die centre, 20512 cells
    regions: crossbar 2702.3 um2 of cells in 4157.3 um2
    regions: tags (12.00, -5.00) to (68.63, 53.10) um from the die centre, 16025 cells
    regions: tags 2138.4 um2 of cells in 3289.9 um2

The crossbar takes the whole band height just west of the keep-out's halo. The tags stand east of it
and north of the keep-out, below the north-east pair; the gap between the north pairs, where
release 1.0's placer put them, holds only half their area.

Four placements were needed.

.. list-table:: Placement attempts
   :header-rows: 1

   * - attempt
     - what was tried
     - result
   * - a
     - regions with their cells, after the floorplan
     - the global placer reported only the top-level region and ignored both; ``check_floorplan``
       failed with 19,837 crossbar cells and 12,662 tag cells outside their regions
   * - b
     - a group of cells under each region
     - the placer honoured both, but the legalizer stopped on 14 cells (``DPL-0036``): seven tag
       flops and seven buffers that repair had put inside the regions. About 2,000 tag flops had
       also lost their region, since the scan swap replaces every flop instance
   * - c
     - regions after the scan swap; groups removed between global placement and legalization
       (``flow/scripts/place_regions.tcl``), regions at half fill
     - placed; WNS -89.2 ps at SS, see below
   * - d
     - as c, regions at 65% fill
     - placed; WNS -27.6 ps at SS

Removing the groups inside ``place.tcl`` was tried first, as a no-op for release 1.0. A rerun of
release 1.0's placement with that script at 12 threads flipped three cells (``optimize_mirroring``)
against run 12's ``place.odb``, so that change would have moved release 1.0's database. The
derivative wraps ``place.tcl`` instead, and release 1.0's placement script is unchanged (run 14).

After legalization 83 crossbar cells and 157 tag cells stood across their region's edge by 0.4 um at
most. ``check_floorplan`` counts a cell out of its region beyond 1 um.

Placed timing
-------------

SS, func mode, estimated parasitics, 5% OCV and 27 ps of uncertainty, after placement and the repair
of ``resize.tcl`` (``reports/place_summary.txt``):

.. list-table:: Worst slack by group after placement and repair
   :header-rows: 1

   * - group
     - c, half fill
     - d, 65% fill
   * - ``crossbar``
     - +219.0 ps
     - +193.6 ps
   * - ``tags``
     - -48.7 ps
     - -19.2 ps
   * - ``clk``
     - -89.2 ps
     - -27.6 ps
   * - ``aclk``
     - -14.1 ps
     - +21.5 ps
   * - TNS
     - -10,845.6 ps
     - -1,508.4 ps
   * - SLVT share
     - 4.5% of 126,620
     - 3.9% of 126,420

At half fill the tags spread over 73 x 58 um, and their worst paths ran from the fill request's
slot register through 21 to 23 levels to the replacement list (``fill_q_slot[3]`` to
``list_slot[2][4]``), the length of the unit. The middle band had no room left for the compare and
reduction, which the placer split round the south-east SRAM pair; its accumulator to stage-20 paths
missed by 89.2 ps.

At 65% fill, near the placer's target density with taps, the units are as compact as release 1.0's.
The worst clk paths are the stage-5 carry-save products of ``u_project`` (``s4_operand[58]`` to
``s5_b_carry_save[0][129]``, 22 levels), the same paths that bound release 1.0 after placement
(-0.8 ps there); the front end is spread over the west half of the larger die. The worst tags paths
run from the pass sequencer's key to the tag compare (``p_key[68]`` to ``stage_match[3][5]``, 10
levels), across the 60 um between the pass sequencer at the east edge and the tags. The crossbar,
one cycle from the read-data registers to the slot registers, has 193.6 ps to spare; its worst
path starts at bank 0, the north-west SRAM. No stage was added: the derivative has none to spare.

.. image:: r15_place_units.png

Placement d, coloured by unit (``make unit_map LANES=16``). Crossbar red in its region, tags green in
theirs, front end orange over the west half, compare and reduction purple round the south-east
pair, the tap generator (brown) and pass sequencer (dark green) east of the tags.

Not done in this run: the tree, routing and sign-off, which run 16 did from a clean checkout.
