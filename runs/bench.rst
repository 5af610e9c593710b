Bench on the first complete RTL
===============================

The first top-level bench run on the integrated RTL (commits up to 8503253,
``HULL_POINTS`` = 16) failed four of ten runs. The bench was written from the
interface note by a member who had not written the RTL, and the model's cases
are bit-exact at the pins, so each failure pointed at one word.

.. list-table::
   :header-rows: 1

   * - run
     - first failure
     - cause
     - fix
   * - ``workload``, ``orders``
     - header word 554 of ``workload``: expected ``0xf5e0960ea0328035``, got
       ``0x00000000f5e0960e``
     - the bit packer could close a packet on an empty 32-bit word when the
       last code-block-layer added no bits, and the output then read that
       word as the start of the next header
     - drain a word only while more than 32 bits wait (c648dec)
   * - ``short_frames``
     - watchdog in frame 5, ``hdr_valid`` low
     - the precinct engine's write-back half was a toggle that fell out of
       step after a frame with an odd number of precincts
     - half taken from the write-back address (ae40b57)
   * - ``reset_ring``
     - frame 1 spilled to ``0x50402600``, not the committed bases
     - a ``COMMIT`` whose response had already left the node was dropped by
       a ring reset 1 to 3 ``ring_clk`` cycles later
     - commit taken on the edge that samples its data word (5085286)

With those fixes every run passed. The mutant check then caught 25 of 30
mutants, one short of its bar. Three runs were sharpened (``slow_memory``
added, full skid buffers at a ``reset_clk`` point, a scan-test phase in
``reset_both``) and it caught 27 of 30 and 19 of 20 in control logic
(0420f83). The three survivors change no output at the pins, as given in the
verification notes. With ``HULL_POINTS`` set to 12 and the cases regenerated
(e296f1a), ``signoff run --only design,bench`` passes 15 of 15 items::

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 24 s
   figures: bench_pack_cycles=29070 bench_pack_cbls=14400 bench_ingest_cycles_per_cb=94.67

``cycles_per_cbl`` is 29,070 / 14,400 = 2.0188 against the goal of 2.025.
``signoff run --only coverage`` on the same tree reads 99.3% of lines and
98.5% of branches.

Not run yet: gate-level simulation, equivalence and crossings, which need the
final netlist.

Undefined bits of the shadow registers
--------------------------------------

A copy of ``rtl/ring_node.sv`` in which ``SPILL_BASE1`` low reads
``{base1_low, 12'h001}`` passed every bench run of d8850d7. The bench compared
the low base words in bits 15:12 only, and ``FRAME``, ``PRECINCTS`` and
``GRID_HIGH`` in their fields only, while the interface note (section
Register ring) has every bit that a register does not define read as zero.
From c65e956 every shadow register read is compared in all 16 bits, with the
undefined bits expected as zero. The faulty copy was run in a separate
worktree, and the RTL of main is unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - bench of d8850d7
     - bench of c65e956
   * - faulty copy, ``cinema``, ``--only design,bench``
     - 16 of 16 items pass
     - 5 of 16 pass, 11 of 12 runs fail
   * - faulty copy, ``archive``, ``--only design,bench``
     - not run
     - 5 of 16 pass, 11 of 12 runs fail
   * - RTL of main, ``cinema``, ``--only lock,design,bench,mutants,coverage``
     - 
     - every check passes (bench 16 of 16)
   * - RTL of main, ``archive``, ``--only lock,design,bench``
     - 
     - every check passes (bench 16 of 16)

Each failing run stops at pair 25, the reset-value read of register 0x12
(``ring_clk`` cycle 115 in nine runs, 122 and 132 in the other two)::

   BENCH FAIL ring_master ring cycle 115: pair 25    data word: expected 0x0000 (mask 0xffff), got 0x0001

``reset_both`` still passes on the faulty copy, since it starts from random
inputs and reads no shadow register back. The other figures of the c65e956
runs are those of d8850d7: 27 of 30 mutants caught, 19 of 20 in control
logic, ``cinema`` coverage 99.34% of lines and 98.55% of branches, ``archive``
99.67% and 99.48% (``-D revision=archive --only lock,design,coverage``),
and 28,943 packing cycles for 14,400 code-block-layers.

No case writes a one into an undefined bit (every write to 0x10, 0x12, 0x14,
0x15 and 0x17 has them at zero), so the check shows a defined field leaking
into an undefined one only where that field is not zero at the time of the
read.
