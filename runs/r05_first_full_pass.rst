Run 05: first full pass, from the Booth products to the routed design
=====================================================================

The RTL of run 05 (Booth rows for the stage-5 products, the stall choice behind the tag compare
and the precomputed credit room) went through every stage of the flow: synthesis, floorplan, scan
flops, power grid, placement, repair, scan stitching, clock trees, global and detailed routing, the
final database and GDS, and then the whole sign-off run. Synthesis and the stages up to stitching
ran at 8 threads, the tree at 8, detailed routing at 12.

Placement
---------

Synthesis gave 114,025 cells and the eight SRAMs. The floorplan made the core 232.90 x 185.49 um
(die 237.265 x 189.812 um) at 46%.

.. image:: r05_place_layout.png

Front end orange, tap generator brown, tags green, crossbar red, compare, reduction and result port
purple, AXI grey, bank registers light blue, SRAMs dark blue, keep-out outlined in red.

.. list-table:: Placed and repaired at SS, func mode, estimated parasitics
   :header-rows: 1

   * - group
     - run 04
     - run 05
   * - crossbar
     - +266 ps
     - +220 ps
   * - tags
     - -108 ps
     - -11 ps
   * - clk (other paths)
     - -195 ps
     - -53 ps
   * - aclk
     - -7.5 ps
     - +37 ps
   * - TNS
     - -30.6 ns
     - -3.7 ns
   * - SLVT share
     - 3.9%
     - 3.4% of 115,971 cells
   * - utilization
     - 46.29%
     - 46.39% of 43,201 um2

The worst endpoints left after the placement repair (three passes)::

    -52.6    20 u_compare_reduce/s17_corner
    -48.0    97 u_front_end/u_project/s5_b_carry_save
    -38.4    45 u_front_end/u_project/s5_u_carry_save
    -32.4    12 u_compare_reduce/s20_low

The bar of -45 ps is missed by 7.6 ps, on the corner weight products of stage 17 and the B products
of stage 5, with only 3.4% of cells in SLVT. A further repair with no pass limit had made no move
after eight minutes and was stopped.

Scan chains
-----------

``flow/scripts/stitch.tcl`` put the 8,826 scan flops on sixteen chains: 14 clk chains of 574 or 575
flops and 2 aclk chains of 393. No chain ends on a synchronizer's first stage.

Clock trees
-----------

Three trees were built and measured before the one used here.

.. list-table:: clk at SS after the tree, before repair
   :header-rows: 1

   * - tree
     - insertion
     - skew
     - worst setup
   * - RVT buffers
     - 339 to 409 ps
     - 70 ps
     - -330 ps
   * - LVT buffers (used)
     - 285 to 346 ps, mean 311 ps
     - 60 ps
     - -313 ps
   * - LVT, clock gates cloned per 16 registers and hung at leaf level
     - 248 to 467 ps
     - 219 ps
     - -435 ps

The worst paths after the tree end at the enables of the stage clock gates. The tree builder puts
the eleven gates on a tree of their own near the root, about 135 ps before the registers that
launch their enables, and the enable of stall_q runs through a ladder of ten buffers in series that
synthesis left. Clones of the gates placed among their registers did not help: an ICGx3 takes 264
ps from CLK to GCLK at SS, so a gate must open near the root whatever its size, and the registers
behind the clones came 219 ps apart. Removing the ladder before repair_design left the tags cycle at
-455 ps. Setup repair after the tree, at SS and FF together, did not finish its first move in ten
minutes, and was left out. Hold was repaired at both corners with a 12 ps margin.

aclk, whose tree is shallower, got six root buffers and arrives 3 ps ahead of clk at SS. Each SRAM's
clock pin was taken off before the tree and driven by a buffer from the net above the leaf buffer of
the nearest register.

.. list-table:: After the tree and hold repair (cts.odb)
   :header-rows: 1

   * - group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - crossbar
     - +196.4
     - +59.1
     - +545.5
     - +17.1
   * - tags
     - -63.2
     - +38.2
     - +350.4
     - +11.0
   * - clk
     - -312.6
     - +19.5
     - +173.6
     - +9.6
   * - aclk
     - -25.1
     - +22.0
     - +308.8
     - +9.7

clk insertion is 285 to 346 ps at SS (mean 311 ps, skew 60 ps) and 168 to 228 ps at FF (skew 60 ps),
over the plan's budget of 300 ps and 40 ps. SLVT share 3.2% of 122,158 cells.

Global routing
--------------

Global routing finished with no overflow at 20.8% of the routing resources, 898,931 um of wire.

.. image:: r05_grt_congestion.png

Congestion of the centre window, with the crossbar's outline in black and the keep-out in blue
(white is empty, yellow half used, red full). The vertical red stripes are the via stacks of the
power grid, and the keep-out is full because it is obstructed on M1 to M4.

.. list-table:: After global routing, estimated from the routes
   :header-rows: 1

   * - group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - crossbar
     - +165.2
     - +60.0
     - +533.9
     - +15.6
   * - tags
     - -100.9
     - +41.6
     - +339.0
     - +7.6
   * - clk
     - -339.7
     - +20.3
     - +158.3
     - -9.6
   * - aclk
     - -40.0
     - +40.3
     - +310.2
     - +7.0

Detailed routing
----------------

Pin access took 12 minutes at 12 threads, and the first pass of detailed routing stopped at 20%
after 11 minutes (30 GB peak)::

    Failed to find a path between pin g_bank\[1\].u_bank/u_sram/u_macro/wd_in[52] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[1\].u_bank/u_sram/net2177 in worker
    of routeBox ( 63840 151620 ) ( 67830 155610 ).

Every failing route box lay in an SRAM pin channel. Each channel is 12 um wide (54.43 to 66.43 um
between banks 0 and 1), and the M9 strap pair over its middle had via stacks to every rail of its
net as wide as the strap: at x 61.28 to 62.88 um the VSS stack carried M3 to M8 pads 1.5 um wide
at every second row. The stacks walled the channel in three strips, and the pins of bank 1 could be
reached only from the 2.6 um strip between the VSS stack and the macro's halo. The power grid now
builds its stacks one cut column wide (``add_pdn_connect -max_columns 1``), and run 06 repeats the
flow from the power grid.

Run 06, the same flow with the narrow stacks
--------------------------------------------

Placement, the scan chains and the tree came out exactly as in run 05 (the power vias do not enter
placement), and global routing needed less: 17.8% of the resources and 859,170 um of wire, no
overflow. Detailed routing stopped again at 20% of its first pass, with DRT-0255 at banks 1 and 2.
Pin access had warned for 139 pins of each north SRAM::

    [WARNING DRT-0419] No routing tracks pass through the center of Term
    g_bank\[3\].u_bank/u_sram/u_macro/wd_in[9]

The SRAM pins are 24 nm squares on M4, 0.288 um (six tracks) apart, on the track grid when the
macro stands in N. The north SRAMs are mirrored in y and their top edge was on the core's, which
put every pin 18 nm off its track. The floorplan now drops the north SRAMs by 42 nm, worked out from
the M4 track grid and the pin positions, and run 07 repeats the flow from the floorplan.
