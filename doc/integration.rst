Malbork-CSF integration notes
=============================

Malbork-CSF is delivered as one flat ASAP7 hard macro, placed twice in each shader cluster between
the texture L1 and the address stage. Its core runs on ``clk`` at 1.1 GHz and its AXI4-Lite slave on
``aclk`` at half that rate. It contains eight 256x64 SRAMs, and every port is registered. The ports,
handshakes and registers are defined in the interface specification, and the function in the
specification. Figures measured on a layout name the run that measured them. The hand-off views come
from the final database of the run that the release names, and the release section of the README
names the commit and run. The notes describe release 1.2.1, which carries both levels built from
main's RTL, in which an invalidate spares the tiles of a parked pass (specification, section
Invalidation). The 8-lane block ``malbork_csf`` comes from run 32's database and the 16-lane
derivative ``malbork_csf_x16`` from run 34's. The derivative differs from ``malbork_csf`` only as
its own section states.

Outline
-------

The macro is a rectangle, and the pin edges below hold with the macro in orientation N. Every
coordinate in this document is measured from the lower-left corner of the die, which is the origin of
the LEF and GDS views, with x to the east and y to the north. The coordinates in the specification's
floorplan are relative to the centre instead.

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
     - Size
   * - die
     - 0 to 236.925
     - 0 to 189.540
     - 236.925 x 189.540 um, 44,906.76 um2
   * - core (standard-cell rows)
     - 2.160 to 234.738
     - 2.160 to 187.380
     - 232.578 x 185.220 um
   * - die centre
     - 118.4625
     - 94.770
     -

Signals are routed on M1 to M7 inside the macro. The power grid uses the M1 and M2 rails and M8 and
M9, with via stacks through the layers between.

Pins
----

Signal pins lie on the die boundary. Each is 0.024 um wide along the edge and 0.240 um deep, and buses
run in the order of their bits, with bit 0 at the lowest coordinate. The west pins are on M4 at a pitch
of 0.576 um. The north pins are on M5 at 0.192 um and the south pins on M5 at 0.288 um. The east edge
has no pins. Positions are pin centres, along y for the west edge and along x for the north and south
edges. They were read from run 11's final database. The floorplan script places them by rule, and the
floorplan has not changed since RTL freeze.

.. list-table:: West edge, request and result
   :header-rows: 1

   * - Port
     - Dir
     - Layer
     - y (um)
   * - ``res_valid``
     - out
     - M4
     - 45.516
   * - ``res_ready``
     - in
     - M4
     - 46.092
   * - ``res_data[31:0]``
     - out
     - M4
     - 46.668 to 64.524
   * - ``req_valid``
     - in
     - M4
     - 69.708
   * - ``req_ready``
     - out
     - M4
     - 70.284
   * - ``req_data[127:0]``
     - in
     - M4
     - 70.860 to 144.012

.. list-table:: North edge, tile request and fill
   :header-rows: 1

   * - Port
     - Dir
     - Layer
     - x (um)
   * - ``fill_req_valid``
     - out
     - M5
     - 91.308
   * - ``fill_req_ready``
     - in
     - M5
     - 91.500
   * - ``fill_req_tile[19:0]``
     - out
     - M5
     - 91.692 to 95.340
   * - ``fill_valid``
     - in
     - M5
     - 96.300
   * - ``fill_ready``
     - out
     - M5
     - 96.492
   * - ``fill_data[255:0]``
     - in
     - M5
     - 96.684 to 145.644

.. list-table:: South edge, AXI4-Lite, clocks, resets and scan
   :header-rows: 1

   * - Port
     - Dir
     - Layer
     - x (um)
   * - ``s_axi_awvalid``
     - in
     - M5
     - 88.524
   * - ``s_axi_awready``
     - out
     - M5
     - 88.812
   * - ``s_axi_awaddr[7:0]``
     - in
     - M5
     - 89.100 to 91.116
   * - ``s_axi_wvalid``
     - in
     - M5
     - 91.404
   * - ``s_axi_wready``
     - out
     - M5
     - 91.692
   * - ``s_axi_wdata[31:0]``
     - in
     - M5
     - 91.980 to 100.908
   * - ``s_axi_wstrb[3:0]``
     - in
     - M5
     - 101.196 to 102.060
   * - ``s_axi_bvalid``
     - out
     - M5
     - 102.348
   * - ``s_axi_bready``
     - in
     - M5
     - 102.636
   * - ``s_axi_bresp[1:0]``
     - out
     - M5
     - 102.924 to 103.212
   * - ``s_axi_arvalid``
     - in
     - M5
     - 103.500
   * - ``s_axi_arready``
     - out
     - M5
     - 103.788
   * - ``s_axi_araddr[7:0]``
     - in
     - M5
     - 104.076 to 106.092
   * - ``s_axi_rvalid``
     - out
     - M5
     - 106.380
   * - ``s_axi_rready``
     - in
     - M5
     - 106.668
   * - ``s_axi_rdata[31:0]``
     - out
     - M5
     - 106.956 to 115.884
   * - ``s_axi_rresp[1:0]``
     - out
     - M5
     - 116.172 to 116.460
   * - ``aclk``
     - in
     - M5
     - 117.900
   * - ``aresetn``
     - in
     - M5
     - 118.188
   * - ``clk``
     - in
     - M5
     - 118.476
   * - ``rst_n``
     - in
     - M5
     - 118.764
   * - ``scan_mode``
     - in
     - M5
     - 120.204
   * - ``scan_en``
     - in
     - M5
     - 120.492
   * - ``scan_in[15:0]``
     - in
     - M5
     - 120.780 to 125.100
   * - ``scan_out[15:0]``
     - out
     - M5
     - 125.388 to 129.708

