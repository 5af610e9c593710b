Four precinct contexts, an 8-packet queue, and the layouts of f10619f
=====================================================================

Two cases still missed 2.025 cycles per code-block-layer after the readback
ring, both with precincts of one code-block:

- In RPCL the 450 one-code-block precincts of resolution 0 come one after
  another. A context was offered to the next fetch only at the last
  code-block-layer of the precinct coded from it, so with three contexts
  precinct n+3 was read while n+1 and n+2 were coded, 32 cycles at eight
  layers. Behind a read latency of 16 to 24 cycles that is less than the
  round trip, and such a frame packed at 2.087 to 2.109.
- With one code-block in every precinct each code-block-layer is a packet.
  ``header_output`` granted a packet's last header word only while fewer
  than 4 packets lay between staging and the pins, and a packet coded in 2
  cycles stays over 8 cycles there. The bit packer then held back the
  header coder.

Since f10619f there are four contexts (48 cycles for each read round trip
in the RPCL case) and the packet queue holds 8 packets. The PLT coder's
length queue must hold every packet between the staging intake and the pins
(8 in the queue, 2 output registers, 2 coder stages), so in ``archive`` it
grows from 8 to 12 entries. The pins, the memories, the outline and the
macro placement are unchanged.

Packing rate
------------

``make packing-rate`` (doc/verification.rst, section Packing rate), each
frame 14,400 code-block-layers, cycles per code-block-layer for each frame
in order:

.. list-table::
   :header-rows: 1

   * - run
     - ``HULL_POINTS``
     - bde82f2 ``cinema``
     - bde82f2 ``archive``
     - f10619f ``cinema``
     - f10619f ``archive``
   * - ``rpcl_latency``
     - 12
     - 2.0906, 2.0874
     - 2.0878, 2.0888
     - 2.0003, 2.0002
     - 2.0002, 2.0002
   * - ``rpcl_latency``
     - 20
     - 2.1077, 2.1054
     - 2.1070, 2.1089
     - 2.0009, 2.0006
     - 2.0004, 2.0009
   * - ``single_packets``
     - 12
     - 2.0297, 2.0260, 2.0261
     - the same
     - 1.9999 (each)
     - 1.9999 (each)
   * - ``single_packets``
     - 20
     - 2.0284, 2.0250, 2.0279
     - the same
     - 2.0040, 2.0023, 2.0029
     - the same

``single_packets`` misses narrowly on bde82f2 (its PCRL frame at
``HULL_POINTS`` 20 lands on 2.025 exactly), since the old queue cost cycles
only when most packets carry a descriptor. The case has a descriptor in 69%
of its packets. With the content of ``orders`` (one in 5) bde82f2 gave
2.0003. On f10619f ``workload`` gives 2.0099 (2.0143 before) and ``orders``
2.0029 as before.

Synthesis
---------

Flow synthesis at ``HULL_POINTS`` 12 (``build/flow/synth/cells.rpt``):

.. list-table::
   :header-rows: 1

   * - revision
     - commit
     - logic cells
     - flip-flops
     - clock gates
     - standard-cell area (um2)
   * - ``cinema``
     - 7db05d9
     - 46,281
     - 12,383
     - 260
     - 434,228
   * - ``cinema``
     - f10619f
     - 47,926
     - 12,690
     - 262
     - 448,151
   * - ``archive``
     - f10619f
     - 51,426
     - 13,834
     - 295
     - 485,507

At the power grid stage (scan flip-flops and taps placed) the floorplan
check gives 46.0% for ``cinema`` and 49.7% for ``archive`` in the same
outline, against 43.5% and 47.0% at 704e30f.

Global routes
-------------

``cinema`` (flow of f10619f, placement screens and region adjustment as
before) routes globally with no overflow: setup -1.68 ns before the stage's
repair and +0.08 ns after, hold +0.05 ns.

