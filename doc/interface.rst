Foyer-T2 interface
==================

Foyer-T2 takes coding-pass records from four Tier-1 clusters, keeps each
code-block's convex hull, spills the hull points to DRAM and counts their
bytes in slope histograms. At frame end it sets one slope threshold per
quality layer from the byte budgets, reads the hull points back in
progression order and sends ISO/IEC 15444-1 packet headers and body
descriptors to the codestream multiplexer. This note gives everything seen at
the pins and in the ring registers. The packet syntax follows ISO/IEC
15444-1, Annex B (sections B.9 and B.10), which is not repeated here.

All ports except the ring run on ``clk``. Every input is registered at the
boundary, every output comes from a flip-flop, and every ``ready`` comes from
a flip-flop (skid buffer). A transfer takes place in a cycle in which
``valid`` and ``ready`` are both high. A source keeps ``valid`` and its data
stable until the transfer.

Pins
----

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - side
   * - clock and reset
     - ``clk``, ``rst_n``
     - southeast corner
   * - ingest, n = 0 to 3
     - ``ingN_valid``, ``ingN_ready``, ``ingN_data[76:0]``
     - west
   * - AXI4 write
     - ``axi_awid[3:0]``, ``axi_awaddr[31:0]``, ``axi_awlen[7:0]``,
       ``axi_awsize[2:0]``, ``axi_awburst[1:0]``, ``axi_awvalid``,
       ``axi_awready``, ``axi_wdata[63:0]``, ``axi_wstrb[7:0]``,
       ``axi_wlast``, ``axi_wvalid``, ``axi_wready``, ``axi_bid[3:0]``,
       ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``
     - south
   * - AXI4 read
     - ``axi_arid[3:0]``, ``axi_araddr[31:0]``, ``axi_arlen[7:0]``,
       ``axi_arsize[2:0]``, ``axi_arburst[1:0]``, ``axi_arvalid``,
       ``axi_arready``, ``axi_rid[3:0]``, ``axi_rdata[63:0]``,
       ``axi_rresp[1:0]``, ``axi_rlast``, ``axi_rvalid``, ``axi_rready``
     - south
   * - header stream
     - ``hdr_valid``, ``hdr_ready``, ``hdr_data[63:0]``, ``hdr_bytes[3:0]``,
       ``hdr_last``, ``hdr_count[5:0]``, ``hdr_eof``
     - east
   * - descriptor stream
     - ``dsc_valid``, ``dsc_ready``, ``dsc_data[51:0]``
     - east
   * - register ring
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[15:0]``,
       ``ring_out_valid``, ``ring_out_data[15:0]``
     - north
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south, east of the AXI pins

The AXI4 signals that are not listed (lock, cache, protection, quality of
service, user) are not driven by the block. Integration ties them to their
AXI4 defaults (normal, non-modifiable, unprivileged, secure data access).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk``
     - 12.0 ns (83.3 MHz)
     - all logic but the ring node; also the AXI4 clock (ACLK)
   * - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - ring node and shadow registers

``ring_clk`` may stop while frames run. It must run for a ``COMMIT`` and for
the copy after ``rst_n``.

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain. Both
are active low, asserted asynchronously and released through a two-flop
synchronizer in their own domain. In scan test (``test_mode`` high) the
synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Clears every ``clk`` register, the frame in progress and the frame
       queue. ``rst_n`` is also the AXI4 ARESETn: the DRAM controller's port
       must be reset with it, because a burst cut by a master reset alone
       cannot be completed. After release the four histogram memories are
       written to zero (256 cycles) and the ``clk`` side asks the ring side
       for a copy of the holding register, which holds the last committed
       set. Shadow writes not yet committed stay out of the copy. The ingest
       ports stay closed until both are done, and open at the 260th ``clk``
       cycle after release. The clearing sets that figure, because with
       ``ring_clk`` at its rated 25 MHz the copy is done within 60 cycles.
       The next frame is frame 0 of a new sequence.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Sets the shadow registers to their reset values and stops the ring
       node. The ``clk`` side keeps its committed configuration, so frames in
       progress are unaffected. A handshake in progress completes: the
       holding register keeps its contents until the acknowledge has fallen,
       and only then takes the reset values, with its committed flag clear.
   * - ``ring_rst_n``, then ``rst_n`` with no ``COMMIT`` between, or both
       together
     - as each above
     - The copy that ``rst_n`` asks for arrives without the committed flag.
       The ``clk`` side does not take it, keeps every ``ingN_ready`` low and
       starts no frame. A ``COMMIT`` with bit 0 set then runs a handshake
       that carries the flag, and the ports open as after any copy, once the
       histogram memories are clear. ``STATUS`` bit 4 is clear until then.
       This also holds when both resets are low together while a
       ``COMMIT``'s handshake runs. That handshake is dropped, and the ports
       stay closed until the next ``COMMIT``.

