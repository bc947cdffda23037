Run signoff-slice-1: first whole sign-off of the slice
======================================================

``signoff run signoff/ce_slice.toml -j 4`` on the routed slice of commit
b5c00c8 (synthesized before the expander change of bench-3), 44 minutes,
8.9 GB peak. 23 checks passed. The verdict was SIGNOFF FAIL on size, rtl, ir,
exceptions and record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +17.0 / +111.6 / +140.8 ps
   * - hold slack, func, SS / TT / FF
     - +16.4 / +11.9 / +7.5 ps
   * - setup and hold slack, scan_shift, SS
     - +90.9 and +16.4 ps
   * - clock arrival at the registers, clk, SS / TT / FF
     - 285 / 215 / 175 ps
   * - clock skew, port skew
     - 25.0 ps, 11.7 ps
   * - lines and branches covered
     - 99.5% and 98.7%
   * - mutants, drawn and control
     - 96.7% and 70.0%
   * - router violations, DRC violations
     - 0 and 0
   * - utilization, cell area
     - 58.2%, 12,049 um2 of cells and 7,629 um2 of SRAMs
   * - power in the workload window
     - 105.0 mW (54.8 mW of it the SRAMs' estimate)
   * - static IR drop, VDD and VSS
     - 0.501% and 0.49%

Failures and what was done
--------------------------

``size``::

    fail pending/*: nothing fails under the pending row ce_slice:size: remove the row

The row recorded that the locked cell limit misstates the specification's
estimate. Sign-off reads rows keyed by level and check as its own, so the note
now stands under a project key (``limit_ce_slice_cells``).

``ir``::

    fail drop/VDD: 0.50071 % (at most 0.5), 3.5 mV at clkbuf_leaf_46_clk (127.926, 12.15)

The worst points lie on M1 rails under a cluster of clock leaf buffers and AXI
clock gates near the south edge, while the average drop was 0.43 mV. The M5
straps now stand 4.32 um apart instead of 5.4 um, which shortens the rail
segments between via stacks by a fifth.

``rtl``::

    fail registers: 1359 of 17675 registers' next states differ from the RTL:
      u_compress_path.line_first[1], u_compress_path.line_first[2], ...

The equivalence of the same netlist with the synthesized one passed, as does
the team's own proof of 6_final against the RTL, so the pairing of registers
between the netlist and the check's reading of the RTL is in question. The
cause is being traced.

``exceptions``::

    fail paths: 4 of 14 exceptions match no path in any mode:
      set_max_delay at constraints/ce_slice/flow.sdc:125, ...

The constraints file was being edited while the run read it (the scan enable
bound went in above the crossing exceptions), so the line numbers point into
a mixed state. The check is repeated on the next whole run.

``record``: the run was made without ``--record``. The next whole run writes
``runs/signoff.csv``.
