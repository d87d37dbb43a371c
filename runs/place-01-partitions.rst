Placement of the three levels
=============================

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

Top
---

The top reads the partitions' placed abstracts (LEF and one Liberty view per
corner, each written in a session of its own). Its first placement missed by
299 ps, and 2,883 pins had slews of up to 79 ns. Two causes:

- ``flow/place.tcl`` read the SDC before the scan swap, which deletes and
  recreates every flop. Every exception that names a flop, the crossings'
  ``set_max_delay 1000`` among them, was lost, and the crossings were timed as a
  plain ``clk`` to ``cfg_clk`` pair with about 1 ps between edges. The SDC is now
  read after the swap, and the crossings have 741 to 783 ps of slack against the
  1,000 ps bound.
- ``scan_en`` was under case analysis while the port buffers and
  ``repair_design`` ran, so its tree was never built. It is released around both
  now, as in the slice.

The control port, its bridge and the control reset synchronizer are held in a
24 um region in the north-west corner of the west strip, and each chain runs out
and back so that it starts and ends beside its scan ports.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Utilization
     - SLVT
     - Slew and capacitance violations
   * - ``rf_slice``
     - +43.4
     - 0
     - 39.1%
     - 0%
     - 0
   * - ``rf_sched`` (resynthesized from the final RTL)
     - -4.8
     - -18.1
     - 56.5%
     - 1.5%
     - 0
   * - ``sopris_rf``, first run
     - -299.5
     - -7,557
     - 14.8%
     - 0.6%
     - 2,894
   * - ``sopris_rf``
     - +99.9
     - 0
     - 16.1%
     - 0%
     - 0

The top's own utilization is low by design: its cells sit in the strips and
channels, while the core area counts the partitions' free space too. The
scheduler's -4.8 ps lies within the 5% target and comes from placement noise of
about 10 ps between runs of equal logic.

``flow/check_place.tcl`` on the top still finds 16 unconstrained endpoints,
``u_station0`` to ``u_station3`` bits of ``cmd_evict_line`` and ``cmd_op_bus``.
Their scheduler outputs have no arc in the scheduler's timing view, most likely
because they are constant at ``ACTIVE_WARPS`` 2. Not confirmed yet.

Plan check
----------

``make check-plan-rf_slice`` on this placement reported two failures: the
partitions' supply pins stand on M1 and M2 as well as on the M6 straps::

   PLAN FAIL: supply pin VDD also on M2 M1, planned on M6 only
   PLAN FAIL: supply pin VSS also on M2 M1, planned on M6 only

After the flow removed the extra supply pin shapes, ``make check-plan-LEVEL``
passes at all three levels. Everything else held from the start: 8 SRAMs in facing pairs (MY and R0) across 14 um channels,
no cell inside a macro keep-out, all signal pins on their planned edge and on M4
to M6, and four chains of 1,912 flops covering all 7,648 scan flops.

Not run here: the clock tree, hold repair, routing and the shift mode's timing.
