First pass to GDS
=================

This pass took the frozen RTL through the clock tree, global and detailed route
and the final views at every level, with the clock gate and SRAM clock changes of
``runs/cts-01-clock-gates.rst``. The stages were run one by one from the
committed scripts, by hand rather than through ``make``, because the scripts were
being fixed between stages (the fixes are listed below). The top was run in a
folder of its own against partition timing views written from the partitions'
clock tree databases with placement parasitics, so that it could start before
the partitions were routed. Every figure is at the slow corner for setup and the
fast corner for hold, with both corners loaded in one session.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level, stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router violations
   * - ``rf_slice``, clock tree
     - +12.9
     - 0
     - -23.3
     -
     -
   * - ``rf_slice``, global route
     -
     -
     -
     - 12,943 (M4 4,550, M6 7,210, M2 1,176)
     -
   * - ``rf_sched``, clock tree
     - -30.3
     - -801
     - +13.6
     -
     -
   * - ``rf_sched``, global route
     - -46.3
     - -2,349
     - +10.0
     - 0
     -
   * - ``rf_sched``, final, extracted
     - -66.6
     - -15,796
     - +7.9
     -
     - 0
   * - ``rf_slice``, final, extracted (two route iterations)
     - -93.5
     - -3,928
     - -53.6
     -
     - 21,443
   * - ``sopris_rf``, clock tree
     - -131.8
     - -654
     - -79.0
     -
     -
   * - ``sopris_rf``, global route
     - -643.9
     - -8,519
     - -292.8
     - 45,859 (M3 41,576, M5 4,169)
     -
   * - ``sopris_rf``, final, extracted (two route iterations)
     - -679.6
     - -38,894
     - -420.9
     -
     - 5,720

Cells at synthesis: 34,302 per slice, 22,010 in the scheduler and 5,733 in the
top, 164,951 in all against the estimate of 129,000.

Scheduler
---------

The scheduler routed without a violation in 26 minutes on five threads. It
misses setup by 66.6 ps after extraction, on the capture register's input from
``instr_data`` and on the gate enables of the writeback FIFO entries, whose
inputs are the late result tags. Its setup repair was capped at 500 moves after
the clock tree and 300 after global route, since each move takes about a second
with two corners loaded.

Slice
-----

Lower layer adjustments (0.3 on M2, 0.05 above, from 0.5 and 0.25) took the
slice's overflow from 32,971 to 12,943, still on M4 at the SRAM pin edges and on
M6 over the SRAMs, as the empty-floorplan route of review finding R11 had shown.
Its detailed route was to stop after 16 iterations, but the first iteration alone
took half an hour with 48,012 violations, so this pass stopped it after two
(21,443 violations left) to write the final views and a GDS. That GDS is a
record of the pass, not a clean layout: ``runs/rf_slice_route.png`` shows it.

Top
---

The top's tree builder read the slices' insertion delay from their views
(``max_clock_tree_path`` 400 to 435 ps at the slow corner) and clocked the top's
registers at 967 ps, against the partition clock pins at 417 ps and the 595 ps
budget. The hold repair after the tree stopped at its buffer limit with 8,163
buffers, and the global route then overflowed by 45,859, most of it on M3 in the
west strip and the channels, where the hold buffers sit. The top needs its own
trunk to the partition pins before its timing means anything. Its detailed route
was stopped after two iterations as well (56,991 violations after the first,
5,720 after the second), and its GDS merged with the partitions' GDS
(``runs/sopris_rf_route.png``). The top's timing comes from its own session
with the partitions' clock-tree views, so it is not the flat figure.

Script fixes found by this pass
-------------------------------

- The global route's incremental routes stopped on congestion (GRT-0232); they
  now end congested and leave the overflow to the report.
- A repair buffer over an SRAM found no site (DPL-0036); a failed legalization
  is now tried again with a wider search.
- The hold repair after global route had not ended after 20 minutes on the
  slice and 30 on the top; hold is now repaired after the clock tree only, and a
  hold repair that reaches its buffer limit no longer stops the stage.
- ``detailed_route`` refused the layer options (DRT-0509), and the filler
  placement needed fillers of every flavor (DPL-0050), which cost one
  scheduler route because the database was written only after the fill. The
  routed database is now written before the fill.
- Editing a script while OpenROAD runs it garbles the rest of the run, since
  the script is read as it goes.

Sign-off of the scheduler
-------------------------

``signoff run signoff/rf_sched.toml -j 4`` on the routed scheduler took 24
minutes (both modes, all corners)::

   SIGNOFF FAIL rf_sched (not signed off): 22 passed; failed: structure, slack, clocks, electrical, record
   fail setup/func/SS: -0.066575 ns (at least 0), u_slots.slot_warp_hot[8]$_SDFFE_PN0P_/QN to u_capture.g_warp[5].head_q[39]$_DFFE_PP_/D; 985 of 8661 endpoints miss
   fail slew/func/SS: 46 pins over; worst _22868_/Y 0.3973 ns (at most 0.32)
   fail port_buffers: 89 ports meet logic with no buffer or pad between: csr_addr[0], ...
   fail port_skew/func/SS/clk: 0.058184 ns (at most 0.05555), u_wb.g_entry[0].entry_q[25]$_DFF_P_/CLK at 0.3739, mean 0.3157

Routing, DRC, LVS (pins traced, since the kit has no LVS deck), equivalence,
RTL match, gate-level simulation, crossings, power (9.57 mW), IR, coverage and
mutants pass. The figures: cell area 3,928.7 um2, wire length 167,910 um, hold
slack +7.8 ps.

- ``structure`` failed on four constant outputs (``cmd_evict_line[3]`` and
  three bits of ``cmd_op_bus``), which are constant by design at
  ``ACTIVE_WARPS`` 2. They are now listed under ``[[allow]]`` with their reasons,
  and ``--only structure`` passes. The same bits are the 16 station registers at
  the top that had no timing arc in the scheduler's view.
- ``clocks`` showed that the 60 ps by which the flow may delay a clock gate's
  registers exceeds the 5% of the period that port registers may stand from the
  mean. That limit must fall to about 40 ps for gates with port registers.
- ``electrical``: the flow buffers only the top's ports, and the partitions'
  ports need buffers too.
- ``record`` has no row yet, since the first pass was run without
  ``--record``.

Not run or not met
------------------

- Sign-off of the slice and the top: both have a GDS from a two-iteration
  detailed route with violations, and neither sign-off run was made.
- Flat timing, the clock report, the cell mix and the scan shift simulation on
  the final netlists: not run, since they read the sign-off output of every
  level.
- The top's timing views of the partitions were written from their clock tree
  databases, not from the routed ones.
- No ECO stage yet for the remaining setup and hold misses.
