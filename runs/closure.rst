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
