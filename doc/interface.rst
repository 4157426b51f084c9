Malbork-CSF interface
=====================

The block has four valid/ready interfaces on ``clk`` (request, result, tile request and fill), an
AXI4-Lite slave on ``aclk`` for the light descriptors, and the scan ports. Lookups enter on the west
edge and leave in request order on the same edge. Tiles are requested from the texture L1 and received
on the north edge. The function behind the ports is defined in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 8 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 909 ps, placed near the middle of the edge
   * - ``rst_n``
     - in
     - 1
     - clk
     - south
     - core reset, active low, asynchronous at the pin
   * - ``aclk``
     - in
     - 1
     -
     - south
     - AXI4-Lite clock, 1818 ps, rising edges on every second rising edge of ``clk``
   * - ``aresetn``
     - in
     - 1
     - aclk
     - south
     - AXI reset, active low, asynchronous at the pin
   * - ``req_valid``
     - in
     - 1
     - clk
     - west
     - a lookup is offered
   * - ``req_ready``
     - out
     - 1
     - clk
     - west
     - the block accepts a lookup
   * - ``req_data``
     - in
     - 128
     - clk
     - west
     - request word
   * - ``res_valid``
     - out
     - 1
     - clk
     - west
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     - clk
     - west
     - the neighbour accepts the result
   * - ``res_data``
     - out
     - 32
     - clk
     - west
     - result word
   * - ``fill_req_valid``
     - out
     - 1
     - clk
     - north
     - a tile request is offered to the L1
   * - ``fill_req_ready``
     - in
     - 1
     - clk
     - north
     - the L1 accepts the tile request
   * - ``fill_req_tile``
     - out
     - 20
     - clk
     - north
     - tile key
   * - ``fill_valid``
     - in
     - 1
     - clk
     - north
     - the L1 offers a fill beat
   * - ``fill_ready``
     - out
     - 1
     - clk
     - north
     - the block accepts a fill beat, high only while beats are owed
   * - ``fill_data``
     - in
     - 256
     - clk
     - north
     - fill beat, 16 texels
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - aclk
     - south
     - write address handshake
   * - ``s_axi_awaddr``
     - in
     - 8
     - aclk
     - south
     - write byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - aclk
     - south
     - write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - aclk
     - south
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - aclk
     - south
     - write byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - aclk
     - south
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - aclk
     - south
     - write response, OKAY (00) or SLVERR (10)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - aclk
     - south
     - read address handshake
   * - ``s_axi_araddr``
     - in
     - 8
     - aclk
     - south
     - read byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - aclk
     - south
     - read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - aclk
     - south
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - aclk
     - south
     - read response, OKAY (00) or SLVERR (10)
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - scan mode, bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also the test enable of every clock gate, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - clk, aclk
     - south
     - chain inputs, 14 on clk and 2 on aclk
   * - ``scan_out``
     - out
     - 16
     - clk, aclk
     - south
     - chain outputs, tied low in the RTL until the chains are stitched

Handshakes
----------

Every interface follows the same valid/ready rules.

* A transfer takes place at a rising clock edge at which valid and ready are both high.
* Once valid is high it stays high, with its data stable, until the transfer. This holds for the
  block's outputs and is required of its neighbours, except when the sender's domain is reset.
* Every output of the block comes from a flop. No input reaches an output without passing a flop.
* No ready depends on the same cycle's valid. Every ready is a flop, and ``req_ready`` may be high
  with no lookup offered.
* At 8 lanes ``req_ready`` is low in the cycle after every edge that accepts a lookup, so at most one
  lookup is accepted every two clocks.
* The AXI4-Lite channels follow the AXI4-Lite protocol otherwise. The write address and write data may
  arrive in either order or together.

Port timing
~~~~~~~~~~~

Input and output delays are counted from the mean clock arrival at the port registers (the statement
of work, section Targets).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, input and output
   * - ``req_*``, ``res_*``
     - clk
     - 365 ps
   * - ``fill_*``
     - clk
     - 455 ps
   * - ``s_axi_*``
     - aclk
     - 1,000 ps
   * - ``scan_*``, and every port in shift mode
     - clk
     - 40% of the period

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and the clocks by ``BUFx4_ASAP7_75t_R``, and every output
drives 4 fF.

Formats
-------

Request word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of req_data
     - Field
   * - 31:0
     - x, IEEE FP32
   * - 63:32
     - y, IEEE FP32
   * - 95:64
     - z, IEEE FP32
   * - 98:96
     - light index, 0 to 7
   * - 111:99
     - reserved, ignored
   * - 127:112
     - tag, returned with the result

Result word
~~~~~~~~~~~

``res_data`` is ``{tag, factor}``, with the tag in bits 31:16 and the 16-bit unorm shadow factor in
bits 15:0. Results leave in request order. A null lookup returns the factor 0xFFFF.

Tile request
~~~~~~~~~~~~

