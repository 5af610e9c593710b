Foyer-T2 specification
======================

Foyer-T2 is the rate allocator and Tier-2 packet builder of the encoder. It
runs at 83.3 MHz on sky130 (``sky130_fd_sc_hd`` and eight OpenRAM SRAM
macros of the PDK), as one flat level named ``foyer_t2``, in two revisions:
``cinema`` without packet-length markers and ``archive`` with a PLT table.
What is seen at the pins and registers is in the interface note
(doc/interface.rst). This document is the plan made exact: the units, their
internal interfaces, the memories, the clocking, the floorplan and the main
sizes and margins.

RTL freeze
----------

The RTL of both revisions was frozen at commit 704e30f. ``cinema`` is the
RTL without ``FOYER_T2_ARCHIVE``, and ``archive`` the same files plus the PLT
coder and writer with that define, as ``designs/foyer_t2_archive.json`` gives
them. The outline, the macro placement and the pins were derived from the
frozen ``archive`` area and are shared by both revisions. A later RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit. These changes have been made since the freeze, and each
revision's netlist contains those marked for it:

.. list-table::
   :header-rows: 1

   * - commit
     - revisions
     - reason
     - change
   * - 087fcff
     - both
     - review finding S6
     - The configuration holding register carries a committed flag with every
       copy, and the ``clk`` side opens the ingest ports only on a copy that
       has it (doc/interface.rst, section Clocks and resets). Three
       flip-flops.
   * - d5e6b5d
     - ``archive``
     - review finding V11
     - PLT bursts enter the spill writer at its input beat register (section
       AXI4 write path), so the AXI4 master has one write source and one
       beat path crosses the south row.
   * - 33fc71a
     - ``archive``
     - review findings W1 and W4
     - A PLT burst that finds the spill writer's four-entry record full holds
       the builders until the oldest recorded burst has left the output
       queue, and the record entries load through their own clock gates.
   * - 7db05d9
     - both
     - packing rate under 2.025 at precinct-size changes, review finding R5
     - Readback records and state words lie on a ring of 96 positions with
       three precinct contexts, so the readback runs ahead of coding across
       precinct changes (section Internal interfaces). Slots of 128 bytes are
       read only up to their last possible point.
   * - f10619f
     - both
     - packing rate under 2.025 with precincts of one code-block, review
       finding R5
     - Four precinct contexts instead of three, so reads of one-code-block
       precincts in RPCL stay ahead of a read latency of 16 to 24 cycles.
       ``header_output``'s packet queue holds 8 packets instead of 4, so a
       packet of one code-block no longer waits for an entry. In ``archive``
       the PLT coder's length queue grows from 8 to 12 entries to match
       (section PLT buffers).

The ``cinema`` netlist is the same with and without d5e6b5d and 33fc71a (flow
synthesis, equal sha256). The outline, the macro placement and the pins are
unchanged by every change.

Data flow
---------

.. code-block:: text

   ingN --> ingest port --> hull builder --+--> histogram arbiter --> bank pipelines (A0 A1 | B0 B1)
                                           |                                  |
                                           +--> spill writer --> AXI master <-+-- threshold search --> frame queue
                                                                      |                                    |
              hdr/dsc <-- header output <-- header coder <-- precinct engine <-- readback and layer assignment
                               |                  |                 |                     |
                          staging SRAM       state SRAM        readback SRAM          spill SRAM (stall buffer)

   ring_in --> ring node (ring_clk) --> handshake crossing --> committed configuration (clk)

Ingest of frame ``f+1`` overlaps packing of frame ``f``. Each frame latches
the committed configuration when its ingest starts and carries it through
the search, the frame queue and packing.

Units
-----

The RTL is grouped in four subsystems, each a module of its own, under the
top ``foyer_t2``, which also holds the eight SRAM wrappers, the reset
synchronizers and nothing else.

.. list-table::
   :header-rows: 1

   * - subsystem
     - units (one module per file)
   * - ``rate_allocator``
     - ``ingest_port`` (4), ``hull_builder`` (4), ``hist_arbiter``,
       ``hist_bank`` (2 pipelines), ``threshold_search``, ``frame_control``,
       ``frame_queue``, ``prefix_adder``
   * - ``dram_interface``
     - ``spill_writer``, ``axi_master``, ``readback``
   * - ``packet_builder``
     - ``precinct_engine``, ``header_coder``, ``bit_packer``,
       ``header_output``, and in ``archive`` ``plt_coder`` and ``plt_writer``
   * - ``ring_config``
     - ``ring_node``, ``config_crossing``
   * - (top)
     - ``foyer_t2``, ``reset_sync`` (2), ``sram_256x32`` (5),
       ``sram_512x32`` (3), and the shared ``clock_gate``, ``synchronizer``
       and ``foyer_t2_pkg``

Both revisions share the top module, its ports and every file but the two
PLT units. ``foyer_t2_pkg`` sets ``PLT_MARKERS`` from the define
``FOYER_T2_ARCHIVE``, which only the ``archive`` design file gives, and
``packet_builder`` builds the PLT units under a generate-if on it. The same
define selects the write path in ``dram_interface``, ``spill_writer`` and
``axi_master``. In ``cinema`` the PLT write source reaches the AXI4 master
driven with constants, so synthesis removes the master's PLT side as well.
In ``archive`` it goes to the spill writer instead.

Memories
--------

All eight memories use port 0 for writes and port 1 for reads, through the
wrappers ``sram_256x32`` and ``sram_512x32``. A read issued in cycle ``t``
returns data in cycle ``t+2`` (the macro drives it after the falling edge of
cycle ``t+1`` and the wrapper registers it). No user reads an address in the
cycle in which it is written. Chip selects are low only in the cycles that
use the port.

.. list-table::
   :header-rows: 1

   * - instance
     - wrapper
     - contents
     - written by
     - read by
   * - ``u_hist_a0``, ``u_hist_a1``
     - ``sram_256x32``
     - histogram A, even and odd bins
     - bank pipelines, search (clear)
     - bank pipelines, search
   * - ``u_hist_b0``, ``u_hist_b1``
     - ``sram_256x32``
     - histogram B, even and odd bins
     - bank pipelines, search (clear)
     - bank pipelines, search
   * - ``u_spill_ram``
     - ``sram_512x32``
     - spill beats held while the write channel stalls, 256 beats
     - spill writer
     - spill writer
   * - ``u_readback_ram``
     - ``sram_512x32``
     - layer ends, a ring of 96 records of 5 words
     - readback
     - precinct engine
   * - ``u_staging_ram``
     - ``sram_512x32``
     - header bytes and descriptor words, circular
     - header coder
     - header output
   * - ``u_state_ram``
     - ``sram_256x32``
     - code-block coding state, a ring of 96 words
     - readback (set-up), precinct engine (write-back)
     - precinct engine

Bin ``b`` of a histogram lives in memory ``b[0]`` (0 even, 1 odd) at address
``b[8:1]``. Histogram A collects even frames and histogram B odd frames.

