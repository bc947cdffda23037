Run grade-2: first layouts of the 1.45 GHz grade
=================================================

This run records the grade's first layouts at 690 ps, from release 1.0.1's
settings to the trunk along the top's spine, and what each change did. Every
layout was built by the grade's own make (``make grade-slice``, and the top's
make of ``grade.mk`` on the slice's views of the time) with 8 threads. The
flow's figures are those of ``reports/6_eco.summary``, on the flow's own
extraction. Sign-off's figures come from ``signoff run --only
slack,electrical`` (with ``clocks`` at the top) on the same layout, into a
folder of its own, never from a whole run. None of these layouts is signed
off, and none is kept: each was built over the last in
``build/ce_slice_1450`` and ``build/ce_top_1450``.

Slice
-----

.. list-table:: Slice attempts, setup and hold WNS in ps
   :header-rows: 1

   * - Attempt
     - Change against the one before
     - Flow setup / hold
     - SLVT
     - Sign-off
   * - a0
     - release 1.0.1's settings at 690 ps
     - +0.7 / +5.3
     - 12.0%
     - setup -0.65 (``axi_wready`` to ``read_buffer_q``); ``rst_n`` meets
       logic with no port buffer
   * - a1
     - repairs keep port buffers in every stage, ECO in two rounds
     - -46.9 / +9.0
     - 13.2%
     - 
   * - a2
     - no clock gates in ``u_slice_axi``, shallower tree
     - +1.6 / -37.3
     - 17.6%
     - 
   * - a3
     - gates back; port buffers kept from the clock tree on
     - +5.2 / +4.1
     - 17.0%
     - slack passes; ``rst_n`` still meets logic
   * - a4
     - a rebuffered port gets its buffer back
     - +9.0 / +5.5
     - 14.6%
     - slack and electrical pass, on an outline 0.4 um too wide
   * - a5
     - release 1.0.1's outline
     - +9.0 / -18.2
     - 17.7%
     - 
   * - a6
     - delay cells in front of the hold path's pin with most setup slack
     - +6.3 / +0.5
     - 17.7%
     - setup +5.0, hold -4.1 at FF (``axi_wready`` to ``pin_valid``)
   * - a7
     - clock skew bounded at 15 ps, via resistance set for extraction
     - -28.0 / -1.3
     - 10.2%
     - 
   * - a8
     - skew bound back at 30 ps
     - +6.3 / +0.5
     - 17.7%
     - as a6
   * - b1
     - route, final and ECO stages extract in OpenROAD with the vias'
       resistance, as sign-off does
     - +1.1 / -1.8
     - 
     - setup +2.0, hold -2.3 at FF (``pin_valid``)
   * - c1
     - last repair takes hold buffers off paths within 10 ps of setup and
       puts back SLVT ones; delay cells keep 4 ps of setup; where none
       fits, the endpoint's driver is swapped for a faster cell
     - +5.3 / +4.3
     - 16.3%
     - **slack and electrical pass**: setup +6.1 (``read_beats[3]``), hold
       +3.3 at FF (``axi_rresp[1]`` to ``in_error``)
   * - d1
     - c1 with a hold margin of 6 ps
     - -1.1 / +3.8
     - 
     - 

What each step showed:

* a0: the slice nearly closes at 690 ps on release 1.0.1's settings, but its
  synthesis came out larger and the outline sized from it 0.432 um wider,
  which moved 1,354 pins. The drop-in comparison
  (``scripts/dropin_check.py``) fails on it, and from a5 on the grade takes
  release 1.0.1's die size.
* a1 to a4: setup repair had taken the port buffer off ``rst_n``. Keeping
  port buffers from the floorplan on changed the placement and left a clock
  gate behind ``axi_wready`` 47 ps short, so the grade keeps them from the
  clock tree on, and puts a buffer back on any input port that a repair
  rebuffered (``mend_port_buffers``).
* a2: without clock gates in the AXI port logic, ``axi_wready`` reached the
  multiplexers of 1,170 skid-buffer registers directly, and the hold repair
  could not delay that branch of its net (37 ps short at FF). The gates
  stay.
