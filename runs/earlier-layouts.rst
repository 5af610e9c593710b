Figures of earlier layouts
==========================

The README and the integration notes give the figures of the latest layout
of each revision alone. The figures of earlier RTL and layouts that they
gave up to commit e19a6b2 are kept here, as they stood then, with the runs
that gave them.

Status as the README told it
----------------------------

The design is **not signed off**. Commit f10619f changed the RTL of both
revisions (doc/spec.rst, section RTL freeze): four precinct contexts instead
of three, so the reads of one-code-block precincts in RPCL stay ahead of a
read latency of 16 to 24 cycles, and an 8-packet queue in ``header_output``
instead of 4, so a packet of one code-block no longer waits for an entry
(``archive``'s PLT length queue grows from 8 to 12 entries to match). Frames
of one-code-block precincts now pack at 2.0002 to 2.0040 cycles per
code-block-layer, against 2.0250 to 2.1089 before
(runs/precinct-contexts.rst).

``cinema`` has been laid out on f10619f in the frozen outline with the same
pins and macros, and reached GDS. The ECO rounds now time every net that a
repair changes from a placement estimate calibrated to the slow extraction,
and legalize and time the changed cells again before routing them, so setup
no longer falls after each round (452df95; -0.315 ns after the antenna
stage, +0.125 ns after the functional round). Its ``signoff run`` (``make
signoff-run``, commit a3463c7, figures in runs/signoff.csv) ended
``SIGNOFF FAIL`` with 27 checks passed, among them ``slack`` (setup +0.125
ns at ss, hold +0.053 ns at ff), ``antenna``, ``drc``, ``lvs``, ``routing``,
``grid``, ``ir``, ``clocks``, ``equiv`` and ``gatesim``. Two checks failed:

- ``electrical``: 31 pins over the slew limit at ss, and the output port
  ``axi_araddr[26]`` over it at every corner (3.278 ns at ss, 1.609 ns at
  ff), whose long net the functional ECO round reported and did not buffer.
  The ff item is listed in signoff/pending as a miss, not a fault of the
  check;
- ``rtl``: its ``registers`` (298) and ``outputs`` (2) items stay on the
  ``tool:`` rows, and its ``resets`` item now reports
  ``u_precinct_engine.fetch_state[1]``, a state register that synthesis
  recoded. That is our synthesis setting, listed as a miss.

Our own checks (``make signoff-own``) passed the scan shift simulation, the
four-state check and the chain lengths, and missed clock insertion (4.341
ns at ss against 3.5), skew (0.629 ns against 0.6), the port registers'
spread (0.350 ns against 0.25) and utilization (58.3% against 55%), each
listed in signoff/pending.

``archive`` has no layout of f10619f. Its route from the committed global
route was stopped at 4,105 violations, 3,700 of them under the west end of
the north row, where the repairs had taken the cells to 80 to 100% of the
area. Two placement screens over that strip were tried: one moved the
overflow to the south street, the other routed globally with no overflow
but its repair stopped with ``GRT-0232`` (runs/precinct-contexts.rst,
section Routes of f10619f). The ``archive`` figures below are of earlier
RTL.

signoff/pending also keeps ``clock_route_layers``: the global router does
not hold clock nets to met3 and met4 (finding K9). Review finding W5
(``rst_n`` inside a PLT burst) is covered by two pulses of the
``reset_clk`` run (48b3f9d).

Status as the integration notes told it
---------------------------------------

The block is not signed off, and no signed-off run exists yet. The latest
routed ``cinema`` layout is the global route of bf6f10a with the ECO rounds
of 084db57, taken to GDS. Its ``signoff run`` ends ``SIGNOFF OPEN`` with 27
checks passed, and electrical and rtl open (signoff/pending, and the README,
section Targets and results). Our own clock report on it misses the
insertion, skew and port register limits at ss (see Clocks). That layout
holds the RTL before 7db05d9, which changed the readback of both revisions
and leaves the pins, the outline and the macros as they are. The first
``cinema`` layout on 7db05d9, with the clock root trunk of 2dc55b3, reached
GDS; its ``signoff run`` ends ``SIGNOFF FAIL`` (setup -0.349 ns at ss, one
net over the antenna ratio), and our own clock report on it measures
4.080 ns of insertion at ss and 1.500 ns at ff, 0.522 ns of skew and a
port-register spread of 0.275 ns (README, section Targets and results).
f10619f changed the RTL of both revisions again (four precinct contexts, an
8-packet output queue, and in ``archive`` a 12-entry PLT length queue), with
the same pins, outline and macros. The ``cinema`` layout of f10619f
reached GDS and its sign-off run failed only ``electrical`` (the output
port ``axi_araddr[26]`` at 3.278 ns of slew at ss) and ``rtl``; our clock
report on it gives 4.341 ns of insertion at ss, 0.629 ns of skew and a
port-register spread of 0.350 ns (README, section Targets and results).
``archive`` has no layout of f10619f. The figures below come from the
sign-off run of the 084db57 layout.

``archive`` was routed at 3ac07b9 (with a placement screen over the channel
under the state memory; detailed route without violations), but its clock
root net went round through the band on met1 and met2 (1.20 pF, 2.86 to
2.91 ns of slew at seven feeders), and after two ECO rounds setup was
-0.64 ns at ss, so that layout is superseded (runs/closure.rst, section
Routes of 2adc151 to 0e07cba). Since 0e07cba ``archive`` has a second
screen over the south street, which keeps the root net to 0.42 pF at the
global route; that layout has not been routed to the end (its detailed
route had 187 violations left when it was stopped, runs/closure.rst,
section Routes of 442764f to 49158d1). Since bf6f10a and 5d80cc5 both
revisions' global routes offer fewer met3 tracks over the packet header
coder's logic, and ``cinema``'s latest layout is built on that route.
``archive``'s detailed route and antenna stage on it ended without
violations, and its ECO rounds were stopped when the clock tree changed
(2dc55b3), so it has no GDS (Closure of cinema, section The bf6f10a layout
to GDS and sign-off). No ``archive`` layout is
signed off and no ``archive`` view exists yet. Clock nets of both revisions
run largely on met1 and met2 (doc/design_review.rst, finding K9): the clock
figures of the next layouts can differ from those given here. The floorplan (outline, pins and macro placement) is frozen for
both revisions from 33fc71a. Every layout figure here can change with the
signed-off run, and the views must be taken again from it.

Targets table
-------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - commit, run
   * - bench runs on the RTL, ``cinema``
     - all pass
     - 12 of 12 runs pass (16 of 16 items), with the PCRL and CPRL frames of ``orders``; ``make packing-rate`` passes (``orders``, ``rpcl_latency`` and ``single_packets``)
     - f10619f RTL, 3f354a3 bench, ``make ci`` on a fresh clone of 0e0cc54
   * - bench runs on the RTL, ``archive``
     - all pass
     - 12 of 12 runs pass (16 of 16 items), and ``rpcl_latency`` and ``single_packets`` under ``make packing-rate``; the fixed hold schedule before 8906a78 missed its coverage floor on d5e6b5d (2 of 5 held PLT bursts)
     - f10619f RTL, 3f354a3 bench, ``make ci`` on a fresh clone of 0e0cc54
   * - reset order (review finding S6)
     - ports closed until a committed set arrives
     - ``s6_reset_order`` and ``s6_half_written`` pass in both revisions, and fail on the RTL before 087fcff
     - 087fcff, bench ``+test=s6_resets`` in ``make ci``; the two runs by hand
   * - packing rate (``cycles_per_cbl``)
     - at most 2.025
     - ``workload`` (RPCL) 2.0099 (28,943 cycles, 14,400 code-block-layers; 2.0143 on 7db05d9); ``orders`` PCRL and CPRL frames with 16- and 48-code-block precincts 2.0029, at ``HULL_POINTS`` 20 2.0100 and 2.0098; ``rpcl_latency`` (one-code-block precincts in RPCL behind 16 to 24 cycles of read latency) 2.0002 to 2.0009 in both revisions at ``HULL_POINTS`` 12 and 20 (2.0874 to 2.1089 on bde82f2); ``single_packets`` (one code-block per packet, three orders) 1.9999 at 12 and 2.0023 to 2.0040 at 20 (2.0250 to 2.0297 on bde82f2)
     - f10619f with the bench of 3f354a3, ``+test=workload`` and ``+test=orders`` in ``make ci``, and ``make packing-rate`` in ``make ci`` (runs/precinct-contexts.rst)
   * - packing rate under write holds (``awready`` and ``wready`` low 500 cycles in every 5,000)
     - figure, review finding T4
     - not run on f10619f; 2.0143 on 7db05d9 in both revisions (2.0188 and 2.0187 before the ring); frame 0 ingest 38,950 cycles in ``cinema`` and 39,160 in ``archive`` (since the PLT merge, d5e6b5d), against 35,941 without holds
     - 7db05d9 with the bench of d612cbd, ``+test=write_stalls`` by hand on the Verilator build of ``HULL_POINTS=12 tests/packing_rate/run.sh`` (``archive``: the same build with the archive design file's sources and ``FOYER_T2_ARCHIVE``; not in CI: the design lists hold at most 12 runs); 4c8d566 and d5e6b5d
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 27 of 30, 19 of 20
     - f10619f and 3f354a3, ``make ci`` on a fresh clone of 0e0cc54
   * - line and branch coverage
     - 90% each
     - 99.34% and 98.55% (``archive`` 99.7% and 99.5% at 704e30f)
     - f10619f and 3f354a3, ``make ci`` on a fresh clone of 0e0cc54; ``archive`` by ``signoff run -D revision=archive --only coverage``
   * - logic cells (plan 36,000, ``archive`` near 39,000)
     - estimates
     - 47,926 ``cinema`` (448,151 um2 of standard cells, 12,690 flip-flops), 51,426 ``archive`` (485,507 um2, 13,834 flip-flops), ``HULL_POINTS`` 12; 46,281 and 49,322 on 7db05d9, 44,784 and 48,303 before the ring
     - f10619f, synthesis of the flow (runs/precinct-contexts.rst); 7db05d9; 087fcff
   * - starting utilization, plan's definition
     - 47% ``archive``, near 44% ``cinema``
     - 49.7% ``archive`` and 46.0% ``cinema`` in the outline, 2,177.64 x 1,449.76 um (die 3,234,224 um2), within the floorplan check's ranges (43 to 54% and 40 to 50%); 47.0% and 43.5% at 704e30f
     - f10619f, ``scripts/check_floorplan.py`` on the power grid stage's database (runs/precinct-contexts.rst); 704e30f
   * - utilization with the tree, after hold repair
     - at most 55% ``cinema`` (start plus 11 points, doc/spec.rst)
     - **missed**: 58.3% on the ``cinema`` layout of f10619f (695,865 um2 of standard cells by the floorplan check); 56.8% on the first ``cinema`` layout of 7db05d9 (677,107 um2 of standard cells by the floorplan check). Before the ring: **missed**: 55.1% on the final database of 084db57 (657,837 um2 of standard cells; 55.1% on that of 30ee12b, 55.2% on that of 04852be); 54.9% on the 087fa80 layout; ``archive`` 57.5% after the 8109e88 global-route stage, which had no slew and load margin (``cinema`` 52.9% there)
     - ``cinema`` layout of f10619f (flow of 452df95), ``make signoff-run`` and ``make signoff-own`` at a3463c7 (runs/precinct-contexts.rst); first ``cinema`` layout of 7db05d9 (flow of b541a4d with 5eba1c8), ``make signoff-run`` and ``make signoff-own`` (runs/readback-ring.rst); 084db57, 30ee12b and 04852be, ``make signoff-own`` (``scripts/check_floorplan.py`` on ``final.odb``); d41c04d; 8109e88 ``grt.odb``
   * - global route overflow
     - none before detailed routing
     - 0 for both revisions on f10619f; ``archive`` with the screen over the channel above the state memory and a 15% met3 adjustment (its first global route of f10619f: 266 edges over). 0 for both revisions on 7db05d9 with the two south street screens (56 and 96 without them, runs/readback-ring.rst). Before the ring: 0 for ``cinema`` (783 in the closure's first runs, 1,468 in the first run); 0 for ``archive`` with its channel screen, at the first route and after the repair (before the screen the closing reroute left 8 gcell edges over), and 0 with the street screen as well
     - f10619f, flow of 79dc14c, global-route stages (runs/precinct-contexts.rst); 7db05d9 RTL, flow of 10d87eb, global-route stages; 41e4b78 (``cinema``, again at 3ac07b9); 3ac07b9 ``archive`` global-route stage (runs/closure.rst, section Both revisions rebuilt from the committed flow, and archive's placement screen); the street screen's stage, the setting of 0e07cba (section Routes of 2adc151 to 0e07cba)
   * - setup and hold at global route, ``func``, ss
     - no negative slack
     - on f10619f: ``cinema`` setup -1.68 ns before repair and +0.08 ns after, hold +0.05 ns; ``archive`` -1.25 ns before repair and +0.11 ns in the repair's view, but -5.61 ns after the stage's closing reroute and jumpers, since one hold buffer's net (``net15125``, loads 214 um apart at the band's west end) was routed round the north-west memory (0.34 pF, 4.96 ns of slew), hold 0.00 ns. On 7db05d9: ``cinema`` setup -1.63 ns before repair, -0.05 ns after (TNS -0.05 ns), hold +0.05 ns; ``archive`` -1.05 and +0.07 ns, hold +0.06 ns. Before the ring: ``cinema`` setup -1.54 ns before repair, -0.48 ns after (TNS -36.53 ns; slew and load repaired 30% inside their limits), hold +0.04 ns with the met3 region adjustment over the header coder (bf6f10a; -1.38 and -0.09 ns, hold +0.05 ns without it); ``archive`` with the screens of 0e07cba setup -1.34 ns before repair and -0.44 ns after, hold +0.05 ns (channel screen alone: -1.43 and +0.04 ns, hold +0.08 ns, with the clock root detour)
     - flow of 79dc14c on f10619f and of 10d87eb on 7db05d9, global-route stages (runs/precinct-contexts.rst, runs/readback-ring.rst); bf6f10a global-route stage (runs/closure.rst, section Routes of f86d82e), 41e4b78 and 3ac07b9 before it; ``archive`` global-route stages of 3ac07b9 and of the 0e07cba setting (again at ec3b58d, bit for bit)
   * - scan chains flushed in shift mode (own check)
     - every chain returns its pattern after its length
     - 8 of 8 chains of 1,586 and 1,587 cells pass on the ``cinema`` layout of f10619f; 8 of 8 chains of 1,547 and 1,548 cells pass on the first ``cinema`` layout of 7db05d9; before the ring 8 of 8 chains of 1,514 and 1,515 cells; 3 of 8 fail on the superseded closure layout (finding K1)
     - first ``cinema`` layout of 7db05d9, ``make signoff-own`` (runs/readback-ring.rst); d41c04d, ``make signoff-own`` on the cinema layout of 087fa80 (final stage of d41c04d)
   * - clock insertion from ``clk`` at ss
     - at most 3.5 ns
     - **missed**: 4.341 ns at ss on the ``cinema`` layout of f10619f (passes at ff); 4.080 ns at ss on the first ``cinema`` layout of 7db05d9 (ff 1.500 ns). Before the ring: **missed**: 4.048 ns at ss with the ECO's clock root repeaters (084db57; ff 1.493 ns; 4.053 ns on the 30ee12b layout), 4.275 ns without them (04852be; the root net routed round through the band, finding K13); 3.407 ns on the 087fa80 layout; first run 7.133 ns
     - ``cinema`` layout of f10619f (flow of 452df95), ``make signoff-run`` and ``make signoff-own`` at a3463c7 (runs/precinct-contexts.rst); first ``cinema`` layout of 7db05d9 (flow of b541a4d with 5eba1c8), ``make signoff-run`` and ``make signoff-own`` (runs/readback-ring.rst); 084db57, 30ee12b and 04852be, ``flow/clock_report.tcl`` on sign-off's extraction (``make signoff-own``); d41c04d
   * - clock skew over registers and memory clock pins
     - at most 0.6 ns
     - **missed**: 0.629 ns at ss on the ``cinema`` layout of f10619f (passes at ff; sign-off's clock skew 0.599 ns); 0.522 ns at ss on the first ``cinema`` layout of 7db05d9 (ff 0.167 ns). Before the ring: **missed**: 0.760 ns at ss with the repeaters (084db57; ff 0.282 ns; 0.774 ns on the 30ee12b layout): the root's east cluster (three buffers over 690 um) now arrives earlier than the west (three over 1,440 um); 0.505 ns without them (04852be); 0.532 ns on the 087fa80 layout; first run 2.626 ns
     - ``cinema`` layout of f10619f (flow of 452df95), ``make signoff-run`` and ``make signoff-own`` at a3463c7 (runs/precinct-contexts.rst); first ``cinema`` layout of 7db05d9 (flow of b541a4d with 5eba1c8), ``make signoff-run`` and ``make signoff-own`` (runs/readback-ring.rst); as above
   * - port registers against the mean arrival
     - within 0.25 ns at every corner
     - **missed**: 0.350 ns at ss on the ``cinema`` layout of f10619f (passes at ff; sign-off's port skew 0.377 ns against 0.5); 0.275 ns at ss on the first ``cinema`` layout of 7db05d9 (ff 0.089 ns; sign-off's port skew 0.261 ns against 0.5). Before the ring: **missed**: 0.290 ns at ss with the repeaters (084db57; ff 0.112 ns; 0.300 ns on the 30ee12b layout), 0.144 ns without them (04852be); sign-off's port skew passes (0.304 ns, its limit is 0.5 ns); 0.171 ns on the 087fa80 layout; first run 1.024 ns
     - ``cinema`` layout of f10619f (flow of 452df95), ``make signoff-run`` and ``make signoff-own`` at a3463c7 (runs/precinct-contexts.rst); first ``cinema`` layout of 7db05d9 (flow of b541a4d with 5eba1c8), ``make signoff-run`` and ``make signoff-own`` (runs/readback-ring.rst); as above; ``signoff run`` of 084db57
   * - clock-pin slew at tt
     - at most 150 ps (sign-off's)
     - 137.6 ps on the ``cinema`` layout of f10619f; 146.1 ps on the first ``cinema`` layout of 7db05d9. Before the ring: 131.5 ps on the routed tree; first run 507 ps
     - ``cinema`` layout of f10619f (flow of 452df95), ``make signoff-run`` and ``make signoff-own`` at a3463c7 (runs/precinct-contexts.rst); first ``cinema`` layout of 7db05d9 (flow of b541a4d with 5eba1c8), ``make signoff-run`` and ``make signoff-own`` (runs/readback-ring.rst); ``signoff run`` of 084db57
   * - detailed route violations
     - none
     - 0 on the ``cinema`` layout of f10619f (60,655 signal nets; 2,076 after ``route_first``, 1 after ``route``, 0 after the antenna stage); ``archive`` of f10619f stopped at 4,105 in its first ``route`` chunk (not converging). 0 on the first ``cinema`` layout of 7db05d9 (58,528 signal nets; 1 left after ``route``, 0 after the antenna stage); ``archive`` on 7db05d9: 169 left after ``route``, 7 in its antenna stage when the work stopped. Before the ring: sign-off found 0 violations, opens or shorts on 56,624 signal nets of ``cinema``'s layout of 084db57. ``archive`` (5d80cc5): 115 left after ``route_first`` and three ``route`` chunks, 0 after its antenna stage's 17 passes. ``cinema`` with the met3 region adjustment (bf6f10a): 0 after ``route_first`` (7 passes, 1,114 left, 50 min) and two ``route`` chunks (14 passes to 3, then 6 passes to 0 with the three nets' wires removed first, 918bb16; 30 min), 8 threads. Earlier: sign-off found 0 violations, opens or shorts on 56,351 signal nets of the 087fa80 layout; the detailed route reached 0 after its 32nd iteration (2 h 12 min at 10 threads). ``archive``: the detailed route of 3ac07b9 reached 0 after 28 iterations (2 h 28 min at 6 threads); the rerun of ``cinema``'s route at 3ac07b9 (8 threads) had 2 to 6 violations left from its 36th to about its 42nd iteration when it was stopped, and its rerun bounded at 36 passes (2adc151, 10 threads) had 444 after its 13th when it was stopped; the two-stage route of efee026 had 119 after 7 plus 23 passes, and ``archive``'s (street screen, 49158d1) 187 after 7 plus 16, when both were stopped (finding K11)
     - ``cinema`` layout of f10619f (flow of 452df95), ``make signoff-run`` and ``make signoff-own`` at a3463c7 (runs/precinct-contexts.rst); first ``cinema`` layout of 7db05d9 (flow of b541a4d with 5eba1c8), ``make signoff-run`` and ``make signoff-own`` (runs/readback-ring.rst); ``signoff run`` of 084db57; ``archive``'s route and antenna stages (runs/closure.rst, section The bf6f10a layout to GDS and sign-off); bf6f10a and 918bb16 route stages (section Routes of f86d82e); ``signoff run`` of d41c04d; 41e4b78 ``flow/detail_route.tcl`` (runs/closure.rst, section Cinema from the 41e4b78 global route to GDS); 3ac07b9 route stages (runs/closure.rst, section Both revisions rebuilt from the committed flow, and archive's placement screen); efee026 and 49158d1 route stages (section Routes of 442764f to 49158d1)
   * - power on the workload at tt, static IR drop per rail
     - IR drop at most 2%
     - 93.51 mW (22.20 mW clock); drop 0.052% (0.94 mV, VSS) and 0.048% (VDD) on the ``cinema`` layout of f10619f. 92.91 mW (21.96 mW clock); drop 0.095% (1.71 mV, VSS) and 0.038% (VDD) on the first ``cinema`` layout of 7db05d9. Before the ring: 91.15 mW; drop 0.064% (1.15 mV, VSS) and 0.037% (VDD) on the layout of 084db57 (on that of 30ee12b the ``ir`` check failed, the six clock root repeaters' supply pins being on no net)
     - ``cinema`` layout of f10619f (flow of 452df95), ``make signoff-run`` and ``make signoff-own`` at a3463c7 (runs/precinct-contexts.rst); first ``cinema`` layout of 7db05d9 (flow of b541a4d with 5eba1c8), ``make signoff-run`` and ``make signoff-own`` (runs/readback-ring.rst); ``signoff run`` of 084db57
   * - DRC, LVS
     - clean
     - clean on the ``cinema`` layout of f10619f (236 rules, 0 markers; LVS matched; grid passes); clean on the first ``cinema`` layout of 7db05d9 (236 rules, 0 markers; LVS matched; grid passes). Before the ring: clean: 0 markers of the kit's deck (236 rules), LVS matched 164,412 instances, 56,995 nets and 764 ports; first run 1,371 DRC violations. The ``grid`` check passes (it failed on the layout of 30ee12b, 24 supply pins of the clock root repeaters on no net)
     - ``cinema`` layout of f10619f (flow of 452df95), ``make signoff-run`` and ``make signoff-own`` at a3463c7 (runs/precinct-contexts.rst); first ``cinema`` layout of 7db05d9 (flow of b541a4d with 5eba1c8), ``make signoff-run`` and ``make signoff-own`` (runs/readback-ring.rst); ``signoff run`` of 084db57
   * - antennas
     - none over the ratio
     - 0 nets on the ``cinema`` layout of f10619f. **1 net** on the first ``cinema`` layout of 7db05d9 (468.03 against 400 on met3, a clock gate enable with four inputs and one diode); 0 on the second, whose ``antenna_mend`` (844d56c) placed a diode at each of that net's inputs (``signoff run --only slack,antenna,electrical``). Before the ring: 0 nets on the layouts of 04852be, 30ee12b and 084db57 (``antenna_mend`` places its own diodes since 04852be); 2 nets at memory inputs on the 087fa80 layout; first run 591
     - ``cinema`` layout of f10619f (flow of 452df95), ``make signoff-run`` and ``make signoff-own`` at a3463c7 (runs/precinct-contexts.rst); first ``cinema`` layout of 7db05d9 (flow of b541a4d with 5eba1c8), ``make signoff-run`` and ``make signoff-own`` (runs/readback-ring.rst); ``signoff run`` of 084db57, 30ee12b and 04852be
   * - setup and hold, sign-off, all modes and corners
     - no negative slack
     - met on the ``cinema`` layout of f10619f: setup +0.125 ns at ss in ``func`` (``u_precinct_engine.code_context[0]_reg`` to ``frame_state[1]_reg``), hold +0.053 ns (ff), recovery and removal met. **Missed** on the first ``cinema`` layout of 7db05d9: setup -0.349 ns at ss in ``func`` (2 endpoints, ``u_header_coder.record_new[23]_reg``), hold +0.060 ns (ff); the second (844d56c, ``--only slack``): -0.420 ns at the same endpoint, hold +0.060 ns. Before the ring: setup +0.082 ns at ss in ``func``; hold +0.051 ns worst (ff); recovery and removal met. On the 04852be layout hold in ``shift`` at tt was -0.019 ns (11 endpoints, the ring configuration crossing, with ``clk`` arriving through the slow root net)
     - ``cinema`` layout of f10619f (flow of 452df95), ``make signoff-run`` and ``make signoff-own`` at a3463c7 (runs/precinct-contexts.rst); first ``cinema`` layout of 7db05d9 (flow of b541a4d with 5eba1c8), ``make signoff-run`` and ``make signoff-own`` (runs/readback-ring.rst); ``signoff run`` of 084db57 and of 04852be
   * - electrical (slew, load, port buffers)
     - none over
     - **missed**: 31 pins over the slew limit at ss, 1 at tt and 1 at ff on the ``cinema`` layout of f10619f (worst the output port ``axi_araddr[26]``, 3.278 ns at ss and 1.609 ns at ff, unbuffered), none over a load or fanout limit, listed by item. 28 pins over the slew limit at ss and 2 at tt on the first ``cinema`` layout of 7db05d9 (worst 1.425 ns, ``_42843_/Y``), none over a load or fanout limit, listed by item; 41 and 2 on the second (worst 1.488 ns), open under the same item rows. Before the ring: 10 pins over the slew limit at ss, none at tt or ff (six clock section inputs at 0.80 to 0.83 ns and a diode on their net, three loads of a ring configuration register at 0.81 ns), none over a load limit, listed; 12 and 1 on the 30ee12b layout (2.79 ns behind a ``clkbuf_1`` of the second ECO round, finding K14), 55 and 2 on the 04852be layout; every port buffered
     - ``cinema`` layout of f10619f (flow of 452df95), ``make signoff-run`` and ``make signoff-own`` at a3463c7 (runs/precinct-contexts.rst); first ``cinema`` layout of 7db05d9 (flow of b541a4d with 5eba1c8), ``make signoff-run`` and ``make signoff-own`` (runs/readback-ring.rst); ``signoff run`` of 084db57, 30ee12b and 04852be
   * - ``rtl`` check
     - pass
     - fails on the ``cinema`` layout of f10619f in its ``registers`` (298) and ``outputs`` (2) items, listed as the tool's, and in ``resets`` (``fetch_state[1]``, recoded by synthesis), listed as a miss. Fails on the first ``cinema`` layout of 7db05d9 in its ``registers`` (739) and ``outputs`` (3) items, ``resets`` passes; listed as the tool's. Before the ring: fails, listed as the tool's (its random runs never send the ring ``COMMIT`` that opens the ingest ports since S6); ``equiv`` and the gate-level bench runs pass
     - ``cinema`` layout of f10619f (flow of 452df95), ``make signoff-run`` and ``make signoff-own`` at a3463c7 (runs/precinct-contexts.rst); first ``cinema`` layout of 7db05d9 (flow of b541a4d with 5eba1c8), ``make signoff-run`` and ``make signoff-own`` (runs/readback-ring.rst); ``signoff run`` of d41c04d, and ``--only rtl`` runs (runs/closure.rst)
