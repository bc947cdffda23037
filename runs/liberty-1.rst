Run liberty-1: path exceptions that the slice's Liberty views leave out
=======================================================================

The top reads the slice only through its Liberty views. ``flow/lib/views.tcl``
writes them in one session per corner from the slice's layout (``6_eco``, or
``7_bypass`` for the ECO'd slice), its SPEF and ``constraints/ce_slice/flow.sdc``
without the driving cells, with ``write_timing_model``. The router's model
writer leaves out every path exception given with ``-through`` or ``-to``, and
each views log warns of it. This run lists the slice's exceptions, measures
what the views show in place of the lost ones, and compares it with the
constraints at SS and FF. No flow, constraint or build file was changed.

Exceptions of the slice
-----------------------

``flow.sdc`` holds five exceptions. ``func.sdc`` sets ``scan_enable_held``
and sources ``flow.sdc``, so it holds the four crossing exceptions and not
the scan enable bound, whose port it holds at 0 by case analysis.
``scan_shift.sdc`` does not source ``flow.sdc``: it holds scan enable at 1
and its own four crossing exceptions on the shift clocks. No file uses
``set_min_delay``, ``set_multicycle_path`` or ``set_clock_groups``.

.. list-table:: Path exceptions of the slice's constraints
   :header-rows: 1

   * - Exception
     - File
     - Read in
     - In the views
   * - ``set_max_delay 5000 -from [get_ports scan_en]``
     - ``flow.sdc``
     - layout flow, views
     - kept
   * - ``set_max_delay 740 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]``
     - ``flow.sdc``
     - layout flow, views, ``func``
     - lost
   * - ``set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]``
     - ``flow.sdc``
     - layout flow, views, ``func``
     - lost
   * - ``set_max_delay 740 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]``
     - ``flow.sdc``
     - layout flow, views, ``func``
     - lost
   * - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]``
     - ``flow.sdc``
     - layout flow, views, ``func``
     - lost
   * - the same four on ``scan_ring_clk`` and ``scan_core_clk``
     - ``scan_shift.sdc``
     - ``scan_shift``
     - no view is written from this file; each would be lost

How the arcs were measured
--------------------------

``scripts/view_exceptions.py`` runs ``scripts/view_exceptions.tcl`` in sta,
4 threads a session and two sessions at a time, once for each mode and
corner. A session reads what the views session reads: the kit's L and SL
libraries of the corner and the SRAMs' typical views, the layout's netlist
and SPEF, and the constraints copied without their ``set_driving_cell``
lines. The copy of ``flow.sdc`` is byte for byte the views'
``ce_slice.nodrive.sdc``. The session finds every port that reaches a path
from one clock to the other, and times each such arc with all exceptions
held and then with each one left out in turn (``unset_path_exceptions``,
checked with ``write_sdc``, and put back).

For an input, the figure that a view's setup arc holds is the pin-to-register
delay plus the setup time less the capture clock latency. A bound with
``-ignore_clock_latency`` counts the same delay without the latency. A hold
arc is the capture latency plus the hold time less the early pin-to-register
delay. The views are read at zero slew on the data and clock pins, as the
sessions have no drivers, and an output at its pin capacitance plus the
5 fF load. The views' clock-to-output arcs are written without the 5%
derate, which the level above puts on them as on any cell, so they are
compared with the derate. On the views' own constraints the timer and the
views agree within 0.7 ps on 31 of the 32 arcs measured at SS and within
0.2 ps on all 32 at FF. The exception is ``rst_n`` hold to ``clk`` with a
falling input at SS, 203.2 ps in the view against 199.7 ps from the timer
over all 2,536 paths. That arc lies within one clock, and no exception
touches it.

Results
-------

The paths from ``clk`` to ``ring_clk`` end at 233 registers: 163 scan
enables of ring flops, reached from ``scan_en``, the ring logic's
synchronizer of the core reset, reached from ``rst_n``, and 69 from core
registers. The paths
from ``ring_clk`` to ``clk`` end at the ring reset synchronizer, reached from
``ring_rst_n``, at the ``ring_wake`` output, and at 5 core registers. No path
runs from an input to an output. Every lost exception therefore touches port
arcs, and the rest of each crossing lies between registers inside the slice.
The figures are the worse input or output edge. Looser means that the view
accepts a later pin arrival than the constraints do. Tighter means that the
view adds a check or a delay that the constraints don't have.

.. list-table:: Arcs of the views that the exceptions touch, ``flow.sdc``, ``6_eco`` (ps)
   :header-rows: 1

   * - Exception
     - Kept or lost
     - Arc of the view
     - Tighter or looser
     - SS
     - FF
   * - ``set_max_delay 5000 -from scan_en``
     - kept
     - ``scan_en`` setup to ``clk`` and to ``ring_clk``
     - exact, the bound comes from the top
     - 934.7 and 39.9 (timer 934.1 and 39.8)
     - 494.6 and 30.0 (timer 494.6 and 30.0)
   * - ``set_max_delay 740`` ``ring_clk`` to ``clk``
     - lost
     - ``ring_rst_n`` setup to ``clk``
     - looser
     - 258.7: pin to register 123.4 within 740, setup arc -135.3
     - 155.9: 67.2 within 740, setup arc -88.7
   * - 
     - 
     - ``ring_clk`` to ``ring_wake``, late
     - tighter
     - 87.0: register to pin 125.5 within 200, arc 212.5 (202.3 as written)
     - 51.6: 67.7 within 200, arc 119.3 (113.6 as written)
   * - ``set_false_path -hold`` ``ring_clk`` to ``clk``
     - lost
     - ``ring_rst_n`` hold to ``clk``
     - tighter, no hold check in the constraints
     - hold arc 234.5
     - hold arc 143.2
   * - 
     - 
     - ``ring_clk`` to ``ring_wake``, early
     - neither, no hold check on either side
     - 182.1
     - 105.1
   * - ``set_max_delay 740`` ``clk`` to ``ring_clk``
     - lost
     - ``rst_n`` setup to ``ring_clk``
     - looser
     - 75.7: pin to register 169.1 within 740, setup arc 93.4
     - 45.2: 102.8 within 740, setup arc 57.6
   * - ``set_false_path -hold`` ``clk`` to ``ring_clk``
     - lost
     - ``rst_n`` hold to ``ring_clk``
     - tighter, no hold check in the constraints
     - hold arc -33.7
     - hold arc -18.8
   * - 
     - 
     - ``scan_en`` hold to ``ring_clk``
     - tighter, no hold check in the constraints
     - hold arc 46.8
     - hold arc 26.6