* a5 to a6: on the right outline, ``pin_valid`` missed hold by 18 ps. The
  ECO stage's delay cells brought it to +0.5 ps in the flow, but sign-off
  read it 4.6 ps worse. On that endpoint every pin of the hold path carries
  the longest path too (6.8 ps of setup in the flow), so its window between
  setup at SS and hold at FF is about 7 ps, and ``pin_valid`` is clocked
  about 14 ps after the slice's mean arrival.
* a7: a skew bound of 15 ps made the tree deeper (352 ps of insertion at the
  clock tree stage against 307 ps) and setup worse. The via resistance set
  on the database did not change the SPEF: the router's extraction ignores
  it, while sign-off's counts it.

* b1: the router's extraction ignores a resistance set on the database,
  so the grade's route, final and ECO stages extract their DEF in OpenROAD
  with each via's resistance from the platform's estimates
  (``flow/lib/extract_cuts.tcl``). On a6 that SPEF equals sign-off's but
  for its header, and from b1 on the flow's slack agrees with sign-off's
  within 1 ps (hold reads 0.6 to 1.0 ps worse at sign-off, setup 0.8 ps
  better, mostly from another reference register).
* c1: ``pin_valid``'s driver, an ``AOI31xp33`` of LVT, became an
  ``AOI31xp67`` of SLVT. Its output slew at SS fell from 75 to about
  35 ps, which cut the flip-flop's setup time, and the endpoint's window
  opened by about 7 ps. c1 is the grade slice's layout now: utilization
  56.5%, SLVT 16.3%, and the drop-in comparison passes. Its last netlist is
  proved equal to the patched RTL (the grade slice's ``make equiv
  EQUIV_STAGE=6_eco``, eqcheck exit 0), the driver swaps of the last repair
  included.
* d1: a larger hold margin stacked delay cells on ``request_valid``, whose
  new nets cost 5 ps of setup once extracted, so the margin stays at 4 ps.

A whole sign-off run of c1 (``signoff run signoff/ce_slice_1450.toml -j 4``,
without ``--record``, into a folder of its own, 4,589 s) passed 27 checks,
slack (+6.1 ps setup, +3.3 ps hold), equivalence, the rtl check, gate-level
simulation, mutants, coverage, crossings, DRC and LVS among them. It failed
two:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 3280 s
           fail drop/VSS: 0.54514 % (at most 0.5), 3.82 mV at clkbuf_leaf_54_clk (20.304, 16.2)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ce_slice_1450: run once with --record, and commit it
   SIGNOFF FAIL ce_slice_1450 (not signed off): 27 passed; failed: ir, record

The record fails by design of this run, which wrote none. The drop on VSS
is 0.045 points over the slice's 0.5% at a leaf buffer of the clock tree in
the slice's south-west corner, where release 1.0.1's slice read 0.40%: the
grade's tree has stronger leaf buffers, and clusters of 30 draw their
current in fewer places. The slice's figures of this run: 68,512 cells after
synthesis, 12,250 um2 of cells, 110.3 mW.

The select-and-place loop (``encode_select``) had +61.9 ps of setup in a4
and the size-table bypass more than +100 ps, so neither is near the limit.

Top
---

.. list-table:: Top attempts, setup and hold WNS in ps
   :header-rows: 1

   * - Attempt
     - Change
     - Flow setup / hold
     - SLVT
     - Sign-off
   * - t0
     - release 1.0.1's settings at 690 ps
     - -6.7 / -12.4
     - 33.3%
     - setup -6.3, hold down to -21 at FF
   * - t1
     - core tree as a branched trunk along the spine
     - +3.8 / +4.8
     - 23.5%
     - setup -11.4 (``axi1_wready`` into slice 1, 76 endpoints), hold
       -11.7 at FF (``desc_data``, 128 endpoints); ten scan enables of the
       ring registers slew at 0.54 ns against 0.32 ns
   * - t2
     - trunk 0.288 um wide, ring scan enables 8 flops a buffer
     - -16.7 / -0.6
     - 27.4%
     - 
   * - t3
     - trunk back at 0.16 um, ring scan enables still 8 flops a buffer
     - +2.3 / +4.3
     - 24.5%
     - setup -27.1 (AXI inputs into the slices, 1,509 endpoints), hold
       -10.0 at FF (``desc_data``, 130 endpoints); 30 pins slew, worst
       0.76 ns on the second level of the ring scan enables
   * - t4
     - t1's settings with the extraction of b1, on c1's slice
     - -9.8 / -24.0
     - 27.0%
     - 
   * - t5
     - t4, with the 130 registers that capture ``desc_*`` and ``cpl_ready``
       on a buffer of their own, hung 30 ps higher in tap 0's tree
     - -6.8 / -26.3
     - 23.6%
     - 