``req_data[111:99]`` are reserved and read by nothing inside the block, and ``s_axi_bresp[0]`` and
``s_axi_rresp[0]`` are always 0, because the block responds only OKAY or SLVERR. The supply pins
``VDD`` and ``VSS`` are the M9 straps described under Power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Mode
     - clk
     - aclk
     - scan_mode
     - scan_en
   * - func
     - 909 ps
     - 1,818 ps
     - 0
     - 0
   * - shift
     - 5,000 ps
     - 5,000 ps
     - 1
     - 1

``aclk`` is ``clk`` divided by two outside the block, and its rising edges fall on every second rising
edge of ``clk``. The two clocks are timed together, and every path between them gets one core period.
In shift mode both clocks run at 200 MHz with their rising edges together. The block has no
synchronizer between the two domains, so the divider must keep ``aclk`` in phase with ``clk`` in both
modes.

The rising edges of ``clk`` and ``aclk`` must reach the macro pins within 15 ps of each other, in both
modes and at every corner. This offset is already part of the block's uncertainty between the two
clocks, which is 42 ps for setup and 23 ps for hold against 27 ps and 8 ps within one clock, so a
larger offset invalidates the block's timing.

Inside the block ``clk`` drives a ``BUFx24`` at the port and then its tree, in which eleven clock gates
drive stages 1 to 12. Both trees are built to the same insertion delay at SS, with a budget of
300 ps for the insertion and 40 ps for the skew. The table gives the insertion from the clock pin to
every register and SRAM clock pin, with late arrivals and without OCV derates, on the SPEF views of
run 32's final database (``make check_clocks``).

.. list-table:: Clock insertion delay, run 32
   :header-rows: 1

   * - Corner
     - clk insertion
     - clk skew
     - aclk insertion
     - aclk skew
   * - SS
     - 260.5 to 291.8 ps
     - 31.3 ps
     - 273.6 to 285.3 ps
     - 11.7 ps
   * - TT
     - 202.8 to 234.2 ps
     - 31.4 ps
     - 199.2 to 209.3 ps
     - 10.1 ps
   * - FF
     - 172.6 to 206.6 ps
     - 34.0 ps
     - 157.1 to 166.6 ps
     - 9.4 ps

The trees are balanced at SS, so at FF the mean arrival of ``aclk`` lies about 22 ps before that of
``clk``. In run 32 the paths between the clocks keep +17.3 ps of hold at FF with the 23 ps
uncertainty. The sign-off's own clock check on run 32 gave a latency of 276.3 ps, a skew of 31.2 ps,
and 13.0 ps of skew among the port registers. The Liberty views carry the clock tree paths
of each corner.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Active
     - Minimum length
   * - ``rst_n``
     - clk
     - low
     - 8 clk cycles
   * - ``aresetn``
     - aclk
     - low
     - 4 aclk cycles

Both resets are asynchronous at the pin and can be asserted in any order, alone or together. Each
passes a two-flop synchronizer and a third flop in its own domain, so the release is synchronized
inside the block and the pins need no timing relation to the clocks. The lengths cover the
synchronizer, the reset edge and the handshakes between the domains. Edges below are edges of the
domain's clock, counted from the first edge at which the synchronizer samples the pin low. The ready
flops of the domain load 0 at edge 3, and the rest of its logic is reset from edge 4, so no port
accepts a transfer into logic that is being reset. After the release, counted from the first edge
that samples the pin high, the ready flops can load 1 at edge 4 and a transfer offered from the first
cycle is accepted at edge 5 at the earliest. The interface specification (section Resets) gives the
behaviour edge by edge.

``rst_n`` must be asserted together with the reset of the L1's tile-request and fill channel and with
the resets of the request and result neighbours. A core reset drops every tile request and every
lookup in flight, so a neighbour that kept its state would later deliver beats or wait for results
that no longer belong to any request. The L1 must drop the beats it owes the block when ``rst_n`` is
asserted.

