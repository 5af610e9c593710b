Foyer-T2 integration notes
==========================

Foyer-T2 is the rate allocator and Tier-2 packet builder of the JPEG 2000
encoder. Coding-pass records from four Tier-1 clusters enter on the west
edge. Hull points go out to DRAM and come back over an AXI4 master on the
south edge, and packet headers and body descriptors leave for the codestream
multiplexer on the east edge. The block is configured over a 16-bit register
ring on the north edge. It is one flat hard macro, ``foyer_t2``, on sky130
(``sky130_fd_sc_hd`` and eight OpenRAM SRAM macros of the PDK) at 83.3 MHz.
The die is 2,197.88 by 1,471.52 um and the core 2,177.64 by 1,449.76 um.
Signals use met1 to met4, and met5 carries only the supply straps.

There are two revisions. ``cinema`` writes no packet-length markers, and
``archive`` also writes a PLT table to DRAM for every frame. Both are built
from the same scripts in the same outline, with the same pins on the same
layers and positions and the same macro placement, and the chip floorplan
does not depend on the revision. The ``archive`` sign-off holds its ports,
pins, pin order, outline and macros to the ``cinema`` final database. What
is seen at the pins and in the ring registers is specified in
doc/interface.rst, and the floorplan and clock tree in doc/spec.rst.

Status of the figures
---------------------

The block is not signed off. The latest finished layout of ``cinema`` holds
the RTL of f10619f, was built by the flow of 452df95 and taken to GDS. Its
``signoff run`` (``make signoff-run`` at a3463c7) ends ``SIGNOFF FAIL`` with
27 checks passed. It fails ``electrical``, since the output port
``axi_araddr[26]`` has 3.278 ns of slew at ss and 30 other pins are over the
0.75 ns limit at ss, and ``rtl``, whose ``resets`` item reports the recoded
state register ``u_precinct_engine.fetch_state[1]``. Our own clock report on
it misses insertion, skew and the port registers' spread at ss (see Clocks).
``archive`` has no finished layout. Its latest route, on f10619f, was stopped
in detailed routing with 4,105 violations left. Both revisions have the same
pins, outline and macros as every earlier layout.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cinema``, f10619f layout
     - limit
   * - setup, ``func``, ss
     - +0.125 ns
     - no negative slack
   * - hold, worst corner (ff)
     - +0.053 ns
     - no negative slack
   * - power on the workload, tt
     - 93.51 mW
     -
   * - static IR drop
     - 0.052% (``VSS``), 0.048% (``VDD``)
     - 2% per rail
   * - clock-pin slew, tt
     - 137.6 ps
     - 150 ps

The hand-off views below (timing models, abstract, pin table) were not
rebuilt from that layout. They come from earlier layouts and must be taken
again from the signed-off database:

- the timing models from a ``make handoff-revision`` on copies of the
  closure layout's final files at 918b904 (RTL 087fcff);
- the abstract and the pin table from a ``make handoff`` on the final files
  of the first full run of ``cinema`` (flow 13c6a8d, RTL 704e30f). The pins
  and outline have not changed since.

Clock nets of both revisions run largely on met1 and met2
(doc/design_review.rst, finding K9). The floorplan (outline, pins and macro
placement) is frozen for both revisions from 33fc71a.

Pins
----

=====  =====  =====  ==========================================================
side   count  layer  pins, in order, and their field
=====  =====  =====  ==========================================================
west   316    met3   ``ing0_*`` to ``ing3_*`` north to south, over the centre
                     band, 15 um in from its edges
north  36     met2   ``ring_*`` (``ring_clk`` and ``ring_rst_n`` included),
                     20 to 300 um from the west core edge
east   132    met3   ``hdr_*`` then ``dsc_*`` north to south, 3.40 um pitch,
                     centred on the band
