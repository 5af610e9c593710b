Readback ring and the layouts of 7db05d9
========================================

The readback memory and the state memory held two halves of 48 records, and
the next precinct's fetch waited until the precinct coded from its half had
issued its last code-block-layer. A 48-code-block precinct after a
16-code-block one was therefore read while only the small one was coded. In
PCRL and CPRL frames with precincts of 16 code-blocks at resolution 0 and 48
above, the coder waited about 130 cycles at each such change. With 16-beat
slots (``HULL_POINTS`` 17 to 20) every precinct took as long to read as the
one before took to code.

Since 7db05d9 the records and state words take 96 positions of a ring in
fetch order, three precinct contexts hold the set-up state of the precincts
in flight, and the readback holds a slot read while no position is free. A
precinct's positions go back with its last write-back. A 128-byte slot is
read only up to its last possible point (10 beats at ``HULL_POINTS`` 20).

Packing rate
------------

Bench ``orders`` (frames 3 and 4) and ``make packing-rate``, each frame
14,080 code-block-layers (doc/verification.rst, section Packing rate):

.. list-table::
   :header-rows: 1

   * - run
     - 6c3f84b
     - 7db05d9, three contexts
     - four contexts (trial)
   * - PCRL, ``HULL_POINTS`` 12
     - 2.0588
     - 2.0029
     - 2.0029
   * - CPRL, ``HULL_POINTS`` 12
     - 2.0588
     - 2.0029
     - 2.0029
   * - PCRL, ``HULL_POINTS`` 20
     - 2.3592
     - 2.0100
     - 2.0304 (16-beat reads)
   * - CPRL, ``HULL_POINTS`` 20
     - 2.3593
     - 2.0098
     - 2.0302 (16-beat reads)
   * - ``workload`` (RPCL)
     - 2.0188
     - 2.0143
     - 2.0099

With 16-beat reads the ring alone left ``HULL_POINTS`` 20 at 2.030. The
read channel then carries a beat for every cycle of coding at eight layers,
so the coding of the last precinct's upper layers after its reads is not
hidden. With 10-beat reads it is under the goal.

Synthesis
---------

``make synth`` (flow synthesis, ``HULL_POINTS`` 12):

.. list-table::
   :header-rows: 1

   * - netlist
     - logic cells
     - flip-flops
     - standard-cell area (um2)
   * - ``cinema``, 6c3f84b
     - 44,784
     - 12,114
     - 421,893
   * - ``cinema``, 7db05d9 (three contexts)
     - 46,281
     - 12,383
     - 434,228
   * - ``cinema``, four contexts (trial)
     - 47,373
     - 12,546
     - 442,162
   * - ``archive``, 7db05d9
     - 49,322
     - 13,449
     - 467,953

Four contexts gave the same packing figures in ``orders`` for 7,900 um2
more, so the RTL has three. The ring costs ``cinema`` 12,300 um2 (2.9%).

Global routes of 7db05d9
------------------------

Both revisions were laid out from scratch with 7db05d9 and the tree's
feeder load limit lowered to 0.30 pF (7 threads each; flows of 7db05d9,
a59dfcf and 10d87eb). The first global route of each overflowed::

   cinema   met1 3, met3 45, met4 8     Total 56    GRT-0116
   archive  met1 3, met3 58, met4 35    Total 96    GRT-0116

Every overflowing gcell edge lay in the south street at x 1,531 to 1,587 um,
y 0 to 76 um, under the west end of the readback memory beside the east
gap, one track over each, carrying the readback's own nets (``ends``,
``write_shift``, ``beat_data``), AXI4 address pins, gap buffers and the
clock trunk. The readback's cells filled 64% of the street there (x 1,472
to 1,700 um), against 61% on the RTL before the ring.

A placement screen at 45% over x 1,472 to 1,750 um of that street
(``PLACE_SCREENS``, a59dfcf) cleared it in ``archive``, which already had a
35% screen over the street under the staging memory: no overflow, setup
-1.05 ns before the stage's repair and +0.07 ns after (TNS 0), hold +0.06
ns.

