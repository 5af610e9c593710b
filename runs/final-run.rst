First full run to GDS
=====================

The ``cinema`` revision at RTL 704e30f went from synthesis to GDS in the
frozen outline (2,177.64 by 1,449.76 um core), with the flow of commits
05c88bc to FLOWCOMMIT, eight threads, and was then judged by a full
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

SIGNOFFRESULT
