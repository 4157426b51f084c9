Malbork-CSF specification
=========================

Malbork-CSF is the cube shadow-map filter of the GPU texture unit. A lookup carries a light-to-fragment
vector and a light index. The block selects a cube face, builds a 4x4 footprint of depth texels with
bilinear weights, compares each texel with a reference depth and returns the weighted fraction of lit
texels as a 16-bit unorm shadow factor. The GPU carries 128 instances, two in each shader cluster.

The block is one flat ASAP7 hard macro timed at 1.1 GHz (top module ``malbork_csf``). Eight 256x64
SRAMs hold a cache of 32 depth tiles, and eight light descriptors are programmed over AXI4-Lite. The
ports, the handshakes and the register map are given in the interface specification, which also
states the outcome wherever two requests meet on one address or resource.

The parameter ``TAP_LANES`` sets the number of taps compared per cycle. It is 8 in the delivered
block, 16 in the derivative (section 16-lane derivative), and no other value is supported. It was
set from the trial synthesis, in which the whole design came to 123,056 cells at 16 lanes and
112,287 at 8. The estimate in section Floorplan was about 47,000 and the statement of work names
about 50,000, so 8 lanes is the nearer. At 8 lanes each pass takes two cycles, and the throughput
and latency limits of the statement of work (section Function) change with it.

A partition was considered and not taken. The block routes flat with its eight SRAMs, and a partition
would add budgets and abstracts without relieving the critical cycles, which lie inside one unit or
between the banks and the crossbar.

16-lane derivative
------------------

The derivative ``malbork_csf_x16`` is the same design at ``TAP_LANES = 16``. The macro
``CSF_TAP_LANES`` sets the default of the top's ``TAP_LANES`` in ``rtl/malbork_csf.sv``, and the
default is 8 when the macro is not defined, so the 8-lane block builds as before. The derivative's
design description (``designs/malbork_csf_x16.json``) defines it for simulation, synthesis and
equivalence alike, and ``make ... LANES=16`` gives it to the flow (``-DCSF_TAP_LANES=16``) and
builds the derivative into its own build folder, ``build/x16``, under its own sign-off
configuration, ``signoff/malbork_csf_x16.toml``, which includes its own locked limits. The top
module ``malbork_csf``, the ports, the clocks ``clk`` and ``aclk``, the modes ``func`` and ``shift``
and the path groups ``crossbar`` and ``tags`` keep release 1.0's names.

At 16 lanes a pass is one sub-pass. The latency is 22 edges, the bound, with no spare stage, and
with a lookup accepted at every clock a credit is held for 23 edges against the result FIFO's 24,
which leaves one spare credit. A timing fix must therefore close without adding a stage. On interior
hits the block takes one lookup per clock (hit interval 1.0 of plan). The bench under the
derivative's configuration measured both on the RTL: latency 22 and 2,399 clocks for 2,399 intervals
at 16 lanes. The derivative's hand-off views carry the cell name ``malbork_csf_x16`` (integration
notes, section Hand-off views). Run 16 built them under release 1.0's name.

Compact derivative
------------------

