Run margins-1: what limits the top's timing margins
====================================================

The top signs off at +1.5 ps setup (func, SS) and +5.6 ps hold (func, FF),
and flat timing over both levels reads +4.8 ps and +6.9 ps (flat-2). This
run reads the worst paths of both, measures the clock arrivals that the port
budgets count from, and traces the fall of the top's SLVT share between
flat-1 and flat-2. No flow, constraint or RTL file was changed.

What was read and run
---------------------

The reports of signoff-top-3 (``timing/func/SS``, ``timing/func/FF``) and of
flat-2 (``func_SS.pass1-4.setup.rpt``, ``func_FF.pass1-4.hold.rpt`` and the
endpoint tables) were read. Sign-off writes five paths for each group, so
the top was timed again in openroad (4 threads) as sign-off times it: the
routed ``6_eco`` DEF, the slices as macros by their Liberty views, the clock
gates' views without conditions, ``constraints/ce_top/func.sdc`` and the
parasitics of sign-off's own extraction. That session reproduces sign-off
exactly (+1.54 ps setup at SS, +5.63 ps hold at FF, the same reference
registers), and it wrote 20 paths for each group. The same session was run
with the flow's ``6_eco.spef``. The flat measurement was repeated in sta
(4 threads, about 4 minutes and 5.6 GB per corner) with the design linked by
``scripts/flat_timing.tcl`` itself and its own reference hook.

