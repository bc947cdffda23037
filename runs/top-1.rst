Run top-1: first placement of the top
=====================================

The top was synthesized with the slice as a black box, floorplanned with six
slices in a row (R0, 12 um channels, a 17 um spine along their north edges)
and placed with its scan flops, using the views of the placed slice.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - SLVT
   * - synthesis
     - 
     - 
     - 
     - 19,072 cells of its own, 6,106 registers
   * - placement
     - -1,319.6 ps
     - -1,901.9 ps
     - met
     - 14.9%

One path made nearly all of the miss::

    Startpoint: ring_rst_n (input port)
    Endpoint: ring_in_ready (output port clocked by ring_clk)
    -1319.6   slack (VIOLATED)

``ring_in_ready``, ``desc_ready`` and ``cpl_valid`` were ANDed with the raw
reset ports so that they would fall in the first cycle of a reset. That is an
unclocked path from an asynchronous input to an output that has a 2 ns or
400 ps budget, and it can also glitch. The RTL now gates each of them with the
synchronized reset, a register, so they fall in the third cycle of the reset
and no port takes a transfer while its logic is in reset. The interface states
the third cycle. The other paths at the top had at least 35 ps to spare.
