Run bench-3: full expand rate after an invalidate
=================================================

``+test=expand_miss`` expands after an invalidate at 100 cycles of read
latency. Before this run it measured 516.0 GB/s against the full 518.9 GB/s.
A trace of slice 0 showed one idle write cycle at 31 of the tile changes in
the measured window. The expander's beat buffer held two beats and stayed full
until the old tile's last line dropped one. A table beat that returned between
the two data bursts then sat at the head of read data in the retire cycle, so
the new tile's first beat entered a cycle late and its first window missed a
write cycle.

The buffer now holds three beats, as many as one line can span, so the old
tile's last beat enters a cycle earlier and the table beat leaves the head
before the new tile's first beat is due. Only ``fill_expander`` changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``expand_miss``
     - 516.0 GB/s
     - 518.9 GB/s
   * - ``workload`` compress and expand
     - 518.9 and 518.9 GB/s
     - 518.9 and 518.9 GB/s
   * - alternating compress and expand (``ordering``)
     - 510.1 GB/s
     - 515.2 GB/s
   * - slice cells after synthesis
     - 65,712
     - 66,863 (512 more flops)
   * - slice mutants, drawn and control
     - 29 of 30, 14 of 20
     - 29 of 30, 15 of 20

``signoff run --only lock,design,bench`` passed at both levels and the unit
benches passed. Seeds 2 to 9 of the random, latency, expand_miss, errors and
ordering runs also passed. The alternating figure was not traced to its
cause.

A tile change still has no spare read cycle: two table beats between the
bursts, or a gap in read valid in that window, would cost a write cycle. The
bench covers one table beat at each change with read valid held high.