``archive``'s first global route overflowed on 266 edges (met1 69, met2 24,
met3 157, met4 16). Of the 152 gcells in the congestion report, about 60 lay
in the channel between the state memory and the north row at the state
memory's west end (x 1,690 to 1,760 um, y 930 to 1,040 um) and about 40 in
the channel under it (x 1,630 to 1,750 um, y 483 to 552 um), where archive
already had a screen at 50%. The rest lay at the south street's gap mouths.
Each run below started from the same power grid database:

.. list-table::
   :header-rows: 1

   * - run
     - screens over the state memory's channels
     - met3 adjustment over the bit string
     - overflow (2D report gcells)
   * - first
     - under it, 50%
     - 30%
     - 266 (152)
   * - a
     - above and under, 50%
     - 30%
     - 117 (1): met3 94, met4 22
   * - b
     - above and under, 40%
     - 30%
     - 155
   * - c
     - as a
     - none
     - 166
   * - d
     - as a
     - 15%
     - 0

Run a took the two-dimensional overflow away and left layer assignment over
on met3 and met4. That c without the adjustment did worse than a shows that
the router's result moves with small changes here, so d is taken as found,
not as a trend. The flow now has the screen above the state memory and the
15% adjustment for ``archive``.

Run d's stage then repaired setup from -1.25 ns to +0.109 ns in the
resizer's view (45 cells resized, hold -0.797 ns to +0.050 ns with 38 hold
buffers). After the closing reroute and the jumpers its report read -5.61
ns (TNS -132.54 ns) and hold 0.00 ns:

.. code-block:: text

   _63971_/B                               0.75    4.96   -4.21 (VIOLATED)
   hold15134/X                             0.10    0.34   -0.24 (VIOLATED)

The hold buffer ``hold15134`` drives ``net15125``, whose two loads lie 214
um apart near the band's top edge at its west end (x 40 and 254 um, y 990
um). Its route guide spans x 0 to 497 um and y 904 to 1,421 um, round the
north-west histogram memory. We did not find why the router went round. The
run went on to detailed routing with it, since the ECO rounds repair slew
on the routed wires and buffer such a net by its loads. This is against our
rule of starting the detailed route only with timing nearly met, and it is
listed here for that reason.

ECO timing view
---------------

Every functional ECO round of 7db05d9 lost setup after its own route
(``cinema``: eco_late +0.130 to -0.420 ns). Its repairs read the extracted
wires, but a net that a repair changes loses them, and the resizer then
timed it as a wire load model without wire (EST-0027). A scratch run of that
round with ``estimate_parasitics -placement`` before the extraction is read
(so that changed nets get a Steiner estimate) ended at -0.409 ns, the same
path (``tag1[15]_reg`` to ``record_new[23]_reg``, a ``nor2_1`` driving a
``nor2_4`` that the slew repair had upsized). On that path the placement
estimate gives +1.75 ns where extraction gives -0.41 ns.

We compared the wire capacitance of 489 signal nets of 2 to 12 pins of
that database under the placement estimate and under the slow extraction
(maximum RC rules):

.. list-table::
   :header-rows: 1

   * - estimated wire (pF)
     - nets
     - extracted over estimated
   * - under 0.005
     - 389
     - 1.51
   * - 0.005 to 0.01
     - 44
     - 1.58
   * - 0.01 to 0.02
     - 21
     - 1.62
   * - over 0.02
     - 35
     - 1.59
   * - all
     - 489
     - 1.57

The ratio does not depend on the net's size, so in the ECO rounds the
slow corner's signal wire capacitance is that of met2 times 1.57.

With that capacitance the same scratch round ended at -0.403 ns, so the
estimate alone was not the cause. The round's own legalization was: with
every unchanged cell locked, the cells that the repair had upsized found no
room where they stood and were moved far (``_49596_``, ``nor2_2`` to
``nor2_4``, from (1555, 609) to (1517, 631) um; ``_42961_``, ``a31oi_2`` to
``a31oi_4``, from (811, 808) to (910, 794) um), which lengthened their input
nets after the repair had timed them. Since 452df95 ``flow/eco.tcl``
estimates the nets of every changed cell again after each legalization and
repairs setup (sizing and pin swaps) and hold again, up to three rounds:

