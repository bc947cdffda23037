Run equiv-eco-1: an equivalence proof that finds the bypass
===========================================================

The equivalence job of the ECO'd slice against the patched RTL was said to
pass the frozen slice as well. It does not. The netlist of that earlier
negative run was laid out from the synthesis of the patched RTL, so it held
the bypass. The frozen layout netlist (``build/ce_slice/6_eco.v``) against
the patched RTL ends undecided instead (exit 2), so the RTL-level job neither
passes nor fails it. A new gate-to-gate proof of the layout netlist against the
synthesis of the patched RTL decides both cases in a few seconds. It passes
the ECO'd slice and fails the frozen one at ``u_size_table.result_hit_q``.

Cause
-----

The earlier negative ran in its own build folder. That folder's
``1_synth.v`` is byte for byte ``build/ce_slice_eco/1_synth.v``. Its
``synth/files.txt`` and synthesis stamp list ``build/eco/src/rtl/...``, and
its floorplan to ``6_eco`` stages were laid from that netlist. Its ``6_eco``
is therefore a new layout of the patched RTL, and the pass (exit 0, 16.6 s)
was correct. The job's handling of the RTL's unknown values played no part
in it.

With the real frozen netlist and the same job and patched hints, the checker
found no relation between the registers and left 1,831 of them without a
partner (excerpt in ``tools/excerpts.txt``).

The hints of the frozen synthesis gave the same verdict. The frozen netlist
is a synthesis of other RTL, so the hints of neither run describe how its
registers relate to the patched RTL. The RTL-level job therefore does not
wrongly pass the frozen slice, but it cannot show that the bypass is missing.

Netlist proof
-------------

``make eco-equiv-netlists`` prepares the layout netlist as ``make equiv``
does for a layout stage. The scan outputs are taken off, and the test enables
of the scan flops and inferred clock gates are tied low. Synthesis writes the
reference from ``build/ce_slice_eco/1_synth.v`` with its scan outputs
removed. The checker reads library cells in the reference, so no other
conversion is needed. The job pairs registers by name and holds ``scan_en``
low. The ECO'd layout keeps the clock gates of the frozen synthesis, which are numbered unlike those of the patched
synthesis. A first run that paired them by name failed at 188 points on
``u_size_table`` clock gates in the ECO'd slice, so the job reads each gate as
the enable of its flip-flops.

``make eco-equiv-netlists ECO_EQ_CANDIDATE=frozen`` runs the same proof on
the frozen netlist and fails. ``make eco-equiv-negative`` runs it too and
passes only when the checker exits 1 with a difference at
``u_size_table.codes_q`` or ``u_size_table.result_hit_q``. The verdict on the
frozen slice names the one cell that the ECO removed.

The checker's verdict is quoted in ``tools/excerpts.txt``.

Results
-------

All runs used 4 threads. Times are the checker's wall time.

.. list-table::
   :header-rows: 1

   * - Proof
     - Netlist
     - Verdict
     - Exit
     - Time
   * - RTL job, earlier negative
     - new layout of the patched synthesis
     - equivalent
     - 0
     - 16.6 s
   * - RTL job, patched hints
     - frozen ``6_eco``
     - undecided
     - 2
     - 637 s
   * - RTL job, frozen hints
     - frozen ``6_eco``
     - undecided
     - 2
     - 662 s
   * - RTL job, patched hints, reset named
     - frozen ``6_eco``
     - undecided, budget spent
     - 2
     - 1,192 s
   * - ``make eco-equiv-netlists``
     - ECO'd ``7_bypass``
     - equivalent, register by register
     - 0
     - 4.8 s
   * - ``make eco-equiv-netlists ECO_EQ_CANDIDATE=frozen``
     - frozen ``6_eco``
     - not equivalent at ``result_hit_q``
     - 1
     - 3.3 s
   * - ``make eco-equiv-negative``
     - frozen ``6_eco``
     - make passes on that difference
     - 0
     - 3.3 s
   * - netlist job by hand
     - ECO'd ``7_bypass`` with ``codes_q[5]`` fed from the bank
     - not equivalent at ``codes_q[5]``
     - 1
     - 3 s
   * - ``make BLOCK=ce_slice equiv EQUIV_STAGE=6_eco``
     - frozen ``6_eco`` against the frozen RTL
     - equivalent
     - 0
     - 14.9 s

The positive proof compared 43,811 points, with 20,033 registers paired on
each side. ``make eco-equiv-negative ECO_EQ_NEGATIVE=eco`` gives the negative
check the ECO'd netlist as a bad input. The checker passes it, and make fails
with "eco gave no difference at u_size_table.codes_q u_size_table.result_hit_q".

Unproved and weak points
------------------------

Both counterexamples hold ``u_size_table.data_q`` low, which keeps the
clock gate of the result registers shut. The proof compares the data pins of
paired registers, which is stricter than behaviour. It shows that the cones
differ, and the frozen cone of ``codes_q`` reads the bank output alone, but
no trace from reset through a look-up that meets a write was produced or
simulated. An ECO that kept the behaviour with other don't-care choices
would also fail this proof.

The checker reported one failing point on the frozen slice and stopped, so
``codes_q`` was shown to differ only in the hand-edited copy above. The
netlist proof says nothing about the patched RTL itself. That rests on
``make eco-equiv``, which passes the ECO'd slice but cannot fail the frozen
one. A narrower setting for the RTL's unknown values was not pursued, because the X values
were not the cause. With the reset named (``rst_n`` and ``ring_rst_n`` low for
two cycles) the RTL job still ended undecided on the frozen netlist, at the
end of its 1,200 s budget, and added that reset cycles count only where one
clock drives every register, and the slice has two.

Running ``make BLOCK=ce_slice equiv EQUIV_STAGE=6_eco`` at 4 threads rebuilt
the frozen slice from synthesis to ``6_eco``, since its stamps reported
changed inputs (the layout stamps hold the thread count). The new ``6_eco.odb`` has the same SHA-256 as the one the
ECO stage had recorded, and the equivalence netlist is unchanged. The GDS,
picture and views of ``build/ce_slice`` are now older than its database. The
ECO stage of the slice also ran again at the first ``make
eco-equiv-netlists``, since its stamp had changed, and gave the same
netlist.
