Run signoff-slice-2: the slice's second whole sign-off
======================================================

``signoff run signoff/ce_slice.toml -j 4 --record`` on the routed slice of
commit 6dc3a78 (three-beat expander, packed line stages, AXI control window,
M5 straps 4.32 um apart), 48 minutes. 25 checks passed; coverage and
mutants failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-slice-1
     - signoff-slice-2
   * - setup slack, func, SS
     - +17.0 ps
     - +11.3 ps
   * - hold slack, FF
     - +7.5 ps
     - +6.2 ps
   * - setup slack, scan_shift, SS
     - +90.9 ps
     - +79.2 ps
   * - clock skew, port skew
     - 25.0 ps, 11.7 ps
     - 35.2 ps, 16.9 ps
   * - static IR drop, VDD
     - 0.501%
     - 0.474%
   * - cells after synthesis, registers
     - 65,706, 17,706
     - 67,426, 18,218
   * - utilization
     - 58.2%
     - 57.5%
   * - control mutants caught
     - 70%
     - 65%

The checks rtl, ir and exceptions, which failed in signoff-slice-1, passed:
the packed line stages let the rtl check pair all 18,218 registers, and the
constraints were read in one state.

Failures
--------

``coverage``::

    error run: run test=random,seed=1 of ce_tb does not pass: BENCH FAIL port 5:
      expand tile 017c027 line 0 (code 8) written in cycle 5577, bound 5576

The coverage build starts its registers from other values, and its random
run took another path, in which an expand line missed the latency bound by
one cycle after read data with gaps. The cause was in the expander's tile
hand-over and is fixed in commit 5c15036 (400 of 400 seeds of the random run
pass). The bench check of the same run passed, since its start values led
elsewhere.

``mutants``::

    fail control: 65 % (at least 70), 13 of 20 caught
    survivor 92 (control): rtl/slice/slice_axi.sv:596: '!aw_valid_q' stuck at 0
    survivor 93 (control): rtl/slice/size_table.sv:71: '!pending' stuck at 0 in 'write_valid && !pending'

The draw moved with the RTL changes of this run. The bench is being extended
for these survivors.

``record``: the figures went to ``runs/signoff.csv`` in the run's own
checkout, which was not kept, so the next run writes them again.
