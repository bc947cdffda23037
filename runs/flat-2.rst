Run flat-2: the project's own measurements on the signed-off layouts
====================================================================

The scripts of ``make signoff`` ran on the layouts of signoff-slice-4 and
signoff-top-3 (commit 3e9f3f4 for the layouts, scripts of commit 5dfc882),
with the flow's own extracted parasitics, each slice copy's read by
``read_spef -path``. ``make ir-sum`` read the two sign-off runs' reports.
Every step passed.

Flat timing
-----------

``scripts/flat_timing.tcl``, both netlists, one corner a session, the top's
sign-off constraints with the slices' SRAM derate:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - +4.8 ps
     - +23.6 ps
   * - func, FF
     - +135.1 ps
     - +6.9 ps
   * - scan_shift, SS
     - +6.6 ps
     - +23.6 ps
   * - scan_shift, FF
     - +347.9 ps
     - +8.6 ps

flat-1 missed by 2.6 ps at func SS on the top's input ports, because the
port budgets' reference register was chosen among the slices' registers as
well. The top's constraints now take the reference from a hook that the flat
script defines, which chooses among the top's own registers as the top's own
timing does with the slices as macros. Here it chose
``u_dispatch.stage_token[3][17]`` at SS, where the top's sign-off chose
``u_cpl.entry_beats[17]``. Both are the register nearest the mean of the
top's registers, and their arrivals were not compared. The worst endpoints
are again input ports, at +4.8 ps (slice 0's AXI inputs).

Static drop, both levels
------------------------

``scripts/ir_sum.py`` on the reports of signoff-slice-4 and signoff-top-3:

.. list-table::
   :header-rows: 1

   * - Rail
     - Slice
     - Top
     - Sum (limit 3%)
   * - VDD
     - 0.474%
     - 1.388%
     - 1.863%
   * - VSS
     - 0.478%
     - 1.495%
     - 1.973%

Clock arrival across the slice boundary
---------------------------------------

``scripts/boundary_clock.tcl``, func mode, midpoint of early and late
arrival. The top's registers average 703.7 ps at SS and the six slices' AXI
port registers 700.5 to 711.6 ps. Skew across the tile command boundary
(slice mean less spine mean) ran from -12.8 to +7.0 ps at SS, with the
widest pair 37.9 ps. The integration notes hold the table for each corner.

Power, SLVT, utilization, scan and reset
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
   * - idle against full-load standard-cell power, TT, flat
     - 6.71 against 327.2 mW, 2.1% (limit 15%)
   * - SLVT share
     - slice 12.3% of 84,183 cells, top 12.9% of 42,250 (limit 25%)
   * - utilization
     - slice 57.6% (target 56% within 3 points), top 81.8% with its slices
   * - scan shift through every chain
     - slice 18,218 flops in 16 chains, top 115,415 flops in 16 chains
   * - four-state reset check
     - RTL and synthesized netlists of both levels, 4 passed

The top's SLVT share fell from 22.8% in flat-1 to 12.9%. The cause was not
looked into.
