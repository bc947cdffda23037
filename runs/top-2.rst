Run top-2: top placement after the reset-port fix
=================================================

The top was run again from synthesis with the readies gated by the
synchronized reset (run top-1), with the views of the routed slice of run
slice-2, from a clean build folder as CI runs it.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - SLVT
     - Checks
   * - synthesis
     - 
     - 
     - 
     - 
     - 18,978 cells of its own, 6,107 registers
   * - placement
     - -223.7 ps
     - -1,666 ps
     - +11.5 ps
     - 7.7%
     - check_placement fails on row-end cells

.. list-table:: Worst endpoints at placement
   :header-rows: 1

   * - Endpoint
     - Slack
     - Cause
   * - ``u_slice5/scan_en``
     - -223.7 ps
     - ``scan_en`` enters at the spine's west end and runs 850 um to slice
       5, while the slice's own budget expects it 300 ps after the clock
   * - ``u_slice4/scan_en``
     - -122.5 ps
     - the same, 680 um
   * - ``cpl_data``
     - -104.1 ps
     - the completion register is placed 250 um from its port
   * - ``u_desc.overlapping``
     - -39.3 ps
     - the overlap compare of the descriptor decode
   * - ``u_dispatch.g_stage[3].u_generator.waiting``
     - -30.7 ps
     - the spine pipeline's credit logic

The scan-enable paths are timed on ``clk`` by the flow's constraints, while
sign-off holds ``scan_en`` constant in ``func`` and times it at the 10 ns
shift clock in ``scan_shift``. Either the flow times it as the shift mode
does, or the top pipelines it per slice; neither is done yet. The port
register of the completion stream needs a placement pull toward the west end.

Two checks are open. check_placement finds the row-end cells on the channel
edge east of slice 0 outside every row, and the equivalence of the placed top
with its RTL ends undecided after about 8 minutes (761 registers, the clock
gates among them, found no partner). The floorplan check cannot find any of
the 16 chains reaching ``scan_out``. All three stand in ``signoff/pending``.