.. list-table:: Effect of one reset alone at each port group
   :header-rows: 1
   :widths: 16 42 42

   * - Ports
     - ``rst_n`` alone
     - ``aresetn`` alone
   * - request (``req_*``)
     - ``req_ready`` is low from clk edge 3 until edge 4 after the release. Lookups accepted and not
       yet delivered are discarded.
     - Unaffected. A lookup accepted once the AXI logic is in reset finds every light disabled and
       returns the factor 0xFFFF.
   * - result (``res_*``)
     - ``res_valid`` is low from clk edge 4, and no result is returned for the discarded lookups. A
       result taken before ``res_valid`` fell is correct.
     - Unaffected. Lookups accepted earlier complete with the descriptors they copied.
   * - tile request (``fill_req_*``)
     - ``fill_req_valid`` is low from clk edge 4, also for a request that was presented and not
       accepted. The outstanding requests are cleared.
     - Unaffected.
   * - fill (``fill_valid``, ``fill_ready``, ``fill_data``)
     - ``fill_ready`` is low from clk edge 3, and no beat is accepted until a new request has been
       accepted.
     - Unaffected.
   * - AXI write (``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``)
     - ``s_axi_awready`` and ``s_axi_wready`` load 0 at the first aclk edge after clk edge 2 and stay
       low until the core leaves reset, so a write not yet accepted waits. An accepted descriptor
       write completes, and a FACE or INVALIDATE write completes without waiting for the core.
     - ``s_axi_awready`` and ``s_axi_wready`` are low from aclk edge 3 and ``s_axi_bvalid`` from edge
       4. A write in progress is dropped with no response.
   * - AXI read (``s_axi_ar*``, ``s_axi_r*``)
     - Served. STATUS bit 1 reads 0 while the core is in reset.
     - ``s_axi_arready`` is low from aclk edge 3 and ``s_axi_rvalid`` from edge 4. A read in progress
       is dropped with no data.
   * - state behind the ports
     - Every tile tag is cleared. The light descriptors keep their values.
     - Every register returns to its reset value, so every light is disabled. The tile tags are kept,
       and a FACE write, which enables a light again, clears that light's tiles before it takes
       effect.

The scan ports are not affected by either reset. In scan mode (``scan_mode`` high) the synchronizers
are bypassed and each pin resets its domain directly.

Port timing
-----------

The block was closed against the budgets below, taken from its functional constraints. An external
delay is counted from the clock edge at the block's registers, not at its clock pin. The reference is
the register whose clock arrival lies nearest the mean of its clock at each corner. An input delay of
365 ps therefore allows the neighbour 365 ps from that edge to the data at the pin, and an output
delay of 365 ps is what the neighbour may take from the pin to its own register, setup included,
with its clock at the same time. The minimum delays of 0 ps set the hold checks on the same
reference.

.. list-table:: Port budgets, func mode
   :header-rows: 1
   :widths: 44 8 8 14 14 12

   * - Ports
     - Dir
     - Clock
     - Max (ps)
     - Min (ps)
     - Share of the period
   * - ``req_valid``, ``req_data``, ``res_ready``
     - in
     - clk
     - 365
     - 0
     - 40%
   * - ``req_ready``, ``res_valid``, ``res_data``
     - out
     - clk
     - 365
     - 0
     - 40%
   * - ``fill_req_ready``, ``fill_valid``, ``fill_data``
     - in
     - clk
     - 455
     - 0
     - 50%
   * - ``fill_req_valid``, ``fill_req_tile``, ``fill_ready``
     - out
     - clk
     - 455
     - 0
     - 50%
   * - ``s_axi_*`` inputs
     - in
     - aclk
     - 1,000
     - 0
     - 55%
   * - ``s_axi_*`` outputs
     - out
     - aclk
     - 1,000
     - 0
     - 55%
   * - ``scan_in[13:0]``, ``rst_n``
     - in
     - clk
     - 363.6
     - 0
     - 40%
   * - ``scan_out[13:0]``
     - out
     - clk
     - 363.6
     - 0
     - 40%
   * - ``scan_in[15:14]``, ``aresetn``
     - in
     - aclk
     - 727.2
     - 0
     - 40%
   * - ``scan_out[15:14]``
     - out
     - aclk
     - 727.2
     - 0
     - 40%

In shift mode every port has 2,000 ps (40% of 5 ns) for its maximum delay and 0 ps for its minimum,
on the clock of its chain or domain. ``rst_n`` is timed on ``clk`` and ``aresetn`` on ``aclk``.
``scan_mode`` and ``scan_en`` are constant in each mode, so they have no budget and their switching is
not timed. In func mode the path from each reset pin to its synchronizer is bounded by
one period of its clock (909 ps and 1,818 ps) and has no hold check, because the synchronizer resolves
either value.

.. list-table:: Boundary conditions, both modes
   :header-rows: 1

   * - Item
     - Value
   * - driver of every input but the clocks
     - ``BUFx2_ASAP7_75t_R``
   * - driver of ``clk`` and ``aclk``
     - ``BUFx4_ASAP7_75t_R``
   * - load on every output
     - 4 fF
   * - uncertainty within one clock
     - 27 ps setup, 8 ps hold
   * - uncertainty between ``clk`` and ``aclk``
     - 42 ps setup, 23 ps hold, including the 15 ps offset at the pins
   * - on-chip variation
     - 0.95 early and 1.05 late on cells and nets, 0.90 and 1.10 on the SRAM cells
   * - corners
     - setup at SS, hold at SS and FF

