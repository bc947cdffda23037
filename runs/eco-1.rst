Run eco-1: first pass of the size-table bypass ECO
==================================================

``make eco-all`` took the patches in ``eco/`` (the bypass and its
assertions, and the directed bench run) to a copy of the sources,
synthesized the patched slice and ran stage ``7_bypass`` on the frozen routed
slice of commit aade4c1, then the top's ECO on the frozen routed top with the
ECO'd slice views. It ran at 4 threads, outside a whole sign-off.

Synthesis of the patched slice gave 67,147 cells against 66,617 for the
frozen RTL in the same build. Most of the difference is logic that a new
synthesis maps another way, so the stage takes its changed registers from
the plan's list (``codes_q`` and ``result_hit_q``) rather than from a compare
of cones, and stops on a register that is new or has gone.

.. list-table:: ECO figures of the slice
   :header-rows: 1

   * - Figure
     - Flow
     - ``signoff --only frozen``
     - Goal of the plan
   * - cells added
     - 238 (206 of the new cones, 32 repair buffers)
     - 238
     - 350 at most
   * - cells removed
     - 1 (``u_size_table._05040_``, listed under except)
     - 1
     - 1 at most
   * - cells resized
     - 0
     - 0
     - 50 at most
   * - cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - 562
     - 567
     - 1,000 at most
   * - setup, hold
     - +20.5 ps, +8.8 ps
     - +15.3 ps (func SS), +8.5 ps (FF)
     - 
   * - router markers, antenna faults
     - 0, 0
     - not run
     - 

``signoff run signoff/ce_slice_eco.toml --only frozen,equiv,slack`` passed
its three checks (frozen: ports, clock tree, placement, pins, pin order and
outline unchanged). The ECO'd slice LEF is byte-identical to the frozen one.
The new cells connect to the register and bank outputs as they are, and to
the write-data nets at the bank pins behind their hold buffers; a first try
that reused frozen gates loaded the frozen hit path and failed it by
29.5 ps, so shared gates are duplicated instead.

The top needed no repair with the new slice views (+8.9 ps setup and +5.7 ps
hold in the flow), so its layout equals the frozen one. ``signoff run
signoff/ce_top_eco.toml --only frozen,goals`` then fails: the frozen check
refuses a start that is the final layout itself, and the goals find no
figure to judge. That configuration is not settled yet.

What failed or went unchecked
-----------------------------

- The project's equivalence job passes the ECO'd slice against the patched
  RTL (exit 0). A negative case was reported here to pass as well, with the
  frozen netlist against the patched RTL; that was wrong. The netlist of that
  case was a new layout of the patched synthesis, and the real frozen netlist
  ends undecided in that job (run equiv-eco-1). The job therefore cannot
  show on its own that the bypass is in the netlist; the gate-to-gate proof
  of run equiv-eco-1 does.
- No whole sign-off of either ECO level has run, nor the own measurements on
  the ECO'd design. DRC, LVS, bench and gate-level simulation of the ECO'd
  slice were not run here.
