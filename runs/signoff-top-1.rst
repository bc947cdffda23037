Run signoff-top-1: first whole sign-off of the top
==================================================

``signoff run signoff/ce_top.toml -j 6 --record`` on the top of commit
606cca3, routed through its ECO stage over the slice of the same commit, 55
minutes, 11.6 GB peak. 25 checks passed, drc among them (0 violations after
54 minutes). The verdict was SIGNOFF FAIL on gatesim, crossings, slack and
levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup and hold slack
     - +6.0 ps and -7.8 ps
   * - clock latency to the top's registers, SS
     - 817 ps
   * - clock skew, port skew
     - 43.1 ps, 20.6 ps
   * - static IR drop, VDD and VSS, at 285 bump points per rail, without
       the slices' current (no run of the slice had judged this GDS)
     - 0.54% and 0.34%
   * - the top's own cells and registers after synthesis
     - 19,026 and 6,107
   * - the top's own cell area, placed cells
     - 5,247 um2, 42,355
   * - die
     - 981.1 x 274.3 um
   * - power of the top's own cells in the workload window
     - 12.6 mW
   * - lines and branches covered, mutants drawn and control
     - 98.9%, 98.5%, 86.7%, 75.0%
   * - router and DRC violations
     - 0 and 0

Failures and what was done
--------------------------

``slack``::

    fail hold/func/FF: -0.007814 ns (at least 0), desc_data[120] to u_desc.in_data[120]$_DFF_P_/D;
      118 of 17076 endpoints miss

The input ports' windows were about 20 ps wide, because the port budgets
count from a register at the mean arrival and the 5% derate acts on some
800 ps of tree on both sides. The tree is now built from BUFx12 to BUFx24
spaced up to 150 um apart (the top's registers at 732 ps instead of 819 ps
at SS), and the ECO stage keeps 8 ps of setup and 4 ps of hold for the
difference between sign-off's extraction and the flow's. ``--only slack`` on
that layout passed all 36 items, +3.6 ps setup and +5.8 ps hold.

``gatesim``::

    fail synth/test=workload: fails from seed1, seed2, ones: %Error: line_packer.sv:257:
      Assertion failed in ce_tb.dut.u_u_slice0.u_compress_path.u_line_packer

At the top the slices are simulated as RTL from random starts, and the
slice's reset can read high in the first cycles, so the line packer's
assertions fired at 0 ns. They now wait for a first reset (commit ce2998f).

``crossings``: two entries for the reset ports in scan_shift, a mode the
check does not search, and a source pattern ``u_cpl.*`` matched nothing. They
are removed.

``levels``::

    fail ce_slice: no run of its own has judged this GDS

The slice's whole run of this GDS had not been made; the next top run follows
one.
