Run top-3: the top routed, with an ECO stage
============================================

The top was taken from synthesis through the tree, routing and the final
stage to an ECO stage (6_eco), with the views of the routed slice of commit
6dc3a78. Timing is the flow's own at SS and FF with 5% derate, 22 ps of setup
and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - SLVT
     - Area with the slices
     - Wall time
   * - placement
     - +44.1 ps
     - 0
     - +12.7 ps
     - 3.0%
     - 216,510 um2
     - 8 s
   * - clock tree
     - -11.6 ps
     - -393 ps
     - -5.0 ps
     - 11.4%
     - 217,170 um2
     - 63 s
   * - routing
     - -31.2 ps
     - -3,555 ps
     - +4.2 ps
     - 18.0%
     - 217,626 um2
     - 30 s
   * - ECO
     - +3.0 ps
     - 0
     - +6.8 ps
     - 16.4%
     - 217,587 um2
     - 7 s

Global routing ended with one track short on one edge, and detailed routing
with no violation. ``signoff run signoff/ce_top.toml --only slack`` on 6_eco
passed all 36 items, with +7.6 ps of setup and +4.0 ps of hold over both
modes and three corners.

What decided the run
--------------------

The scan enable was timed on clk from the west end to slices 4 and 5, 850 um
away (-221 ps at placement in top-2). It changes only while the clocks stand
between shift and capture, so the layout flow now bounds it to 5 ns, half the
shift period, and keeps its hold checks; the sign-off modes hold it by case
analysis. Placement went to +44 ps.

The tree is built in three passes, from the inferred gates up through the
spine segments' gates to the root muxes. One pass had left the segments'
registers 200 to 400 ps after the others. It is about 740 ps deep at SS.

The repair at global routing puts thousands of hold buffers on paths that
miss setup once extracted. The ECO stage takes those off, repairs setup and
then hold on the extracted wires, legalizes with the unchanged cells held and
routes again.

The first routed top missed hold at FF by 10.9 ps on ``axi5_wready`` at
sign-off, and setup at SS by 1.6 ps on ``axi3_wready``::

    u_clock.g_tap[5].u_slice_gate.u_icg/GCLK -> u_slice5/clk   0.3471
    library hold time                                         0.1244
    data arrival at u_slice5/axi_wready                       0.4687
    slack (VIOLATED)                                         -0.0109

The top's registers are clocked about 60 ps ahead of the slices' registers,
and the 5% derate on clock paths of some 800 ps moves each edge by about
40 ps, while ``axi_wready`` feeds both short paths and a clock gate's enable
inside the slice. The slice's AXI inputs that feed logic ahead of their
registers now take 380 ps late and -50 ps early, so the slice's own repair
widens the window at its pins. That cleared both.

Open: the equivalence of 6_eco with the RTL ends undecided (exit 2) after
530 s, with 761 inferred clock gates unpaired.