Run 32's sign-off, on extracted parasitics, gave a worst setup slack of +8.1, +123.4 and +180.8 ps at
SS, TT and FF in func mode and over +2.24 ns in shift mode, and a worst hold slack of +14.0, +7.5 and
+1.0 ps at SS, TT and FF in both modes.

Power
-----

The supply pins are the M9 straps, 1.6 um wide and running over the full core height (y = 2.12 to
187.42 um). They stand in VDD and VSS pairs with centres 5 um apart, which leaves 3.4 um between the
two straps of a pair. The M1 and M2 rails (0.018 um) follow the rows and stop at the SRAM halos and at
the monitor keep-out's halo. Via stacks of one cut column join every rail to each M9 strap above it and
the SRAMs' M4 supply pins to the straps over them. M3 to M7 carry nothing of the grid but these stacks.

The pairs below are those that the power grid stage of the current scripts places on the frozen
floorplan (its line ``pdn: 19 M9 pairs at ...``). A pair has VDD on the west and VSS on the east,
except over an SRAM, where the order is reversed. A strap is fed in the drop analysis only where a
bump pad lands on it, and the last column names the straps fed in that way.

.. list-table:: M9 strap pairs
   :header-rows: 1

   * - Pair centre x (um)
     - VDD strap x (um)
     - VSS strap x (um)
     - Place
     - Fed
   * - 6.260
     - 3.760
     - 8.760
     - west core edge
     - none
   * - 19.636
     - 17.136
     - 22.136
     - spread evenly
     - none
   * - 33.013
     - 30.513
     - 35.513
     - under a pad, for the rows west of the SRAMs
     - both
   * - 43.913
     - 46.413
     - 41.413
     - over the west SRAMs of the west pairs
     - both
   * - 60.318
     - 57.818
     - 62.818
     - over the west pin channel
     - none
   * - 74.678
     - 77.178
     - 72.178
     - over the east SRAMs of the west pairs
     - both
   * - 88.432
     - 85.932
     - 90.932
     - west end of the rows between the west and east pairs
     - VDD
   * - 98.447
     - 95.947
     - 100.947
     - spread evenly
     - none
   * - 108.461
     - 105.961
     - 110.961
     - spread evenly
     - VSS
   * - 118.476
     - 115.976
     - 120.976
     - under a pad, for the rows between the west and east pairs
     - both
   * - 128.491
     - 125.991
     - 130.991
     - spread evenly
     - VDD
   * - 138.505
     - 136.005
     - 141.005
     - spread evenly
     - none
   * - 148.520
     - 146.020
     - 151.020
     - east end of the rows between the west and east pairs
     - VSS
   * - 162.274
     - 164.774
     - 159.774
     - over the west SRAMs of the east pairs
     - both
   * - 176.634
     - 174.134
     - 179.134
     - over the east pin channel
     - none
   * - 193.013
     - 195.513
     - 190.513
     - over the east SRAMs of the east pairs
     - both
   * - 203.912
     - 201.413
     - 206.413
     - under a pad, for the rows east of the SRAMs
     - both
   * - 217.275
     - 214.775
     - 219.775
     - spread evenly
     - none
   * - 230.638
     - 228.138
     - 233.138
     - east core edge
     - none

M8 carries horizontal ties 1.6 um wide in both SRAM rows, each centred on a rail of its own net. At
each pin channel a tie joins the channel's VDD strap to the VDD strap of the SRAM west of it, and
another joins the channel's VSS strap to the VSS strap of the SRAM east of it, so the channel's
straps reach a fed strap along M8. There are 32 ties. Short M8 spines join the stacks that a tie does
not cover, and each tie has an array of 14 x 14 V8 cuts at every strap that it joins. Apart from the
ties, spines and the stacks' own M8 pads, M8 is empty.

.. list-table:: M8 ties
   :header-rows: 1

   * - Net
     - x (um)
     - Tie centres y, south SRAM row (um)
     - Tie centres y, north SRAM row (um)
   * - VDD
     - 45.613 to 58.618 and 163.974 to 174.934
     - 4.590, 14.850, 24.570, 34.830
     - 154.710, 164.970, 174.690, 184.950
   * - VSS
     - 62.018 to 72.978 and 178.334 to 191.313
     - 4.860, 14.580, 24.840, 34.560
     - 154.980, 164.700, 174.960, 184.680

The static drop is judged with feed points that stand for the cluster's bump array. One bump for each
rail stands at every point of a 40 um grid centred on the die, in columns at x = 38.463, 78.463,
118.463, 158.463 and 198.463 um and rows at y = 14.770, 54.770, 94.770, 134.770 and 174.770 um. Each
bump has a pad 16 um wide that lands on every M9 strap of its rail whose centre line lies under it,
and such a strap is fed at the bump's height. The grid above has 45 feed points for each net. Each
SRAM is taken at 3 mW. The limit is 3% of the supply for each rail and covers the block's own grid
from these feed points. The cluster's drop to the bumps adds to it, so the total budget must be
shared out between the cluster and the block. The strap positions are derived from this bump grid, so
the cluster's bumps must keep the grid and its offset, or the block's drop must be judged again.

