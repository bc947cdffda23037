Run grade-1: release 1.0.1's layouts at the grade's 690 ps
==========================================================

The 1.45 GHz grade runs release 1.0.1's part at a core period of 690 ps. This
run times release 1.0.1's routed layouts at that period as sign-off times
them, sorts the failing paths into classes by start and end, and reads the
cause of each class off its worst paths. No flow, constraint, layout or RTL
file was changed.

What was run and read
---------------------

``scripts/grade_margins.tcl`` ran in openroad, 4 threads a session and two
sessions at a time, once for each level, mode, corner and period. A session
reads the routed DEF (``build/ce_slice_eco/7_bypass.def`` or
``build/ce_top_eco/7_bypass.def``), the kit's L and SL cells and the SRAMs'
typical views as the flow reads them, and for the top the ECO'd slice's LEF
and Liberty views from ``build/ce_slice_eco/views``. The clock gates' views
are read without the conditions on their clock arcs, as sign-off reads them.
The constraints are ``constraints/<level>/<mode>.sdc`` with ``core_period``
set, and the parasitics are those of sign-off's own extraction in run
clean-4, read before the constraints and again behind them. The port budgets
count from the registers that ``/opt/signoff/sdc.tcl`` chooses on the built
tree, with on-chip variation and the recovery, removal and gating checks on.
The layouts rebuilt before this run have clean-4's four DEF sums.

At 740 ps the same sessions give sign-off's figures of clean-4 within
0.01 ps (+15.29 ps and +9.66 ps setup at SS, +8.55 ps and +8.12 ps hold at
FF, +77.09 ps and +290.08 ps in scan shift) with the same
reference registers (``u_slice_axi.hold0_data[120]`` and
``u_clock.tap_rst_n[4]`` at SS). A session took 40 s to 2.3 minutes and at
most 1.8 GB.

A session writes every failing endpoint with the start of its worst path,
and the worst 2,000 of those paths in detail (data delay, launch and capture
latency, CRPR, the number and delay of ``HB*`` cells, wires, slew) from the
timer's path objects and its json report, with the full report beside them.
The top has 2,117 failing endpoints, so its 117 least failing ones have no
path in detail. ``scripts/grade_classes.py`` reads those tables, the
endpoint slacks at FF and each hold buffer's delay at SS and FF.

.. code-block:: text

   LEVEL=ce_top MODE=func CORNER=SS CORE_PERIOD=690 SPEF=<clean-4>/build/signoff/ce_top_eco/parasitics/SS.spef \
     OUT=<folder> openroad -threads 4 -no_splash -exit scripts/grade_margins.tcl
   python3 scripts/grade_classes.py <folder>

Each script was seen to fail once on a bad input: ``grade_margins.tcl``
exited 1 on a parasitics file that is missing, and ``grade_classes.py``
exited 1 on an empty path table and on one with a slack field that is not a
number.

Results
-------

.. list-table:: Timing at 690 ps, release 1.0.1's layouts
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Failing endpoints
     - Hold WNS
   * - ``ce_slice``
     - func
     - SS
     - -34.72 ps
     - -3,948.8 ps
     - 226
     - +25.12 ps
   * - ``ce_slice``
     - func
     - FF
     - +93.68 ps
     - 0
     - 0
     - +8.55 ps
   * - ``ce_slice``
     - scan_shift
     - SS
     - +61.80 ps
     - 
     - 
     - 
   * - ``ce_top``
     - func
     - SS
     - -40.34 ps
     - -32,924.1 ps
     - 2,117
     - +27.46 ps
   * - ``ce_top``
     - func
     - FF
     - +89.52 ps
     - 0
     - 0
     - +8.12 ps
   * - ``ce_top``
     - scan_shift
     - SS
     - +240.08 ps
     - 
     - 
     - 

Hold does not depend on the period. At FF every one of the slice's 40,158
endpoints and the top's 21,180 has the same hold slack at 690 ps as at
740 ps. Scan shift meets at both levels. Its crossings take the core period,
and the top's scan WNS moves by exactly the 50 ps.

Classes
-------

