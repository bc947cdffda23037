Run equiv-top-1: the top's equivalence proof decided
====================================================

The equivalence check of the top against its RTL ended undecided on every
netlist (exit 2, with 761 registers unpaired), while the slice's check with
the same job passes in about 13 s. The cause lies in the two root clock muxes
of the spine. The job now writes each of them as a buffer of its functional
clock in both designs, under the hold of ``test_mode`` low that the job
already had. The top's proof now passes in under 5 s on the synthesized
netlist and on 6_eco.

Cause
-----

Synthesis inferred 761 clock gates in the top. Of these, 575 sit on the core
clock and 30 on the ring clock, each straight behind a root mux, and 156 (26
for each segment) sit behind the six segment gates, which the RTL instantiates
on the core clock. The equivalence checker reads an inferred gate as the
enable of its flip-flops, as the hints of synthesis ask, but it reported all
761 as registers without a partner. Asked what stayed open, it also listed
the latches of the six segment gates as unpaired in both designs. It had
proved 28,627 of 33,595 goals, and the open ones were the slices' tile
command and tile done pins and the next state of the slice and segment enable
registers.

A small test design with one AO22 mux on the clock, one instantiated gate
behind it and two inferred gates behind that gave the same verdict in a few
seconds. It passed with the instantiated gate on the clock port, with the
inferred gates straight on the mux, and with the mux written as a buffer in
both designs. It stayed undecided with ``scan_clk`` left out of the clocks,
with ``scan_clk`` or ``scan_en`` also held low, with the reset named, with
settle ticks, in the settled mode and with copied gates allowed. The checker
therefore does not carry the held select through the mux when it sorts out
the clocks, and an inferred gate behind a gate on the mux's output keeps a
latch that nothing pairs. The top's segment clocks are built in exactly this
way. The exact lines are in ``tools/excerpts.txt``.

Fix
---

With ``test_mode`` low, each root mux passes its first input, because the
inverted select holds the first AND term open and the select holds the second
one shut. Before the job is written, ``tools/eqcheck_job.tcl`` traces the
select pins of ``u_clock.u_core_mux.u_mux`` and ``u_clock.u_ring_mux.u_mux``
back through assigns, buffers and inverters, in the reference and in the
netlist. It stops with an error unless one pin comes from a held input and
the other from its complement, and then writes each mux as a buffer of its
first input. ``tools/tools.mk`` names the two muxes for the top alone, so the
slice's job is the same as before. The job adds no key, and the hold that
justifies the rewrite is named in the pass line. The job's time budget is now
1,200 s.

This was the first of the planned attempts, and it decided, so no other
attempt was run.

Results
-------

The checks ran on copies of the last builds, with 8 threads.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Before
     - After
   * - top, 1_synth
     - undecided, 564 s
     - proved, 4.6 s
   * - top, 6_eco
     - undecided, 578 s
     - proved, 4.5 s
   * - slice, 1_synth
     - proved
     - proved, 13.9 s
   * - slice, 6_final
     - proved
     - proved, 13.3 s

Peak memory of the top's check fell from 3.6 GB to 0.9 GB.

Bad inputs
----------

The job stops with an error on a netlist whose core mux takes its select
from ``scan_en``, and on one whose ring mux inverter reads ``scan_en``. With
the core mux fed from ``ring_clk`` in the netlist, the proof fails (exit 1)
and names the mux. With one inferred gate behind segment gate 0 given another
gate's enable, the proof ended undecided after 565 s and named that gate as
the one change that would mend all. A fault behind the gated clocks is
therefore not passed, but it can end undecided rather than as a difference.

Unchecked
---------

Test mode and glitches on the muxes' outputs stay outside the proof, as they
were before. The make rule ran on the copy of 1_synth. For 6_eco the rule's
commands ran by hand with the same variables, because make would have rebuilt
the layout stages from the copy's stamps.