The minimum lengths cover the two-flop synchronizer of each domain and the
asynchronous assertion of every register. No port accepts a transfer while
the logic behind it is in reset or initializing. ``ingN_ready``,
``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``hdr_valid`` and
``dsc_valid`` are low during ``rst_n`` and until the first copy of a committed
set has arrived, ``axi_bready`` and ``axi_rready`` are low during ``rst_n`` (no
response can be due before the first request), and ``ring_out_valid`` is low
during ``ring_rst_n``. A transfer offered in the first cycle after either
reset ends is simply not accepted until the port opens.

Ingest ports
------------

Each of the four ports carries 77-bit records.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 76:75
     - kind
     - 0 pass, 1 last pass of the code-block, 2 empty code-block, 3 frame end
   * - 74:60
     - code-block
     - code-block index in the frame (see Geometry)
   * - 59:54
     - pass
     - coding pass index, from 0
   * - 53:49
     - zero bit-planes
     - missing most significant bit-planes of the code-block (0 to 31)
   * - 48:44
     - reserved
     - ignored
   * - 43:32
     - length
     - cumulative code-block bytes up to and including this pass (0 to 4095)
   * - 31:0
     - distortion
     - cumulative distortion reduction up to and including this pass

Rules for the sender:

- Every code-block of the frame is sent exactly once, on one port. A
  code-block with coding passes is sent as its pass records in pass order,
  the last one of kind 1. A code-block without passes is sent as one record
  of kind 2, which carries its code-block index (its other fields are
  ignored). The records of one code-block are not interleaved with those of
  another on the same port.
- Cumulative length and distortion do not decrease from pass to pass. All
  records of a code-block carry the same zero bit-plane count.
- Each port ends the frame with one record of kind 3 (its other fields are
  ignored). The records that a port offers after its frame end belong to the
  next frame, and the port holds them while ``ready`` is low.
- Code-blocks are limited to 4,095 bytes (32x32 code-blocks), and to 63
  coding passes.

A port's ``ready`` falls after its frame-end record and rises again only when
all four ports have delivered their frame-end records, every histogram update
of the frame has been written, and the frame before last has been packed. A
frame is packed when its last header word or descriptor has been taken, and
its frame queue entry is then free. So each frame's histogram holds only its
own points, and ingest runs at most one frame ahead of packing.

A port's sustained rate is set by its hull builder, which takes a pass record
every 7 cycles and needs 6 more for every point that the record pops (steps 3
and 4 of Hull and slope). A dropped record takes 6 cycles. The last record of
a code-block adds 17 cycles to write the slot (33 when ``HULL_POINTS`` is
above 16), and a record of kind 2 takes 18 (34). The port is slower while the
spill writer or the histogram banks hold its hull builder back.

Hull and slope
--------------

Each port has its own hull builder. The hull starts at the origin (length 0,
distortion 0, 0 passes). For each pass record with length ``L`` and
distortion ``D``:

1. Against the stack top (or the origin when the stack is empty),
   ``dL = L - Ltop`` and ``dD = D - Dtop``. If ``dD <= 0`` the record is
   dropped.
2. The slope is ``s = clamp(lg(dD) - lg(dL) + 128, 0, 511)``, and
   ``s = 511`` when ``dL = 0``.
3. While the stack is not empty and ``s >= stop``, the top is popped and
   ``dL``, ``dD`` and ``s`` are computed again against the new top.
