Hessonite-CE design review
==========================

The plan was reviewed against the requirements before any design work, and
once more after the first round of fixes. Each fault below was shown with a
concrete failing case, and *Hessonite-CE plan* and *Hessonite-CE interface*
were changed as the fix column says. The rows R1 to R13 come from the first
review and S1 to S5 from the second. The rows E1 to E11 come from the review
of *Hessonite-CE ECO plan*, which changed that plan and the ECO's RTL patch,
and E12 from the first sign-off of the ECO'd top. The rows G1 onwards come
from the review of the plan of the 1.45 GHz grade (*Hessonite-CE plan*,
section 1.45 GHz speed grade), with figures read from the grade's first
layouts on the flow's parasitics.

The column "covered by" names the testbench run (``+test=NAME``) or the
layout run that must show the fault fixed. The status column says whether
that has been done. A row stays "planned" until its run has been made and has
passed. Run bench-1 is recorded in ``runs/bench-1.rst``. When you rename a
run or move a check to another one, change its row here too.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - With every clock gate at the root, a register under slice 5's 630 ps
       of insertion misses the gate enable deadline of 723 ps by about
       370 ps, and ``desc_valid``, which arrives 400 ps after the mean clock,
       cannot open the spine gate in time.
     - Each slice gate and spine segment gate sits at the ungated trunk's
       tap above its slice, with its enable registered beside it on the
       trunk clock.
     - placed and routed timing at SS, top and flat, of every clock-gating
       check
     - passed in clean-1: the top's whole sign-off and flat timing of
       both levels in both modes at SS and FF
   * - R2
     - high
     - At idle a ``desc_ready`` frozen at 1 accepts a descriptor that no
       edge captures, and a slice whose gate closes with ``tdone_valid`` high
       reports the same tile on every later top edge.
     - Port stages on ungated branches. A ready output of a gated block is 0
       while its gate is closed, and a waiting tile done holds the slice
       gate open.
     - ``+test=ring`` and ``+test=random`` from a fully idle engine, with the
       assertion that no handshake completes behind a closed gate in every
       run
     - passed in clean-1, whose sign-off bench ran it at both levels
   * - R3
     - high
     - Compress of tile T then expand of T in one slice, without a fence.
       The expand looks up the cache around the compress's cache write and
       reads the tile before the write response, so it decodes one version
       of the data with the other's codes.
     - ``tile_ctrl`` holds the expand's look-up until after that compress's
       cache write, and its read burst until that compress's last write
       response.
     - ``+test=ordering`` with delayed write responses, checked against the
       model
     - passed in clean-1, whose sign-off bench ran it at both levels
   * - R4
     - high
     - A ring reset alone clears ``TABLE_BASE`` under a running compress,
       so its table entries land at 16*T. A core reset alone lets a
       descriptor taken in the next cycle run with ``TABLE_BASE`` = 0.
     - Each descriptor takes a core copy of ``ENABLE`` and ``TABLE_BASE`` at
       decode. A ring reset alone clears only the ring side, and
       ``desc_ready`` stays low after a core reset until the copies are
       loaded again.
     - ``+test=reset_core``, ``+test=reset_ring`` and ``+test=reset_both``,
       in mid-traffic and in the first cycle after the reset, at the minimum
       length
     - passed in clean-1, whose sign-off bench ran it at both levels
   * - R5
     - high
     - The ring has no ready, so bytes sent in the two ring cycles after
       ``ring_rst_n`` rises are lost and later frames misalign. A write to a
       slice whose core is in reset is lost without notice.
     - ``ring_in_ready`` at the top, low while any node is in reset or in
       its synchronizer delay, and status 2 (not taken) for a write to core
       logic in reset.
     - ``+test=ring`` and ``+test=reset_ring``, with ring traffic during and
       right after each reset
     - passed in clean-1, whose sign-off bench ran it at both levels
   * - R6
     - high
     - An expand of uncached tiles needs a table read and then a data read
       per tile. With two read slots and 50 cycles of L2 latency it reaches
       only about 415 GB/s.
     - Entries of queued expand tiles are read ahead on slots of their own,
       miss fills allocate, and full rate holds up to 100 cycles of read
       latency.
     - ``+test=expand_miss`` after an invalidate at 100 cycles of memory
       latency, measuring throughput
     - passed in clean-1, 518.9 GB/s
   * - R7
     - high
     - After the other engine rewrites a table, an invalidate written over
       the ring waits in a gated slice or in its synchronizer while the next
       expand hits the stale entry and writes wrong lines with good status.
     - An invalidate bit in the descriptor, applied by all six slices before
       any later look-up, and ``ring_wake`` to hold a slice gate open for a
       pending crossing.
     - ``+test=expand_miss``, changing a cached table behind the engine and
       expanding with and without the invalidate bit
     - passed in clean-1, whose sign-off bench ran it at both levels
   * - R8
     - high
     - An incompressible compress tile needs 64 data beats and one table
       beat in 64 cycles, so the engine moves 510 GB/s. An expand that
       misses on such tiles reads 65 beats.
     - The table beat takes a spare write cycle, which every tile of 63
       beats or fewer leaves, on its own slots. The 64/65 rate that one
       512-bit port allows is stated in *Hessonite-CE interface*.
     - ``+test=workload`` on tiles of 63 beats or fewer against 518 GB/s,
       and ``+test=incompressible``, whose rate is printed and listed
     - passed in clean-1, 511.5 GB/s
   * - R9
     - high
     - Eight 8-byte lines in one read beat put line 7's first write beat at
       least 16 cycles after that beat, and unpaced reads of 2:1 data let the
       latency grow by a cycle per line.
     - Read data is taken only as write data can take the lines, and
       *Hessonite-CE interface* defines the latency for lines that share a
       beat and for zero lines.
     - ``+test=latency`` with lines sharing one beat, and the latency
       assertion on every expanded line in every run
     - passed in clean-1, whose sign-off bench ran it at both levels
   * - R10
     - high
     - The slice SRAMs alone draw 1.2 W/mm2. A grid up to M9 fed at one point
       per bump at 50 um measured about 2.2% at that density, the whole top
       share before any cell current.
     - The limit is split 0.5% in the slice and 2.5% in the top, and the top
       feeds M9 at bumps of at most 50 um pitch per rail over each pad's
       area.
     - signoff ir at both levels and the project's IR-sum script
     - passed in clean-1: the slice drops 0.40% and the top 1.40% (VDD)
       and 1.50% (VSS) with the slices' current, sums 1.79% and 1.91%
   * - R11
     - medium
     - A two-line buffer is refilled by line k+2 in the cycles in which
       ``delta_fit`` tests line k, and the packer gathers line k two cycles
       later.
     - The line storage depth follows from the pipeline, about four lines,
       and its flip-flops count in the slice area before the outline is
       fixed.
     - ``+test=random`` and ``+test=encodings`` at full rate, every line
       checked against the model
     - passed in clean-1, whose sign-off bench ran it at both levels
   * - R12
     - medium
     - A compress tile followed by an expand tile in one slice holds read
       data while the compress drain uses write data, about 44 cycles a
       pair.
     - More tiles in flight (now six, see S4), and write data goes to a
       running expand before a compress drain. The one drain at a change of
       kind is stated.
     - ``+test=workload`` alternating compress and expand descriptors, with
       its rate printed
     - passed in clean-1, 517.4 GB/s
   * - R13
     - medium
     - With the ECO keyed on the entry alone, an expand of T = 60 that meets
       a compress allocating T = 1596 in the same entry in one cycle takes
       tile 1596's codes.
     - The bypass decides hit or miss on the whole local tile index being
       written.
     - ``+test=table_bypass`` on the ECO patch
     - passed in clean-2: ``+test=table_bypass`` in the bench of
       both ECO'd levels, and mutant ``forward_entry_only`` killed in
       eco-bench-2
   * - S1
     - high
     - An AXI output launched under the full clock insertion delay (about
       630 ps at SS) cannot meet an output delay of 300 ps counted from the
       ideal clock at the top's port.
     - The six slices are balanced so that their AXI port registers see one
       arrival per corner. Every port budget of a clock counts from the
       reference register of the mode and corner, the top's own register
       nearest the mean arrival of the top's own registers, with no clock
       latency in any SDC. *Hessonite-CE integration notes* tables the
       register per corner with its pin and asks the chip team to deliver
       the L2 slices' clock and the front end's clock with its arrival. The
       AXI port registers' arrival is tabled for information.
     - placed and routed timing at SS, top and flat, with the measured
       arrival entered in *Hessonite-CE integration notes*
     - passed in clean-1: sign-off and flat timing count every port budget
       from the reference register (``u_clock.tap_rst_n[4]`` in ``func``
       at SS). The hand-off SDCs of clean-4 name its pin in each mode and
       corner, as *Hessonite-CE integration notes* tables it.
   * - S2
     - high
     - An expand of T waits in the queue after its look-up, and a later
       look-up of T + 1536 refills the same direct-mapped entry, so T is
       decoded with the other tile's codes.
     - All 128 code bits are captured at the look-up together with the size
       sum and carried with the tile.
     - ``+test=expand_miss`` with T and T + 1536 queued back to back
     - passed in clean-1, whose sign-off bench ran it at both levels
   * - S3
     - high
     - A ring reset alone in the middle of a register crossing can let the
       core capture a changing ``TABLE_BASE``, or leave the acknowledge
       high in a slice whose gate then closes, so the next crossing hangs.
     - The crossing data registers are excluded from the ring reset, the
       slice gates are held open for the whole ring reset, and its minimum
       length (16 ``ring_clk`` cycles) covers the core capture and the
       acknowledge's return to idle.
     - ``+test=reset_ring`` and ``+test=reset_both`` at the minimum length,
       with the reset started in each cycle of a crossing
     - passed in clean-1, whose sign-off bench ran it at both levels
   * - S4
     - high
     - With three tiles in flight, 100 cycles of read latency and the wait
       for write responses, a slice idles between tiles and misses full
       rate.
     - The in-flight limit is sized from the whole tile lifetime (about 340
       cycles, six tiles), and the supported write-response latency of
       100 cycles is stated.
     - ``+test=workload`` at 100 cycles of read latency and 100 cycles of
       write-response latency
     - passed in clean-1, whose sign-off bench ran it at both levels
   * - S5
     - high
     - An expand whose destination range overlaps its source range writes
       expanded lines over packed data that its own tile or a later tile
       has not read yet, because read data is paced by write data and the
       tiles run in several slices at once.
     - A descriptor whose source and destination ranges overlap is rejected
       with status 4 before any memory access. A compress with S = D stays
       allowed.
     - ``+test=errors``, with every rejection case and an unchanged memory
       afterwards
     - passed in clean-1, whose sign-off bench ran it at both levels
   * - E1
     - high
     - Table-read beats return back to back, so fills are offered in D - 2,
       D - 1 and D around the done report in D of a compress of tile X, and
       a look-up of another tile comes in D - 1. If the waiting fills went
       first, X's allocation would be taken only after the same-tile hold
       ends, and the expand of X would decode the new data with X's old
       codes.
     - None in the RTL. ``tile_ctrl`` takes a waiting allocation ahead of
       every waiting fill, so the size table takes it by D + 4, at least two
       cycles before the expand of X can meet it. The ECO plan states this
       order, and the patch asserts its bound (``allocation_in_time``).
     - ``+test=table_bypass``, case C1 with three table-read beats in D - 6
       to D - 4 and a look-up in D - 1, and the broken copy with fills first
       failing ``allocation_in_time``
     - passed in eco-bench-2: C1 in ``make eco-rules``, and the
       broken copy with fills first failed ``allocation_in_time``
   * - E2
     - medium
     - Assertion ``lookup_after_own_compress`` missed an allocation taken in
       the look-up's own cycle, and no new assertion had been seen to fail.
     - The assertion also fires on an allocation taken in the look-up's
       cycle or the cycle before, and each assertion has a broken RTL copy
       that must trip it.
     - ``make eco-assertions``
     - passed in eco-bench-2: each of the four broken copies failed
       its own assertion
   * - E3
     - medium
     - The ``[frozen]`` table kept the placement while the stage removes the
       cell in front of ``result_hit_q`` and may resize and move registers
       that drive the edge nets, and its start was the router's database,
       which sign-off cannot read.
     - The start is the frozen routed DEF, the removed cell is listed by
       name under ``except`` with its reason, no register is resized (their
       nets are buffered instead), and no cell may move except named ones.
     - ``signoff run --only frozen`` on the ECO'd slice DEF
     - passed in clean-2, the frozen check of the ECO'd slice in its
       whole sign-off (238 added, 1 removed, 0 moved)
   * - E4
     - medium
     - The directed test exercised 4 of the 26 compare bits, so a compare of
       bits 8:0 alone passed every case, and equivalence would then prove the
       netlist equal to that faulty RTL.
     - For each bit k from 0 to 25, a meeting at L0 - 1 and at L0 between
       local index 10 and 10 XOR 2^k, spread over the six slices, and one
       mutant for each bit.
     - ``+test=table_bypass``, compare-bit set-ups, and ``make eco-mutants``
     - passed in eco-bench-2: the compare-bit set-ups differ in bits
       8 to 25 as required, and all 56 mutants were killed
   * - E5
     - low
     - Decap cells put back after routing can break spacing to the new
       wires.
     - Decap is put back after legalization and before detailed routing,
       and only fill after routing.
     - DRC of the ECO'd slice in its sign-off
     - passed in clean-2, DRC of the ECO'd slice in its whole sign-off
   * - E6
     - low
     - The codes of the write and of the bank's old entry were not sure to
       differ in every bit, so a mutant of one select could pass.
     - In C2 and C4 they differ in all 128 bits (codes 7 and 8 alternating
       against 8 and 7).
     - ``+test=table_bypass`` and ``make eco-mutants``
     - passed in eco-bench-2, mutant ``codes_from_bank`` killed
   * - E7
     - low
     - A bypass keyed on a matching ``pending_index`` alone, without the bank
       write, changes results only after an invalidate or a reset, which the
       test did not reach.
     - In C8 the fill of 60 is the last cache write before the invalidate,
       and a look-up issues in the first cycle after a core reset.
     - ``+test=table_bypass``, C8 and the reset set-up, and ``make
       eco-mutants``
     - passed in eco-bench-2, mutant ``forward_without_write`` killed in
       C4 at L0 + 1, in C8 and in the reset set-up
   * - E8
     - low
     - The check of the test against the two rules gave one verdict per run,
       so a sweep that missed its window could still pass.
     - A verdict for every case and point. C2 to C6 must fail on the frozen
       RTL under the ECO'd rule at exactly L0 - 1 and L0, each slice's L0
       comes from its own AR, and a named run applies the mutants.
     - ``make eco-rules`` and ``make eco-mutants``
     - passed in eco-bench-2: 90 verdicts a run, checked point by
       point in all four combinations
   * - E9
     - low
     - The slack figures were optimistic: the index registers drive about
       60 um of wire, the select was costed without its derate, and the hit
       path needs the whole 27-input AND.
     - Corrected estimates: 364.2 ps on the bank output path, 267.2 ps on
       the compare to the selects and 352.2 ps on the hit path, all still
       positive.
     - timing of the ECO'd slice at SS in its sign-off
     - passed in clean-2, +15.3 ps at SS in the whole sign-off of the
       ECO'd slice
   * - E10
     - low
     - *Hessonite-CE plan*, section Size-table cache, still stated the frozen
       release's read-before-write as the rule.
     - It states that as the frozen release's behaviour and refers to both
       outcomes in *Hessonite-CE interface*.
     - none, a change of the plan's text
     - done: *Hessonite-CE plan*, section Size-table cache, gives
       the frozen release's rule as such
   * - E11
     - low
     - The fill of a table read that returned SLVERR or DECERR was not
       specified, so in C4 the second expand could seem to take undefined
       codes with status 0.
     - An errored fill is never offered to the size table, so it neither
       writes the banks nor performs, as the frozen RTL already does. C4
       runs once with SLVERR on the first table read.
     - ``+test=table_bypass``, C4 with SLVERR
     - passed in eco-bench-2, C4 with SLVERR passes under both rules
   * - E12
     - medium
     - The ECO'd top's configuration held a ``[frozen]`` table against the
       frozen top and three ECO goals. The top needed no repair with the
       ECO'd slice views, so its final layout is the frozen one byte for
       byte, the frozen check refused to compare a layout with itself, and
       the goals, which take their figures from that check, had none. The
       ECO'd top could not pass sign-off.
     - The ECO'd top is signed off as what it is, the frozen top's layout
       and netlist with the ECO'd slice's LEF, Liberty and GDS, with no
       ``[frozen]`` table and no goals. The slice's ``[frozen]`` table
       holds the slice's outline, pins and pin order, on which the top's
       wiring rests. ``make eco-top-unchanged`` asserts that the top's
       stage changed nothing. A later slice change that makes the top need
       repair brings back a ``[frozen]`` table against the frozen top.
     - the whole sign-off of ``ce_top_eco`` and its ``--release`` run
     - passed in clean-4: ``SIGNOFF PASS ce_top_eco`` whole (29 checks)
       and under ``--release``
   * - G1
     - high
     - The aim of 550 ps from the ``clk`` port to the slices' AXI registers
       at SS cannot be met by the trunk. The root mux takes about 40 ps and
       each trunk stretch with its buffer 35 ps to 70 ps, so the branch
       buffers above the slices are reached at 310 ps to 330 ps, and the
       slice gate brings the clock pin to about 388 ps (the grade's top clock
       stage). The slice's tree adds 286.7 ps (its view at SS and 20 ps of
       slew, against 304.2 ps in release 1.0.1), so the AXI registers sit
       near 677 ps. In a trial of the trunk the budgets' reference register
       arrives at 706.6 ps late at SS after the ECO stage, against 752.5 ps
       for release 1.0.1 on the flow's parasitics, which gives back about
       5 ps of derate on each port path instead of 23 ps.
     - The plan derives the arrival from the trunk's stretches and the
       slice's measured insertion, states the figure that can be reached at
       each corner, and recomputes the derate gain of each port class from
       it. It describes the trunk as it is built (six stretches to every
       tap, ``BUFx16f`` on double-width M6 and M7) in place of one
       ``BUFx24`` per slice.
     - grade clean run, the grade's clock arrival table at SS, TT and FF
       with sign-off's extraction
     - plan changed (section Top clock tree gives the trunk as built and
       its figures); the grade's clean run is to come
   * - G2
     - high
     - The descriptor and completion windows stay below zero. Run grade-1
       needs 21.6 ps more window for ``desc_data`` and 31.1 ps for
       ``cpl_ready``, and each 100 ps less insertion gives back about 16 ps
       (10 ps at SS and 6 ps at FF), so ``cpl_ready`` needs at most about
       590 ps at SS. The taps are balanced at SS only and on placement
       estimates, which costs more window. In the grade's first top layout
       ``desc_data[63]`` misses hold at FF by 12.4 ps (reference 438.3 ps
       early, capture 501.5 ps late). In the trunk trial ``desc_data[97]``
       has -0.2 ps of setup at SS and ``desc_data[60]`` -17.3 ps of hold at
       FF, because the descriptor registers sit 19 ps before the reference
       at SS and 24 ps after it at FF at nominal delay, 43 ps taken from the
       window. SLVT hold cells give little back: an ``HB4xp67`` grows 1.61
       times from FF to SS in SLVT and 1.73 times in LVT.
     - Balance the west-end port stages to the reference register after
       routing, at SS and at FF, on sign-off's extraction, with delay that
       matches the reference's mix of cells and wire. The plan gives the
       window of each port class (setup at SS plus hold at FF) from measured
       arrivals, and states what closes ``cpl_ready`` if balancing alone
       does not.
     - grade clean run, sign-off of ``ce_top_1450`` at SS and FF and flat
       timing, with the window listed per port class
     - plan changed; the windows are measured on the grade's clean run, to
       come
   * - G3
     - high
     - The trunk's nets take the names of the buffers that drive them
       (``clock_branch_0`` names both), so the SPEF maps one name to a net
       and to an instance, and OpenSTA reads each internal node of a trunk
       net (``clock_branch_0:35``) as a pin of the buffer. Reading the
       trunk trial's SPEF gives over 1,000 "pin not found" warnings, and the
       slice clock pins then arrive at 197.7 ps late at SS against about
       388 ps in the flow's clock stage. Sign-off, flat timing and the
       hand-off SPEF would time the top without the trunk's wire.
     - Name every trunk and tap net apart from its buffer (for example with
       a ``_net`` suffix), and let every timing session of the grade stop on
       a SPEF node that it cannot resolve.
     - grade clean run, sign-off of ``ce_top_1450`` and the flat run, each
       reading its SPEF with no unresolved node
     - done in flow/ce_top_1450/clock.tcl; the top's sign-off is to come
   * - G4
     - high
     - Hold buffers put in SLVT at the ECO stage take the top over the 25%
       SLVT cap, because the swap back to LVT above 23% runs before that
       stage. The grade's first top layout reads 33.3% after the ECO stage
       (19.8% after routing). A trial of the trunk read 27.3%, after an ECO
       round that took 4,324 hold buffers out and put 4,962 back, and it
       holds 7,904 SLVT hold buffers against 1,460 in release 1.0.1's top.
     - The last repair uses SLVT hold cells only on the endpoints of the
       narrow windows (descriptor, completion and AXI controls) and LVT
       elsewhere. The share is measured after the last repair at each level
       and fails the stage above 25%.
     - grade clean run, the SLVT share of both final layouts
     - plan changed; the SLVT share is measured on each last layout and
       fails above 25%; the grade's clean run is to come
   * - G5
     - high
     - The chip's clock to the L2 slices is built to the AXI arrival in
       *Hessonite-CE integration notes* (745.3 ps at SS and 481.0 ps at FF
       for slice 0), and the grade moves that arrival on purpose. With the
       L2 slices left there and the grade's AXI registers at the planned
       550 ps, an L2 output arrives 195 ps late against the grade's 300 ps
       input budget, and a grade output reaches L2 registers clocked 195 ps
       later at SS (about 125 ps at FF) with a minimum output delay of 0, so
       hold in the L2 slice fails by that much. The front end at the
       descriptor and completion ports is in the same position.
     - The plan states that the grade drops into release 1.0.1's floorplan
       and pins but not into its port clock arrival, and that the chip must
       deliver the clock of the L2 slices and the front end with the arrival
       of the grade's own reference register at each corner. Keeping release
       1.0.1's arrival instead would give up the insertion that section Top
       clock tree relies on.
     - grade clean run, the grade's clock arrival table from ``make
       grade-measure`` beside release 1.0.1's in *Hessonite-CE integration
       notes*
     - plan changed, and the integration notes' grade section says so; the
       grade's reference table comes with its hand-off
   * - G6
     - high
     - The bench runs of the grade's top pass no ``+period_ns``, so the
       testbench keeps its default of 0.74 ns and turns cycles into GB/s at
       740 ps. ``+test=workload`` then reports at most 518.9 GB/s (6 x 64 B
       / 0.740 ns) against the grade's goal of at least 556.0 GB/s,
       whatever the design does.
     - None needed. Sign-off adds ``+period_ns`` with the first clock's
       period from the design file to every bench run, 0.69 for both grade
       levels, and the bench takes it.
     - the grade's bench run, ``compress_gbps`` and ``expand_gbps`` at least
       556.0
     - not a fault: the grade's bench runs in CI (``make ci-grade``) ran
       with ``+period_ns=0.69`` and gave 556.5 GB/s each way at both
       levels
   * - G7
     - medium
     - The top's clock stage balances each tap's registers to the slice's
       clock pin plus the view's ``max_clock_tree_path`` at SS, which is the
       latest slice register's late arrival, while the slice's budgets count
       from its mean. In the grade's first slice layout at SS the latest
       register arrives at 290.9 ps late, the mean of all registers at
       276.2 ps and that of the AXI port registers at 279.4 ps. The top's
       registers then run 11.5 ps to 14.7 ps after the slices' mean, where
       the slice's 380 ps AXI input budget allows 10 ps, and the AXI inputs
       into the slices lose the difference.
     - Balance to the slice's mean arrival at its AXI port registers, which
       the slice's build writes for each corner beside its views, and state
       the remaining offset against the 10 ps of the budget.
     - grade clean run, flat timing of both levels and the grade's clock
       arrival table
     - planned
   * - G8
     - medium
     - The plan keeps each gate's enable register beside the gate on the
       trunk clock while the near taps are delayed for balance. In the
       plan's chain, slice 0's tap is one stretch (about 45 ps at SS) from
       the root, but its pin must wait for the far tap, so about 300 ps of
       delay stand in front of gate 0. An enable register on the trunk then
       launches about 250 ps before the gate's edge at SS and 150 ps at FF,
       the gate's enable misses hold by that much, and the gate opens or
       closes one cycle early. The clock stage avoids this by clocking the
       enable registers from the tap driver behind its delay cells, about
       290 ps after the gate at SS, but then they no longer see the clock
       ahead of the slice, which is the stated reason for the 400 ps output
       delay of ``slice_busy`` and ``tdone_valid``.
     - The plan states that each enable register is clocked from its own
       tap's delayed branch, gives the setup of the gate's enable at SS and
       the hold of ``slice_busy`` and ``tdone_valid`` into the enable
       registers at FF, and restates the reason for their budget.
     - grade clean run, the clock-gating checks of the six slice gates and
       the hold of those two ports at SS and FF
     - plan changed (section Top clock tree)
   * - G9
     - medium
     - Sized from its own synthesis, the grade's first slice layout came out
       153.576 um wide against release 1.0.1's 153.144 um, and the first top
       layout 983.664 um against 981.072 um, which moves the pins of every
       slice and of the top. The slice's settings now take release 1.0.1's
       size, but the plan does not say where either outline comes from, and
       the grade's sign-off has no ``[frozen]`` table or drop-in check of the
       final layouts.
     - The plan states that both outlines are release 1.0.1's, and ``make
       grade-signoff`` compares outline, pins, pin order, slice places and
       port positions of both final DEFs with those of release 1.0.1.
     - grade clean run, the drop-in check of both final DEFs
     - done: both outlines are release 1.0.1's in the grade's settings, and
       make ci-grade and make grade-measure run scripts/dropin_check.py
   * - G10
     - low
     - The plan says the ``ring_wake`` output delay leaves 200 ps to the
       top's synchronizer. The constraints bound the crossing to one period
       and set the output delay to the period less 200 ps, so the slice
       keeps 200 ps for its own path (126.5 ps used in the grade's first
       slice layout) and the top gets 490 ps.
     - Both sentences (section 1.45 GHz speed grade and the table of slice
       port budgets) give the 200 ps to the slice and the rest of the period
       to the top.
     - none, a change of the plan's text
     - plan changed
   * - G11
     - low
     - The grade's arithmetic has three gaps. The 23 ps of derate is a tenth
       of 230 ps, which holds where both sides carry the whole insertion
       (descriptor and completion). For AXI inputs at the top the capture
       side ends at the slice pin, so the same cut gives about 19.5 ps. The
       cycle table leaves out the derate on unshared clock latency, which
       is up to 27 ps on the failing register paths of run grade-1, so as
       little as about 525 ps is left for logic on those paths. The
       incompressible rate at 690 ps (64/65 of 556.5 GB/s, 548.0 GB/s) is
       not stated.
       6 x 64 B / 0.690 ns = 556.5 GB/s is right.
     - The plan corrects the derate gain per port class, adds a line for
       unshared clock derate to the cycle table, and states the
       incompressible rate of the grade.
     - none, a change of the plan's text, and the grade's
       ``+test=incompressible`` rate
     - plan changed (Cycle at 0.690 ns, Top clock tree, 548.0 GB/s)
   * - G12
     - low
     - The grade's scan chains have release 1.0.1's lengths (1,205 flip-flops
       and 143 in the ring chain of each slice) but other contents and order
       (chain 0 of the slice starts at ``u_slice_ring.tiles_compressed[30]``
       against ``u_slice_ring.u_update_crossing.hold[66]``), so the chip's
       test patterns and chain descriptions of release 1.0.1 do not apply.
     - The plan lists the scan chain order among what the grade does not
       share with release 1.0.1, and the grade hands off its own chain
       description.
     - the grade's scan shift simulation through every chain, and ``make
       grade-handoff``
     - plan changed; the chain lists come with the grade's hand-off, to
       come
