Run eco-bench-2: make targets of the size-table bypass test
===========================================================

This run records the first runs of ``make eco-rules``, ``make eco-mutants``
and ``make eco-assertions``, which repeat by make what run eco-bench-1 did by
hand. The recipes are in ``tools/eco_sim.mk``, the source copies and the
mutant table are handled by ``scripts/eco_sources.py``, and
``scripts/eco_verdicts.py`` reads the test's verdict lines. Every run used
seed 1, the simulator at one thread, two runs side by side, and a time-out of
300 s a run. Build output is in ``build/eco/tests/``.

Commands
--------

.. code-block:: sh

   make eco-rules
   make eco-mutants
   make eco-assertions

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Result
     - Wall time
   * - ``eco-rules``
     - 4
     - 4 of 4 runs as required
     - 7.5 s
   * - ``eco-mutants``
     - 56
     - 56 killed
     - 114.9 s
   * - ``eco-assertions``
     - 7
     - 7 of 7 runs as required
     - 12.5 s

A single run took 2.2 to 4.9 s and at most 693 MB.

Rules
~~~~~

Each of the four runs printed 90 verdicts in 17 set-ups. The judge requires
every set-up that the test has and every point of its sweep, and it checks
each point line against the set-up's summary. In the two runs that differ
from their rule it also requires that the table reads differ from the model
in exactly the slices whose compare bit lies in 8 to 25. The bench errors must
be the "differs from the rule" lines of C2 to C6 and of compare rounds 1 to 4,
and nothing else::

  eco-rules: frozen-eco, 17 set-ups, 90 verdicts, 9 set-ups differ from the rule, compare masks that differ: 0000100 0000200 0000400 0000800 0001000 0002000 0004000 0008000 0010000 0020000 0040000 0080000 0100000 0200000 0400000 0800000 1000000 2000000
  eco-rules: frozen-eco as required
  eco-rules: patched-frozen as required

The SLVERR sweep of C4 passes in all four runs, since the errored fill never
reaches the size table. The required result in the ECO plan names C4 without
that distinction.

Mutants
~~~~~~~

The 56 mutants are listed in ``eco/mutants/size_table.txt``: the seven of the
ECO plan, 26 bits of ``same_index``, 18 of ``same_tag`` and 5 of
``same_sector``. Each killed mutant gives its first failing point::

  eco-mutants: keyed_on_pending                 killed, first failure: C2, expand of 60 cached, allocation of 1596 at L0+1, 5 failing points, 2.84 s wall
  eco-mutants: forward_without_write            killed, first failure: C4, second expand of 60, fill of the first, 1596 cached at L0+1, 4 failing points, 2.92 s wall
  eco-mutants: same_sector_without_bit_7        killed, first failure: compare round 5, index XOR 0008080 0000001 0000002 0000004 0000008 0000010 at L0-1, 2 failing points, 3.40 s wall
  eco-mutants: 56 mutants, 56 killed

``keyed_on_pending`` fails C2 to C6 at L0 + 1, C4 among them.
``forward_without_write`` fails C4 at L0 + 1 and all three steps of C8 and
the reset.

Assertions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Run
     - Assertions that failed, the first one first
   * - ``allocation_in_time``
     - ``+test=table_bypass``
     - ``allocation_in_time`` 48 times, then ``lookup_after_own_compress``
       6 times
   * - ``lookup_after_own_compress``
     - ``+test=ordering``
     - ``lookup_after_own_compress`` 24 times
   * - ``invalidate_alone``
     - ``+test=table_bypass``
     - ``invalidate_alone`` 6 times
   * - ``write_waits_once``
     - ``+test=encodings``
     - ``write_waits_once`` 22 times

The patched RTL passed ``encodings``, ``ordering`` and ``table_bypass`` with
no assertion failing. The target requires the named assertion to be the first
to fail. With fills ahead of the allocation, the expand of 60 looks up while
the allocation still waits, so ``lookup_after_own_compress`` follows
``allocation_in_time`` in the same set-up.

The broken copy for ``invalidate_alone`` drops the wait for earlier commands
and for cache writes, and keeps the wait for table reads and for the fill
pipeline. A copy that passes the invalidate at once, as in eco-bench-1, does
not trip the assertion. The invalidate then leaves before the fill of 60
exists, so no write is offered or pending in its cycle, and only the port
check of C8 fails.

Checks of the targets
---------------------

Each target was run once on bad input and failed.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Result
   * - ``eco-rules``
     - ``ECO_RULE_EXPECT_patched-frozen=same``, a flipped row
     - 3 of 4 runs as required, exit 2
   * - ``eco-rules``
     - ``ECO_TIMEOUT=1``
     - "the run timed out" and no verdicts, 0 of 4, exit 2
   * - ``eco-rules``
     - copies of the frozen-eco log with a point line deleted, a verdict
       word changed to "passed", the table reads of one compare slice
       changed, and the log cut short with status 139
     - "no verdict line", "unparsed verdict line", "table reads differ from
       the model in slices [1]" and "crashed (exit 139, no end of bench)"
   * - ``eco-mutants``
     - a table with a mutant that changes nothing and one whose line is not
       in the file
     - ``SURVIVED`` and ``not applied``, exit 2
   * - ``eco-mutants``
     - one mutant with ``ECO_TIMEOUT=2``
     - ``TIMED OUT``, exit 2
   * - ``eco-assertions``
     - the ``write_waits_once`` break in place of the ``allocation_in_time``
       one, a comment-only patch for ``lookup_after_own_compress``, and the
       full invalidate break
     - 4 of 7 runs as required, exit 2
   * - ``eco-assertions``
     - a broken patch without its first line
     - "does not begin as a deliberate test bug", exit 2

Not covered
-----------

* A real simulator crash was not produced. The crash verdict was checked on
  a doctored log and status only.
* The test gives one verdict per compare round of six bits, so the judge
  tells the bits apart only by the table reads of each slice. The expanded
  data of a round is checked for all six slices together.
* Each run asks the simulator for one thread, but it starts two, and its
  user time reached 1.7 times the wall time. The targets therefore run two
  simulations at a time (``ECO_JOBS``).