4. If the stack holds ``HULL_POINTS`` points, the top is popped anyway and
   step 3 is repeated.
5. The point (slope ``s``, passes = pass + 1, length ``L``, distortion
   ``D``) is pushed.

``lg(x)`` for ``x >= 1`` is a 9-bit fixed-point base-2 logarithm with four
fraction bits: ``lg(x) = 16*m + T[f]``, where ``m`` is the index of the
most significant set bit of ``x`` and ``f`` is the four bits below it
(zero-filled for ``m < 4``). The table is

.. list-table::
   :header-rows: 1

   * - f
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - T[f]
     - 0
     - 1
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 15

that is, ``round(16*log2(1 + f/16))``. Slopes in the stack therefore
strictly decrease from the bottom (point 0) to the top.

At the code-block's last record the hull is final. Each point ``i`` adds
``(length_i - length_{i-1}) + 11`` bytes to histogram bin ``slope_i`` of the
frame (``length_{-1} = 0``). The 11 bytes are the bound on the header bits
that one hull point can cause (see Budgets).

Spill slots
-----------

The hull is written to the code-block's slot in the frame's spill area. Frame
``f`` uses spill base ``SPILL_BASE0`` when ``f`` is even and ``SPILL_BASE1``
when it is odd, from the configuration latched at the start of that frame.
Frames count from 0 after ``rst_n``.

.. list-table::
   :header-rows: 1

   * - ``HULL_POINTS``
     - slot
     - write burst
     - read burst
   * - 12 to 16
     - 64 bytes at base + 64 * code-block
     - 8 beats
     - 8 beats
   * - 17 to 20
     - 128 bytes at base + 128 * code-block
     - 16 beats
     - ``(HULL_POINTS + 1) / 2`` beats (9 or 10), which hold every point

Each point is one 32-bit word: slope in bits 31:23, passes in 22:17, zero
bit-planes in 16:12 and cumulative length in 11:0. Beat ``k`` carries point
``2k`` in bits 31:0 and point ``2k+1`` in bits 63:32. The whole slot is
always written, with zero words after the last point, so an empty code-block
writes a slot of zeros. On readback a word with zero passes is not a point.
Bases are aligned to 4 KB and slots to their size, so no burst crosses a
4 KB boundary. Each spill area runs from its base for the slot size times the
frame's code-blocks. The two spill areas and the PLT tables must not overlap.

Budgets and thresholds
----------------------

At frame end the finished histogram ``h[0..511]`` is searched once for each
layer ``l`` of the frame's ``L`` layers. With ``K`` packets per layer
(``K = C * R * P``, see Geometry), the effective budget is

``E_l = BUDGET_l - 12 * K * (l + 1)``

and the raw threshold ``R_l`` is the smallest ``b`` in 0 to 512 for which the
bins ``b`` to 511 sum to at most ``E_l`` (512 when ``E_l < 0``). Thresholds
are forced monotonic: ``T_0 = R_0`` and ``T_l = min(R_l, T_{l-1})``. A hull
point belongs to layers ``l`` and above when its slope is at least ``T_l``.

The header bits of a packet's code-blocks that add nothing, its first bit,
padding, bit stuffing and the closing byte are bounded by 12 bytes per packet.
The header bits that a contribution adds (inclusion, zero bit-planes, pass
count, Lblock and length) are bounded by 11 bytes per hull point. So the
header and body bytes of all packets of layers 0 to ``l`` never exceed
``BUDGET_l`` when the budgets are nested with room for the packet
allowance, that is ``BUDGET_0 >= 12 * K`` and
``BUDGET_l >= BUDGET_(l-1) + 12 * K``. Budgets below the allowance include
nothing, and their packets still have their header bytes. A layer never
includes fewer points than the layer before it, so a budget below an
earlier one is not met.

Layer assignment
----------------

