Unit positions of release 1.0, on run 12's databases
====================================================

Where each unit of release 1.0 lies, measured by ``scripts/unit_map.tcl`` on run 12's placed
database (``place.odb``) and on its final database (``final.odb``), the databases of release 1.0.
Nothing was rebuilt: the target only reads the database it is given::

    make unit_map UNIT_MAP_ODB=<run 12's build/flow>/place.odb UNIT_MAP_TITLE="release 1.0, run 12, place.odb"
    make unit_map UNIT_MAP_ODB=<run 12's build/flow>/final.odb UNIT_MAP_TITLE="release 1.0, run 12, final.odb"

A unit is the top-level instance that a cell's hierarchical name begins with (``u_crossbar/...``);
the eight banks ``g_bank[0].u_bank`` to ``g_bank[7].u_bank`` count as one. Coordinates are in um
from the die centre, x to the east and y to the north. The central 90% runs from the 5th to the
95th percentile of the cell centres, in x and in y separately, and the centroid is the mean of the
cell centres weighted by cell area. The keep-out is x = +13 to +27 um, y = -22 to -8 um. The SRAM
rows are y = +50.6 to +92.6 um and y = -92.6 to -50.6 um, the pairs x = -80.9 to -35.4 um and
+35.5 to +80.9 um, and the pin channels x = -64.1 to -52.1 um and +52.2 to +64.2 um.

.. image:: r12_place_units.png

Cells of run 12's placed database coloured by unit, SRAMs dark blue, the keep-out outlined in red
(its halo dotted), grid lines every 20 um from the die centre. The colours are those of the earlier
placed pictures.

.. list-table:: Units on run 12's placed database
   :header-rows: 1

   * - unit
     - stages
     - cells
     - central 90%, x
     - central 90%, y
     - centroid
   * - ``u_front_end``
     - 1 to 9
     - 56,283
     - -107.3 to +12.8
     - -50.1 to +43.3
     - (-48.0, -6.8)
   * - ``u_tap_generator``
     - 10
     - 6,600
     - +14.1 to +55.8
     - +0.1 to +29.8
     - (+34.3, +15.5)
   * - ``u_pass_sequencer``
     - 11
     - 2,758
     - +24.4 to +65.1
     - -3.9 to +43.1
     - (+47.2, +28.2)
   * - ``u_tile_tags``
     - 12, 13
     - 15,785
     - -29.2 to +33.4
     - +31.2 to +86.0
     - (+3.7, +54.9)
   * - ``g_bank[*].u_bank``
     - 13, 15
     - 3,898
     - -61.1 to +71.2
     - -77.9 to +66.8
     - (+4.7, -10.3)
   * - ``u_crossbar``
     - 16
     - 10,722
     - +33.3 to +85.7
     - -33.6 to +4.7
     - (+57.4, -14.8)
   * - ``u_compare_reduce``
     - 17 to 21
     - 7,547
     - +19.3 to +100.3
     - -83.6 to -34.4
     - (+56.1, -54.1)
   * - ``u_result_port``
     - 22
     - 4,141
     - -113.1 to -84.1
     - -69.8 to -40.4
     - (-98.7, -54.9)
   * - ``u_axi_config``
     - AXI
     - 5,652
     - -26.8 to +13.5
     - -90.3 to -56.3
     - (-7.7, -74.5)
   * - ``u_front_gates``
     - clock gates
     - 40
     - +9.6 to +17.4
     - -9.6 to +33.1
     - (+12.4, -4.4)

The reset synchronizers lie at (-0.1, -54.7) (``u_core_reset``) and (-11.7, -89.6) (``u_axi_reset``),
8 cells each. The cells of no unit are 6,331 taps, 553 tie cells, 528 port buffers, 331 repair
buffers and 17 gates of the top module.

.. list-table:: Parts of the banks and the tags on run 12's placed database (``UNIT_MAP_PARTS``)
   :header-rows: 1

   * - part
     - flops
     - central 90%, x
     - central 90%, y
     - centroid
   * - SRAM pin registers (stage 13)
     - 592
     - -61.9 to +62.0
     - -69.3 to +71.7
     - (+0.5, +1.1)
   * - read-data registers (stage 15), all
     - 512
     - -59.1 to +73.9
     - -78.4 to +48.5
     - (+7.9, -16.4)
   * - read-data registers, north-west pair
     - 128
     - -57.8 to -37.1
     - +35.8 to +50.4
     - (-44.3, +43.9)
   * - read-data registers, north-east pair
     - 128
     - +41.2 to +72.3
     - +3.1 to +26.3
     - (+59.6, +13.1)
   * - read-data registers, south-west pair
     - 128
     - -61.2 to -28.5
     - -79.2 to -58.2
     - (-44.6, -70.4)
   * - read-data registers, south-east pair
     - 128
     - +48.5 to +83.2
     - -82.2 to -37.7
     - (+61.1, -52.2)
   * - fill registers (``u_tile_tags/fill_q_*``)
     - 286
     - -20.6 to +54.5
     - +73.3 to +90.0
     - (+8.9, +83.7)

From the CSV of cell boxes, 550 of the 592 pin registers have their centres inside a pin channel,
and 100 of the 512 read-data registers.

Against the plan: the front end lies west, the fill registers in the north gap, the AXI logic in
the south gap and the pin registers in the pin channels, as planned. The crossbar lies east of the
keep-out, not at (-10, 0); the tags lie in the north gap and the band below it, not at (+28, +12);
the compare and reduction lie in the south-east, around the south-east pair, and the result FIFO at
the west edge at and below the result pins, not between the crossbar and the west edge. The read-data
registers stay near their pairs, so their centroid is at (+7.9, -16.4) rather than at the centre.
Release 1.0 met timing this way: crossbar +230.8 ps and tags +10.9 ps at SS on the extracted wires
(run 12's record).

Final database
--------------

``final.odb`` gives each unit's box and centroid within 3.5 um of the placed database's, except the
42 cells of ``u_front_gates``, whose clock gates the tree stage sizes and moves (central 90% x =
-42.1 to +17.7, y = -21.7 to +19.8). It adds 1,095 clock-tree cells (centroid (-9.5, -7.3)), 2,045
hold buffers and 772 repair buffers of no unit, and 1,771 hold and repair buffers inside the banks;
fillers and decaps are not drawn. Its picture shows the same unit positions, so it is not
committed; ``make unit_map`` with ``UNIT_MAP_ODB`` set to the final database draws it.