In ``cinema``, which had no other screen, the same screen pushed the
readback's logic west into the street under the staging memory (43% of its
area, against 35% before the ring), and the global route overflowed on
1,975 gcell edges, most of them over the staging memory (x 900 to 1,400 um,
y 100 to 400 um) on the clock trunk, feeder, gap and ``axi_araddr`` nets
that the full street sent round. ``cinema`` now has the staging street
screen at 35% as well, as ``archive`` does (10d87eb). With both screens its global
route has no overflow, and setup is -1.63 ns before the stage's repair and
-0.05 ns after (TNS -0.05 ns), hold +0.05 ns:

.. list-table::
   :header-rows: 1

   * - global-route stage, 7db05d9
     - overflow
     - setup before / after repair (ns)
     - hold (ns)
   * - ``cinema``, no screen
     - 56
     -
     -
   * - ``cinema``, east street screen
     - 1,975
     -
     -
   * - ``cinema``, both street screens
     - 0
     - -1.63 / -0.05
     - +0.05
   * - ``archive``, no new screen
     - 96
     -
     -
   * - ``archive``, east street screen added
     - 0
     - -1.05 / +0.07
     - +0.06

Detailed routes of 7db05d9
--------------------------

Both revisions went on from those global routes with the flow of b541a4d
(7 threads each, side by side). Violations after each pass of the router
(``route_first``: passes 0 to 6; ``route``: three chunks of passes 0 to 13):

.. list-table::
   :header-rows: 1

   * - stage
     - ``cinema``
     - ``archive``
   * - ``route_first``
     - 57,244, 39,726, 37,293, 14,282, 4,391, 2,136, 1,437 (1 h 8 min)
     - 62,755, 42,519, 41,071, 14,412, 5,546, 2,625, 1,799 (1 h 13 min)
   * - ``route`` chunk 1
     - 1,502 down to 50 (46 min, one ``DRT-1231`` retry on
       ``cfg[189]_reg/RESET_B``)
     - 1,819 down to 159 (54 min)
   * - chunk 2
     - 361 down to 1 (24 min)
     - 515 down to 145 (43 min)
   * - chunk 3
     - 1 (11 min)
     - 395 down to 169 (38 min)
   * - antenna stage
     - 519 nets with new diodes; 6,765 violations after its first pass, 0
       after its 14th (29 min)
     - 7 violations still after several passes when the work stopped

``archive``'s 169 left after the route lie in two spots: 112 at x 1,400 to
1,500 um, y 500 to 600 um (the mouth of the east gap beside the channel
screen, where the route of 0e07cba also left most of its violations) and 53
at x 1,300 to 1,400 um, y 700 to 800 um; 108 are met1 shorts.

ECO rounds of the first ``cinema`` layout
-----------------------------------------

The functional rounds of the flow of b541a4d measured setup on their own
extraction at ss (``eco:`` lines of ``eco_func.log`` and ``eco_late.log``)::

   eco: eco_func before setup -0.250 ns hold 0.057 ns, 25 setup and 0 hold endpoints failing
   eco: eco_func after setup -0.316 ns hold 0.058 ns, 2 setup and 0 hold endpoints failing
   eco: eco_late before setup -0.316 ns hold 0.058 ns, 2 setup and 0 hold endpoints failing
   eco: eco_late after setup -0.349 ns hold 0.060 ns, 2 setup and 0 hold endpoints failing

Each round left setup worse than it found it. The worst path runs from
``u_header_coder.tag1[15]_reg`` through three buffers of the placement
repair and an adder of 20 cells to ``record_new[23]_reg/D``, with 0.36 ns
of clock skew against it (launch 3.835 ns, capture 3.478 ns). In
``eco_late`` the round's ``repair_timing`` printed -0.047 ns for that
endpoint at its iteration 0, against the -0.316 ns that the round had just
measured: it ran after ``repair_design`` and the round's own buffering,
which leave the nets that they change without parasitics
(``EST-0027 no estimated parasitics. Using wire load models``), and it
stopped at +0.124 ns in its own view. Sizing alone (``repair_timing
-sequence "sizeup,swap"``) on the same database with the extracted wires
read back began at -0.349 ns and ended at +0.118 ns in its view, with two
cells upsized (``place9686`` ``buf_4`` to ``buf_6``, ``_49595_``
``nor2_2`` to ``nor2_4``) and one pin swap (scratch session).

