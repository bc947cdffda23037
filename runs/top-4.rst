Run top-4: the top on the slice of slice-3
==========================================

The top was built again from synthesis on the views of the slice of run
slice-3, whose timing changed with the hard keep-outs. Synthesis gave 19,005
cells against 18,981 before. Sign-off timing of the new layout failed:

.. code-block:: text

   fail setup/func/SS: -0.006435 ns (at least 0), desc_data[123] to u_desc.in_data[123]$_DFF_P_/D; 62 of 17085 endpoints miss

The descriptor inputs have the narrowest window of the top. Their budget of
400 ps counts from a reference register's clock arrival, and the timer takes
no common-path credit between that clock path and the capture's, so the 5%
derate costs about 77 ps at SS and 50 ps at FF (run margins-1). Hold at FF
then needs about 76 ps of path, which the repair had built from LVT hold
buffers and BUFx4 cells, and at SS the same cells take about 205 ps. Setup
and hold slack added up to -2.3 ps.

Two changes followed.

- The ECO stage takes the hold buffers off every path within 8 ps of setup
  and repairs hold again with SLVT buffers and delay cells only. Their delay
  grows 1.61 to 1.69 times from FF to SS, against 1.70 to 1.78 for LVT.
- The flat timing of both levels, on the same layout, missed by 19.5 ps (on
  sign-off's extraction) on the ring reset from the top's synchronizer to
  slice 5's core synchronizer. The slice's view folds its clock insertion
  into a setup time of about -126 ps at ``ring_rst_n``, which the top's
  latency-free bound of one period credited, so the top's flow saw that path
  with 225 ps to spare. The layout flow now bounds it to 430 ps at the
  slice pin, in ``constraints/ce_top/layout.sdc``, which leaves the period to
  the synchronizer inside. The repair took its arrival at slice 5 from 620 to
  about 370 ps. The bound first stood in the sign-off SDC, where the
  exceptions check found that it matched no path (a ``-through`` on the pin
  where the path ends), and as ``-to`` the pin it also bounded the pin's
  check against the ring clock (-82 ps). Sign-off times the slices as views
  against the period, and flat timing times the whole path, so only the
  layout flow needs the bound.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow, ECO stage
     - Sign-off slack, top
     - Flat func SS
   * - first build on the new slice
     - -0.5 ps setup, +0.1 ps hold
     - -6.4 ps setup, +4.1 ps hold
     - not run
   * - SLVT delay cells only
     - +1.4 ps, +0.1 ps
     - -4.5 ps, +3.6 ps
     - not run
   * - SLVT buffers and delay cells
     - +8.1 ps, +0.1 ps
     - +0.9 ps, +4.3 ps
     - -19.5 ps (sign-off's extraction), -2.3 ps (the flow's)
   * - ring reset bound at the slice pin, in the sign-off SDC
     - +7.8 ps, +9.7 ps
     - all 36 items pass; exceptions fail
     - +10.0 ps (the flow's extraction)
   * - the same bound in the layout flow only
     - +8.9 ps, +5.7 ps
     - +9.7 ps, +8.1 ps
     - see the clean sign-off run

The sign-off figures come from ``signoff run signoff/ce_top.toml --only
slack``. The SLVT share of the top rose from 14.7% to 16.7%. The last layout
is the one that the clean sign-off run rebuilds.
