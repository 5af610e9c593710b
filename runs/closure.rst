Closure of cinema
=================

The closure runs take the RTL of 087fcff (the committed flag of review
finding S6, 44,784 logic cells and 12,114 flip-flops) through the flow with
the shallow clock tree (gate clones, five cells to a register) and the
present south row. Each run is named by the flow commit it ran.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route overflow
     - what stopped it
   * - flow 1d67cb1
     - new tree with its trunk rule, state memory 400 um from the east edge
     - not ended
     - With overflow left, global routing dropped the trunk's non-default
       rule from one net (``clk_feeder_band_8_net``, then others) and began
       its 50 iterations again, about 8 minutes a round. Stopped after three
       rounds. The rule is now behind ``CLOCK_TRUNK_NDR``, off.
   * - flow 0c13fd4
     - state memory 120 um from the east edge, trunk rule off
     - 701
     - The default settings stop on overflow (``GRT-0116``). 141 of the
       overflow lay at the spill memory's northwest corner, where its
       mirrored side pins faced the 20 um strip at the die edge under the
       ingest pins. A trial copy with ``GRT_ALLOW_CONGESTION=1`` went on to
       repair and was stopped after 25 minutes in ``repair_timing``'s first
       pass, its incremental updates in maze routing.
   * - flow 9bb8f6f
     - spill memory turned by 180 degrees
     - 818
     - The spill corner fell to 65, the southeast street and the staging
       memory's west half rose.
   * - flow b7433bd
     - repair after the tree to a 1.0 ns setup margin
     - 783
     - Setup at global-route parasitics -1.78 ns (518 endpoints) against
       +1.00 ns at placement. Repair at global route stopped as before.
   * - flow cf37f64
     - trial settings ``GRT_ALLOW_CONGESTION=1 GRT_REPAIR=0
       GRT_ANTENNA_ITERATIONS=0 ECO_ROUNDS=0``, detailed routing to 64
       iterations with its antenna round
     - 783
     - Detailed routing went from 49,058 violations after its first
       iteration to 466 after 10, 124 after 19, 9 after 30 and 3 (met2
       shorts) from the 60th on, and ended after 62 iterations (2.84 m of
       wire, 476,965 vias). ``check_antennas`` then found 610 nets (746
       pins) over the ratio. Its antenna round (diodes, then detailed
       routing again) began at 33,006 violations and had not ended when
       this record was written, so fill, the ECO stage, GDS and sign-off
       did not run and this run has no sign-off figures. The antenna
       repair ran five iterations, where the tool takes one on detailed
       routes (``GRT-0121``); it now runs one.

``closure-grt.png`` is the global route of flow cf37f64, with its
overflowing grid cells in red: the spill memory's northwest corner, the
band's bottom edge over the staging memory, wires straight over the staging
memory's west half, and the south street under the readback and staging
memories.

What the congestion maps and paths showed:

- The overflow that is left lies where the south row meets the AXI4
  master: the south street under the readback and staging memories, the
  east gap, and wires straight over the staging memory's west half. These
  carry the staging memory's write port and the AXI4 master's nets to the
  band. 254 nets have pins both in the south street and in the band (129
  nearest the west gap, 125 the east one), against about 170 tracks a gap.
- Placement parasitics read up to 2.2 ns better than global-route ones on
  the longest nets. The worst path at global route runs from
  ``u_bit_packer.word_last_reg`` to the header coder's queue (data path
  12.8 ns), through a chain of four ``buf_4`` that placement repair built
  for a fanout of about 80: +0.37 ns at placement, -1.80 ns at global
  route.
- With overflow left, every repair move at global route sends the router's
  incremental update into maze routing (seen in a stack trace of the
  stalled run: ``updateDirtyRoutes`` under ``RepairSetup``). Repair at
  global route and the ECO repair round therefore need a route without
  overflow.

The clock tree of this run, measured by ``flow/clock_report.tcl`` on a global
route of ``grt.odb`` (func, ss, global-route estimate):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - placement (tree stage)
     - global route
     - first run, routed
   * - ``clk`` insertion
     - 3.5 ns
     - 3.151 ns
     - 3.838 ns
     - 7.133 ns
   * - ``clk`` skew
     - 0.6 ns
     - 0.285 ns
     - 0.844 ns
     - 2.626 ns
   * - port registers from the mean
     - 0.25 ns
     - 
     - 0.320 ns (``dsc_valid_reg``)
     - 1.024 ns
   * - ``ring_clk`` insertion, skew, port registers
     - 3.5, 0.6, 0.25 ns
     - 
     - 2.000, 0.203, 0.132 ns
     - 2.824, 0.291, 0.115 ns

The latest registers are in the frame queue in the northwest of the band,
and the earliest is the state memory's read logic. The routed wires add
about 0.7 ns to the latest branch, so the tree misses insertion by 0.34 ns
even before detailed routing (review finding V1). A tree that meets 3.5 ns
needs about 2.8 ns at placement: one level less, or the trunk on met4 with
its non-default rule once the route has no overflow.

Not reached: a global route without overflow, repair and antenna repair at
global route, the ECO repair round, and a sign-off run of the closure.

Channel buffers and the swapped south row
-----------------------------------------

The congestion report of flow cf37f64 lists each overflowing grid cell with
its capacity. 509 of its 783 overflow lay on cells of zero capacity over the
memories, mostly over the staging memory, which met1 to met4 cannot cross,
while the east gap beside it showed almost none::

  violation type: Horizontal congestion
        srcs: net:_20552_
        comment: capacity:0 usage:1 overflow:1
        bbox = (1538.7000, 131.1000) - (1545.6000, 138.0000) on Layer -

The nets were those with a register or buffer on each side of the row, such
as ``input61`` at the AXI4 read data pin (y = 12 um) to
``beat_data[56]_reg`` at the band's bottom edge (y = 507 um) straight above
it, 470 um east of the gap. Placement had drawn them straight over the
memory, and global routing, which searches near each net's box, left them
there. ``flow/gap_buffers.py`` now gives each such net a ``buf_4`` in a gap.

