Run clean-3: make signoff of the frozen and the ECO'd design from a clean checkout
==================================================================================

``make signoff`` ran in a fresh clone of commit d2a901a with an empty
``build/`` at 8 threads, with signoff 1.6d. It rebuilt both frozen levels from
the RTL to GDS and views, proved each level's last netlist equal to its RTL,
built the size-table bypass ECO of both levels with its two gate-to-gate
proofs and the unchanged-top compare, ran ``signoff run`` whole with
``--record`` at the frozen slice and top and then at the ECO'd slice and top,
and ran every one of the project's own measurements on the frozen and on the
ECO'd design. It exited 0 in 9,015 s. ``make release`` and ``make handoff``
followed in the same checkout.

.. code-block:: text

   eco-top-unchanged: build/ce_top_eco/7_bypass.def equals build/ce_top/6_eco.def
   SIGNOFF PASS ce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ce_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ce_top_eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
   signoff: every step passed

Against clean-2 this commit changes the IR sum's report names (32f4b02), the
top ECO's pending reasons, and the flat measurements, which now read the
top's SPEF with the slices' port nets joined in (run flat-3). The layouts are
byte for byte those of clean-2 and of the working tree (the same DEF sums for
``build/ce_slice/6_eco``, ``build/ce_slice_eco/7_bypass`` and
``build/ce_top/6_eco``), and ``runs/signoff.csv`` came out unchanged, so
every sign-off figure equals clean-2's.

The top's ECO is open on the four items of ``signoff/pending`` whose reasons
start 'tool:'. The top needed no repair with the ECO'd slice views, so its
7_bypass DEF and netlist equal the frozen 6_eco ones. The frozen check stops
with "frozen.start is the final layout itself", and the goals
``cells_added``, ``cells_moved`` and ``nets_rerouted`` find no figure. Before
this run, signoff 1.6d was tried on it again with the DEF start (the same
refusal) and with the router's ``.odb`` as start, which the check's database
reader cannot open (schema 0.139 against its 0.129). Every other check of
the ECO'd top passed.

Measurements
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO'd
   * - flat timing, func SS, setup
     - +9.7 ps (top; slices +19.0 ps at worst)
     - +9.7 ps (top; slices +19.0 ps at worst)
   * - flat timing, func FF, hold
     - +8.1 ps (top; slices +8.5 ps)
     - +8.1 ps (top; slices +8.5 ps)
   * - flat timing, scan_shift SS and FF
     - +245.6 ps setup, +8.5 ps hold
     - +245.6 ps setup, +8.5 ps hold
   * - drivers without parasitics in the flat sessions
     - 62, each driving nothing
     - 62, each driving nothing
   * - idle against full load, standard cells, TT
     - 6.582 against 326.702 mW, 2.0%
     - 6.584 against 326.783 mW, 2.0%
   * - IR sums, VDD and VSS
     - 1.791%, 1.908%
     - 1.791%, 1.908%
   * - SLVT share, slice and top
     - 14.2% of 83,959 cells, 13.5%
     - 14.2% of 84,196 cells, 13.5%
   * - slice utilization of the die
     - 56.3%
     - 56.3%
   * - scan shift, all 16 chains
     - pass at both levels
     - pass at both levels
   * - four-state reset check, RTL and synthesized netlists
     - 4 passed
     - 4 passed
   * - clock arrival at the AXI port registers, SS, slice means
     - 741.0 to 748.3 ps
     - 741.0 to 748.4 ps

The flat and boundary figures differ from clean-2's where the slices' port
wires count: the flat scan_shift setup at SS fell from +260.7 to +245.6 ps,
the worst slice setup in func SS from +20.5 to +19.0 ps, the AXI clock
arrival rose by 1.1 to 2.4 ps, and full-load power by 0.45 mW. The worst
figures of func did not move.

Release and hand-off
--------------------

``make release`` ran ``signoff run --release`` at both ECO'd levels against
the record that ``make signoff`` had written, in 2,789 s, and exited 2 on the
top:

.. code-block:: text

   SIGNOFF PASS ce_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ERROR frozen       0 of 1 items passed, 4 s
   ERROR goals        3 of 6 items passed, 0 s
   SIGNOFF FAIL ce_top_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

A release admits no open item, so the top's four 'tool:' rows fail it. The
other 29 checks of the top passed, its record among them.

``make handoff`` then collected both designs in 18 s: 24 views each, with
their manifests, every source checked against its layout. The flat timing
report of the hand-off comes from this run's flat sessions, with the slices'
port nets joined in.

What failed or went unchecked
-----------------------------

- ``make release`` fails on the top, as above.
- The top's frozen check and its three ECO goals are open, as above;
  ``make eco-top-unchanged`` stands in for them.
- The DRC deck ran on a sample of windows at each level, as sign-off draws
  them: 77 of 384 at the slice and 555 of 2,772 at the top.
- Sign-off's rtl check on the ECO'd slice rests 55 of 56,584 compare points
  on random runs rather than a proof, as in clean-2.