For a code-block with points ``p_0`` to ``p_(n-1)``, its layer ``l`` end is
the last point with ``slope >= T_l``. ``passes_l`` and ``length_l`` are that
point's passes and length, or 0 when there is none. The first inclusion layer
``v`` is the smallest ``l`` below ``L`` with ``passes_l > 0``, or 15 when
there is none. In layer ``l`` the code-block adds
``n_l = passes_l - passes_(l-1)`` passes and
``length_l - length_(l-1)`` bytes (with ``passes_(-1) = length_(-1) = 0``).
If any beat of a code-block's slot returns an AXI4 error, the code-block is
taken as empty. The zero bit-plane count of a code-block comes from its
points, and is 0 for a code-block without points (an empty one, one whose
passes were all dropped, or one with a read error), since it still sits in
the zero bit-plane tree.

Geometry
--------

The frame has ``C`` components (1 to 3), ``R`` resolutions (1 to 6) and
``P`` precincts in every resolution (1 to 4095). Precinct ``p`` covers the
same image area at every resolution, so position order is precinct order.
Resolution 0 has one subband (LL); the others have three (HL, LH, HH), in
that order. In resolution ``r`` each subband of a precinct holds a grid of
``W_r`` by ``H_r`` code-blocks (1 to 4 each), so a precinct holds up to 48
code-blocks.

Code-blocks are numbered in the order component, resolution, precinct,
subband, row, column:

