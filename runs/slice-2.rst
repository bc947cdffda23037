Run slice-2: slice routed with a separate ring scan-enable branch
=================================================================

Run slice-1 failed only on the scan-enable paths into the ring domain. This
run gave the ring-domain flops and clock gates their own scan-enable branch
and built the clock tree with M5 wire resistance, and it added the final stage
(fill, GDS merged with the kit's cells) and the views of the routed slice.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - SLVT
     - Utilization
   * - placement
     - 0 (worst +11.6 ps)
     - 0
     - -2.6 ps (ideal clocks)
     - 22.8%
     - 56.6%
   * - clock tree
     - -29.3 ps
     - -5,290 ps
     - +11.3 ps
     - 16.3%
     - 57%
   * - routing and final
     - 0 (worst +6.6 ps)
     - 0
     - +10.0 ps
     - 21.5%
     - 58%

The worst path after routing is still ``scan_en`` into a ring flop, now with
6.6 ps to spare::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_slice_ring.u_node.out_data[0]$_DFFE_PP_ (ring_clk)
    300.0  616.4 v input external delay
            699.8   data arrival time
    740.0  740.0   max_delay
            706.4   data required time
              6.6   slack (MET)

The router left no violation and no unrouted net. The clock tree step loses
about 30 ps that repair after the tree wins back, which shows that the core
tree's skew (about 150 ps at the size table's gates) is the next thing to
work on. These are the flow's own figures at SS with 5% derate and 22 ps of
uncertainty. Sign-off's timing with extracted parasitics has not been run.
