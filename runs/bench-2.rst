Run bench-2: mutants at the top
===============================

``signoff run signoff/ce_top.toml --only mutants`` on the bench of run
bench-1 caught 22 of 30 drawn mutants (26 needed) and 15 of 20 control
mutants (14 needed). Each mutant is drawn in one instance, so a code or case
that the tests sent through only some slices left it alive.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
     - Test added
   * - 3
     - the base-4 fit of word 10 in slice 0
     - ``encodings`` sends every code 2 to 7, with deltas at their limits and
       random bases, through every slice under four masks, and fails when a
       slice misses a code
   * - 2
     - a drain count in slice 2's AXI manager
     - ``workload`` and ``incompressible`` check full rate on every port
   * - 15
     - the completion table's full flag
     - ``ordering`` sends 48 one-tile descriptors with completions held
   * - 16
     - a read of tile buffer B in the cycle of a write
     - ``errors`` holds write data back for long stretches behind 36
       back-to-back compress tiles
   * - 23
     - the ring tree's clock mux select
     - ``ring`` runs the ring on ``scan_clk`` with ``test_mode`` set and
       checks that the functional clocks then change nothing

After: 26 of 30 drawn mutants and 15 of 20 control mutants, which passes both
bars with no margin on the first. All twelve runs take 4.7 s in Verilator.

Left alive: 5 (code 5's base size in slice 3, which 111 to 125 code-5 lines
did not expose), 7 (a size-table RAM enable stuck on while idle, which may
change nothing but power), 19 (a delta bit of slice 2's expander that the
word masks may always block), and 25 (slice 4's clock-gate enable stuck on,
which the earlier random stream caught by chance and the current one does
not). Whether 5, 7 and 19 change any output has not been proved. The control
survivors 92, 95, 98, 99 and 100 have no test aimed at them yet.

The slice's mutant check, whose mutants are drawn from the slice's own
modules and run through the top's bench, caught 29 of 30 drawn mutants (one
more proved equivalent) and 14 of 20 control mutants, the second exactly at
its bar of 70%.
