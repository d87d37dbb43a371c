First synthesis and the choice of ACTIVE_WARPS
==============================================

We synthesized each partition of the full-size RTL with ``flow/synth.tcl`` at
``ACTIVE_WARPS`` of 3 and of 2, at the slow corner (SS, 0.63 V, 100 C), to set the
sizing parameter from real counts. The top's own logic was synthesized with its
partitions as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - ``ACTIVE_WARPS``
     - Cells
     - Logic cells
     - Flops
     - Clock gates
     - Area (um2, SRAMs included)
   * - ``rf_slice``
     - 3
     - 41,074
     - 36,875
     - 8,440
     -
     -
   * - ``rf_slice``
     - 2
     - 34,302
     - 30,876
     - 7,648
     - 99
     - 17,182
   * - ``rf_sched``
     - 3
     - 19,959
     - 18,140
     - 4,328
     - 52
     - 2,734
   * - ``rf_sched``
     - 2
     - 17,467
     - 16,092
     - 4,102
     - 52
     - 2,453
   * - ``sopris_rf`` (own)
     - either
     - 3,103
     -
     - 2,714
     - 8
     - 1,017

Logic cells leave out buffers, ties and macros. The top's count is before port
buffers (about 4,300) and scan.

Block totals, four slices plus scheduler plus top:

- ``ACTIVE_WARPS`` 3: 4 x 41,074 + 19,959 + 3,103 = 187,358 cells.
- ``ACTIVE_WARPS`` 2: 4 x 34,302 + 17,467 + 3,103 = 157,778 cells.

The planned total is 129,000, so we set ``ACTIVE_WARPS`` to 2. Both settings are
above the plan's estimates, and the slice is the cause: 7,648 flops and eight
SRAMs in the planned 25,000 cells leave too few cells for its selects. The
operand select alone takes each of 768 output bits from up to nine sources
(six lines and three read buses) lane by lane, and the writeback FIFO read takes
264 bits from 12 entries. ASAP7 has no multiplexer cell with more than two
inputs at a useful drive, so these become AND-OR trees. The scheduler is within
the plan. We neither add nor remove function to move the count.

An earlier slice synthesis (before the lines and staging entries got a clock
gate per lane) gave 55,889 cells at 3. It is not used for the decision.

Not checked here: timing of the mapped netlists, which the placement runs judge.
