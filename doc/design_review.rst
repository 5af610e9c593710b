Foyer-T2 design review
======================

The plan was reviewed twice before the RTL, by reviewers who had only the
requirements and the plan and who worked concrete cases through it. The
first review gave R1 to R14, the second S1 to S5. Each finding below has the
fix now in the specification and the testbench run or flow run that covers
it. Runs are named by their ``+test`` argument (doc/verification.rst); the
status of each run is in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A precinct of 48 code-blocks at 16 points each needs 768 readback
       words, and storing every point keeps the readback memory's ports 100%
       busy at 16 points and 124% at 20.
     - serious
     - Layers are assigned on the AXI4 read beats. Only the eight layer ends
       (five words) are stored, two precincts in 480 words.
     - ``workload`` (``cycles_per_cbl`` goal, full 48-code-block precincts),
       ``full_hulls``
   * - R2
     - Spilling through the 32-bit memory port stores one point per cycle,
       416,000 cycles a frame at 16 points.
     - serious
     - Beats of two points go straight from the hull stacks to the write
       channel. The spill memory holds beats only while the channel stalls.
     - ``full_hulls`` (ingest cycles per code-block), ``backpressure``
   * - R3
     - An 80-byte slot puts code-block 51 across a 4 KB boundary.
     - minor
     - Slots of 64 bytes up to 16 points and 128 bytes above, aligned.
     - the bench's AXI4 model fails any burst across 4 KB, in every run
   * - R4
     - Header bytes are not counted, so layers exceed their budgets.
     - serious
     - 11 bytes per hull point in the histogram and 12 bytes per packet taken
       off each budget, both derived as bounds in the interface note.
     - every run checks each frame's header and body bytes of layers 0 to
       ``l`` against budget ``l``; the model asserts the same
   * - R5
     - One extra slot per packet costs about 5,700 cycles a frame.
     - minor
     - Packet start, flush and precinct set-up overlap coding.
     - ``workload`` (``cycles_per_cbl`` at most 2.025, RPCL, 2.0099).
       ``orders`` (PCRL and CPRL frames of whole precincts, 2.0029 and
       2.0029). Under ``make packing-rate``, in both revisions: ``orders``
       at ``HULL_POINTS`` 20 (2.0100 and 2.0098, ``cinema`` only),
       ``rpcl_latency`` (RPCL precincts of one code-block behind a read
       latency of 16 to 24 cycles, 2.0002 to 2.0009) and
       ``single_packets`` (one code-block per packet in every order, 1.9999
       at ``HULL_POINTS`` 12 and 2.0023 to 2.0040 at 20), each at
       ``HULL_POINTS`` 12 and 20. Every frame is held to 2.025
   * - R6
     - Ingest two frames ahead overwrites thresholds and spill areas still in
       use, and a short frame swaps onto a bank still being cleared.
     - serious
     - Two-entry frame queue. Ingest of frame ``f`` waits for packing of
       ``f-2`` and a clear bank.
     - ``short_frames`` (``hdr_ready`` low for long stretches, frames of 1 to
       10 code-blocks)
   * - R7
     - The histogram memories hold garbage after power-up or ``rst_n``.
     - serious
     - All four are written to zero after ``rst_n`` before the ports open.
     - ``reset_clk``, ``reset_both`` (random start state)
   * - R8
     - Budgets written during a frame reach its search late, and a frame
       start between two halves of a budget gives non-nested budgets.
     - serious
     - Shadow registers and one commit write. The committed set is latched
       per frame (see S3). Thresholds are forced monotonic.
     - ``ring_midframe``
   * - R9
     - ``ring_rst_n`` just after a request clears the data that ``clk``
       still samples, and ``rst_n`` alone loses the ``clk`` copy.
     - serious
     - The holding register keeps its data until the acknowledge falls.
       After ``rst_n`` the ``clk`` side asks for a full copy before the ports
       open.
     - ``reset_ring``, ``reset_clk``
   * - R10
     - ``rst_n`` in a write burst leaves the DRAM controller waiting for
       beats.
     - serious
     - ``rst_n`` is ARESETn and the controller's port is reset with it
       (interface note and integration notes).
     - ``reset_clk`` (AXI4 model reset with ``rst_n``)
   * - R11
     - The plan's core gives 39% utilization, and a 47% outline cannot hold
       three macro rows with 50 um streets.
     - serious
     - Outline derived from the measured area, macro arrangement fitted to
       it.
     - floorplan check in CI, congestion at placement (runs/)
   * - R12
     - The core centre lies inside a macro and an H-tree crosses macros,
       with about 3.2 ns of insertion before detours.
     - serious
     - Fishbone trunk in the streets from a root in the southeast.
     - clock script after clock tree synthesis (not yet built)
   * - R13
     - Gated sinks arrive 0.5 ns after free ones and move the mean arrival
       by 0.33 ns.
     - serious
     - Every register behind one gate level, boundary registers gated by
       their own enable.
     - sign-off clocks check and the port-register script (not yet built)
   * - R14
     - The logic window left out skew and OCV.
     - minor
     - Window taken as 10.1 ns.
     - placed timing at the slow corner (runs/)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A code-block with no passes, or fewer points than in an earlier frame
       of the same spill area, is packed with the old frame's points.
     - serious
     - One record per code-block, empty ones included. The whole slot is
       always written, zero words after the last point, and zero words are
       not points on readback.
     - ``ring_midframe`` and ``short_frames`` (spill areas reused with fewer
       points)
   * - S2
     - A port that ends its frame early sends records of the next frame into
       the current histogram.
     - serious
     - A port's ``ready`` stays low after its frame-end record until all four
       have ended and the last update is written.
     - every multi-frame run; ports end frames at different times
   * - S3
     - Two sentences give a budget written during a frame to different
       frames, and the progression order could change under a queued frame.
     - serious
     - The whole committed set is latched when a frame's ingest starts and
       travels with the frame through the frame queue.
     - ``ring_midframe``
   * - S4
     - Descriptors waiting behind their header need 192 accesses in 96
       cycles on the staging memory's one port.
     - serious
     - Staging is written on port 0 and read on port 1, one word per
       descriptor. Every memory now uses both ports, so every macro has a
       street on its north and south edges.
     - ``workload`` (``cycles_per_cbl``), floorplan check
   * - S5
     - One read and one write per code-block-layer fill port 0 of the state
       memory, leaving no cycles for precinct set-up.
     - serious
     - The state memory is read on port 1 and written on port 0 (write-back
       and set-up), with same-address forwarding.
     - ``workload``, ``orders`` (one-code-block precincts)
   * - S6
     - ``ring_rst_n`` leaves the reset values in the holding register once
       its handshake ends. A later ``rst_n`` alone copies them to ``clk``, so
       the ports open on a set that software never committed, and hull
       points are spilled to the reset spill base.
     - serious
     - The holding register carries a committed flag, set by a ``COMMIT``
       and clear in the reset values, that goes with every copy. The ``clk``
       side takes only a copy with the flag and keeps the ports closed until
       it has one. ``STATUS`` bit 4 shows it. Shadow writes not yet committed
       stay out of the copy after ``rst_n``.
     - ``s6_reset_order``, ``s6_half_written`` (one run, ``s6_resets``, in
       the ``cinema`` list)