south  278    met2   ``axi_*``, then ``test_mode``, ``scan_en``, ``scan_in``,
                     ``scan_out``, then ``rst_n`` and ``clk``, 4.14 um pitch,
                     ending 12 um west of the southeast core corner
=====  =====  =====  ==========================================================

Pin shapes are 0.14 by 1.0 um on met2 and 1.0 by 0.30 um on met3, at the die
edge. The pin table view gives the centre of every pin. The AXI4 signals
that the block does not have (lock, cache, protection, quality of service,
user) must be tied to their AXI4 defaults at the DRAM controller. Some
outputs are constant by design, such as ``axi_arid``, ``axi_arburst`` and
``axi_wstrb``, and ``axi_rid`` is not read, because every read uses ID 0.

Clocks
------

============  ====================  ====================  ========================
clock         pin centre            period                use
============  ====================  ====================  ========================
``clk``       south, x = 2,175.57   12.0 ns (83.3 MHz),   every unit but the ring
              um                    50 ns in shift        node, and the AXI4 ACLK
``ring_clk``  north, x = 30.13 um   40 ns (25 MHz),       ring node and shadow
                                    asynchronous,         registers
                                    50 ns in shift
============  ====================  ====================  ========================

``clk`` is half the DDR2 controller clock, and the clock generator and DDR
PHY sit beside its pin. The pin positions are those of the first run's pin
table. They depend only on the outline and the pin order, both frozen.

The block has its own tree from each clock pin. Every ``clk`` register is
five cells from the pin (root, feeder, section, tap and a clock gate clone),
and on the 084db57 layout the ECO has put three repeaters between the root
and each of the two groups of feeders. The root runs west along the south
street and the feeders climb the gaps of the south memory row. No clock wire
crosses a memory. The port budgets count from the mean clock arrival at the
block's registers, and the chip must balance the clock of each neighbour to
that mean arrival. The limits are 3.5 ns insertion from the pin at the slow
corner, 0.6 ns skew, and every port register within 0.25 ns of the mean
arrival at every corner.

=======  ======  =========  ======  =========
run      corner  insertion  skew    port
                                    registers
=======  ======  =========  ======  =========
limit            3.5        0.6     0.25
084db57  ss      4.048      0.760   0.290
084db57  ff      1.493      0.282   0.112
=======  ======  =========  ======  =========

Figures are in ns, for ``clk``. They are the routed tree of the 084db57
layout, measured by ``flow/clock_report.tcl`` on the extraction of its
sign-off run (``make signoff-own``). At ss the tree misses its insertion,
skew and port register limits in both modes, and at ff it meets them. The
misses come from the root repeaters, because the east group of feeders
(three repeaters over 690 um) is reached earlier than the west (three over
1,440 um). The sign-off run's own port skew check passes (0.304 ns against
its 0.5 ns). The mean arrival and the ``ring_clk`` figures of this layout
are not on record. The clock report steps of ``make signoff`` measure the
tree at ss and ff in both modes.

Timing models
~~~~~~~~~~~~~

The Liberty models are written by ``make handoff`` for the functional mode,
with propagated clocks and the SDC's derates, so the block's clock insertion
is inside every arc. That is why some inputs show negative setup and large
hold. The table below comes from a ``make handoff-revision`` on copies of
the closure layout's final files (flow 64c6ed7 with the ECO stages of
1affec4, the database of its first sign-off run), run at 918b904 with one
thread in 12 minutes, and is written by ``scripts/model_table.py``. Setup
and hold are the largest value over the interface's pins. Clock-to-output
is the range over its pins at the 20 fF port load, interpolated in the load
table. That layout is superseded (runs/closure.rst, section Scan shift on
the closure layout), and its tree has no root repeaters. The views must be
taken again from the signed-off database.

.. Generated by scripts/model_table.py from foyer_t2_ss_100C_1v60.lib, foyer_t2_tt_025C_1v80.lib, foyer_t2_ff_n40C_1v95.lib