``fill_req_tile`` is ``{light[2:0], face[2:0], tile_y[6:0], tile_x[6:0]}``, where tile_x and tile_y
count tiles of 16x16 texels on the face of the light's shadow map. The L1 must answer every accepted
request with 16 beats, and it must answer requests in the order it accepted them. At most four
requests are outstanding, so at most 64 beats are owed.

Fill beat
~~~~~~~~~

Beat k (0 to 15) of a tile carries the 4x4 block at block row k[3:2] and block column k[1:0].
Bits ``fill_data[64r + 16i +: 16]`` hold the texel at x = 4*k[1:0] + i and y = 4*k[3:2] + r of the
tile, for r and i from 0 to 3. Texels are unsigned 16-bit depths.

Registers
---------

The register map is on AXI4-Lite with an 8-bit byte address and 32-bit data. Light n (0 to 7) has four
words at byte address 16n.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00 + 16n
     - DEPTH_A
     - RW
     - 0x00000000
     - constant A, FP32
   * - 0x04 + 16n
     - DEPTH_B
     - RW
     - 0x00000000
     - constant B, FP32
   * - 0x08 + 16n
     - BIAS
     - RW
     - 0x00000000
     - bias in bits 15:0, unorm16. Bits 31:16 read 0 and ignore writes.
   * - 0x0C + 16n
     - FACE
     - RW
     - 0x00000000
     - enable in bit 31, FACE_LOG2 in bits 3:0. Other bits read 0 and ignore writes.
   * - 0x80
     - INVALIDATE
     - W
     - reads 0
     - bit n invalidates the tiles of light n
   * - 0x84
     - STATUS
     - R
     - see below
     - state of the invalidate handshake, the core and the cache
   * - 0x88
     - ID
     - R
     - 0x0C5F0108
     - bits 31:16 0x0C5F, bits 15:8 version 0x01, bits 7:0 TAP_LANES (0x08 as delivered, 0x10 at 16
       lanes)

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - an invalidate is pending (``inv_req`` high)
   * - 1
     - the core is running (out of reset)
   * - 8
     - a pass is parked on a miss (``stall_q``)
   * - 9
     - a tile request is open, that is listed as outstanding or with its last beat in the fill
       register
   * - 10
     - an invalidate is pending in the core (``inv_req`` seen and not yet acknowledged)
   * - other
     - read 0

Bits 8 to 10 come from the core domain and are sampled at the aclk edge that accepts the read.

With no traffic after both resets STATUS reads 0x00000002.

Access rules
~~~~~~~~~~~~

* ``s_axi_wstrb`` selects the bytes written in DEPTH_A, DEPTH_B, BIAS and FACE. A write with no strobe
  set to DEPTH_A, DEPTH_B, BIAS or FACE changes nothing and responds OKAY.
* A write to FACE with any strobe set invalidates that light's tiles. Its new value is held until
  the tiles are cleared and takes effect at the edge at which ``s_axi_bvalid`` rises.
* A write to INVALIDATE with ``s_axi_wstrb[0]`` set and a nonzero ``s_axi_wdata[7:0]`` invalidates the
  named lights, and ``s_axi_bvalid`` rises after they are cleared. Any other write to INVALIDATE
  responds OKAY at once and does nothing. A read of INVALIDATE returns 0 with OKAY.
* A write to STATUS or ID responds SLVERR and changes nothing.
* An access to an unmapped address (0x8C to 0xFF), or to any address with bits 1:0 not zero, responds
  SLVERR. A write there changes nothing and a read returns 0.
* A read of FACE returns the value in use. The value of a FACE write that waits for its invalidate is
  not visible until the write responds.
* A lookup on a disabled light, or on a light whose FACE_LOG2 lies outside 4 to 11, is a null lookup
  and returns 0xFFFF. A FACE_LOG2 outside that range is stored and read back as written.
* One write and one read are handled at a time. A new write is not accepted until the previous write's
  response has been taken and, after an invalidating write, until the core has dropped its
  acknowledge.

Ordering
--------