``cb = c*N + sum_{r'<r} P*S_r' + p*S_r + b*W_r*H_r + y*W_r + x``

where ``S_r = B_r * W_r * H_r`` (``B_r`` subbands) and
``N = sum_r P*S_r``. The frame holds ``C*N`` code-blocks, at most 32,768.

Packets
-------

A packet is (component, resolution, precinct, layer). The three progression
orders keep the layer innermost:

.. list-table::
   :header-rows: 1

   * - ``ORDER``
     - name
     - loops, outermost first
   * - 0
     - RPCL
     - resolution, precinct, component, layer
   * - 1
     - PCRL
     - precinct, component, resolution, layer
   * - 2
     - CPRL
     - component, precinct, resolution, layer

The packet header follows ISO/IEC 15444-1, section B.10, with one codeword
segment per code-block and no SOP or EPH markers:

1. One bit, always 1. Empty packets are coded with all their code-blocks, so
   the tag trees advance in every layer.
2. For each subband and each code-block in raster order:

   - if ``v < l``, one bit: 1 when ``n_l > 0``;
   - else the inclusion tag tree, leaf value ``v``, threshold ``l + 1``;
   - when ``n_l > 0`` and ``v = l``, the zero bit-plane tag tree of the leaf
     until its value is known;
   - when ``n_l > 0``, the pass-count codeword of ``n_l``, then the Lblock
     increment ``k`` as ``k`` ones and a zero, then the length in
     ``Lblock + floor(log2 n_l)`` bits, most significant first. Lblock starts
     at 3 for each code-block and frame, and ``k`` is the least that makes
     the length fit.

3. The bits are packed most significant first into bytes. A byte that
   follows a byte of 0xFF holds only seven bits and a stuffed zero at its
   most significant position. The last byte is padded with zeros. If it is
   0xFF, one more byte of 0x00 follows.

The tag trees of a subband are built over its ``W_r`` by ``H_r`` leaves,
halving each level (rounded up) down to one root. An inner node's value is
the minimum of its children. The inclusion tree's leaves are the first
inclusion layers ``v``, and the zero bit-plane tree's leaves are the
code-blocks' zero bit-plane counts. Both trees start afresh for each
precinct and frame.

Header stream
-------------

Each packet's header bytes leave as 64-bit words, first byte in bits 63:56.

.. list-table::
   :header-rows: 1

   * - pin
     - meaning
   * - ``hdr_data[63:0]``
     - header bytes, first in bits 63:56, unused bytes zero
   * - ``hdr_bytes[3:0]``
     - valid bytes in this word, 1 to 8; only the last word may be partly
       filled
   * - ``hdr_last``
     - last word of the packet header
   * - ``hdr_count[5:0]``
     - descriptors that follow this packet header (0 to 48), the same on
       every word of the packet
   * - ``hdr_eof``
     - last word of the frame's last packet

Descriptor stream
-----------------

One descriptor leaves for each code-block that adds bytes or passes to a
packet, in the packet's code-block order.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 51
     - last descriptor of the packet
   * - 50:48
     - layer
   * - 47:33
     - code-block index
   * - 32:16
     - offset of the first byte in the code-block's data (``length_(l-1)``)
   * - 15:0
     - bytes (``length_l - length_(l-1)``, may be 0)

The two streams carry one sequence: a packet's header words, then its
``hdr_count`` descriptors, then the next packet's header words. The block
offers a packet's first descriptor only after that packet's last header word
was taken, and the next packet's first header word only after the last
descriptor was taken. Packets leave in progression order, and frames in
order.

AXI4 master
-----------

.. list-table::
   :header-rows: 1

   * - use
     - ID
     - bursts
   * - spill writes
     - ``awid = 0``
     - one INCR burst per code-block slot, ``awsize = 3`` (8 bytes),
       ``awlen`` 7 or 15, ``wstrb = 0xFF``
   * - PLT table writes (``archive``)
     - ``awid = 1``
     - INCR, ``awsize = 3``, ``wstrb = 0xFF``, 1 to 4 beats within one
       32-byte block (see PLT table)
   * - readback
     - ``arid = 0``
     - one INCR burst per code-block slot, each slot once per frame, in
       progression order, ``arsize = 3``, ``arlen`` 7 (8 or 9 for 128-byte
       slots, see Spill slots)

- Write data follows the address order of the bursts, and may reach the
  pins before its address. ``axi_bready`` and ``axi_rready`` are high
  whenever the block is out of reset.
- A BRESP other than OKAY sets the sticky write-error bit. The frame goes on,
  and the slot is read back as memory holds it.
- An RRESP other than OKAY on any beat of a slot sets the sticky read-error
  bit, and the code-block is taken as empty.
- Readback of frame ``f`` issues no read before every spill write of frame
  ``f`` has its response. Spill writes of frame ``f+1`` and readback of frame
  ``f`` use different areas and run together.
- In ``archive``, when spill and PLT bursts both wait they alternate at
  burst boundaries, so at most two spill bursts have their address accepted
  at the pins while a PLT burst waits. A PLT data burst waits from the fifth
  cycle after the ``hdr`` or ``dsc`` transfer that ends the packet holding
  its last Iplt byte (the sixth for the table's last data burst), when every
  earlier burst of the table completed its write data at the pins at least
  8 cycles before that transfer. The count beat waits from the cycle in which
  the address of the table's last data burst is first offered at the pins.
  The write data of a burst is never split by another burst's beats.

PLT table
~~~~~~~~~

In ``archive`` the block writes a table of packet lengths for every frame,
from which the tile-part header's PLT marker segments (ISO/IEC 15444-1,
section A.7.3) are built. Each frame is one tile-part, so its table holds
the lengths of all of the frame's packets in codestream order. ``cinema``
writes no table and never issues ``awid = 1``.

The length of a packet is its header bytes (the sum of ``hdr_bytes`` over
its header words) plus its body bytes (the sum of the bytes field of its
descriptors). It is coded as an Iplt field: 7-bit groups, most significant
group first, with bit 7 set in every byte but the last. So 127 is 0x7F, 128
is 0x81 0x00 and 16384 is 0x81 0x80 0x00. A packet is shorter than 2^18
bytes (48 code-blocks of 4,095 bytes and a header under 1 KB), so its length
takes one to three bytes.

The table of a frame starts at ``B``, the frame's ``PLT_BASE`` with bits 2:0
taken as zero, from the configuration latched when the frame's ingest
started.

.. list-table::
   :header-rows: 1

   * - bytes
     - contents
   * - ``B`` to ``B+7``
     - byte count ``N`` of the Iplt bytes in bits 31:0 of the beat, bits 63:32
       zero
   * - ``B+8`` to ``B+7+N``
     - the Iplt bytes of every packet of the frame, in packet order
   * - ``B+8+N`` to the end of its beat
     - zero

The byte at address ``A`` is in bits ``8*(A mod 8)+7`` to ``8*(A mod 8)`` of
its beat, as AXI4 places bytes on a little-endian bus. The writes are:

- Data bursts of 1 to 4 beats that end at the next 32-byte boundary or at
  the table's last beat, so no burst crosses 4 KB. A burst is issued once
  all of its bytes are known, and the bursts go in address order.
- Then the count beat, a burst of one beat at ``B``. Its address and its
  data both reach the pins only after the frame's last descriptor (or last
  header word, when the last packet has no descriptor) has been taken. It
  follows every data burst of the table and comes before any burst of the
  next frame's table.

