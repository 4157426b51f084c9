Malbork-CSF integration notes
=============================

Malbork-CSF is delivered as one flat ASAP7 hard macro, placed twice in each shader cluster between the
texture L1 and the address stage. The core is a rectangle of 1.25:1, sized for 46% utilization at the
first placement, and contains eight 256x64 SRAMs. The macro's ports and registers are specified in
the interface specification.

Resets
------

``rst_n`` must be asserted together with the reset of the L1's tile-request and fill channel and with
the resets of the request and result neighbours. A core reset drops every tile request and every
lookup in flight, so a neighbour that kept its state would later deliver beats or wait for results
that no longer belong to any request. The L1 must drop the beats it owes the block when ``rst_n`` is
asserted.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Minimum length
   * - ``rst_n``
     - clk
     - 8 clk cycles
   * - ``aresetn``
     - aclk
     - 4 aclk cycles

Both resets are asynchronous at the pin and may be asserted in any order. ``aresetn`` may be asserted
alone, for example to reprogram the light descriptors. The block's own synchronizers handle the
release.

Clocks
------

``aclk`` is ``clk`` divided by two outside the block, with its rising edges on every second rising edge
of ``clk``. The block times every path between the two clocks in one core period. The rising edges of
``clk`` and ``aclk`` must reach the macro pins within 15 ps of each other, at every corner. This
offset is already part of the block's inter-clock uncertainty (42 ps for setup and 23 ps for hold), so
a larger offset invalidates the block's timing.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk
     - aclk
     - scan_mode, scan_en
   * - func
     - 909 ps
     - 1818 ps, in phase
     - 0, 0
   * - shift
     - 5 ns
     - 5 ns, in phase
     - 1, 1

Inside the block both clock trees have an insertion delay under 300 ps at SS, and the Liberty views
carry the figure for each corner. Run 11 measured clk at 265.0 to 291.7 ps and aclk at 271.5 to
286.8 ps at SS, on the extracted wires.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - west
     - M4
     - ``req_*``, ``res_*``
   * - north
     - M5
     - ``fill_req_*``, ``fill_*``
   * - south
     - M5
     - ``s_axi_*``, ``aclk``, ``aresetn``, ``scan_*``, and ``clk`` and ``rst_n`` near the middle

Pins are in the order of the data bits along each edge. Signals use M1 to M7 inside the macro, and
its grid uses M9 (M8 is left empty; see Power).

Power
-----

The block's grid ends in M9 vertical straps, in VDD and VSS pairs 1.6 um wide with centres 5 um
apart. M8 carries short ties between straps of one net in the SRAM rows, and the abstract obstructs
every layer to M9 over the whole block. The pairs stand over each SRAM, under the bump pads that
reach the core edges and the centre, over each channel between SRAMs and evenly between. The block's
static IR drop of at most 3% per rail is judged with one bump for each rail on a 40 um grid centred
on the die (a row and a column on its centre lines), each with a 16 um pad that lands on every M9
strap of its rail under it. The strap positions are chosen from that grid, so the cluster's bumps
must keep that grid and its offset, or the block's drop must be judged again. The cluster's own drop
to the bumps adds to the block's, and its share of the total budget is the cluster's. Each SRAM is
taken at 3 mW.

Keep-out
--------

The block leaves a 14 x 14 um area free for the cluster's thermal and voltage monitor, centred 20 um
east and 15 um south of the core centre, where the block's hot spot lies. No cell of the block lies
within it or within a 1 um halo around it, and the block routes nothing on M1 to M4 there, rails
included. The monitor may use M1 to M4 inside the area. The block's own wires cross above it on M5 to
M7.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - full layout of the macro
   * - LEF
     - abstract with pins, obstructions and the M9 straps
   * - Liberty
     - timing model for each corner (SS, TT, FF)
   * - netlist
     - final Verilog netlist with scan inserted
   * - SPEF
     - parasitics for each corner
   * - SDC
     - constraints for the func and shift modes

Figures that rest on the SRAMs' typical-only model are estimates, and the SRAM timing is derated by
10% in every corner for that reason.

Scan
----

The block has sixteen scan chains, fourteen on ``clk`` and two on ``aclk``, with inputs ``scan_in``
and outputs ``scan_out``. Every flop is a scan flop whose only output is inverted, so each chain
inverts the shifted data. In shift mode ``scan_mode`` and ``scan_en`` are both high and both clocks run
at 5 ns in phase. ``scan_mode`` bypasses the reset synchronizers, so ``rst_n`` and ``aresetn`` act
directly and must be held inactive while shifting. ``scan_en`` also forces every clock gate open. In
functional mode both pins must be held low.