First, that sizing ran at the head of each functional round (909a0eb). Both
revisions then stopped in ``repair_design``::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6094/X' and net 'net6094' at grid (1500750, 583050): found route to 1 pins, expected 11

(``archive``: ``_65984_/Y``, net ``_29397_``). Closing and opening the
incremental global route between the two repairs did not change it. Since
844d56c the sizing is a round of its own, ``eco_size``, ahead of
``eco_func``, and runs only on a setup failure. ``eco_func`` then passed
its ``repair_design`` in ``cinema``. The sizing round measured::

   eco: eco_size before setup -0.250 ns hold 0.057 ns, 25 setup and 0 hold endpoints failing
   eco: eco_size after sizing setup 0.054 ns hold 0.057 ns, 0 setup and 0 hold endpoints failing
   eco: eco_size after setup -0.166 ns hold 0.059 ns, 1 setup and 0 hold endpoints failing

Its view was again wrong at the end. On the extraction of the round's input
``record_new[23]_reg/D`` stood at -0.130 ns; the round upsized ``_49599_``
on its path (``a21oi_1`` to ``a21oi_2``) and its view put every endpoint at
+0.054 ns or more, and the round's own extraction after its route read
-0.166 ns there, with the new cell 4 ps slower than the old. In a scratch
session on the same input, reading the two SPEF files in again after each
``repair_timing`` left its worst slack unchanged to the last digit (+0.054,
then +0.109 ns after a second pass), so the view of the nets at a resized
cell is not restored that way. The round still took the layout's worst
setup from -0.250 to -0.166 ns, where ``eco_func`` alone had taken it to
-0.316 ns. In ``archive`` (844d56c, on its antenna stage's database with
7 route violations left) the round measured::

   eco: eco_size before setup -0.102 ns hold 0.023 ns, 32 setup and 0 hold endpoints failing
   eco: eco_size after sizing setup 0.091 ns hold 0.023 ns, 0 setup and 0 hold endpoints failing
   eco: eco_size after setup 0.031 ns hold 0.018 ns, 0 setup and 0 hold endpoints failing

In ``cinema`` the next round measured::

   eco: eco_func before setup -0.166 ns hold 0.059 ns, 1 setup and 0 hold endpoints failing
   eco: eco_func after setup 0.130 ns hold 0.060 ns, 0 setup and 0 hold endpoints failing

with 22 pins over the slew or load limit left for ``eco_late``, which ran
for them and made setup worse again::

   eco: eco_late before setup 0.130 ns hold 0.060 ns, 0 setup and 0 hold endpoints failing
   eco: eco_late after setup -0.420 ns hold 0.060 ns, 2 setup and 0 hold endpoints failing

On the same path, the round had upsized ``_49596_`` (``nor2_2`` to
``nor2_4``) and left its driver ``_49595_`` a ``nor2_1``, which now takes
0.996 ns into 0.037 pF (1.098 ns of slew) against 0.529 ns before. The
round's ``repair_timing`` again ran after its other repairs, on a view
without the changed nets' wires. ``antenna_mend`` placed 5 diodes beside
the inputs of its 1 net and left no net over the ratio.

