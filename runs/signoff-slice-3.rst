Run signoff-slice-3: the slice's third whole sign-off
=====================================================

``signoff run signoff/ce_slice.toml -j 6 --record`` on the slice of commit
9c6421c (RTL frozen at ce2998f, the extended bench, the slice ending at its
ECO stage), 34 minutes. 25 checks passed; slack and ir failed. Its figures
are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func and scan_shift at SS
     - -0.5 ps and +83.3 ps
   * - hold slack
     - +6.5 ps
   * - clock latency to the registers at SS, clock skew, port skew
     - 269 ps, 43.5 ps, 17.7 ps
   * - lines and branches covered
     - 99.8% and 99.7%
   * - mutants, drawn and control
     - 96.7% and 90.0%
   * - cells after synthesis, registers
     - 66,611 and 18,218
   * - cell area and SRAM area after routing
     - 12,211 um2 and 7,629 um2
   * - utilization, die
     - 57.7%, 153.1 x 231.1 um
   * - power in the workload window, with the SRAMs' estimate
     - 103.6 mW
   * - compress, expand and expand after an invalidate
     - 518.9, 518.9 and 518.9 GB/s
   * - static IR drop, VSS
     - 0.718%

Failures
--------

``slack``::

    fail setup/func/SS: -0.000506 ns (at least 0), scan_in[13] to u_tile_ctrl.ctx_dest[2][17]$_DFFE_PP_/SI

The flow read this path 15 ps met. Its port buffer drives 11 fF of wire to
the tile control at a slew of 214 ps in sign-off's extraction. The slice's
ECO stage now repairs setup up to 20 ps (commit d5840ff), and ``signoff run
signoff/ce_slice.toml --only slack`` on that layout passed all 36 items at
+15.2 ps setup and +8.1 ps hold. The whole run was not repeated.

``ir``::

    fail drop/VSS: 0.71843 % (at most 0.5), 5.03 mV at u_size_table.u_bank0_clock_buffer (19.386, 167.4)

The SRAM clock buffer of size-table bank 0 stands beside the SRAM, and the
drop peaks there alone. The run before (signoff-slice-2) read 0.474% with the
same grid, so the placement of that buffer decides it. It is open in
``signoff/pending``.