Records and state words take positions 0 to 95 of a ring, one position for
each code-block in fetch order, wrapping from 95 to 0 within a precinct and
across precincts and frames. A readback record is 160 bits at address
``5*position``, word ``w``
holding record bits ``32w+31:32w``. Layer ``l``'s end occupies record bits
``18l+17:18l``, passes in the upper 6 bits and length in the lower 12. Bits
159:144 are zero.

A state word, at address ``position``, holds the first inclusion layer
``v`` in bits 30:27, the zero bit-plane count in 26:22, Lblock in 21:18, and
the passes and length at the end of the last coded layer in 17:12 and 11:0.
The set-up write gives ``v``, the zero bit-planes, Lblock 3 and zeros.

Internal interfaces
-------------------

Signals cross between subsystems only as listed here. All are on ``clk`` and
use valid and ready where both are listed.

``ring_config`` to the others
  ``cfg`` (``frame_cfg_t`` of ``foyer_t2_pkg``) is the committed
  configuration, changed in one cycle by a handshake. ``cfg_valid`` rises
  at the first handshake since ``rst_n`` whose copy carries the committed
  flag, and stays high.

Status to ``ring_config``
  ``axi_wr_error`` and ``axi_rd_error`` (sticky, from ``dram_interface``) and
  ``frames_packed[7:0]`` (from ``packet_builder``).

``rate_allocator`` to ``dram_interface``: spill beats
  For each hull builder ``n``: ``spill_valid[n]``, ``spill_ready[n]``,
  ``spill_cb[n][14:0]``, ``spill_data[n][63:0]`` and ``spill_last[n]``, one
  slot per code-block, beats in order. ``spill_base[31:0]`` and
  ``spill_parity`` are those of the ingest frame. They change only when the
  ports reopen, after every beat of the previous frame has been taken.

``rate_allocator`` to the packing side: frame queue head
  ``fq_valid``, ``fq_job`` (``frame_job_t`` of ``foyer_t2_pkg``, 179 bits)
  and ``fq_parity``. ``fq_pop`` from ``packet_builder`` is a one-cycle pulse
  when the frame's last descriptor or header word has been taken. The entry
  carries the thresholds and only the part of the frame's latched
  configuration that packing uses:

  .. list-table::
     :header-rows: 1

     * - field
       - bits
       - content
     * - ``thresholds``
       - 80
       - ``T_l`` for layers 0 to 7, 512 from layer ``L`` up
     * - ``spill_base``
       - 20
       - bits 31:12 of the frame's own spill base (``SPILL_BASE0`` for an
         even frame, ``SPILL_BASE1`` for an odd one)
     * - ``plt_base``
       - 32
       - ``PLT_BASE``, for the PLT coder of ``archive``, which writes each
         frame's table on the packing side. Unused in ``cinema``
     * - ``layers``, ``order``, ``components``, ``resolutions``,
         ``precincts``, ``grid``
       - 47
       - as in ``frame_cfg_t``

  The budgets stay in ``rate_allocator``, where the frame queue keeps them
  beside each entry for the threshold search. An entry and its budgets are
  loaded when the frame's ingest starts, and its thresholds when the search
  ends.

``packet_builder`` to ``dram_interface``: precinct fetch
  ``fetch_valid``, ``fetch_ready``, ``fetch_cb_first[14:0]``,
  ``fetch_count[5:0]`` (1 to 48) and ``fetch_context[1:0]``. The readback
  unit reads the slots of code-blocks ``fetch_cb_first`` onwards, in order,
  from the head frame's spill area, writes each record at the next ring
  position, sends one set-up word for each, and then pulses ``fetch_done``.
  It issues no read of the head frame before its spill area is idle (every
  burst of that parity answered), and no slot read while no ring position is
  free. Up to four precincts (contexts 0 to 3, taken in turn) are fetched
  or coded at once, so the reads run ahead of coding across precinct changes as
  far as the 96 positions allow. A context is free again once the last
  code-block-layer of its precinct is issued, so a run of one-code-block
  precincts at eight layers leaves three precincts, 48 cycles, for each read
  round trip.

``packet_builder`` to ``dram_interface``: ring release
  ``ring_release`` pulses with ``ring_release_count[5:0]`` once the header
  coder has written back the state of a precinct's last code-block-layer.
  Its positions are then free for the readback. A write-back carries the
  position of its code-block, so the count runs from the last released
  position to that of the write-back.

``dram_interface`` to ``packet_builder``: set-up words
  ``setup_valid``, ``setup_ready``, ``setup_context[1:0]``,
  ``setup_position[6:0]``, ``setup_index[5:0]``, ``setup_incl[3:0]`` (``v``)
  and ``setup_zbp[4:0]``. The precinct engine writes the state word at the
  position and keeps the minimum of the leaves for the inner tag-tree nodes
  of that context.

``packet_builder`` to ``dram_interface``: PLT write source
  ``plt_aw_valid``, ``plt_aw_ready``, ``plt_aw_addr[31:0]``,
  ``plt_aw_len[7:0]``, ``plt_w_valid``, ``plt_w_ready``,
  ``plt_w_data[63:0]`` and ``plt_w_last``, constant zero in ``cinema``. In
  ``archive`` the PLT writer offers a burst's address only when all of its
  beats are packed, so a PLT slot never waits for its data. The spill writer
  takes these signals as a fifth source beside the hull builders (section
  AXI4 write path).

Inside ``packet_builder`` (``archive``)
  The PLT coder measures every packet from the ``hdr`` and ``dsc``
  transfers at the pins, so each length is exactly what the codestream
  multiplexer received. The pins are never held for it. Instead,
  ``packet_builder`` stops header words from entering the staging memory
  (``word_valid`` to ``header_output``) while the coder's length queue could
  not hold every packet already granted there, and from the grant of a
  frame's last header word until that frame's count beat has been sent. The
  table base is taken from ``fq_job.plt_base`` at the frame's first transfer
  and held by the coder until the count beat.

AXI4 write path
---------------

The spill writer serves the four hull builders round robin, one whole slot
at a time, and loads a slot's address with its first beat. Each beat passes
the input beat register and then a two-beat output queue, directly while the
spill memory is empty and through the memory once the write channel has
refused a full queue.

In ``cinema`` the AXI4 master keeps the arbitration of the frozen RTL with
its PLT side tied off. It has an output register and a skid register on AW,
and queues the source of each burst so that the write data follows the
address order.

In ``archive`` the PLT bursts join the spill stream inside the spill writer
(commit d5e6b5d), so the AXI4 master has one write source.

- A PLT burst is a fifth source of slots. Its slot takes the address first
  and then the beats up to ``plt_w_last`` into the input beat register. Its
  length and a PLT flag are loaded with the address into the spill writer's
  address register and become ``axi_awlen`` and ``axi_awid[0]``.
