Run flat-3: flat timing with the slices' port nets joined in
=============================================================

Flat timing links six copies of the slice into the top and reads the slice's
sign-off SPEF once for each copy with ``read_spef -path``. The timer keeps
only the nets that lie wholly inside a copy. A slice port net is one flat net
with the top net outside it, so its wire from the port buffer to the slice
pin was dropped, and the top net's parasitics ended at the pin. The
annotation report of every earlier flat run listed these drivers (4,478
without parasitics and 4,116 with part, in flat-2 and clean-1), and no run
looked into them. Inside the slice some port nets are long: the longest,
``axi_awaddr[18]``, carries 38.5 fF and 3.9 kOhm in the slice's SPEF.

``scripts/spef_stitch.py`` now writes the top's sign-off SPEF with each slice
port net joined into the top net at the slice pin (8,532 nets: 1,422 port
nets of each of six copies; 9 slice ports have no net inside the slice).
``scripts/flat_timing.tcl`` lists the unannotated drivers and fails when one
of them has a load, or when a driver is annotated on part of its net.
``make flat-timing``, ``boundary-clock`` and ``idle-power`` read the joined
SPEF.

Inputs: the ECO'd layouts of the working build (``7_bypass`` of both levels)
and the parasitics of their sign-off runs, ``SS.spef``, scripts of commit
d2a901a; func at SS and FF, four passes, three threads a session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Unjoined (clean-2)
     - Joined (flat-3)
   * - drivers without parasitics
     - 4,478, and 4,116 with part of their net
     - 62, each driving nothing (an unused half-adder carry), 0 with part
   * - func SS, setup WNS
     - +9.7 ps (top)
     - +9.7 ps (top)
   * - func SS, worst slice setup
     - +20.5 ps
     - +19.0 ps (``u_slice1``)
   * - func SS, from inputs, worst setup
     - not recorded
     - +10.3 ps
   * - func FF, hold WNS
     - +8.1 ps
     - +8.1 ps (top)
   * - func FF, worst slice hold
     - not recorded
     - +8.5 ps

The worst paths keep their slack: the ones that bind lie in the top and
inside the slices, away from the port wires. The unjoined SPEF, read in the
same session, fails the new check with 4,416 loaded drivers without
parasitics (exit 1), and the joined one passes with the 62 unloaded ones.
The stitch script fails on a copy that no top net reaches. A port net that
the slice's SPEF lacks is taken as unconnected inside the slice; the flat
session's check is what catches a loaded driver behind it.
