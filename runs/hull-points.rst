Hull points
===========

``HULL_POINTS`` sets the size of the hull stacks and of the layer assignment,
and the design takes the value whose logic cell count is nearest to the
planned 36,000. We synthesized the working tree of commit 1712233 (the first
complete RTL) at 12 and 20 with ``make synth FLOW_DIR=build/flow/hullN
HULL_POINTS=N``. The figures at 16 come from the first synthesis of the top,
a few commits earlier. The counts come from ``build/flow/hullN/synth/cells.rpt``
(logic cells leave out buffers, ties and macros).

.. list-table::
   :header-rows: 1

   * - ``HULL_POINTS``
     - logic cells
     - flip-flops
     - clock gates
     - standard-cell area (um2)
   * - 12
     - 44,783
     - 12,043
     - 257
     - 419,876
   * - 16
     - 46,599
     - 12,989
     - 273
     - 447,053
   * - 20
     - 49,410
     - 13,934
     - 289
     - 473,664

From 12 to 20 the design grows by 4,627 logic cells and 1,891 flip-flops,
about 2,300 cells for every four points, so the stacks are a smaller share of the design than the plan assumed. All
three values lie above 36,000, and 12 is the nearest, so the flow defaults to
``HULL_POINTS`` = 12. At 12 the design is still 22% over the planned 36,800
``cinema`` cells, which the outline absorbs (see the specification, section
Floorplan). Synthesis at 20 shows that the largest accepted value also
elaborates and maps.

Not checked here: whether 12 points per code-block keep the rate allocation
within the encoder's quality targets. That is a question for the model, not
for the flow.
