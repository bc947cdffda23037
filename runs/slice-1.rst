Run slice-1: first full-size pass of the slice
==============================================

The first RTL of ``ce_slice`` that compiled was taken through synthesis,
floorplan, placement with scan flops, clock tree and routing at full size, to
see where the layout stands before anything was tuned. The outline was sized
from the measured area.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Note
   * - synthesis
     - 
     - 
     - 
     - 67,900 cells, 18,247 registers, 17,102 um2 with the SRAMs
   * - placement
     - +22.7 ps
     - 0
     - -31.2 ps (ideal clocks)
     - 77,814 cells, 56.0% of a 153.6 x 231.1 um core
   * - clock tree
     - -22.0 ps
     - -916 ps
     - met
     - 
   * - routing
     - -44.0 ps
     - -4,402 ps
     - met
     - 0 router violations, 57.6% utilization

Every failing path after the clock tree ran from ``scan_en`` to the test
enable of a clock gate in the ring domain, five repeaters deep, under the
740 ps bound of the core-to-ring crossing. ``scan_en`` comes 300 ps late at
the slice's pin and its one tree served both domains, so the ring branch took
the worst of the core tree's depth.

The fix was to give the ring-domain sinks a scan-enable branch of their own
from the port, and to build the clock tree with the clock nets' wire
resistance of M5. That led to run slice-2.

The cell count is about 1.5 times the specification's estimate of 45,000 per
slice. The compress path alone takes about 28,000 cells, half of it flip-flops
of the line storage and the pipeline. ``LANES`` stays at 16, because the
throughput target needs one line per two cycles and 8 lanes would halve it.
The figures are from the layout flow's own timing at SS, not from sign-off.
