Run eco-bench-1: directed test of the size-table bypass
======================================================

This run checks ``+test=table_bypass`` against the frozen RTL and against the
RTL of ``eco/size_table_bypass.patch``, under both rules of the reference
model. The test comes from ``eco/table_bypass_test.patch``, which is applied
to ``tb/`` from the top of the checkout with ``patch -p0``, as the RTL patch
is. Every run used copies of ``rtl/``, ``tb/`` and ``models/`` with the
patches applied, outside the checkout, and the simulator that
``tools/README.rst`` names, with seed 1 and 4 threads.

The test sets each case up in all six slices on tiles T to T + 5 of a base of
2,096,640 (1365 times 1536), with the table base at ``0xD000000000``. It first
runs a case with the write held late and the looked-up tile uncached, and
takes each slice's look-up cycle L0 from that slice's table read on AR. The
look-ups issued 14 to 19 cycles after the descriptor in slices 0 to 5 in
every case. It then holds the table beat (fills) or the last read beat of the
compress (allocations) so that the write is taken in each cycle from L0 - 4
to L0 + 3, and checks that the held beat was taken in the planned cycle, that
a miss shows its table read in L0 + 6, the number of table reads of each
looked-up tile against the model, the completions and the expanded data.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - Rule
     - Result
   * - frozen
     - frozen
     - every case and point passes
   * - frozen
     - eco
     - fails: C2 to C6 at exactly L0 - 1 and L0, the compare bits 8 to 25
       at both points, nothing else
   * - patched
     - eco
     - every case and point passes
   * - patched
     - frozen
     - fails with the same verdicts as the frozen RTL under the eco rule

The frozen RTL under the eco rule printed, for example::

  table_bypass: C2, expand of 60 cached, allocation of 1596, write at L0-1, eco rule: table reads of the looked-up tiles 0 0 0 0 0 0, model 1 1 1 1 1 1: FAIL
  table_bypass: C4, second expand of 60, fill of the first, 1596 cached, write at L0, eco rule: table reads of the looked-up tiles 2 2 2 2 2 2, model 1 1 1 1 1 1: FAIL
  table_bypass: compare round 1, index XOR 0000040 0000080 0000100 0000200 0000400 0000800, write at L0-1, eco rule: table reads of the looked-up tiles 0 0 0 0 0 0, model 0 0 1 1 1 1: FAIL

.. list-table:: Verdicts by case, frozen RTL with the eco rule and patched RTL with the frozen rule
   :header-rows: 1

   * - Case
     - L0 - 4 to L0 - 2
     - L0 - 1 and L0
     - L0 + 1 to L0 + 3
   * - C2, expand of 60 cached, allocation of 1596
     - pass
     - FAIL
     - pass
   * - C3, expand of 48 cached, allocation of 1596
     - pass
     - FAIL
     - pass
   * - C4, second expand of 60, fill of the first, 1596 cached
     - pass
     - FAIL
     - pass
   * - C4 with SLVERR on the first table read
     - pass
     - pass
     - pass
   * - C5, expand of 60 cached, fill of 1596
     - pass
     - FAIL
     - pass
   * - C6, expand of 48 cached, fill of 1596
     - pass
     - FAIL
     - pass
   * - C7, expand of 48 cached, fill of 60
     - pass
     - pass
     - pass
   * - C7, expand of 120 cached, fill of 1596
     - pass
     - pass
     - pass
   * - compare bits 0 to 7
     - 
     - pass
     - 
   * - compare bits 8 to 25
     - 
     - FAIL
     - 
   * - sector bit k with tag bit k + 8, k from 3 to 7
     - 
     - pass
     - 

C7 runs as two set-ups, 48 against a fill of 60 and 120 against a fill of
1596, each with its own sweep. C1 (write responses after 0 to 8 cycles, and the bunched fills after 0 and 4
cycles), C8 (an invalidate behind a fill and behind a compress of 60) and the
core reset passed in all four runs. With the patched RTL and the eco rule
every row passes. On the frozen RTL the same-tile hold and the allocation's
priority over fills keep C1 correct, as the plan says.

