Runs
====

Every run is of the ``cinema`` revision at the slow corner (ss, 1.60 V,
100 C), with the SRAMs on their typical view derated by 10%, so all timing
figures here are estimates. Timing at placement uses ideal clocks and
placement parasitics, with 0.36 ns of setup uncertainty and 5% OCV. Overflow
is the final global placement overflow, or the trial global route where one
was run. The DRC column is the detailed router's own count.
The placement of the first full run is in ``first-placement.png`` (cells of
the rate allocator blue, DRAM interface orange, packet builder green, ring
configuration purple, unnamed logic grey, memories dark, pins red).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - `hull-points`_
     - 1712233 and after
     - synthesis at ``HULL_POINTS`` 12, 16, 20
     - 
     - 
     - 
     - 
     - 
     - 419,876 / 447,053 / 473,664
   * - `placement-repair`_
     - 1712233
     - global placement, stopped in its first timing-driven repair
     - 
     - 
     - 
     - 0.63 when stopped
     - 
     - 
   * - `first-placement`_
     - 8503253
     - detailed placement and a trial global route
     - +0.729
     - 0.00
     - +0.244
     - 87,818 (10 iterations), 118,079 (50)
     - not routed
     - 568,686
   * - `first-placement`_, fence attempt
     - 8503253
     - global placement, stopped by RSZ-2008
     - 
     - 
     - 
     - 
     - 
     - 
   * - `ci-flow`_
     - 8503253 (timing), 0420f83 (clean run)
     - global placement and stitching, CI checks pass
     - +0.786 (global placement)
     - 0.00
     - +0.271
     - 0.0995 (placement)
     - 
     - 561,306

   * - `two-row-floorplan`_ (fp2 to fpG)
     - 33e7b2a
     - global placement and trial routes, fpC to global route
     - +0.76 to +2.20 (global placement)
     - 
     - 
     - 2,484 (fpC, trial) to 41,684 (fpA); fpC 14,637 routed
     - 
     - 
   * - `clock-tree`_ trials
     - 33e7b2a
     - clock tree on the fp2 and fpC placements
     - 
     - 
     - 
     - 
     - 
     - 
   * - `final-run`_
     - 704e30f
     - GDS and a full ``signoff run``
     - -1.274 (ss, sign-off)
     - -13.64
     - -1.636 (ss), -0.613 (ff)
     - 1,468 (global route, 50 iterations)
     - 1,831 (router), 1,371 (DRC deck)
     - 610,711 (sign-off cell area)
   * - `south-row`_ (fpS, fpT, fpU, fpV, fpW)
     - 704e30f, 087fcff (fpW)
     - global route of other south rows
     - 
     - 
     - 
     - 6,175 (swap), 47,379 (open); trial 428 (present) against 79 (state memory at 120 um)
     - 
     - 
   * - `closure`_ (flow 0c13fd4 to cf37f64)
     - 087fcff
     - global route (overflow stops the default run), detailed route with trial settings
     - -1.78 (ss, global route)
     - -278.6
     - -0.12 (ss, global route)
     - 701 to 818
     - 3 after 62 iterations, 610 antenna nets (antenna round not ended)
     - 623,399 (after hold repair, taps included)

   * - `closure`_ (flow 0b5fd43 to 2570757)
     - 087fcff
     - global route with repair and antenna repair (2570757); detailed route at its 32nd iteration when stopped
     - -1.45 before repair, +0.07 after (ss, global route)
     - 0.00 after repair
     - +0.05 (ss, global route)
     - 57 (0b5fd43), 31 (2eda8b1), 0 (2570757); ``archive`` 2,041
     - 4 after 31 iterations (router)
     - 639,801 (with 3,707 diodes, taps included), 53.6%
   * - `closure`_ (flow 64c6ed7)
     - 087fcff
     - detailed route without violations (33rd iteration, 2 h 15 min at 14 threads); 110 antenna nets left for the antenna stage
     - -1.36 before repair, -0.42 after on the stage's incremental routes, +0.004 on a fresh global route (ss)
     - -29.89 on the stage's routes, 0.00 fresh
     - +0.06 (ss, global route)
     - 0
     - 0 after the 33rd iteration (router)
     - 640,876 (taps included), 53.7%
   * - `closure`_ (flow 64c6ed7), antenna stage and ECO
     - 087fcff
     - antenna stage through (46dfe99, 110 -> 11 antenna nets, 3 met1 shorts); ECO round of ``func`` (08d56b5) routed the shorts clean, put 72 diodes on the last 11 antenna nets and routed them clean (2 antenna nets left), then stopped at its placement check (``DPL-0033``, padding of one tie cell)
     - -0.517 on extracted wires before the ECO (87 endpoints), +0.103 estimated after its repair
     - -15.05 before the ECO
     - +0.035 (extracted)
     - 0
     - 3 after the antenna stage, 0 after the ECO's first route
     - 
   * - `archive-trial`_ (flow d2f2b73, met2 and met3 not derated)
     - 087fcff
     - detailed route with ``GRT_ALLOW_CONGESTION=1 GRT_REPAIR=0 GRT_ANTENNA_ITERATIONS=0`` (trial settings), 8 threads, stopped with the session after the 17th iteration
     - -2.42 before repair (ss, global route)
     - -320.70
     - -0.74
     - 98
     - 738 after the 16th iteration, 1,734 after the 17th (``cinema`` 47 after its 18th)
     - 
   * - `closure-signoff`_ (flow 64c6ed7, ECO stages of 1affec4)
     - 087fcff
     - ECO round, fill, GDS, first ``signoff run`` of the closure layout (10 threads)
     - -0.398 (sign-off, ss)
     - -6.21
     - +0.035
     - 0
     - 0 (routing, DRC and LVS pass)
     - 621,738
   * - `archive-merge`_ (flow 2152670)
     - 33fc71a (``archive``, PLT bursts through the spill writer)
     - the flow's global route with repair, 4 threads
     - 
     - 
     - 
     - 0 (31 at d5e6b5d, 35 on a trial route; 1,417 before the merge)
     - 
     - 
   * - `scan-enable-fix`_ (flow 8109e88, ``cinema``)
     - 087fcff
     - tree with test enables from ``scan_en``, global route with jumpers only, detailed route (33 iterations, 1 h 45 min, 14 threads), antenna stage; ECO round stopped in its detailed route (9,233 violations after five iterations)
     - -0.355 (ECO extraction, ss; -0.04 at global route)
     - -0.04 at global route
     - +0.033
     - 0
     - 0 after the route and the antenna stage
     - 631,572 at global route
   * - `scan-enable-fix`_ (flow 8109e88, ``archive``)
     - 33fc71a
     - global route with repair, jumpers only, 2 threads
     - +0.09
     - 0
     - +0.05
     - 0
     - 
     - 686,377
   * - `grt-slew-margin`_ (flow 41e4b78, ``archive``)
     - 33fc71a
     - global route; stopped in the slew and load repair's reroutes (``GRT-0232``), 1 thread
     - -2.07 before repair
     - -532.99 before repair
     - -0.17 before repair
     - 0 at the first global route
     - 
     - 
   * - `grt-slew-margin`_ (flow 41e4b78, ``cinema``)
     - 087fcff
     - global route with slew and load repaired 30% inside their limits
     - -0.09
     - -0.09
     - +0.05
     - 0
     - 
     - 650,091

   * - `grt-repair-both`_ (flows aca09d9 to 6eddf25, ``archive``)
     - 33fc71a
     - global route: margin 30 and 0 stop inside ``repair_design`` (``GRT-0232``); margin 15 passes the repair (setup +0.118, hold +0.05) but its closing reroute leaves overflow that a second global route does not clear (``GRT-0230``); soft blockage under the state memory and routability-driven placement both overflow at the first route (22 and 167)
     - -2.07 before repair
     - -532.99 before repair
     - -0.17 before repair
     - see stage column
     - 
     - 
   * - `cinema-gds-087fa80`_ (flow 087fa80, final stage of d41c04d, ``cinema``)
     - 087fcff
     - detailed route on the 41e4b78 global route (0 after 32 iterations, 2 h 12 min, 10 threads), antenna stage, ECO rounds, antenna_mend, final, GDS, ``signoff run``
     - +0.089 (ECO extraction, ss); +0.084 at sign-off
     - 0
     - +0.048 (ECO extraction)
     - 0
     - 0 (sign-off: 0 violations, opens or shorts)
     - 635,130 (sign-off)
   * - `routes-3ac07b9`_ (``archive``, channel screen at 50%)
     - 33fc71a (``archive``)
     - global route (repair at a 15% margin), detailed route (0 after 28 iterations, 2 h 28 min, 6 threads), antenna stage, ``eco_func`` up to its route
     - +0.04 (global route); -0.680 before ``eco_func`` (extraction, ss)
     - 
     - +0.08 (global route)
     - 0
     - 0 (detailed route)
     - 2,519,016 (design area at global route)
   * - `routes-3ac07b9`_ (``cinema``)
     - 087fcff
     - global route as at 41e4b78; detailed route with 6 violations left at its 39th iteration when stopped
     - -0.09 (global route)
     - 
     - +0.05 (global route)
     - 0
     - 6 (iteration 39, unfinished)
     - 
   * - `routes-2adc151`_ (``archive``, channel screen at 50%)
     - 33fc71a (``archive``)
     - ``eco_func`` and ``eco_late`` on the route of 3ac07b9 (``eco_late`` wrote its database and stopped in its closing measurement, see the record); superseded by the street screen
     - -0.64 after ``eco_late`` (extraction, ss)
     - -3.78
     - +0.05
     - 0
     - 0 (``eco_late`` route)
     - 
   * - `routes-2adc151`_ (``archive``, street screen at 35% as well, 0e07cba)
     - 33fc71a (``archive``)
     - global route (the trial's stages, same keys); detailed route started and stopped
     - -0.44 after the stage's repair (-1.34 before)
     - -4.54
     - +0.05
     - 0
     - 
     - 2,511,793 (design area at global route)
   * - `routes-2adc151`_ (``cinema``)
     - 087fcff
     - detailed route bounded at 36 passes, rerun from the global route; 444 violations after the 13th pass, stopped; then ``route_first`` (efee026, 7 passes, 2,131 violations left, database written)
     - -0.09 (global route)
     - 
     - +0.05 (global route)
     - 0
     - 444 (13th pass, unfinished)
     - 
   * - `routes-442764f`_ (``cinema``)
     - 087fcff
     - ``route`` (efee026) from ``route_first.odb``: 119 violations after 23 more passes, stopped in the 24th (over 80 minutes on one core)
     - -0.09 (global route)
     - 
     - +0.05 (global route)
     - 0
     - 119 (pass 7 + 23, unfinished)
     - 
   * - `routes-442764f`_ (``archive``, street screen)
     - 33fc71a (``archive``)
     - ``route_first`` (2,427 violations after 7 passes, written); ``route`` (49158d1) after three attempts: 187 after 16 passes, stopped
     - -0.44 (global route)
     - -4.54
     - +0.05 (global route)
     - 0
     - 187 (pass 7 + 16, unfinished)
     - 
   * - `routes-442764f`_ (``cinema``, trials)
     - 087fcff
     - a 45% screen over the header coder's spot (global route failed: 139 overflow in the west gap); global-route layer adjustment trials on ``shift_hold.odb``; the global-route stage with a region adjustment over the spot (failed after its repair: 35 overflow at the south street's east end)
     - -1.38 to -2.57 (global route, before repair)
     - 
     - 
     - 0 to 750 (35 in the stage)
     - 
     - 
   * - `routes-f86d82e`_ (``cinema``, cone padding)
     - 087fcff
     - power grid to ``route_first`` with a site of padding a side on the header coder's bit-string cone (f86d82e): 4,530 violations after 7 passes (3,552 in the spot), stopped; padding taken out (ec3b58d)
     - -0.46 (global route)
     - -3.37
     - +0.04 (global route)
     - 0
     - 4,530 (pass 7)
     - 
   * - `routes-f86d82e`_ (``cinema``, trials)
     - 087fcff
     - legalization with 2 and 3 sites of cone padding; 2 sites to global route (548 overflow); a placement region for the cone (``GPL-0304``); region adjustments of 0.3 on met1 and met3 (setup -6.14 ns) and on met3 alone (-1.45 ns) over the padded placement
     - -0.46 to -6.14 (global route)
     - 
     - 
     - 0 to 548
     - 
     - 
   * - `routes-f86d82e`_ (``cinema``, met3 region, bf6f10a)
     - 087fcff
     - global route with 30% fewer met3 tracks over the spot, ``route_first`` (1,114 violations after 7 passes, 394 in the spot, 50 min at 8 threads), ``route`` chunk 1 (3 after 14 passes) and chunk 2 (918bb16, the three nets' wires removed first: 0 after 6 passes); then the antenna stage (485 nets with new diodes, 0 violations after 30 passes, 32 nets left over the antenna ratio); ``eco_func`` ended with the session
     - -0.48 (global route)
     - -36.53
     - +0.04 (global route)
     - 0
     - 0 (pass 7 + 14 + 6)
     - 
   * - `routes-f86d82e`_ (``archive``, street screen)
     - 33fc71a (``archive``)
     - global route again (bit for bit that of 0e07cba), ``route_first`` of 0e07cba kept (2,427), ``route`` chunk 1 (after two DRT-1231 attempts): 228 violations after 14 passes; chunk 2 (no removal yet) 206 after 9, stopped
     - -0.44 (global route)
     - -4.54
     - +0.05 (global route)
     - 0
     - 206 (pass 7 + 14 + 9)
     - 
   * - `routes-f86d82e`_ (``archive``, met3 region, 5d80cc5)
     - 33fc71a (``archive``)
     - global route with 30% fewer met3 tracks over its bit string (no overflow, 4,169,497 um), then ``route_first``: 5,708 violations after its fifth pass (6,905 without the adjustment); it ended after the session's record (see `gds-04852be`_)
     - -0.82 (global route)
     - -0.90
     - +0.07 (global route)
     - 0
     - 5,708 (pass 5, unfinished)
     - 
   * - `gds-04852be`_ (``cinema``)
     - 087fcff
     - the bf6f10a layout's ECO rounds (363014c flow: setup -1.190 to +0.150 ns, 180 then 61 pins over the slew or load limit), ``eco_shift`` (hold -0.648 to +0.050 ns in ``shift``), ``antenna_mend`` with its own diodes (04852be; ``repair_antennas`` crashed), GDS; ``signoff run``: FAIL (slack: hold -0.019 ns in ``shift`` at tt; antenna: an outdated pending row), electrical and rtl open, DRC, LVS and routing clean; own clock report: insertion 4.275 ns at ss
     - +0.140 (sign-off, ss)
     - 0
     - -0.019 (sign-off, ``shift``, tt)
     - 0
     - 0
     - 637,897
   * - `gds-04852be`_ (``archive``)
     - 33fc71a (``archive``)
     - ``route_first`` (1,542 violations after 7 passes), three ``route`` chunks (71, 89 and 115 left, most in a pin-dense window of the precinct engine), antenna stage (563 nets with new diodes, 7,963 to 0 violations in 17 passes, 40 nets over the antenna ratio left)
     - -0.82 (global route)
     - -0.90
     - +0.07 (global route)
     - 0
     - 0 (antenna stage)
     - 
   * - `gds-04852be`_ (``cinema``, root repeaters, 30ee12b)
     - 087fcff
     - the same ``antenna.odb`` through the ECO rounds of 30ee12b (clock root repeaters: feeder slew 1.87 to 0.10 to 0.14 ns), ``antenna_mend``, GDS; ``signoff run``: FAIL (grid and ir: the repeaters' supply pins on no net), electrical (12 pins) and rtl open, slack, antenna, DRC, LVS and routing pass; own clock report at ss: insertion 4.053 ns, skew 0.774 ns, port registers 0.300 ns
     - +0.080 (sign-off, ss)
     - 0
     - +0.051 (sign-off, ff)
     - 0
     - 0
     - 637,544
   * - `gds-04852be`_ (``cinema``, ECO fix, 084db57)
     - 087fcff
     - the same ``antenna.odb`` through the ECO rounds of 084db57 (root repeaters with their supplies joined, no buffer under ``buf_4`` in the repairs), ``antenna_mend`` (no net left), GDS; ``signoff run``: OPEN, 27 passed, electrical (10 pins at ss, 0.80 to 0.83 ns) and rtl open
     - +0.082 (sign-off, ss)
     - 0
     - +0.051 (sign-off, ff)
     - 0
     - 0
     - 637,555
   * - `root-trunk-2dc55b3`_ (``cinema``)
     - 087fcff
     - the placement of bf6f10a through the tree of 2dc55b3 (four trunk and two stub repeaters on the root, 543 trim cells) and the global-route stage: every trunk net's guides in the south street; ``route_first`` running at the time of the record
     - -0.19 (global route)
     - 
     - +0.05 (global route)
     - 0
     - 
     - 

   * - `readback-ring`_ (``cinema``, feeder load trial)
     - 087fcff
     - the placement of 6c3f84b through the tree with a feeder load limit of 0.30 pF (16 feeders, worst section input 0.510 ns at placement against 0.598) and the global-route stage
     - +0.08 (global route)
     - 0
     - +0.05 (global route)
     - 0
     -
     -
   * - `readback-ring`_ (``cinema``)
     - 7db05d9
     - global route, stopped on overflow (south street under the readback memory)
     -
     -
     -
     - 56
     -
     - 434,228 (synthesis)
   * - `readback-ring`_ (``archive``)
     - 7db05d9
     - global route, stopped on overflow at the same place
     -
     -
     -
     - 96
     -
     - 467,953 (synthesis)
   * - `readback-ring`_ (``archive``, street screen, a59dfcf)
     - 7db05d9
     - global-route stage passed; ``route_first`` running at the time of the record
     - +0.07 (global route, -1.05 before repair)
     - 0
     - +0.06 (global route)
     - 0
     -
     -
   * - `readback-ring`_ (``cinema``, street screen, a59dfcf)
     - 7db05d9
     - global route, stopped on overflow over the staging memory (the readback's logic pushed into the street under it)
     -
     -
     -
     - 1,975
     -
     -
   * - `readback-ring`_ (``cinema``, both street screens)
     - 7db05d9
     - global-route stage passed, then the route (1 violation left after three chunks, 0 after the antenna stage), ECO rounds of b541a4d (-0.250, -0.316, -0.349 ns on their extractions), ``antenna_mend`` of 5eba1c8, GDS; ``signoff run``: FAIL (slack, antenna: 1 net), electrical and rtl open, 24 passed; own: insertion 4.080 ns, skew 0.522 ns, port registers 0.275 ns at ss, utilization 56.8%
     - -0.349 (sign-off, ss)
     - -0.39
     - +0.060 (sign-off, ff)
     - 0
     - 0
     - 656,825 (sign-off)
   * - `readback-ring`_ (``cinema``, ``eco_size``, 844d56c)
     - 7db05d9
     - the same antenna-stage database through the sizing round (-0.250 to -0.166 ns on its extraction, its own view +0.054 ns), ``eco_func`` (+0.130 ns), ``eco_late`` (-0.420 ns), ``antenna_mend`` (5 diodes on 1 net, none left), GDS; ``signoff run --only slack,antenna,electrical``: antenna passes, slack fails, electrical open (41 pins at ss, 2 at tt)
     - -0.420 (sign-off, ss)
     - -0.53
     - +0.060 (sign-off, ff)
     - 0
     -
     -
   * - `readback-ring`_ (``archive``, street screen, a59dfcf)
     - 7db05d9
     - the route from that global route: 169 violations left after three chunks, 7 in the antenna stage; ``eco_size`` of 844d56c: -0.102 ns on the antenna stage's extraction, +0.031 ns on its own after its route (its view +0.091 ns); ``eco_func`` running at the time of the record
     - +0.031 (extraction, ss)
     -
     - +0.018
     - 0
     -
     -
   * - `precinct-contexts`_ (``cinema``)
     - f10619f
     - global route (no overflow) and ``route_first`` (2,076 violations after 7 passes, 1,437 on 7db05d9); ``route`` chunks running at the time of the record
     - +0.08 (global route)
     -
     - +0.05
     - 0
     - 2,076 after ``route_first``
     - 448,151 (synthesis)
   * - `precinct-contexts`_ (``archive``, first)
     - f10619f
     - global route, stopped by overflow (GRT-0116)
     - -1.25 (before repair)
     -
     - -0.80
     - 266
     - not routed
     - 485,507 (synthesis)
   * - `precinct-contexts`_ (``archive``, screen above the state memory, met3 15%, 79dc14c)
     - f10619f
     - global route; runs with 30% (117 over) and without the adjustment (166) stopped by overflow; ``route_first`` running at the time of the record
     - -5.61 (one net routed round a memory; +0.109 in the repair's view)
     - -132.54
     - 0.00
     - 0
     -
     -
   * - `precinct-contexts`_ (``cinema``, ECO timing view, scratch)
     - 7db05d9
     - ``eco_late`` of the second 7db05d9 layout again, from its ``eco_func`` database: with a placement estimate for changed nets -0.409 ns after its route, with that estimate calibrated to extraction -0.403 ns (both +0.130 ns in the repair's view)
     - -0.403 (extraction, ss)
     -
     - +0.060
     - 0
     - 0
     -
   * - `precinct-contexts`_ (``cinema``, ECO loop, scratch)
     - 7db05d9 (flow 452df95's ``eco.tcl``)
     - the same round with the calibrated estimate, estimated and repaired again after each legalization: -0.215 ns after the first legalization, +0.130 ns after the second repair
     - +0.032 (extraction, ss)
     -
     - +0.060
     - 0
     - 0
     -
   * - `precinct-contexts`_ (``archive``, flow 452df95)
     - f10619f
     - the same global route again, ``route_first`` 6,202 violations after 7 passes, ``route`` chunk 1 stopped at 4,105 (not converging, 3,700 of them under the west end of the north row)
     - -5.61 (global route)
     - -132.54
     - 0.00
     - 0
     - 4,105, stopped
     -
   * - `precinct-contexts`_ (``archive``, trial e85, screen 85 under the west half of the north row)
     - f10619f
     - global route, stopped by overflow (GRT-0116)
     - +2.04 (placement)
     -
     -
     - 281
     - not routed
     -
   * - `precinct-contexts`_ (``archive``, trial f, two screens 85 under the west end of the north row)
     - f10619f
     - global route with no overflow, then its repair stopped (GRT-0232)
     - -1.92 (before repair)
     -
     - -0.54
     - 0
     - not routed
     -
   * - `precinct-contexts`_ (``cinema``, flow 452df95, sign-off at a3463c7)
     - f10619f
     - GDS; ``signoff run`` FAIL (27 passed; ``electrical``: ``axi_araddr[26]`` 3.278 ns of slew at ss; ``rtl``); own checks miss insertion 4.341 ns, skew 0.629 ns, port spread 0.350 ns and utilization 58.3%
     - +0.125 (sign-off, ss)
     - 0.00
     - +0.053 (sign-off, ff)
     - 0
     - 0
     - 675,583 (sign-off)
.. _hull-points: hull-points.rst
.. _placement-repair: placement-repair.rst
.. _first-placement: first-placement.rst
.. _ci-flow: ci-flow.rst
.. _two-row-floorplan: two-row-floorplan.rst
.. _clock-tree: clock-tree.rst
.. _final-run: final-run.rst
.. _south-row: south-row.rst
.. _closure: closure.rst
.. _archive-trial: closure.rst
.. _closure-signoff: closure.rst
.. _archive-merge: closure.rst
.. _scan-enable-fix: closure.rst
.. _grt-slew-margin: closure.rst
.. _grt-repair-both: closure.rst
.. _cinema-gds-087fa80: closure.rst
.. _routes-3ac07b9: closure.rst
.. _routes-2adc151: closure.rst
.. _routes-442764f: closure.rst
.. _routes-f86d82e: closure.rst
.. _gds-04852be: closure.rst
.. _root-trunk-2dc55b3: closure.rst
.. _readback-ring: readback-ring.rst
.. _precinct-contexts: precinct-contexts.rst

The function runs (bench, mutants, coverage) are recorded in `bench`_.

.. _bench: bench.rst