.. list-table:: Static IR drop, run 32
   :header-rows: 1

   * - Rail
     - Worst drop
     - Place (um)
   * - VDD
     - 2.36% (16.5 mV)
     - (64.6, 146.1), the clock delay buffer of bank 1's SRAM, in the channel between the two west
       SRAMs of the north row
   * - VSS
     - 2.24% (15.7 mV)
     - (46.0, 22.9), bank 4's SRAM, the westmost SRAM of the south row

Run 32 was built with the grid above, and the figures come from the sign-off's own solver. The
block drew 70.62 mW on the workload in run 32, of which 48.81 mW was in the SRAMs and 8.69 mW in
the clock network. Run 11, with 17 pairs and no end pairs, read 3.026% on VDD at the east end of the
centre region.

Monitor keep-out
----------------

The block leaves an area 14 x 14 um free for the cluster's thermal and voltage monitor, centred 20 um
east and 15 um south of the die centre, at the block's hot spot.

.. list-table::
   :header-rows: 1

   * - Area
     - x (um)
     - y (um)
     - Kept free of
   * - keep-out
     - 131.462 to 145.462
     - 72.770 to 86.770
     - every M1 to M4 shape of the block, signal and grid, rails included
   * - keep-out with its 1 um halo
     - 130.462 to 146.462
     - 71.770 to 87.770
     - every cell of the block (placement blockage)

The rows and their rails stop at the halo. The monitor can use M1 to M4 inside the keep-out, where the
LEF view leaves those layers open, while the rest of the cluster must route nothing there. The
block's signal wires cross above it on M5 to M7, and M9 straps of the grid pass over it. Run 32's
layout check found no cell and no M1 to M4 shape of the block inside.

Scan
----

Every flop is a scan flop, and the sixteen chains are stitched after placement. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. No chain mixes the two clock domains, so there is no lockup latch
and both clocks shift together. The stitch stage writes the chain list, which the views carry as
``malbork_csf_scan_chains.txt``, with a line ``chain N DOMAIN LENGTH`` for each chain followed by its
flops in shift order, the first next to ``scan_in``.

.. list-table:: Chains, run 32
   :header-rows: 1

   * - Chains
     - Domain
     - Flops in each
     - Data at ``scan_out``
   * - 0 to 7, 12
     - clk
     - 577
     - inverted
   * - 8 to 11, 13
     - clk
     - 576
     - not inverted
   * - 14, 15
     - aclk
     - 393
     - inverted

Run 32's chains hold 8,859 flops. Every scan flop is an ``SDFH``, whose only output is QN, and QN
drives the SI pin of the next flop, so each flop inverts. A chain of n flops delivers a bit at
``scan_out`` n edges after it was applied at ``scan_in``, inverted when n is odd, and the flop at
position p (0 next to ``scan_in``) holds it inverted p times. The buffers at ``scan_in`` and
``scan_out`` do not invert. Run 32's scan shift simulation on the final netlist checked this rule on
every chain, with 641 bits shifted through each. The lengths can change by a flop between runs, so
the pattern tool must take the inversion from the netlist, or from the chain list of the run that the
release names.

Shifting needs ``scan_mode`` and ``scan_en`` high and both clocks at 5 ns in phase, as in the shift
mode above. ``scan_en`` is also the test enable of every clock gate, so every gate is open while it is
high. ``scan_mode`` bypasses the reset synchronizers, so ``rst_n`` and ``aresetn`` act directly on
their domains and must be held high while shifting. In functional operation both ``scan_mode`` and
``scan_en`` must be held low. Only the func and shift modes are timed, so a capture cycle with
``scan_mode`` high and ``scan_en`` low has no timing of its own.

SRAM model
----------

The SRAMs are the platform's ``fakeram_256x64``. Its Liberty view is at one typical condition only
and is read at every corner, with twice the OCV derate of the other cells. Its layout is a black box
that streams into the GDS as an empty cell. Every figure that rests on the model is therefore an
estimate:

* the setup and hold slack of every path that starts or ends at an SRAM, at every corner and in both
  modes, and with it the block's worst slack wherever such a path is worst;
* the clock insertion delay and skew, because the SRAM clock pins are sinks of ``clk``;
* the power, of which 48.81 mW of run 32's 70.62 mW is in the SRAMs;
* the static IR drop, which takes each SRAM at 3 mW;
* DRC and LVS inside the SRAM outlines, which see an empty cell.

The eight SRAM cells of the GDS must be replaced by the layout of the real macro at the cluster's
stream-out.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the final database, and ``make check_views``
reads them back. With ``LANES=16`` both work on the derivative in ``build/x16/views``. The views of a
release come from the final database of the run that the release names, and the release section of
the README names the commit and run.

