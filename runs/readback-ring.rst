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

Both detailed routes were running when this record was written.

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