Write responses of one ID return in order, so the response to the count
beat means that the whole table is in memory. A reader can set the count
word to 0xFFFFFFFF before the frame starts and poll it, because ``N`` never
exceeds 2^21. A BRESP other than OKAY on a table burst sets the sticky
write-error bit, as for spill writes. A frame whose ``PLT_BASE`` equals the
previous frame's overwrites that table, so each frame must have a base of
its own unless the table is read before the next frame's packets leave. A
``rst_n`` in the middle of a table leaves it without its count beat.

Register ring
-------------

The ring is a chain of nodes on ``ring_clk``. Each word on
``ring_in_data`` with ``ring_in_valid`` high leaves on ``ring_out_data`` one
``ring_clk`` cycle later. Words go in pairs, a command word and a data word,
with any number of idle cycles between words. The ring has no back-pressure.
After ``ring_rst_n`` is released the node ignores ``ring_in`` for two
``ring_clk`` cycles, while its reset synchronizer releases, so a ring master
sends its first word no earlier than the third rising edge after the
release. Words sent earlier are lost. The first word after reset is a
command word.

.. list-table::
   :header-rows: 1

   * - command bits
     - field
   * - 15
     - 1 read, 0 write
   * - 14
     - response, set by the addressed node
   * - 13:8
     - node, 0x11 for Foyer-T2
   * - 7:0
     - register address

For a pair addressed to this node without the response bit, a write updates
the register and its data word leaves unchanged, and a read replaces the data
word with the register's value. The pair leaves with the response bit set.
Every other pair passes unchanged.
Writes to read-only or unmapped addresses are ignored, and reads of unmapped
addresses return 0. Bits that a register does not define read as zero.
``PLT_BASE`` bits 2:0 read as written.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - reset
     - contents
   * - 0x00 + 2l
     - ``BUDGET_l`` low, l = 0 to 7
     - 0xFFFF
     - bits 15:0 of the budget of layers 0 to ``l``, in bytes
   * - 0x01 + 2l
     - ``BUDGET_l`` high
     - 0xFFFF
     - bits 31:16
   * - 0x10
     - ``SPILL_BASE0`` low
     - 0x0000
     - base bits 15:12 in bits 15:12
   * - 0x11
     - ``SPILL_BASE0`` high
     - 0x0000
     - base bits 31:16
   * - 0x12
     - ``SPILL_BASE1`` low
     - 0x0000
     - as ``SPILL_BASE0``
   * - 0x13
     - ``SPILL_BASE1`` high
     - 0x0040
     - base bits 31:16
   * - 0x14
     - ``FRAME``
     - 0x0001
     - layers ``L`` in 3:0 (1 to 8), ``ORDER`` in 5:4, components ``C`` in
       9:8 (1 to 3), resolutions ``R`` in 14:12 (1 to 6)
   * - 0x15
     - ``PRECINCTS``
     - 0x0001
     - ``P`` in 11:0 (1 to 4095)
   * - 0x16
     - ``GRID_LOW``
     - 0x0000
     - resolution ``r`` = 0 to 3 in bits ``4r+3:4r``: ``H_r - 1`` in the upper
       two bits, ``W_r - 1`` in the lower two
   * - 0x17
     - ``GRID_HIGH``
     - 0x0000
     - resolutions 4 and 5 in bits 7:0, as ``GRID_LOW``
   * - 0x18
     - ``PLT_BASE`` low
     - 0x0000
     - ``archive`` only: PLT table base bits 15:0 (bits 2:0 are ignored, see
       PLT table); in ``cinema`` it is held and unused
   * - 0x19
     - ``PLT_BASE`` high
     - 0x0000
     - bits 31:16
   * - 0x1E
     - ``COMMIT``
     - 0x0000
     - a write with bit 0 set commits every register above; a write with bit
       0 clear refreshes ``STATUS`` only. Reads return 0
   * - 0x1F
     - ``STATUS``
     - 0x0000
     - Read only. Bit 0 is set while a handshake is busy or a ``COMMIT`` is
       held. Bits 1 and 2 are the AXI write and read errors. Bit 3 shows a
       copy received by the ``clk`` side since ``rst_n``, with or without the
       committed flag, and bit 4 a committed configuration held by the
       ``clk`` side. Bits 15:8 count the frames packed since ``rst_n``
       (modulo 256).
   * - 0x20
     - ``ID``
     - 0xF072
     - read only