- A waiting PLT burst and a waiting builder alternate at slot ends. A PLT
  slot follows a builder's slot and a builder's slot follows a PLT slot.
  The builders stay round robin among themselves.
- A slot is given only once the previous address leaves the address
  register, so a PLT burst that arrives behind a held address still wins the
  next slot. A spill slot loses no cycle by this, because its first beat
  waits for the address register anyway.
- The AXI4 master takes an address only into an empty output register, with
  no skid register behind it. With the spill writer's address register, at
  most two spill bursts then stand ahead of a waiting PLT burst, which is the
  bound that the testbench checks at the pins. The master does not hold
  write data back for its address, since the beats already leave the spill
  writer in address order.

The spill memory's words carry no marks, so the output queue finds a PLT
burst by its place in the beat stream. Each PLT address is entered in a
record of four entries, with the number of spill addresses since the
previous PLT address and the burst's last beat. The output counts the spill
bursts sent since the last PLT burst, and the head beat belongs to a PLT
burst when that count equals the oldest entry. The spill memory holds 256
beats, at most 32 slots, so fewer than 64 spill bursts lie between the
address register and the output queue, and both counts are kept modulo 64.
Each entry is loaded through its own clock gate, enabled by a PLT address
taken into that entry.

When a PLT burst's turn comes while all four entries are in use, no slot is
given, to a builder either, until the oldest recorded burst has left the
output queue (commit 33fc71a). A spill slot therefore never passes a waiting
PLT burst. We chose this hold over a record that can never fill. The PLT
writer's 8 beats bound only the bursts waiting outside the spill writer,
while the spill memory's 256 beats and the output queue can hold 64 PLT
bursts of 4 beats, and more of the short bursts at a table's ends. Such a
record would need about 65 entries of 8 bits, where the hold adds a few
gates.

The path has these costs and limits:

- During an ``axi_awready`` hold the spill writer stops taking slots after
  two spill bursts, where the frozen arbitration, with its AW skid register,
  took three.
- The AXI4 master sends at most one address every two cycles.
- The record keeps 2 bits of a PLT burst's length, so we rely on the PLT
  writer never making a burst of more than 4 beats (one 32-byte block, see
  PLT buffers). Nothing in the spill writer checks it.
- While the record is full and a PLT burst is due, the builders wait too,
  so the spill memory takes no builder slots then. We measured this in a
  directed simulation of ``spill_writer`` and ``axi_master`` alone, which is
  not kept in the repository. With a PLT burst due every 20 cycles through
  a 600-cycle ``axi_wready`` hold, the builders placed 38 beats during the
  hold at 33fc71a against 243 at d5e6b5d, and the spill memory held at most
  104 words. With one every 100 cycles they placed 213 beats against 243.
- No testbench run fills the record, so the hold is checked only by that
  directed simulation.
- The alternation in ``archive`` has no unit test of its own. The unit test
  in ``tests/unit/archive`` builds ``axi_master`` without
  ``FOYER_T2_ARCHIVE``, so it checks the two-source arbitration that
  ``archive`` no longer uses. The testbench's two-burst bound is the only
  check in the repository. Its run ``+test=plt_arbitration`` passes at
  33fc71a with the testbench of 8906a78, where 12 of the 39 judged PLT
  bursts were ready during an ``axi_awready`` hold against a floor of 5.

On the ``archive`` RTL of 7db05d9, ``+test=write_stalls`` (``axi_awready``
and ``axi_wready`` held low for 500 cycles in every 5,000) takes 39,160
cycles for frame 0's ingest against 38,950 in ``cinema`` (0.5% more), and
packing takes 29,006 cycles in both. The ``workload`` figures are the same in
both revisions (ingest 35,941 and packing 29,006 cycles), since neither run
fills the PLT record.

Sizes and margins
-----------------

Timing window
  At the slow corner the 12.0 ns period loses 0.36 ns to uncertainty, about
  0.2 ns to the scan multiplexer and up to 0.6 ns to skew. The paths share
  only the clock root, so 5% OCV acts on the unshared latency, about 2.6 ns
  of the five-level tree on each side, about 0.26 ns, and 5% on the path
  itself about 0.5 ns more. That leaves about 10 ns from clock-to-Q to
  setup, or about eight full-adder or 4:1 multiplexer delays (1.2 ns each
  at ss). Ingest inputs have 12.0 - 4.8 - 0.36 = 6.8 ns to their first
  register and the east outputs 7.4 ns from their register, counted from
  the registers' mean clock arrival, so every port is registered at the
  boundary.

Clock gate enables
  A gate clone clocks its registers directly, so its own clock pin is
  early by the clone's delay, 0.41 to 0.45 ns at ss, and an enable path
  loses that much on top of the skew. The enable net is fanned out to the
  clones by repair buffers, about 1.0 to 1.5 ns. With the OCV terms above
  that leaves about 8.3 ns of logic before the enable, and about 8.0 ns
  for an enable that crosses a macro row through a channel buffer and
  about 440 um of gap wire.

Tight loops
  The histogram read-modify-write (forwarding compare, 32-bit add, write
  data setup) is one cycle per bank. The adder is a parallel-prefix adder,
  after the Kogge-Stone and Han-Carlson trade-offs in "Design and
  Performance Analysis of Single Precision Floating Point Multiplier Using
  Parallel Prefix Adders", section IV. The bit packer's position and
  stuffing update is one cycle by definition. The hull pop loop and the
  slope computation are pipelined, and the threshold search compares a
  two-bin running sum against eight budgets per cycle.

Memory sizing
  The histogram holds 512 bins of 32 bits, split by bin parity into two
  256-word memories per histogram, so each bank pipeline takes one update
  per cycle. The spill memory holds 256 beats, 32 slots of 8 beats, while the
  write channel stalls. The readback memory holds 96 records of five words,
  480 of 512 words, two precincts of 48 code-blocks or more of smaller ones.
  The state memory holds the same 96 positions. A packet of 48 contributing
  code-blocks has at most about 560 header bytes (140 words) and 48 descriptor words, so the
  staging memory holds two such packets in 512 words.

Throughput
  The header coder codes one code-block-layer every two cycles. A 4K frame
  of 25,920 code-blocks in eight layers is 207,360 code-block-layers, or
  414,720 cycles, within the goal of 2.025 cycles per code-block-layer
  (419,904 cycles). A packet of 48 code-blocks takes 96 cycles and a
  precinct of eight packets 768 cycles, in which the readback reads the
  next precinct's 48 slots, 384 beats. So the read channel is about half
  busy at eight layers, and the write channel carries about 207,000 spill
  beats a frame. Packet starts, flushes and precinct changes overlap the
  neighbouring code-block-layers and cost no cycles. A precinct of 48
  code-blocks after one of 16 is read while the two before it are coded, so
  precinct sizes that change with the resolution cost no cycles either.
  With ``HULL_POINTS`` 17 to 20 a slot is read in 9 or 10 beats, so the
  read channel is at most 63% busy at eight layers.