===============================  ============  ============  ============
interface, arc (ns)              ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
===============================  ============  ============  ============
ingest inputs, setup and hold    0.50, 2.08    0.05, 1.21    -0.04, 0.79
``ingN_ready``, clock to output  4.00 to 4.39  2.18 to 2.38  1.41 to 1.53
AXI4 inputs, setup and hold      0.97, 2.08    0.42, 1.14    0.27, 0.75
AXI4 outputs, clock to output    3.70 to 4.96  2.01 to 2.68  1.30 to 1.73
east inputs, setup and hold      0.90, 2.11    0.24, 1.24    0.09, 0.82
east outputs, clock to output    3.70 to 4.55  2.02 to 2.47  1.31 to 1.59
ring inputs, setup and hold      4.10, 0.70    2.03, 0.42    1.24, 0.30
ring outputs, clock to output    3.84 to 4.94  2.04 to 2.64  1.31 to 1.70
``clk`` tree path, largest       3.01          1.69          1.10
``ring_clk`` tree path, largest  1.85          1.04          0.68
===============================  ============  ============  ============

The ring arcs are against ``ring_clk`` and the others against ``clk``. The
models cover ``func`` only. Note that their tree path leaves out the port's
driving cell, which the clock report counts.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. The minimum length is counted in
cycles of the running clock of the domain.

``rst_n``, at least 4 ``clk`` cycles
  Clears every ``clk`` register, the frame in progress and the frame queue.
  After release the four histogram memories are written to zero (256
  cycles) and the ``clk`` side asks the ring side for a copy of the last
  committed configuration. The ingest ports open at the 260th ``clk`` cycle
  after release, and the next frame is frame 0.

``ring_rst_n``, at least 4 ``ring_clk`` cycles
  Sets the shadow registers to their reset values and stops the ring node.
  The ``clk`` side keeps its committed configuration, so frames in progress
  go on. A configuration handshake in progress completes first, and the
  holding register then takes the reset values with its committed flag
  clear.

``rst_n`` is also the AXI4 ARESETn. The DRAM controller's AXI4 port must be
reset with it, because a burst cut by a reset of the master alone cannot be
completed. While ``rst_n`` is low, ``axi_awvalid``, ``axi_wvalid``,
``axi_arvalid``, ``axi_bready`` and ``axi_rready`` are low.

The ``clk`` side opens the ingest ports only on a copy that carries the
committed flag (doc/interface.rst, section Register ring). After ``rst_n``
alone the copy holds the last committed set, and shadow writes that were not
committed stay out of it. After both resets together, or ``ring_rst_n`` and
then ``rst_n`` with no ``COMMIT`` between, the copy has no flag. Every
``ingN_ready`` then stays low and no frame starts until software writes the
configuration and a ``COMMIT`` with bit 0 set. ``STATUS`` bit 4 shows when
the ``clk`` side holds a committed set. A chip power-on reset that asserts
both resets therefore needs that commit before the first frame.

Further rules for the chip:

- ``ring_clk`` may stop while frames run. It must run for a ``COMMIT`` and
  for the copy after ``rst_n``.
- A ring master sends its first word no earlier than the third rising
  ``ring_clk`` edge after ``ring_rst_n`` is released. Earlier words are lost.
- No port accepts a transfer while the logic behind it is in reset or
  initializing. ``ingN_ready``, ``hdr_valid`` and ``dsc_valid`` are low
  during ``rst_n`` and until a committed set has arrived, and
  ``ring_out_valid`` is low during ``ring_rst_n``.
- ``test_mode`` high bypasses both synchronizers, so it must be low in
  functional operation.
- The constraints time ``rst_n`` to its synchronizer within one ``clk``
  period (12 ns) and ``ring_rst_n`` within one ``ring_clk`` period (40 ns),
  with no hold check on either.

Port timing budgets
-------------------