Trial global routes, 50 iterations, after the tree and without repair, on a
copy of ``flow/global_route.tcl`` without its repair and antenna steps:

.. list-table::
   :header-rows: 1

   * - placement
     - channel buffers
     - met2, met4 derating
     - overflow
     - over the south memories
     - in the south gaps
     - south street
   * - flow cf37f64 (``cts.odb``)
     - no
     - 0.20, 0.10
     - 617
     - 477
     - 18
     - 96
   * - the same
     - 259 south, 131 north
     - 0.20, 0.10
     - 1,096
     - 803
     - 170
     - 101
   * - the same
     - the same
     - 0.10, 0
     - 362
     - 259
     - 11
     - 61
   * - new, staging and readback swapped (b258d4e, 4 threads)
     - 261 south, 142 north
     - 0.10, 0
     - 42
     - 17
     - 4
     - 15
   * - the same, met1 0.25 and met3 0.05 (0.30 and 0.10 above), 100 iterations
     - the same
     - 0.10, 0
     - 8
     - 8
     - 0
     - 0
   * - new, present row, south street 80 um
     - 254 south, 136 north
     - 0.10, 0
     - 616
     -
     -
     -
   * - new, swapped row, south street 80 um
     - 246 south, 128 north
     - 0.10, 0
     - 501
     -
     -
     -

With the buffers in, the gaps filled (170 overflow in them) and the nets
that did not fit went over the memories again: the gaps, not the router,
were short. Global routing counted 12 met2 and 7 met4 tracks in a 6.9 um
column of a gap, and none on met4 in the two columns with a strap, about
150 a gap, where the detailed router of flow cf37f64 had routed the same
nets through the gaps with 3 shorts left. Derating met2 by 0.10 and met4 not
at all gives about 170 a gap. A region adjustment over the gaps alone
(``set_global_routing_region_adjustment``) raised the overflow to 5,433
without buffers and 5,690 with them, though it was set to 0, so it was not
used.

What was left then lay in the south street at the gap mouths and on cells
over the staging memory's lower west corner, where nets from the east gap
turned east toward the staging write port and the read data pins. Swapping
the staging and readback memories removed both: the readback write port now
sits over the read data pins that fill it, and the staging write port is
reached through the west gap. The last 42 are single overflows: 17 at the
read data pins on the top edges of the readback (16) and staging memories,
where the grid cells along the edge offer 0 or 1 vertical track, 15 in the
street at the mouths of the two gaps, 4 in the gaps and 6 at the state
memory's lower edge. With 100 iterations instead of 50 the same settings
left 41. Derating met1 by 0.25 and met3 by 0.05 and running 100 iterations
left 8, all in the grid row above the readback and staging memories' top
edges, where band nets along the band's bottom edge drop into cells that
offer 0 or 1 vertical track. The deeper street narrowed the
band and was worse with either row. ``-use_cugr`` on the third placement
above gave 42,270 overflow and was not pursued.

The first full run on the swapped row (flow 0b5fd43, 8 threads, RTL
087fcff) then met the global-route stage::

  [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
  Total          1087594        408855           37.59%             3 /  2 / 57
  [ERROR GRT-0116] Global routing finished with congestion.

57 overflow over all layers (41 on met3) and 12 overflowing grid cells in
the congestion report: six along the readback memory's read data pins, three
at the staging memory's lower west corner, three elsewhere. Setup at
global-route parasitics was -1.87 ns (619 endpoints) and hold -0.08 ns.
With ``GRT_ALLOW_CONGESTION=1`` the repair at global route again spent over
ten minutes in its first pass inside the router's incremental update, and
again with the later reroutes cut to three congestion iterations (commit
713ff9a); both were stopped.

The grid row above the readback memory's top edge is the first cause. The
top edges stood 0.8 um above a multiple of the 6.9 um routing grid, and the
row along the read data pins offered 0 or 1 vertical track. Three trial
placements with the top edges at 0.3, 0.8 and 1.6 um above the grid (3
threads, routes after the tree, congestion report cells): 1, 8 and 454, and
35 and 500 overflow over all layers for 0.3 and 1.6 um. The flow now uses
0.3 um (2eda8b1).

The worst setup path at global route is band-internal and shows the second
cause: ``u_bit_packer.word_last_reg`` to ``u_header_coder.queue[0][193]_reg``
(+1.36 ns at placement parasitics, -1.87 ns at global route). Its first net
runs 407 um along the 38 um channel under the state memory (``place9480``
at x = 1,600 um to ``_33747_`` at x = 2,007 um), 0.058 pF at placement and
0.268 pF at global route, so the router took it about 1.5 mm round the
memory. The readback memory's read data now enter the same channel from
below. The path also ends in a chain of four buffers from placement repair
(fanouts 13, 18, 25 and 19, 2.4 ns).

The gap shares (2570757) moved four west-gap nets east and spread the buffer
rows, and the full run (flow 2570757, 8 threads, RTL 087fcff, default
settings) routed globally without overflow::

  [INFO GRT-0096] Final congestion report:
  met1            287107        133531           46.51%             0 /  0 /  0
  met2            350133        137052           39.14%             0 /  0 /  0
  met3            259980        101659           39.10%             0 /  0 /  0
  met4            203322         26157           12.86%             0 /  0 /  0
  Total          1100542        398399           36.20%             0 /  0 /  0
  [INFO GRT-0303] Global routing runtime = 00:01:20

With no overflow the repair at global route ran for the first time, and took
seconds::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.450 |     -203.3 |     -172.6 |    423 | u_packet_builder.u_prec...
    final |       0 |      30 |        3 |      0 |     1 |    +0.0% |    0.130 |     -188.6 |        0.0 |      0 | u_packet_builder.u_head...
  [INFO RSZ-0032] Inserted 14 hold buffers.

Antenna repair then put in 3,707 diodes over its five iterations (2,297,
726, 353, 219, 112) and left 7 nets over the ratio for the repair after
detailed routing.

.. list-table::
   :header-rows: 1

   * - figure
     - flow cf37f64 (closure, present row)
     - flow 2570757 (swapped row, channel buffers)
   * - global route overflow
     - 783 (50 iterations)
     - 0 (100 iterations)
   * - global route runtime
     - 6 min 40 s
     - 1 min 20 s
   * - wire length after global route
     - 3,892,697 um
     - 3,855,306 um
   * - setup at global route, before repair (ss, func)
     - -1.78 ns, 518 endpoints
     - -1.45 ns, 423 endpoints
   * - after repair at global route
     - not run (stalled)
     - +0.13 ns; +0.07 ns after the antenna diodes
   * - hold after repair at global route
     - -0.12 ns
     - +0.05 ns
   * - antenna nets left at global route
     - 630 (repair not run)
     - 7
   * - utilization (``scripts/check_floorplan.py`` on ``grt.odb``)
     - 52.3% after hold repair
     - 53.6% with the diodes (limit 55%)

The tree of this run measured 3.207 ns to its latest branch at placement
and, on the run's global route (``flow/clock_report.tcl`` with
``GLOBAL_ROUTE=1``, ``func``, ss)::

  clock_report: clk insertion delay                 3.453 ns  limit 3.500 ns  PASS
  clock_report: clk skew                            0.585 ns  limit 0.600 ns  PASS
  clock_report: clk port registers                  0.276 ns  limit 0.250 ns  FAIL  690 registers, mean 3.110 ns, worst axi_awvalid_reg/CLK at 3.386 ns
  clock_report: ring_clk insertion delay            2.003 ns  limit 3.500 ns  PASS