PLT buffers
  The coder keeps a queue of 12 packet lengths of 18 bits, as many as the
  packets that can sit between the staging intake and the pins (8 in
  ``header_output``'s packet queue, up to 2 in its output registers and 2 in
  the coder's own stages), so the intake hold does not act while the pins
  run. The writer keeps 8 beats: a packet adds at most 3 bytes, so one beat,
  and the frame's last one a padded beat after it, and two bursts of up to 4
  beats fit while one drains. The bursts stop at 32-byte boundaries to keep
  this buffer at 8 beats. A 4K frame of 4,872 packets has a table of about
  10 KB, under 1% of the 1.7 MB of spill writes.

Clock insertion
  The ``clk`` pin is at the southeast corner and the farthest registers
  (northwest) are about 3.6 mm of wire away. The tree has five cells from
  the pin to a register (root, feeder, section, tap, gate clone), which
  sum to about 3.16 ns at placement at ss (section Clock tree gives each
  level). Routing added about 0.67 ns in a trial, so the limit of 3.5 ns is
  within reach only if the routed wires follow the estimate: the trunk on
  met3 and met4 with a non-default rule, and no clock net across a row
  except in a gap.

Clocking, reset and test
------------------------

Every register sits behind one level of ``clock_gate`` (``sdlclkp``), with
``scan_en`` as test enable. A register group that loads on a condition has a
gate with that condition as enable, boundary registers included (gated by
their own valid or enable). Registers that change in most cycles share their
unit's gate. Gated and free branches therefore have the same depth, which
keeps the port registers near the mean clock arrival.

Resets are active low, asserted asynchronously and released by
``reset_sync`` in each domain (two flip-flops, bypassed when ``test_mode`` is
high). Control registers have an asynchronous reset. Wide data registers
whose validity is held in a reset register may go without one.

The ring registers cross to ``clk`` by a request and acknowledge handshake on
two-flop synchronizers (``synchronizer``). The data crosses as a held
holding register, qualified by the synchronized request, so no multi-bit
value is sampled while it changes.

Clock tree
----------

The tree is built by ``flow/clock_tree.py`` from the placed database, and the
tool's clock tree synthesis is not used (runs/clock-tree.rst). Every register
is five cells from the ``clk`` pin (the root, a feeder, a section driver, a
tap and a clock gate) plus the repeaters of the root trunk (four levels for ``cinema`` since
2dc55b3; see Regions and gaps below). The gates are cloned, one clone for each cluster of
their registers, so no buffer stands between a gate and its registers and a
gate is clocked no earlier than the registers it enables.

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - count
     - placed
   * - root
     - ``clkbuf_16``
     - 1
     - beside the ``clk`` pin in the south street
   * - root trunk and stubs
     - ``clkbuf_16``
     - 6 (``cinema``)
     - along the south street, at most 600 um apart, and at the gap mouths
   * - feeders
     - ``clkbuf_16``
     - 11
     - at the street mouth of each south gap
   * - sections
     - ``clkbuf_16``
     - 66
     - among their taps, or at the band mouth of a north gap for the north
       street
   * - taps
     - ``clkbuf_16``
     - 236
     - at the centre of up to 12 clones within 300 um in one region
   * - gates and clones
     - ``sdlclkp_4``, or ``sdlclkp_2`` and ``sdlclkp_1`` for light clusters
     - 258 and 2,172
     - at the centre of their register cluster
   * - memory clock buffers
     - ``clkbuf_4``
     - 16
     - beside each memory clock pin, in place of a clone

The table below follows the latest branch without a trim cell at ss, with
placement parasitics on the fpS placement, before the root trunk: its root
row is the direct root net. With the trunk, ``cinema``'s latest branch at
the tree stage is 3.994 ns at placement parasitics, against 3.153 ns with
the direct root net, whose placement estimate is a straight line that the
route did not follow. A level's delay runs from its
input to the input of the next level, so it includes the wire.

.. list-table::
   :header-rows: 1

   * - level
     - load (pF)
     - wire (um, about)
     - delay (ns)
   * - ``clk`` port (``buf_4`` driving cell)
     - 0.014
     - 40
     - 0.060
   * - root
     - 0.41
     - 1,490
     - 0.645
   * - feeder
     - 0.39
     - 1,630
     - 0.926
   * - section
     - 0.16
     - 370
     - 0.680
   * - tap
     - 0.10
     - 230
     - 0.416
   * - clone (``sdlclkp_4``, 5 registers)
     - 0.025
     - 90
     - 0.431
   * - insertion
     -
     -
     - 3.159

The root and the feeders carry the distance. The root net runs about 1.4 mm
along the south street to the west gap, and a feeder net climbs its gap
(about 440 um) and reaches sections up to 1 mm along the band. Their loads
are mostly that wire, so a feeder takes sections in order of bearing from its
gap mouth up to an estimated 0.36 pF, and a section takes taps up to
0.16 pF. Lighter feeders only made the root heavier, and the insertion did
not fall below about 3.16 ns at placement, against a target of 3.0 ns that
would leave 0.5 ns of the limit for routing.

Register clusters
  The registers of each gate are split by region (band, north street, south
  street) and then bisected along the longer side until a cluster has at most
  24 registers within 120 um and an estimated load of at most 36 fF. At that
  load an ``sdlclkp_4`` keeps the slew at the registers near 110 ps at the
  typical corner, against sign-off's 150 ps. A cluster up to 12 fF gets an
  ``sdlclkp_2`` and one up to 5 fF an ``sdlclkp_1``, which brings its delay
  near that of a full cluster. With the earlier limits of 20 and 8 fF, 12
  registers behind ``sdlclkp_2`` clones of six registers had 153 to 159 ps
  at tt on the global route of flow 2570757. The original gate serves the first cluster,
  and the clones are named ``<gate>_clone_<n>``.

Regions and gaps
  A memory row is crossed only through its gaps, and no clock net runs over a
  memory. Cluster and tap nets stay in one region and clear of the band
  memory, as do band and south section nets. The nets that pass a gap have
  their driver at its mouth: the band feeder nets (south gaps), the north
  section nets and the ``ring_clk`` feeder nets (north gaps), and the south
  feeder nets that reach registers placed inside a south gap. The root
  drives a trunk of ``clkbuf_16`` repeaters along the south street that
  reaches each gap mouth in turn, nearest first, no segment longer than
  600 um; a nearer mouth's feeders hang from a stub of repeaters at that
  mouth, so that both mouths are the same number of levels from the root
  (for ``cinema`` four trunk and two stub repeaters, four levels), and the
  trim balances what the wires leave. A root that drove the feeders of
  both mouths directly carried a net of 1,502 um half perimeter, which the
  global route sent round through the band (2,610 um routed, 1.87 ns of
  slew at the feeders and 4.275 ns of insertion at ss, finding K13); with
  the trunk every trunk net's global route stays in the street. The script
  prints the longest clock net and
  every net whose box overlaps a memory other than its own.

Trim
  Skew left by the structure is trimmed by ``flow/clock_balance.tcl`` with
  ``clkdlybuf4s15_2``, ``s25_2``, ``s50_2`` and ``clkbuf_2`` cells, first at the
  input of a tap whose every branch is early, then at the clock pin of an
  early clone or memory buffer, in up to four passes, until every branch is
  within 0.12 ns of the latest, or as near as the shortest cell allows (no
  cell has less than about 0.2 ns at ss, so a branch up to 0.28 ns early
  stays). The drive-2 cells have the delay of the drive-1 cells and half
  their output slew: ``clkbuf_1`` trims reached 0.21 ns at ss after
  legalization, and one drove a clone's clock pin at 0.19 ns at tt.
  A cell is added only where its delay (taken
  near the top of its range) fits the shortfall, so a trim passes the latest
  branch by little if at all. Nothing is added
  between a gate and its registers, since a gate clocked earlier than its
  registers loses that time on its enable path. The same script runs on
  global-route parasitics when ``clock_parasitics`` is ``-global_routing``.
  A trial route put the insertion at 3.83 ns and the skew at 0.79 ns, over
  the limits, and a trim on that route did not converge while the route
  still overflowed (runs/clock-tree.rst).

Enables
  A clone's ``GATE`` is on the original enable net, which repair buffers after
  the tree like any data net. The gates and clones are therefore fixed in
  place but not marked dont_touch, while every tree buffer is. The functional
  constraints hold ``scan_en`` constant, so repair never buffers the scan
  enable. Each tap group of gates and clones therefore has its own
  ``buf_8`` on its ``SCE`` pins, fed from the lightest scan enable net whose
  driver lies within 300 um.

Trunk wires
  With ``CLOCK_TRUNK_NDR=1`` the root, feeder and section nets of both
  clocks and the ``clk`` port net get a non-default rule of double width and
  double spacing on met3 and met4 (``clock_trunk``). The rule is off by
  default. With overflow left, global routing began its iterations again
  for each net that carried it, and on a route without overflow the
  antenna repair's reroutes dropped it from seven trunk nets
  (``GRT-0273``) and did not end in 45 minutes (runs/closure.rst).

``ring_clk``
  The ring clock has a root beside its pin on the north edge, two feeders at
  the street mouth of the nearest north gap, taps and clones, with the same
  trim. The tree is fixed after trimming, and the SDC is read again with the
  tree built before timing repair.

Floorplan
---------

The block is a rectangle of 1.5:1, long east-west. The eight memories stand
in a north row and a south row against the core edges, and one centre band
about 500 um high runs the whole width between them. The data flows from the
ingest pins on the west edge through the hull builders in the west of the
band to the histogram banks under the north row, out through the spill memory
to DRAM over the AXI4 pins on the south edge, back into the readback memory
and on to the precinct engine and header coder in the east of the band, whose
streams leave on the east edge.

A memory row is a wall. met1 to met4 are obstructed over 96% of each memory,
so a net crosses a row only through its gaps. All east-west traffic
(configuration, frame jobs, histogram results, descriptors) therefore runs in
the band, and only the memory ports that face away from the band, the AXI4
pins and their logic use the streets outside the rows.

Outline
~~~~~~~

The outline is set from the measured ``archive`` area at the floorplan
stage, at the ``archive`` utilization of 47%. Utilization is the placed
standard-cell area (taps included, fill and decap excluded) over the core
less the macros and their whole 10 um halos. The rows are flush with the
west and east core edges, so the end halos of the rows (17,081 um2) lie in
the core margin and are subtracted although they are outside the core.
Counting only the halo inside the core, the same cells give 46.3% for
``archive`` and 42.8% for ``cinema``.

.. list-table::
   :header-rows: 1

   * - quantity
     - ``cinema``
     - ``archive``
   * - logic cells after synthesis (no buffers, ties or macros)
     - 44,689
     - 48,392
   * - flip-flops
     - 12,111
     - 13,187
   * - standard-cell area after synthesis
     - 422,369 um2
     - 457,912 um2
   * - with scan flip-flops and taps, at the floorplan
     - 518,410 um2
     - 560,685 um2
   * - utilization in the outline below
     - 43.5%
     - 47.0%

The requirements fix the starting utilization (47% for ``archive``, near
44% for ``cinema``). The tree, the repairs and the diodes add to it. With the
shallow tree the ``cinema`` cells grew from 43.5% at the floorplan to
46.3% after timing-driven placement and its repair buffers, and to 52.4%
after the tree and hold repair (the closure's first attempt, flow 1d67cb1:
2,134 gate clones 3.9 points, clock buffers and trim cells 1.1, hold
buffers 0.7), and repair after global routing and antenna diodes add about
one more. So the
routed range is the starting value plus 11 points at most: up to 55% for
``cinema`` and 58% for ``archive``.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - free area at 47% (560,685 / 0.47)
     - 1,192,947 um2
   * - macros with halos (5 x 499.78 x 417.50, 3 x 703.10 x 436.54)
     - 1,964,085 um2
   * - core
     - 2,177.64 x 1,449.76 um (533 rows), aspect 1.50
   * - die (core margin 10.12 um east and west, 10.88 um north and south)
     - 2,197.88 x 1,471.52 um

``flow/floorplan.py`` computes the outline from ``CELL_AREA_ARCHIVE`` in
``flow/flow.mk``. The outline, the macro placement and the pins are frozen
with the RTL and are the same for both revisions.

Macro placement
~~~~~~~~~~~~~~~

Every memory is written on port 0 and read on port 1. Port 0 has its data,
mask, clock and one address bit on the south edge and the rest of its address
and selects on the lower west edge. Port 1 has its data and clock on the
north edge and its select at the upper east corner, and its address is split
over three edges (1 KB: four bits on the south edge near the east corner,
three on the east edge, one on the north edge; 2 KB: five, two and two on the
east, north and south edges). Both ports of every memory are used, so one of
them faces a street outside its row whatever the orientation. The orientation
puts the busier side toward the logic that uses it. In the north row, MX puts
54 of each histogram memory's pins on the street side, against 35 for R0;
the north gaps carry both with room to spare (trial routes showed under 50
overflow per tile there), and MX keeps the read data, which must be
registered close to the memory, in the band.

.. list-table::
   :header-rows: 1

   * - row
     - instances, west to east
     - orientation
     - side facing the band
   * - north
     - ``u_hist_a0``, ``u_hist_b0``, ``u_hist_a1``, ``u_hist_b1``
     - MX
     - port 1, the reads of the bank pipelines and the search
   * - band
     - ``u_state_ram``, 120 um from the east core edge
     - MY
     - its address on the west edge, toward the precinct engine
   * - south
     - ``u_spill_ram``, ``u_staging_ram``, ``u_readback_ram``
     - R180, R0, R0
     - the spill write, the staging read and the readback read port; the
       spill read and readback write face the AXI4 master in the south
       street, and the staging write port faces the street between the
       two gaps

- Eight memories are 4,449 um wide in all, more than two rows of 2,178 um
  hold. The state memory is the smallest and serves only the precinct
  engine, so it stands at the east end of the band, with channels of about
  41 um above and below it and a 120 um strip east of it for the header
  output and the east pins. The east south gap then opens into the band
  west of it. At 400 um from the edge, as the first full run had it, the
  gap opened under the memory, and every net through it turned into the
  41 um channel below the memory (trial overflow 428 against 79 at
  120 um).
- The spill memory is turned by 180 degrees rather than mirrored, which
  keeps its ports on the same sides and puts the port 0 address, selects
  and clock of its side edge into the west south gap. Mirrored, they faced
  the 10.12 um core margin between the memory and the die edge, under the
  ingest pins, and
  the global route overflowed there (141 of 701 in the closure's first
  route, flow 0c13fd4).
- The histogram memories of one bank pipeline sit side by side (a0 and b0,
  then a1 and b1), so each pipeline reaches both of its memories.
- Each row is flush with the west and east core edges, where rows too short
  for a tap would otherwise be left, and its gaps share the rest of the
  width: 85.9 um in the north row and 64.2 um in the south row. Soft
  blockages keep the placer out of the gaps, which are for wires and the
  channel buffers.
- The north street is 50 um and the south street 60 um, to the top and
  bottom edges of the rows. Each macro top edge is then moved to 0.3 um above
  a multiple of 6.9 um, the global routing grid, so that the grid row along
  the pins above the macro is hardly covered by it. At 0.8 um that row
  offered 0 or 1 vertical track along the readback memory's read data pins.
  Trial routes after the tree, each on its own placement, left 1, 8 and 454
  overflowing grid cells at 0.3, 0.8 and 1.6 um (runs/closure.rst).
- Each macro has a hard placement blockage over its 10 um halo, and no row
  runs under it.

The three-row arrangement of the plan was tried first and overflowed a trial
global route by 87,818, and a wider south street or registers fixed at their
memory pins made the two-row arrangement worse. The runs are recorded in
``runs/first-placement.rst`` and ``runs/two-row-floorplan.rst``.

The south gaps are the row's only way across below met5. Global routing
counts 12 met2 and 7 met4 tracks in a 6.9 um column of a gap, less the met4
straps (two in each gap, whose columns lose their met4 entirely), so about
150 tracks a gap at the derating of the first runs (met2 0.20, met4 0.10)
and about 170 now (0.10 and 0), against about 200 tracks that the detailed
router sees. After the tree 246 to 261 nets have pins on both sides of the
south row (the spill writer's 64 beat bits to the AXI4 write queue, the
AXI4 addresses, the staging write port, the readback tags, gate enables and
scan), and 128 to 142 on both sides of the north row, whose three 86 um gaps
carry them easily.

- Placement draws a crossing net straight over a memory, and global routing,
  which searches near each net's box, left most of its overflow there (509
  of 783 in the closure route of flow cf37f64) with the gap beside it
  unused. The channel buffer stage therefore gives every crossing net a
  ``buf_4`` in one of the row's gaps, driving the pins on the far side.
  Placement estimates and global routes then both pass the gap. Clock nets
  are left out, since every tree net already keeps to one side of a row or
  crosses it in a gap with its driver at the mouth.
