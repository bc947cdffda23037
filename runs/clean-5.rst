Run clean-5: make signoff of the mended tile control
====================================================

The two tile-control faults (a missed expand looked up twice, and a
table-only write unit replaced by an expand hand-over) are mended in
``rtl/slice/tile_ctrl.sv``, which the frozen and the ECO'd design both build
from. This run laid both designs out again from the RTL and signed them off
with signoff 1.6d on this 15-core, 47 GB machine, in a fresh clone with an
empty ``build/`` and the lock folder beside it.

Attempts that were stopped
--------------------------

Two earlier ``make signoff`` runs of the same kind were stopped in their
builds, and each cause was mended before the next:

- At b6375ae the size-table bypass ECO stopped with ``register
  u_tile_ctrl.bypassed left the patched netlist``. The write-port mend had
  left the ``bypassed`` flag without effect, the patched synthesis removed
  it and the frozen one kept it, and an ECO may not remove a register. The
  flag was taken out of the RTL (c60ae81); both benches run the same cycles.
- At c60ae81 the top's last stage ended at -1.3 ps of setup and +0.2 ps of
  hold, and ``signoff run --only slack`` on it read -11.1 ps on
  ``desc_data[83]`` (139 endpoints). The causes and the fixes are in the
  next section.

The top's descriptor inputs
---------------------------

The descriptor inputs have a window of 7 to 12 ps between setup at SS and
hold at FF, filled by hold buffers. Three things made the top's ECO stage
place that window wrongly:

- The constraints pick the reference register of the port budgets when
  they are read, and the stage read them before its parasitics. The
  register was picked on the bare netlist (``u_cpl.lane_data[60]``), 5.4 ps
  earlier at SS than the register that sign-off picks on its parasitics
  (``u_dispatch.g_stage[1].u_generator.waiting[140]``). Read after the
  parasitics, the flow picks ``waiting[121]``, 0.2 ps from sign-off's.
- The flow's extraction left out the vias' resistance, which put the
  reference register and the capture registers 4 ps apart from sign-off's
  reading; the top now extracts its routed stages with it, as the grade
  does.
- Hold buffers come in coarse steps, so inputs ended with 13 ps of hold
  and none of setup. The stage now tries each delay cell on a path within
  8 ps of either side in the other delay cells and keeps the one that leaves
  the endpoint's smaller slack largest: 80 cells changed.

.. list-table:: The top's last layout, sign-off's slack group
   :header-rows: 1

   * - Layout
     - Flow, setup and hold
     - Sign-off, setup and hold
   * - c60ae81
     - -1.3 ps, +0.2 ps
     - -11.1 ps, +6.2 ps
   * - afb31e8
     - +6.8 ps, +4.6 ps
     - +6.9 ps, +4.4 ps
   * - 5550733
     - +6.5 ps, +4.8 ps
     - +7.0 ps, +4.8 ps

The top's bypass stage now repairs only what the ECO'd slice views make
fail, so the ECO'd top equals the frozen top again (``make
eco-top-unchanged``).

Steps
-----

``make signoff`` ran in a fresh clone of afb31e8 from 14:24. It built both
levels and the ECO, and the four DEF sums equalled those of the working
tree. ``ce_slice`` passed. ``ce_slice_eco`` failed one check, ``frozen``:
its ``except`` list named the removed cell ``u_size_table._05040_``, which
the synthesis of the mended RTL numbers ``_04955_`` (the only cell in front
of ``result_hit_q``, as before). The two tops then failed ``electrical`` at
once: ten SE pins of the ring's output stage read 0.466 ns of slew against
0.32 ns. Placement had taken ``u_ring.ring_out_*`` about 250 um from the
leaf buffer of the ring scan enable that they were clustered on, and that
branch is held from the repairs. Both tops' runs were stopped there.

