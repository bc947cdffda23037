Run signoff-top-3: the top passes sign-off
==========================================

``signoff run signoff/ce_top.toml --record`` on the top of commit 3e9f3f4,
beside the slice run signoff-slice-4 of the same slice GDS, 44 minutes. It
ends ``SIGNOFF PASS ce_top: 29 passed``, levels included. Its figures are in
``runs/signoff.csv``.

Change since signoff-top-2
--------------------------

signoff-top-2 failed the static drop, 3.62% on VDD and 4.19% on VSS against
the top's 2.5% share, with the worst point at the middle of a slice. The
analysis takes each slice's current in at the middle of each of its 44 M6
supply pins. From there the current ran along the 0.288 um pin to the
nearest M7 strap (up to 8.5 um at a 10.8 um pitch), up 0.544 um M7 straps,
and sideways on 1.6 um M8 straps to the M9 straps under the nearest pad
column, which lies up to 25 um away. The estimate of the M6 run alone was
8 mV and of the M8 run 12 mV.

The grid now has M7 straps every 2.7 um per rail, M8 straps 2 um wide
(the deck's widest) every 6 um per pair, and three 2 um M9 straps under each
pad. Each pad gets three points on each strap within its 16 um area, 855
points per rail. ``--only ir`` on this layout (with the slices' power from
signoff-slice-4) was run ahead of the whole run to take the rows off the
pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-2
     - signoff-top-3
   * - static IR drop, VDD and VSS
     - 3.62% and 4.19%
     - 1.39% and 1.49% (10.5 mV)
   * - setup slack, func at SS
     - +3.6 ps
     - +1.5 ps
   * - hold slack, func at FF
     - +5.8 ps
     - +5.6 ps
   * - setup slack, scan_shift at SS
     - +291.0 ps
     - +208.8 ps
   * - clock latency to the top's registers at SS, skew, port skew
     - 735 ps, 38.5 ps, 20.9 ps
     - 753 ps, 50.0 ps, 27.4 ps
   * - the top's own cell area, utilization of its rows
     - 5,288 um2, 81.8%
     - 5,294 um2, 81.8%
   * - power in the workload window, slices included
     - 634.6 mW
     - 634.4 mW
   * - levels
     - failed (slice run failed)
     - passed

Unchanged: coverage 99.9% of lines and 99.7% of branches, mutants 86.7%
drawn and 75.0% control, router and DRC violations 0 and 0.

The denser M7 straps take routing room from the top's signals: the routing
stage read -37.3 ps setup over 145 endpoints in the flow's own timing, and
the ECO stage closed it to +3.4 ps (flow) before sign-off. The setup margin
at sign-off is thin (+1.5 ps) and is the first figure to watch on any
later change.