- The swapped row puts the readback memory at the east end, whose write
  port is filled from the AXI4 read data pins below it, and the staging
  memory between the gaps, whose write port is reached from the band
  through the west gap. With the readback memory in the middle, the read
  data ran about 800 um along the street from the pins to its write port,
  and the staging write data turned east along the street out of the east
  gap, and the street overflowed at the gap mouths.
- A deeper south street (80 um) narrows the band and did worse.

Trial global routes after the tree, without repair (runs/closure.rst):

.. list-table::
   :header-rows: 1

   * - placement and row
     - channel buffers
     - met2, met4 derating
     - overflow
   * - closure (flow cf37f64), readback in the middle
     - no
     - 0.20, 0.10
     - 617
   * - the same
     - yes
     - 0.20, 0.10
     - 1,096
   * - the same
     - yes
     - 0.10, 0
     - 362
   * - new placement, staging in the middle
     - yes
     - 0.10, 0
     - 42
   * - the same, met1 0.25 and met3 0.05, 100 iterations
     - yes
     - 0.10, 0
     - 8
   * - south street 80 um, readback in the middle
     - yes
     - 0.10, 0
     - 616
   * - south street 80 um, staging in the middle
     - yes
     - 0.10, 0
     - 501

Before the channel buffers, two other openings of the row were routed and
rejected (runs/south-row.rst):