On t0 the clock reached the top's registers about 870 ps after the port at
the clock tree stage, behind one deep tree of about 11 buffers from the root
to each slice gate. The trunk of t1 brought the top's registers from 769 to
671 ps at SS on the flow's SPEF. Sign-off's extraction, which counts the
vias' resistance, reads the reference register at 733 ps late and slice 1's
pin at 386 ps early:

.. code-block:: text

   0.7333 ^ u_dispatch.stage_token[0][94]$_DFFE_PP_/CLK
   1.0333 ^ input external delay
   1.0672 ^ u_slice1/axi_wready (ce_slice)
   1.0767 ^ u_slice1/clk (ce_slice)
  -0.0114   slack (VIOLATED)

The slices' pins sit at about 390 ps at SS and the slice's own tree adds
about 290 ps, so the top's registers, balanced to the slices' registers,
cannot come much under 700 ps with this trunk and this slice. At that
insertion the derate without common-path credit still takes about 70 ps of
each AXI input path. The descriptor window between setup at SS and hold at
FF is now open, but by 1.6 ps only: ``desc_data[7]`` has +13.3 ps of setup
and -11.7 ps of hold at sign-off. The flow read both ends met, because its
own extraction, which leaves out the vias' resistance, puts the top's
registers about 60 ps earlier than sign-off's, and because its last repair
times SS and FF in one session with one reference register for both.

The smaller groups of t2 and t3 did not cure the ring scan enables' slew:
with four times as many leaf buffers, the wires from their common buffer
to the leaves slewed instead, so the grade's top is back on t1's settings.
t1 and t3 differ only in that setting, which moved the placement, and
their sign-off setup differs by 16 ps: at this insertion the top's port
paths move by tens of picoseconds with the placement.

Built again with t1's settings on the slice's views of a later slice
layout (the slice's later attempts change its insertion by a
few picoseconds), the top's flow read -1.0 ps of setup, -5.8 ps of hold and
33.0% SLVT, against +3.8 ps, +4.8 ps and 23.5% for t1. The picture
``runs/ce_top_1450.png`` is of that layout.

t4 reads the top on parasitics that match sign-off's. Its flow then shows
what sign-off showed on t1: ``desc_data`` 24 ps short of hold at FF and the
AXI controls of slices 3 and 5 about 10 ps short of setup at SS, with 27.0%
SLVT.

On the routed layouts, with the vias' resistance, the descriptor
registers of t4 sit 8.0 ps after the mean of the top's 6,107 registers at SS
(744.9 against 736.9 ps) and 12.4 ps after it at FF (501.3 against
488.9 ps). t5 put them 26 ps ahead at SS and 9 ps ahead at FF, and the hold
at FF still missed by 26 ps, and their setup at SS stayed near -6.8 ps. A
shift of the capture clock alone moves the window's two ends, not its
width: the width grows only where the shift lets hold buffers come out,
whose delay at SS is about three times that at FF. At FF these registers
need to sit about 40 ps ahead of the reference before their paths meet hold
with no buffer, which tap 0's tree, hung from its root, could not give. t5
is not kept: the grade's top stays on t4's settings.

What this leaves for the grade:

* The registers that capture the west-end stream inputs need a clock about
  40 ps ahead of the reference at FF, from a point of their tap's trunk
  branch before its delay buffers, and the hold buffers on their paths must
  come out with it.
* The insertion must come down further, in the slice's tree (about 290 ps
  at SS) as much as in the trunk. Each 100 ps off both sides gives back
  about 10 ps at SS and 6 ps at FF of every port window.
* The flow's last repair should read parasitics that count the vias'
  resistance, as sign-off's do.
* The SLVT share of the top stays close to the 25% cap (24.5% in t3),
  mostly in hold cells.
* The ring registers' scan enables need their branch repaired or repeated
  after placement: their nets are held from the repairs, and the ring
  output registers stand 300 um east of the others.

What was not checked: no whole sign-off run of the top, no flat timing and
no other measurement of the project was made on these layouts. The attempts that
name no sign-off figure were judged at the flow's stages only.