Review of the final drop, floorplan and clock tree
--------------------------------------------------

The ``archive`` revision, the two-row floorplan and the scripted clock tree
changed the plan after the RTL was written, so they were reviewed the same
way, by a reviewer who had only the requirements and the plan as it stood
(this specification, the interface note and the trial run records). The
PLT table layout, its bursts and the write arbitration were worked through
and found sound. T1 to T6 are the faults it showed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The scripted tree has six cell levels from the pin to a register
       (root, section, tap, gate, driver, leaf). Summed from the slow
       Liberty at the trial loads they give about 4.2 ns, 4.4 ns with the
       late derate, against 3.5 ns. The estimate of 3.2 ns in the
       specification assumed a trunk of repeaters alone.
     - serious
     - The trunk was restructured (one root, pair buffers at the band's
       mouth, section drivers, street feeders) and the estimate replaced by
       the measured stage delays. The limit is not met and is listed in
       ``signoff/pending``. Cloning each gate per leaf cluster would save
       the driver level but changes the netlist's gates, and was not done.
     - clock report in ``make signoff``
   * - T2
     - The root of section drivers 0 and 1 drove 2.7 mm of wire, 0.59 pF,
       with 0.89 ns of slew at ss against the SDC's 0.75 ns.
     - serious
     - No trunk net is longer than about 1.7 mm: the root drives three pair
       buffers at the band's mouth, and taps in a street hang from a feeder
       at the gap.
     - sign-off ``electrical``, clock report slew line
   * - T3
     - Leaves sized by register count alone could exceed 150 ps at the
       typical corner (two registers 120 um apart on ``clkbuf_2``, about
       167 ps).
     - moderate
     - Each leaf is sized to its estimated pin and wire load, and groups
       span at most 100 um.
     - sign-off ``clocks`` (clock-pin slew at typical)
   * - T4
     - Once the spill memory holds beats, every later beat goes through it
       at one beat per two cycles in and out, so a long write stall is
       recovered at about 0.006 beats per cycle.
     - moderate
     - Not changed, since the RTL is frozen and the goal is met. With
       ``axi_awready`` and ``axi_wready`` held low for 500 cycles in every
       5,000, packing takes 2.0188 cycles per code-block-layer, as in the
       workload. The slow drain is paid by ingest instead, 38,950 cycles for
       frame 0 against 35,941 (8.4% more), which the goal does not measure.
       Longer holds are not measured.
     - ``write_stalls`` (figure, not judged, not in CI), ``workload``,
       ``backpressure``, ``slow_memory`` (function only)
   * - T5
     - The specification placed all of port 1's address on the east edge.
       In the LEF, four to five bits sit on the south edge and one or two on
       the north edge, so the orientation counts were wrong.
     - minor
     - Pin map corrected in section Floorplan, with the counts for MX and R0
       in the north row. MX is kept.
     - floorplan check (orientations), trial routes
   * - T6
     - With the trunk split at the pin, the unshared clock latency is the
       whole insertion, and 5% OCV on about 4.5 ns is 0.45 ns against the
       0.2 ns that the timing window allowed.
     - minor
     - One root buffer is shared by every path. The timing window in
       section Sizes and margins is restated with the unshared latency.
     - sign-off ``timing`` (setup with OCV)

Review after the first full pass
--------------------------------

