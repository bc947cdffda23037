Run clean-4: make signoff, make release and make handoff of release 1.0.1
===========================================================================

``make signoff`` ran in a fresh clone of commit 8585851 with an empty
``build/``, with signoff 1.6d on this 15-core, 47 GB machine. It rebuilt
both frozen levels from the RTL to GDS and views, built the size-table bypass
ECO of both levels with its proofs and the unchanged-top compare, and ran
``signoff run`` whole with ``--record`` at every level, the two slices one
after the other and then the frozen and the ECO'd design in two lanes side by
side, each its top's run and its measurements. A CI run of commit 0f79cfa
went on beside it for its first 40 minutes. It exited 0 in 12,878 s (3 hours 35 minutes).

.. code-block:: text

   layout-sums: b71499eb5ced533299e02d87450f7e12  build/ce_slice/6_eco.def
   layout-sums: 773362a3d9f954845c518ff2d510922e  build/ce_top/6_eco.def
   layout-sums: cf03717d44d1b59ed85a83362f2920f7  build/ce_slice_eco/7_bypass.def
   layout-sums: 773362a3d9f954845c518ff2d510922e  build/ce_top_eco/7_bypass.def
   SIGNOFF PASS ce_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ce_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ce_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: every step passed

The four DEF sums equal those of run clean-3 and of the same make in the
working tree, and ``runs/signoff.csv`` came out unchanged, so every
sign-off figure equals clean-3's. The ECO'd top now has no ``[frozen]``
table and no ECO goals (review row E12) and passed every check of the top,
its three locked goals among them. The clone had no lock folder beside it
when the slices' runs started, so their ``lock`` check had nothing to
compare; one was put beside it before the tops' runs, whose ``lock`` check
passed, and the release runs passed it too.

Timing audit
------------

Both tops ran with ``patience = 3`` (run audit-1). Running side by side, and
beside the slices' DRC and mutants, their audits took longer than in
audit-1, and the ECO'd top's went past the command's own 60 minutes:

.. list-table::
   :header-rows: 1

   * - Level
     - Check ``sdc`` ended
     - Time-out
   * - ``ce_slice``
     - 1,613 s
     - 60 minutes
   * - ``ce_slice_eco``
     - 1,368 s
     - 60 minutes
   * - ``ce_top``
     - 3,402 s
     - 180 minutes
   * - ``ce_top_eco``
     - 3,690 s
     - 180 minutes

Twice the slowest, 7,380 s, is still inside the tops' time-out of 10,800 s.

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Start to end
   * - builds, both levels and the ECO
     - 18:54 to 19:03
   * - sign-off of ``ce_slice``
     - 19:03 to 19:30
   * - sign-off of ``ce_slice_eco``
     - 19:30 to 20:05
   * - sign-off of ``ce_top`` and ``ce_top_eco``, side by side
     - 20:05 to 21:12 and 21:16
   * - measurements of each design, side by side
     - 21:12 to 22:29

The used memory of the machine peaked at 38.1 GB while the two tops ran,
and at 43.3 GB once the ECO'd top's release run started beside the
measurements. The measurements took longer than the 20 minutes of clean-3,
because each lane ran its four flat sessions two at a time at 2 threads;
four at a time in both lanes would need about 50 GB.

Measurements
------------

Every measurement passed on both designs, and every figure equals
clean-3's to the digit shown there.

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
   * - clock arrival at the AXI port registers, SS, slice means
     - 741.0 to 748.3 ps
     - 741.0 to 748.4 ps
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
     - pass at both levels (115,415 flops at the top)
     - pass at both levels
   * - four-state reset check, RTL and synthesized netlists
     - 4 passed
     - 4 passed

Release and hand-off
--------------------

``make release`` ran ``signoff run --release`` at both ECO'd levels against
the record that ``make signoff`` had written. Its two runs were started by
hand to save time: ``ce_top_eco`` at 4 cores (``RELEASE_CONFIGS=ce_top_eco
SIGNOFF_THREADS=4``) at 21:31, beside the measurements of ``make signoff``,
and ``ce_slice_eco`` at 8 cores at 22:29, once ``make signoff`` had ended.

.. code-block:: text

   SIGNOFF PASS ce_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ce_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``ce_slice_eco`` took 2,901 s and ``ce_top_eco`` 7,597 s, of which
the timing audit took 3,830 s and the DRC windows, at 4 cores beside the
slice's run and the hand-off, most of the rest.

At 22:29 the checkout was brought forward to 0f79cfa, which changes only
the hand-off scripts and documents, and ``make handoff`` ran beside the
slice's release run in 3,339 s. It collected 34 views of each design with
their manifests, wrote the 15 stand-alone SDCs of each and checked them
without the helper against sign-off's constraints: every port path's worst
setup and hold slack agreed to 0.00 ps over 14,774 endpoints of the top and
7,553 of the slice, in every mode and corner of both designs, and so did
every endpoint of sign-off's own table with the same start point. ``make
handoff-sdc-negative`` then moved the AXI output delay of
``ce_top_func_SS.sdc`` from 300 to 320 ps, and the check failed on it as it
must:

.. code-block:: text

   handoff_sdc: FAILED ce_top_func_SS.sdc: the output path to axi5_wdata[380] (max) has 191.61 ps against 211.61 ps
   handoff_sdc: FAILED ce_top_func_SS.sdc: output path to axi2_araddr[19] (max) has 75.45 ps, sign-off's table 95.45 ps
   handoff-sdc-negative: the check fails on the changed budget

``doc/handoff_references.rst`` is the table of reference pins that this
``make handoff`` wrote.

What failed or went unchecked
-----------------------------

- The slices' ``lock`` checks had no lock to compare, as above.
- The DRC deck ran on a sample of windows at each level, as sign-off draws
  them: 77 of 384 at the slice and 555 of 2,772 at the top.
- Sign-off's rtl check rests 49 of 56,584 compare points of the frozen
  slice and 55 of the ECO'd slice on 20,000 random cycles rather than a
  proof.
