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
