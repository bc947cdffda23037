Run clean-1: one make signoff from a clean checkout
===================================================

``make signoff`` ran in a fresh clone of commit aade4c1 with an empty
``build/`` at 8 threads. It rebuilt both levels from the RTL to GDS and
views, proved each level's last netlist equal to its RTL, ran ``signoff
run`` whole at the slice and then at the top with ``--record``, and ran
every one of the project's own measurements on the same layouts. It ended
with "signoff: every step passed" after about two hours (7,162 s).

.. code-block:: text

   equiv-final: ce_slice equivalence of 6_eco with the RTL ... eqcheck exit 0
   equiv-final: ce_top equivalence of 6_eco with the RTL ... eqcheck exit 0
   SIGNOFF PASS ce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

At the top, ``levels`` passed on the slice's run of the same clone and the
three goals passed (the top's outline of 269,128 um2 against 269,200 at
most). Both layouts are byte for byte the ones built in the working tree
before the run (same DEF sums), since the flow repeats exactly at a fixed
thread count.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ce_slice``
     - ``ce_top``
   * - setup at SS, func
     - +17.8 ps
     - +9.7 ps
   * - hold at FF, func
     - +8.5 ps
     - +8.1 ps
   * - setup at SS, scan_shift
     - +77.1 ps
     - +290.1 ps
   * - clock latency, skew, port skew
     - 281 ps, 35 ps, 17 ps
     - 759 ps, 34 ps, 19 ps
   * - synthesized cells
     - 66,611
     - 18,999 of its own
   * - die area
     - 35,395 um2 (goal 35,430 at most)
     - 269,128 um2 (goal 269,200 at most)
   * - static IR drop, worst rail
     - 0.40%
     - 1.50%
   * - lines and branches covered
     - 99.8%, 99.7%
     - 99.9%, 99.7%
   * - DRC and router violations
     - 0, 0
     - 0, 0

``runs/signoff.csv`` was written by these two runs.

Own measurements
----------------

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
   * - flat timing, func SS
     - setup +9.7 ps, hold +25.1 ps (port inputs +10.3 ps)
   * - flat timing, func FF
     - setup +139.5 ps, hold +8.1 ps
   * - flat timing, scan_shift SS
     - setup +260.7 ps, hold +25.1 ps
   * - flat timing, scan_shift FF
     - setup +461.6 ps, hold +8.5 ps
   * - port-budget reference
     - flat and sign-off chose the same registers (func SS
       ``u_clock.tap_rst_n[4]``, func FF ``u_desc.entries[3][41]``)
   * - AXI clock arrival
     - slices' means 739.0 to 746.2 ps at SS, 476.6 to 484.6 ps at FF,
       2.7 to 14.0 ps after the top's own mean
   * - IR sum
     - VDD 0.395% + 1.397% = 1.791%, VSS 0.404% + 1.503% = 1.908%, limit 3%
   * - idle power
     - 2.0% (6.58 against 326.2 mW of standard cells, TT)
   * - SLVT share
     - slice 14.2%, top 13.5%
   * - utilization
     - slice 56.3% of the die (57.6% of the core), target 56% within 3 points; top 80.8% of the die
   * - scan shift
     - all 16 chains at both levels: 18,218 flops over 1,305 cycles in the slice, 115,415 over 7,723 cycles at the top
   * - four-state reset check
     - 4 passed (RTL and synthesized netlists of both levels)

Flat timing and the boundary clock read sign-off's extraction of each level,
so the port-budget reference is chosen by one rule on the same wires in
both. The flat run reports 4,478 drivers without parasitics, which were not
looked into.

The first attempt
-----------------

A first clean run at commit 9e87dc2 passed the slice's whole sign-off and
was stopped during the top's, when CI at the same commit showed that the
top's early run failed its exceptions check: the ring reset bound at the
slice pins, then in the sign-off SDC, matched no path in any mode. The
bound moved to constraints that only the layout flow reads (run top-4), and
this run started again from a clean clone.
