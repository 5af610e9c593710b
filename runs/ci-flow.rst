CI flow
=======

``make ci-flow`` runs synthesis, the floorplan, scan replacement, taps and the
power grid, timing-driven global placement and scan stitching, and then
fails on any of these:

- ``flow/ci_checks.tcl`` in each mode: ``check_setup`` not clean, an
  unconstrained endpoint, an STA warning while the SDC is read (an object
  that matches nothing), a macro that is not fixed, lies outside the core,
  is off the manufacturing grid or overlaps another, a supply pin on no net,
  or ``check_power_grid -floorplanning`` failing on ``VDD`` or ``VSS``;
- ``signoff run signoff/foyer_t2.toml --early`` on the stitched database;
- ``scripts/check_floorplan.py`` on the stitched database.

The checks read the database after stitching, because the open scan pins of
the placed database are 24,222 unconstrained endpoints (``SCD`` and ``SCE``
of every flip-flop). ``check_power_grid`` runs in its floorplanning mode
because the cells are not legalized yet, so their rail pins do not touch
the rails (a full check there reported every cell's met1 pins as
``PSM-0038`` unconnected shapes). The cells' supply pins are checked by net
instead, and the full grid check belongs to the layout run.

Result and time
---------------

From an empty build folder (``make ci-flow FLOW_DIR=build/flow/ciclean``),
with 8 threads and one other 8-thread OpenROAD run on the machine:

.. code-block:: text

   ci: PASS                      (func)
   ci: PASS                      (shift)
   SIGNOFF PARTIAL foyer_t2-cinema (not signed off): 5 passed
   check: core 2170.74 x 1449.76 um, aspect 1.497, standard cells 561306 um2, utilization 47.4%
   check: PASS build/flow/ciclean/stitch.odb
   real    7m47.072s

Synthesis takes about 1.5 minutes of that and global placement about 4.5.
When only the RTL of a late stage changes, the stage keys (hashes of each
stage's inputs) rerun only the stages whose inputs changed, and a rerun with
nothing changed takes about two minutes, all of it checks.

The floorplan check fails on a bad input
----------------------------------------

In a scratch copy of the stitched database, ``hdr_valid`` was moved to the
west edge with ``place_pin``::

   check: MISS pin hdr_valid is on the west side, planned east
   check: FAIL /tmp/bad_pin.odb

and the check exited with 1.

Not covered by CI: detailed placement, timing with propagated clocks, the
fast corner and everything after placement.