The global-route wires now add 0.25 ns to the latest branch, against about
0.7 ns in flow cf37f64, where clock nets detoured round the congested gap
mouths. The clock-pin slew line of the report named an antenna diode on a
clock net (``ANTENNA_1793/DIODE``, 0.505 ns at ss), so antenna repair puts
diodes on clock nets too.

Detailed routing of flow 2570757 (default settings, 64 iterations at most,
8 threads) went from 56,175 violations after its first iteration to 5,568
after the fifth, 1,097 after the ninth, 165 after the seventeenth, 33 after
the twenty-first and 4 (met1 shorts) after the thirty-first, and was still
iterating when this record was written (2.885 m of wire). Its antenna round,
the ECO stages, fill, GDS and a sign-off run of it have not been reached, so
this layout has no sign-off figures yet.

A trial of the trunk's non-default rule on the same placement
(``CLOCK_TRUNK_NDR=1``, 6 threads) also routed globally without overflow
(setup -1.48 ns before repair), but its antenna repair's incremental
reroutes found congestion and dropped the rule from seven trunk nets
(``GRT-0273 Disabled NDR (to reduce congestion) for net: clk_root_net``),
and its third antenna iteration had not ended after 45 minutes, so it was
stopped without a clock figure. The rule stays off.

Archive
-------

The ``archive`` netlist (RTL 087fcff) went through the same stages in the
same outline (with the spill memory still mirrored) and overflowed global
routing by 3,896, mostly on vertical wires straight over the south memories:
the PLT writer had been placed at the bottom of the band, and its write
address and data to the AXI4 master (about 110 nets) crossed the row beside
the master's own. Its utilization after hold repair was 56.7% (routed
range 43 to 58%). Holding the PLT coder and writer in the south street was
tried three ways: a placement region stopped timing-driven placement
(``RSZ-2008``); moving the cells into the street east of the spill memory
after global placement left 175 cells without a site at legalization, and
9 when spread along the whole street; with a wider legalization reach
detailed placement passed, but the repair after the tree then left cells
without a site again (``DPL-0036``), and worst setup at placement fell to
-1.50 ns. The street is too shallow for the AXI4 master and the PLT logic
together, so the step was taken out of the flow again, and ``archive``
places as ``cinema`` does. ``archive`` has not been through a global route in the frozen
arrangement since.

With the swapped row, channel buffers, gap shares and the new top edges
(flow 2570757, 6 threads, default settings), ``archive`` had 267 nets
crossing the south row (139 and 128 channel buffers against shares of 127
and 128) and 121 logic cells from the repairs after the tree in the gap rows
(``cinema`` 20). Its global route stopped on 2,041 overflow (2,391 at
0b5fd43 with ``GRT_ALLOW_CONGESTION=1``): 157 in the gaps and most of the
rest on nets turned out of the full west gap over the spill and staging
memories. ``archive`` needs fewer nets through the gaps, or no logic in
them, before it can be routed in this outline.

Archive after the scan enable change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These trials ran the ``archive`` netlist to the hold repair after the tree
(``shift_hold.odb``, 5 or 6 threads) and then ``make congestion
CONGESTION_ITERATIONS=100``, a global route with the flow's layer
adjustments that goes on through overflow. The nets crossing the south row
are counted by the channel buffer stage.