In the tables below every figure is in ps. Launch is the clock latency at the
start point, or at the reference register for an input port, and capture is
the latency at the end point (for a slice pin in the macro view, at the
slice's ``clk`` pin only, because the slice's own tree of about 250 ps is
folded into the view's setup time). Shared trunk is the latency at the last
clock buffer that both clock paths pass through, and unshared is each
latency less that. CRPR is the credit that the timer took. An input port's
delay is counted from a reference pin, and the timer takes no credit there,
so the whole latency of both sides carries the 5% derate.

Setup at SS
-----------

.. csv-table:: Worst 20 setup paths of group clk, sign-off's timing, func SS (ps)
   :header: "Start", "End", "Slack", "Data (hold buffers)", "Launch", "Capture", "Shared trunk", "Unshared launch", "Unshared capture", "CRPR"

   "``axi0_rdata[43]``", "``u_slice0``", 1.5, 142.5 (117.9), 777.3, 430.1, 356.0, 421.3, 118.8, 0.0
   "``axi0_rdata[262]``", "``u_slice0``", 1.6, 142.4 (119.1), 777.3, 430.1, 356.0, 421.3, 118.8, 0.0
   "``axi0_rdata[267]``", "``u_slice0``", 1.8, 142.7 (119.6), 777.3, 430.1, 356.0, 421.3, 118.8, 0.0
   "``axi0_rdata[85]``", "``u_slice0``", 1.9, 141.8 (118.7), 777.3, 430.1, 356.0, 421.3, 118.8, 0.0
   "``axi0_rdata[71]``", "``u_slice0``", 2.1, 144.0 (120.7), 777.3, 430.1, 356.0, 421.3, 118.8, 0.0
   "``axi0_rdata[272]``", "``u_slice0``", 2.2, 142.3 (118.6), 777.3, 430.1, 356.0, 421.3, 118.8, 0.0
   "``axi0_rdata[12]``", "``u_slice0``", 2.3, 138.2 (115.7), 777.3, 430.1, 356.0, 421.3, 118.8, 0.0
   "``axi0_rdata[72]``", "``u_slice0``", 2.3, 142.2 (118.6), 777.3, 430.1, 356.0, 421.3, 118.8, 0.0
   "``axi0_rdata[49]``", "``u_slice0``", 2.4, 142.0 (118.6), 777.3, 430.1, 356.0, 421.3, 118.8, 0.0
   "``axi0_rdata[59]``", "``u_slice0``", 2.9, 142.4 (119.3), 777.3, 430.1, 356.0, 421.3, 118.8, 0.0
   "``axi0_rdata[61]``", "``u_slice0``", 3.0, 141.8 (118.6), 777.3, 430.1, 356.0, 421.3, 118.8, 0.0
   "``axi0_rdata[95]``", "``u_slice0``", 3.6, 143.2 (119.6), 777.3, 430.1, 356.0, 421.3, 118.8, 0.0
   "``axi0_rdata[188]``", "``u_slice0``", 5.9, 94.6 (74.5), 777.3, 430.1, 356.0, 421.3, 118.8, 0.0
   "``axi0_rdata[125]``", "``u_slice0``", 6.0, 107.1 (81.2), 777.3, 430.1, 356.0, 421.3, 118.8, 0.0
   "``axi0_rdata[341]``", "``u_slice0``", 6.0, 124.2 (104.5), 777.3, 430.1, 356.0, 421.3, 118.8, 0.0
   "``axi0_rdata[486]``", "``u_slice0``", 6.0, 106.6 (80.6), 777.3, 430.1, 356.0, 421.3, 118.8, 0.0
   "``axi0_rdata[472]``", "``u_slice0``", 6.1, 101.5 (80.7), 777.3, 430.1, 356.0, 421.3, 118.8, 0.0
   "``axi0_rdata[375]``", "``u_slice0``", 6.2, 141.0 (120.9), 777.3, 430.1, 356.0, 421.3, 118.8, 0.0
   "``axi0_rdata[494]``", "``u_slice0``", 6.3, 82.9 (63.8), 777.3, 430.1, 356.0, 421.3, 118.8, 0.0
   "``axi0_rdata[465]``", "``u_slice0``", 6.3, 101.3 (76.6), 777.3, 430.1, 356.0, 421.3, 118.8, 0.0

.. csv-table:: Worst 20 setup paths of group clk, flat timing, func SS (ps)
   :header: "Start", "End", "Slack", "Data (hold buffers)", "Launch", "Capture", "Shared trunk", "Unshared launch", "Unshared capture", "CRPR"

   "``axi0_rdata[267]``", "``u_slice0/u_slice_axi.in_data[267]``", 4.8, 306.8 (244.5), 752.5, 662.3, 254.6, 497.9, 440.7, 0.0
   "``axi0_rdata[12]``", "``u_slice0/u_slice_axi.in_data[12]``", 4.8, 310.7 (258.0), 752.5, 668.2, 254.6, 497.9, 446.6, 0.0
   "``axi0_rdata[262]``", "``u_slice0/u_slice_axi.in_data[262]``", 4.8, 306.2 (242.7), 752.5, 661.7, 254.6, 497.9, 440.1, 0.0
   "``axi0_rdata[85]``", "``u_slice0/u_slice_axi.in_data[85]``", 4.8, 311.2 (241.4), 752.5, 668.3, 254.6, 497.9, 446.7, 0.0
   "``axi0_rdata[71]``", "``u_slice0/u_slice_axi.in_data[71]``", 5.1, 311.2 (243.0), 752.5, 668.5, 254.6, 497.9, 446.9, 0.0
   "``axi0_rdata[43]``", "``u_slice0/u_slice_axi.in_data[43]``", 5.1, 310.3 (241.0), 752.5, 667.6, 254.6, 497.9, 446.0, 0.0
   "``axi0_rdata[72]``", "``u_slice0/u_slice_axi.in_data[72]``", 5.4, 310.9 (241.8), 752.5, 668.5, 254.6, 497.9, 446.9, 0.0
   "``axi0_rdata[272]``", "``u_slice0/u_slice_axi.in_data[272]``", 5.8, 306.0 (242.6), 752.5, 662.3, 254.6, 497.9, 440.7, 0.0
   "``axi0_rdata[49]``", "``u_slice0/u_slice_axi.in_data[49]``", 5.8, 308.8 (240.6), 752.5, 667.5, 254.6, 497.9, 445.9, 0.0
   "``axi0_rdata[61]``", "``u_slice0/u_slice_axi.in_data[61]``", 6.1, 308.5 (241.1), 752.5, 667.4, 254.6, 497.9, 445.8, 0.0
   "``axi0_rdata[59]``", "``u_slice0/u_slice_axi.in_data[59]``", 6.6, 307.9 (241.6), 752.5, 667.2, 254.6, 497.9, 445.6, 0.0
   "``axi0_rdata[95]``", "``u_slice0/u_slice_axi.in_data[95]``", 7.3, 308.5 (242.5), 752.5, 668.1, 254.6, 497.9, 446.5, 0.0
   "``u_dispatch.stage_token[0][36]``", "``u_dispatch.g_stage[0].u_generator.waiting[17]``", 8.0, 641.7 (167.0), 757.2, 662.0, 378.6, 378.6, 332.0, 48.6
   "``desc_data[46]``", "``u_desc.in_data[46]``", 9.5, 193.0 (161.6), 752.5, 657.3, 254.6, 497.9, 435.7, 0.0
   "``axi0_rdata[465]``", "``u_slice0/u_slice_axi.in_data[465]``", 9.6, 306.4 (242.0), 752.5, 667.1, 254.6, 497.9, 445.5, 0.0
   "``desc_data[84]``", "``u_desc.in_data[84]``", 10.1, 192.4 (161.1), 752.5, 657.6, 254.6, 497.9, 436.0, 0.0
   "``desc_data[67]``", "``u_desc.in_data[67]``", 10.4, 193.5 (162.1), 752.5, 658.3, 254.6, 497.9, 436.7, 0.0
   "``axi0_rdata[437]``", "``u_slice0/u_slice_axi.in_data[437]``", 11.1, 303.3 (240.8), 752.5, 666.2, 254.6, 497.9, 444.6, 0.0
   "``axi5_rdata[61]``", "``u_slice5/u_slice_axi.in_data[61]``", 11.1, 304.9 (224.2), 752.5, 668.8, 346.9, 405.6, 366.5, 0.0
   "``axi0_rdata[511]``", "``u_slice0/u_slice_axi.in_data[511]``", 11.3, 303.9 (230.1), 752.5, 666.7, 254.6, 497.9, 445.1, 0.0

Every one of the 40 paths but one starts at an input port and counts from
the reference register. Sign-off's 20 are all ``axi0_rdata`` into slice 0,
and 348 ``axi0_rdata`` endpoints lie within 15 ps. Flat, 15 are
``axi0_rdata`` into ``u_slice0/u_slice_axi.in_data``, three are
``desc_data`` into ``u_desc.in_data`` and one is ``axi5_rdata[61]``.

Two things set these margins. The first is the derate on clock paths that
earn no credit. The reference register sits about 777 ps (late) behind the
``clk`` port and slice 0's pin about 430 ps (early), and both share the
trunk up to ``clkbuf_6_1_0__01422_`` (356 ps). With no credit, the 5% derate
costs about 37 ps on the reference side and 23 ps on the capture side, 60 ps
in all (71 ps flat, where the slice's tree is counted too). The second is
hold buffers. Of the 142 ps between the port and the slice pin, 118 ps are
two hold buffers (an ``HB4xp67`` of 78 ps and an ``HB2xp67`` of 40 ps),
and flat shows another 125 ps of the slice's own inside it. These paths do
not need that much for hold. The 185 ``axi0_rdata`` pins under 10 ps of setup have
43.1 ps of hold slack at FF at least (51.5 ps on average), and every other
AXI input group under 15 ps of setup has 29 ps or more:

.. list-table:: Input groups within 15 ps of setup at SS, sign-off
   :header-rows: 1

   * - Ports
     - Endpoints
     - Worst setup at SS
     - Worst hold at FF
   * - ``axi0_rdata``
     - 348
     - +1.5 ps
     - +40.5 ps
   * - ``axi0_bid``, ``axi0_bvalid``, ``axi0_rresp``, ``axi2_bvalid``, ``axi2_wready``
     - 5
     - +6.8 ps
     - +39.7 ps
   * - ``axi5_rdata``
     - 16
     - +7.8 ps
     - +29.0 ps
   * - ``desc_data``
     - 51
     - +8.0 ps
     - +6.3 ps
   * - ``cpl_ready``
     - 2
     - +10.8 ps
     - +11.4 ps
   * - ``axi1_rdata``
     - 45
     - +11.3 ps
     - +41.3 ps

The hold buffers come from the hold repair ahead of the ECO stage, which
takes hold buffers out only on paths that miss setup (``-slack_max 0``), so a path
that met by a few picoseconds keeps them, and the log shows 1,015 taken out
and 836 put back.

The only path between registers among the 40 is
``u_dispatch.stage_token[0][36]`` to ``u_dispatch.g_stage[0].u_generator.waiting[17]``
(+8.0 ps flat, +15.7 ps at sign-off). It shares 378.6 ps of trunk (48.6 ps
credit) and pays about 35 ps of derate on 379 ps and 332 ps of unshared
latency. Its 642 ps of data include 167 ps of three hold buffers, while the
endpoint has 112 ps of hold slack at FF, and an ``INVx2`` drives 20.8 fF
(fanout 4) at 135 ps of slew. The ten worst register paths at sign-off are
all ``stage_token`` to ``waiting`` of the address generators. No net on the
data side of the 40 paths takes more than 2.4 ps, so no path here shows a
routing detour. The detours that the denser M7 straps caused were the
-37.3 ps at the routing stage, which the ECO stage repaired. No path is limited by its Vt. The cells that set the port
margins are LVT hold buffers around an SLVT port buffer of about 20 ps, and
the register path already runs most of its logic in SLVT.

Hold at FF
----------

.. csv-table:: Worst 20 hold paths, sign-off's timing, func FF (ps)
   :header: "Start", "End", "Slack", "Data (hold buffers)", "Launch", "Capture", "Shared trunk", "Unshared launch", "Unshared capture", "CRPR"

   "``desc_data[109]``", "``u_desc.in_data[109]``", 5.6, 69.3 (59.2), 448.5, 509.4, 240.7, 207.8, 233.9, 0.0
   "``desc_data[71]``", "``u_desc.in_data[71]``", 5.9, 69.8 (58.9), 448.5, 509.5, 240.7, 207.8, 234.0, 0.0
   "``desc_data[111]``", "``u_desc.in_data[111]``", 6.1, 69.8 (59.8), 448.5, 509.4, 240.7, 207.8, 233.9, 0.0
   "``desc_data[0]``", "``u_desc.in_data[0]``", 6.1, 69.3 (59.1), 448.5, 508.9, 240.7, 207.8, 233.4, 0.0
   "``desc_data[75]``", "``u_desc.in_data[75]``", 6.2, 69.9 (59.2), 448.5, 509.4, 240.7, 207.8, 233.9, 0.0
   "``desc_data[97]``", "``u_desc.in_data[97]``", 6.2, 70.0 (59.3), 448.5, 509.4, 240.7, 207.8, 233.9, 0.0
   "``desc_data[121]``", "``u_desc.in_data[121]``", 6.3, 70.2 (59.0), 448.5, 509.6, 240.7, 207.8, 234.1, 0.0
   "``desc_data[108]``", "``u_desc.in_data[108]``", 6.3, 69.8 (59.5), 448.5, 509.2, 240.7, 207.8, 233.7, 0.0
   "``desc_data[57]``", "``u_desc.in_data[57]``", 6.4, 69.1 (58.8), 448.5, 508.3, 240.7, 207.8, 232.8, 0.0
   "``desc_data[125]``", "``u_desc.in_data[125]``", 6.4, 69.4 (58.9), 448.5, 509.1, 240.7, 207.8, 233.6, 0.0
   "``desc_data[119]``", "``u_desc.in_data[119]``", 6.4, 71.0 (59.4), 448.5, 509.5, 240.7, 207.8, 234.0, 0.0
   "``desc_data[36]``", "``u_desc.in_data[36]``", 6.4, 69.4 (59.0), 448.5, 508.6, 240.7, 207.8, 233.1, 0.0
   "``desc_data[51]``", "``u_desc.in_data[51]``", 6.5, 69.3 (59.2), 448.5, 509.0, 240.7, 207.8, 233.5, 0.0
   "``desc_data[81]``", "``u_desc.in_data[81]``", 6.5, 69.9 (58.9), 448.5, 509.0, 240.7, 207.8, 233.5, 0.0
   "``desc_data[117]``", "``u_desc.in_data[117]``", 6.5, 70.0 (59.2), 448.5, 509.2, 240.7, 207.8, 233.7, 0.0
   "``desc_data[120]``", "``u_desc.in_data[120]``", 6.5, 70.2 (59.5), 448.5, 509.3, 240.7, 207.8, 233.8, 0.0
   "``desc_data[104]``", "``u_desc.in_data[104]``", 6.6, 70.5 (59.2), 448.5, 509.6, 240.7, 207.8, 234.1, 0.0
   "``desc_data[91]``", "``u_desc.in_data[91]``", 6.6, 69.4 (58.7), 448.5, 508.5, 240.7, 207.8, 233.0, 0.0
   "``desc_data[110]``", "``u_desc.in_data[110]``", 6.6, 69.6 (59.1), 448.5, 509.2, 240.7, 207.8, 233.7, 0.0
   "``desc_data[85]``", "``u_desc.in_data[85]``", 6.6, 70.6 (59.5), 448.5, 509.5, 240.7, 207.8, 234.0, 0.0

.. csv-table:: Worst 20 hold paths, flat timing, func FF (ps)
   :header: "Start", "End", "Slack", "Data (hold buffers)", "Launch", "Capture", "Shared trunk", "Unshared launch", "Unshared capture", "CRPR"

   "``desc_data[109]``", "``u_desc.in_data[109]``", 6.9, 69.8 (59.4), 428.3, 488.4, 198.3, 230.0, 260.8, 0.0
   "``desc_data[71]``", "``u_desc.in_data[71]``", 7.2, 70.3 (59.2), 428.3, 488.5, 198.3, 230.0, 260.9, 0.0
   "``desc_data[111]``", "``u_desc.in_data[111]``", 7.4, 70.4 (60.2), 428.3, 488.4, 198.3, 230.0, 260.8, 0.0
   "``desc_data[0]``", "``u_desc.in_data[0]``", 7.5, 69.9 (59.4), 428.3, 487.9, 198.3, 230.0, 260.3, 0.0
   "``desc_data[121]``", "``u_desc.in_data[121]``", 7.5, 70.7 (59.2), 428.3, 488.6, 198.3, 230.0, 261.0, 0.0
   "``desc_data[119]``", "``u_desc.in_data[119]``", 7.7, 71.5 (59.6), 428.3, 488.5, 198.3, 230.0, 260.9, 0.0
   "``desc_data[75]``", "``u_desc.in_data[75]``", 7.7, 70.6 (59.4), 428.3, 488.3, 198.3, 230.0, 260.7, 0.0
   "``desc_data[81]``", "``u_desc.in_data[81]``", 7.8, 70.4 (59.3), 428.3, 488.1, 198.3, 230.0, 260.5, 0.0
   "``desc_data[57]``", "``u_desc.in_data[57]``", 7.8, 69.7 (59.1), 428.3, 487.3, 198.3, 230.0, 259.7, 0.0
   "``desc_data[36]``", "``u_desc.in_data[36]``", 7.8, 69.9 (59.1), 428.3, 487.6, 198.3, 230.0, 260.0, 0.0
   "``desc_data[108]``", "``u_desc.in_data[108]``", 7.8, 70.5 (60.0), 428.3, 488.2, 198.3, 230.0, 260.6, 0.0
   "``desc_data[91]``", "``u_desc.in_data[91]``", 7.8, 69.8 (59.1), 428.3, 487.5, 198.3, 230.0, 259.9, 0.0
   "``desc_data[97]``", "``u_desc.in_data[97]``", 7.9, 70.8 (59.6), 428.3, 488.4, 198.3, 230.0, 260.8, 0.0
   "``desc_data[68]``", "``u_desc.in_data[68]``", 7.9, 70.5 (59.4), 428.3, 488.0, 198.3, 230.0, 260.4, 0.0
   "``desc_data[23]``", "``u_desc.in_data[23]``", 7.9, 70.3 (59.3), 428.3, 487.8, 198.3, 230.0, 260.2, 0.0
   "``desc_data[32]``", "``u_desc.in_data[32]``", 7.9, 69.6 (59.0), 428.3, 487.0, 198.3, 230.0, 259.4, 0.0
   "``desc_data[125]``", "``u_desc.in_data[125]``", 7.9, 70.1 (59.5), 428.3, 488.1, 198.3, 230.0, 260.5, 0.0
   "``desc_data[51]``", "``u_desc.in_data[51]``", 8.0, 70.0 (59.8), 428.3, 488.0, 198.3, 230.0, 260.4, 0.0
   "``desc_data[117]``", "``u_desc.in_data[117]``", 8.0, 70.7 (59.3), 428.3, 488.2, 198.3, 230.0, 260.6, 0.0
   "``desc_data[80]``", "``u_desc.in_data[80]``", 8.0, 70.1 (58.9), 428.3, 487.6, 198.3, 230.0, 260.0, 0.0

Both lists are ``desc_data`` into ``u_desc.in_data``, the same 20 registers.
The reference's early latency is 448.5 ps at sign-off and the capture's late
latency 509.4 ps, so the data must take 61 ps plus 8 ps of uncertainty less
5 ps of hold time. It takes 69 ps, of which 59 ps are hold buffers. About
48 ps of the 61 are derate on clock paths that earn no credit, and the descriptor registers are clocked about 13 ps
after the reference at nominal. The same endpoints have +8.0 ps of setup at
SS, so the ``desc_data`` window is about 14 ps wide in all and no buffer can
come out. Between registers, the worst hold slacks at FF are nine scan paths
into ``SI`` pins at 8.5 to 9.9 ps, which is the repair's margin.

What repeats: one launch clock path (the reference register's) starts every
port path. The end points repeat by group, slice 0's ``in_data`` registers for
setup and ``u_desc.in_data`` for hold. ``stage_token`` repeats as a start
point among register paths.

Port-budget reference
---------------------

Both runs choose the top's register nearest the mean arrival of the top's
own 5,887 rising-edge ``clk`` registers. They chose differently because they
read different parasitics. The flat run reads the flow's ``6_eco.spef``, and
sign-off extracts again with resistance set on the cut layers, which puts
the top's clock about 23 ps later at SS and 20 ps at FF. The view does not matter:
with the flow's SPEF the top's own session with the slices as macros chooses
the same registers as the flat run and reads the same arrivals.

.. list-table:: Clock arrival in func mode, midpoint of early and late (early and late in parentheses)
   :header-rows: 1

   * - Session
     - Chosen
     - Mean of the top's registers
     - ``u_cpl.entry_beats[17][8]``
     - ``u_dispatch.stage_token[3][17]``
   * - SS, macros, sign-off's extraction
     - ``u_cpl.entry_beats[17][8]``
     - 726.96 (676.77, 777.15)
     - 726.96 (676.66, 777.26)
     - 724.36 (674.57, 774.15)
   * - SS, macros, flow SPEF
     - ``u_dispatch.stage_token[3][17]``
     - 703.73 (654.63, 752.83)
     - 701.90 (652.66, 751.13)
     - 703.73 (654.99, 752.47)
   * - SS, flat, flow SPEF
     - ``u_dispatch.stage_token[3][17]``
     - 703.73
     - 701.90
     - 703.73
   * - FF, macros, sign-off's extraction
     - ``u_dispatch.g_stage[1].u_generator.table_index[13]``
     - 481.53 (448.62, 514.43)
     - 480.50 (447.62, 513.39)
     - 474.26 (441.97, 506.55)
   * - FF, macros, flow SPEF
     - ``u_cpl.entry_count[3][8]``
     - 461.14 (429.15, 493.14)
     - 458.47 (426.55, 490.40)
     - 456.27 (424.81, 487.74)
   * - FF, flat, flow SPEF
     - ``u_cpl.entry_count[3][8]``
     - 461.14
     - 458.47
     - 456.27

In either run the two registers lie within 2.6 ps of each other at SS, but
``stage_token[3][17]`` sits 7.3 ps before the mean at FF with sign-off's
extraction. An input's maximum delay counts from the reference's late
arrival and its minimum delay from its early arrival, so a reference that
moves by x moves every input's setup slack by -x and its hold slack by +x,
and the outputs the other way. Had sign-off counted from ``stage_token[3][17]``
at FF, the ``desc_data`` hold would read about -0.9 ps instead of +5.6 ps.
The register choice is a swing of up to 7 ps on the thinnest windows, and it
flips on sub-picosecond differences, because 433 registers lie within
0.5 ps of the mean at SS.

The proposed rule, for both runs:

    Port budgets count from the mean clock arrival of the top's own
    rising-edge registers on the budget's clock (the slices' registers,
    macros and clock gates left out), taken in the same session and corner
    from the parasitics being timed. The maximum input and minimum output
    delays are added to the mean of the registers' late arrivals, and the
    minimum input and maximum output delays to the mean of their early
    arrivals. No register is chosen.

The constraints can implement it with plain delays on the clock (no
``-reference_pin``), computed from the per-register early and late arrivals
that ``/opt/signoff/sdc.tcl`` already gives, through the same hook in the
flat run. It reproduces today's reference to within 0.8 ps in every session
above (777.15 against 777.26 ps, 752.83 against 752.47 ps, 493.14 against
493.94 ps), so it neither adds nor removes margin, and the
integration notes can state it in one sentence. Whether sign-off's port
check reads plain delays against the mean as it reads a reference pin was
not tried.

SLVT share
----------

The measurement did not change. ``scripts/slvt_share.py`` and
``scripts/layout_read.py`` were last changed in b5c00c8, before both runs,
and the ``slvt-share`` target has read the top's ``6_eco`` DEF with the
slice's LEF since 9918e9c. On the layout of flat-2 it reads 12.9% of 42,250
cells again. The fall is a change in the layout that the flow produced.
Between the layouts of flat-1 (commit 9c6421c) and flat-2 (3e9f3f4), the
top's flow changed in one commit, 0776abb (the M7 to M9 grid). ff622c7 only
adds a hook that the layout flow never defines, and 6b06a16 moves the
slices' SRAM clock buffers.

The share is an outcome of the repair, not of a rule. The flow swaps SLVT
back to LVT only above 23%, and no stage of this layout reached it
(placement 3.8%, clock tree 14.6%, routing 14.3%, ECO 12.9%, with no
``cells back to LVT`` line in the logs). In the ECO layout the SLVT cells
are the clock tree's (761 clock gates and 954 buffers), 1,221 port buffers,
1,905 logic cells, 448 repair buffers, 76 flops and 74 hold buffers.
Between routing and the ECO the count moved with the hold buffers. The
repair at routing had put 671 of them in SLVT (``HB1xp67``), and the ECO
took 636 of those out and put back 836 LVT ones, which alone took the share
from 14.3% to 12.9%. The flat-1
layout is not kept, so which of these made the other 4,000 SLVT cells of
22.8% cannot be shown. It was a change of the flow's result after the grid
change, with the same measurement.

Proposed fixes
--------------

.. list-table::
   :header-rows: 1

   * - Fix
     - Paths it helps
     - Expected gain
   * - In the ECO stage, take hold buffers off every path within the setup
       margin (not only failing ones) where the endpoint's hold slack at FF
       exceeds the buffer's FF delay plus the 4 ps hold margin, and then
       repair hold again (``flow/lib/eco.tcl``)
     - the 348 ``axi0_rdata`` endpoints, the other AXI inputs above, and
       ``stage_token`` to ``waiting``
     - an ``HB4xp67`` is 78 ps at SS and 29 ps at FF, so the AXI inputs can
       gain tens of picoseconds. The top's setup WNS then rests on
       ``desc_data``, from +1.5 to about +8 ps at sign-off, and flat from
       +4.8 to about +9.5 ps
   * - Count the port budgets from the early and late mean arrival, as
       above (``constraints/ce_top``, the flat hook, the integration notes)
     - every port path, in both runs
     - no slack by design. It removes a swing of up to 7 ps at FF and makes
       the two runs count alike
   * - Let the flat run read sign-off's extracted parasitics of both levels
     - every path
     - no slack. The flat figures then match sign-off's clock, which is
       23 ps later at SS. On the flow's SPEF the top's own session reads
       +5.1 ps where sign-off reads +1.5 ps, so the flat WNS is expected
       near +1.5 ps until the first fix
   * - ``desc_data`` and ``cpl_ready``, the clock tree's depth or
       placement
     - none justified now
     - their window is about 14 ps, and 5% derate on two 750 ps paths with
       no credit takes about 70 ps at SS and 48 ps at FF. Each 100 ps less
       latency on both sides would give about 10 ps to each side, but the
       depth is set by slice 5's insertion behind the 900 um trunk, which the
       top's registers are balanced to, and the slice ECO will move it. It
       should be measured again after that ECO
   * - Vt or fanout changes on the data paths
     - none justified
     - no worst path is limited by Vt, and the one fanout (the ``INVx2`` on
       ``stage_token``) is on a path that the first fix clears

What was not checked
--------------------

Sign-off's own port and budget checks were not run on the proposed rule, and
no fix was tried on a layout. The gains above are read off the reports. The
flat run's annotation report lists 4,501 drivers without parasitics, which
was not looked into. The SLVT split of the flat-1 layout cannot be recovered.
