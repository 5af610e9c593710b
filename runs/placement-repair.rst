Placement repair time
=====================

The first global placement of the full design at ``HULL_POINTS`` = 12 sat in
the repair step of its first timing-driven iteration for over ten minutes, at
an overflow of 0.63, where the whole placement of the bring-up top had taken
five. The placer's log stopped at::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 254, overflow: 0.632, keep resizer changes at: 1, HPWL: 2057104093
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     48210

Cause
-----

Stack samples (gdb) showed two things in turn.

- ``GraphDelayCalc::seedRootSlew`` and ``findInputDriverDelay`` for every
  repaired net. The ``scan_en`` input, with its driving cell, drove 12,300
  scan enable pins directly, and the timer seeded that input again after
  each change.
- ``EstimateParasitics::updateParasitics`` building a Steiner tree and
  reducing a very deep RC tree (``ReduceToPi::reducePiDfs`` dozens of frames
  deep). Every time repair resized a flip-flop, the 12,300-pin scan enable
  net lost its parasitics and was estimated again.

Fix
---

- Every port gets its own ``buf_4`` before global placement (``buffer_ports``,
  and ``insert_buffer`` for ``scan_en`` and ``test_mode``, which are held by
  case analysis).
- Scan replacement leaves the scan input and scan enable pins open. The
  stitching step after global placement connects the chains and drives the
  scan enable pins through a tree built by location (512 ``buf_4`` leaves of
  at most 32 pins, 32 ``buf_8`` branches).

.. list-table::
   :header-rows: 1

   * - 
     - before
     - after
   * - global placement with both timing-driven repairs
     - each repair about 10 minutes, stopped in the second after 16 minutes
     - about 4.5 minutes
   * - ``make place`` from the power grid on
     - not finished
     - 5 min 22 s

A standalone ``repair_design`` on a plain global placement with the old
netlist ran at about 1,000 nets a minute towards its end, for the same
reason, so the fix serves the repair stage too.