The first routed run of ``cinema`` (``runs/final-run.rst``) was worked
through against the budgets with only the requirements, the specification,
the run records, the floorplan and clock scripts and the constraints. C1 to
C5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Seven cell levels to a band register and eight to a street register,
       plus delay buffers, gave about 5.0 ns of insertion at placement
       before any routing detour. A south-street register got its clock
       through about 4 mm of tree wire though it lies 1.8 mm from the pin.
     - serious
     - Every clock gate is cloned per register cluster and placed with it,
       so that the driver and leaf levels are gone. Five cells from the pin
       to a register (root, feeder, section, tap, clone). Street clusters
       get their taps from a feeder in their own street.
     - clock report on the routed tree of the closure layout with the
       sign-off run's extraction (1affec4, func): insertion 3.260 ns at ss
       and 1.191 ns at ff, skew 0.359 and 0.150 ns, port registers 0.124
       and 0.054 ns, against 7.133 ns routed before; the shift mode and
       the tt corner were not reported (``runs/closure.rst``, section ECO
       round, GDS and the first sign-off)
   * - C2
     - Delay buffers below the gates let a gate's clock arrive up to 2.5 ns
       before its registers', which its enable path lost (setup -1.27 ns
       at the precinct engine's read gate).
     - serious
     - Trim cells stand only above a clone (at its clock pin or a tap's
       input). A clone clocks its registers directly, so its clock is
       early by its own delay alone. The enable is an ordinary data net,
       buffered by repair.
     - sign-off ``slack`` at ss on the routed design
   * - C3
     - Each south gap offers about 170 vertical tracks against 429 nets
       with pins on both sides of the row, and the staging memory's write
       port faces the street with no user there.
     - serious
     - Two other arrangements were routed against the present one (staging
       and state memories swapped, staging out of the row). Both overflow
       more, because a memory in the band chokes its east-west traffic.
       The state memory moved to 120 um from the east edge so that the
       east gap opens into the band. Then channel buffers put every crossing
       net into a gap, the staging and readback memories were swapped, and
       the gaps were derated less: the global route of flow 2570757 has no
       overflow.
     - ``runs/south-row.rst``; ``runs/closure.rst``, global route of flow
       2570757 with zero overflow
   * - C4
     - ``archive`` would grow to about 57% at the routed stage and push
       about 66,000 um2 of logic into the streets, and had never been
       placed past the floorplan.
     - serious
     - ``archive`` is taken through the tree and a global route in the
       frozen arrangement. The routed utilization range is derived in the
       specification from the starting utilization. Not met: the global
       route overflowed by 3,896 (56.7% after hold repair), and holding the
       PLT logic in the south street did not legalize. With channel buffers
       and the swapped row it overflowed by 2,391 (flow 0b5fd43, 150 logic
       cells in the gaps) and 2,041 (flow 2570757, 121 logic cells in the
       gaps, 267 channel buffers against a share of 255). Since the PLT
       merge (V11) the flow's first global route finds no overflow at
       57.4% after hold repair (33fc71a), and the stage's antenna repair
       then stops on congestion (``GRT-0232``); jumpers only pass in a trial.
     - ``archive`` global route in the frozen arrangement (V11)
   * - C5
     - The tree was balanced on placement parasitics, which run a driver's
       net straight over a memory while the route goes round through a gap,
       0.3 to 0.5 ns later.
     - serious
     - Every clock net but the feeders through a gap stays on one side of
       a row, clock nets route on met3 and met4 only, the trunk carries a
       double-width, double-spacing rule, and the trim can run on
       global-route parasitics.
     - clock report on the routed SPEF (1affec4): skew 0.359 ns at ss,
       port registers 0.124 ns; sign-off port skew 0.123 ns

Review of the revised floorplan and clock tree
----------------------------------------------

The shallow tree and the south row changed the plan again, so a reviewer
with only the requirements, the specification's Floorplan, Clock tree and
Timing window sections and the interface note worked concrete cases through
them. V1 to V10 are its findings. The cases it found handled include the
cloned gate's enable path (about 9.6 ns left for logic), hold at ff between
taps after trim (+0.02 ns), the largest cluster's slew at tt (121 ps), the
north gaps (about 262 nets against 684 tracks) and the ``ring_clk`` tree
(about 1.7 ns).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The trial global route of the tree gave 3.83 ns of insertion against
       3.16 ns at placement, and trimming only adds delay, so the routed
       insertion would miss 3.5 ns.
     - serious
     - The closure run measured 3.151 ns at placement and 3.838 ns at
       global route (skew 0.844 ns). With the swapped row and channel
       buffers the same tree gave 3.453 ns and 0.585 ns at global route
       (flow 2570757), within the limits, but detailed routing still adds
       to it. With drive-2 trim cells and lighter small clones (flow
       64c6ed7) it gave 3.264 ns and 0.483 ns at global route. The trunk's
       non-default rule stays off.
     - clock report at global route, flows 2570757 and 64c6ed7; on the
       routed SPEF not yet
   * - V2
     - At ss, a gate clone on its largest cluster gives about 200 ps of
       slew, and the root and feeder outputs about 0.6 ns.
     - serious
     - The requirements' clock slew limit is judged by sign-off at the
       typical corner on clock pins, where the largest cluster gives
       121 ps. The trunk slew at ss is held by the SDC's 0.75 ns limit.
       On the global route of flow 2570757 at tt, 12 register pins behind
       ``sdlclkp_2`` clones (up to 159 ps) and two clones behind
       ``clkbuf_1`` trims (up to 194 ps) were over 150 ps. Smaller loads for
       the small clones and drive-2 trims gave 143 ps (flow 64c6ed7).
     - sign-off ``clocks`` and ``electrical``; clock report at tt at global
       route, flows 2570757 and 64c6ed7
   * - V3
     - The gaps cannot carry all 429 crossing nets, and the memories leave
       no vertical track above them (met4 is 97.8% blocked).
     - serious
     - The specification no longer counts on routing over the memories.
       The crossing count is not reduced (259 after the tree), but channel
       buffers hold every crossing net in a gap, and the global route of
       flow 2570757 has no overflow.
     - global route of the closure run
   * - V4
     - The east south gap opened under the state memory (400 um from the
       east edge), so its nets turned into the 41 um channel below it.
     - serious
     - State memory moved to 120 um from the east edge. Trial overflow at
       placement fell from 428 to 79.
     - ``runs/south-row.rst``
   * - V5
     - ``archive`` adds up to 109 PLT nets through the east gap.
     - moderate
     - Seen in the ``archive`` global route: 3,896 overflow, mostly PLT
       and AXI4 wires over the south memories; 2,391 and 2,041 with channel
       buffers (flows 0b5fd43 and 2570757). Not fixed.
     - ``archive`` global route
   * - V6
     - Chains mixing ``clk`` and ``ring_clk`` registers could miss hold in
       shift.
     - moderate
     - Already handled: the ``ring_clk`` registers end chain 0 behind the
       lockup latch ``scan_lockup`` (section Scan). The reviewer did not
       have that section.
     - scan shift simulation, sign-off ``slack`` in ``shift``
   * - V7
     - Nothing drives the scan enable tree's buffers but the port buffer.
     - moderate
     - Already handled in ``flow/scan_stitch.py``: a trunk level of
       ``buf_16`` under a ``buf_16`` port buffer, and the clones' test
       enables through a ``buf_8`` per tap group.
     - sign-off ``electrical`` in ``shift``
   * - V8
     - The 2 KB memory's ``clk0`` is on the west edge, and on the spill
       memory it faces the die margin.
     - minor
     - Pin description to be corrected. The pin is reached by its buffer
       in the band's first row.
     - detailed route, clock-pin slew
   * - V9
     - The smallest trim cell adds about 0.21 ns, so the residual skew
       after trim is up to 0.21 ns, not 0.12 ns.
     - minor
     - Residual accepted within the 0.6 ns limit.
     - clock report skew
   * - V10
     - The specification's Clock insertion and Timing window paragraphs
       still described the previous tree.
     - minor
     - Restated for the five-level tree, with a line for the gate enables.
     - document only