The compare-bit set-ups spread the 26 index bits over the six slices, six bits
a round, with tile 6 (L XOR 2^k) + s in slice s and L the local index of
60. The test adds five pairs of a sector bit and a tag bit (XOR ``0x808`` to
``0x8080``), which must not retag the looked-up sector, and fills the spare
slots of the last round with repeats of bits 0 to 4. The bunched-fill set-up
was traced once in slice 0 of a scratch copy: fill taken in D - 2, look-up of
48 in D - 1, done report in D, allocation taken in D + 2 and the look-up of 60
in D + 7.

Mutants
-------

Each mutant is one edit of the patched ``size_table.sv``. All 56 made
``+test=table_bypass`` fail. The table gives the first failing case.

.. list-table::
   :header-rows: 1

   * - Mutant
     - First failure
   * - ``forward`` compares bits 7:0 only
     - C2 at L0 - 1, expanded data differs from the model
   * - ``codes_q`` always takes the bank output
     - C4 at L0 - 1, expanded data
   * - ``retag`` never asserted
     - C2 at L0 - 1 and L0, missing table read
   * - ``forward`` and ``retag`` keyed on ``pending``
     - C2 at L0 + 1
   * - ``forward`` without bits 2:0
     - C7 (48 against 60) at L0 - 1, expanded data
   * - ``result_hit_q`` takes ``hit_q`` when ``forward``
     - C4 at L0 - 1 and L0, second table read
   * - ``forward`` is ``same_index`` alone
     - C4 at L0 + 1, and all three steps of C8 and the core reset
   * - bit k left out of ``same_index``, k from 0 to 25 (26 mutants)
     - the compare round of bit k at L0 - 1, expanded data (bit 1 first in
       C7)
   * - bit k left out of ``same_tag``, k from 8 to 25 (18 mutants)
     - the compare round of bit k, missing table read
   * - bit k left out of ``same_sector``, k from 3 to 7 (5 mutants)
     - the round of the sector and tag pairs, extra table read

Broken copies of ``tile_ctrl.sv`` on top of the patched RTL were run with
``+test=table_bypass`` to see the assertions fire.

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Result
   * - same-tile hold ends at the done report
     - ``lookup_after_own_compress`` fails, and the simulator exits 1. The
       ports show nothing, since the bypass forwards the compress's codes.
   * - invalidate passed without ``invalidate_ready``
     - C8 behind a compress fails at the ports, ``invalidate_alone`` stays
       silent because no write is offered or pending in the cycle of the
       invalidate
   * - fills go ahead of a waiting allocation
     - ``allocation_in_time`` fails, and C1 with bunched fills reads 50
       beats of the old packed data
   * - every look-up issued twice, in consecutive cycles
     - ``write_waits_once`` fails in ``+test=table_bypass`` and in
       ``+test=encodings``

Bench runs
----------

With both patches applied all twelve runs of the frozen bench passed, and so
did ``+test=latency,encodings`` as one run and ``+test=table_bypass``. The
wall times on 4 threads were 0.6 to 2.1 s for the frozen runs and 2.3 s for
``table_bypass``, which simulates 38.0 us against 58.0 us for
``reset_both``. Built with Verilator, ``table_bypass`` and
``latency,encodings`` also passed on the patched RTL (2.2 s and 1.3 s). The unpatched ``tb/`` is unchanged, and the frozen RTL with
the patched bench passes ``table_bypass`` under ``+rule=frozen``.

Not covered
-----------

* No make target runs the four combinations or the mutants yet; they were run
  by hand, and the required results were read from the verdicts.
* The bunched-fill look-up in D - 1 is placed by the look-up lead measured in
  C5 and is not visible at the ports. It was confirmed by a trace only.
* The broken copies for the assertions were made here by hand, not from
  ``eco/broken/``.
* A failed table read that returns DECERR rather than SLVERR was not run.
* The bench was also built with Verilator, where ``$error`` stops the run at
  the first failure, so the frozen combinations there give the first failing
  case only.
* The gate-level runs, coverage and the sign-off mutants of the ECO'd release
  were not run.
