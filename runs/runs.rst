Runs
====

Each run that decided something has a record beside this table. Timing is
the layout flow's own at SS, with 5% derate and 22 ps of setup uncertainty,
unless a record says otherwise. Hold is at the same corner. From clean-4 on,
the record of each clean run gives the MD5 sums of the four final DEFs, as
``make layout-sums`` prints them, so that two runs can be compared.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Router DRC
     - Cell area
   * - `slice-1 <slice-1.rst>`_
     - ce_slice
     - routing
     - -44.0 ps
     - -4,402 ps
     - met
     - 0
     - 0
     - 11,686 um2 of cells, placed
   * - `slice-2 <slice-2.rst>`_
     - ce_slice
     - final, GDS
     - +6.6 ps
     - 0
     - +10.0 ps
     - 0
     - 0
     - 19,554 um2 with the SRAMs, routed
   * - `top-1 <top-1.rst>`_
     - ce_top
     - placement
     - -1,319.6 ps
     - -1,901.9 ps
     - met
     - 
     - 
     - 
   * - `top-2 <top-2.rst>`_
     - ce_top
     - placement
     - -223.7 ps
     - -1,666 ps
     - +11.5 ps
     - 
     - 
     - 
   * - `bench-1 <bench-1.rst>`_
     - both
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 

   * - `bench-2 <bench-2.rst>`_
     - ce_top
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - `bench-3 <bench-3.rst>`_
     - both
     - RTL bench, expand rate
     - 
     - 
     - 
     - 
     - 
     - 
   * - `signoff-slice-1 <signoff-slice-1.rst>`_
     - ce_slice
     - whole sign-off
     - +17.0 ps
     - 0
     - +7.5 ps
     - 0
     - 0
     - 12,049 um2 of cells
   * - `top-3 <top-3.rst>`_
     - ce_top
     - ECO, GDS
     - +3.0 ps
     - 0
     - +6.8 ps
     - 1 track
     - 0
     - 217,587 um2 with the slices
   * - `signoff-slice-2 <signoff-slice-2.rst>`_
     - ce_slice
     - whole sign-off
     - +11.3 ps
     - 0
     - +6.2 ps
     - 0
     - 0
     - 12,148 um2 of cells
   * - `signoff-top-1 <signoff-top-1.rst>`_
     - ce_top
     - whole sign-off
     - +6.0 ps
     - 0
     - -7.8 ps
     - 0
     - 0
     - 5,247 um2 of own cells
   * - `signoff-slice-3 <signoff-slice-3.rst>`_
     - ce_slice
     - whole sign-off
     - -0.5 ps
     - -0.5 ps
     - +6.5 ps
     - 0
     - 0
     - 12,211 um2 of cells
   * - `flat-1 <flat-1.rst>`_
     - both, flat
     - own measurements
     - -2.6 ps
     - -12.5 ps
     - +20.9 ps
     - 
     - 
     - 
   * - `signoff-top-2 <signoff-top-2.rst>`_
     - ce_top
     - whole sign-off
     - +3.6 ps
     - 0
     - +5.8 ps
     - 0
     - 0
     - 5,288 um2 of own cells
   * - `signoff-slice-4 <signoff-slice-4.rst>`_
     - ce_slice
     - whole sign-off, PASS
     - +18.3 ps
     - 0
     - +8.6 ps
     - 0
     - 0
     - 12,193 um2 of cells
   * - `signoff-top-3 <signoff-top-3.rst>`_
     - ce_top
     - whole sign-off, PASS
     - +1.5 ps
     - 0
     - +5.6 ps
     - 0
     - 0
     - 5,294 um2 of own cells
   * - `flat-2 <flat-2.rst>`_
     - both, flat
     - own measurements
     - +4.8 ps
     - 0
     - +6.9 ps
     - 
     - 
     - 
   * - `flat-3 <flat-3.rst>`_
     - both, flat, ECO'd
     - own measurements, slice port nets joined into the top's SPEF
     - +9.7 ps
     - 0
     - +8.1 ps
     - 
     - 
     - 
   * - `slice-3 <slice-3.rst>`_
     - ce_slice
     - ECO stage, hard keep-outs
     - +20.5 ps
     - 0
     - +8.8 ps
     - 0
     - 0
     - 12,187 um2 of cells
   * - `top-4 <top-4.rst>`_
     - ce_top
     - ECO stage on the slice of slice-3
     - +8.9 ps
     - 0
     - +5.7 ps
     - 0
     - 0
     - 4,952 um2 of own cells
   * - `margins-1 <margins-1.rst>`_
     - ce_top and flat
     - reading of signoff-top-3 and flat-2
     - +1.5 ps
     - 0
     - +5.6 ps
     - 
     - 
     - 
   * - `equiv-top-1 <equiv-top-1.rst>`_
     - ce_top
     - equivalence, 1_synth and 6_eco
     - 
     - 
     - 
     - 
     - 
     - 
   * - `eco-bench-1 <eco-bench-1.rst>`_
     - ce_slice, RTL
     - simulation of the ECO patches
     - 
     - 
     - 
     - 
     - 
     - 
   * - `clean-1 <clean-1.rst>`_
     - both
     - make signoff from a clean checkout, PASS
     - +9.7 ps (top), +17.8 ps (slice)
     - 0
     - +8.1 ps
     - 0
     - 0
     - 12,187 and 4,952 um2 of cells
   * - `eco-1 <eco-1.rst>`_
     - ce_slice, ce_top
     - ECO stage 7_bypass
     - +15.3 ps (sign-off)
     - 0
     - +8.5 ps
     - 0
     - 0
     - 238 cells added

   * - `eco-bench-2 <eco-bench-2.rst>`_
     - ce_slice, RTL
     - rule sweep, 56 mutants and four broken copies by make
     - 
     - 
     - 
     - 
     - 
     - 
   * - `equiv-eco-1 <equiv-eco-1.rst>`_
     - ce_slice
     - gate-to-gate proof of the ECO'd slice, negative on the frozen one
     - 
     - 
     - 
     - 
     - 
     - 

   * - `clean-2 <clean-2.rst>`_
     - both, frozen and ECO'd
     - make signoff from a clean checkout: PASS, PASS, PASS, OPEN (top's ECO)
     - +9.7 ps (top), +15.3 ps (ECO'd slice)
     - 0
     - +8.1 ps
     - 0
     - 0
     - 12,211 and 4,952 um2 of cells
   * - `clean-3 <clean-3.rst>`_
     - both, frozen and ECO'd
     - make signoff from a clean checkout, exit 0: PASS, PASS, PASS, OPEN
       (top's ECO, tool rows only)
     - +9.7 ps (top), +15.3 ps (ECO'd slice)
     - 0
     - +8.1 ps
     - 0
     - 0
     - 12,211 and 4,952 um2 of cells
   * - `audit-1 <audit-1.rst>`_
     - ce_top
     - sign-off's sdc group alone, idle and beside whole runs: 2,740 and
       3,322 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - `liberty-1 <liberty-1.rst>`_
     - ce_slice, views
     - exceptions that the Liberty views lose, timed at SS and FF
     - 
     - 
     - 
     - 
     - 
     - 
   * - `flat-4 <flat-4.rst>`_
     - both, flat
     - parasitics check on a SPEF with one slice port net left out: fails
       as it must
     - 
     - 
     - 
     - 
     - 
     - 
   * - `clean-4 <clean-4.rst>`_
     - both, frozen and ECO'd
     - make signoff from a clean checkout, exit 0: PASS at all four levels;
       make release PASS at both ECO'd levels; make handoff passed
     - +9.7 ps (top), +15.3 ps (ECO'd slice)
     - 0
     - +8.1 ps
     - 0
     - 0
     - 12,211 and 4,952 um2 of cells
   * - `grade-1 <grade-1.rst>`_
     - ce_slice and ce_top at 690 ps
     - reading of release 1.0.1's layouts at the grade's period, timed as
       sign-off times them
     - -40.3 ps (top), -34.7 ps (slice)
     - -32,924 ps (top), -3,949 ps (slice)
     - +8.1 ps (top), +8.5 ps (slice)
     - 
     - 
     - 
   * - `grade-2 <grade-2.rst>`_
     - ce_slice_1450 and ce_top_1450
     - the grade's first layouts; sign-off's slack and electrical groups
       only, not signed off
     - +6.1 ps (slice c1), -11.4 ps (top t1)
     - 
     - +3.3 ps (slice c1), -11.7 ps (top t1)
     - 
     - 
     - 
   * - `clean-5 <clean-5.rst>`_
     - both, frozen and ECO'd, with the mended tile control
     - make signoff from a clean checkout, with the failed steps run again
       after their fixes: PASS at all four levels; no release run
     - +7.0 ps (top), +18.2 ps (ECO'd slice)
     - 0
     - +4.8 ps
     - 0
     - 0
     - 12,112 and 5,529 um2 of cells

Open items
----------

The items that are not met yet stand in ``signoff/pending`` with their
figures. ``runs/signoff.csv`` holds the figures that the whole sign-off runs
recorded.