.. list-table::
   :header-rows: 1

   * - trial
     - nets crossing the south row
     - buffers, west and east gap (shares 127, 128)
     - overflow
   * - flow 2570757 (above)
     - 267
     - 139, 128
     - 2,041 (flow's global route, stopped)
   * - gap rows held free of cells at the first legalization (not kept)
     - 343
     - 196, 147
     - not routed
   * - scan enable tree on each side of the rows (2b12258)
     - 257
     - 129, 128
     - 1,417 (met2 692, met1 398, met3 176, met4 151)
   * - the same with a 70 um south street (not kept)
     - 301
     - 172, 129
     - 2,889
   * - ``cinema`` at 2b12258, for comparison
     - 249
     - 127, 122
     - none (flow's global route)

- Holding the gaps free at the first legalization showed what the cells
  that the legalizer had put there (60 in the south gaps, mostly repair
  buffers and street registers) were doing: each split a crossing net, and
  without them 343 nets needed a channel buffer. Counted by pins on both
  sides of the row after the tree, ``archive`` then has 332 such nets,
  against 259 in flow 2570757, where those cells split them. The trial was
  not kept.
- A min-cut refinement across the row, one cell at a time
  (Fiduccia-Mattheyses over the cells within 200 um of the row, at global
  placement), found no single move that removed a crossing and lowered 309
  crossing nets to 305. Moving the spill writer's 247 registers into the
  street first raised them to 736, because that unit talks mostly to the
  band. The crossings belong to the units' interfaces: AXI4 write data (51
  nets) and addresses (33), the readback tags and beats (59), the staging
  write port (21), the spill writer (20) and scan (34 before the change),
  so no placement step removes them.
- The scan enable tree was grouped by location alone, and 19 of its nets
  crossed the south row. Grouped within each side (2b12258), only the port
  buffer's net crosses, and the crossings fell by 10 in each revision.
  ``cinema`` still routes without overflow.
- The remaining ``archive`` overflow lies in the lower half of the west gap
  and in the street at its mouth (``runs/archive-grt.png``), where the west
  gap's nets turn east along the 60 um street toward the AXI4 master under
  the readback and staging memories, and on wires that the router then took
  over the spill and readback memories, where no track exists (1,105 of the
  1,341 overflow counted by grid cell). A deeper street took more logic
  into it and doubled the overflow.

Two more ways of widening the row's passage were tried on both revisions
(trial worktrees on 6a966ab, 3 threads each):

.. list-table::
   :header-rows: 1

   * - trial
     - revision
     - nets crossing
     - buffers, west and east gap
     - overflow
   * - gaps without rows, channel buffers in the band at each gap's mouth
     - ``cinema``
     - 266
     - 138, 128
     - none
   * - the same
     - ``archive``
     - 340
     - 207, 133
     - 2,183
   * - met4 straps kept out of the gaps (power grid only)
     - both
     -
     -
     - not routed: the power grid falls apart

- Without rows in the gaps no cell splits a crossing net, so every one needs
  a channel buffer, and the west gap is asked for 207. The crossings rose by
  17 (``cinema``) and 83 (``archive``), and the ``archive`` overflow rose
  from 1,417 to 2,183.
- The met4 straps in the south gaps are the only vertical supply path
  between the south street and the band: met5 runs east-west, and the
  memories' rings end at the row. Kept out of the gaps (a met4 obstruction
  during ``pdngen``, or cut afterwards), they leave everything north of the
  row unconnected (``PSM-0069``, band rails from y = 503 um up), which the
  sign-off's grid check would fail. They stay. Global routing charges them
  4 to 5 tracks in each of the two 6.9 um columns that they cross (16 to 18
  tracks against 20 to 21 beside them), not the whole column.
- Forcing units into the street before the passes of the min-cut
  refinement made things worse: the spill writer's queue (132 registers)
  with the AXI4 write and address skid registers gave 365 crossings after a
  seeded global placement (309 without), and the PLT writer's 664 registers
  383 even with the logic between them moved along.

The south row carries about 250 crossing nets with its present gaps and
street, ``cinema`` 249 of them, and ``archive`` needs 257 after the change,
with more street traffic at the west gap's mouth. Global routing counts
about 150 tracks in each south gap, of which the channel buffers of its
crossing nets and the side pins of its two memories (about 16 to 20 nets
to the address and control pins of the ports facing the gap) take nearly
all. ``archive`` therefore still has no global route without overflow in
this floorplan, and the floorplan is not frozen (review finding V11). What
is left is to cross the row with fewer nets (the PLT writer's requests to
the AXI4 master and the spill path share the west gap) or to give the row
more passage, which changes the floorplan of both revisions.

Flow 64c6ed7: scan enable and clock changes at global route
-----------------------------------------------------------

The flow of 64c6ed7 (RTL 087fcff, default settings, 6 threads to global
route) adds three changes to that of flow 2570757: the scan enable tree kept
to each side of the macro rows, drive-2 trim cells, and smaller loads for
the drive-1 and drive-2 gate clones (doc/spec.rst, section Clock tree).
249 nets cross the south row (127 and 122 channel buffers against 259), and
the global route has no overflow.

The clock, measured by ``flow/clock_report.tcl`` with ``GLOBAL_ROUTE=1`` on
``grt.odb`` (``func``):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - flow 2570757, ss
     - flow 64c6ed7, ss
     - flow 64c6ed7, tt
   * - ``clk`` insertion
     - 3.5
     - 3.453
     - 3.264
     - 1.875
   * - ``clk`` skew
     - 0.6
     - 0.585
     - 0.483
     - 0.248
   * - ``clk`` port registers
     - 0.25
     - 0.276 (``axi_awvalid_reg``)
     - 0.257 (``beat_data[5]_reg``)
     - 0.104
   * - ``clk`` clock-pin slew at tt
     - 0.150
     -
     -
     - 0.143 (0.194 at a clone behind a ``clkbuf_1`` trim in 2570757)

The port registers still miss by 7 ps. They are the latest sinks (the
AXI4 read beats in the south street and the west ingest registers), and
the mean lies 0.28 ns below the latest sink, because no trim cell is shorter
than about 0.2 ns at ss and a branch up to 0.28 ns early is left as it is.
A smaller trim window changes nothing for the same reason (trial, identical
trim log). Trimming again on global-route parasitics was tried with the
stage's own script and diverged: each pass added over 700 cells and moved
the latest branch from 3.45 to 3.75 ns (trial on ``grt.odb`` of flow
2570757), so it is not in the flow.