In the table below every figure is in ps. Hold is the worst hold slack at FF
among the class's endpoints. The last three columns split the worst path.
Derate is the 5% on the clock latency that earns no credit: for a port's
path, which counts from a reference register, the whole of both latencies,
and for a register path the latency below the last clock pin that launch and
capture share. Hold buffers is the delay of the ``HB*`` cells, and in
parentheses the part that taking the hold repair's buffers out would give
back while the endpoint keeps 4 ps of hold at FF. Logic is the data delay
less hold buffers and wires.

.. csv-table:: Failing setup endpoints at SS and 690 ps, by class
   :header: "Level", "Class", "Endpoints", "Worst", "TNS", "Hold", "Derate", "Hold buffers", "Logic"

   "slice", "``axi_wready`` to the clock gates of ``u_slice_axi``", 166, -34.7, "-3,552.9", 20.1, 26.9, "0", 182.5
   "slice", "AXI controls to ``u_slice_axi`` registers", 23, -32.8, -254.2, 17.8, 28.7, "101.2 (26.6)", 149.9
   "slice", "``u_tile_ctrl``, ``s0_codes`` to ``s1_group``", 7, -14.4, -59.6, 55.7, 20.2, "29.4 (29.4)", 607.5
   "slice", "``axi_rdata`` to ``u_slice_axi.in_data``", 5, -8.2, -17.0, 50.2, 28.9, "248.1 (100.6)", 0.0
   "slice", "``u_compress_path`` to ``u_min_search``", 6, -8.0, -19.2, 35.9, 9.2, "57.2 (57.2)", 581.4
   "slice", "``u_size_table``, ``pending_index`` to ``valid``", 16, -7.7, -36.9, 29.4, 9.0, "0", 612.7
   "slice", "``u_compress_path`` to ``u_line_packer.gather_data``", 2, -3.2, -6.5, 38.5, 9.7, "0", 618.9
   "slice", "``scan_in[1]`` to ``u_size_table``", 1, -2.5, -2.5, 35.4, 28.0, "207.1 (65.0)", 0.0
   "top", "``axi1_rdata`` to ``u_slice1``", 491, -33.7, "-8,949.6", 33.3, 59.8, "52.7 (21.0)", 0.0
   "top", "``axi0_rdata`` to ``u_slice0``", 489, -32.1, "-8,209.2", 31.4, 59.9, "80.5 (50.9)", 0.0
   "top", "``axi2_rdata`` to ``u_slice2``", 448, -29.6, "-6,159.3", 30.4, 59.7, "54.9 (21.3)", 0.0
   "top", "``axi3_rdata`` to ``u_slice3``", 374, -27.7, "-3,866.5", 30.5, 59.7, "54.5 (20.9)", 0.0
   "top", "``axi4_rdata`` to ``u_slice4``", 71, -11.8, -337.3, 25.1, 59.8, "25.6 (0)", 0.0
   "top", "``axi5_rdata`` to ``u_slice5``", 27, -11.0, -102.6, 23.1, 60.1, "31.8 (0)", 0.0
   "top", "AXI controls to the slices", 53, -24.5, -663.5, 32.4, 59.7, "0", 17.6
   "top", "``desc_data`` to ``u_desc.in_data``", 128, -38.5, "-4,097.2", 8.1, 73.0, "183.3 (0)", 0.0
   "top", "``desc_valid`` to ``u_desc.in_valid``", 1, -26.7, -26.7, 10.2, 73.0, "147.0 (0)", 26.1
   "top", "``cpl_ready`` to ``u_cpl``", 2, -39.7, -72.3, 8.5, 72.9, "45.1 (0)", 115.4
   "top", "``u_cpl``, ``head`` to ``cpl_data``", 2, -40.3, -46.4, 37.5, 18.6, "71.8 (0)", 524.2
   "top", "``u_cpl``, ``head`` to a clock gate", 1, -7.5, -7.5, 177.7, 11.1, "0", 444.9
   "top", "``u_desc``, ``current`` to ``destination_end``", 17, -27.8, -280.0, 27.9, 15.9, "0", 631.6
   "top", "``u_dispatch.stage_token`` to the generators' ``waiting``", 9, -17.8, -81.7, 38.2, 26.6, "132.8 (88.4)", 501.2
   "top", "generators' ``table_index`` to ``table_index``", 3, -15.7, -24.1, 24.5, 2.1, "0", 641.5
   "top", "``u_slice5/axi_araddr[22]`` to its port", 1, -0.2, -0.2, 165.2, , , 

