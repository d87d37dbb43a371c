Placement of the partitions
===========================

``make place-rf_slice`` and ``make place-rf_sched`` at ``ACTIVE_WARPS`` 2, slow
corner (SS, 0.63 V, 100 C), 5% derates and 30 ps setup uncertainty from the SDC,
ideal clocks, scan flops swapped and chains stitched, timing-driven global
placement, ``repair_design``, ``repair_timing -setup``, detailed placement.

Lane slice
----------

The slice met timing at its first placement on the 296.4 x 101.5 um outline::

   Startpoint: cmd_evict_line[2] (input port clocked by clk)
   Endpoint: g_bank[1].u_bank.g_stage_lane[4].lane_q[26]$_DFF_P_
                                    43.41   slack (MET)

Its utilization is 39.1% against the planned 52%, because the 1.5 outline ratio
and the two SRAM rows fix the slice's height and width (``slice_utilization`` in
``signoff/pending``). Hold with ideal clocks is -9.7 ps at some inputs with a
minimum delay of 0, left to hold repair after the clock tree.

Scheduler
---------

The first placement of the scheduler missed by 162 ps. The worst path ran from
the writeback FIFO's read pointer through the head multiplexer, the tag stage's
merge lookup and its completion, into the buffer pop and the capture stage's
counts::

   Startpoint: u_wb.read_ptr[11]$_SDFFE_PN0P_
   Endpoint: u_capture.count[30]$_SDFFE_PN0P_
                                  -161.71   slack (VIOLATED)

1,013 endpoints failed before ``repair_timing``, spread over the tag stage's lane
bits (192), the scoreboard's pending and expected bits (128), the delivery tag
registers (128) and the buffer counts. The fix went into the RTL, with the port
timing unchanged:

- the FIFO head is held in its own register,
- a next register behind the issue register takes the selection, the pop and the
  scoreboard update whenever it is empty, so none of them waits on the tag stage,
- the instruction words wait in a five-entry queue in delivery instead of late
  enabled registers,
- result acceptance looks up both slots in parallel,
- a full flag per line replaces the lane-bit writes on allocation,
- one-hot copies of each slot's warp number select the buffer heads.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - Placed TNS (ps)
     - WNS before repair (ps)
     - Cells
   * - First RTL
     - -161.7
     - -72,087
     - -433.7
     - 17,467
   * - Final RTL
     - +1.4
     - 0
     - -146.2
     - 16,631

The final scheduler has 56.5% utilization (3,029 um2 of cells), 1.8% SLVT cells
and no slew, capacitance or fanout violations. Rewrites that keep the logic moved
the placed figure by about 10 ps, so the margin is small. The worst placed paths
now start at ``rst_n``, whose buffer chain spans the 300 um strip.

Plan check
----------

``make check-plan-rf_slice`` on this placement reported two failures: the
partitions' supply pins stand on M1 and M2 as well as on the M6 straps::

   PLAN FAIL: supply pin VDD also on M2 M1, planned on M6 only
   PLAN FAIL: supply pin VSS also on M2 M1, planned on M6 only

Everything else held: 8 SRAMs in facing pairs (MY and R0) across 14 um channels,
no cell inside a macro keep-out, all signal pins on their planned edge and on M4
to M6, and four chains of 1,912 flops covering all 7,648 scan flops.

Not run here: the clock tree, hold repair, routing and the shift mode's timing.