Every view carries the cell name of its level, ``malbork_csf`` for the 8-lane block and
``malbork_csf_x16`` for the derivative, in its file name and inside it: the LEF macro and its
``FOREIGN`` structure, the Liberty cell and library (``malbork_csf_x16_SS`` and so on), the netlist's
top module, the SPEF design and the GDS top cell. The table gives ``malbork_csf``'s file names. The
kit's cells, the SRAM and the via cells keep their names in the GDS, and a cell of one name has the
same content in both levels.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Files
     - Contents
   * - GDS
     - ``malbork_csf.gds``
     - The full layout of the final database with its filler and decap cells, as the sign-off
       judged it. The kit's platform defines no metal density fill, so none is drawn. The SRAMs are
       empty cells.
   * - LEF
     - ``malbork_csf.lef``
     - The abstract: outline, signal pins, and the M9 straps as the ``VDD`` and ``VSS`` pins. M1 to
       M7 are obstructed over the whole block except the monitor keep-out, which is open on M1 to M4,
       and M8 only where the grid has its own shapes.
   * - Liberty
     - ``malbork_csf_SS.lib``, ``malbork_csf_TT.lib``, ``malbork_csf_FF.lib``
     - A timing model of the func mode at each corner, with the clock tree paths. Each corner is
       written in a session of its own on that corner's SPEF, from the functional constraints
       without ``set_driving_cell``, so that the cluster's own drivers take the place of the
       assumed ones. ``VDD`` and ``VSS`` are pg_pins on a voltage map at the corner's voltage.
   * - netlist
     - ``malbork_csf.v``
     - The final Verilog netlist with the scan chains stitched, filler, tap and decap cells included.
   * - scan chains
     - ``malbork_csf_scan_chains.txt``
     - Each chain's domain, length and flops in shift order (see Scan).
   * - SPEF
     - ``malbork_csf_SS.spef``, ``malbork_csf_TT.spef``, ``malbork_csf_FF.spef``
     - The parasitics of the final database for each corner. The kit has one set of extraction rules,
       so the three files hold the same extraction.
   * - SDC
     - ``malbork_csf_MODE_CORNER.sdc`` for the func and shift modes at SS, TT and FF
     - The constraints that the block was closed against, as plain SDC on the block's ports. Each
       port delay includes the clock latency of the register that the block's budgets count from,
       at that corner, so each file goes with the Liberty view of its corner. The clocks are
       propagated, because the Liberty arcs start at the clock pins.

The Liberty views hold the block's nominal delays, because the model writer sets the derates of the
constraints aside. With the block's own derates, run 11's database at SS puts the setup figure of an
input 15 to 40 ps above the Liberty's, and clock to output 20 to 30 ps later. A cell delay derate on
the macro's arcs covers the second, but not the first, since setup checks are not derated as delays.

The clock-to-output tables are measured on the block's parasitics with the load on the pin, at 0,
2.88, 5.76, 11.52, 23.04, 46.08 and 92.16 fF beyond the pin's own capacitance, which is the first
index point. The model writer's own tables add the driving cell's delay into a lumped load and leave
out the resistance of the wire to the pin, so on a long output net they come out early. Each table
holds the latest arrival, so the model has no separate early clock-to-output figure for hold checks
at the receiving registers.

``make check_views`` requires the same pins with the same directions in the LEF, the Liberty and the
netlist, every LEF pin on the edge and layer given under Pins, the SDC views of both modes to load on a
one-instance wrapper of the block, and every setup, hold and clock-to-output figure of the Liberty
within 5 ps of the block's flat timing on the corner's SPEF, taken without derates as the model is.
The flat setup and hold figures at an input come from its longest and shortest path to each clock,
and the clock-to-output figure at an output from its latest arrival with the constraints' output load.

The check also requires the level's cell name in every view as listed above, and it holds the names
of the netlist's modules and of the GDS cells to those of the other level's released views, listed
with a digest of each by ``make release_view_names``. ``flow/release_view_names.txt`` holds the names
of run 32's views of ``malbork_csf``, and ``flow/release_view_names_x16.txt`` those of run 34's views
of the derivative. ``malbork_csf`` is held to the second list and ``malbork_csf_x16`` to the
first. A name that both hold with different content fails, because a chip that places both levels
would get two different definitions of one name. A level is not held to its own earlier release,
because its new views replace that release's. Run 32's views passed every item at SS, TT and FF in
both modes, the Liberty's setup and hold figures within 0.00 ps and its clock-to-output figures
within 0.07 ps of flat timing. The name rule of each level against the other's list, as written for
release 1.2.1, passes with no netlist module and no differing GDS cell of one name.

16-lane derivative
------------------

The derivative ``malbork_csf_x16`` is the same block built at 16 tap lanes (specification, section
16-lane derivative). On cache hits it accepts one interior lookup every clock, where ``malbork_csf``
accepts one every two, and its ID register reads 0x0C5F0110. The ports, handshakes, registers,
clocks, modes, resets, port budgets, boundary conditions, keep-out rule and scan rule are those of
``malbork_csf`` given above. Run 34 is a clean ``make signoff LANES=16`` at commit e21b678, with the
tree step's buffers on the outputs of the ``aclk`` registers that launch into ``clk``. The other
eight of the project's steps passed in it, and the sign-off command failed on one item only: the
pending list still held a row for hold at FF, under which nothing failed. With the row removed, the
command passed on the same build (SIGNOFF PASS, 29 checks passed). Figures of the derivative in
this section come from run 34 unless they name run 16, whose pins, outline and bump grid every
later run repeats.