The compact derivative ``malbork_csf_x16c`` is the 16-lane derivative in a smaller outline, for a
cluster floorplan that wants the block smaller. Its RTL and its synthesized netlist are those of
``malbork_csf_x16``, byte for byte: ``make check_netlist LANES=16 OUTLINE=compact`` compares the
netlist's SHA-256 digest with the committed digest of ``malbork_csf_x16``'s netlist
(``flow/malbork_csf_x16_synth.sha256``, written by ``make netlist_digest LANES=16``), and ``make
check_netlist_selftest LANES=16 OUTLINE=compact`` fails it on a copy with one cell changed. The
bench, coverage, mutants and proofs of the derivative therefore hold for it; its final netlist is its
own layout's and is judged on its own by the sign-off (equivalence, gate-level runs) and by the scan
shift. ``make ... LANES=16 OUTLINE=compact`` builds it into ``build/x16c`` under its own sign-off
configuration, ``signoff/malbork_csf_x16c.toml``, which includes its own locked limits (the
derivative's, with a die-area goal of at most 40,000 um2) and its own feed points. The top module,
ports, clocks, modes, path groups and port prefixes are the other levels'. Its hand-off views carry
the cell name ``malbork_csf_x16c``.

The statement of work's 46% starting utilization sets the outline of the two released levels, and
they keep it. The compact derivative is a derivative in another outline: a rectangle 1.25 wide to 1
tall with a die of at most 40,000 um2, which places the same cells at about 56% starting
utilization. ``check_floorplan`` holds each level to its own planned figure (46% for
``malbork_csf`` and ``malbork_csf_x16``, 56% for ``malbork_csf_x16c``, each within 1 point). Every
other target holds unchanged: clocks, uncertainty, port budgets, latency, keep-out size and offset
from the centre, pin edges and layers, zero overflow, SLVT share and static drop.

Function
--------

Everything in this section is bit-exact. The Python reference model (``model/csf_model.py``) follows it
literally and is the reference for every result of the testbench. FP32 fields are named sign ``s``,
exponent ``e`` (8 bits) and fraction ``f`` (23 bits). Axes are numbered x = 0, y = 1, z = 2.

Face select
~~~~~~~~~~~

A component with ``e = 0`` is zero, so denormals are flushed and the sign of a zero has no effect. A
component with ``e = 255`` is special (infinity or NaN). The magnitude key of a component is the
31-bit value ``{e, f}``, taken as 0 when ``e = 0``.

The major axis is x when its key is at least the keys of y and z, else y when its key is at least the
key of z, else z. Ties therefore go x before y before z. The face is ``2*axis + s`` of the major
component, with faces numbered 0 (+X), 1 (-X), 2 (+Y), 3 (-Y), 4 (+Z) and 5 (-Z). The table gives the
axis and sign that each face uses for its major coordinate ``ma`` and its face coordinates ``sc`` and
``tc``.

.. list-table:: Face table
   :header-rows: 1

   * - Face
     - ma axis, sign
     - sc axis, sign
     - tc axis, sign
   * - 0 (+X)
     - 0, +
     - 2, -
     - 1, -
   * - 1 (-X)
     - 0, -
     - 2, +
     - 1, -
   * - 2 (+Y)
     - 1, +
     - 0, +
     - 2, +
   * - 3 (-Y)
     - 1, -
     - 0, +
     - 2, -
   * - 4 (+Z)
     - 2, +
     - 0, +
     - 1, -
   * - 5 (-Z)
     - 2, -
     - 0, -
     - 1, -

The value of sc is the table sign times the component on the sc axis, and tc likewise. The effective
sign of sc is the component's sign inverted when the table sign is minus.

Null lookups
~~~~~~~~~~~~

A lookup is null when any component is special, when all three components are zero, when its light is
disabled (FACE bit 31 low) or when its light's FACE_LOG2 lies outside 4 to 11. A null lookup makes one
pass with every bank disabled, reads no texel, requests no tile and returns the factor 0xFFFF, because
all 16 taps are forced lit. Its result is returned in order like any other.

Reciprocal
~~~~~~~~~~

All three reciprocals ``1/|v_k|`` are formed, because a pass on a neighbouring face uses that face's
own major axis. For a zero component ``RM_k = 0`` and the flag ``zero_k`` is set. Otherwise a seed is
read from a 256-entry table indexed by the top eight fraction bits and refined by one Newton-Raphson
step:

.. list-table:: Reciprocal
   :header-rows: 1

   * - Quantity
     - Definition
     - Width
   * - m
     - 2^23 + f
     - 24
   * - idx
     - f[22:15]
     - 8
   * - SEED[idx]
     - floor(2^19 / (513 + 2*idx)), values 512 to 1022
     - 10
   * - P
     - m * SEED[idx]
     - 34
   * - Q
     - 2^34 - P
     - 35
   * - Qt
     - Q >> 9
     - 26
   * - RM_k
     - (SEED[idx] * Qt) >> 10
     - 24

``RM_k * 2^-24`` approximates ``1/(m*2^-23)``, and the exponent ``e_k`` is kept beside it, so
``1/|v_k| = RM_k * 2^-24 * 2^-(e_k - 127)``. Over all 2^23 fractions ``RM_k`` is never above the exact
value and its relative error is at most 8.4e-6 (2^-16.9). The seed alone is within 2^-8.4. The RTL
builds the table with a constant function.

Face coordinates and weights
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``L = FACE_LOG2`` and ``N = 2^L`` the coordinate along sc is formed from the major component ma
as follows, and the coordinate along tc in the same way.

.. list-table:: Face coordinate
   :header-rows: 1

   * - Quantity
     - Definition
   * - Pm
     - (2^23 + f_sc) * RM_ma, 48 bits
   * - rsh
     - 40 + e_ma - e_sc - L
   * - T
     - 0 when sc is zero or rsh >= 48, else Pm >> rsh
   * - u8
     - T (negated when sc is negative) + 2^(L+7) - 128, 21-bit two's complement with 8 fraction bits

``u8`` is the texel coordinate ``u = s*N - 0.5`` with ``s = (sc/|ma| + 1)/2``, scaled by 256. The
integer part is ``fu = u8 >>> 8`` (arithmetic shift) and the fraction is ``fx = u8[7:0]``. The tc
coordinate gives ``v8``, ``fv`` and ``fy``.

Tap ``t = 4*r + c`` (column c and row r, both 0 to 3) sits at home-face texel
``(i, j) = (fu - 1 + c, fv - 1 + r)``. The column weights are (256 - fx, 256, 256, fx) for c = 0 to 3,
the row weights are (256 - fy, 256, 256, fy) for r = 0 to 3, and the weight of a tap is the product of
its column and row weights. The 16 weights always sum to 9*2^16 = 589,824.

Reference depth
~~~~~~~~~~~~~~~

Each light holds FP32 constants A and B and a 16-bit BIAS. For each axis k the depth
``d_k = A + B/|v_k|`` is formed in fixed point with 32 fraction bits. Magnitudes saturate at
``SAT = 2^41 - 1``.

.. list-table:: Reference depth
   :header-rows: 1

   * - Quantity
     - Definition
   * - TA
     - 0 when e_A = 0, SAT when e_A = 255. Otherwise M = 2^23 + f_A and sh = e_A - 118. For
       sh >= 0 the magnitude is M << sh, saturated to SAT when it reaches 2^41. For sh < 0 it is
       M >> -sh, which is 0 when -sh >= 24. TA takes the sign of A.
   * - TB_k
     - 0 when e_B = 0. SAT when e_B = 255 or zero_k. Otherwise Pb = (2^23 + f_B) * RM_k (48 bits)
       and sh = e_B - e_k - 15. For sh >= 0 the magnitude is Pb << sh, for sh < 0 it is Pb >> -sh
       (0 when -sh >= 48), and either is saturated to SAT when it reaches 2^41. TB_k takes the sign
       of B.
   * - D
     - TA + TB_k, 43-bit two's complement
   * - Dc
     - D clamped to the range 0 to 2^32
   * - d16
     - (Dc * 65535 + 2^31) >> 32, which is unorm16 rounded half up
   * - ref_k
     - max(d16 - BIAS, 0), with BIAS taken from bits 15:0 of the BIAS register

A texel is lit when ``ref <= texel``, both as unsigned 16-bit values.

Edge remap and passes
~~~~~~~~~~~~~~~~~~~~~

A tap with ``0 <= i < N`` and ``0 <= j < N`` stays on the home face and belongs to pass 0. Any other tap
is moved to a neighbouring face using doubled 3-D coordinates. Texel (i, j) on face F has
``P[ma axis] = ma sign * N``, ``P[sc axis] = sc sign * (2i + 1 - N)`` and
``P[tc axis] = tc sign * (2j + 1 - N)``, with the signs taken from F's row of the face table. The
overshoots are ``ou = |P[sc axis]| - N`` and ``ov = |P[tc axis]| - N``.

* When ``ou > 0`` and either ``ov <= 0`` or ``ou >= ov``, the tap moves along u and belongs to pass 1.
  The new face F' has the sc axis as its major axis, with the sign of ``P[sc axis]``. Then
  ``P'[sc axis] = that sign * N`` and ``P'[old ma axis] = ma sign * (N - ou)``, and the third axis
  keeps its value.
* Otherwise (``ov > 0``) the tap moves along v and belongs to pass 2, in the same way with the tc axis
  and ov.

The position on F' is ``i' = (sc' sign * P'[sc' axis] + N - 1)/2`` and
``j' = (tc' sign * P'[tc' axis] + N - 1)/2`` with the axes and signs of F' from the face table, each
clamped to 0 to N - 1. Only a corner tap needs the clamp. A corner tap, off the face in both
directions, therefore follows the axis with the larger overshoot, goes to u on a tie, and is clamped
onto that face.

Pass 0 is always present. Pass 1 is present when any tap moves along u, and its face is the F' of those
taps. Pass 2 is present when any tap moves along v. Passes are issued in the order 0, 1, 2, so an
interior footprint makes one pass, an edge footprint two and a corner footprint three. Pass 0 uses
``ref`` of the home face's ma axis, pass 1 that of the home sc axis and pass 2 that of the home tc axis.
Each is the major axis of the pass's own face.

Windows, banks and keys
~~~~~~~~~~~~~~~~~~~~~~~

Each pass reads a 4x4 window on its face at ``x0 = min(min i', N - 4)`` and
``y0 = min(min j', N - 4)``, the minima taken over the taps of that pass. Texel (X, Y) lies in word
column ``W = X >> 2`` and in bank ``b = {Y[1:0], W[0]}``. Each bank b is set up as follows.

.. list-table:: Bank mapping
   :header-rows: 1

   * - Quantity
     - Definition
   * - Yb
     - y0 + ((b[2:1] - y0[1:0]) mod 4)
   * - Wb
     - W0 when W0[0] = b[0], else W0 + 1, with W0 = x0 >> 2
   * - enable
     - W0[0] = b[0], or x0[1:0] != 0
   * - kb
     - {(Yb >> 4) != (y0 >> 4), (Wb >> 2) != (x0 >> 4)}, the tile row and column offset
   * - alow
     - {Yb[3:2], Wb[1]}
   * - SRAM address
     - {slot[4:0], alow}, with the slot holding key kb

The window spans at most four tiles. Key k = 2*tr + tc is ``{light[2:0], F[2:0], ((y0 >> 4) + tr)[6:0],
((x0 >> 4) + tc)[6:0]}`` (20 bits), and it is used when an enabled bank has ``kb = k``. A window touches
4 rows and at most 2 word columns, which are 8 words in 8 different banks, so every pass reads in one
cycle.

After the read, tap t of the pass at texel (X, Y) takes the 16-bit texel at select
``{Y[1:0], X[2:0]}`` of the 512-bit read vector, which is lane ``X[1:0]`` of bank ``{Y[1:0], X[2]}``
(bits ``64*b + 16*lane`` upward). The pass mask has bit t set for each tap of the pass.

Reduction and rounding
~~~~~~~~~~~~~~~~~~~~~~

For every tap t of a pass, ``lit = null | (ref <= texel)`` and the term is the tap's weight when lit,
else 0. S is the sum of the terms over all passes of the lookup, at most 589,824. The factor is
``floor((65535*S + 294912) / 589824)``, which is rounded half up.

Tile layout
~~~~~~~~~~~

A tile is 16x16 texels of 16 bits. A 64-bit word holds texels x = 4w to 4w + 3 of one row, texel
4w + i in bits ``16i`` upward, so a tile row is four words. Fill beat k of a tile (0 to 15) carries
the rows 4*k[3:2] to 4*k[3:2] + 3 and the columns 4*k[1:0] to 4*k[1:0] + 3. Its row r (0 to 3) is one
word, written into bank ``{r[1:0], k[0]}`` at address ``{slot, k[3:2], k[1]}``. A beat therefore
writes four banks, and fills run at one beat a clock. The beat's bit format is given in the interface
specification.

Test content
~~~~~~~~~~~~

The testbench's model of the texture L1 serves tiles whose texels are a function of light, face, x, y
and an 8-bit generation number per light. The testbench increments a light's generation whenever it
changes that light's shadow map, before it invalidates the light. All arithmetic is on 32 bits and
wraps.

.. code-block:: text

   h = ((light << 27) | (face << 24) | (gen << 16)) ^ (x * 0x9E37) ^ ((y * 0x79B9) << 8)
   h = (h ^ (h >> 13)) * 0x5BD1E995
   h = h ^ (h >> 15)
   texel = h & 0xFFFF

The reference model and the testbench implement exactly this function.

Pipeline
--------

Each lookup passes stages 1 to 10 once. Stage 11 then issues its passes, each as ``16/TAP_LANES``
sub-passes of ``TAP_LANES`` taps on consecutive cycles (taps 0 to 7, then 8 to 15, at 8 lanes), and
every sub-pass passes stages 11 to 21 on its own. Stage 19 adds the sub-passes and passes of a lookup,
and only the last sub-pass of a lookup makes a result.

.. list-table:: Pipeline
   :header-rows: 1

   * - Stage
     - Register contents
     - Unit
   * - 1
     - request register with the light's descriptor, both taken at the accepting edge
     - ``csf_request_port``
   * - 2
     - face, major axis, sc and tc fields and null flag, with the reciprocal seed and mantissa of each axis
     - ``csf_face_select``, ``csf_reciprocal``
   * - 3
     - mantissa times seed of each axis, with the shift counts, the texel offset and the A magnitude
     - ``csf_reciprocal``, ``csf_project``
   * - 4
     - three reciprocals after the Newton correction, signed A term
     - ``csf_reciprocal``, ``csf_project``
   * - 5
     - products sc*r, tc*r and the three B*r_k in carry-save form (a sum and a carry word each), from
       13 radix-4 Booth rows
     - ``csf_project``
   * - 6
     - full products, after the carry-propagate adds
     - ``csf_project``
   * - 7
     - products shifted into place, B terms saturated
     - ``csf_project``
   * - 8
     - u8 and v8, and A + B*r_k added and clamped
     - ``csf_project``
   * - 9
     - the three ref_k, rounded to unorm16 with BIAS subtracted
     - ``csf_project``
   * - 10
     - 16 taps remapped, pass per tap, pass faces, pass count
     - ``csf_tap_generator``
   * - 11
     - one sub-pass a cycle with its window, up to four keys, bank addresses, selects, mask and depth
     - ``csf_pass_sequencer``
   * - 12
     - the sub-pass again, with the matches of its keys against the tag table of the cycle before
     - ``csf_tile_tags``
   * - 13
     - hit decision, parked pass, SRAM pin registers (address, enable, write enable, write data)
     - ``csf_tile_tags``, ``csf_bank``
   * - 14
     - SRAM internal register
     - ``csf_sram_256x64``
   * - 15
     - read-data register beside each SRAM
     - ``csf_bank``
   * - 16
     - tap-slot registers after the crossbar
     - ``csf_crossbar``
   * - 17
     - compare per lane, weights of the outer columns and rows and their four corner products
     - ``csf_compare_reduce``
   * - 18
     - weights of the lit taps, summed in groups of four lanes
     - ``csf_compare_reduce``
   * - 19
     - sub-pass sum, accumulated over the sub-passes and passes of the lookup
     - ``csf_compare_reduce``
   * - 20
     - the scale product in two 16-bit halves of the constant
     - ``csf_compare_reduce``
   * - 21
     - rounding to the factor
     - ``csf_compare_reduce``
   * - 22
     - result FIFO head
     - ``csf_result_port``

Stages 1 to 9 are grouped in ``csf_front_end``. The per-tap path from the edge remap through the pass
depth to the compare is cut by computing all three ``ref_k`` in stage 9, so a pass only selects one of
them in stage 11, and the compare sits after the crossbar. The read-data register of a bank loads
only in the cycle after that SRAM was read, because the macro output is defined only after a read.

Latency
~~~~~~~

Latency is counted in clk edges, from the edge at which ``req_valid`` and ``req_ready`` are both high
to the first edge at which ``res_valid`` is high for that result. With the accepting edge numbered 0,
stage n loads the first sub-pass of an interior lookup at edge n - 1. At 16 lanes the result FIFO head
loads at edge 21 and the result is first seen valid at edge 22. At 8 lanes the second sub-pass follows
one edge behind, so the latency is 23. These are the limits of the statement of work (sections Targets
and Function): 22 edges at 16 lanes and 23 at 8. No stage is spare.

The bound holds for an interior hit that no earlier lookup holds up. A miss, an edge or corner
footprint or a low ``res_ready`` ahead of it delays the lookups behind it, for as long as lookups keep
arriving at the full rate.

The two stages that the first design left spare went to the two paths that placement showed too long
for one cycle at SS (run 03). Stage 12 compares the keys one cycle ahead, so the tag cycle starts from
registered matches, and stage 20 splits the constant multiply of the final scaling. The chain first
planned for stage 8 and estimated at about 1,075 ps (alignment, add, clamp and unorm16 conversion) is
split over stages 7 to 9, because the reciprocals need only three stages (2 to 4) and the products
only two (5 and 6).

Throughput
~~~~~~~~~~

Stage 11 issues one sub-pass per cycle, so on cache hits an interior lookup occupies it for
16/TAP_LANES cycles, an edge footprint twice that and a corner footprint three times. While the
sequencer still has sub-passes of a lookup to issue after the current one, it holds stage 10.

At 8 lanes the request port accepts at most one lookup every two clocks. ``req_ready`` is low in the
cycle after every accepting edge, so a stream of interior hits enters with one empty stage between
lookups, and the hold of stage 10 falls on that empty stage instead of reaching the stages behind it.
The block then sustains one interior lookup every two clocks at the latency of 23.

Stall, clock gates and skid
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pass that misses moves into stage 13 as the parked pass and sets the stall flop ``stall_q`` at that
edge. The stall never comes from the same cycle's tag compare. While ``stall_q`` is high, stages 10 to
12 hold, the stages behind them hold by the rule below, and the parked pass repeats its tag compare
every cycle. Stages 14 to 22 never stall. They drain while a
miss is served, so the SRAMs are idle when fill beats are written.

The hold reaches stages 1 to 11 through clock gates, one per stage, and not through a hold multiplexer
on each flop. Stage 10 holds while ``stall_q`` is high or the sequencer holds it (``seq_hold``). Each
stage k from 9 down to 1 holds only while it carries a lookup and stage k + 1 holds. A stage that
carries no lookup keeps loading while the stages ahead of it hold, so empty stages close up behind a
hold.

.. list-table:: Front-end clock gates
   :header-rows: 1

   * - Gate
     - Unit
     - Enabled when
   * - stage 10
     - ``csf_front_gates``
     - ``stall_q`` and ``seq_hold`` are both low
   * - stage k, 1 to 9
     - ``csf_front_gates``
     - stage k carries no lookup, or stage k + 1 is enabled
   * - stages 11 and 12
     - ``csf_front_gates``
     - ``stall_q`` is low

Every gate is also enabled throughout a core reset, and its test enable is ``scan_en``.

The gates read their own copy of ``stall_q``: ``csf_front_gates`` registers the tag stage's next stall
(``stall_next``) under the core reset, so the copy equals ``stall_q`` in every cycle (assertion
``a_stall_copy``). The tag stage's own register drives the wide park-or-current selects of stage 13
and reaches them through a long buffer chain, while the gates sit early on the clock tree; an enable
behind that chain missed setup by 326 ps at SS once the tree was built (run 07).

The SRAM pin registers of stage 13 are clocked every cycle and never gated. At each edge they load the
read of the pass in stage 12 or of the parked pass, a fill beat, or idle, chosen by the registered stall, and a waiting fill
beat takes precedence over a read. Reads and fill writes therefore never fall in one cycle. The stall
falls at the edge that loads the parked pass's complete addresses with its enables high.

``req_ready`` is a flop, so one lookup can be accepted at the edge at which stage 1 begins to hold. It
is kept with its descriptor copy in a one-entry skid register and enters stage 1 at the next edge that
loads stage 1, ahead of any new lookup. ``req_ready`` is low while the skid register is full.

Credits and result order
~~~~~~~~~~~~~~~~~~~~~~~~

Results leave in request order through a FIFO of 24 entries whose head register drives ``res_valid``
and ``res_data``. A credit counter holds the number of lookups accepted and not yet delivered, and
``req_ready`` is low whenever the next count reaches 24. The FIFO therefore never overflows and a low
``res_ready`` never stalls the pipeline.

Depth-tile cache
----------------

Organisation
~~~~~~~~~~~~

The cache holds 32 tiles, one per slot. Each bank holds eight words of every slot (32 slots of 8 words
fill its 256 words), so a tile's 64 words are spread evenly over the eight banks. The tags are in flops,
with 32 entries of a 20-bit key and a valid bit, fully associative and with four compare ports for the
keys of one window. Each enabled bank takes the slot that matches its own key index, so a window over
four tiles still reads in one cycle.

Misses and replacement
~~~~~~~~~~~~~~~~~~~~~~

Tiles are requested only for the parked pass. A request is made at an edge at which the parked pass
uses a key that misses and has no open request, ``fill_req_valid`` is low, no invalidate is pending
and the outstanding list has room. It names the first such key in key order. At that edge the request
and a victim slot enter the outstanding list, which holds up to four requests in request order, and
the victim's valid bit is cleared. The request's 16 beats become owed at the edge at which the L1
accepts it, and ``fill_ready`` is high only while beats are owed. A request is open from its entry in
the list until its last beat is written, including the cycle in which that beat waits in the fill
register, so a key is never requested twice.

The victim is chosen round-robin. A pointer, reset to slot 0 and set to the slot after each victim,
picks the first eligible slot at or after it, wrapping to slot 0. A slot is eligible unless it is
valid with a key that the parked pass uses or an open request names it. The parked pass uses at most
four slots and at most five are open (four in the list and one in the fill register), so an eligible
slot always exists.

A beat of the oldest open request is captured in a fill register at its accepting edge and written
into four banks at the next edge. The tile's key is written and its valid bit set at the edge that
loads beat 15 into the pin registers. The parked pass compares again every cycle and leaves at the
first edge at which every key it uses hits and no beat waits in the fill register. A parked pass that
finds a key missing with no request open for it, for example after an invalidate, requests that tile
again. A clear while a pass is parked leaves the entries that the pass holds valid, so the pass
keeps the tiles that it has gathered (section Invalidation).

A null pass uses no key, so it always hits and is issued with every chip enable low.

The banks' chip enables follow the pass's bank enables alone, without the hit decision, so a pass
that misses also reads the banks in the cycle in which it parks and in every later cycle of the
stall without a fill beat. Those reads are harmless because a waiting fill beat takes precedence and
their data is never issued. They cost SRAM read power while a miss is served.

Invalidation
~~~~~~~~~~~~

A write to INVALIDATE naming lights, or a write to a light's FACE word, raises an invalidate for those
lights. The request crosses from aclk to clk as a level (``inv_req`` with the light mask held stable)
and is answered by a level (``inv_ack``). Neither side acts on a one-cycle strobe from the other, and
each reset drives its own side of the handshake low.

An invalidate is pending while ``inv_req`` is high and ``inv_ack`` low, and it blocks new tile
requests. The core clears the valid bits of the named lights' entries, except those that a parked
pass holds, at the first edge at which the outstanding list and the fill register are both empty,
and it raises ``inv_ack`` at that edge. A request presented and not yet accepted is already in the list, so the clear waits for its
beats too. The wait is bounded by the beats owed, which are at most 64.

The clear does not wait for a parked pass, and it spares the entries that the parked pass holds
(valid, with a key that the pass uses). A pass that parks at the edge of the clear is not parked yet
and loses its entries of the named lights. A spared entry stays valid for the pass and is cleared at
the first edge at which no pass is parked. The pass compares again after the clear and requests a
tile that it still misses at the next edge, while ``inv_ack`` is high and no invalidate can be
pending, so the next clear waits for that tile and spares it too. A pass that misses n tiles
therefore meets at most n clears that find it short of a tile, however many invalidating writes
follow one another. Only the parked pass, and the pass that follows it into stage 12 at the edge at
which it leaves, can read a spared entry. Both were in the pipeline before the clear, while a lookup
accepted after the write's response reaches stage 12 only after that edge.

The write response follows ``inv_ack``, after which ``inv_req`` falls and then ``inv_ack``. If the core
is in reset while an invalidate is pending, the write completes without an acknowledge, because a
core reset clears every tag.

Descriptor writes
~~~~~~~~~~~~~~~~~

A lookup copies its light's descriptor into the request register (or the skid register) at its
accepting edge, so no lookup in flight is affected by a later write. A write to DEPTH_A, DEPTH_B or
BIAS takes effect at the aclk edge at which ``s_axi_bvalid`` rises for it. A lookup accepted at that
edge or earlier uses the old value, and a lookup accepted at a later edge uses the new one.

A FACE write waits in a holding register while the light's tiles are cleared through the invalidate
handshake. ``s_axi_bvalid`` rises only after the clear, and the new FACE value takes effect at that
same edge with the rule above. No lookup that uses a new FACE_LOG2 can therefore meet a tile of the
old one. A lookup of the light accepted before the response and still in flight may read tiles of
either map, each sub-pass with whatever is cached when it reads or what the L1 serves when it fetches.

Clocks and modes
----------------

``aclk`` is divided by two from the core clock outside the block, and its rising edges coincide with
every second rising edge of ``clk``. The two clocks are timed together, and every path between them
gets one core period. Both clock trees are built to the same insertion delay.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - clk period
     - aclk period
     - Case analysis
   * - func
     - 909 ps
     - 1818 ps, rising edges in phase with clk
     - scan_mode = 0, scan_en = 0
   * - shift
     - 5 ns
     - 5 ns, in phase with clk
     - scan_mode = 1, scan_en = 1

The uncertainty within each clock is 27 ps for setup and 8 ps for hold (the statement of work,
section Targets). The rising edges of ``clk`` and ``aclk`` may be up to 15 ps apart at the macro pins,
and this offset is the cluster's to meet. It is added to the setup and hold uncertainty between the two
clocks in both directions, which gives 42 ps for setup and 23 ps for hold.

Resets
------

``rst_n`` resets the core domain and ``aresetn`` the AXI domain. Both are active low and asynchronous at
the pin. Each passes ``csf_reset_sync`` in its own domain, which holds two synchronizer flops and a
third flop behind them. The synchronizer output resets the ready flops of the domain's ports
(``req_ready`` and ``fill_ready`` in the core, ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` in the AXI domain), and the third flop resets the rest of the domain one edge later.
Every port therefore closes one edge before the logic behind it is reset, and opens again only after
that logic has left reset. The resets are applied synchronously, because no ASAP7 scan flop has an
asynchronous reset. Only control state is reset, that is valid bits, counters, state machines, tag
valid bits, handshake levels and the ready and valid outputs. The clock gates are enabled throughout a
core reset, so the gated stages are reset as well. The edge-by-edge behaviour at the ports is given in
the interface specification.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - rst_n
     - 8 clk cycles
     - Clears every tag and the outstanding requests, drops every lookup in flight and every
       credit, and drives ``inv_ack`` low. The AXI write channel is not ready while the core is in
       reset, and a pending invalidate write completes without waiting. The descriptors keep their
       values.
   * - aresetn
     - 4 aclk cycles
     - Returns every register to its reset value, so every light is disabled, and drops ``inv_req``
       and any AXI transfer in progress. Lookups already accepted keep their copied descriptors.

The synchronizer, the third flop and one reset edge take four edges of the domain's clock from the
first edge that samples the pin low, and a first sample that resolves high adds one. The core reset
must also be seen by the AXI domain, so that a waiting invalidate write completes. The AXI domain
sees the core as out of service from the second edge of the core reset until the core's logic leaves
reset, which is one clk cycle longer than the pin is sampled low. A reset of 8 clk cycles is sampled
low at seven edges or more, so the AXI domain sees it for at least eight clk cycles, which hold four
aclk edges. The AXI reset drops ``inv_req`` at its first reset
edge, and the core drops ``inv_ack`` one clk edge later. A new write waits for ``inv_ack`` to be low
in any case, so this handshake adds nothing to the AXI reset's length. Both minimum lengths therefore
cover the synchronizers, the reset edge and the handshakes with margin.

``rst_n`` must be asserted together with the reset of the L1's tile-request and fill channel and with
the resets of the request and result neighbours, so that no beat or result is owed across a core
reset.

Scan and clock gating
---------------------

Every flop is a scan flop (``SDFH``, whose only output is QN, so the chains invert). Sixteen chains are
stitched by placement, and no chain mixes the two clock domains, so no lockup latch is needed. The
chains are shared between the domains in proportion to their flops (about 800 aclk flops of 7,400),
which gives two aclk chains and fourteen clk chains of about 470 flops. The scan ports stand in the
RTL with the outputs tied low and are connected when the chains are stitched.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper ``csf_clock_gate``, with the test
enable tied to ``scan_en``. The clock tree stage sizes them to ``ICGx4`` (same pins), and the routed
ECO stage may move them to another threshold. In scan mode (``scan_mode`` high) the reset synchronizers are bypassed from
their pins, so both resets are controlled directly while shifting.

Clock trees
-----------

The tree builder runs on the placed design with the SRAM clock pins taken off the net, because it
would otherwise put the eight SRAMs on a tree of their own, clocked well ahead of the registers. Each
SRAM then gets its own ``BUFx12`` beside its clock pin, fed from the net above the leaf buffer of the
nearest ungated register. At 16 lanes the nearest register of bank 0's SRAM stands 32 um from its
pin, so there the SRAM's buffer stands beside the leaf buffer nearest the pin, on that buffer's input
net, and drives the wire to the pin itself. The leaves are balanced to the latest register and not
to the SRAMs. An SRAM that still arrives after the latest register then takes its buffer's input
from one level higher, with the buffer placed beside that upper buffer, and only if it is still late
the ``SLVT`` twin of its buffer.

At 16 lanes every ``clk`` and ``aclk`` net that feeds only tree cells (buffers and clock gates) is
given the non-default rule ``clock_wide``, a wire three tracks wide on M4 to M7 (120 nm on M4 and
M5, 160 nm on M6 and M7, widths of the kit's width table) and the default on M2 and M3 for pin
access. These nets are the trunk from the south edge to the die centre and the upper branches of
the gate trees, up to 170 um long, and the rule cuts their resistance about five times. The rule is
applied right after the builder and after each later buffer insertion. The placement estimate does
not read its widths on the clock layers, so the balancing steps below see default widths, and the
ECO's trim rebalances the tree on the extracted wires.

The builder balances the gated branches against the ungated ones only
coarsely, so the stage adds the following steps, in this order, on the placement estimate at SS:

.. list-table::
   :header-rows: 1

   * - Step
     - Reason
   * - the eleven clock gates are sized from ``ICGx1`` to ``ICGx4``
     - the ``ICGx1`` took 37 ps into the gated root and put the gated registers last
   * - a ``BUFx24`` is placed at the ``clk`` port
     - the port's driving cell otherwise drives about 100 um of wire to the two roots (41 ps)
   * - each ``clk`` leaf net more than 24 ps behind the latest leaf gets a ``BUFx12f`` ahead of its
       sinks, for up to four passes
     - narrows the spread of the leaves, about 55 ps after the builder
   * - ``aclk`` gets ``BUFx4`` buffers at its root until its mean arrival is within half a buffer of
       ``clk``'s
     - the two clocks must have the same insertion delay

After the trees, setup is repaired at SS with a margin of 30 ps and then hold at both corners, on
the placement estimate. The hold margin is 12 ps at 8 lanes and 20 ps at 16 lanes. At 16 lanes some
hold paths lose 16 to 26 ps between the estimate and extraction at FF, because the wide upper
clock nets and the data wires come out faster than estimated (run 26's record); with 12 ps the
derivative missed hold at FF after routing, and with 20 ps it closes at +2.3 ps (run 28).

At 16 lanes the paths from the descriptor registers (``aclk``) into the request port's registers
end in gates that the request inputs' setup paths share, so the hold repair cannot buffer them in
front of the capturing register. Each ``aclk`` register whose path into a ``clk`` register stays
under the hold margin plus 20 ps at FF therefore gets two ``BUFx2`` on its output, in up to 12
rounds. The extra 20 ps covers the ECO's trim, which brings the mean arrival of ``aclk`` about that
much earlier. Run 34 took 1,980 such buffers, and its paths between the clocks keep +28.0 ps of hold
at FF after extraction (run 31, without them: -3.9 ps).

The placement estimate reads ``clk`` about 30 ps later than the extracted wires and ``aclk`` about
the same, and the skew differs by about 12 ps between the two (at 16 lanes with the three-track rule,
run 25: 304.5 to 337.4 ps estimated, 297.8 to 338.9 ps extracted before the trim). The routed database is therefore
trimmed on its own extraction before the setup swaps of the ECO stage, with late arrivals and no OCV
derates, as ``check_clocks`` measures them. The window of 32 ps that holds the most ``clk`` sinks is
kept, moved down to end at 292 ps if it ends later, which leaves 8 ps under the insertion budget. The
topmost clock cell that can move, with a sink past one end of the window and its other sinks inside
it after a shift of 8 ps, moves one threshold (RVT, LVT, SLVT, which share footprint and pins) toward
the window, in rounds until no cell qualifies. The cells above every ``aclk`` sink then move one
threshold at a time until the mean arrival of ``aclk`` is within 6 ps of ``clk``'s.

At 16 lanes the ECO stage then takes each hold path under the 2 ps hold floor, at either corner, in
up to 48 steps. Its data cells move one threshold slower, from the start; the clock cells above the
launching register with at most 32 sinks move one threshold slower; the clock cells above the
capture pin (a register's or an SRAM's) with at most 32 sinks, nearest the pin first, and then the
capture register move one threshold faster. Each move stays only where the endpoint's hold
improves, no hold at either corner gets worse and setup at SS keeps its worst or the 8 ps target.
The routed database takes no new buffer, so a path that these moves do not mend stays a miss: a
path from a port into a register whose clock cells are all at SLVT and whose data cell is at RVT
has none left.

Floorplan
---------

The origin of every coordinate below is the centre of the die, with x to the east and y to the north.
The core centre lies 13.5 nm west of it, because the core starts 2.160 um from the west edge and
is a whole number of sites wide (4,307).

Core size
~~~~~~~~~

.. list-table:: Area estimate
   :header-rows: 1

   * - Item
     - Estimate
   * - flops, about 7,400 scan flops of 0.36 um2
     - 2,660 um2
   * - other cells, about 40,000 (reciprocals and multipliers a third, crossbar 6,000, tags 4,000)
     - 3,800 um2
   * - SRAMs, 8 of 16.72 x 42 um
     - 5,618 um2
   * - total
     - 12,080 um2
   * - core at 46% utilization
     - 26,300 um2

With a width to height ratio of 1.25 the core is ``sqrt(1.25 * 26,300) = 181 um`` wide and 145 um
tall. The floorplan script repeats this derivation from the synthesized cell area. The trial
synthesis came to about 113,000 cells at 8 lanes with the flow's settings, far above the 47,000 of
this estimate, so the core size follows the synthesized area and not the table.

SRAM placement
~~~~~~~~~~~~~~

The eight SRAMs stand in four facing pairs, one pair in each quadrant, against the north and south
core edges. The two SRAMs of a pair face each other across a shared pin channel of 12 um, which the
plan gave to their pin registers and read-data registers, so a pair is ``2 * 16.72 + 12 = 45.4 um``
wide. The plan put the channels about 45 um east and west of the centre line, with a middle band of
about 61 um, on its core of 181 x 145 um. On release 1.0's core the channels' centres lie a quarter
of the core width, about 58 um, east and west of the centre line (x = -64.1 to -52.1 um and +52.2 to
+64.2 um). Each row of pairs is 42 um tall (y = +50.6 to +92.6 um and -92.6 to -50.6 um), which leaves
a middle band of 101 um between them. The north gap and the south gap are the parts of the SRAM rows
between the two pairs, x = -35.4 to +35.5 um.

The SRAM pins are on one long edge on M4, and the address, enable and clock pins lie 38 to 42 um up
that edge in orientation N. To turn every address pin toward the middle band, the orientations are as
follows.

.. list-table:: SRAM orientations
   :header-rows: 1

   * - Position
     - Orientation
     - Pin edge
   * - north pair, west SRAM
     - R180
     - east
   * - north pair, east SRAM
     - MX
     - west
   * - south pair, west SRAM
     - MY
     - east
   * - south pair, east SRAM
     - N
     - west

Regions
~~~~~~~

The flow sets no placement region. Only the SRAMs, the keep-out, the taps and the pins are placed by
script, and placement puts every other cell where its connections pull it. The plan gave the
crossbar and the tags regions of their own, and release 1.0 did not build them there. The table
states where each unit of release 1.0 lies as built, measured by ``scripts/unit_map.tcl``
(``make unit_map``) on run 12's placed database: the box of the central 90% of the unit's cells (5th
to 95th percentile of the cell centres in x and in y) and the centroid of its cell area, in um.
The run record "Unit positions of release 1.0, on run 12's databases" (``runs/r12_unit_positions.rst``)
has the placed picture with the units coloured. The final database gives the same boxes within 3.5 um,
except for the clock gates of ``csf_front_gates``, which the clock tree stage sizes and moves.

.. list-table:: Unit positions as built, release 1.0 (run 12)
   :header-rows: 1
   :widths: 24 18 40 18

   * - Logic
     - Unit
     - Place, central 90% of the cells
     - Centroid
   * - front end (stages 1 to 9)
     - ``u_front_end``
     - west region and the west and middle of the middle band, next to the request pins: x = -107 to
       +13, y = -50 to +43
     - (-48.0, -6.8)
   * - tap generator (stage 10)
     - ``u_tap_generator``
     - north and north-east of the keep-out: x = +14 to +56, y = 0 to +30
     - (+34.3, +15.5)
   * - pass sequencer, stage 11 registers and bank address logic
     - ``u_pass_sequencer``
     - north-east of the tap generator, up to the north-east pair: x = +24 to +65, y = -4 to +43
     - (+47.2, +28.2)
   * - tags, stage 12 registers, outstanding list and fill registers
     - ``u_tile_tags``
     - north gap between the north pairs and the band below it: x = -29 to +33, y = +31 to +86; the
       fill registers at the top of the north gap, next to the fill pins (x = -21 to +55, y = +73 to
       +90)
     - (+3.7, +54.9)
   * - SRAM pin registers (stage 13)
     - ``g_bank[*].u_bank``
     - in the pin channel of their pair (550 of 592 flops)
     - (+0.5, +1.1)
   * - read-data registers (stage 15)
     - ``g_bank[*].u_bank``
     - near their pair, 100 of 512 in its channel: north-west pair at the band end of its channel and
       east of it (x = -58 to -37, y = +36 to +50); north-east pair pulled 25 to 47 um south toward
       the crossbar (x = +41 to +72, y = +3 to +26); south-west pair in the south row at and east of
       its channel (x = -61 to -29, y = -79 to -58); south-east pair from its channel up into the band
       (x = +49 to +83, y = -82 to -38)
     - (+7.9, -16.4)
   * - crossbar and tap-slot registers (stage 16)
     - ``u_crossbar``
     - east of the keep-out: x = +33 to +86, y = -34 to +5
     - (+57.4, -14.8)
   * - compare and reduction (stages 17 to 21)
     - ``u_compare_reduce``
     - south-east, south of the crossbar and around the south-east pair: x = +19 to +100, y = -84 to
       -34
     - (+56.1, -54.1)
   * - result FIFO (stage 22)
     - ``u_result_port``
     - west edge, at and below the result pins: x = -113 to -84, y = -70 to -40
     - (-98.7, -54.9)
   * - configuration registers and AXI logic
     - ``u_axi_config``
     - south gap between the south pairs: x = -27 to +14, y = -90 to -56
     - (-7.7, -74.5)

The planned scheme holds for the SRAM pairs against the north and south edges with their address
pins toward the middle band, the pin registers in the channels, the front end in the west, the fill
registers in the north gap and the configuration registers in the south gap. It does not hold for
the rest: the plan put the crossbar at about (-10, 0) um, the tags at about (+28, +12) um above the
keep-out, the compare, reduction and result FIFO between the crossbar and the west edge, and the
read-data registers at the band end of each pin channel with their centroid at the centre of the
core. Release 1.0 meets timing as built, with the crossbar at +230.8 ps and the tags at +10.9 ps at
SS on the extracted wires (run 12).

The derivative sets regions for the crossbar and the tags (``flow/scripts/regions.tcl``, after the
scan swap). Both are sized from their unit's cell area at 65% fill. The crossbar's spans the middle
band's height just west of the keep-out's halo, and the tags' lies east of it, north of the keep-out
and under the north-east pair. The regions steer global placement, and the groups behind them are
removed before legalization (``flow/scripts/place_regions.tcl``), so cells that repair adds later
are free. ``check_floorplan`` holds the regions to the band, clear of the halo and of each other,
with every cell assigned to a region within 1 um of it.

The pass key (``p_key`` of ``csf_pass_sequencer``) reaches the 32 tag comparators of each port.
At 16 lanes the derivative's placement script takes out the buffers that synthesis put into that
broadcast, places the block once, and copies each key register with 8 loads or more three times,
one register for each quarter of its loads split at the median of their spread, with the inverters
between them. Placement then runs again and ``repair_design`` buffers the shorter nets. The copies
are equal registers of the same clock gate, which the equivalence check proves as clones, and they
join the scan chains like any other scan flop. The reason is in the run record "Run 22: the
derivative's tree and pass key broadcast, trials to global routing".

.. list-table:: Regions and unit positions as built, derivative (run 16, placed database)
   :header-rows: 1
   :widths: 24 18 40 18

   * - Logic
     - Unit
     - Region, and central 90% of the cells
     - Centroid
   * - crossbar and tap-slot registers
     - ``u_crossbar``
     - region x = -29.1 to +10.0, y = -53.1 to +53.1; cells x = -27 to +7, y = -48 to +47
     - (-9.3, -0.2)
   * - tags
     - ``u_tile_tags``
     - region x = +12.0 to +68.6, y = -5.0 to +53.1; cells x = +15 to +65, y = -2 to +50
     - (+40.1, +24.1)
   * - front end
     - ``u_front_end``
     - x = -114 to +33, y = -57 to +61
     - (-56.1, -0.6)
   * - tap generator
     - ``u_tap_generator``
     - east of the tags: x = +72 to +115, y = -2 to +29
     - (+92.1, +14.1)
   * - pass sequencer
     - ``u_pass_sequencer``
     - between the tags and the tap generator: x = +42 to +101, y = +2 to +41
     - (+76.7, +28.3)
   * - read-data registers
     - ``g_bank[*].u_bank``
     - next to their pairs, on the band side: x = -60 to +49, y = -74 to +82
     - (-6.3, +7.7)
   * - compare and reduction
     - ``u_compare_reduce``
     - south-east, round the south-east pair: x = -22 to +87, y = -85 to +11
     - (+50.7, -45.4)
   * - result FIFO
     - ``u_result_port``
     - west edge by the result pins: x = -118 to -85, y = -71 to -44
     - (-100.7, -57.4)
   * - configuration registers and AXI logic
     - ``u_axi_config``
     - south gap: x = -21 to +28, y = -94 to -65
     - (+2.2, -80.8)

The derivative's core is 241.380 x 192.240 um (die 245.700 x 196.560 um), the pair centres stand at
x = -60.3 and +60.4 um, and the middle band spans y = -54.1 to +54.1 um.

Compact outline
~~~~~~~~~~~~~~~

The compact outline (``OUTLINE=compact``) is the largest die of at most 40,000 um2 at 1.25 to 1,
with the row count rounded down so that the goal holds: 646 rows, a core of 219.078 x 174.420 um
(4,057 sites), and a die of 223.425 x 178.740 um, 39,935.0 um2, 17% less than the derivative's
48,294.79 um2. The cells of the scan netlist and the SRAMs take 55.7% of the core (the floorplan
stage's ``floorplan: core 219.078 x 174.420 um (646 rows, 4057 sites), 38211.6 um2, 55.7%
planned``), and placement reads 56.04% with the port buffers and taps (run 29's placed database).
The core starts 2.160 um from the west and south edges, so the die centre is (111.7125, 89.370) um
from the lower-left corner.

The SRAM pair centres are set from the bump columns. A bump pad 16 um wide feeds an M9 strap pair
(two straps of 1.6 um with centres 5 um apart) whose straps lie under it, kept 50 nm inside its edge,
and every SRAM needs a pair over it, each strap a strap width inside its outline, under a pad. The
rows between the outer SRAMs and the core's edges need a pair under a pad as well. On the compact
die the bump columns stand at x = 31.713, 71.713, 111.713, 151.713 and 191.713 um, and a quarter of
the core width (54.770 um) puts the west outer SRAM at 34.25 to 50.97 um, under no pad (design
review, R17). The floorplan stage therefore scans the offsets on the site grid and takes the middle
of the span at which every SRAM and both outer row regions are reached: 55.958 to 58.334 um, and
57.145 um taken. It stops with "no bump pad reaches" when the pairs it is given miss a pad, and
``make check_floorplan_pads_selftest LANES=16 OUTLINE=compact`` sees it stop at a quarter of the core
width. The released outlines keep their pairs at a quarter of their core width, which the same check
passes.

.. list-table:: SRAM positions, compact outline (lower-left corner from the die centre, um)
   :header-rows: 1

   * - SRAM
     - Orientation
     - Position
   * - bank 0, north-west pair, west
     - R180
     - (-79.839, +45.198)
   * - bank 1, north-west pair, east
     - MX
     - (-51.119, +45.198)
   * - bank 2, north-east pair, west
     - R180
     - (+34.425, +45.198)
   * - bank 3, north-east pair, east
     - MX
     - (+63.145, +45.198)
   * - banks 4 to 7, south pairs
     - MY, R0, MY, R0
     - the same x, y = -87.210

The middle band between the SRAM rows spans y = -44.2 to +45.2 um, 89.4 um tall (the derivative's:
108 um). The regions are computed from the outline as for the derivative, at a fill of 0.75 in
place of 0.65: the crossbar's spans x = -30.75 to +10.00 um and y = -44.21 to +44.20 um (2,702.3 um2
of cells in 3,603.0 um2), and the tags' x = +12.00 to +69.95 um and y = -5.00 to +44.20 um (2,138.4
um2 in 2,851.2 um2). Placement runs at a target density of 0.70 in place of 0.60
(``flow/scripts/place_compact.tcl``). At 0.60 and 0.65 fill the front end spread from the west of
the band into the north gap, which split the projection unit across the crossbar region and left its
carry-save paths 137 ps short at global routing (run 29's record). The keep-out keeps its place
relative to the die centre: x = 124.713 to 138.713 um and y = 67.370 to 81.370 um from the
lower-left corner. The pins keep their order, edges, layers and pitches, each edge centred on the
die as for the other levels.

Keep-out
~~~~~~~~

The cluster's thermal and voltage monitor needs a keep-out of 14 x 14 um centred at (+20, -15) um
(the statement of work, section Targets). It spans x = 13 to 27 um and y = -22 to -8 um and is a hard
placement blockage with a 1 um halo, so no cell lies within x = 12 to 28 um and y = -23 to -7 um. It
also carries a routing obstruction on M1 to M4, the cell rails included. The crossbar's wires cross it
on M5 to M7.

Pins
~~~~

Pins are placed by script on the edges that the statement of work gives (section Targets), in the
order of the data bits.

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Layer
     - Interfaces
     - Pins
   * - west
     - M4
     - request, result
     - 164
   * - north
     - M5
     - tile request, fill
     - 280
   * - south
     - M5
     - AXI4-Lite, aclk, aresetn, scan, and clk and rst_n near the middle
     - 136

The SRAMs block M1 to M4 only, so the north pins reach the fill registers over the north SRAMs on M5.

Power grid
----------

The M1 and M2 rails follow the rows. M9 carries vertical straps, in VDD and VSS pairs 1.6 um wide
with centres 5 um apart, and via stacks of one cut column join them to the rails and to the SRAMs' M4
supply pins. M8 carries only short horizontal ties between straps of one net, and M3 to M7 carry
nothing of the grid but the stacks. The plan put a full M8 layer of straps under M9. That does not
fit, because the kit's rule deck keeps an M8 shape that has an edge of 1 um or more at least 1 um from
every other M8 shape (M8.S.8), and the stacks stand 0.54 um apart under every strap. An M8 strap
across a strap of the other net must leave out that net's stacks within 1 um of it, and a channel's
rails reach only one strap of each net. This is a deviation from the plan.

Static IR drop is judged with feed points that stand for the cluster's bump array: one bump for each
rail on a 40 um grid centred on the die, with a row and a column on the die's centre lines, and a pad
16 um wide that lands on every M9 strap of its rail under it. Each SRAM counts at 3 mW. The limit is
3% per rail (the statement of work, section Targets) and covers the block's own grid from those feed
points. A strap is fed only where a pad lands on it. Any other strap collects current from its rails
and carries it along M9 to rails that reach a fed strap.

The M9 strap positions are derived from the floorplan and from that bump grid:

- each SRAM has a pair over its supply pins, as near its centre as the pad of the bump column above
  it allows, so that its current reaches a bump along the shortest strap (every SRAM lies under a
  bump column: the columns stand at 38.5, 78.5, 118.5, 158.5 and 198.5 um);
- each region of rows beside the SRAMs that a pad reaches has a pair under that pad, so that its
  rails reach a fed strap of each net (the west and east core edges and the centre);
- every channel between two SRAMs of a row lies between bump columns and has a pair over its middle.
  M8 ties 1.6 um wide join the channel's VDD strap to the VDD strap of the SRAM west of it, and its
  VSS strap to the VSS strap of the SRAM east of it, at the bump row over each SRAM row and every
  10 um from it, each centred on a rail of its own net;
- each of those regions also has a pair 1 um inside each end where no other pair stands within
  10 um, so that its rows end no further than a pair's width from a strap of each net (only the
  centre region gains them, and a pair flush with the rows' end at the SRAM halo loses its stacks);
- the remaining gaps get pairs spread evenly, no gap wider than 14.6 um and no two pairs closer than
  10 um.

An SRAM's pair has VSS on the west and VDD on the east, and every other pair the reverse. Each tie
therefore runs between two straps of its own net with no strap between them, and no stack of the
other net lies within 1 um of it. The stacks of its own net that it does not cover are joined to it by
a spine as wide as a stack's M8 pad. The ties leave out no stack, and each one has a V8 array of
14 x 14 cuts at every strap that it joins. The rails and stacks stop at the keep-out.

At 16 lanes the same rules on the wider die left VDD fed only 50.4 um apart over the middle band,
between the straps at 120.4 and 170.8 um, and VSS as far apart between 74.9 and 125.4 um. The
derivative's grid therefore turns a pair that has one strap under a pad, where that shortens the
rows between fed straps of each net, judged by the sum of the squared gaps (the core's edges counted
twice). Four pairs turn (at 34.4, 90.6, 155.1 and 211.3 um), and the longest stretch without a fed
strap becomes 40.5 um on VDD and 40.4 um on VSS. Turning the pair at 155.1 um left VSS on both sides
of the column north of the keep-out (146.9 and 152.6 um) and VDD 15.7 um apart there, where run 17's
worst VDD pin stood (3.084%, a clock buffer of the tags region). The pair over the keep-out (144.4
um), which no pad reaches, therefore turns as well, and a VDD strap passes 1.9 um from that buffer;
the feed points do not change. The rules apply to the derivative only, and release 1.0's grid is
unchanged.

Run 11, built without the end pairs, gave 3.026% on VDD at the east end of the centre region in the
north SRAM row, 6.9 um of rail from its VDD strap. With the end pairs, run 12 gives 2.37% on each
rail in the sign-off (16.6 mV), with the worst pins in the rows between the SRAM rows (the run record
"Run 12: clean make signoff, SIGNOFF PASS"). Every figure rests on the SRAMs at 3 mW each.

Compact outline
~~~~~~~~~~~~~~~

The compact die draws about 1.21 times run 28's current density from feed points on the same 40 um
bump pitch. With run 28's rules its grid has 16 pairs, only the pairs under a pad are fed, the core's
edges go 21.6 and 26.6 um without a fed strap, and the longest unfed VDD stretch over the tags grows
to 47.6 um (design review, R19). The compact grid (``OUTLINE=compact``) is built as follows.

- Every pad that two pairs fit under gets two, centred on the bump 10 um apart, so that all four
  straps lie under the pad and each pad feeds two straps of each net. A strap lies wholly over an
  SRAM (a strap width inside its outline) or clear of the SRAM and its 1.08 um halo. All five bump
  columns take two pairs (at 26.713, 36.713, 66.713, 76.713, 106.713, 116.713, 146.713, 156.713,
  186.713 and 196.713 um); the SRAM and region pairs of the other levels are not used.
- The two channels keep a pair over their middle (54.594 and 168.858 um), and the remaining gaps are
  filled so that no two pair centres stand more than 15 um apart (6.260, 16.486, 91.713, 131.713,
  206.925 and 217.138 um), one pair between two pads.
- Each pair is turned where that lowers the count of straps of the other net that the ties below
  cross, and then their length. Twelve crossings are left, all at the two core edges, where the
  outer pair's far strap cannot reach a fed strap of its net without one.
- Every strap that no pad feeds gets M8 ties 1.6 um wide to the fed strap of its net that the fewest
  straps of the other net and then the shortest tie separate from it, at the bump rows and every 10
  um from them over the core's height (17 heights), each on a rail line of its own net. Ties of one
  net that overlap at a height are one tie: 12 spans, 204 ties. A tie that crosses a strap of the
  other net takes out that net's stacks whose M8 pad stands within 1 um of it (M8.S.8), 816 stacks in
  all; a tie that would leave a rail of the other net with no stack moves to the nearest rail line
  within 4 um where it does not, or is left out (none is). Stacks of the tie's own net that it does
  not cover are joined to it by spines, and each tie has a V8 array at every strap of its net that
  it passes, as for the channel ties of the other levels.
- The stacks keep one cut column.

The straps (run 29's power grid stage, the same in every run at these scripts):

.. list-table:: M9 straps, compact outline (centre x from the die's lower-left corner, um)
   :header-rows: 1

   * - Net
     - Straps
   * - VDD
     - 3.760, 13.986, 24.213, 39.213, 52.094, 69.213, 79.213, 89.213, 109.213, 119.213, 129.213,
       149.213, 154.213, 171.358, 184.213, 194.213, 204.425, 214.638
   * - VSS
     - 8.760, 18.986, 29.213, 34.213, 57.094, 64.213, 74.213, 94.213, 104.213, 114.213, 134.213,
       144.213, 159.213, 166.358, 189.213, 199.213, 209.425, 219.638

``scripts/power_sources.tcl`` writes 50 feed points for each rail (25 bumps, 10 fed straps) into
``signoff/malbork_csf_x16c.sources.toml``, which ``make check_power_sources LANES=16
OUTLINE=compact`` holds to the grid just built. The other levels' grids are unchanged: their
floorplan, scan and power grid databases rebuilt at these scripts equal run 28's and run 20's byte
for byte (run 29's record).

Budgets
-------

The clock budget at SS is an insertion delay under 300 ps and a skew under 40 ps in both clocks, and
SLVT cells stay at or below 32% of the cells (the statement of work, section Targets). The project's
own scripts measure all three. Both budgets below are at SS with 5% OCV, where a cycle leaves
909 - 27 = 882 ps.

.. list-table:: Crossbar cycle, read-data register to tap-slot register
   :header-rows: 1

   * - Item
     - Estimate
   * - clock to Q
     - 50 ps
   * - about 80 um of buffered wire from a pin channel to the centre
     - 120 ps
   * - 32:1 multiplexer, five levels
     - 200 ps
   * - setup
     - 30 ps
   * - total with 5% derate
     - 420 ps

The crossbar is reported as its own path group, ``crossbar``, from the read-data registers to the
tap-slot registers. The margin of about 460 ps is left for the routing detours at the centre.

.. list-table:: Tag cycle, stage 11 key register to SRAM pin register
   :header-rows: 1

   * - Item
     - Estimate
   * - clock to Q
     - 50 ps
   * - key fanout to 32 entries and four ports
     - 80 ps
   * - 20-bit compare
     - 200 ps
   * - slot encode
     - 130 ps
   * - bank's tile choice
     - 60 ps
   * - about 110 um of buffered wire to the farthest pin channel
     - 190 ps
   * - setup
     - 30 ps
   * - total with 5% derate, LVT
     - 780 ps

The tag cycle is the tightest planned cycle and is reported as the path group ``tags``. It holds only
with the address pins turned toward the middle band and the key registers beside the tags, and the
miss decision must stay off the address path. After placement the cycle as estimated above was about
300 ps short at SS (run 03), so the compare was moved one stage ahead. Stage 12 registers the matches
of the next keys against the current table, and in the tag cycle only the valid bits and the one slot
written at the last edge are applied. The path group ``tags`` covers both cycles, from the stage 11
and stage 12 registers to the tag state and the SRAM pin registers. The SRAM pins themselves are driven from the pin
registers in the channel and take a 10% derate, because the SRAM has a typical view only.

The alignment, add, clamp and unorm16 conversion of A + B*r_k were first planned as one stage and
estimated at about 1,075 ps of RVT logic. As built they are split over stages 7 to 9, as the Latency
section describes.

Verification
------------

``model/csf_model.py`` implements the function section in plain integer Python, with the same
intermediate quantities as the RTL stages, and is the reference for every result of the testbench.
The testbench, its runs and the tools are described in the verification document.

Cache protocol models
~~~~~~~~~~~~~~~~~~~~~

The ordering and replay rules of the cache were model-checked in Murphi before the cache RTL was
written. ``make model`` compiles both models with rumur and runs them outside CI. Both are reduced to
2 lights, 3 tile keys, 2 slots, 2 beats a tile and passes of up to 2 tiles, the smallest size at which
requests for one slot, one key and one light collide.

``formal/cache_messages.m`` models the tile requests, the fill beats, the invalidate handshake between
the domains, a core reset and a change of a light's shadow map as atomic messages. A beat that no
request is owed, or one out of order, is an error. ``formal/tag_stage.m`` models the tag stage one clock
edge per rule, with the tag table, stage 11, the parked pass, the registered stall, the outstanding
list, the fill register, the victim choice and the invalidation rule (the compare stage 12 is not
modelled; its matches are asserted equal to a direct compare in the RTL, see the verification
document), and with no stall or bypass
beyond those stated above. Both check that a key is valid in at most one slot, that a valid tile
holds only its own words, that no tile fetched before an invalidate is valid after it except an
entry spared for the parked pass, and that nothing deadlocks. From every state a parked pass can leave
and an invalidate can complete (Murphi liveness properties). The tag-stage model also checks that a
parked pass meets at most one clear that finds it short of a tile for each key it uses, and that no
pass that entered stage 11 after a write's response reads a tile fetched before that write. The
message model has no cycle timing, so it cannot bound the clears that a parked pass meets.

.. list-table:: Model results
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``cache_messages.m``
     - 6,812,484
     - 22,219,600
     - about 75 s
     - no error
   * - ``tag_stage.m``
     - 197,096
     - 544,604
     - about 4 s
     - no error

The models leave out the data path (selects, masks, texels and the crossbar), the front end, the
result port and the SRAM timing. The message model has one parked pass and allows one core reset, and
leaves the cycle timing to the tag-stage model. The tag-stage model has an outstanding list of 2
entries instead of 4, and leaves the core reset and the change of a shadow map to the message model.
A fetch that an invalidate overtakes is marked stale there instead.

Each of the following rules was put into a model and shown to fail, and the RTL follows the rule
that replaced it.

.. list-table:: Rules shown to fail
   :header-rows: 1
   :widths: 30 30 40

   * - Rule tried
     - Counterexample
     - Rule kept, and the run that covers it
   * - an invalidate clears while requests are open
     - a tile fetched before the invalidate is installed valid after it
     - the clear waits for an empty list and fill register, ``+test=invalidate``
   * - the L1 keeps its queue across a core reset
     - a beat arrives with nothing owed
     - the L1 is reset with ``rst_n``, ``+test=reset_core`` with beats owed
   * - a parked pass never requests a tile again
     - the pass stays parked after an invalidate clears its tile
     - a missing key with no open request is requested again, ``+test=invalidate``
   * - an invalidate clears only with no pass parked
     - the pass waits for the invalidate and the invalidate for the pass
     - the clear does not wait for a parked pass, ``+test=invalidate`` near a tile request
   * - an invalidate clears every entry of its lights, those of a parked pass included
     - with invalidates in a row, a two-tile pass loses each tile before it holds the other and meets
       a third clear short of a tile (49 edges in the tag-stage model)
     - the clear spares the parked pass's entries until no pass is parked, ``+test=invalidate_stream``
   * - the last beat in the fill register does not count as an open request
     - a tile is requested twice and valid in two slots
     - a request is open until its last beat is written, ``+test=misses`` at fill latency 0

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit "Clock gates read their own copy of the stall register". Run 08
took that RTL through detailed routing and the whole sign-off, and what it left open (setup after
extraction, slew, the reset synchronizers' hold in scan shift, power-grid DRC and IR drop, clock
skew) is answered by the flow, not by the RTL. From this commit on, an RTL change needs a reason from
a report, a review or a failing test, named in its commit.

Two changes have been made since. Commit 6a75356 takes the lane count from the macro
``CSF_TAP_LANES`` for the 16-lane derivative and leaves the 8-lane netlist unchanged (run 14).
Commit b0e4711 makes an invalidate spare the entries of a parked pass (section Invalidation), for
the run ``+test=invalidate_stream``, which failed before it at both lane counts.

The die outline that the 46% starting utilization gives, and that is held from here on:

.. list-table::
   :header-rows: 1

   * - Width
     - Height
     - Die area
     - Core
   * - 236.925 um
     - 189.540 um
     - 44,906.76 um2
     - 232.578 x 185.220 um, 43,078.1 um2

The figures come from run 08's floorplan stage (``floorplan: die 236.925 x 189.540 um, ratio
1.2500``).

The derivative's outline, from its floorplan stage in runs 15 and 16 at 46% starting utilization,
is 245.700 x 196.560 um, 48,294.79 um2 (core 241.380 x 192.240 um, 46,402.9 um2).
The compact derivative's outline, the largest of at most 40,000 um2 at 1.25 to 1 (section Floorplan,
Compact outline), is 223.425 x 178.740 um, 39,935.0 um2 (core 219.078 x 174.420 um, 38,211.6 um2),
with the same cells at about 56% starting utilization.

One RTL change followed the freeze: the top's ``TAP_LANES`` default comes from the macro
``CSF_TAP_LANES`` (section 16-lane derivative), because without it every tool built the derivative
at 8 lanes (design review, R11). It leaves the 8-lane netlist byte for byte unchanged.
