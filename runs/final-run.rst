First full run to GDS
=====================

The ``cinema`` revision at RTL 704e30f went from synthesis to GDS in the
frozen outline (2,177.64 by 1,449.76 um core), with the flow of commits
05c88bc to 13c6a8d (the stages' scripts equal those of 13c6a8d), eight threads, and was then judged by a full
``signoff run``. It is a trial, not a closure: global routing still had
overflow, so detailed routing, antenna repair and timing repair after the
tree were cut short by settings, which are written down here.

.. code-block:: text

   make gds THREADS=8 GRT_ALLOW_CONGESTION=1 GRT_REPAIR=0 GRT_ANTENNA_ITERATIONS=0 \
            DRT_END_ITER=6 DRT_ANTENNA_ROUNDS=0

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 44,689 logic cells, 12,111 flip-flops, 258 clock gates, 422,369 um2
   * - floorplan and scan
     - 43.5% at the floorplan (``archive`` 47.0% in the same outline)
   * - global placement
     - WNS +1.53 ns at ss, ideal clocks, placement parasitics
   * - scan stitching
     - eight chains of 1,513 and 1,514 flip-flops, chain 0 ending in 770
       ``ring_clk`` flip-flops behind the lockup latch
   * - clock tree
     - 258 gates, 385 gate drivers, 1,945 leaves, 43 taps, delay buffers
       in five passes; clk skew 0.546 ns, port registers 0.133 ns,
       insertion 5.004 ns; ring_clk 0.281, 0.105 and 2.812 ns (placement
       parasitics, ss)
   * - repair after the tree
     - setup +0.15 ns, hold +0.05 ns at both corners (placement
       parasitics), 530 hold buffers in functional mode
   * - global route
     - overflow 1,468 after 50 iterations (1,123 over macros); at global
       route parasitics WNS -1.58 ns, TNS -14.08 ns, hold -0.82 ns
   * - detailed route
     - six iterations after the first: 50,240, 32,841, 30,818, 10,729, then
       2,481 and 1,851 violations left (1,309 shorts, 542 spacing), 2.86 m
       of wire, 479,258 vias; 591 nets still break the antenna rules
   * - fill and GDS
     - 91,194 filler cells, 338,619 metal fill shapes on met1 to met5,
       KLayout merge with no orphan or empty cell; standard-cell
       utilization 52.9% (631,020 um2, taps included)

Sign-off
--------

``signoff run signoff/foyer_t2.toml --record`` on the final database and GDS,
fourteen jobs, about 20 minutes::

   SIGNOFF FAIL foyer_t2-cinema (not signed off): 22 passed; failed: routing,
   antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen,
   rebuilt, levels, faults, record

A second run on the same database with ``signoff/pending`` in place (six
jobs, 20 minutes) gave ``SIGNOFF OPEN foyer_t2-cinema (not signed off): 23
passed; open: routing, antenna, drc, lvs, slack, clocks, electrical``, so
every failure is listed, and its figures agree with ``runs/signoff.csv``
(record 19 of 19).

Passed: lock, design, size, bench, structure, grid, placement, macros,
crossings, equiv, rtl, parasitics, corners, coverage, gatesim, constrained,
exceptions, sdc, power, mutants, ir, goals. The figures went to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -1.274 ns at ss (28 of 24,881 endpoints, worst ``fq_parity`` to
       the precinct engine's read gate), +3.59 ns at tt, +4.34 ns at ff;
       hold -1.636 ns at ss, -1.055 at tt, -0.613 at ff (84 to 103
       endpoints, all at scan inputs ``SCD``); removal -1.413 ns (8 readback
       resets)
   * - clocks
     - port registers 0.975 ns from the mean at ss (``sp_rd_data[10]``, 5 of
       932 over 0.5 ns), clock-pin slew 507 ps at tt on 8 pins
   * - electrical
     - 3,468 pins over slew at ss, worst 36 ns on the scan enable net;
       100 over capacitance, worst 601 fF on single-load repair buffers
   * - routing
     - 1,831 router violations, 260 shorts
   * - antenna
     - 591 nets
   * - drc
     - 1,371 violations (m2.2 868, m1.2 419, m3.2 35, m4.2 28 and others);
       metal fill of the database missing from the GDS
   * - lvs
     - 52 shorts, 2,900 wires at the memories' edges, fill missing
   * - power and ir
     - 80.5 mW on the workload (62.0 mW in the memories, 10.2 mW in the clock
       network), static drop 0.043% (0.78 mV) fed over the 53 met5 straps
       of each rail

The project's own checks (``make signoff-own``, on the sign-off SPEF):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation
     - pass, 8 chains of 1,513 and 1,514 cells, 1,578-bit pattern
   * - four-state reset check (Icarus)
     - pass, 16 control outputs known after reset, 1,000 cycles
   * - clock report, ``clk``, ss
     - insertion 7.133 ns, skew 2.626 ns, port registers 1.024 ns: fail
   * - clock report, ``clk``, ff
     - insertion 2.544 ns, skew 0.921 ns, port registers 0.362 ns: fail
   * - clock report, ``ring_clk``, ss
     - insertion 2.824 ns, skew 0.291 ns, port registers 0.115 ns: pass
   * - floorplan and utilization
     - 52.9% after routing, over the check's 50% for ``cinema``: fail
   * - scan chain balance
     - pass, 0.07% spread

What the results say
--------------------

- The routed clock tree is far from the placement estimate (skew 2.6 ns
  against 0.55 ns). Its worst slew, 3.8 ns at ss, is on the delay buffers
  ahead of a readback leaf in the south street, whose gate driver stands
  beside its gate in the band, so the driver's net crosses the row through
  a gap and detours where the gap is full. The hold misses at ``SCD`` and
  the removal misses on the readback resets come from that skew. The next
  tree should put a gate's drivers on the side of the row where its leaves
  are, and the skew should be judged on a routed tree.
- The setup misses are clock gate enables. The gates sit three levels above
  the registers, so an enable launched at a leaf has about 1.3 ns less
  than a register-to-register path. Repair after the tree (at placement
  parasitics) met them; at route parasitics they miss by up to 1.27 ns.
- The scan enable tree left the clock gates' test enables on the port
  buffer, where case analysis hid them from the repair. flow/scan_stitch.py
  has been changed since (enables taken into the tree, a trunk level), and
  is not yet in a routed run.
- Routing: the global route kept 1,468 overflow, mostly a few nets driven
  straight over a memory, and detailed routing stopped after six
  iterations with 1,831 violations, which the DRC, LVS and shorts counts
  follow.
- The stream-out leaves out the metal fill, because the platform's layer
  map sends fill to a datatype that sign-off does not read as fill (it
  expects datatype 28 on the met1 to met5 fill layers).

Hand-off views
--------------

``make handoff`` with ``HANDOFF_DB`` and the other sources pointed at copies
of the final files (so that make does not rebuild the route with the default
settings) wrote every view in under three minutes: GDS, DEF, both netlists,
the abstract LEF, SPEF at the three corners (58,967 nets each), a Liberty
model per corner, the SDCs and the pin table. The first clock-to-output arc
of the models is 6.04 ns at ss, 3.28 ns at tt and 2.11 ns at ff at the
smallest load, which includes the 7 ns class insertion of this tree. They
describe a block that is not signed off.

Not run: timing repair and antenna repair after global routing (cut short
for time, see the settings above), an ECO on the routed database, and the
``archive`` revision's layout.