.. list-table:: Differences from ``malbork_csf``
   :header-rows: 1

   * - Item
     - ``malbork_csf`` (run 32)
     - Derivative (run 34)
   * - tap lanes, ID bits 7:0
     - 8
     - 16
   * - lookups accepted on interior hits
     - one every two clocks
     - one every clock
   * - latency, accepted to result valid
     - 23 edges
     - 22 edges
   * - die
     - 236.925 x 189.540 um, 44,906.76 um2
     - 245.700 x 196.560 um, 48,294.79 um2
   * - core
     - 232.578 x 185.220 um
     - 241.380 x 192.240 um
   * - placement regions
     - none
     - crossbar and tags, in the middle band
   * - cells after the tree and the ECO
     - 120,358
     - 137,487
   * - signal pins
     - 580
     - 580, the same ports in the same order
   * - scan flops
     - 8,859 in 16 chains
     - 9,364 in 16 chains
   * - bumps of each rail
     - 25, 5 columns by 5 rows
     - 35, 7 columns by 5 rows
   * - power on the workload
     - 70.62 mW, 8.69 mW in the clock network
     - 70.92 mW, 7.75 mW in the clock network
   * - static drop, VDD and VSS
     - 2.36% and 2.24%
     - 2.31% and 2.38%
   * - ``clk`` insertion at SS
     - 260.5 to 291.8 ps
     - 262.9 to 293.2 ps
   * - cell name of the views
     - ``malbork_csf``
     - ``malbork_csf_x16``

Outline
~~~~~~~

Coordinates are measured from the lower-left corner of the derivative's die, as for ``malbork_csf``.
The outline comes from run 16's floorplan stage (``floorplan: die 245.700 x 196.560 um, ratio
1.2500`` and ``floorplan: core 241.380 x 192.240 um (712 rows, 4470 sites)``).

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
     - Size
   * - die
     - 0 to 245.700
     - 0 to 196.560
     - 245.700 x 196.560 um, 48,294.79 um2
   * - core (standard-cell rows)
     - 2.160 to 243.540
     - 2.160 to 194.400
     - 241.380 x 192.240 um
   * - die centre
     - 122.850
     - 98.280
     -
   * - monitor keep-out
     - 135.850 to 149.850
     - 76.280 to 90.280
     - 14 x 14 um
   * - keep-out with its 1 um halo
     - 134.850 to 150.850
     - 75.280 to 91.280
     - 16 x 16 um

The keep-out keeps its place relative to the die centre (20 um east and 15 um south) and is kept
free as described under Monitor keep-out. The placement regions of the crossbar and the tags lie
inside the core and change nothing at the boundary.

Pins
~~~~

The derivative has ``malbork_csf``'s 580 signal pins on the same edges, layers and pitches, in the
same order, with the same size. Each pin keeps its offset from the die centre to within 0.02 um, so
its position is ``malbork_csf``'s (section Pins) moved 3.504 um north on the west edge and 4.368 um
east on the north and south edges. The positions below were read from run 16's final database.

.. list-table:: Pins by interface and edge, derivative (run 16)
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Pins
     - Pin centres (um)
   * - result
     - ``res_valid``, ``res_ready``, ``res_data[31:0]``
     - west
     - M4
     - 34
     - y = 49.020 to 68.028
   * - request
     - ``req_valid``, ``req_ready``, ``req_data[127:0]``
     - west
     - M4
     - 130
     - y = 73.212 to 147.516
   * - tile request
     - ``fill_req_valid``, ``fill_req_ready``, ``fill_req_tile[19:0]``
     - north
     - M5
     - 22
     - x = 95.676 to 99.708
   * - fill
     - ``fill_valid``, ``fill_ready``, ``fill_data[255:0]``
     - north
     - M5
     - 258
     - x = 100.668 to 150.012
   * - AXI4-Lite
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - south
     - M5
     - 98
     - x = 92.892 to 120.828
   * - clocks and resets
     - ``aclk``, ``aresetn``, ``clk``, ``rst_n``
     - south
     - M5
     - 4
     - x = 122.268 to 123.132
   * - scan
     - ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - M5
     - 34
     - x = 124.572 to 134.076

Power and bumps
~~~~~~~~~~~~~~~

The supply pins are the M9 straps of ``VDD`` and ``VSS``, as for ``malbork_csf``. Their positions
follow from the derivative's floorplan and are not listed here. They are those of the LEF view of
the run that a release of the derivative names.