The budgets are those of ``constraints/func.sdc`` and the locked sign-off
limits. Each delay counts from the mean clock arrival at the block's
registers. An input delay is the time that the chip may take after that
edge to bring the data to the pin, and an output delay is the time that the
chip needs from the pin to its capturing register. The minimum delay is
0 ns on every budgeted port. Every port is driven by a
``sky130_fd_sc_hd__buf_4`` and loaded with 20 fF. The clocks carry 0.36 ns
of setup and 0.05 ns of hold uncertainty, and timing takes 5% OCV on cells
and wires and 10% on the SRAMs, whose Liberty view is typical only.

==================  ============  =====  =====  ==================================
interface           clock         in     out    ports
==================  ============  =====  =====  ==================================
ingest, west        ``clk``       4.8    4.8    in ``ingN_valid``, ``ingN_data``,
                                                out ``ingN_ready``
AXI4, south         ``clk``       5.4    5.4    in ``axi_awready``, ``axi_wready``,
                                                ``axi_arready`` and the B and R
                                                channels less their ready, out
                                                the rest
east streams        ``clk``       4.2    4.2    in ``hdr_ready``, ``dsc_ready``,
                                                out the other ``hdr_*``, ``dsc_*``
register ring       ``ring_clk``  20.0   20.0   in ``ring_in_*``, out ``ring_out_*``
scan, ``func``      ``clk``       6.0    6.0    ``scan_in``, ``scan_out``, idle
scan, ``shift``     ``clk``       25.0   25.0   ``scan_in``, ``scan_out``, at 50 ns
==================  ============  =====  =====  ==================================

Delays are maximum input and output delays in ns. In ``shift`` the
functional ports keep their functional budgets. ``scan_en`` and
``test_mode`` are held constant in each mode, so they have no timed path and
must be settled before the clocks of the mode start. The SDC copies of the
hand-off source the sign-off tool's ``sdc.tcl`` to find the register at the
mean arrival, and are read where that tool is installed.

Supplies and abstract
---------------------

The block has one supply, ``VDD`` and ``VSS`` at 1.8 V. Its supply pins are
the met5 straps, 1.6 um wide, 53 on each net at a pitch of 27.2 um, which
run the core width (x = 10.12 to 2,187.76 um) over the memories too. The
``VSS`` strap centres are at y = 24.48 + 27.2k um and the ``VDD`` centres
13.6 um above them, for k = 0 to 52. The positions are those of the first
run's abstract and follow from ``flow/pdn.tcl`` and the frozen core. Below
met5 the block has met1 rails and met4 straps every 54.4 um, and each memory
has ``vccd1`` and ``vssd1`` rings on met3 and met4, joined from the met5
straps that cross it.

The abstract obstructs every layer that the block uses over the whole die:
nwell, pwell, li1 and met1 to met5. met1 to met4 are nearly full, and met5
holds metal fill between the straps. The chip therefore routes nothing
across the block. The straps are at the chip grid's pitch, and the chip's
met5 straps of each net lie on the block's and join them there. Note that
the straps stop 10.12 um inside the west and east die edges. The join has
not been tried at chip level.

Power and IR drop
-----------------

======================================  ==================
figure                                  value
======================================  ==================
power on the workload, ``func``, tt     90.97 mW
of which in the memories                61.92 mW
of which in the clock network           20.14 mW
of which leakage                        0.10 mW
static drop on ``VSS``                  1.03 mV (0.058%)
static drop on ``VDD``                  0.66 mV (0.037%)
======================================  ==================

All come from the sign-off run of the 087fa80 layout (``make signoff-run``
at d41c04d, runs/closure.rst), the latest with this breakdown on record, with
each rail fed over its 53 met5 straps. The totals of the latest ``cinema``
layout are under Status of the figures. The limit is 2% per rail. The workload is the
bench run ``+test=workload`` (two frames of 1,800 code-blocks, eight layers)
at the 12 ns period. The memory figures rest on the typical-only SRAM Liberty view
and are estimates. The drop is taken with the met5 straps as ideal feeds, so
the chip grid's own drop to the straps adds to it, and the IR limit is
shared out between the levels.