- Swapping the staging and state memories widens each gap to 165.8 um
  (about 440 tracks), but the larger staging memory then narrows the band's
  channels to 33 um over 683 um, and the band's east-west traffic overflows
  there and over the memories below (6,175 against 1,468).
- Taking the staging memory out of the row puts two memories in the band
  and overflows by 47,379.

So the arrangement above stays, frozen from the closure runs on for both
revisions, with its outline, pin edges, order and layers and macro
placement. The freeze waited for ``archive``, which carries more nets across
the south row. With its PLT bursts merged into the spill writer (d5e6b5d)
its global route at the flow's defaults overflowed by 31 in two grid cells,
and with the review fixes of 33fc71a it routed globally without overflow
(flow of 2152670, runs/closure.rst, section Archive: one write source), so
the floorplan is frozen from 33fc71a on. The margin is small: the 31
came from one track short in each of the two cells (the channel under the
state memory and the street's bottom row at the AXI4 pins). The stage's
antenna repair at global route then stopped on congestion (``GRT-0232``)
after about 3,700 diodes; with jumpers only at that point the stage
passes in a trial.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - side
     - pins, in order
     - layer
     - field
   * - west
     - ``ing0_*`` to ``ing3_*`` (316), north to south
     - met3
     - the height of the band, 15 um in from its edges
   * - north
     - ``ring_*`` (36)
     - met2
     - 20 to 300 um from the west core edge
   * - east
     - ``hdr_*`` then ``dsc_*`` (132), north to south
     - met3
     - 3.40 um pitch, centred on the band beside the east strip
   * - south
     - ``axi_*`` (258), then ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out`` (18), then ``rst_n`` and ``clk``
     - met2
     - 4.14 um pitch, ending with ``clk`` 12 um from the southeast corner

The south field spans about 1,150 um under the staging and readback memories,
with the read data pins under the readback memory. The AXI4 master sits in
the south street above it.

Power grid
~~~~~~~~~~

- met1 rails (0.48 um) along the rows.
- met4 straps (1.6 um) every 54.4 um, cut at the macro halos.
- met5 straps (1.6 um) every 27.2 um across the whole block, over the
  memories too. They are the block's supply pins ``VDD`` and ``VSS``, where
  the chip grid lands.
- Each memory has ``vccd1`` and ``vssd1`` rings on met3 and met4 at its edge.
  The met5 straps that cross it land on the met4 sides of its rings.
- Signals and clocks route on met1 to met4 only.

Placement
~~~~~~~~~

Taps (``tapvpwrvgnd_1``) are placed every 14 um in each row, and each row
piece ends in a ``decap_3``, since the kit has no end-cap cell. Every
flip-flop is swapped for its scan twin after the floorplan, with its scan
pins left open. After global placement the eight chains are stitched by
location, and the scan enable reaches the flip-flops through a tree built by
location (groups of at most 32 pins under a ``buf_4``, at most 20 of those
under a ``buf_8``). Its groups are formed separately in the south street, the
band and the north street, so that only the port buffer's net crosses a
macro row. Grouped by location alone, 19 of its nets crossed the south row in
the ``archive`` revision, and the south gaps have no track to spare. Global placement is timing-driven at a target density of
0.70, after every port has its own ``buf_4``. At 0.60 the band alone could
not hold the logic, and the placer spread it into the streets, whose nets
then crossed the rows. The placer takes no padding from
``set_placement_padding`` (its movable area is the cells' own), so padding
is set at legalization only (``set_legal_padding`` in flow/common.tcl): a
site on each side of a tie cell (npc.2). The flow can also pad the fan-in
cone of named registers at every legalization up to the global route
(``PAD_CONE_REGS``, ``PAD_CONE_DPL``), but neither revision does: a site a
side for the header coder's bit string, the spot where the detailed route
spends its late passes (finding K11), raised ``cinema``'s violations there
after ``route_first`` from 1,448 to 3,552, since the cone's own nets fill
the spot's tracks and a wider cone only lengthens them. After the clock tree, ``flow/gap_buffers.py`` gives
each net other than a clock net with pins on both sides of a macro row a
``buf_4`` in the gap that adds the least distance from its driver to the
mean position of its far pins. A gap takes at most two buffers per um of
its width (128 in a south gap, about three quarters of its global-route
tracks), and the nets that lose least by it move to another gap. The
buffers stand in 6 um columns and in rows spread over the whole height of
the gap, so that neither mouth takes all their pins. In the first full run
the west gap took 146 buffers stacked from its bottom, and its bottom mouth
was the last overflowing cell of the global route. Setup repair runs with
``-skip_buffer_removal`` from then on, so that no crossing net loses its
buffer. The buffers cannot be dont_touch, since repair_design then stops on
the nets that drive them (``RSZ-3006``).

``scripts/check_floorplan.py`` holds a placed database and the flow settings
to this section: utilization (40 to 50% for ``cinema``, 43 to 54% for
``archive``, which allows the start value and the repair buffers of global
placement; 40 to 55% and 43 to 58% once the clock tree is built), the aspect ratio, macro orientations, streets, halos and top
edges, the side and layer of every pin, the clock and reset at the southeast
corner, taps in every row, scan on every flip-flop, and routing on met1 to
met4.

Routing
~~~~~~~

Signals route on met1 to met4 and clocks on met3 and met4, since every
clock net stays on one side of a memory row or crosses it in a gap. The
global router does not hold the clock nets to that range: on ``archive``'s
routed database of 3ac07b9 the leaf nets (those that reach a register) have
87% of their wire on met1 and met2, and the nets above them 30%
(doc/design_review.rst, finding K9, open). Global
routing derates met1 by 25%, met2 by 10%, met3 by 5% and met4 not at all
(``flow/grt_layers.tcl``, read by global routing and the ECO), and runs 100
congestion iterations. Since bf6f10a ``cinema``'s global route also offers
30% fewer met3 tracks over the header coder's bit string (x 1,100 to
1,300 um, y 600 to 730 um, ``GRT_REGIONS``), where the cone's own nets fill
55% of met3's tracks and nets that only passed over took another 26%:
those now go round, and ``route_first`` leaves half the violations in half
the time (finding K11). met1 carries the cells' pin access. met2 and met4
carry the traffic through the row gaps, where there are no logic pins, and
the lower derating matches the gaps to the tracks that the detailed router
can use there. The global-route stage repairs slew and load inside their
limits (``GRT_SLEW_MARGIN``, ``GRT_CAP_MARGIN``: 30% for ``cinema``, 15% for
``archive``) before setup and hold, because extraction at ss and the diodes
placed after detailed routing add to both, and a repair of them on the
routed wires resized about 900 cells, whose detailed route did not
converge. ``archive`` stood at 57.5% utilization after the global-route
stage without that repair (8109e88) against 52.9% for ``cinema``, and at 30%
its repair stopped on overflow in the channel under the state memory. The repair's incremental reroutes get 50 congestion
iterations. The closing reroute may leave overflow; if it does, all nets
are routed globally again (100 iterations), and the stage fails on any
overflow left after that. Antenna repair puts only jumpers on the global routes
(five rounds, 30% margin on the ratio), since diodes there loaded long nets
past the slew limit in ``cinema`` and made ``archive``'s reroutes end in
``GRT-0232``; the antenna stage places the diodes on the routed wires. The detailed
route takes hours and is saved in parts that each write a database:
``route_first`` (iterations 0 to 6 of the router, ``DRT_FIRST_ITER``) and
``route``, which goes on from those wires in chunks (since f86d82e), each
through iterations 0 to 13 of the router's schedule (``DRT_CHUNK_END``),
up to three (``DRT_CHUNKS``), and ends at the first chunk without
violations. A chunk restarts the router's schedule at its mildest costs,
so from the second chunk on the wires of the nets in the violations that
the chunk before left are removed first (918bb16), and those nets are
routed again from their guides. Each chunk writes ``route_cN.odb`` with a copy of the stage
key, and a chunk whose copy equals the key is kept, so that a session can
end between any two parts. The route of efee026, one part of 31 passes
after ``route_first``, spent 77 minutes of its 24th pass on one worker
over the header coder's bit string (finding K11); an antenna stage (``flow/antenna.tcl``) then routes globally again, puts
diodes on the nets that still break the rule (10% margin), routes their nets
in detail and places the filler cells. Routes of the routed database (the
antenna stage and the ECO rounds) end at the 33rd iteration
(``ECO_DRT_END_ITER``), and their leftover violations go to the next ECO
round. The router's pin access counts four pins without an access point
(``stdCellPinNoAp``) in every route of this block. A first route connects
them from fresh guides, but a later route that loads an old wire onto such a
pin stops with ``DRT-1231``.
The stage then writes the pin to ``reports/<stage>_blocked.txt`` and ends,
and make runs it again (up to ``ROUTE_ATTEMPTS`` times), each attempt
destroying the wires of every net in those files before routing. The
``route`` stage, which goes on from ``route_first``'s wires, does the same
from its make recipe (since 49158d1): each pin that stops a chunk goes to
``reports/route_cN_blocked.txt``, and the chunk's next attempt starts from a
copy of its input (``route_unblocked.odb``) without the wires of the nets
so named. ``archive``'s route of 0e07cba stopped so on three reset pins,
one or two an attempt. An ECO
stage in each mode follows (``flow/eco.tcl``): slack is taken on extracted
wires at both corners, and a mode that fails gets one round of repair with
incremental global routing, the changed nets' wires destroyed and routed
again, and antenna repair. The repair reads the extracted parasitics again
after a fresh global route, since the global-route parasitics of flow
64c6ed7 showed no setup failure where extraction showed 87. The nets of
routing violations that the earlier stages left are routed again in the
same round. Extraction runs in a session of its own (``flow/extract.tcl``)
before the round, and in the round only after its database is written,
because extraction rewrites the wires it reads in its own order, and the
detailed router then refused 88 nets of flow 64c6ed7 (``DRT-1010``, a
non-orthogonal wire). Each corner has its own extraction, as at sign-off:
maximum RC rules at ss and minimum at ff, wire resistance from the rules
and cut resistance from the kit's technology LEF, since the platform's LEF
leaves mcon and via4 at 0 ohm. The ``func`` round always runs, and before
its timing repair it repairs slew and load on the routed wires (10% margins,
``ECO_SLEW_MARGIN`` and ``ECO_CAP_MARGIN``, with the scan enable and test
mode nets repaired with their case lifted) and puts a buffer beside every
port that meets logic directly (a hold delay cell counts as one). The
round's repairs leave out ``buf_1``, ``buf_2``, ``clkbuf_1`` and
``clkbuf_2``: ``repair_design`` has no route for the nets that it makes
(``EST-0027``), and its ``clkbuf_1`` buffers met their estimate and then
drove 0.14 to 0.15 pF of routed wire at 2.5 to 3.5 ns of slew (finding
K14). Tie cells
are left free at the round's padded legalization, so one that an earlier
stage put beside a diode moves. A clock root net (driven by a buffer whose
input is a clock port) with a pin over the slew limit and a load more than
600 um from its driver gets repeaters: its loads are clustered (within
200 um of each other), and every cluster gets the same number of
``clkbuf_16``, one for each 600 um of the farthest cluster's distance, the
last at the cluster's centre and the others on the straight line from the
driver, so that every branch keeps the same number of levels (cinema's
root net was routed round through the band, 2,610 um of wire, and its
eleven feeders saw 1.8 ns of slew at ss). Their supply pins are joined
before they are marked ``dont_touch``, which ``global_connect`` leaves out.
The equal levels did not keep the branches balanced (finding K13), so
these repeaters are a stopgap for the tree stage. The tree's lower nets get none,
since a buffer there adds a level to one branch only. A net over the slew
limit whose single load is a memory pin gets its buffer beside that pin
rather than halfway to the driver, which can lie across the memory. Stage
``antenna_mend`` (``flow/antenna_mend.tcl``) then puts a diode beside each
pin still over the antenna ratio (``check_antennas`` marks the ratios that
a pin breaks), legalized with every other cell locked inside an incremental
global route, and routes those nets again. Earlier versions of the stage took the
diodes off such nets and ran ``repair_antennas`` again, since the global
router refuses a net that already carries diodes (``GRT-0243``), but
``repair_antennas`` crashed (signal 11 under ``setDiodeLoc``) on the nets
at memory pins and, in cinema's stage of bf6f10a, on a scan enable net.
Then come the kit's metal fill rules (``fill.json`` of the
platform) and a GDS that KLayout merges from the routed DEF and the cell and
memory layouts, with the DEF fill mapped to the kit's fill layers (36/28,
41/28, 34/28, 51/28, 59/28) and a run-time copy of the platform's technology
file whose LEF list is made absolute. Settings that cut these steps short
for a trial (``GRT_ALLOW_CONGESTION``, ``GRT_REPAIR``,
``GRT_ANTENNA_ITERATIONS``, ``DRT_FIRST_ITER``, ``DRT_CHUNK_END``, ``DRT_CHUNKS``, ``DRT_ANTENNA_ROUNDS``,
``ECO_ROUNDS``) default to the full flow, and a run that uses them says so
in its record. Repair at global route and the ECO round need a route
without overflow: with overflow left, each repair move sent the router's
incremental update into maze routing, and one pass did not end in
25 minutes.

