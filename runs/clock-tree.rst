Clock tree
==========

The ``clk`` pin is at the southeast corner and the registers fill a band
2,170 um wide, so the farthest register is about 3.6 mm of wire from the pin.
Every register sits behind one of 258 clock gates, whose groups range from
one register to 400, spread over up to a millimetre. These trials were made
on the fp2 placement (`two-row floorplan`_), each measured by
``flow/clock_report.tcl`` at the slow corner in functional mode with
placement parasitics. The limits are 3.5 ns of insertion, 0.6 ns of skew and
0.25 ns between a port register and the mean arrival.

.. _two-row floorplan: two-row-floorplan.rst

.. list-table::
   :header-rows: 1

   * - tree
     - clk insertion (ns)
     - clk skew (ns)
     - port registers (ns)
   * - the tool's own tree from the pin (``clock_tree_synthesis``, sink clustering)
     - 7.158
     - 1.828
     - 0.775
   * - scripted trunk to twelve taps on one spine net, the tool's trees below the taps and gates
     - about 6.4
     - 2.58 (the tool's own skew report)
     - 
   * - scripted to the leaves, four section drivers, gate drivers at the leaf clusters
     - 4.968
     - 1.737
     - 0.833
   * - as above, gate drivers beside their gate
     - 4.708
     - 0.943
     - 0.554
   * - as above, six sections, delay buffers ahead of each gate driver until every branch is within 0.15 ns
     - 4.899
     - 0.668
     - 0.165

What the paths showed:

- Under the taps and gates, the tool built four levels of ``clkbuf_16``
  for a gate of 135 registers (1.7 ns), and the one spine net carried
  0.93 pF with 1.37 ns of slew. Its trees are balanced within each net but
  not across gates, so small and large groups land more than 2 ns apart.
- A gate that drives its far drivers directly sees up to 0.27 pF and takes
  1.13 ns. With the drivers beside the gate, the gate drives a short net and
  the drivers carry the long wires.
- Balancing by gate left the drivers of one gate apart by up to 0.9 ns,
  since they differ in load. Balancing each driver took the skew to 0.67 ns.
  The last step added 779 delay buffers (``clkdlybuf4s15``, ``s25``,
  ``s50``) in five passes.

The ring clock passed every figure on the same tree (insertion 3.147 ns,
skew 0.248 ns, port registers 0.132 ns).

Open after these trials: insertion is 1.4 ns over the limit. The root net
reaches six section drivers across the band (0.63 pF, 0.84 ns) and each
section driver its taps (up to 0.35 pF, 1.0 ns), so the trunk alone takes
about 2.4 ns before the gates. These figures rest on placement parasitics
and are not yet the routed tree's.

Shallow tree with cloned gates
------------------------------

The first routed run showed why the tree above was slow. It had seven cell
levels to a band register and eight to a street register, plus delay buffers
that were placed below the clock gates. A gate then clocked earlier than its
registers lost that time on its enable path, and a gate driver in the band
reached its street leaves through a gap. We rebuilt the tree in
``flow/clock_tree.py`` with five cells to every register (root, feeder,
section, tap and gate) and cloned every clock gate once for each cluster of
its registers, so the clone drives its registers directly. The structure and
the delay of each level are in the specification (doc/spec.rst, section
Clock tree).

- Clusters are limited by load as well as count. A cluster of 24 registers
  within 120 um carries about 0.1 pF of pins and wire, on which an
  ``sdlclkp_4`` gives about 300 ps of slew at the typical corner by its
  Liberty table, so a cluster stops at an estimated 36 fF.
  That gives 2,430 clusters (258 gates and 2,172 clones), about five
  registers each.
- The feeders stand at the street mouth of the two south gaps, and the root
  net stays in the south street. With all feeders at the band mouth of the
  gap nearest the pin, the far feeders carried 1.6 mm each and the insertion
  was 3.32 ns.
- Trim cells go only ahead of taps and clones. With a margin of 0.05 ns over
  the shortfall, a ``clkbuf_1`` overshot the latest branch, which raised the
  target each pass (2,564 cells and 3.62 ns after four passes). A cell is now
  added only where its delay fits, which leaves 316 cells.
- ``repair_design`` stopped on the first fanned-out enable net with
  ``[ERROR RSZ-3006] Failed to insert buffer before loads``, since the clones
  were dont_touch. The gates and clones are now fixed in place only.
- Each tap group's ``SCE`` pins get a ``buf_8``. An original gate left on
  its old scan enable net pulled that leaf net to its first cluster, 1 mm
  away (1.41 ns of slew in shift mode), so the gates join their group's
  buffer too. Fed from the nearest leaf, a buffer then joined nets that were
  already over the limit (1.21 ns), so it is fed from the lightest net whose
  driver is within 300 um.

The figures below are from ``flow/clock_report.tcl`` (``CORNER`` slow, fast
or typical, ``SDC=constraints/func.sdc``) on the tree that
``flow/clock_tree.py`` of commit a217e0b built from the fpS placement
(``build/fpS/dplace.odb``), with placement parasitics. The previous tree is
the scripts of commit 6a24d03 run on the same placement.

.. list-table::
   :header-rows: 1

   * - figure
     - previous tree
     - shallow tree
   * - clk insertion at ss
     - 6.168 ns
     - 3.169 ns
   * - clk skew at ss
     - 1.057 ns
     - 0.290 ns
   * - port registers from the mean at ss
     - 0.212 ns
     - 0.117 ns
   * - clk insertion, skew and port registers at ff
     - not run
     - 1.249, 0.141 and 0.062 ns
   * - worst clock-pin slew at tt (limit 0.150 ns)
     - 0.581 ns at ss, not run at tt
     - 0.131 ns
   * - ring_clk insertion, skew and port registers at ss
     - 2.633, 0.231 and 0.131 ns
     - 2.078, 0.244 and 0.154 ns
   * - tree cells
     - 258 gates, 397 drivers, 2,071 leaves, 46 taps, 6,207 delay buffers
     - 2,430 gates and clones, 314 buffers of ``clk``, 19 of ``ring_clk``,
       16 memory clock buffers, 316 trim cells, 245 scan enable buffers

The timing repair after the tree (``flow/cts_repair.tcl``, both corners) ran
on this tree and ended at ``worst slack max 1.29``, ``worst slack min 0.05``
and ``tns max 0.00`` with placement parasitics. After it, no enable net breaks
the slew, capacitance or fanout limits (worst slew 0.747 ns at a ``GATE``
pin, against 0.75, and at most 31 loads), and the worst setup slack at a gate
enable is +2.218 ns at ss. In shift mode the clones' ``SCE`` pins see at most 0.178 ns.

The shift-mode check also shows faults that the clock tree does not own. The
scan enable tree of ``flow/scan_stitch.py`` has 1.64 ns of slew at its trunk
inputs and 1.03 ns at register ``SCE`` pins on the placed database, before
the clock tree is built. Our buffers join its leaf nets, and the worst of
them sees 0.802 ns at its input, over the 0.75 ns limit.

Global route against the estimate
  We ran a trial global route of this tree in our own session, with the
  settings of ``flow/global_route.tcl`` (layer adjustments, clocks on met2 to
  met4, 50 congestion iterations, congestion allowed) on the tree database
  before repair, and read the clock report on the global-route parasitics
  (``estimate_parasitics -global_routing``). With the trunk's non-default rule
  in place (on an earlier build of the same tree, after repair), the router ended each round of 50 iterations with overflow left,
  dropped the rule from one net and started again
  (``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
  clk_feeder_band_8_net``, then ``clk_root_net``, about 8 minutes a round on
  three threads), so the trial cleared the rule from its 82 nets first. The
  route left 4,702 of overflow.

.. list-table::
   :header-rows: 1

   * - clk at ss
     - placement parasitics
     - global-route parasitics
   * - insertion
     - 3.169 ns
     - 3.832 ns
   * - skew
     - 0.290 ns
     - 0.789 ns
   * - port registers from the mean
     - 0.117 ns
     - 0.284 ns
   * - root net load
     - 0.41 pF
     - 0.53 pF
   * - feeder net load, latest branch
     - 0.39 pF
     - 0.52 pF
   * - worst clock slew
     - 0.624 ns
     - 1.028 ns (``clk_section_band_35/A``)

The routed trunk carries about a third more capacitance than the estimate,
and some section nets that reach into the gaps gain resistance on met2 (one
section's delay rose from 0.68 to 1.00 ns at 0.11 pF). The latest branches
are now the readback unit's, beside the south gaps. The difference is well
over 0.2 ns, so ``flow/clock_balance.tcl`` also runs on global-route
parasitics (``clock_parasitics`` set to ``-global_routing``). Each batch of
trim cells is then legalized and routed with ``global_route
-start_incremental`` and ``-end_incremental`` before the next estimate. Its
place is in ``flow/global_route.tcl``, right after the first
``global_route`` and ahead of repair, so that repair sees the trimmed tree.
A trim only adds delay, so it can lower the skew and the port register
offset but not the insertion.

We tried it on a second trial route of the same tree (50 congestion
iterations, congestion allowed). It did not converge. Each incremental route
moved the new trim nets and their neighbours through the congested gaps, and
the latest branch rose with every pass:

.. list-table::
   :header-rows: 1

   * - round
     - trim cells added
     - latest clk branch (ns)
     - earliest below it (ns)
   * - taps
     - 207
     - 3.83 before
     -
   * - pass 1
     - 2,079
     - 4.034
     - 0.843
   * - pass 2
     - 2,213
     - 4.250
     - 0.697
   * - pass 3
     - 1,149
     - 4.323
     - 0.478
   * - pass 4
     - 2,272
     - 4.988
     - 0.976

After the last pass the clock report read 5.397 ns of insertion, 1.040 ns of
skew and 0.418 ns at the port registers on that route's parasitics. So the
trim on routed parasitics is not in the flow yet. It should go in once
global routing ends without overflow, and the insertion on a routed tree
(3.83 ns) needs a faster trunk first, since trimming cannot lower it. The
root and feeder nets carry about a third more capacitance than estimated, so
the next step is to size their loads for the routed wire and to get the
trunk its non-default rule on met3 and met4 through a clean route.