The layout went to GDS, and a ``signoff run --only
slack,antenna,electrical`` (its own ``--out``, the layout's files copied
into build/flow) gave::

   PASS  antenna      1 of 1 items passed, 58 s
   OPEN  electrical   15 of 19 items passed, 74 s
           fail slew/func/ss_100C_1v60: 41 pins over; worst _42961_/A1 1.488 ns (at most 0.75), _42958_/Y 1.488 ns (at most 0.75)
           fail slew/func/tt_025C_1v80: 2 pins over; worst _42961_/A1 0.8923 ns (at most 0.75), _42958_/Y 0.8923 ns (at most 0.75)
   FAIL  slack        44 of 45 items passed, 74 s
           fail setup/func/ss_100C_1v60: -0.42015 ns (at least 0), u_packet_builder.u_header_coder.tag1[15]_reg/Q to u_packet_builder.u_header_coder.record_new[23]_reg/D; 2 of 27603 endpoints miss, by 0.5318 ns in all

Hold is +0.0599 ns. The electrical items stay open under the rows of the
first layout, though 41 pins fail at ss against the 28 that the row names:
this is the weakness of a row keyed by item that the section above states.
The rest of ``archive``'s flow (in ``eco_late``) was running when the work
stopped.

``antenna_mend`` stopped on its first run of this layout::

   Error: antenna_mend.tcl, 89 antenna_mend: pin u_ring_config.u_ring_node.g_budget[12].u_gate.u_cell/GATE of net u_ring_config.u_ring_node.g_budget[12].u_gate.enable not found

It read its list of nets and pins as a Tcl list, which dropped the
backslashes of the escaped names (``g_budget\[12\]``); by pattern they are
found (5eba1c8, scratch session on the ``eco_shift`` database). Its diode
beside that input then cleared it, but the net's new route left another
clone of the clock gate over the ratio, and sign-off's antenna check
failed on it (below). Since 844d56c the stage places a diode beside every
standard-cell input of a failing net (four clock-gate inputs on this one).

Sign-off of the first cinema layout
-----------------------------------

``make signoff-run REVISION=cinema FLOW_DIR=build/flow THREADS=3
SIGNOFF_ARGS=--record`` on the layout above (``eco_late`` at -0.349 ns,
``antenna_mend`` of 5eba1c8, GDS), figures in runs/signoff.csv::

   SIGNOFF FAIL foyer_t2-cinema (not signed off): 24 passed;  failed: antenna, slack;  open: rtl, electrical;  not applicable: lock, frozen, rebuilt, levels, faults, record (exit 1)

.. list-table::
   :header-rows: 1

   * - check
     - item and text
   * - slack
     - ``setup/func/ss_100C_1v60``: -0.34871 ns, ``u_header_coder.tag1[15]_reg/Q``
       to ``record_new[23]_reg/D``; 2 of 27,603 endpoints miss, by 0.3909 ns
       in all. Hold +0.0596 ns
   * - antenna
     - ``nets``: 1 net, ``u_ring_config.u_ring_node.g_budget[12].u_gate.enable``
       on met3 at ``u_cell_clone_1/GATE`` (ratio 468.03, at most 400.00)
   * - electrical (open)
     - ``slew/func/ss_100C_1v60`` and ``slew/shift/ss_100C_1v60``: 28 pins
       over, worst ``_42846_/A1`` 1.425 ns against 0.75;
       ``slew/func/tt_025C_1v80`` and ``slew/shift/tt_025C_1v80``: 2 pins,
       0.8193 ns; capacitance and fanout pass at every corner
   * - rtl (open)
     - ``registers``: 739 of 12,229 registers' next states differ (436
       differing, 303 unmatched, 5 undecided in ``points.txt``);
       ``outputs``: 3 of 327 (``axi_rready``, ``axi_awlen[1]``,
       ``axi_awlen[2]``); ``resets`` passes
   * - figures
     - 656,825 um2 of standard cells, 2,993,626 um of wire, 92.9 mW on the
       workload (22.0 mW of it clock), DRC, LVS and routing clean, equiv
       and gatesim pass