A trial with the ``clkbuf_2`` trim entered at 0.20 ns instead of 0.28 ns
(it measured 0.20 to 0.32 ns on the tree stage's database) trims branches
from 0.20 ns early, at the risk of passing the latest by up to 0.12 ns. It
added about 560 trim cells, and at placement raised the mean arrival from
2.994 to 3.060 ns for a latest sink 22 ps later. On its own global route
(trial of f8e954f, same placement as flow 64c6ed7) the port registers
pass (0.227 ns at ss, 0.112 ns at tt), but insertion rose to 3.369 ns at ss
(0.13 ns left before detailed routing), and at tt every arrival moved 0.35
ns later with the slew at the first feeder's input at 0.847 ns against
0.513 ns. With placement parasitics both databases give the same root path
(0.432 ns at that pin at tt), so the difference lies in the root net's
global route, which the clock report makes afresh: the root net is the
longest clock net (1,502 um half perimeter along the south street), and
its route changed with the trim cells around it. The entry stays at
0.28 ns until the root and feeder nets have a route that does not move
(a non-default rule, or routed ahead of the rest).

Setup before repair was -1.36 ns (TNS -83.9 ns). The stage's last report,
after repair and 3,705 antenna diodes, reads -0.42 ns (TNS -29.9 ns) on the
incremental routes, while a fresh global route of the same database reads
+0.004 ns and TNS 0 (worst path ``u_header_output.info_out[0]_reg`` to
``u_header_coder.head[47]_reg``), and hold +0.06 ns. The antenna reroutes
leave detours in the incremental routes that the detailed router need not
follow. Utilization with the tree, repair and diodes is 53.7%
(``scripts/check_floorplan.py``).

Detailed routing of this database ran with 14 threads (the route stage
alone, as split at 76d8f8f), since the routes of flow 2570757 took 2 hours
11 minutes for 31 iterations at 8 threads; that run was stopped at its 21st
iteration (4 met1 shorts, as in its first attempt) for this one. This route
ended without a violation after the router's 33rd iteration, in 2 hours 15
minutes (8 hours 48 minutes of CPU time), with 2,858,462 um of wire and
482,663 vias. The router's own counts:

.. list-table::
   :header-rows: 1

   * - iterations
     - violations after the last
     - elapsed
   * - 0 to 3
     - 55,054, 38,827, 36,724, 14,239
     - 28 min
   * - 4 to 10
     - 6,145 down to 683
     - 44 min
   * - 11 to 18
     - 533 down to 47 (met1 and met2 shorts and spacing)
     - 33 min
   * - 25 and 33, and the passes between
     - 30, 15, 10, 6, 1, then none
     - 30 min

From about the 12th iteration each pass ran on one core (CPU time equal to
elapsed time), so more threads no longer help there, and a pass took 2 to 3
minutes. After routing, ``check_antennas`` finds 110 nets over the ratio
(152 pins). The antenna stage (9c19900, 14 threads) routed globally again,
put 370 diodes on 129 nets and destroyed those nets' wires, and the detailed
router then stopped with ``DRT-1231``: the pin
``u_dram_interface.u_axi_master.order[20]_reg/RESET_B`` has no access point.
The same stop came on the first run's route (verification notes, section
ECO stage). The routed database of this flow is kept; the antenna stage has
to be mended before the ECO stages, the GDS and a sign-off run can follow.

Antenna stage on the clean route
--------------------------------

The router's pin access reports four pins without an access point
(``#stdCellPinNoAp = 4``) in the first route of flow 64c6ed7 and in every
later route of its database. The first route connects them from fresh
guides. The antenna stage loads the routed wires, and a wire that ends on
such a pin stops the router with ``DRT-1231``::

  [ERROR DRT-1231] Pin u_dram_interface.u_axi_master.order\[20\]_reg/RESET_B does not have access point

The net (``net8350``, 14 pins) has no new diode, and no diode of this stage
stands within 5 um of the flip-flop. As the sign-off tool's notes advise for
an ECO, the net's wires are destroyed and the route runs again:

- Again in the same session (dbfa721), the router kept the stopped pass's
  violations: 1,846 at the start, 4,415 after the first iteration, and
  2,040 from the 4th to the 8th iteration. That run was stopped.
- In a fresh session (8fe293e and 46dfe99), the stopped attempt writes the
  pin to ``reports/antenna_blocked.txt`` and make runs the stage again,
  which destroys the wires of the listed nets before routing. The second
  attempt routed through. The ECO stages do the same.
- The stage's first run (8fe293e, iteration limit 64) reached 3
  violations at the 33rd iteration of its second attempt and then sat over
  30 minutes in one pass after the 41st without a change. It was stopped,
  and routes of the routed database now end at the 33rd iteration
  (``ECO_DRT_END_ITER``), leaving the rest to the ECO stage. The figures
  below are from the rerun at 46dfe99.

Flow 64c6ed7 database, stage of 46dfe99 (10 threads, attempt 1 8 minutes,
attempt 2 70 minutes):

.. list-table::
   :header-rows: 1

   * - figure
     - before the stage
     - after
   * - nets over the antenna ratio (``check_antennas``)
     - 110 (152 pins)
     - 11 (17 pins)
   * - diodes added
     -
     - 370 on 129 nets
   * - router violations
     - none
     - 2,569 after the first pass, 194 at the 6th, 15 at the 18th, 3 at the
       33rd (three met1 shorts near x = 1,160 to 1,184 um, y = 643 to
       671 um)

ECO on the routed database
--------------------------

The ECO stage of ``func`` ran for the first time on a routed database of
the closure, the antenna stage's output of flow 64c6ed7 (7 threads). On the
extracted wires it reads::

  eco: func before setup -0.517 ns hold 0.035 ns, 87 setup and 0 hold endpoints failing

with TNS -15.05 ns, the worst at ``u_header_coder.queue_count[2]_reg/D``.
Three rounds were needed to get the stage itself right:

- 2e20ee9: the repair ran on global-route parasitics of a fresh global
  route, as designed. There ``repair_timing`` found no setup failure at all,
  and 39 hold failures that extraction does not show (it left -0.236 ns at
  ``axi_awaddr[23]_reg/SCD``). The incremental route then ended with
  overflow around the changes (``GRT-0116``), which stopped the stage.
- 14c711b: the repair reads the extracted parasitics again after the fresh
  global route, and the incremental end allows overflow. The resizer found
  119 endpoints, cloned two drivers and swapped one pair of pins, and
  estimated -0.517 to +0.103 ns. The detailed router then refused 88 nets
  with ``DRT-1010`` (a non-orthogonal wire), on wires that the previous
  stages had read without complaint. The cause is the extraction in the
  same session: ``extract_parasitics`` rewrites each net's wire in its own
  order (``sp_rd_addr[3]``, before and after, in a trial database), and the
  router misreads some of the rewritten paths. Naming the refused nets for
  the next attempt (0657190) did not converge: 88, then 42, then 24 more
  nets. It was stopped and taken out.
- 08d56b5: extraction runs in a session of its own ahead of the round
  (``flow/extract.tcl``), and in the round only after the database is
  written. The router read every wire, and routed the 15 nets of the
  repair and the antenna stage's shorts to no violation (119, 50, 32, 8,
  2, then none, with stubborn-tile passes). ``check_antennas`` then found
  the antenna stage's 11 nets, the round put 72 diodes on them, and the
  second route went from 1,966 violations to none (about 35 minutes),
  leaving 2 antenna nets. The stage then stopped at its placement check::

    [WARNING DPL-0011] Padding check failed (1).
     u_state_ram.u_macro_10263
    [ERROR DPL-0033] detailed placement checks failed.

  The round sets a one-site padding on ``conb_1`` for its legalization
  (npc.2 beside some cells) and checks the placement with it still set.
  The tie cell's neighbour inside the padding is most likely a diode of the
  round's antenna repair, which is placed after the legalization. Not yet
  fixed: the round must legalize its diodes with the padding (or check
  without it and leave npc.2 to the DRC), and then run again from the
  antenna stage's database (about 50 minutes). The ``shift`` round, the
  fill, the GDS and the sign-off run were not reached.


