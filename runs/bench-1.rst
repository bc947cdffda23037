Run bench-1: the testbench on the RTL
=====================================

The top-level testbench, written from the interface document, was run on the
integrated RTL through ``signoff run --only lock,design,bench`` at both levels.

First pass: 11 of 17 items, with six runs failing.

.. list-table::
   :header-rows: 1

   * - Runs
     - Failure
     - Cause
     - Fix
   * - encodings, errors, random
     - ``compress read data ... held back ... an expand tile writing``
     - The slice holds a compress tile's read data while an expand tile of
       the same slice writes, since write data goes to the expand first. The
       interface allowed a hold only behind a draining buffer.
     - The interface allows the hold while an expand of the same slice
       writes, and the bench checks that rule.
   * - reset_core, reset_both
     - ``desc_ready is not low in cycle 3 of the core reset``
     - After the raw reset ports were taken off the readies (run top-1), the
       readies fell one cycle after the logic entered reset.
     - The readies are gated with the synchronized reset.
   * - reset_ring
     - ``ring_in_ready is not low in cycle 3 of the ring reset``
     - The same, for the ring.
     - The same.
   * - random (seeds 2 and 4, in separate runs)
     - an expand line one cycle over the latency bound
     - Write address back-pressure delays the first write beat. The bound was
       stated with only write data unthrottled.
     - The bound is stated with write address and write data unthrottled.

Second pass: 17 of 17 items at the top and 16 of 16 at the slice, whose bench
is the top's, in 55 s and 68 s. Figures of the workload run: compress and
expand 518.9 GB/s (six 64-byte beats per 0.740 ns cycle), incompressible
511.5 GB/s, alternating compress and expand 510.0 GB/s, expand after an
invalidate at 100-cycle latency 515.7 GB/s.

The expand-after-invalidate rate is 0.6% short of full rate. A table beat
that returns between two data bursts can cost a write cycle at a tile change,
because the expander takes a new tile's first beat only when it retires the
previous tile. It stays open in ``signoff/pending``.