Scan
----

The block has full scan in eight chains, stitched by placement after global
placement, with lengths balanced within 5%.

=================  ==========  ==================================================
port               ``func``    ``shift``
=================  ==========  ==================================================
``test_mode``      low         high, both reset synchronizers bypassed
``scan_en``        low         high, every scan flip-flop takes its scan input
                               and every clock gate is open by its test enable
``scan_in[7:0]``   idle        chain inputs
``scan_out[7:0]``  idle        chain outputs
=================  ==========  ==================================================

In shift the tester drives ``clk`` and ``ring_clk`` in phase at 50 ns
(20 MHz) and holds both resets released. At RTL 087fcff the chains hold
1,515 flip-flops (chains 0 and 1) and 1,514 (chains 2 to 7), 12,114 in all
(stitching stage of flow 2570757). Chain 0 holds 743 ``clk`` flip-flops,
then the lockup latch ``scan_lockup`` (``sky130_fd_sc_hd__dlxtn_1``, open
while ``clk`` is low), then the 772 ``ring_clk`` flip-flops. The latch
removes the hold race between the two clocks and adds no shift cycle.
Every chain shifts in as many cycles as it has flip-flops, and
``scan_out[0]`` comes from a ``ring_clk`` flip-flop.

The scan shift simulation fails on the closure layout's netlist (3 of 8
chains, clock gates closed in shift mode, doc/design_review.rst, finding
K1) and passes, 8 of 8 chains of 1,514 and 1,515 cells, on the global-route
netlist of the fixed tree at 8109e88. No routed netlist of the fixed tree
exists yet. Hold in ``shift`` is met on the closure
layout at every corner, worst +0.035 ns at ff and +0.372 ns at ss (its first
sign-off run at 1affec4), where the first run missed it by 1.636 ns at ss at
the scan inputs. On that layout ``scan_in[5:7]`` and ``scan_out[6:7]`` meet
logic without a port buffer. The ECO stage now places one beside each of
them, and its run is pending.

Differences between the revisions
---------------------------------

==================================  ============================  ==================================
item                                ``cinema``                    ``archive``
==================================  ============================  ==================================
RTL                                 without ``FOYER_T2_ARCHIVE``  with it, adding ``plt_coder`` and
                                                                  ``plt_writer``
logic cells, flip-flops             44,784, 12,114 (087fcff)      47,878, 13,180 (d5e6b5d)
``PLT_BASE`` (0x18, 0x19)           written and held, unused      base of each frame's PLT table,
                                                                  latched when its ingest starts
AXI4 write IDs                      0 only, spill slots           0 for spill slots, 1 for the table
write arbitration                   spill bursts only             PLT bursts pass through the spill
                                                                  writer and alternate with spill
                                                                  slots
extra constant outputs              ``axi_awaddr[5:3]``,          none
                                    ``axi_awid[0]``,
                                    ``axi_awlen[7:3]``
layout                              routed, GDS and first         global route without overflow
                                    sign-off run (flow 64c6ed7,   (RTL 33fc71a, flow 2152670), not
                                    ECO stages of 1affec4)        routed in detail
==================================  ============================  ==================================

The ``cinema`` netlist is unchanged by the ``archive`` write path commits,
so its count at 087fcff stands. The ``archive`` count is that of
``make synth REVISION=archive`` at d5e6b5d (48,303 and 13,190 at 087fcff),
and 33fc71a adds four clock gates and a few gates to it, not counted.

