South row arrangements
======================

The south row of the first full run (spill, readback and staging memories,
2,049 of the 2,178 um core width) leaves two gaps of 64.2 um. Each gap
offers about 170 vertical tracks on met2 and met4 after the layer
adjustments and the met4 straps, about 340 for both, against the 429 nets
counted with pins on both sides of the row in fp2. We tried two ways of
opening the row against the present one. Every run used the cinema netlist
of RTL 704e30f, the flow's stages to global route at a placement density of
0.70, and the trial settings ``GRT_ALLOW_CONGESTION=1 GRT_REPAIR=0
GRT_ANTENNA_ITERATIONS=0``. The trial column is a 10-iteration global route
of the detailed placement without the tree (``make congestion
STAGE=dplace``). Overflow over macros counts the overflowing grid cells of
the congestion report whose centre lies on a memory.

.. list-table::
   :header-rows: 1

   * - arrangement
     - south gaps (um)
     - trial overflow
     - overflow at global route
     - over macros
     - worst clock net, half perimeter (um)
   * - present: spill, readback, staging in the south row, state memory in
       the band 400 um from the east edge (first full run, flow 13c6a8d)
     - 64.2, 64.2
     - 428
     - 1,468
     - 1,032
     - 1,527 (``ring_clk`` root)
   * - swap (fpS): spill, readback, state in the south row, staging in the
       band 400 um from the east edge
     - 165.8, 165.8
     - 1,149
     - 6,175
     - 5,476
     - 1,658 (``clk`` pair buffer)
   * - swap, staging 120 um from the east edge (fpU)
     - 165.8, 165.8
     - 5,391
     - not finished
     -
     -
   * - swap, row flush west with an open east end (fpV)
     - 110.6, 110.6, 110.6
     - 2,827
     - not finished
     -
     -
   * - open (fpT): spill and readback alone in the south row, staging and
       state side by side in the band
     - 811.4
     - not run
     - 47,379
     - 28,717
     - 2,140 (``ring_clk`` root)

The swap and open runs used the previous tree; fpU and fpV the tree with
cloned gates. Their global routes were stopped after the trial figures had
decided the question.

What the congestion maps show (``runs/south-row-present.png``,
``south-row-swap.png``, ``south-row-open.png``, overflowing grid cells in
red over the routed placement):

- Swapping the staging and state memories widens the south gaps as the
  review expected, and the gaps then carry their nets. But the staging
  memory is 683 x 417 um against the state memory's 480 x 398 um, so in
  the 500 um band it leaves channels of about 33 um above and below it over
  683 um of band width. Everything between the ingest and allocation logic
  in the west and the precinct engine and packet builder in the east must
  pass there, and global routing takes the shortest way over the staging
  memory and the south memories below it (5,476 of the overflow lies on
  memories). Moving the staging memory east (fpU) puts more of the east
  logic west of it and is worse again.
- Taking the staging memory out of the row puts two memories in the band,
  which closes it for 1,263 um, and the overflow grows thirtyfold.
- The present arrangement has the least overflow in every comparison. Its
  overflow lies in the two south gaps and on vertical wires straight over
  the staging memory from the east end of the band to the southeast street.

A look at the present arrangement from the plan's side showed that its east
south gap (x 1,430 to 1,495 um) opened under the state memory (x 1,298 to
1,778 um, 400 um from the east edge), so every net through that gap had to
turn into the 41 um channel below the memory, together with the memory's
own south-edge pins. The specification had put the state memory 120 um from
the east edge, where the gap opens into the band west of it. The same
trial route on the RTL of 087fcff:

.. list-table::
   :header-rows: 1

   * - state memory from the east core edge
     - trial overflow (``make congestion STAGE=dplace``)
   * - 400 um (first full run, RTL 704e30f)
     - 428
   * - 120 um (fpW, RTL 087fcff, tree with cloned gates)
     - 79

A full global route of the present arrangement at 400 um with the new tree
and every repair on (the closure's first attempt, flow 1d67cb1) had not
removed its overflow after three rounds of 50 iterations (25 minutes) and
was stopped.

We keep the present arrangement with the state memory 120 um from the east
edge. The band's east-west traffic, not the south
gaps, is the tighter resource, and any memory moved into the band costs more
than the gaps gain. The overflow left in the present arrangement is taken on
at its cause in the closure runs: no clock net crosses a row (the tree with
cloned gates), and the run record of the closure names what remains.

Not measured: the swap with streets of other depths, and the archive netlist
in the swapped arrangements.