The checkout was then brought to 7509f7b, with the removed cell's new name,
and ``make signoff-ce_slice_eco`` ran again whole. It was then brought to
5550733, in which the top's ECO stage gives a held scan-enable net above
250 ps of slew five repeaters to its sinks beyond 60 um. The top was built
again from its ECO stage (``make BLOCK=ce_top eco gds views``, ``make
eco-top``, ``make eco-top-unchanged`` and the top's equivalence), and the
two tops ran whole side by side. The measurements ran beside and after
them: every one on the ECO'd design, and on the frozen design all but flat
timing, the clock arrival across the boundary and idle power, which ran
later in the same clone (below). The slice's
layouts did not change: the top's changes are settings of the top's own.

.. code-block:: text

   layout-sums: 0c2038763599ed803c9b3f429f389f34  build/ce_slice/6_eco.def
   layout-sums: 88ab11c9846318b3ea8325474ad6cdca  build/ce_top/6_eco.def
   layout-sums: 7be1ece32e6d0a47612d4950fbd8aec6  build/ce_slice_eco/7_bypass.def
   layout-sums: 88ab11c9846318b3ea8325474ad6cdca  build/ce_top_eco/7_bypass.def
   SIGNOFF PASS ce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ce_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ce_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` holds the figures that these four runs recorded.

The builds took 13 minutes, the slices' runs 39 and 53 minutes, and the
second run of ``ce_slice_eco`` 45 minutes. The frozen top's run took 93
minutes beside the ECO'd top's, of which its timing audit took 90;
the ECO'd top's second run took 94 minutes. The first run of the ECO'd top was killed by the kernel 12
minutes in, when two flat sessions and the idle-power session of the
measurements ran beside both tops and the machine's 47 GB ran out; it was
started again with the measurements stopped, and they ran once memory
allowed.

The frozen design's last measurements
-------------------------------------

``make SIGNOFF_DESIGN=frozen flat-timing boundary-clock idle-power`` ran
in the same clone at 5550733, on the frozen layouts above and their
sign-off parasitics, alone on the machine. It exited 0 in 49 minutes.

.. code-block:: text

   flat_timing: func_SS setup WNS 7.0 ps, TNS 0.0 ps, hold WNS 16.4 ps, TNS 0.0 ps, 253845 endpoints
   flat_timing: func_FF setup WNS 130.5 ps, TNS 0.0 ps, hold WNS 4.8 ps, TNS 0.0 ps, 253845 endpoints
   flat_timing: scan_shift_SS setup WNS 228.1 ps, TNS 0.0 ps, hold WNS 22.4 ps, TNS 0.0 ps, 253845 endpoints
   flat_timing: scan_shift_FF setup WNS 435.1 ps, TNS 0.0 ps, hold WNS 8.2 ps, TNS 0.0 ps, 253845 endpoints
   boundary_clock: func_SS top registers on clk: 5887 registers, mean 764.1 ps, 737.4 to 792.0 ps
   boundary_clock: func_SS u_slice2 AXI port registers: 1214 registers, mean 785.0 ps, 772.0 to 797.9 ps, 20.9 ps after the mean of the top's registers
   boundary_clock: func_SS u_slice4 AXI port registers: 1214 registers, mean 773.9 ps, 760.9 to 786.8 ps, 9.8 ps after the mean of the top's registers
   idle_power: idle 7.087 mW against full load 327.932 mW, 2.2%, limit 15%: pass

Each session passed. The frozen slice's worst setup in flat timing is
+7.9 ps (``u_slice1``), as in the ECO'd design; the frozen slices' port
registers are clocked 0.1 ps earlier than the ECO'd ones at most.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (clean-4)
     - Frozen (clean-5)
     - ECO'd (clean-5)
   * - slice setup and hold, sign-off
     - +15.3 ps, +8.5 ps (ECO'd)
     - +28.3 ps, +8.9 ps
     - +18.2 ps, +8.9 ps
   * - top setup and hold, sign-off
     - +9.7 ps, +8.1 ps
     - +7.0 ps, +4.8 ps
     - +7.0 ps, +4.8 ps
   * - top scan shift, sign-off
     - +290.1 ps setup, +9.0 ps hold
     - +350.9 ps setup, +8.2 ps hold
     - the same
   * - flat timing, ``func`` SS setup and FF hold
     - +9.7 ps, +8.1 ps
     - +7.0 ps (top's inputs; slices +7.9 ps at worst), +4.8 ps
     - +7.0 ps (top's inputs; slices +7.9 ps at worst), +4.8 ps
   * - flat timing, ``scan_shift`` SS and FF
     - +245.6 ps setup, +8.5 ps hold
     - +228.1 ps setup, +8.2 ps hold
     - +228.1 ps setup, +8.2 ps hold
   * - clock arrival at the AXI port registers, ``func`` SS, slice means
     - 741.0 to 748.4 ps
     - 773.9 to 785.0 ps, 9.8 to 20.9 ps after the top's mean of 764.1 ps
     - 774.0 to 785.0 ps, 9.8 to 20.9 ps after the top's mean of 764.1 ps
   * - idle against full load, standard cells, TT
     - 2.0%
     - 2.2% (7.087 against 327.932 mW)
     - 2.2% (7.091 against 328.029 mW)
   * - IR sums, VDD and VSS
     - 1.791%, 1.908%
     - 1.783%, 1.881%
     - 1.783%, 1.881%
   * - SLVT share, slice and top
     - 14.2%, 13.5%
     - 13.3%, 20.4%
     - 13.3%, 20.4%
   * - slice utilization of the die
     - 56.3%
     - 56.0%
     - 56.1%
   * - scan shift, all 16 chains
     - pass at both levels
     - pass at both levels
     - pass at both levels (115,469 flops at the top)
   * - four-state reset check, RTL and synthesized netlists
     - 4 passed
     - 4 passed
     - 4 passed

What failed or went unchecked
-----------------------------

- The steps above were not one uninterrupted ``make signoff``: the builds
  and the frozen slice's run are of afb31e8, the ECO'd slice's second run
  of 7509f7b, and the top's rebuild and both tops' runs of 5550733. The
  slice layouts of 5550733 equal those of afb31e8, byte for byte in the
  working tree.
- No ``--release`` run and no ``make handoff`` were made of these layouts.
- The DRC deck ran on a sample of windows at each level, as sign-off draws
  them.
- The frozen design's flat timing, clock arrival across the boundary and
  idle power ran a day after the rest, in the same clone and on the same
  layouts, with no other run beside them.
- The top's SLVT share rose from 13.5% to 20.4%, within the 25% cap: its
  ECO stage puts hold buffers back in SLVT, and the descriptor inputs took
  more of them on this layout.