Registers 0x00 to 0x19 are shadow registers. A ``COMMIT`` write copies them
into the crossing's holding register and starts a request and acknowledge
handshake to ``clk``, where the whole set replaces the committed configuration
in one cycle. The ``clk`` side returns its status with the acknowledge, and
``STATUS`` bits 1 to 4 and 15:8 are the values of the last completed
handshake. After ``ring_rst_n`` they read zero until the next handshake, which
a ``COMMIT`` with bit 0 clear starts. A ``COMMIT`` written while a handshake
is busy is held and runs when the handshake ends. A ``COMMIT`` written while
one is held merges with it. The held handshake copies the shadow registers
as they are when it runs, with the committed flag, if either had bit 0 set,
and otherwise refreshes ``STATUS`` only. A ``COMMIT`` counts as taken
at the ``ring_clk`` edge that samples its data word from ``ring_in_data`` (a
held one at the first edge after the busy handshake ends), so a ``ring_rst_n``
asserted after that edge lets its handshake complete with the set copied
there, and one asserted before it drops the commit. After ``rst_n`` the
``clk`` side asks for a copy of the holding register, and the ring side runs a
handshake for it without changing the holding register.

The holding register carries a committed flag. A ``COMMIT`` with bit 0 set
copies the registers in with the flag set, and the reset values that the
holding register takes after ``ring_rst_n`` come with the flag clear. The flag
goes with every copy. The ``clk`` side takes only a copy that has it and opens
the ingest ports only while it holds such a copy, which ``STATUS`` bit 4
shows. After ``rst_n`` the ports therefore open on the last committed set, or
stay closed until the next ``COMMIT`` when ``ring_rst_n`` has cleared the flag
since that set was committed.

Each frame latches the committed configuration once, when its ingest starts
(the ports open), and keeps that set through the search, the frame queue and
packing. A commit during frame ``f`` therefore takes effect at the first frame
whose ingest starts after the handshake ends. The error bits are sticky until
``rst_n``.

Order of meeting requests
-------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two updates of one histogram bin in consecutive cycles
     - both are added; the bank pipeline forwards the newer sum
   * - a read and a write of one SRAM address in one cycle
     - never issued; the users forward instead
   * - spill writes of frame ``f`` against its readback
     - readback waits for the last write response of frame ``f``
   * - spill writes of frame ``f+1`` against readback of frame ``f``
     - independent; different spill areas
   * - spill against PLT writes (``archive``)
     - alternate at burst boundaries
   * - PLT count beat of frame ``f`` against the table of frame ``f+1``
     - the count beat is issued first
   * - ring write or commit during a frame
     - takes effect at the next frame whose ingest starts after the handshake
   * - commit during a busy handshake
     - held, then run after it
   * - records of frame ``f+1`` on one port while another still sends frame
       ``f``
     - held by ``ready`` low until frame ``f`` has ended on all ports
   * - ``rst_n`` during a burst
     - the burst is cut; the DRAM controller's port is reset with ``rst_n``
   * - ``ring_rst_n`` during a handshake
     - the handshake completes with the holding register's contents
   * - ``rst_n`` alone during a handshake
     - the ``clk`` side finishes or repeats the copy after release, with the
       holding register's contents and flag
   * - ``rst_n`` while shadow registers hold writes not yet committed
     - the copy is the last committed set, and the writes reach ``clk`` only
       with a ``COMMIT``
   * - ``rst_n`` after ``ring_rst_n`` with no ``COMMIT`` between
     - the copy has no committed flag, and the ports stay closed until a
       ``COMMIT`` completes