In ``archive`` the PLT bursts have gone through the spill writer since
d5e6b5d, with the review fixes of 33fc71a, so the AXI4 master has one write
source (doc/spec.rst, section AXI4 write path). At the pins the AXI4 rules
of doc/interface.rst are unchanged. PLT bursts carry ``awid`` 1, and when
spill and PLT bursts both wait they alternate at burst boundaries, with at
most two spill bursts ahead of a waiting PLT burst. The master issues at
most one write address every two cycles in ``archive``, and its write data
can reach the pins before its address, which the interface note allows.

In ``archive`` each frame is one tile-part, and its table holds the length
of every packet of the frame in codestream order, from which the tile-part
header's PLT marker segments are built. A length is the packet's header
plus body bytes, coded as an Iplt field in 7-bit groups, most significant
first, with bit 7 set in every byte but the last. The table starts at
``B``, the frame's ``PLT_BASE`` with bits 2:0 taken as zero.

============================  ==============================================
bytes                         contents
============================  ==============================================
``B`` to ``B+7``              the count ``N`` of Iplt bytes in bits 31:0,
                              bits 63:32 zero
``B+8`` to ``B+7+N``          the Iplt bytes, in packet order
``B+8+N`` to end of its beat  zero
============================  ==============================================

The data bursts have 1 to 4 beats within one 32-byte block and go in address
order. The count beat is written last, once the frame's last descriptor (or
last header word) has been taken. Write responses of one ID return in
order, so its response means that the whole table is in memory. Software
can set the count word to 0xFFFFFFFF before the frame and poll it, since
``N`` never exceeds 2^21. Each frame needs a base of its own unless its
table is read before the next frame's packets leave, and an ``rst_n`` in the
middle of a table leaves it without its count beat.

Hand-off views
--------------

``make handoff`` writes the views of both revisions, each from its final
database, into ``build/handoff/cinema/`` and ``build/handoff/archive/``, and
then fails if their abstracts or pin tables differ. ``make handoff-revision
REVISION=archive FLOW_DIR=build/archive/flow`` builds one revision's views
alone. Each view is a make target of its own. The views are built from
the checkout and the installed tools and are never committed.

==============  ===================================  ===============================================
view            file, one per                        how it is made
==============  ===================================  ===============================================
layout          ``foyer_t2.gds``, revision           copy of the final GDS, merged by KLayout from
                                                     the routed DEF and the cell and SRAM layouts
netlists        ``foyer_t2.v``, ``foyer_t2_pg.v``,   copies of the final netlist, without and with
                revision                             supply connections
DEF             ``foyer_t2.def``, revision           copy of the final DEF
abstract        ``foyer_t2.lef``, revision           ``write_abstract_lef -bloat_occupied_layers``,
                                                     then checked against the pin table
parasitics      ``foyer_t2_CORNER.spef``,            OpenRCX with the PDK's rules, max RC at
                revision and corner                  ``ss_100C_1v60``, nominal at ``tt_025C_1v80``,
                                                     min at ``ff_n40C_1v95``
timing models   ``foyer_t2_CORNER.lib``,             ``write_timing_model`` with the corner's cell
                revision and corner, ``func``        Liberty, the typical SRAM view and the corner's
                                                     SPEF, one OpenROAD session per corner
constraints     ``func.sdc``, ``shift.sdc``, mode    copies of ``constraints/``
pin order       ``foyer_t2_pins.txt``, revision      ``scripts/pin_order.py`` on the final database
==============  ===================================  ===============================================

The abstract stage fails unless every port of the pin table has a pin of the
same direction on the same layer, every signal pin is on met2 or met3, and
the supplies are on met5. The models are written from a copy of
``func.sdc`` without its driving cell, which the chip's own timing counts
once, and ``make handoff`` fails when the first clock-to-output arc is equal
in any two corners. A ``make handoff-revision`` ran on copies of the
first run's final files (runs/final-run.rst) and on copies of the closure
layout's (918b904, one thread, 12 minutes, 55,631 nets extracted at each
corner, first clock-to-output 4.63, 2.48 and 1.58 ns at ss, tt and ff).
Both layouts are superseded and neither is signed off.
