Run signoff-top-2: the top's second whole sign-off
==================================================

``signoff run signoff/ce_top.toml -j 6 --record`` on the top of commit
9c6421c, beside the slice run signoff-slice-3 of the same slice GDS, 62
minutes. 27 checks passed, slack, gatesim, crossings, coverage, mutants and
drc among them. ir and levels failed. Its figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup and hold slack, both modes, SS to FF
     - +3.6 ps and +5.8 ps
   * - clock latency to the top's registers at SS, skew, port skew
     - 735 ps, 38.5 ps, 20.9 ps
   * - lines and branches covered
     - 99.9% and 99.7%
   * - mutants, drawn and control
     - 86.7% and 75.0%
   * - the top's own cell area, cells after synthesis
     - 5,288 um2, 18,994
   * - power in the workload window, slices included
     - 634.6 mW
   * - router and DRC violations
     - 0 and 0

Failures
--------

``ir``::

    fail drop/VDD: 3.6226 % (at most 2.5), 25.4 mV at u_slice2 (407.916, 127.257)
    fail drop/VSS: 4.1894 % (at most 2.5), 29.3 mV at u_slice3 (572.94, 126.873)

With the slice's run beside it, each slice copy now draws its own power
(about 100 mW), where signoff-top-1 had counted the slices at none. The drop
peaks in the middle of the inner slices, farthest from the bumps' straps
along the slices' M6 pins. The top's grid (M7 straps 0.544 um at 10.8 um,
M8 and M9 1.6 um) is too weak for 2.4 W/mm2. The IR-sum script reads 4.10%
on VDD and 4.91% on VSS against 3%. Both stay open in ``signoff/pending``.

``levels``::

    fail ce_slice: build/signoff/ce_slice/report.json says FAIL

The slice's run failed on slack and ir. The slack miss is repaired in the
layout that the repository builds now; the slice's VSS drop is open.