.. list-table::
   :header-rows: 1

   * - scratch round on the same database (eco_late of cinema, 7db05d9)
     - repair's view (ns)
     - after the round's route (ns)
   * - as committed before (extraction, wire load model on changed nets)
     - +0.130
     - -0.420
   * - placement estimate on changed nets
     -
     - -0.409
   * - estimate at the extraction's capacitance
     -
     - -0.403
   * - same, estimated and repaired again after each legalization (452df95)
     - -0.215 after the first legalization, +0.130 after the second repair
     - +0.032, hold +0.060, no failing endpoint

A fourth variant, the same loop with nothing locked (279 cells moved, 638
nets rerouted), had not finished its route when the session that ran it
ended, and its result is not known. The scratch logs were kept on that
session's machine only, which was replaced; the figures above are as read
from them at the time. The loop does not run the slew repair again, so a
pin that its moves leave over the slew limit is found only by the later
rounds' reports and by sign-off.

Routes of f10619f
-----------------

Both revisions were built again from synthesis with the flow of 452df95
(7 threads each, side by side), on a new machine. Every stage up to the
global route gave the figures above to the last digit (``cinema`` setup
+0.08 ns, ``archive`` -5.61 ns with ``net15125``'s detour). Violations
after each pass of the router:

.. list-table::
   :header-rows: 1

   * - stage
     - ``cinema``
     - ``archive``
   * - ``route_first``
     - 60,607 to 2,076 in 7 passes (1 h 2 min)
     - 80,118 to 6,202 in 7 passes (1 h 57 min)
   * - ``route`` chunk 1
     - 2,077 down to 98 (58 min)
     - 6,222 down to 4,105 after 8 passes, then stopped
   * - chunk 2
     - 570 down to 28 (23 min)
     -
   * - chunk 3
     - 235 down to 1 (26 min)
     -

``archive``'s route was stopped because it was not converging. Of the 6,202
violations left by ``route_first``, 4,121 were on met1 and 1,832 on met2,
and 3,700 lay under the west end of the north row: 1,952 in x 100 to 200
um, y 900 to 1,000 um, 1,284 in x 600 to 700 um at the same height, and
the rest beside them. ``net15125``'s two loads stand in the first of these
spots, so its detour at global route was a sign of the same crowding. Cell
area over 50 by 40 um bins of that strip (y 800 to 1,000 um), without taps:

.. list-table::
   :header-rows: 1

   * - database
     - x 0 to 300 um
     - x 600 to 850 um
   * - ``archive`` global placement
     - 60 to 80%
     - 56 to 86%
   * - ``archive`` global route
     - 78 to 101%
     - 82 to 105%
   * - ``cinema`` global route
     - 54 to 94%
     - 65 to 103%

The strip holds port 0's hull builders and the ring configuration's
registers. ``archive`` carries about 10% more cell area there than
``cinema`` (rate allocator 22,019 um2 against 18,710 um2 in x 0 to 300 um,
hold buffers 2,213 against 1,121 um2), and the repairs after placement added
about 20 points to it. ``archive``'s global route also began with hold at
-0.80 ns on 2,343 endpoints, against -0.04 ns on 120 in ``cinema``.

Screens over that strip were tried from the power grid database. The
screen's number scales the placement density (0.70), so 60 gave about 42%
there and 85 about 60%:

.. list-table::
   :header-rows: 1

   * - trial
     - screen
     - setup after placement (ns)
     - global route
   * - e60
     - x 10 to 1,056 um, y 800 to 1,000 um, 60
     - +0.76
     - stopped after placement, too much area moved
   * - e85
     - the same at 85
     - +2.04
     - 281 gcell edges over (met3 147, met4 87), 37 at the east gap's
       mouth in the south street (x 1,400 to 1,500 um) and 14 at the
       north row's east gap
   * - f
     - x 10 to 300 um and x 576 to 800 um, y 800 to 1,000 um, 85
     - +1.92
     - no overflow, setup -1.92 ns and hold -0.54 ns before the repair,
       whose incremental reroutes then stopped in ``repair_design`` with
       ``GRT-0232`` (congestion too high)

Neither trial is in the flow. Trial f shows that the strip can be relieved
without moving the overflow to the south street, but the stage's repair
does not yet pass on it, and that is where ``archive`` stands: its layout
of f10619f has no routed database, and the next run starts from trial f's
placement with the repair's reroutes looked at first.

Sign-off of the f10619f cinema layout
-------------------------------------

``cinema`` went on from its route through the ECO rounds of 452df95 to GDS.
The rounds measured on their own extraction at ss (``eco:`` lines)::

   eco: eco_size before setup -0.315 ns hold 0.011 ns, 3 setup and 0 hold endpoints failing
   eco: eco_size after setup -0.010 ns hold 0.006 ns, 1 setup and 0 hold endpoints failing
   eco: eco_func after setup 0.125 ns hold 0.053 ns, 0 setup and 0 hold endpoints failing
   eco: eco_late after setup 0.125 ns hold 0.053 ns, 0 setup and 0 hold endpoints failing

``eco_shift`` and ``antenna_mend`` had nothing to do. ``make signoff-run``
and ``make signoff-own`` at a3463c7 (8 threads) gave::

   SIGNOFF FAIL foyer_t2-cinema (not signed off): 27 passed;  failed: rtl, electrical
   setup/func/ss_100C_1v60  0.12536 ns, code_context[0]_reg/Q to frame_state[1]_reg/D
   slew/func/ss_100C_1v60   31 pins over; worst axi_araddr[26] 3.278 ns (at most 0.75)
   slew/func/ff_n40C_1v95   1 pins over; worst axi_araddr[26] 1.609 ns (at most 0.75)
   resets                   1 of 12656 registers' resets and sets differ from the RTL: u_packet_builder.u_precinct_engine.fetch_state[1]
   clock_report: clk insertion delay   4.341 ns  limit 3.500 ns  FAIL
   clock_report: clk skew              0.629 ns  limit 0.600 ns  FAIL
   clock_report: clk port registers    0.350 ns  limit 0.250 ns  FAIL
   check: MISS utilization 58.3% outside 40 to 55% for cinema with the tree

The functional round reported ``axi_araddr[26]`` among its 104 pins over
the slew or load limit but buffered neither it nor its net, and no later
round measures it. Synthesis extracted ``fetch_state`` as a state machine and
recoded it, which the ``rtl`` check's ``resets`` item reports by name. Both
are listed in signoff/pending with the clock and utilization misses. They
were not worked on in this run.

Write holds and ``archive`` coverage on f10619f
-----------------------------------------------

``+test=write_stalls`` was run by hand in both revisions at commit 82bc5b8
(RTL of f10619f, bench of 3f354a3), on the Verilator build of
``tests/packing_rate/run.sh`` at ``HULL_POINTS`` 12, with ``+test=write_stalls
+cases=tests/cases +period_ns=12``. Both runs pass:

.. list-table::
   :header-rows: 1

   * - figure (frame 0)
     - ``cinema``
     - ``archive``
   * - ingest, cycles
     - 38,950
     - 39,160
   * - packing, cycles
     - 28,943
     - 28,942
   * - cycles per code-block-layer (14,400)
     - 2.0099
     - 2.0098
   * - holds overlapping ingest, packing (in the run)
     - 7, 6 (21)
     - 7, 6 (21)

On 7db05d9 packing took 29,006 cycles (2.0143), with the same ingest and
hold counts. ``signoff run signoff/foyer_t2.toml -D revision=archive --only
lock,design,coverage -v`` at the same commit passes coverage with 99.669% of
lines (1,808 of 1,814) and 99.477% of branches (761 of 765). Only the one
seed of ``run.sh`` was run.
