Run audit-1: time of the top's timing audit, and its time-out
==============================================================

On another machine of the same kind, a clean ``make signoff`` of release 1.0
ended both tops ``SIGNOFF FAIL``. The timing audit of ``func`` at SS, which
feeds the checks ``sdc``, ``exceptions``, ``constrained`` and ``clocks``, had
not finished within the command's time-out of 60 minutes. This run measures
that audit alone, finds what its time grows with, and sets the tops'
``patience`` from the measurement.

Measurement
-----------

``signoff run signoff/ce_top.toml --only sdc`` ran twice on the frozen top of
release 1.0 (DEF sum 773362a3d9f954845c518ff2d510922e), each into its own
folder, with signoff 1.6d on this 15-core machine. The first ran with the
machine otherwise idle. The second ran with ``-j 8`` beside whole sign-off
runs of the slice, the top and the ECO'd slice (``-j 8`` each, one after the
other and then two at a time), with a load average of about 20.

.. list-table::
   :header-rows: 1

   * - Run
     - Audit of func at SS
     - Check ``sdc``
     - Whole command, largest process
   * - machine idle
     - 2,652 s
     - 2,740 s
     - 2,740 s, 1.5 GB
   * - beside whole sign-off runs
     - 3,225 s
     - 3,322 s
     - 3,324 s, 1.5 GB

The audit of ``scan_shift`` ran beside it in the same time. The slower figure
is 3,322 s, and twice that is 111 minutes. ``patience = 3`` in
``signoff/ce_top.toml`` and ``signoff/ce_top_eco.toml`` gives the audit 180
minutes, which also leaves room for a machine that runs the whole flow 2.8
times slower, as the failing one did (25,127 s against 9,015 s in run
clean-3).

What the time grows with
------------------------

The audit traces the paths of every port on its own, once before the path
exceptions and once after them. The facts that it writes as it goes show
where the time went in the idle run. Each pass took about 22 minutes, and
the searches from input ports took nearly all of it, 0.26 to 0.36 s each for
``axi*_rdata``, the descriptor inputs and the ring inputs, while output
ports took about 0.02 s each.

``scripts/port_search_time.tcl`` times the same kind of search, a
``find_timing_paths -path_delay min_max`` from one port or to one port, in
an sta session of the routed top with sign-off's SS parasitics. It samples
30 ports of each direction.

.. list-table::
   :header-rows: 1

   * - Constraints
     - From an input port
     - To an output port
   * - as written, machine idle
     - 0.249 s
     - under 1 ms
   * - port budgets from the clock edge, no reference pin, machine idle
     - 0.282 s
     - under 1 ms
   * - as written, machine loaded
     - 0.585 s
     - under 1 ms
   * - without the path exceptions, machine loaded, at the same time
     - 0.503 s
     - under 1 ms

A search from an input costs the same whether the port feeds a slice pin
through one buffer (``axi*_rdata``) or a wide cone, and neither the reference
pins nor the six exceptions change it. It grows with the size of the timing
graph. The slice (83,965 cells besides fill, against the top's 38,966) took
0.620 s an input port where the top took 0.425 s in two sessions run side
by side. The slice's own audit, 685 input ports, took 22 minutes in its run
beside the top's.

The audit's time is therefore set by the top's 3,340 input ports, each
searched twice at a cost that follows the size of the netlist, and by the
load of the machine. The constraints give it no work that the design does
not need: every input carries the budget that the specification asks for,
the reference pins and the exceptions cost nothing measurable, and no
constraint was changed.

In run clean-4 the tops' audits ran with this time-out. Side by side, each
beside the other top's run, the check ``sdc`` ended after 3,402 s at
``ce_top`` and 3,690 s at ``ce_top_eco``, and after 3,830 s in the release
run of ``ce_top_eco``, which ran at 4 cores beside the measurements. The last
two are past the command's own 60 minutes, and all are inside 180.

What was not run
----------------

The audit was not timed on another machine, and the effect of load was
measured at one level of load only.
