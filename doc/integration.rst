Hessonite-CE integration notes
==============================

You integrate the engine as one hard block, ``ce_top``, of 981.1 x 274.3 um
in ASAP7. It contains six hardened ``ce_slice`` instances in one row and the
spine along their north edges. The block routes signals up to M7 and carries
power on M8 and M9. Its AXI ports face the six L2 slices along the south edge,
and all other ports enter at the west end of the spine. The ports, registers
and formats are specified in *Hessonite-CE interface*, and the design in
*Hessonite-CE plan*.

Hand-off views
--------------

You receive two releases of the engine. The frozen release is the design of
the first sign-off, and the ECO'd release is the same design with the
size-table bypass ECO (*Hessonite-CE ECO plan*). ``make handoff`` collects
each release into a folder of its own, ``build/handoff/frozen`` and
``build/handoff/eco``, with the same file names in both.

The views, tables and figures in these notes are those of release 1.0.1's
layouts, each with the run that made it. The layouts with the mended tile
control (run clean-5) are signed off but have no hand-off yet, and their
clock arrivals, reference registers and Liberty arcs are their own.

.. list-table:: Files of one release
   :header-rows: 1

   * - File
     - Corner or mode
     - Contents
     - Taken from (frozen, ECO'd)
   * - ``ce_top.gds``
     - 
     - the top with the six slices merged under their instances, pins on
       their drawn layers. The SRAMs stand as their LEF abstracts.
     - ``build/ce_top/6_eco.gds``, ``build/ce_top_eco/7_bypass.gds``
   * - ``ce_slice.gds``
     - 
     - the slice alone, as it is merged into the top
     - ``build/ce_slice/6_eco.gds``, ``build/ce_slice_eco/7_bypass.gds``
   * - ``ce_top.lef``, ``ce_slice.lef``
     - 
     - outline, pins and obstructions of each level
     - ``views/`` of each level's build folder
   * - ``ce_top_SS.lib``, ``ce_top_TT.lib``, ``ce_top_FF.lib``, and the
       same for ``ce_slice``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - interface timing of each level from its routed database, written in
       a session that reads that corner's libraries alone
     - ``views/`` of each level's build folder
   * - ``ce_top.v``, ``ce_slice.v``
     - 
     - Verilog of each level after its last layout stage, the top with the
       slices as instances, fill and tap cells included
     - the ``.v`` beside each GDS
   * - ``ce_top_SS.spef``, ``ce_top_TT.spef``, ``ce_top_FF.spef``, and the
       same for ``ce_slice``
     - SS, TT, FF
     - sign-off's extraction of each level, the top's without the slices'
       inside. The kit has one set of extraction rules, so the three files
       of a level carry the same parasitics.
     - ``build/signoff/CONFIG/parasitics/``, CONFIG being ``ce_top``,
       ``ce_slice``, ``ce_top_eco`` or ``ce_slice_eco``
   * - ``ce_top_MODE_CORNER.sdc`` and ``ce_slice_MODE_CORNER.sdc``, such
       as ``ce_top_func_SS.sdc``
     - ``func`` and ``scan_shift``, each at SS, TT and FF
     - the constraints that each level was signed off with, stand-alone
       (below)
     - ``constraints/LEVEL/MODE.sdc`` by ``scripts/handoff_sdc.py``
   * - ``ce_slice_budgets_SS.sdc``, ``ce_slice_budgets_TT.sdc``,
       ``ce_slice_budgets_FF.sdc``
     - ``func``
     - the slice's clocks and port delays alone, with the references of
       ``ce_slice_func_CORNER.sdc``
     - ``constraints/ce_slice/func.sdc`` by ``scripts/handoff_budgets.tcl``
   * - ``ce_top_flat_timing.rpt``
     - ``func`` and ``scan_shift`` at SS and FF
     - figures of the flat timing of the top with its six slices, and the 20
       worst setup and hold paths of each mode and corner with their slack
     - ``build/measure/flat_timing``, ``build/measure_eco/flat_timing``
   * - ``manifest.txt``
     - 
     - one line for each file above: name, size in bytes, SHA-256 and the
       file or files that it was taken from
     - 

For flat timing you read each level's netlist and its SPEF, the slices' with
the path of their instance. A timer that keeps only the nets inside each
slice copy drops the slices' port nets, whose wire inside the slice reaches
38.5 fF on ``axi_awaddr[18]``: ``scripts/spef_stitch.py`` writes the top's
SPEF with those nets joined in at the slice pins, which is what the flat
measurements read (run flat-3). The Liberty views are written from the
constraints without their driving cells, so the slow clock-to-output of the
driving cell is not counted into every arc.

``make handoff`` first makes the views of both tops (``make BLOCK=ce_top
views`` and the ECO's make line of ``eco.mk`` with ``views``). The slices'
views come with their layouts. Run it at the thread count that built the
layouts, which is the default, because every stage's stamp includes it and
another count would rebuild each level from its floorplan. The goal fails, and
removes the release's earlier hand-off, when a view or its source is
missing or empty, or when a source no longer matches its layout:

* a GDS or netlist is older than the database of its stage, or the top's GDS
  is older than the slice's,
* the views stamp of a level holds another database than the present one,
  or a view is older than that stamp,
* a Liberty file's session log reads another corner's libraries, or the
  file's library name, voltage or temperature is not that of its corner,
* sign-off's ``report.json`` is missing, which means that the run has not
  finished, or records another DEF than the present one,
* a mode SDC differs from the one that sign-off read, or a shared file that
  it sources differs from the one that the last layout stage read,
* sign-off's timing table of a mode and corner is missing, or the reference
  found for a stand-alone SDC is not the one in that table,
* the flat-timing log names other netlists, or its summary is older than the
  netlists or sign-off's SPEF of either level.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

Every port delay counts from the register whose clock arrival lies nearest
the mean arrival of its clock over the level's own registers, the SRAMs and
the slices left out (the reference). The project's constraints find that
register with a helper of the sign-off installation, on the layout and its
parasitics, so it can differ from corner to corner. The hand-off SDCs hold
the result instead: there is one file for each mode and corner, and each
port delay names its reference as ``-clock CLOCK -reference_pin [get_pins
{PIN}]``. A file contains the mode's constraints with the shared file
written in place, their comments and the reasons of the exceptions, and
``set_propagated_clock [all_clocks]`` where the helper propagated the
clocks. It needs nothing but your timer. Its header names the level, mode,
corner, layout (with the MD5 of its DEF) and the sign-off run.

``scripts/handoff_sdc.py`` finds each reference in an openroad session of
the level's netlist, sign-off's SPEF of the corner and the project SDC with
the helper, read as sign-off reads them, and fails unless the reference is
the one in sign-off's timing table (``timing/MODE/CORNER/sta.tsv``). The
session reads the layout's LEF, because the helper tells macros from
registers by it. A plain sta session counts the slices' clock pins into the
top's mean and picks another register.

``make handoff`` then runs ``make handoff-sdc-check``. It reads each file in
an sta session in which ``source`` fails and no command of the helper
exists, and a session of the project SDC with the helper on the same
netlist, SPEF and Liberty files. The worst setup and hold slack of the port
paths to every endpoint must agree within 0.5 ps, and so must every such
endpoint that sign-off's timing table lists with the same start point. Both
sessions read the Liberty files that sign-off reads, the SEQ libraries from
sign-off's own copies in its run folder. The check also compares the worst
path between registers with sign-off's table, to show that the session
times as sign-off does. ``make handoff-sdc-negative`` moves the AXI output
delay of ``ce_top_func_SS.sdc`` from 300 to 320 ps and passes only if the
check then fails.

.. include:: handoff_references.rst

Port budgets of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~

The slice is closed against these budgets in ``func``. Each delay counts from
the slice's register whose clock arrival lies nearest the mean arrival of
its clock over the slice's registers (the reference). In ``scan_shift`` the
scan ports take 5,200 ps and -20 ps in, and 5,200 ps and 0 ps out, on the
shift clocks, and the other ports keep these figures.

.. list-table:: Budgets at the ports of ``ce_slice`` in ``func`` (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
     - Reference
   * - ``axi_rdata*``
     - ``clk``
     - 380, 0
     - 
     - reference register of ``clk``
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bid*``,
       ``axi_bresp*``, ``axi_arready``, ``axi_rvalid``, ``axi_rid*``,
       ``axi_rresp*``, ``axi_rlast``
     - ``clk``
     - 380, -50
     - 
     - reference register of ``clk``
   * - AXI outputs (``axi_*``)
     - ``clk``
     - 
     - 340, 0
     - reference register of ``clk``
   * - ``tcmd_valid``, ``tcmd_data*``, ``tdone_ready``, ``rst_n``
     - ``clk``
     - 150, 0
     - 
     - reference register of ``clk``
   * - ``tcmd_ready``, ``tdone_data*``
     - ``clk``
     - 
     - 250, 0
     - reference register of ``clk``
   * - ``tdone_valid``, ``slice_busy``
     - ``clk``
     - 
     - 400, 0
     - reference register of ``clk``
   * - ``scan_in[0]`` to ``scan_in[14]``, ``scan_out[0]`` to
       ``scan_out[14]``
     - ``clk``
     - 400, -20
     - 400, 0
     - reference register of ``clk``
   * - ``scan_en``
     - ``clk``
     - 300, 0
     - 
     - reference register of ``clk``
   * - ``ring_in_valid``, ``ring_in_data*``
     - ``ring_clk``
     - 2,600, -20
     - 
     - reference register of ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data*``
     - ``ring_clk``
     - 
     - 2,600, 0
     - reference register of ``ring_clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 2,600, -20
     - 2,600, 0
     - reference register of ``ring_clk``
   * - ``ring_rst_n``
     - ``ring_clk``
     - 300, 0
     - 
     - reference register of ``ring_clk``
   * - ``ring_wake``
     - ``clk``
     - 
     - 540, 0
     - the ``clk`` edge, without clock latency

Exceptions that the slice's views leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's Liberty views are written from its layout constraints, and the
writer leaves out every path exception given with ``-to``. Inside the slice
the crossings between ``clk`` and ``ring_clk`` are bounded to 740 ps with
clock latency ignored and have no hold check. Where a slice pin takes part in
a crossing, its view arc is that of an ordinary path, with the slice's own
clock insertion folded in (run liberty-1; the ECO'd views differ by at most
0.6 ps). The bound on ``scan_en`` has no ``-to`` and is kept.

.. list-table:: Slice pins on a crossing, views against the slice's bounds (ps, SS and FF)
   :header-rows: 1

   * - Pin
     - Arc
     - Slice's bound
     - View
     - Effect
   * - ``ring_rst_n``
     - setup to ``clk``
     - pin to register 123.4 and 67.2, within 740 from the launching edge
     - -135.3 and -88.7
     - looser by 258.7 and 155.9
   * - ``rst_n``
     - setup to ``ring_clk``
     - pin to register 169.1 and 102.8, within 740
     - 93.4 and 57.6
     - looser by 75.7 and 45.2
   * - ``ring_wake``
     - clock-to-output from ``ring_clk``
     - register to pin 125.5 and 67.7, within 200
     - 212.5 and 119.3 with your 5% derate
     - tighter by 87.0 and 51.6
   * - ``ring_rst_n``, ``rst_n``, ``scan_en``
     - hold to the other clock
     - no check
     - 234.5 and 143.2, -33.7 and -18.8, 46.8 and 26.6
     - tighter

Your constraints bound the same crossings to 740 ps with clock latency
ignored, so the two setup arcs let a late reset through. You must deliver
``ring_rst_n`` to every slice pin within 616.6 ps (SS) and 672.8 ps (FF) of
its launching ``ring_clk`` edge, and ``rst_n`` within 570.2 ps and 637.2 ps of
its launching ``clk`` edge, clock latency ignored. The views alone accept
875.3 and 828.7 ps, and 645.8 and 682.4 ps. Bound both pins at the slice pin,
as the top's layout flow does for ``ring_rst_n`` (430 ps), or take them from
flat timing, which times the whole path. The hold arcs need nothing, because
your constraints exclude every path between ``clk`` and ``ring_clk`` from hold
and hold ``scan_en`` in both modes. At SS ``ring_wake``'s arc leaves your core
synchronizer 527.5 ps of the 740 ps bound, 12.5 ps less than the 540 ps output
delay of the slice's budget. The same applies in ``scan_shift`` with
``scan_core_clk`` and ``scan_ring_clk``. No exception was carried into the
views or the budgets: each crossing port also reaches registers of its own
clock, so a bound without ``-to`` would also bound those paths.

Size-table bypass ECO
---------------------

The ECO changes the slice's internal logic beside the two size-table banks.
It adds 238 cells and removes one (``u_size_table._05040_``), resizes and
moves none, and changes no pin, port or outline (run eco-1). It is made
once in ``ce_slice``, so all six instances take it. The top's layout is
unchanged, because the ECO'd slice views needed no repair at the top, which
``make eco-top-unchanged`` asserts by comparing the top stage's DEF and
netlist with the frozen ones. The ECO'd top is signed off as that layout with
the ECO'd slice's LEF, Liberty and GDS, like any other level, and has no
frozen check of its own (``ce_top_eco`` in run clean-4).

The table gives what the ECO changes in each view. It was found by comparing
the built files of the two releases byte for byte with ``cmp``, and where
they differ, by the comparison named.

.. list-table:: Views of the ECO'd release against the frozen release
   :header-rows: 1

   * - View
     - Change
     - How it was compared
   * - slice GDS
     - changed (129,680,186 against 128,550,314 bytes)
     - ``cmp``
   * - slice LEF
     - byte-identical
     - ``cmp``, which the ECO stage of the top also requires
   * - slice Liberty, SS, TT and FF
     - changed in arc values only, with the same pins
     - ``cmp``, and the pin names of both files
   * - slice netlist
     - 238 cells added, ``u_size_table._05040_`` removed, no cell
       resized
     - instance names and cells of both netlists, fill and tap cells left
       out
   * - slice SPEF
     - changed, with the nets of the new cells
     - ``cmp`` of the flow's extraction (``6_eco.spef`` against
       ``7_bypass.spef``)
   * - top GDS
     - changed, because it merges the ECO'd slice under all six instances
     - ``cmp``. The top's DEF is byte-identical, so the top's own shapes
       are unchanged.
   * - top LEF
     - byte-identical
     - ``cmp``
   * - top Liberty, SS, TT and FF
     - byte-identical
     - ``cmp``
   * - top netlist
     - byte-identical
     - ``cmp``
   * - top SPEF
     - same parasitics, but the name map numbers the nets in another order
     - total capacitance of each of the 46,784 nets in the flow's
       extraction
   * - SDC of both levels, slice budgets
     - the same constraints, with the layout and sign-off run of each
       release in the header and the references that sign-off found on it
     - both releases take the same constraint files
   * - flat timing report
     - measured again on the ECO'd layouts
     - 

Sign-off's SPEF files of the ECO'd levels were not compared with the frozen
ones. They differ at least in their date line, so compare them net by net as
for the top.

1.45 GHz grade
--------------

The 1.45 GHz grade is release 1.0.1, the ECO'd design, laid out again for a
core clock period of 690 ps instead of 740 ps. The RTL and its cycle
behaviour are those of release 1.0.1, and so are the corners, the on-chip
variation, the clock uncertainty, the 5.0 ns ring clock and the 10.0 ns
shift clock. Sign-off names its two levels ``ce_slice_1450`` and
``ce_top_1450``.

``make grade-handoff`` collects the grade's views into
``build/handoff/grade``, with the file names and checks of a release of
``make handoff`` (Hand-off views, above). ``make handoff`` does not collect
the grade.

.. list-table:: Sources of the grade's views
   :header-rows: 1

   * - Files
     - Taken from
   * - ``ce_top.gds``, ``ce_top.v``, ``ce_slice.gds``, ``ce_slice.v``
     - ``build/ce_top_1450/6_eco.*``, ``build/ce_slice_1450/6_eco.*``
   * - LEF and Liberty of both levels
     - ``views/`` of each level's build folder. The top's views are made by
       ``make grade-handoff``.
   * - SPEF of both levels
     - ``build/signoff/ce_top_1450/parasitics/``,
       ``build/signoff/ce_slice_1450/parasitics/``
   * - stand-alone SDCs and the slice's budgets
     - ``constraints/ce_top_1450/MODE.sdc`` and
       ``constraints/ce_slice_1450/MODE.sdc``
   * - ``ce_top_flat_timing.rpt``
     - ``build/measure_1450/flat_timing``

The grade's constraints set the core period to 690 ps and then read the
constraints of release 1.0.1, so a stand-alone SDC of the grade holds both,
with ``set core_period 690`` at its head. ``make grade-handoff`` checks them
against sign-off's constraints with ``make handoff-sdc-check
HANDOFF_RELEASES=grade``, and ``make grade-handoff-negative`` shows that
check failing on a copy of the grade's ``ce_top_func_SS.sdc`` with the AXI
output delay moved from 300 to 320 ps.

The grade's views carry the same level, library and cell names as those of
release 1.0.1 (``ce_top``, ``ce_slice``, ``ce_slice_SS`` and so on). Keep the
two sets in separate folders and libraries, because a timer cannot tell them
apart by name.

The grade drops into the floorplan of release 1.0.1. Its pins and pin order
at both levels, the outlines of the slice and the top, the places of the six
slices and the position of every port equal those of release 1.0.1:
``scripts/dropin_check.py`` compares them with release 1.0.1's layouts, on
the placed layouts in ``make ci-grade`` and on the final ones in ``make
grade-measure``.

It is not a drop-in for the clock. The grade's core tree is a trunk along
the spine and its slices have a tree of their own, so the clock reaches the
reference register and the AXI port registers at other times than in release
1.0.1, and the chip's clock to the L2 slices and the front end must be built
to the arrival of the grade's reference register. Its scan chains keep their
number and lengths, but not their order, so test patterns for the grade
come from its own chain lists.

The port budgets are unchanged in picoseconds, at both levels and in both
modes (Port budgets, and Port budgets of the slice). They take a larger
share of the shorter period. Two kinds of bound follow the period instead:

* every crossing between ``clk`` and ``ring_clk`` (in ``scan_shift``
  between the two shift clocks), and the port resets of the top, are
  bounded to one core period, 690 ps,
* the slice's ``ring_wake`` output delay is the period less 200 ps, 490 ps
  instead of 540 ps, so the slice keeps its 200 ps.

The clock arrival at the AXI port registers and the reference register of
each mode and corner are those of the grade's own layouts. The figures given
for release 1.0.1 in Clock arrival at the AXI ports, in Exceptions that the
slice's views leave out and in the reference table, and the reference's
arrival in Port budgets, do not apply to the grade.
``make grade-handoff`` writes the grade's reference table into
``doc/handoff_references_1450.rst``, generated from its stand-alone SDCs.
``scripts/handoff_clock_table.py`` prints the grade's clock arrival table
from ``build/measure_1450/boundary_clock``, which ``make grade-measure``
writes.

AXI pin order
-------------

The ports ``axiN_*`` of slice N sit on the south edge directly under that
slice, in the L2 slice's pin order given in *Hessonite-CE interface*, section
South pin order. From west to east they are byte lanes 0 to 31, the control
pins, and byte lanes 32 to 63. Each L2 slice must face its engine slice with
the same order.

.. list-table:: AXI port spans on the south edge (estimate of the plan)
   :header-rows: 1

   * - Ports
     - West end (um)
     - East end (um)
   * - ``axi0_*``
     - 4
     - 136
   * - ``axi1_*``
     - 148
     - 280
   * - ``axi2_*``
     - 292
     - 424
   * - ``axi3_*``
     - 436
     - 568
   * - ``axi4_*``
     - 580
     - 712
   * - ``axi5_*``
     - 724
     - 856

Each span holds 1,222 pins. The final positions are those of the top's LEF.

Clock arrival at the AXI ports
------------------------------

The six slices are balanced so that the AXI port registers of every slice
see the core clock at one arrival time per corner, counted from the ``clk``
port of ``ce_top``. The table gives that arrival for information. The AXI port
budgets count from the reference register of ``clk`` (Port budgets), which
sees the clock about 9 to 16 ps before the AXI port registers at SS. An L2
slice clocked at the AXI port registers' arrival launches its read data up to
16 ps later than sign-off timed it, more than the worst setup slack from the
top's inputs in flat timing at SS, +10.3 ps (run flat-3).

.. list-table:: Clock arrival at the AXI port registers, mean over each slice's port registers
   :header-rows: 1

   * - Slice
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - 0
     - 745.3
     - 577.9
     - 481.0
   * - 1
     - 742.6
     - 575.1
     - 478.3
   * - 2
     - 741.6
     - 574.7
     - 478.3
   * - 3
     - 741.0
     - 574.1
     - 477.6
   * - 4
     - 742.5
     - 576.2
     - 480.0
   * - 5
     - 748.3
     - 582.0
     - 485.7

The figures are the midpoint of early and late arrival in func mode, measured by
``scripts/boundary_clock.tcl`` on the routed top with its slices and sign-off's
parasitics (run clean-3). The top's own registers average 732.1, 568.0 and 473.9 ps
at SS, TT and FF. The slices' means lie within 7.4 ps of each other at SS,
and the registers of one slice's AXI port spread over at most 26.1 ps.

Clock arrival at the AXI ports of the ECO'd design
--------------------------------------------------

The ECO adds no register and no clock-tree cell, and the top's layout is
unchanged, so the AXI port registers keep their clock tree. The same script
measured the arrival again on the ECO'd layouts, now with the slices' port
nets joined into the top's parasitics (run flat-3), so that the wire of each
slice's clock port counts: the means lie 1.1 to 2.4 ps later than in clean-2,
and within 0.1 ps of the frozen design measured the same way (run clean-3).
As for the frozen design, the port budgets count from the reference register
and the table is for information. You can print
this table from ``build/measure_eco/boundary_clock`` with
``scripts/handoff_clock_table.py``.

.. list-table:: Clock arrival at the AXI port registers of the ECO'd design, mean over each slice's port registers
   :header-rows: 1

   * - Slice
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - 0
     - 745.4
     - 577.9
     - 481.0
   * - 1
     - 742.6
     - 575.2
     - 478.4
   * - 2
     - 741.7
     - 574.8
     - 478.3
   * - 3
     - 741.0
     - 574.1
     - 477.7
   * - 4
     - 742.6
     - 576.3
     - 480.1
   * - 5
     - 748.4
     - 582.1
     - 485.7

The figures are the midpoint of early and late arrival in func mode, measured by
``scripts/boundary_clock.tcl`` on the routed top with its slices and sign-off's
parasitics (run clean-3). The top's own registers average 732.1, 568.0 and 473.9 ps
at SS, TT and FF. The slices' means lie within 7.4 ps of each other at SS,
and the registers of one slice's AXI port spread over at most 26.3 ps.

Port budgets
------------

.. list-table:: Budgets at the ports of ``ce_top``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Counted from
   * - ``axiN_*``
     - ``clk``
     - 300 ps
     - 300 ps
     - the reference register of ``clk``
   * - ``desc_*``, ``cpl_*``
     - ``clk``
     - 400 ps
     - 400 ps
     - the reference register of ``clk``
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.0 ns
     - 2.0 ns
     - the reference register of ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 2.0 ns
     - 2.0 ns
     - the reference registers of ``scan_core_clk`` and ``scan_ring_clk``, in
       ``scan_shift``; in ``func`` the core chains take 250 ps in and 400 ps
       out on ``clk`` and the ring chain 2.0 ns on ``ring_clk``

In each mode and corner every budget of a clock counts from one reference
register: the top's own register whose clock arrival lies nearest the mean
arrival of the top's own registers, with the slices' registers left out. Each
hand-off SDC names its pin in every port delay (Reference pins of the hand-off
SDCs), and no SDC sets a clock latency, so sign-off, flat timing and the
hand-off SDCs all time from that register. You must deliver ``clk`` to the L2
slices and to the front end, and ``ring_clk`` to the front end, with the
arrival of the reference register of that clock. In ``func`` the reference of
``clk`` sees the clock about 732.1, 568.0 and 473.9 ps after the ``clk`` port
at SS, TT and FF, the mean of the top's own registers (run clean-3). Your
timer takes the arrival of each reference from the top's netlist and SPEF. The
sign-off of the top and the flat timing of both levels pick it by that rule
from the same parasitics, those of sign-off's extraction. Picked from the
flow's parasitics instead, the two runs had chosen different registers 2.6 ps
apart at SS and 6.3 ps at FF, because several hundred registers lie within
half a picosecond of the mean (run margins-1).

Every input is timed with a ``BUFx2_ASAP7_75t_L`` driver and every output
with a 5 fF load. ``rst_n`` and ``ring_rst_n`` are asynchronous and are
synchronized inside, and ``test_mode`` is static in each mode. Every port of
these groups goes to or comes from a register next to its pin, with no logic
between.

Power pins
----------

The block has one supply, ``VDD``, and one ground, ``VSS``. You feed both on
M9 from supply points at a bump pitch of at most 50 um for each rail, each
point over its pad's area. Over the 981 x 274 um die that is 95 pads per
rail. Each pad covers three 2 um M9 straps, and the sign-off feeds each strap
at three points under the pad, 855 points per rail. The slices have their
own M6 straps, which the top's M7 straps cross every 2.7 um per rail and
join through vias. You never connect to them directly.

The static drop limit is 3% of the supply per rail, 21 mV at 0.70 V, counted
from the M9 supply points. The engine uses 0.5% inside the slices and 2.5% in
the top's grid, so the drop in the bumps and the package must be budgeted by
the chip outside these 3%.

.. list-table:: Power figures
   :header-rows: 1

   * - Figure
     - Value
   * - SRAM power for IR drop, per slice
     - 32 mW (two 256x64 at 4 mW, four 64x256 at 6 mW)
   * - SRAM power for IR drop, engine
     - 192 mW
   * - standard-cell power at full load, sustained workload, TT
     - 327.2 mW (run flat-2)
   * - standard-cell power at idle, ring clock running, TT
     - 6.71 mW, 2.1% of full load (run flat-2)

Resets
------

Both resets are active low and may be asserted at any time, alone or
overlapping, without any relation to the clocks. You must hold each one low
for at least its minimum length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After it rises
   * - ``rst_n``
     - 32 ``clk`` cycles
     - ``desc_ready`` rises within 64 ``clk`` cycles plus 8 ``ring_clk``
       cycles
   * - ``ring_rst_n``
     - 16 ``ring_clk`` cycles
     - ``ring_in_ready`` rises within 24 ``ring_clk`` cycles

If a write to ``ENABLE`` or ``TABLE_BASE`` is passing the top node when
``rst_n`` rises, the load of the core copies waits for its byte 7, and the
bound of ``desc_ready`` counts from that byte. When ``ring_rst_n`` rises
later than ``rst_n``, the bound counts from 24 ``ring_clk`` cycles after
``ring_rst_n`` rises.

The L2 slices must take the same core reset as the engine, because a core
reset ends the engine's outstanding AXI transactions without their
responses. A ring reset alone loses every frame on the ring and resets the
ring registers, but the running descriptors finish with the values they took.
What each reset clears is given in *Hessonite-CE interface*, section Clocks and
resets.

Using the ring
--------------

The register ring carries 8-byte frames on ``ring_clk``, from ``ring_in``
through the top's node and slices 0 to 5 back to ``ring_out``. Send a byte
only while ``ring_in_ready`` is 1, and always send whole frames. A frame comes
back out of ``ring_out`` a constant 15 cycles or fewer later, turned into its
response. The frame and register formats are given in *Hessonite-CE interface*,
section Register ring.

To bring the engine up after both resets:

#. Wait until ``ring_in_ready`` is 1.
#. Write ``TABLE_BASE`` (hops 0, register 1) with the size table's base
   address, and check that the response has status 1.
#. Write ``ENABLE`` (hops 0, register 0) if some codes must stay unused.
   Its reset value allows every code.
#. Read ``STATUS`` (hops 0, register 2) until bits 0 and 2 are 0, so the
   core copies are loaded and no crossing is pending.
#. Send the first descriptor with the invalidate bit set.

A response with status 2 means that the core behind the register was in reset
or that an earlier write to the node was still crossing to the core. Send the
write again.

.. list-table:: Example, writing ``TABLE_BASE`` = 0x10_0000_0000
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0, hops
     - 0x00
     - 0xFF
   * - 1, register
     - 0x01
     - 0x01
   * - 2, command
     - 0x00 (write request)
     - 0x06 (write response, status 1)
   * - 3 to 7, data
     - 0x00 0x00 0x00 0x00 0x10
     - 0x00 0x00 0x00 0x00 0x10

Set the invalidate bit on the first descriptor that is not rejected after
every change of ``TABLE_BASE``, and after the other engine or software has
rewritten a table that this engine may hold in its cache. Without it an expand
can use a stale entry and write wrong lines with good status.

The slices' ``ERR_STATUS`` (hops 1 to 6, register 0) records which kind of
tile error each slice has seen, and ``TILES_COMPRESSED`` and
``TILES_EXPANDED`` count its tiles. ``DESC_DONE`` at the top counts the
completions since the last core reset.
