Run flat-1: the project's own measurements
==========================================

The scripts of ``make signoff`` ran on the layouts of signoff-slice-3 and
signoff-top-2 (slice and top at their ECO stages, commit 9c6421c), with the
flow's own extracted parasitics, each slice copy's read by ``read_spef
-path``.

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
     - -2.6 ps (TNS -12.5 ps)
     - +20.9 ps
   * - func, FF
     - +135.8 ps
     - +6.0 ps
   * - scan_shift, SS
     - +78.3 ps
     - +20.9 ps
   * - scan_shift, FF
     - +364.1 ps
     - +7.8 ps

At func SS the misses are on top input ports (``desc_data`` into the
descriptor queue) and one endpoint inside slice 2 (-1.1 ps). Flat, the mean
clock arrival from which the port budgets count includes the slices'
registers, so the reference lies later than in the top's own sign-off. The
slices' own endpoints lose no hold flat against alone. The run is open in
``signoff/pending`` as ``flat_timing_func_SS``.

Clock arrival across the slice boundary
---------------------------------------

``scripts/boundary_clock.tcl``, midpoint of early and late arrival from the
top's clock port, func mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers, mean
     - AXI port registers of slices 0 to 5, mean
   * - SS
     - 689.6 ps
     - 705.5, 704.0, 684.4, 703.9, 704.4, 703.2 ps
   * - TT
     - 530.1 ps
     - 541.2, 539.2, 525.1, 540.4, 540.9, 542.5 ps
   * - FF
     - 440.5 ps
     - 447.8, 445.4, 434.1, 447.2, 447.7, 450.8 ps

Skew across the tile command boundary (slice mean less spine mean) ran from
-17.4 to 25.4 ps at SS, with the widest pair 44.7 ps. The specification
states no limit for it, so the script reports it without a verdict.

Power, SLVT and utilization
---------------------------

``scripts/idle_power.py`` at TT, flat, SRAMs left out, activity from a
simulation of the workload run on the RTL, set by name on every flop output
(115,415 of 115,415), the top's input bits and the macro and gate outputs,
and propagated elsewhere:

.. list-table::
   :header-rows: 1

   * - Window
     - Standard-cell power
   * - full load, 371.9 to 1826.0 ns
     - 328.0 mW
   * - idle, 2279.1 to 4279.1 ns
     - 6.17 mW, 1.9% of full load (limit 15%)

SLVT share passed at both levels, utilization read 57.7% for the slice
(target 56 +- 3) and 81.8% for the top with its slices.