``scan_en``'s setup to ``ring_clk`` stays under its own 5,000 ps bound,
which outranks the crossing bound, so leaving the crossing bound out changes
nothing there. A Liberty arc cannot hold a path bound, so the views give the
plain arc and the top's constraints carry the same 5,000 ps bound. Both
sign-off modes hold ``scan_en`` constant at either level.

The two looser arcs credit the slice's own clock insertion against a bound
that counts no clock latency: 258.7 ps of the ``clk`` tree at the ring reset
synchronizer and 75.7 ps of the ``ring_clk`` tree at the ring logic's
synchronizer of the core reset (SS). The top bounds the same crossings to 740 ps with latency
ignored, so with the views it accepts ``ring_rst_n`` at a slice pin up to
875.3 ps after its launching edge, where the slice's constraints allow
616.6 ps (828.7 and 672.8 ps at FF). For ``rst_n`` it accepts 645.8 ps, where
570.2 ps are allowed (682.4 and 637.2 ps at FF). In the slice's own timing the
two paths keep 229.6 and 115.6 ps of slack at SS. The top's layout flow
bounds ``ring_rst_n`` to 430 ps at the slice pin; its sign-off and ``rst_n``
have no such bound. ``ring_wake``'s arc is tighter by the ``ring_clk``
insertion of its flop, so at SS the top keeps 527.5 ps of the crossing bound
behind the pin instead of the 540 ps output delay. The hold arcs belong to
crossings that the top's own constraints exclude from hold.

No exception can be rewritten without ``-to`` and keep its meaning, because
each port that takes part in a crossing also reaches registers of its own
clock. ``ring_rst_n`` reaches 94 ``ring_clk`` registers (338.5 ps from pin
to register with setup, arriving at 386.9 ps) and ``rst_n`` more than 200
``clk`` registers (at least 454.0 ps, arriving at 454.6 ps). A bound of
740 ps from the port without latency would leave the first 14.6 ps of
slack instead of 4,327.0 ps and fail the second by at least 168.6 ps at SS.
``flow/lib/views.tcl`` is therefore left as it is, and the two looser arcs
are given in the integration notes. How the model writer treats a ``-from``
bound with ``-ignore_clock_latency`` was not tried.

The ECO'd slice (``7_bypass`` and its views, ``flow.sdc``) gives the same
arcs and verdicts. ``ring_rst_n``'s setup arc is looser by 259.3 ps at SS and
156.2 ps at FF, its hold arc is 235.2 and 143.5 ps, and ``scan_en``'s setup
arc to ``clk`` is 935.2 and 495.0 ps. Every other figure of the table is
unchanged.

Scan shift
----------

The views hold no mode, and their arcs name the clock pins, so the top's
``scan_shift`` mode times them against ``scan_core_clk`` and
``scan_ring_clk``. The mode's four exceptions bound the same crossings by
the same 740 ps. With scan enable held at 1, ``rst_n``, ``ring_rst_n`` and
``ring_wake`` cross between the shift trees, and their figures are those of
the table at both corners. The views are written without case analysis, so
an arc within one clock covers the shift and the functional paths at once.
``rst_n``'s hold to ``clk`` in ``scan_shift`` is 183.2 ps at SS and
111.2 ps at FF, against 195.0 and 117.6 ps in the view.

What was not checked
--------------------

The model writer was not run; the views were compared as written. TT was
not measured. The 3.5 ps difference on ``rst_n`` hold at SS is not
explained. Each arc keeps its 200 worst endpoints; that cap was reached only
for ``rst_n`` and ``scan_en`` to ``clk``, where the largest figure lies
among them. The reference registers of the port budgets were picked by
sta's branch of ``/opt/signoff/sdc.tcl``. They move the slacks quoted
above but none of the arc figures. Whether the top meets the slice's bound
on the two reset pins was not measured here; flat timing times these paths
whole.

The script fails on a missing file, an unreadable line of the constraints,
a view or a session's output, and a session that stops. It was seen to fail
on a copy of ``ce_slice_SS.lib`` in which one ``timing_type : setup_rising``
line had lost its ``;`` (exit 1, "expected ';', found 'rise_constraint'" at
that line), and on a netlist that does not exist (exit 1).

Commands, from the top of the repository with WORK a scratch folder::

   python3 scripts/view_exceptions.py --work WORK
   python3 scripts/view_exceptions.py --level ce_slice_eco --modes flow --work WORK
   python3 scripts/view_exceptions.py --work WORK --corners SS --modes flow --reuse --views BROKEN_VIEWS
   python3 scripts/view_exceptions.py --work WORK --corners SS --modes flow --reuse --netlist build/ce_slice/6_missing.v

The first takes 6 sessions of 95 to 130 s each and about 1.4 GB each.
