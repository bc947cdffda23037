Run slice-3: registers out of the SRAM pin-edge keep-outs
==========================================================

The floorplan check found 29 registers inside the 4 um keep-outs along the
pin edges of the six SRAMs after placement (CI at commit 3e9f3f4). The
keep-outs were soft blockages. The global and detailed placers passed over
them, and the registers that they let in were the SRAM address, data and
enable registers, which timing-driven placement pulls toward the pins. A
first fix made the blockages hard during placement only. The check then
passed after placement, but two inferred clock gates of the line packer
(``clockgate$_26`` and ``clockgate$_33``) stood inside a keep-out on the
final layout, moved there when the tree's gate sizing widened them.

The keep-outs are now hard for the whole flow, and the rows are cut back to
their edge by a wider tap-cell halo in x (4 um on the pin edge, the macros
being flush with the core's other edges), so that no end cap stands inside
one. A hard blockage over the end caps had failed the placement check (end
caps outside their rows). Hold buffers for the SRAM inputs now stand just
outside the keep-outs.

.. list-table:: The slice's flow at commit f13648a
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - SLVT
     - Registers in keep-outs
   * - placement
     - +7.2 ps
     - -3.0 ps (repaired after the tree)
     - 20.3%
     - 0
   * - clock tree
     - +5.7 ps
     - +10.0 ps
     - 9.9%
     - 0
   * - routing
     - +19.9 ps
     - +7.1 ps
     - 14.3%
     - 0
   * - ECO
     - +20.5 ps
     - +8.8 ps
     - 14.2%
     - 0

``signoff run signoff/ce_slice.toml --only
placement,macros,grid,routing,antenna,slack,clocks,electrical,goals`` on this
layout passed every item it ran. The floorplan check passes at placement and
on the final layout, and its pending row was removed.