Review of the swapped south row and channel buffers
---------------------------------------------------

The south row was rearranged (spill, staging, readback), channel buffers
were added in the row gaps, the global-route derating was lowered and the
macro top edges moved to 0.3 um above the routing grid. A reviewer with only
the requirements and the specification worked concrete cases through the
revised plan. V11 to V16 are its findings. It found the state memory's
channels, the shift timing of scan nets through a channel buffer, hold, and
the memory and PLT sizing consistent.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - V11
     - ``archive`` adds the PLT write interface (about 109 nets) between
       the packet builder in the band and the AXI4 master in the south
       street, which the crossing count of the plan left out: 355 to 370
       nets against about 340 tracks in the two south gaps.
     - high
     - Changed in the RTL (d5e6b5d). PLT bursts enter the spill writer at
       its input beat register and alternate with the builders' slots at
       slot ends, so the AXI4 master has one write source and one beat path
       crosses the row (specification, section AXI4 write path). The trial
       global route after hold repair overflows by 35, against 1,417 at
       2b12258 with the same derating. The row is crossed by 267 nets, with
       139 channel buffers in the west gap and 128 in the east. The global route
       of the flow stage overflowed by 31 on the d5e6b5d netlist (two grid
       cells one track short) and found none on the 33fc71a netlist (review
       fixes W1 and W4), so the floorplan is frozen from 33fc71a, with a
       small margin. The stage's antenna repair then stopped on congestion
       (``GRT-0232``, about 3,700 diodes); with jumpers only there it passes
       in a trial. ``archive`` is not yet routed in detail. Earlier trials overflowed in and
       over the south gaps: 2,391 at flow 0b5fd43 (268 nets crossing, 150
       logic cells in the gaps, ``cinema`` 261 and 20), 2,041 at flow
       2570757 (267 nets, 121 cells, the flow's route stopped with 157 in
       the gaps) and 1,417 at 2b12258 (257 nets, scan enable tree kept to
       each side of the rows). Gaps held free of cells, a min-cut refinement
       across the row, a 70 um street, blockages under the gap mouths
       (2,316) and the staging and state memories swapped (3,270) did not
       help. Less derating lowered the overflow without removing it (met2
       not derated, 265 at 2b12258, and neither met2 nor met3 derated, 62 in
       a trial and 98 in the flow's own route, flow of d2f2b73).
     - ``make grt`` on the ``archive`` flow at 33fc71a (flow 2152670, no
       overflow) and at d5e6b5d (31); at d5e6b5d, ``make congestion
       STAGE=shift_hold CONGESTION_ITERATIONS=100`` (35) and the
       ``archive`` bench (16 of 16 items since the ``plt_arbitration``
       stimulus of 8906a78; ``write_stalls`` ingest 39,160 cycles against
       38,950). Earlier:
       ``archive`` global routes, flows 0b5fd43 and 2570757, trials at
       2b12258 and d2f2b73 (runs/closure.rst, sections Archive after the
       scan enable change and Archive: the south gaps' met2)
   * - V12
     - Repair at global route needs a route without overflow, but the best
       trials of the new row left 8 and 1 overflowing cells, and the
       default flow stops on overflow.
     - high
     - The full flow's route at 0b5fd43 overflowed by 57 and its repair
       stalled, as predicted. With the top edges 0.3 um above the grid
       (2eda8b1) it overflowed by 31, and with the gap shares (2570757) by
       none, and repair at global route ran. Met for ``cinema``, not for
       ``archive`` (V11).
     - full flow 0b5fd43, 2eda8b1 and 2570757 (runs/closure.rst)
   * - V13
     - The channel-buffer rule as written would also put a ``buf_4`` on
       the clock feeder and section nets that cross a row, at least
       0.4 ns over the insertion limit.
     - medium
     - The stage leaves clock nets out, and the specification now says so.
       None of the 403 channel buffers of flow 0b5fd43 drives or is driven
       by a clock net.
     - query of ``shift_hold.odb``, flow 0b5fd43
   * - V14
     - The specification stated two rules for choosing a gap and said both
       that the buffer is dont_touch and that it cannot be. By either rule
       most staging write data would leave the east gap.
     - medium
     - One rule stated (least added distance to the far pins' mean
       position), dont_touch statement removed. In flow 0b5fd43, 29 of the
       35 channel buffers of the staging write port stand in the west gap.
     - query of ``shift_hold.odb``, flow 0b5fd43
   * - V15
     - The gate enable budget of about 9 ns left out the OCV terms: 8.33 ns
       with them, and about 8.0 ns for an enable through a channel buffer.
     - medium
     - Budget restated. Ten channel buffers drive clone ``GATE`` pins in
       flow 0b5fd43. Their slack on the routed block is not yet measured.
     - open
   * - V16
     - With the rows flush with the core edges, their end halos lie outside
       the core, so the starting utilization is 46.3% (``archive``) and
       42.8% (``cinema``) when only the halo inside the core counts,
       against the 47.0% and 43.5% stated.
     - low
     - The specification now defines utilization with the whole halos
       subtracted and gives both figures. The outline is frozen, so it
       stays.
     - document only

Review of the archive write path
--------------------------------

Commit d5e6b5d moved the ``archive`` PLT bursts into the spill writer as a
fifth slot source, so the AXI4 master has one write source (specification,
section AXI4 write path). We worked concrete cases through that section, the
interface note's sections AXI4 master and PLT table, and the ``archive`` RTL
of ``spill_writer``, ``axi_master``, ``dram_interface`` and ``plt_writer``.
W1 to W5 are the findings. These cases were found consistent: a PLT burst
that meets an open builder slot while the spill memory holds beats, the two
spill bursts ahead of a PLT burst during an ``axi_awready`` hold, PLT bursts
of 1 and 4 beats and the count beat, back-to-back PLT bursts, more than 64 spill
bursts between two PLT bursts (the modulo-64 counts only have to agree
within the spill bursts in flight, at most about 35), a PLT beat held at the
queue head by ``axi_wready``, PLT responses against the per-parity spill
counts and readback, ``rst_n`` inside a PLT burst, the clock gates of the new
registers and the AW qualifiers after reset. Every ``archive`` run checks
each PLT table in memory and ``WLAST`` against ``AWLEN`` on every burst.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - W1
     - ``axi_wready`` low for 600 cycles with ``axi_awready`` high, builders
       waiting and a PLT burst ready every 100 cycles (packets of a few
       code-block-layers). Four PLT bursts enter between spill slots and
       fill the record. The fifth gets no slot, and spill slots go on until
       the oldest recorded burst leaves the output queue, so up to about 28
       spill bursts (the rest of the spill memory) pass it at the pins, and
       an ``axi_awready`` hold that starts then breaks the two-burst bound
       as well. The interface note promises alternation without exception
       (sections AXI4 master and Order of meeting requests). The
       specification lists the lapse as not seen in the runs. No bench case
       reaches it, because ``workload`` has about 20 PLT bursts a frame over
       about 29,000 packing cycles, against write holds of 600 cycles.
     - medium
     - Fixed in 33fc71a. When a PLT burst's turn comes with the record
       full, no slot is given, to the builders either, until the oldest
       recorded burst has left the output queue. A record that never fills
       would need about 65 entries, one for every PLT burst that fits in the
       spill memory. The cost is that the builders stop filling the spill
       memory while the record is full (specification, section AXI4 write
       path).
     - A directed simulation of ``spill_writer`` and ``axi_master`` alone,
       not kept in the repository, runs this case and then a 300-cycle
       ``axi_awready`` hold. At most 2 spill bursts stood ahead of a waiting
       PLT burst at 33fc71a, against 4 at d5e6b5d, and 1 against 27 with a
       PLT burst every 20 cycles. ``+test=plt_arbitration`` passes at
       33fc71a but never fills the record, so no run in the repository
       covers the case.
   * - W2
     - The alternation moved into ``spill_writer``, but
       ``tests/unit/archive/run.sh`` compiles ``axi_master`` alone and
       without ``FOYER_T2_ARCHIVE``. A copy of ``spill_writer`` in which a
       waiting builder always wins over a PLT burst passes it unchanged.
       doc/verification.rst (section Limits) still says that this unit test
       checks the exact alternation. The only remaining check is the
       bench's two-burst bound, whose run misses its coverage floor at
       d5e6b5d (2 judged PLT bursts during an ``axi_awready`` hold against
       5).
     - medium
     - Fixed in adc37bd by a unit test of the ``archive`` write path
       (``tests/unit/archive/tb_archive_write.sv``): ``spill_writer``, the
       spill memory and ``axi_master`` built with ``FOYER_T2_ARCHIVE``
       against a slave model with address, data and response holds. It
       checks the alternation at the spill writer's input, the two-burst
       bound at the pins, and every address, beat and ``WLAST`` against the
       slot order. ``run.sh`` runs it beside the ``axi_master`` test, which
       stays because ``cinema`` keeps that arbitration. Neither CI nor the
       sign-off configuration runs ``tests/unit``.
     - ``tests/unit/archive/run.sh`` (runs ``alternation``, ``long_run``,
       ``spill_memory`` and ``record_full``; doc/verification.rst, section
       Unit test of the archive write path). All pass at 33fc71a. At
       d5e6b5d ``record_full``, which is W1's case, fails with up to 5 spill
       bursts ahead of a waiting PLT burst. Each of 14 one-change copies of
       the RTL fails at least one run.
   * - W3
     - The four-state check (``scripts/xcheck/run.sh``) builds the RTL
       without ``FOYER_T2_ARCHIVE``, so the ``archive`` AW qualifiers
       (``axi_awid`` from ``spill_aw_plt``, ``axi_awlen`` from
       ``spill_aw_len``) and the new ``w_last`` path are in no four-state
       run. By reading they are known after reset.
     - low
     - Fixed in 1a15f09. ``REVISION=archive scripts/xcheck/run.sh``
       builds with ``FOYER_T2_ARCHIVE``, ``make signoff`` passes its
       revision, and the testbench also checks ``axi_awid`` and
       ``axi_awlen``. No write is issued, so the qualifiers are judged at
       their reset values.
     - ``scripts/xcheck/run.sh`` with ``REVISION=cinema`` and ``archive``
       passes at 33fc71a and d5e6b5d. A copy without the reset of
       ``axi_awlen`` or of the AW ID register in the ``archive`` part of
       ``axi_master`` fails the ``archive`` run and passes ``cinema``.
   * - W4
     - ``plt_run`` and ``plt_end`` (32 flip-flops) load only on a PLT
       address but are clocked by the free ``unit_clk`` with a hold
       multiplexer, against the rule that a register group loading on a
       condition has a gate with that condition as enable (specification,
       section Clocking, reset and test).
     - low
     - Fixed in 33fc71a. Each of the four entries has its own clock gate,
       enabled by a PLT address taken into that entry, and the hold
       multiplexers are gone.
     - The ``archive`` bench list at 33fc71a (16 of 16 pass), whose runs
       check every PLT table and ``WLAST`` against ``AWLEN``, both of which
       rest on the record. ``cinema``'s netlist from the flow's synthesis
       is byte-identical to that of d5e6b5d.
   * - W5
     - No run places ``rst_n`` inside a PLT burst or while a PLT beat waits
       in the spill writer. ``reset_clk`` cuts a write burst three beats in,
       which is a spill burst of frame 0's ingest, and meets a PLT burst at
       its mid-packet point in frame 1 only by chance. By reading the burst
       is cut and the table is left without its count beat, as the
       interface note says.
     - minor
     - No RTL change. ``reset_clk`` in ``archive`` now asserts ``rst_n``
       right after a W beat of a PLT burst that is not its last, and right
       after a PLT burst's address is taken with none of its beats at the
       pins. At both, beats of the cut burst wait in the spill writer. At
       48b3f9d the cut table has no count beat, the epochs after both
       pulses write complete and correct tables, and no AXI4 check fails.
     - ``+test=reset_clk`` (``archive``), pulses 5 and 6 (doc/verification.rst,
       section Runs). A copy of the RTL whose spill writer keeps its PLT
       burst record through ``rst_n`` fails after pulse 5, and one whose PLT
       writer keeps its beat queue fails after pulse 6. Both pass the three
       earlier points alone.

Findings of the project's own checks
------------------------------------

Faults that a check of ours found in a layout, outside the reviews. Each is
entered here with its cause, its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - In shift mode, 62 of the 2,402 clock gates and clones of the closure
       layout stayed closed, so chains 3, 4 and 7 never returned their
       pattern. The tree stage fed each tap group's test enable buffer from
       the lightest nearby net on an ``SCE`` pin, and the synchronizers'
       always-enabled gates have their test enable tied low, so three
       groups took a tie net. Sign-off's equivalence holds ``scan_en`` at
       0, where the tie is equal to it.
     - serious
     - Fixed in 8109e88. A source must reach the ``scan_en`` port through
       buffers, and the tree stage fails when a gate with an enable has
       another test enable (62 listed on the closure layout's database,
       none on the new tree).
     - Scan shift simulation (``make signoff``): 3 of 8 chains fail on the
       closure layout's netlist, 8 of 8 pass on the 8109e88 tree's
       global-route netlist (runs/closure.rst, section Scan shift on the
       closure layout).
   * - K2
     - The scan shift simulation passed on the first run's netlist only
       because of the order in which Verilator updates the kit's UDP
       flip-flops. On the closure layout's netlist the same models let
       chains 0, 5 and 6 shoot through by 1 to 12 cycles.
     - serious
     - Fixed in 8109e88. Every sequential cell gets a behavioural model with
       non-blocking assignments, and a sequential cell without one stops
       the run.
     - as K1; chains 0, 5 and 6 pass on the closure layout's netlist with
       the new models.
   * - K3
     - The ECO round's ``repair_design`` on the routed wires left a channel
       buffer's net at 0.567 pF and 2.93 ns of slew at ss (2,909 um of wire
       to loads 300 um east and 230 um south of the buffer), and with it
       the worst setup path of ``cinema`` (-0.527 ns). Without estimates
       for the wires that it would add (``EST-0027``) it does not split a
       routed net.
     - serious
     - Fixed in 6eddf25. A signal net with two or more loads still over the
       slew or load limit after ``repair_design`` gets a buffer at the
       centre of its loads and is routed again from a fresh global route
       (six nets in ``cinema``'s round).
     - ``eco_func`` of ``cinema`` (flow 087fa80): setup +0.089 ns after the
       round on the kit's extraction, and sign-off's slack check passes
       (runs/closure.rst, section Cinema from the 41e4b78 global route to
       GDS). 44 enable pins went over the slew limit in the round's own
       route and are listed open (signoff/pending).
   * - K4
     - The ECO named a port's buffer after the port with the bus brackets
       unescaped (``scan_out[7]_eco_buffer12321``); written out, the name
       reads as a bus bit, and sign-off's parasitics did not fit the
       layout (power and IR stopped, two nets without parasitics).
     - moderate
     - Fixed in d41c04d: the final stage turns bare brackets in instance
       names into underscores.
     - Sign-off run of d41c04d on ``cinema`` (runs/signoff.csv).
   * - K5
     - An ECO round read the newest detailed-route report in the report
       folder, whatever stage had written it, so a round could take the
       violations of a later stage's report left from an earlier run
       (an ``eco_shift`` report read by ``eco_func``) and route nets
       again that had no violation. Found by reading the stage.
     - minor
     - Fixed in 3ac07b9: a round reads only the reports of the stages
       before it (route, ``eco_func``, ``eco_late``, ``eco_shift``, in that
       order), and names its own reports and buffers after its stage.
     - Read in flow/eco.tcl; the stages of 3ac07b9 name their reports
       ``eco_func_drt.rpt`` and so on, and the ``eco_func`` log of both
       revisions names the report that it read
   * - K6
     - Scan outputs were driven from far away: in ``cinema``'s sign-off run
       of d41c04d, ``scan_out[0]`` had 0.796 ns of slew at tt, driven by a
       repeater of the global-route repair 1,080 um from the pin over
       2,334 um of wire, and five other scan outputs stood 929 to 1,521 um
       from their drivers. The ECO took any buffer on a port net for the
       port's buffer.
     - moderate
     - Fixed in 3ac07b9: a buffer counts as the port's buffer only within
       600 um of the pin; a port driven from farther gets a buffer at the
       pin and a repeater every 600 um along the line to its driver.
     - ``eco_func`` of ``archive`` at 3ac07b9 (runs/closure.rst, section Both
       revisions rebuilt from the committed flow, and archive's placement
       screen): seven scan outputs 809 to
       1,758 um from their drivers got a buffer at the pin and repeaters
   * - K7
     - Two nets stayed over the antenna ratio at memory inputs
       (``csb1`` of the spill memory, ``addr0[0]`` of the state memory),
       because ``repair_antennas`` crashes on such a net (signal 11 in
       ``dbInst::getBBox``); a memory pin is no place for a diode of the
       repair's own.
     - moderate
     - Fixed in 3ac07b9: the functional ECO round buffers each net that
       breaks the ratio at a memory pin beside that pin, so the long wire
       ends at a cell input where the round's antenna repair can place
       diodes.
     - ``eco_func`` of ``archive`` at 3ac07b9 (runs/closure.rst, section Both
       revisions rebuilt from the committed flow, and archive's placement
       screen): buffers beside memory pins on the
       nets that broke the ratio there
   * - K8
     - The functional ECO round's own route left 44 clock-gate enable pins
       over the slew limit (one buffer at the centre of 22 enables spread
       over 860 um), and a staging memory output over its load limit
       (28.45 fF against 27.56), both found only by sign-off, since no
       round measured the first round's route.
     - moderate
     - Fixed in 3ac07b9: nets over the slew limit have their loads split
       into groups of at most 400 um, each with its own buffer; a net over
       the load limit gets a buffer beside its driver; a second functional
       round (``eco_late``) measures the first round's route on a new
       extraction and repairs what fails, and leaves the database
       unchanged when nothing does.
     - ``eco_func`` and ``eco_late`` of ``archive`` at 3ac07b9
       (runs/closure.rst, sections Both revisions rebuilt from the
       committed flow, and archive's placement screen, and Routes of
       2adc151 to 0e07cba). The late round found 71 pins over a limit
       after the first round's route and split the clock-gate enable net
       again; after it 62 pins were still over the slew limit, 14 of them
       the clock root and feeders (K9), which no round touches. Not yet
       covered on a layout that sign-off has judged
   * - K9
     - The global router does not hold clock nets to met3 and met4, which
       flow/common.tcl sets and the specification (section Routing)
       states: in ``cinema``'s global route of 3ac07b9, 138,340 um of clock
       route guides lie on li1 to met2 against 100,226 um on met3 and met4.
       In ``archive`` (50% screen) the clock root net went round through
       the band and down the west edge of the die on met1 and met2, with
       2.19 ns of slew at a feeder input at global route.
     - serious
     - Open. The street screen trial (runs/closure.rst, section Both
       revisions rebuilt from the committed flow, and archive's placement
       screen) shortened ``archive``'s root net from 186 to
       86 guides, but clock nets still route on met1 and met2 in both
       revisions.
     - Open in signoff/pending (``clock_route_layers``). On
       ``archive``'s routed database of 3ac07b9 the 2,597 clock nets that
       reach a register's clock pin (leaf nets) have 87% of their
       179,354 um of wire on met1 and met2, so the range is not applied
       to them; the 901 nets above them (root, feeders, sections, taps,
       gate inputs) have 70% of their 86,888 um on met3 and met4 and
       25,416 um on met1 and met2. The block holds the range (met3 and
       met4) and the root net is of type CLOCK, yet the flow's router put
       155 of the root net's 210 guides on li1 to met2 in a scratch global
       route; ``-use_cugr`` held the range but left 38,725 nets with
       overflow. Routed, ``archive``'s clock root drives 1.20 pF (limit
       1.02) with 2.91 ns of slew at seven feeders (runs/closure.rst,
       section The clock root of archive's global route)
   * - K10
     - The ECO's port buffers and repeaters (K6) were named after their
       port, brackets included (``scan_out[6]_eco_buffer14572``). Such a
       net comes back from ``write_spef`` escaped, and ``read_spef`` then
       finds no net: ``archive``'s ``eco_func`` round of 3ac07b9 measured
       its result with 26 port nets unannotated (400 ``STA-1650``
       warnings), that is without their wire.
     - moderate
     - Fixed in eco.tcl after 2adc151: the names drop the brackets
       (``scan_out_6__eco_buffer``). ``archive``'s database of 3ac07b9
       keeps the old names.
     - ``eco_func`` log of ``archive`` at 3ac07b9; the fix takes effect in
       the next ``eco_func`` round of each revision, which has not run
   * - K11
     - The detailed route does not end within a session. After its first
       passes, most violations lie in a few dense spots that the global
       route does not see (no overflow there): ``cinema``'s packet header
       coder, whose 96-bit header word ORs five variable shifts (1,448 of
       2,131 violations after ``route_first`` in 200 by 100 um, mostly
       met1 shorts), and in ``archive`` also the mouth of the south row's
       east gap (586 of 2,427). From about the 10th pass on, each pass is
       one batch of workers over those spots on one core: ``cinema``'s
       passes took 10 to 14 minutes, and its 24th pass ran over 80 minutes
       in its last batch.
     - serious
     - Open. A 45% placement screen over ``cinema``'s spot made the south
       row's west gap overflow at global route (139) and was dropped. A
       higher met1 adjustment over the whole die overflowed its east end
       (750), one over the band gave wrong capacities (``GRT-0113``), and
       one over the spot alone moved a quarter of its met1 route up but
       left 35 overflows at the south street's east end after the global
       route stage's repair (runs/closure.rst, section Routes of 442764f
       to 49158d1). The routed wires show why (section Routes of
       f86d82e): in the spot's core the cone's own nets fill 45% of met1's
       tracks and 55% of met3's, and nets passing over another 4% and
       26%. Spreading the cone by a site of padding a side at every
       legalization (f86d82e) raised the spot's violations after
       ``route_first`` from 1,448 to 3,552, so it was taken out again
       (ec3b58d); global placement never padded (its movable area is the
       cells' own), so the earlier reading of an unchanged spot was
       wrong. A placement region to make the cone taller than wide failed
       in the placer (``GPL-0304``). A met3 adjustment of 0.3 over the
       spot alone sends the nets that pass over it round: ``cinema``'s
       global route has no overflow (setup -0.48 ns after the stage's
       repair, against -0.09 ns), and its ``route_first`` left 1,114
       violations, 394 in the spot, in 50 minutes, against 2,131, 1,448
       and 96 minutes. That is ``cinema``'s setting since bf6f10a
       (``GRT_REGIONS``), and ``archive``'s over its own bit string since
       5d80cc5. The route is now saved in chunks of 14 passes (f86d82e), so
       a session that ends keeps it.
     - ``route_first`` and ``route`` of both revisions (runs/closure.rst,
       sections Routes of 442764f to 49158d1 and Routes of f86d82e):
       ``cinema``'s route of bf6f10a ended clean after 7 + 14 + 6 passes.
       ``archive``'s of 5d80cc5 left 115 violations after its chunks, 75
       of them in a pin-dense window of the precinct engine (55.8 signal
       pins per 100 um2, against 18.7 over the band) that removing the
       violating nets' wires did not free; its antenna stage, whose later
       passes run at the router's higher costs, then ended clean (section
       The bf6f10a layout to GDS and sign-off)
   * - K12
     - The ``route`` stage, which goes on from ``route_first``'s wires,
       stopped in its first pass on reset pins without an access point
       (``DRT-1231``) in ``archive``, as the antenna and ECO stages had
       before; it had no way to go on.
     - moderate
     - Fixed in 49158d1: each such pin goes to
       ``reports/route_blocked.txt``, and the next attempt starts from a
       copy of ``route_first.odb`` without the wires of those nets, up to
       ``ROUTE_ATTEMPTS``.
     - ``archive``'s ``route`` at 49158d1: stopped on two pins, then on a
       third, and its third attempt routed (runs/closure.rst, section
       Routes of 442764f to 49158d1)
   * - K13
     - ``cinema``'s clock root net (root beside the pin in the southeast
       corner, eleven ``clkbuf_16`` feeders at the street mouths of both
       south gaps) was routed round through the band: up the east edge,
       above the readback memory and down the east gap, 2,610 um of wire
       and 0.60 pF, though the street beside the readback memory used 48%
       of met3's tracks. Every feeder saw 1.87 ns of slew at ss (limit
       0.75), insertion was 4.275 ns at ss (limit 3.5), and no ECO round
       touched the tree's nets. The global route had already taken that
       path (146 guides, none in the street there); see also K9.
     - serious
     - 30ee12b: the first ECO round gives a clock root net over the slew
       limit repeaters, the same number of ``clkbuf_16`` for each cluster
       of its loads (one per 600 um of the farthest cluster), on the
       straight line from the driver, so that every branch keeps the same
       number of levels. The equal levels did not keep the branches
       balanced (the east cluster's three buffers span 690 um, the west
       one's 1,440 um). 2dc55b3 moves the repeaters into the tree stage,
       ahead of its trim: the root drives a trunk along the south street
       to each gap mouth in turn (segments up to 600 um), with a stub at
       the nearer mouth for equal levels. Open until that tree is routed.
     - ``cinema``'s layout of 30ee12b (two clusters of three buffers):
       feeder input slew 0.10 to 0.14 ns at ss, mean arrival 3.488 ns
       against 3.785, insertion 4.053 ns against 4.275, but skew 0.774 ns
       against 0.505 and port registers 0.300 ns against 0.144 (own clock
       report at ss; runs/closure.rst, section The bf6f10a layout to GDS
       and sign-off). The tree of 2dc55b3 at ``cinema``'s global route:
       every trunk net's guides stay in the street (y below 76 um), no
       overflow, setup -0.19 ns after the stage's repair against
       -0.48 ns (section The root trunk at global route)
   * - K14
     - The ECO round's ``repair_design`` has no route for the nets that it
       makes (``EST-0027``), and chose ``clkbuf_1`` buffers whose routed
       nets then broke the limits: in ``cinema``'s ``eco_late`` of
       04852be one beside a street register drove a channel buffer 680 um
       away in the east gap (0.15 pF, 2.45 ns at ss), and one above the
       readback memory drove a pin on its south edge round the memory
       (0.14 pF, 3.54 ns); the 30ee12b round repeated the first (2.79 ns).
       A slew split with a single memory-pin load was put halfway to its
       driver, across the state memory from the pin (1.30 ns).
     - moderate
     - 30ee12b puts a single-load split beside a memory pin. The round's
       repairs now leave out ``buf_1``, ``buf_2``, ``clkbuf_1`` and
       ``clkbuf_2``: the same repair on the ``eco_func`` database of
       30ee12b gave a ``buf_6`` in place of the ``clkbuf_1``.
     - scratch ``repair_design`` on ``cinema``'s ``eco_func`` database of
       30ee12b; the rounds with this change have not run
   * - K15
     - ``antenna_mend`` stopped with signal 11 in ``repair_antennas``
       (``dbInst::getBBox`` under ``RepairAntennas::setDiodeLoc``) on a
       scan enable net of ``cinema``'s bf6f10a layout, as it had on the
       memory-pin nets of 087fa80, which stayed over the antenna ratio.
     - moderate
     - 04852be: the stage places its own diodes, one ``diode_2`` beside
       each pin that ``check_antennas`` marks, legalized with every other
       cell locked inside an incremental global route.
     - sign-off run of the flow of 04852be: antenna check 0 nets
       (runs/closure.rst, section The bf6f10a layout to GDS and sign-off)