Hand-off views
--------------

``make handoff`` writes the views of the routed block that go to chip
integration into ``build/handoff/REVISION/``, for ``cinema`` and then
``archive``, and compares the two revisions' abstracts and pin tables
(``make handoff-revision`` builds one revision). Every view is a make target of
its own, so a failed stage is rerun alone. The GDS, DEF and netlists are
copies of the final files that sign-off reads, and the other views are made
from the same final database.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - layout
     - ``foyer_t2.gds``
     - copy of the final GDS, which KLayout merges from the routed DEF and
       the cell and SRAM layouts
   * - netlist
     - ``foyer_t2.v``
     - copy of the final netlist (``write_verilog`` after fill)
   * - power-aware netlist
     - ``foyer_t2_pg.v``
     - copy of the final netlist with supply connections
       (``write_verilog -include_pwr_gnd``)
   * - DEF
     - ``foyer_t2.def``
     - copy of the final DEF
   * - abstract
     - ``foyer_t2.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - parasitics
     - ``foyer_t2_CORNER.spef``
     - OpenRCX with the PDK's ``calibre`` rules (max RC at ``ss_100C_1v60``,
       nominal at ``tt_025C_1v80``, min at ``ff_n40C_1v95``) and the PDK's
       via resistances
   * - timing models
     - ``foyer_t2_CORNER.lib``
     - ``write_timing_model`` with the corner's cell Liberty, the typical SRAM
       view and the corner's SPEF, in one OpenROAD session per corner
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - copies of ``constraints/``
   * - pin order
     - ``foyer_t2_pins.txt``
     - ``scripts/pin_order.py`` on the final database

The abstract obstructs every layer from the wells to met5 over the whole
block. met1 to met4 are nearly full, and met5 holds metal fill between the
``VDD`` and ``VSS`` straps, so the chip routes nothing across the block and
its grid joins the straps through the supply pins. The LEF stage fails unless
every port of the pin table has a pin of the same direction on the same
layer, every signal pin is on met2 or met3, and the supplies are on met5.

The pin table lists every signal port once with its direction, side, layer
and the centre of its pin in um, west and east edges north to south, north
and south edges west to east. Each supply strap has a row of its own.

The timing models are for the functional mode, with propagated clocks and the
SDC's derates, so the clock insertion delay is inside their arcs. They are
written from a run-time copy of ``func.sdc`` without ``set_driving_cell``,
because the driver would otherwise be counted into every input arc and again
by the chip's own timing. With more than one corner loaded in a session the
fast model takes the slow clock-to-output, so ``make handoff`` fails when the
first clock-to-output arc is equal in any two models. The SDC copies source
the sign-off tool's ``sdc.tcl`` for the port budgets at the mean clock
arrival, so they are read where that tool is installed.