Archive: the south gaps' met2
-----------------------------

The overflow of the ``archive`` trial route at 2b12258 (1,417) lies mostly
over the memories on both sides of the south gaps, where capacity is zero
(1,105 of 1,341 overflowing grid cells, from about 50 nets), and in the
lower halves of the gaps, which are short by one or two tracks in most grid
cells. The gaps are full, and the router pushes the last nets over the
memories. Each gap takes about 130 channel buffers in both revisions (127
and 122 in ``cinema``, 129 and 128 in ``archive``), so the two netlists need
nearly the same passage. The difference lies in the nets at the gaps' lower
ends (the staging memory's write address in the west gap, the readback
memory's in the east gap) and in the street beside them.

Traced through buffers to their registers, the channel buffers of the west
gap carry in ``cinema`` mainly the spill writer's input beat to its output
queue (64 nets, the queue standing in the street beside the spill memory's
read port) and the queue's AXI4 write beat and address toward the AXI4
master (26). In ``archive`` the queue stands in the band, and the west gap
carries its output (26 and more) and the PLT writer's requests to the AXI4
master (about 20, and 8 more in the east gap). The input beat bypasses the
spill memory when the memory holds nothing, which is what gives the spill
path a beat per cycle, so it cannot be taken out without halving the spill
rate (review finding T4).

All trials below start from the ``archive`` netlist of RTL 087fcff and are
judged by a 100-iteration global route after the hold repair (``make
congestion``):

.. list-table::
   :header-rows: 1

   * - trial
     - nets crossing the south row
     - overflow
   * - placement of 2b12258, met2 adjustment 0.10 (flow default)
     - 257
     - 1,417
   * - the same placement, met2 adjustment 0
     - 257
     - 265
   * - the same placement, met2 at 0 in the south gaps only (region
       adjustments of 0.10 elsewhere)
     - 257
     - 4,360
   * - soft blockages in the street under each south gap, 20 um wider than
       the gap, met2 at 0 (flow 8fe293e)
     - 259
     - 2,316
   * - staging and state memories swapped (south gaps 165.8 um), met2 at 0
     - 311
     - 3,270
   * - 70 um street with a 35% density limit over the street
     - not placed
     - ``DPL-0036`` at legalization

- met2 without adjustment gives each south gap about 14 more tracks, and
  the overflow fell to 265, of which 38 lie in the west gap's lower half, 48 in the
  street (39 of them beside the east gap) and 159 over the memories, where
  12 nets still pass.
- Region adjustments meant to keep 0.10 outside the gaps did not keep it:
  the router's met2 capacity came out below that of the flat 0.10 (322,770
  against 350,133), and a first attempt that let a region touch a memory
  wrapped the capacity there (19,536,996). They are not used.
- The blockages under the gap mouths pushed the street logic out to both
  sides, and the street nets then ran longer under the memories.
- With the state memory in the south row, the gaps take 331 channel buffers
  each, but the staging memory in the east of the band leaves channels of
  about 30 um above and below it, and the east band overflowed around it
  (the same choke as the first swap trial, runs/south-row.rst).

On the flow of d2f2b73 with neither met2 nor met3 derated, the ``archive``
netlist was taken through the flow's own global route (98 overflow: met1
15, met2 22, met3 35, met4 26) with the trial settings
``GRT_ALLOW_CONGESTION=1 GRT_REPAIR=0 GRT_ANTENNA_ITERATIONS=0``, since
repair at global route stalls on any overflow (57 was enough in flow
0b5fd43). Without that repair, setup reads -2.42 ns (TNS -320.7 ns) and
hold -0.74 ns, against -1.36 ns for ``cinema`` before repair. The detailed
route (8 threads) is a routability trial only:

.. list-table::
   :header-rows: 1

   * - iterations
     - ``archive`` trial, violations
     - ``cinema`` flow 64c6ed7, violations
   * - 0 to 3
     - 64,729, 46,232, 42,578, 19,325
     - 55,054, 38,827, 36,724, 14,239
   * - 4 to 10
     - 9,257 down to 2,142
     - 6,145 down to 683
   * - 11 and after
     - 1,268 at the 11th, 738 at the 16th, 1,734 at the 17th (stopped with the session)
     - 533 down to none at the 33rd