The table gives the outcome wherever two requests can meet on one address or resource. Where it says
that the order is free, the testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - descriptor write and lookups of that light
     - A lookup copies its light's descriptor at its accepting edge. A write to DEPTH_A, DEPTH_B or BIAS
       takes effect at the aclk edge at which ``s_axi_bvalid`` rises for it. A lookup accepted at that
       edge or earlier uses the old value, and a lookup accepted later uses the new one.
   * - FACE write and lookups of that light
     - ``s_axi_bvalid`` rises only after the light's tiles are cleared, and the new value takes
       effect at that edge by the rule above. No lookup with the new FACE_LOG2 can hit a tile cached
       before the write. A lookup accepted earlier and still in flight at the clear may read tiles of
       either map, each sub-pass with whatever is cached when it reads or what the L1 serves when it
       fetches.
   * - invalidate and a fill in progress
     - The invalidate waits until every accepted tile request has received its 16 beats and every
       beat has been written, so the tiles in flight are installed and then cleared. No tile request
       is presented while the invalidate is pending.
   * - invalidate and a parked pass
     - The clear does not wait for the parked pass and leaves the tiles that the pass holds valid
       for it until it leaves. The pass stays parked, compares again after the clear, and requests
       the tiles that it still misses, the first at the edge after the clear. It meets at most one
       clear short of a tile for each tile that it misses, however many invalidating writes follow
       one another, and no lookup accepted after a write's response reads a tile cached before it.
   * - invalidate and a tile request presented but not accepted
     - The invalidate waits for the L1 to accept the request and deliver its beats.
   * - two invalidating writes
     - They are handled one after the other, in the order of their write handshakes.
   * - two writes to one register
     - The later write's value remains. Writes take effect in the order of their responses.
   * - read and write of one register
     - A read accepted at the aclk edge at which the write's ``s_axi_bvalid`` rises, or earlier,
       returns the old value, and a read accepted later returns the new one.
   * - fill beat and a pass read on the SRAMs
     - They never use the SRAMs in the same cycle. A waiting beat is written first and the read
       follows. This is not visible at the ports except through the latency of a miss.
   * - two lookups that miss on one tile
     - The tile is requested once. Lookups leave in request order, so the second finds it installed.
   * - result backpressure and new lookups
     - A low ``res_ready`` holds the result FIFO head and never stalls the pipeline. ``req_ready`` is
       low whenever 24 accepted lookups have not yet been delivered.
   * - lookup accepted as the pipeline stalls
     - It waits in the skid register with the descriptor copied at its accepting edge, and
       ``req_ready`` is low until it has moved on.

Resets
------

Each reset pin passes two synchronizer flops and a third flop of its own clock. The ready flops of a
domain take the synchronizer output and the rest of its logic takes the third flop, so every port
closes one edge before the logic behind it is reset. The table counts edges of the domain's clock
(``clk`` for ``rst_n``, ``aclk`` for ``aresetn``), with edge 1 the first edge at which the synchronizer
samples the pin low. Edge 1 is the first edge after the pin falls, or the next one if that sample
resolves high.

.. list-table:: Reset entry
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - At the ports
   * - 1 to 3
     - Transfers continue. A transfer at edge 3 is the last that a ready of the domain accepts.
   * - 3
     - The ready flops load 0, so ``req_ready`` and ``fill_ready``, or ``s_axi_awready``,
       ``s_axi_wready`` and ``s_axi_arready``, are low after this edge.
   * - 4
     - The logic is reset, which ends every lookup or transfer in progress. The valid outputs load 0,
       so ``res_valid`` and ``fill_req_valid``, or ``s_axi_bvalid`` and ``s_axi_rvalid``, are low after
       this edge. A result or response taken at edge 4 is still correct.
   * - 4 and later
     - The logic is reset at every edge up to the third edge after the last edge that samples the pin
       low.

On release, counting the first edge that samples the pin high as edge 1, the logic is reset for the
last time at edge 3 and the ready flops may load 1 at edge 4. A lookup, or an AXI address or write
data, offered from the first cycle after the reset is therefore accepted at edge 5 at the earliest.
The minimum lengths are 8 clk cycles for ``rst_n`` and 4 aclk cycles for ``aresetn``, and ``rst_n``
must be asserted together with the resets of the L1's tile-request and fill channel and of the
request and result neighbours.

A core reset also closes the AXI write channel. ``s_axi_awready`` and ``s_axi_wready`` load 0 at the
first aclk edge after clk edge 2 of the core reset, which is clk edge 3 or 4. They may load 1 again
at the first aclk edge after the core's last reset edge.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Transfer in progress
     - rst_n alone
     - aresetn alone
   * - lookups accepted and not yet delivered
     - Discarded, and no result is returned for them. A result taken before ``res_valid`` fell is
       correct.
     - Completed with the descriptors that they copied.
   * - lookup accepted after the AXI logic entered reset
     - Not applicable.
     - Every light reads as disabled, so the lookup is null and returns 0xFFFF. The registers return to
       their reset values at the first aclk edge at which the AXI logic is in reset, and a lookup
       accepted at that edge or earlier uses the old values.
   * - tile request presented or accepted, beats owed
     - Dropped by the block and, by the reset rule, by the L1. No beat is accepted until a new request
       has been accepted.
     - Continues.
   * - fill beat offered
     - Not accepted while the core is in reset.
     - Continues.
   * - AXI write accepted, no response yet
     - A descriptor write completes. A FACE or INVALIDATE write completes without waiting for the core,
       because a core reset clears every tag.
     - Dropped with no response. The registers return to their reset values.
   * - AXI write not yet accepted
     - Waits until the core has left reset.
     - Dropped.
   * - AXI response or read data offered
     - Continues.
     - Dropped with ``s_axi_bvalid`` or ``s_axi_rvalid``.
   * - AXI read
     - Served, and STATUS bit 1 reads 0 while the core is in reset.
     - Dropped with no data.
   * - invalidate handshake
     - ``inv_ack`` falls. The waiting write completes, and the next write waits for the core.
     - ``inv_req`` falls. Whether the tiles were cleared is free. The core drops ``inv_ack`` before the
       AXI logic leaves reset, so the first write after the reset starts a new handshake.