The electrical pins are two-pin nets of small drivers into large inputs,
in 150 by 150 um of the band at x 690 to 850 um, y 855 to 1,000 um (read
from the final database): ``_42843_`` and ``_42851_`` (``a22oi_1``) each
drive one ``a31oi_4`` input about 100 um away (1.425 and 1.311 ns), as does
``_65636_``; ``_42965_`` (``a31oi_4``) drives an ``o41ai_4`` input 150 um
away. The functional rounds measure slew before their own route and no
round after ``eco_late`` measures it again; ``eco_late`` started with 20
pins over the slew or load limit on its extraction, and sign-off's found 28
over the slew limit at ss after its route.

``make signoff-own REVISION=cinema FLOW_DIR=build/flow`` on the same layout,
with that run's extraction::

   clock_report: clk insertion delay                 4.080 ns  limit 3.500 ns  FAIL  hdr_data[3]_reg/CLK
   clock_report: clk skew                            0.522 ns  limit 0.600 ns  PASS  sp_rd_data[20]_reg/CLK to hdr_data[3]_reg/CLK
   clock_report: clk port registers                  0.275 ns  limit 0.250 ns  FAIL  690 registers, mean 3.833 ns, worst sp_rd_data[24]_reg/CLK at 3.558 ns
   floorplan          FAIL   check: core 2177.64 x 1449.76 um, aspect 1.502, standard cells 677107 um2, utilization 56.8%; check: FAIL build/flow/final.odb (exit 1)

At ff: insertion 1.500 ns, skew 0.167 ns, port registers 0.089 ns, all
within their limits; ``shift`` gave the same at both corners. The scan
shift simulation (8 chains of 1,547 and 1,548 cells), the four-state check
and the chain balance passed. The placement of this layout is in
``cinema-7db05d9-final.png``.

.. image:: cinema-7db05d9-final.png
   :width: 480

Pending rows keyed by item
--------------------------

The electrical check names its items by limit, mode and corner
(``slew/func/ss_100C_1v60``); its pins are in the text, and a key cannot
name them. The rows are now ``foyer_t2-cinema:electrical:slew/*/ss_100C_1v60``
and ``foyer_t2-cinema:electrical:slew/*/tt_025C_1v80``, so a load or fanout
failure at any corner, and a slew failure at ff, fail the run. The
``rtl:resets`` row went, since nothing fails under it. With the ss row
alone, ``signoff run --only electrical`` on the same layout (its own
``--out``) failed on the tt items and held the ss items open::

   FAIL  electrical   15 of 19 items passed, 472 s
           fail slew/func/tt_025C_1v80: 2 pins over; worst _42846_/A1 0.8193 ns (at most 0.75), _42843_/Y 0.8193 ns (at most 0.75)
   SIGNOFF FAIL foyer_t2-cinema (not signed off): 0 passed; failed: electrical; ...

With both rows the same run ends ``SIGNOFF PARTIAL`` with electrical open.
The output of both runs is in runs/excerpts/cinema-7db05d9-signoff.txt.

Clock feeders
-------------

On the 084db57 layout six clock section inputs had 0.80 to 0.83 ns of slew
at ss on the feeder nets. On ``cinema``'s placement of 6c3f84b the tree
stage with a feeder load limit of 0.30 pF instead of 0.36 pF built 16
feeders instead of 11. At placement parasitics the worst section input went
from 0.598 to 0.510 ns, the latest ``clk`` branch from 3.994 to 3.945 ns, and
the global-route stage ended with setup +0.08 ns after repair (TNS 0)
against -0.19 ns. Both trials ran from the same placement in scratch
folders.

Clock report on estimates
-------------------------

``flow/clock_report.tcl`` on the tree stage's database of 6c3f84b, without
a SPEF and with the insertion limit raised to 5 ns by the environment so
that every figure passes, now ends::

   clock_report: limits set by the environment, not the specification's 3.5, 0.6 and 0.25 ns
   CLOCK REPORT ESTIMATE, not judged: placement estimate

and exits 1. ``make signoff-own`` with no SPEF of the layout fails the four
clock steps without a report::

   parasitics: no SPEF of this layout (build/signoff/full/parasitics/ss_100C_1v60.spef missing or older than build/flow/final.odb)

Before e2861a1 the same runs read placement estimates and could pass.
