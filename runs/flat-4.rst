Run flat-4: the flat parasitics check with one slice port net left out
=======================================================================

The flat sessions fail on any driver with a load but no parasitics, or with
parasitics on part of its net only (run flat-3). Until this run that check
had been seen to fail only on a top SPEF with none of the slices' port nets
joined in. ``make flat-parasitics-negative`` now stitches the top's sign-off
SPEF with a single slice port net left unjoined (``spef_stitch.py
--leave-out``, by default ``u_slice3:axi_araddr[10]``), runs the parasitics
part of the flat session on it (``scripts/flat_parasitics.tcl``, func at SS)
and passes only if that session fails on the annotation check.

It ran in the working tree on the frozen layouts of release 1.0 (DEF sums
b71499eb5ced533299e02d87450f7e12 and 773362a3d9f954845c518ff2d510922e) with
the SPEFs of the whole sign-off runs of the slice and the top, in 175 s:

.. code-block:: text

   spef_stitch: left u_slice3:axi_araddr[10] unjoined
   spef_stitch: 8531 slice port nets joined into build/measure/negative/top_stitched_SS.spef, ...
   flat_parasitics: func_SS 63 drivers without parasitics, 62 of them driving nothing
   flat_parasitics: func_SS: 1 drivers with loads have no parasitics, such as u_slice3/output12120/Y
   flat-parasitics-negative: the session fails with u_slice3:axi_araddr[10] unjoined

The driver named is the slice's output buffer of that port. With every port
net joined (8,532), the same check passes with the 62 unloaded drivers alone,
as in every flat session of run clean-4.

Only an output port of the slice was left out. An input port left out would
leave the top's driver with part of its net, which the check's second count
catches, but that case was not run.