The ``archive`` trial converged about ten times slower than the ``cinema``
route from the 11th iteration on, which agrees with the global route: the
last nets over the gaps' capacity are real, not an artefact of the
derating. It does not show that ``archive`` can be routed in this
floorplan.

ECO round, GDS and the first sign-off of the closure layout
-----------------------------------------------------------

The padding failure came from the antenna stage, not from the ECO round.
Read back with the tie-cell padding set, the antenna stage's database
fails the same check: its legalization runs without the padding, and it put
``ANTENNA_3979`` in the site beside ``u_state_ram.u_macro_10263``. Since
1affec4 the round leaves tie cells free at its padded legalization and
counts a moved cell as changed, so that tie cell moved 14.3 um and its nets
were routed again (4 cells changed, 16 nets). The round's antenna repair
now runs with the routed cells locked, as in the antenna stage.

The round then ran through (10 threads, 58 minutes): first route 452
violations to none at the 21st iteration, 11 antenna nets and 72 diodes,
second route to none, 4 antenna nets left, ``eco: func after setup -0.003
ns hold 0.055 ns``. The ``shift`` round found nothing to mend (hold +0.002
ns), and fill and GDS followed. The first ``signoff run`` of the closure
layout (``make signoff-run``, 10 threads, 19 minutes)::

  SIGNOFF FAIL foyer_t2-cinema (not signed off): 21 passed;  failed: rtl, routing, drc, lvs, clocks, record;  open: antenna, slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing, drc, lvs
     - pass: no router violation, short or open; 0 DRC markers from the
       kit's deck (236 rules); LVS compared 168,752 instances and 56,027
       nets. They fail only because their pending rows are no longer
       needed, and the rows were removed (8c3de20).
   * - clocks
     - pass: port skew 0.123 ns at ss (limit 0.5), clock-pin slew 136 ps
       at tt (limit 150), mean arrival 2.94 ns at ss; the row was removed
   * - slack
     - setup -0.398 ns at ss (59 of 26,989 endpoints, TNS -6.21 ns,
       ``bit_packer.word_valid_reg`` to ``header_coder.queue_count[2]_reg``);
       setup at tt +3.95 ns; hold +0.035 ns worst (ss +0.41, ff +0.063),
       recovery and removal met at every corner
   * - electrical
     - 3,910 pins over the slew limit at ss (worst 3.97 ns at
       ``u_readback_ram`` ``addr1[6]``), most of them antenna diodes on
       long nets (11 diodes on one net, 2.99 ns); 66 over load at ss
       (channel buffers, 534 fF for 353); memory outputs over load at tt
       and ff (44 fF for 27.6); 5 scan ports without a port buffer
       (``scan_in[5:7]``, ``scan_out[6:7]``)
   * - antenna
     - 4 nets (ratio 712.8 on met3, limit 400); the global router refuses
       more diodes on a net that has some (``GRT-0243``)
   * - rtl
     - 2 outputs and 297 registers unmatched against the RTL (see below)
   * - power, IR
     - 90.68 mW on the workload at tt (clock 20.16 mW, memories 61.94 mW);
       drop 0.058% (1.05 mV)

Our own clock report on the routed tree with sign-off's extraction
(``flow/clock_report.tcl``, func):

.. list-table::
   :header-rows: 1

   * - ``clk``
     - ss
     - ff
     - limit
   * - insertion delay
     - 3.260 ns
     - 1.191 ns
     - 3.5 ns
   * - skew over registers and memory clock pins
     - 0.359 ns
     - 0.150 ns
     - 0.6 ns
   * - port registers from their mean
     - 0.124 ns
     - 0.054 ns
     - 0.25 ns

The closure tree meets every clock target of the specification on the
routed layout (first run: 7.133 ns, 2.626 ns and 1.024 ns at ss).

Causes and fixes, in the ECO stage (7363a02, 2152670, and the port-buffer
fix after them):

- The round measured and repaired on one extraction with the nominal rules
  and LEF wire resistance. flow.mk's ``RCX_RULES`` was redefined by
  handoff.mk's per-corner macro, which gave the nominal rules. The round now
  extracts each corner as the kit's extraction does: maximum rules at ss,
  minimum at ff, cut resistance from the kit's technology LEF (the platform
  LEF leaves mcon and via4 at 0 ohm), no ``-lef_res``. On the antenna
  stage's database this reads -1.044 ns (292 endpoints) where the nominal
  extraction read -0.517 ns.
- ``repair_design`` now runs on the routed wires (10% slew and load
  margins), with the scan enable and test mode nets repaired with their case
  lifted, as in the resize stage. The slew failures come from the
  global-route stage's 3,705 antenna diodes, which load long nets.
- Ports that meet logic without a buffer get one beside the pin. The scan
  ports are joined to their chains after global placement's port buffers.
- The sign-off ``rtl`` check failed twice on this database, deterministically
  (a second ``--only rtl`` run gave the same points), while ``equiv``
  proved the final netlist equal to the synthesized one on every point and
  gate-level simulation passed every bench run from four start states. The
  first routed run passed ``rtl`` with the same RTL of the units involved.
  The cause lies in the check and the S6 change (087fcff), not in the
  layout. The check pairs registers that synthesis renamed, merged or
  recoded (the header coder's ``head``, an alias of ``queue[0]``, the
  search's ``effective`` array, the precinct engine's recoded
  ``fetch_state``, and ``axi_awlen[2:0]``, constant in ``cinema`` and merged
  into one flip-flop) only when its random runs move them. Since S6 the
  ingest ports open only after a ring ``COMMIT``, which random stimulus
  never sends, so the datapath never moves. Runs with ``--only rtl`` (2 to
  3 minutes each) showed it: the synthesized netlist alone and the
  stitched database give the same points; the first run's final netlist
  passes against the RTL before S6 (b221072) and fails against the RTL
  after it; with the commit gate bypassed in scratch copies of the RTL and
  the synthesized netlist, the check passes 6 of 6 items. A comparison of
  the present synthesized netlist with the first run's, cut at flip-flops,
  clock gates and memories, proved 14,965 of 14,985 points equal; the 20
  others are the S6 logic. The item stands in signoff/pending as the tool's,
  with ``equiv`` and the gate-level bench runs standing in.


