Run signoff-slice-4: the slice passes sign-off
==============================================

``signoff run signoff/ce_slice.toml --record`` on the slice of commit
6b06a16 (RTL frozen at ce2998f, the slice ending at its ECO stage with the
SRAM clock buffers moved), 18 minutes. It ends ``SIGNOFF PASS ce_slice: 27
passed``. Its figures are in ``runs/signoff.csv``.

Change since signoff-slice-3
----------------------------

signoff-slice-3 failed on slack (-0.5 ps on ``scan_in[13]``) and on the VSS
drop (0.718% at the clock buffer of size-table bank 0). The ECO stage's
setup margin of 20 ps (commit d5840ff) answered the first. For the second,
the clock stage now places each SRAM's clock buffer 6 um in front of the
SRAM's clock pin, past the halo and the first M5 strap beyond it, instead of
at the nearest leaf buffer, which legalized into the first sites beside the
macro. The rails of those rows are fed from one side only up to that strap.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-slice-3
     - signoff-slice-4
   * - setup slack, func at SS
     - -0.5 ps
     - +18.3 ps
   * - setup slack, scan_shift at SS
     - +83.3 ps
     - +74.7 ps
   * - hold slack (FF)
     - +6.5 ps
     - +8.6 ps
   * - static IR drop, worst rail
     - 0.718% (VSS)
     - 0.478%
   * - clock latency at SS, clock skew, port skew
     - 269 ps, 43.5 ps, 17.7 ps
     - 269 ps, 45.7 ps, 19.2 ps
   * - cell area after routing, utilization
     - 12,211 um2, 57.7%
     - 12,193 um2, 57.6%
   * - power in the workload window, with the SRAMs' estimate
     - 103.6 mW
     - 103.6 mW

Unchanged: coverage 99.8% of lines and 99.7% of branches, mutants 96.7%
drawn and 90.0% control, 66,611 cells after synthesis, 518.9 GB/s compress
and expand. DRC, LVS, gatesim, crossings and equivalence passed.
