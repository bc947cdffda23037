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

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Corners or modes
     - Contents
   * - GDS
     - top with the six slices merged, and the slice alone
     - 
     - final layout, pins on their drawn layers
   * - LEF
     - top, slice
     - 
     - outline, pins and obstructions of each level
   * - Liberty
     - top, slice
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
     - interface timing of each level from its routed database, one file per
       corner
   * - netlist
     - top, slice
     - 
     - Verilog of each level after routing, the top with the slices as
       instances
   * - SPEF
     - top, slice
     - one file per corner
     - extracted parasitics of each level, the top's without the slices'
       inside
   * - SDC
     - top, slice
     - ``func`` and ``scan_shift``
     - the constraints that each level was closed with

Liberty views are written from an SDC that has no driving cell on the clock
ports, so the slow clock-to-output of the driving cell is not counted into
every arc. For flat timing you read each level's netlist and its SPEF, the
slices' with the path of their instance.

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
port of ``ce_top``. The AXI port budgets count from this arrival, so you must
deliver the clock to each L2 slice's AXI registers with the same arrival.
The SDC of the top carries it as the boundary latency of the AXI ports.

.. list-table:: Clock arrival at the AXI port registers, mean over each slice's port registers
   :header-rows: 1

   * - Slice
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - 0
     - 743.0
     - 576.3
     - 479.9
   * - 1
     - 740.2
     - 573.6
     - 477.2
   * - 2
     - 739.4
     - 573.3
     - 477.2
   * - 3
     - 739.0
     - 572.7
     - 476.6
   * - 4
     - 740.3
     - 574.7
     - 478.9
   * - 5
     - 746.2
     - 580.5
     - 484.6

The figures are the midpoint of early and late arrival in functional mode,
measured by ``scripts/boundary_clock.tcl`` on the routed top with its slices
and sign-off's parasitics (run clean-1). The top's own registers average
732.2, 568.0 and 474.0 ps at SS, TT and FF. The slices' means lie within
7.2 ps of each other at SS, and the registers of one slice's AXI port spread
over about 26 ps.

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
     - the clock arrival at the AXI port registers, above
   * - ``desc_*``, ``cpl_*``
     - ``clk``
     - 400 ps
     - 400 ps
     - the clock arrival at the port stages at the spine's west end
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.0 ns
     - 2.0 ns
     - the ``ring_clk`` port
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 2.0 ns
     - 2.0 ns
     - the clock arrival at the chains' ends, in ``scan_shift``; in ``func``
       the core chains take 250 ps in and 400 ps out on ``clk`` and the ring
       chain 2.0 ns on ``ring_clk``

In each mode and corner the budgets of a clock count from one reference
register: the top's own register whose clock arrival lies nearest the mean
arrival of the top's own registers, with the slices' registers left out. The
sign-off of the top and the flat timing of both levels pick it by that rule
from the same parasitics, those of sign-off's extraction. Picked from the
flow's parasitics instead, the two runs had chosen different registers 2.6
ps apart at SS and 6.3 ps at FF, because several hundred registers lie
within half a picosecond of the mean (run margins-1).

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

Set the invalidate bit on the first descriptor after every change of
``TABLE_BASE``, and after the other engine or software has rewritten a table
that this engine may hold in its cache. Without it an expand can use a stale
entry and write wrong lines with good status.

The slices' ``ERR_STATUS`` (hops 1 to 6, register 0) records which kind of
tile error each slice has seen, and ``TILES_COMPRESSED`` and
``TILES_EXPANDED`` count its tiles. ``DESC_DONE`` at the top counts the
completions since the last core reset.