Antenna nets left by the ECO rounds
-----------------------------------

The four nets over the antenna ratio after the ECO round of 1affec4 carry
no diode of their own (the round's ``GRT-0243`` was about other nets).
Stage ``antenna_mend`` (4b0f953) runs after the ECO rounds: it takes the
diodes off any net still over the ratio, routes every net globally again,
places diodes with the routed cells locked and the tie cells padded, and
routes those nets again. On a copy of that round's database (4 threads):
the global router found the 4 nets and inserted 4 diodes, the detailed
route went from 10 violations to none, ``check_antennas`` found no net over
the ratio, and the placement check passed.


Archive: one write source
-------------------------

The crossing analysis above showed where ``archive`` differs: its PLT
writer's requests go to the AXI4 master in the street on their own path,
and the placer keeps the spill writer's output queue in the band, so the
west gap carries the spill beat up to the queue and the queue's output down
again. Commit d5e6b5d changes the ``archive`` RTL only: PLT bursts enter
the spill writer as a fifth source at its input beat register, and the
AXI4 master has one write source (doc/spec.rst, section AXI4 write path).
``cinema``'s netlist is byte-identical before and after (the flow's
synthesis run on both trees). Review findings W1 to W5 of the new path and
their fixes are in doc/design_review.rst (33fc71a, adc37bd, 1a15f09).

Traced through the channel buffers as before (flow of 1affec4, ``archive``
RTL of d5e6b5d), the west gap now carries the spill beat down to the queue
in the street (64 nets, as in ``cinema``) and no PLT request; the gaps take
139 and 128 channel buffers.

.. list-table::
   :header-rows: 1

   * - ``archive`` run
     - overflow
     - where
   * - trial route after hold repair, RTL 087fcff, flow 2b12258
     - 1,417
     - west gap's lower half and over the memories beside it
   * - trial route after hold repair, RTL d5e6b5d, flow 1affec4
       (``make congestion STAGE=shift_hold CONGESTION_ITERATIONS=100``)
     - 35 (met1 3, met3 30, met4 2)
     - five grid cells, one each
   * - the flow's global-route stage, RTL d5e6b5d
     - 31 (met3 29, met4 2), ``GRT-0116`` ends the stage
     - two grid cells in the report: the channel under the state memory
       (x = 1,884 um, y = 531 um) and the street's bottom row at the AXI4
       pins (x = 1,421 um)
   * - the same with a soft blockage over the channel under the state
       memory (x = 1,578 to 2,078 um, y = 500 to 538 um)
     - 92
     - not kept: the cells it pushed out lengthened the wires around it
   * - the flow's global-route stage, RTL 33fc71a (review fixes W1 and W4:
       four more clock gates, a few gates), flow 2152670, 4 threads
     - none at the first global route
     - the stage then stopped in its antenna repair: 1,069 nets over the
       ratio, 361 jumpers and 2,826 diodes, then 41 jumpers and 898
       diodes, and in the third round ``GRT-0232`` (routing congestion too
       high) after 65 minutes of incremental rerouting
   * - the same stage with the antenna repair limited to jumpers
       (``repair_antennas ... -jumper_only``, a trial copy of the script)
     - none
     - 361 jumpers, 523 nets left over the ratio for the antenna stage after
       detailed routing; setup -0.51 ns (TNS -0.79 ns) and hold +0.05 ns
       after the stage's repair; 13 minutes

Utilization at the hold repair is 57.4% (``cinema`` 53.7%). The PLT merge
removed nearly all of the overflow. On the d5e6b5d netlist the last 31 were
on met3 in layer assignment, where the two-dimensional route is short by
one track in two grid cells; on the 33fc71a netlist, whose placement
differs only through the review fixes, the flow's global route found none.
The floorplan is frozen from there (doc/spec.rst, section Macro placement),
with a small margin, which the detailed route of ``archive`` will test.

The global-route stage itself does not pass for ``archive``: its antenna
repair adds about 3,700 diodes, as it did for ``cinema`` (3,705), and the
incremental reroutes after them end in ``GRT-0232``. The same diodes cause
most of ``cinema``'s slew failures at sign-off. With jumpers only at global
route the stage passes, and the nets left over the ratio go to the antenna
stage after detailed routing, which places diodes on the routed wires. That
change applies to both revisions and needs a new route of ``cinema``. It is
in the flow since the commit after these trials, and has not yet been run
through detailed routing in the flow; the closure layout above predates it.

The same trial copy of the stage on ``cinema``'s database (flow 64c6ed7,
``shift_hold.odb``, 4 threads, 10 minutes) against the flow's own stage:

.. list-table::
   :header-rows: 1

   * - ``cinema`` global-route stage
     - flow (five antenna rounds, diodes and jumpers)
     - jumpers only (trial)
   * - overflow
     - none
     - none
   * - antenna repair
     - 3,705 diodes
     - 336 jumpers, no diode; 445 nets left over the ratio for the antenna
       stage
   * - setup after the stage's repair, ss
     - -0.42 ns on the stage's incremental routes, +0.004 ns on a fresh
       global route
     - +0.02 ns (TNS 0) on the stage's routes
   * - hold after the repair
     - +0.06 ns
     - +0.05 ns

A detailed route of ``archive``'s jumper-only database was started as a
routability trial (5 threads): 60,224 violations after the first
iteration, against 55,054 for ``cinema``'s route of flow 64c6ed7.
