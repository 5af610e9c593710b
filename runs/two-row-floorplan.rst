Two-row floorplan
=================

The three-row floorplan of the first placement overflowed a trial global
route by 87,818, almost all of it where nets crossed a macro row. Every
memory has pins on its north and south edge, and met1 to met4 are obstructed
over it, so a row is a wall with doors only at its gaps. We therefore moved
the memories into a north row and a south row against the core edges and
left one centre band, 500 um high, across which all east-west traffic runs.
Eight memories are 4,449 um wide in all, more than two rows of a 2,170 um
core hold, so the state memory sits at the east end of the band beside the
precinct engine.

All runs below are of ``cinema`` (RTL of 33e7b2a, whose ``cinema`` logic
equals that of 704e30f) on the outline of the first placement, 2,170.74 by
1,449.76 um, judged by ``make congestion STAGE=gplace`` (met1 to met4,
adjustments 0.45, 0.35, 0.1, 0.1, ten congestion iterations) on the global
placement before repair.

.. list-table::
   :header-rows: 1

   * - run
     - rows
     - south street
     - density
     - WNS at placement (ns)
     - overflow
     - of it over macros
   * - fp2
     - 20 and 36 um from the core edges, gaps 40 and 60 um
     - 60 um
     - 0.60
     - +0.76
     - 4,812
     - 3,313
   * - fp3
     - flush, gaps 60.7 and 83.9 um
     - 90 um
     - 0.60
     - +0.76
     - 10,479
     - 7,847
   * - fpA
     - flush, registers fixed at their memory and block pins
     - 60 um
     - 0.60
     - -1.71
     - 41,684
     - 33,031
   * - fpB
     - as fpA, routability-driven placement
     - 60 um
     - 0.60
     - -4.57
     - trial route stopped
     - 
   * - fpC
     - flush
     - 60 um
     - 0.70
     - +2.20
     - 2,484
     - 1,945
   * - fpE
     - flush
     - 60 um
     - 0.75
     - +1.87
     - 2,825
     - 

What decided it:

- In fp2, 429 nets had pins both south of the south row and in the band.
  The two gaps and the two row ends carry about 280 vertical tracks on met2
  and met4, so the router went over the macros. The nets named most were
  the spill memory's read port, the staging write data (33), the readback
  read data (32) and the AXI read address skid (26).
- A wider south street (fp3) made it worse. The band alone holds the logic
  only at about 68% density, so at a target of 0.60 the placer spreads the
  overflow into the streets, and a larger street takes more logic whose
  nets then cross the wall.
- Fixing each register at the memory or block pin it connects to (fpA), on
  the side that the pin faces, kept the memory port registers right but
  pulled their logic across the walls: the histogram write address and
  select registers went into the north street, and the overflow over the
  north row rose to about 20,000. Timing-driven placement with routability
  on top (fpB) missed by 4.6 ns and its trial route was stopped. The anchor
  step was taken out of the flow.
- A target density of 0.70 (fpC) keeps more of the logic in the band. It has
  the least overflow and the best slack, and it is the floorplan that went
  on to the clock tree and routing.

The trial route at global placement did not predict the routed result.
On fpC the same trial gave 7,739 after scan stitching and detailed placement
and 10,445 after the clock tree and hold repair, and the flow's own global
route (30 iterations) ended at 14,637, nearly all of it over the south row
and around the state memory. Three causes were found and changed before the
final run:

- The scan chains were sorted by height alone within each half slab, so
  every shift wire crossed its half slab. Sweeping strips four rows high
  cut the shift nets' half perimeter from 642 mm to 345 mm.
- The header coder and output reached the east pins through the 41 um
  channels beside the state memory (about 400 overflow per tile there). The
  state memory now stands 400 um from the east edge, with those units east
  of it.
- Clock nets were limited to met3 and met4, and so crossed the rows on met4
  alone. They may now use met2 as well.

On the final outline (2,177.64 um, RTL 704e30f, flow 1fb0c82 and after)
the trial route at the clock tree gave 1,315, and the flow's global route
ended at 2,232 after 30 iterations and at 1,468 after 50, of which 1,123 over
macros. Most of what remains is a few nets driven straight over a memory,
each counted on every tile of its 460 um, such as the staging write data
registers, which sit beside the memory's write port in the south street
while their drivers are in the band above it.

One more arrangement was tried for that: the staging memory 40 um from the
east core edge, for a third way across the south row beside the header
units (fpG). It narrows the two gaps to 44.2 um, and its global route ended
at 4,670, so it was dropped.
