First placement
===============

The first full run at ``HULL_POINTS`` = 12 went through detailed placement on
the outline of the specification (section Floorplan). Timing is met at
placement in both modes with ideal clocks. A trial global route on met1 to
met4 shows the design does not route yet: the streets cannot carry the
configuration buses and the histogram traffic, and the router spills over the
memories.

Timing
------

``make report STAGE=dplace MODE=func`` (and ``MODE=shift``), slow corner,
placement parasitics, ideal clocks, 0.36 ns setup and 0.05 ns hold
uncertainty, 5% OCV and 10% on the memories::

   stage dplace mode func corner ss_100C_1v60
   setup WNS 0.729 ns TNS 0.00 ns
   hold WNS 0.244 ns TNS 0.00 ns
   standard-cell area 568686 um2 (taps included, decap excluded)

   stage dplace mode shift corner ss_100C_1v60
   setup WNS 22.170 ns TNS 0.00 ns
   hold WNS 0.244 ns TNS 0.00 ns

The ten worst setup paths in functional mode, by unit:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - start unit
     - endpoint
   * - 0.729
     - ``u_dram_interface.u_spill_writer``
     - ``u_dram_interface.spill_aw_addr[30]_reg``
   * - 0.867
     - ``u_dram_interface.u_spill_writer``
     - ``spill_aw_addr[31]_reg``
   * - 0.926
     - ``u_dram_interface.u_spill_writer``
     - ``spill_aw_addr[28]_reg``
   * - 1.059
     - ``u_dram_interface.u_spill_writer``
     - ``spill_aw_addr[29]_reg``
   * - 1.130
     - ``u_dram_interface.u_spill_writer``
     - ``spill_aw_addr[27]_reg``
   * - 1.311
     - ``u_dram_interface.u_spill_writer``
     - ``spill_aw_addr[26]_reg``
   * - 1.417
     - ``u_rate_allocator.u_threshold_search``
     - ``u_threshold_search.difference[31]_reg``
   * - 1.486
     - ``u_dram_interface.u_spill_writer``
     - ``spill_aw_addr[25]_reg``
   * - 1.492
     - ``u_rate_allocator.u_threshold_search``
     - ``u_threshold_search.difference[30]_reg``
   * - 1.520
     - ``u_rate_allocator.u_threshold_search``
     - ``u_threshold_search.difference[27]_reg``

The spill address path runs from the port owner register through the slot
select into the address sum, 11.0 ns of logic in all, and ends in a chain of
``a21oi`` cells, so the adder there was mapped close to a ripple carry. The
threshold search path is the 32-bit budget difference. Both have margin at
placement, but the clock tree will take up to 0.6 ns of skew from them.

Routability
-----------

``make congestion STAGE=dplace`` routes globally on met1 to met4 with layer
adjustments of 0.45, 0.35, 0.1 and 0.1::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            207005        180510           87.20%            11 /  2 / 48660
   met2            241953        168237           69.53%             1 /  9 / 22092
   met3            253661        130733           51.54%             8 /  1 / 12150
   met4            168876         45269           26.81%             1 /  4 / 4916
   Total           871495        524749           60.21%            21 / 16 / 87818

That is with 10 congestion iterations (2 min 14 s). With the router's
default of 50 the total overflow stays at 118,079 after 21 min 42 s, so more
iterations do not help. We sorted the overflow of the congestion report by
place:

.. list-table::
   :header-rows: 1

   * - place
     - overflow
   * - over the four histogram memories
     - 24,061
   * - over the readback, spill, state and staging memories
     - 19,003
   * - streets
     - 6,765
   * - west and east bands
     - 133

Almost all of it is over the memories, where met1 to met3 have no capacity,
so the streets could not take the nets that cross the block. The nets named
most often in the overflowing cells are the four copies of the 400-bit
configuration (``u_ring_config.shadow``, ``u_config_crossing.holding``,
``cfg`` and the frame queue's ``stored_cfg``, about 13,700 mentions), then
``axi_wdata``, ``hist_rd_data`` and the histogram bank sums. The placement
picture shows why: the placer strung the ring node, the shadow and holding
registers and the committed configuration along the whole north street,
between the ring pins in the northwest and the users in both bands.

Fence attempt
-------------

We put the ring node, the crossing and the committed configuration (1,150
cells) in a region in the northwest corner of the west band, under the ring
pins. Global placement does honour a region only through a group, and then
it did not converge inside it (group overflow stayed at 1.02 in a 290 by
200 um exclusive region), and with an inclusive region of 290 by 260 um the
repair inside timing-driven placement stopped both times with::

   [CRITICAL RSZ-2008] buffering pin _66579_/Y: wire step options empty

A third try, outside the flow on the power grid database with plain (not
timing-driven) global placement, so that no repair runs inside the placer,
diverged twice (``GPL-0307`` at the default settings, ``GPL-0305`` with
``-max_phi_coef 1.02``). The region is therefore not in the flow. Scan replacement now keeps any group
membership, so a region can be tried again without that change.

Next
----

- RTL: the configuration is held four times at full width. The packing side
  needs only the geometry, order and layer count and the thresholds of each
  frame, and the histogram side only the budgets and bases, so the frame
  queue and the crossing can carry narrower words. This is the largest
  single lever on routing.
- Floorplan: the outline has to stay, so the streets can only grow by moving
  logic out of them. The next step is a region for the configuration once the
  resizer failure is understood, and a partial blockage over the horizontal
  streets so that they keep tracks for the nets that cross.
- The utilization after placement repair is 48.1% for ``cinema``
  (568,686 um2 over 1,182,979 um2), inside the range of the floorplan check.

Not run: clock tree, routing, the fast corner, and any timing with
propagated clocks.