No failing path starts or ends at an SRAM, and no hold path fails at FF.
At the top, the AXI inputs into the slices hold 86% of the TNS (1,953
endpoints) and the descriptor and completion inputs 13% (131). Paths
between the top's registers hold 440 ps of it (32 endpoints). In the slice,
the input ports hold 97% (195 endpoints) and the slice's own register paths
122 ps (31 endpoints).

Causes
------

**AXI inputs into the slices.** Every one of these paths counts from the
reference register at 781.5 ps late and is captured at the slice's clock pin
at about 428 ps early, so 60 ps of derate earn no credit. At 690 ps that
leaves about 21 ps for the wires and cells between the port and the pin.
The port buffer alone takes 20 ps to 37 ps with its wire (28 ps in the
median), because
on 1,832 of the 1,839 AXI paths in detail it is an ``HB1xp67`` or
``HB2xp67`` and not a plain buffer:

.. code-block:: text

   781.50 ^ u_clock.tap_rst_n[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  1081.50 v input external delay
  1103.91 v hold21426/Y (HB1xp67_ASAP7_75t_L)
  1135.60 v input5215/Y (HB1xp67_ASAP7_75t_L)
  1136.16 v u_slice1/axi_rdata[56] (ce_slice)
  1118.63 ^ u_slice1/clk (ce_slice)
     5.82   library setup time
   -33.71   slack (VIOLATED)

The read data of slices 0 to 3 carry up to four hold buffers of the hold
repair, with 30 ps or more of hold at FF. Taking out those that FF allows
would meet 1,430 of the 1,791 read-data paths in detail, and in every AXI
path in detail the derate alone is larger than the miss. The read data of
slices 4 and 5 and the AXI controls have no hold repair buffer to take out,
only the port buffer. The AXI controls include the six ``axi_wready`` pins,
whose view carries the slice's own ``axi_wready`` path below.

**Descriptor and completion inputs.** These count from the same reference
register and are captured by the top's registers at the west end at about
679 ps early, so 73 ps of derate earn no credit. ``desc_data`` runs
through its port buffer and three hold buffers of 163 ps, and its endpoints
have as little as 8.1 ps of hold at FF, which sets the top's hold WNS:

.. code-block:: text

  1183.12 v desc_data[7] (in)
  1267.33 v hold24234/Y (HB4xp67_ASAP7_75t_SL)
  1331.02 v hold24235/Y (HB4xp67_ASAP7_75t_SL)
  1366.58 v hold24236/Y (HB2xp67_ASAP7_75t_SL)
   -38.53   slack (VIOLATED)

Setup at SS and hold at FF of one endpoint add to -21.6 ps for
``desc_data``, -16.6 ps for ``desc_valid`` and -31.1 ps for ``cpl_ready``.
Below zero, no change of the data path and no move of one clock can meet
both. At 740 ps the same sum is +28.4 ps for ``desc_data``, so the 50 ps
close the descriptor window.

**Paths between the top's registers.** ``stage_token`` to ``waiting`` of
the address generators carries five hold buffers of 133 ps with 48 ps of
hold at FF. Taking out those that FF allows gives 88 ps and meets six of the
eight paths in detail. Its clocks share 61 ps of credit, and 27 ps of derate
remain on the unshared latency. ``u_cpl``'s worst path is a repair artifact:
a ``BUFx2`` drives 32 loads at 123 ps of slew, an ``HB1xp67`` serves as a
repair buffer (``rebuffer12873``, 88 ps with its wire), and the wires take
48 ps. ``u_desc`` (``current`` to ``destination_end``) and the generators'
``table_index`` run 632 ps and 641 ps of logic in 18 and 17 cells, with
16 ps and 2 ps of derate on their unshared latency.

**The slice.** The slice's worst class is ``axi_wready``, which enters on
the 380 ps budget and fans out to 166 clock gates of ``u_slice_axi``
through a tree of nine buffers and inverters and one ``NOR2``:

.. code-block:: text

   303.84 ^ u_slice_axi.hold0_data[120]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   683.84 v input external delay
   710.04 v input11973/Y (BUFx12f_ASAP7_75t_SL)
   882.92 ^ rebuffer20462/Y (INVx8_ASAP7_75t_SL)
   885.78 ^ u_slice_axi.clockgate$_216/ENA (ICGx2_ASAP7_75t_L)
   925.33 ^ u_slice_axi.clockgate$_216/CLK (ICGx2_ASAP7_75t_L)
   -52.26   library setup time
   -34.72   slack (VIOLATED)

The gates are clocked 69 ps ahead of the reference register, they take 52 ps
of setup, and 27 ps of derate earn no credit. The slice's own register paths
miss by 3 to 14 ps. ``u_tile_ctrl`` (``s0_codes`` to ``s1_group``) and
``u_compress_path`` to ``u_min_search`` run 21 and 26 cells of logic, with
one or two hold buffers that FF would let go. ``u_size_table``
(``pending_index`` to ``valid``) runs 15 cells with 110 ps of slew on a
wide fanout, and ``u_line_packer``'s ``gather_data`` 19 to 20 cells. Their
unshared derate is 9 to 20 ps.

Wires are short. The longest on a failing path takes 29 ps, from
``axi_rid[0]`` into a hold buffer in the slice, and only 11 of the 2,226
paths in detail have a wire of more than 10 ps.

What the grade's implementation must do
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Limit
     - Classes
     - What it takes
   * - Clock insertion of about 780 ps from the spine's west end, with 5%
       derate and no common-path credit on port paths
     - AXI inputs into the slices (1,953 endpoints), descriptor and
       completion inputs (131)
     - 60 ps and 73 ps of derate. Every 100 ps less insertion on both the
       reference and the capture side gives back about 10 ps at SS. Without
       that derate every AXI input path in detail would meet
   * - The descriptor input window
     - ``desc_data``, ``desc_valid``, ``cpl_ready``
     - 17 ps to 31 ps more window. Only less derate spread opens it. Each
       100 ps less insertion gives about 10 ps at SS, so at most about
       220 ps less for ``desc_data`` and 310 ps for ``cpl_ready``, and less
       than that by what hold at FF gains, which was not measured
   * - Hold buffers on inputs that have hold slack
     - AXI read data of slices 0 to 3, ``stage_token`` to ``waiting``,
       five slice classes
     - Taking them out where FF allows meets 1,430 read-data paths and six
       of the eight ``stage_token`` paths. Plain port buffers in place of
       the ``HB1xp67`` ones would give about 10 ps more at SS where hold at
       FF allows. The AXI inputs then stand within a few picoseconds of zero
       and still need the insertion above
   * - The address generators' ``stage_token`` to ``waiting``
     - 9 endpoints, -17.8 ps
     - The hold buffers above, 88 ps
   * - ``axi_wready`` into 166 clock gates of ``u_slice_axi``
     - 185 slice endpoints (166 gates and 19 registers) and the top's six
       ``axi_wready`` pins
     - 35 ps from an enable tree that is nine buffers deep and gates that are
       clocked 69 ps early, on a fixed 380 ps budget
   * - The slice's own critical loops and the top's deep register paths
     - ``u_tile_ctrl``, ``u_compress_path``, ``u_size_table``,
       ``u_line_packer``, ``u_desc``, generators' ``table_index``, ``u_cpl``
     - 3 ps to 40 ps each, from synthesis and placement at 690 ps, hold
       buffers where FF allows, and at ``u_cpl`` a real buffer in place of
       the ``HB1xp67`` and a split of the 32-load net

What was not checked
--------------------

Sign-off itself was not run at 690 ps, and no fix was tried on a layout, so
every gain above is read off the reports. The TT corner, flat timing across
both levels and the SLVT share were not looked at. The slice's views are
release 1.0.1's. The derate figures take each latency as 5% above or below
its nominal value and leave out slew effects. The hold-buffer gains take
each buffer's own delays from the SS and FF sessions and leave out the load
that a removed buffer hands back to its driver. ``HB*`` cells that are port
buffers or repair buffers count in the hold-buffer delay but not in the gain.
The top's 117 least failing endpoints have no path in detail, and scan shift
was read for its WNS only.