The bump grid has a pitch of 40 um and is centred on the derivative's own die, with a row and a
column on its centre lines. Its columns stand at x = 2.850, 42.850, 82.850, 122.850, 162.850, 202.850
and 242.850 um and its rows at y = 18.280, 58.280, 98.280, 138.280 and 178.280 um, so the grid is
offset differently from ``malbork_csf``'s. One bump for each rail stands at every grid point, and
its pad is 16 um wide. A strap of the bump's rail is fed at the bump's height when its centre line
lies under the pad, that is within 8 um of the column. ``scripts/power_sources.tcl`` writes these feed
points from the power grid database into ``signoff/malbork_csf_x16.sources.toml``, and ``make
check_power_sources LANES=16`` requires the committed file to equal the points of the grid just
built. Each SRAM is taken at 3 mW, and the limit of 3% per rail covers the block's own grid from
these feed points, as for ``malbork_csf``.

Run 34 drew 70.92 mW on the workload at TT, of which 48.82 mW was in the SRAMs and 7.75 mW in the
clock network. The sign-off's solver gave a drop of 2.3069% (16.1 mV) on VDD, at a clock buffer
(187.434, 161.73), and 2.3756% (16.6 mV) on VSS, at a clock buffer (172.692, 149.58). Run 16, with
the 8-lane block's grid rules, read 3.575% on VDD at a clock buffer north of the keep-out; the
grid's pairs under the bump pads and the pair over the keep-out are turned since (specification,
section Power grid).

Clocks and timing views
~~~~~~~~~~~~~~~~~~~~~~~

The clocks, modes, uncertainties and the 15 ps limit on the offset between ``clk`` and ``aclk`` at
the pins are ``malbork_csf``'s (section Clocks). The trees have 8,586 ``clk`` sinks, 8 of them
SRAMs, and 786 ``aclk`` sinks. At SS their insertion delay is that of ``malbork_csf`` in run 32
within 10 ps, and at TT and FF it is 2 to 18 ps longer. In run 34 the paths from ``aclk`` to ``clk``
keep +28.0 ps of hold at FF with the 23 ps uncertainty (``check_clocks``).

.. list-table:: Clock insertion delay, run 34
   :header-rows: 1

   * - Corner
     - clk insertion
     - clk skew
     - aclk insertion
     - aclk skew
   * - SS
     - 262.9 to 293.2 ps
     - 30.3 ps
     - 279.0 to 295.1 ps
     - 16.2 ps
   * - TT
     - 212.5 to 245.5 ps
     - 33.0 ps
     - 202.0 to 216.9 ps
     - 14.9 ps
   * - FF
     - 186.8 to 224.6 ps
     - 37.7 ps
     - 158.7 to 173.1 ps
     - 14.3 ps

The hand-off views carry the cell name ``malbork_csf_x16`` and have the content given under Hand-off
views. ``make views LANES=16`` writes them into ``build/x16/views``, and ``make check_views
LANES=16`` reads them back. The timing views of each corner are listed below with run 34's worst
slack in the sign-off.

.. list-table:: Timing views by corner, with run 34's worst slack
   :header-rows: 1
   :widths: 8 20 20 28 8 8 8

   * - Corner
     - Liberty, func mode
     - SPEF
     - SDC, func and shift modes
     - Setup, func
     - Setup, shift
     - Hold, both modes
   * - SS
     - ``malbork_csf_x16_SS.lib``
     - ``malbork_csf_x16_SS.spef``
     - ``malbork_csf_x16_func_SS.sdc``, ``malbork_csf_x16_shift_SS.sdc``
     - +7.8 ps
     - over +2.21 ns
     - +12.3 ps
   * - TT
     - ``malbork_csf_x16_TT.lib``
     - ``malbork_csf_x16_TT.spef``
     - ``malbork_csf_x16_func_TT.sdc``, ``malbork_csf_x16_shift_TT.sdc``
     - +131.0 ps
     - over +2.44 ns
     - +5.6 ps
   * - FF
     - ``malbork_csf_x16_FF.lib``
     - ``malbork_csf_x16_FF.spef``
     - ``malbork_csf_x16_func_FF.sdc``, ``malbork_csf_x16_shift_FF.sdc``
     - +187.3 ps
     - over +2.56 ns
     - +2.3 ps

The other views are the GDS ``malbork_csf_x16.gds``, the LEF ``malbork_csf_x16.lef``, the netlist
``malbork_csf_x16.v`` and the scan chain list ``malbork_csf_x16_scan_chains.txt``. Run 34's
read-back passed every item at SS, TT and FF in both modes: the cell name in every view, no netlist
module and no differing GDS cell named as in ``malbork_csf``'s released views, and the Liberty's
setup and hold figures within 0.00 ps and its clock-to-output figures within 0.16 ps of flat
timing. These views come from run 34's database, which passes the sign-off command and every one of
the project's checks.

Scan
~~~~

The chain rule is that of ``malbork_csf`` (section Scan). Run 34's chains hold 9,364 flops.

.. list-table:: Chains, run 34
   :header-rows: 1

   * - Chains
     - Domain
     - Flops in each
     - Data at ``scan_out``
   * - 0 to 7, 10, 11
     - clk
     - 613
     - inverted
   * - 8, 9, 12, 13
     - clk
     - 612
     - not inverted
   * - 14, 15
     - aclk
     - 393
     - inverted

As for ``malbork_csf``, the lengths can change by a flop between runs, so the pattern tool must take
the inversion from the chain list of the run that the release names.
