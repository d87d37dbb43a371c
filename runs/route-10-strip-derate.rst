Tenth pass: the west strip's vertical tracks, slew and hold in the ECO
======================================================================

The ninth pass left the top (``build/t21``) with 24 router violations at the
partitions' west edges and at the scheduler's east edge, one lvs short among
them, and 5 slew pins; the slice (``build/p14``) with hold -5.4 ps at 4
endpoints, 47 slew pins and two router violations at bank 3's SRAM edge. This
pass found that the top's shorts were the nets that the global route could not
fit into the west strip's vertical tracks, derated M5 and M7 less at the top,
gave the ECO a slew round and the hold ECO a smaller margin, and built the top
again on the ninth pass's slice.

Top: the nets that left the strip
---------------------------------

The 24 violations of ``build/t21`` lie on 10 nets. Seven of them are the nets
that its global route had put on M6 inside a partition's west edge, in gcells
of capacity 0 (44 gcells at the end of the stage, from the congestion report):

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Route
   * - ``net16681``
     - repeater ``wire8616`` in the channel north of the scheduler
       (44.5, 250.3) to a hold buffer in the strip (7.9, 276.8)
     - M7 north over slice 1 at x = 13.1 um, then M6 west across its edge
   * - ``net16717``
     - ``u_station1.wb_data_q[7]/D`` in the same channel (19.4, 249.5) from a
       hold buffer in the strip (7.9, 295.1)
     - the same, 7 gcells
   * - ``net8495``
     - strip (7.9, 422.6) to the channel north of slice 1 (50.7, 361.8)
     - M6 inside slice 0, 10 gcells
   * - ``cfg_wdata[12]``, ``cfg_rdata[15]``
     - the control port's pins on the north edge to their port buffers in the
       strip, both inside x < 5 um
     - down M7 over slice 0 and back west on M6
   * - ``_1421_``
     - scan link between two of station 0's registers in the strip and a
       buffer in the channel
     - M6 inside slice 0
   * - ``slice_wb_data[273]``
     - the strip to slice 1's south edge
     - M6 inside slice 1

Every one of them has both ends in the strip or at its side, and the global
route took them over a partition because the strip's north-south tracks were
full. A count of the vertical guides of the first global route
(``build/ana22/e0``) over the strip's 18 gcell columns gives up to 407 nets
across a row just north of the channels at y = 250 and 360 um, and 496 in the
control port's corner at y = 430 to 440 um, against about 29 tracks a column on
M3, M5 and M7 together after the derate of 0.2 (M3 up to 245, M5 155, M7 105 in
one row).

The derate of 0.2 above M2 was set for the slice's logic, where the detailed
router needs room for vias and pin access. In the top's strip M5 and M7 carry
long north-south runs with few vias. On the tree-stage database of ``build/t21``
the first global route alone gave (``build/ana22``, 3 threads each):

.. list-table::
   :header-rows: 1

   * - Variant
     - M6 overflow
     - Total overflow
     - Nets on M6 inside a partition's west edge
   * - M3 to M7 at 0.2 (``e0``, as ``build/t21``)
     - 69
     - 3,264
     - 4 nets, 21 gcells
   * - M5 and M7 at 0.1 (``e4``)
     - 61
     - 3,238
     - none
   * - M3 to M7 at 0.1 (``e5``)
     - 61
     - 3,233
     - none
   * - M3 at 0.15, M5 and M7 at 0.05 (``e6``)
     - 58
     - 3,232
     - none

The top now derates M5 and M7 by 0.1 (``flow/global_route.tcl``). The M6
overflow that is left is the slices' and the scheduler's east pins: 11 nets, 2
gcells each, which reach their pin's gcell from inside, since the gcell edge at
the partition's east boundary has capacity 0 on M4 (the 3,113 of M4). Two other
ideas were tried and dropped: a region adjustment of the strip's layers
(``set_global_routing_region_adjustment``) lowered M3 and M5 and gave M7 a
resource of 51,268,175, an overflowed count; and ``global_route -grid_origin``,
meant to put the partitions' east edges inside a gcell, left the gcells and the
overflow exactly as they were (``e1``).

ECO: slew round and hold margin
-------------------------------

The ECO's swaps now have a slew round (``flow/eco.tcl``, ``flow/eco_swap.tcl``):
the driver of each pin over the slew limit takes the next faster flavor, unless
a hold path through it has less than the guard, at most two rounds. The pins
come from the timer's own report, and a line of it that is not understood, or
a count that differs from the timer's, stops the stage.

The hold ECO's margin is 2 ps instead of 5 ps (``flow/eco_hold.tcl``): on
``build/p14`` 5 ps took 210 endpoints and 211 buffers, where 4 endpoints
missed.

Slice: the hold ECO at 2 ps (``build/p14e``)
--------------------------------------------

``build/p14e`` ran the ECO stage again on ``build/p14``'s routed database with
the slew round and the 2 ps margin. The slew round made 14 drivers faster and
took the slew pins from 47 to 12. The hold ECO found 60 endpoints under the
margin, put in 62 buffers and routed 762 nets again. Its detailed route first
stopped on a pin without access point (DRT-1231, the scan enable of
``u_fifo.g_entry[5].entry_q[161]``); routed again with that net's wires
removed, it went 10,271, 4,316, 4,134 and 3,830 violations in its first four
iterations and stood at 3,822 and 3,821 from the 4th to the 64th (821 M6
shorts, 565 M2, 476 M4, 370 M3, and end-of-line keep-outs). The extraction
after it read setup -901.4 ps and hold +1.7 ps, and the last swaps left setup
at -187.3 ps. The database was dropped before its abstract was written.

This is the second hold ECO on the slice that did not converge (``build/p12h``:
289 buffers, 12,847 violations after three iterations). The slice now keeps its
swaps and does not run the hold ECO (``flow/eco.tcl``, FLW-98); its hold stays
open with the figure that sign-off reads.

The ECO session's own reading after the slew round was setup -1,327.9 ps
(``eco_summary.rpt``). A fresh session that read the same extraction and made
the same 667 swaps, in the same order and with the slew report read between
them, read +15.9 ps after each of the last 14 (a session outside the flow, not
kept). The
ECO's later sessions read the database afresh, so that figure decides nothing;
its cause was not found.

Slice: the swaps alone (``build/p14s``)
---------------------------------------

``build/p14s`` is ``build/p14``'s routed database with the ECO stage of this
pass: 653 timing swaps, the slew round's 14 and no hold buffers, then the final
and abstract stages (by the stage commands, from the clone of this pass's
flow). The extraction after the swaps read setup +15.9 ps and hold -5.4 ps. Its
abstract has the same LEF as ``build/p14``'s; of its Liberty views, a few
output arcs came 3 to 38 ps faster.

Full sign-off (``signoff run signoff/rf_slice.toml -j 6 --record``,
``build/signoff/rf_slice_p14s``): SIGNOFF OPEN, 22 checks passing, open on
routing, slack, clocks and electrical, each on its pending row; drc, lvs, ir,
bench, gatesim and mutants pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/p14``
     - ``build/p14s``
   * - Setup, SS
     - +16.1 ps
     - +16.1 ps
   * - Hold, FF
     - -5.4 ps, 4 endpoints
     - -5.4 ps, 4 endpoints
   * - Slew pins, SS
     - 47, worst 510.8 ps
     - 12, worst 491.3 ps (``_39252_/B2``)
   * - Capacitance pins
     - 2, 26.2 fF
     - 2, 26.2 fF (``_35916_/Y``)
   * - Router violations
     - 2 (M2 spacing, bank 3's SRAM edge)
     - the same route
   * - Port register skew, SS
     - 107.7 ps
     - 107.7 ps
   * - Clock slew, TT
     - 79.7 ps at 7 pins
     - 79.7 ps at 7 pins

Top on the ninth pass's slice (``build/t22``)
---------------------------------------------

``build/t22`` is the top from floorplan to GDS on the slice ``build/p14`` and
the scheduler ``build/s8``, by the stage scripts at 8 threads (the clone of
this pass's flow). Its slice links were moved to ``build/p14s``, whose LEF is the
same, before its ECO stage, so the ECO, final stage, GDS and sign-off read
``build/p14s``.

Global route: total overflow 3,233 on the first pass (M6 59), and none of it on
M6 inside a partition's west edge; what stands on M6 inside a partition is the
11 nets at the east pins, 2 gcells each. The hold repair found 906 endpoints
under its 15 ps margin, worst -28.8 ps, and left +10.3 ps with 32 buffers; at
the end of the stage setup was +5.7 ps and hold +7.6 ps, overflow 3,230.

The detailed route went 6,652, 1,101, 923, 158, 96 and 88 violations in its
first iterations, 25 from the 31st, and ended at 25 after 64 (1 h 44 min at 8
threads). None is at a west edge. All 25 are shorts on the 11 nets of the east
pins that the global route had taken inside, at x = 305.3 to 305.7 um, 1.0 to
1.5 um inside the east edges of all five partitions: ``net2010``,
``net3285`` (slice 3), ``net1721``, ``net4008`` (slice 2), ``net4300``,
``net4311``, ``net4321``, ``net4350`` (scheduler), ``net2459`` (slice 1),
``net1461`` and ``net2442`` (slice 0), on M6 against the partition's supply
pins and, for three, on M4 and M5 too.

The ECO stage read setup +17.6 ps and hold -9.2 ps after extraction, made 42
cells slower (hold -0.7 ps) and 2 drivers faster for slew (4 pins over the
limit to none). The hold ECO then found 10 endpoints under its 2 ps margin and
put in 6 buffers; the detailed route of their 105 nets left 375 violations
after its first iteration, which took about 10 minutes, and was stopped in its
second, so the database kept the swaps alone (FLW-0092). The top no longer runs
the hold ECO (``flow/eco.tcl``).

Top: the ECO reroute (``build/t22r``)
-------------------------------------

The 11 nets of the east pins are the global route's, not the detailed
router's: each pin's gcell lies inside the partition, and the gcell edge at the
partition's boundary has no M4 capacity, so the global route went two gcells
west inside the partition to reach M7 beyond the 1.2 um band, and the detailed
router followed it into the partition's supply pins. The partitions' other east
pins, about 3,100 overflows of the same gcell edge, route straight east and
leave no violation.

A new step of the ECO stage (``flow/eco_reroute.tcl``, run by ``flow/eco.tcl``
after the last swaps) reads the router's last report, takes every signal net
that it names, removes their wires, widens the M7 band at each partition's east
edge to 3.0 um (five gcells), routes those nets again globally (incremental,
with the partitions and SRAMs counted as cells as in the global route stage)
and in detail. A violation without sources, or a net that is not in the
database, stops it. ``build/t22r`` is this step on ``build/t22``'s ECO
database, then the final stage and the GDS: 25 violations, 11 nets; the
detailed route went 618, 249 and 5 violations and none at its 12th iteration,
26 minutes in all at 7 threads.

Sign-off (``signoff run signoff/sopris_rf.toml -j 3 --record --only
logic,timing,layout,project,bench``, ``build/signoff/sopris_rf_t22r``): SIGNOFF
PARTIAL, 19 checks passing, open on ir, slack and levels, each on its pending
row. ``routing`` passes every item, no violation, short or open among 25,880
signal nets, for the first time at the top; ``electrical`` and ``clocks`` pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/t21e``
     - ``build/t22r``
   * - Router violations
     - 24
     - 0 (``routing`` passes)
   * - Setup, SS
     - +29.1 ps
     - +14.7 ps
   * - Hold, FF
     - +0.1 ps
     - -0.7 ps at 1 of 7,060 endpoints, ``u_sched/cmd_merge_line[3]`` to
       ``u_station2.cmd_merge_line_q[3]/D``
   * - Slew pins, SS
     - 5 (338.3 ps)
     - none, worst 309.7 ps (``electrical`` passes)
   * - Port register skew, SS
     - 49.6 ps
     - 48.9 ps
   * - Clock slew, TT
     - 52.5 ps
     - 39.9 ps
   * - IR drop, VDD
     - 2.180%
     - 2.184%, at slice 3
   * - Slice under it
     - ``build/p12n``
     - ``build/p14s``

The hold miss is a path from the scheduler's pin straight into station 2's
register; the ECO's hold swaps had no cell left on it to slow, and the hold
buffers were not run.

Own checks on ``build/t22`` (the same cells and netlist as ``build/t22r``,
whose reroute changed only wires):

- Cell mix passes: 222,471 cells with four slices, SLVT 2.31% against 32%,
  hold buffers 4.85% of the cell area against 10% (top 22.06%, slice 3.64%,
  scheduler 2.09%).
- Pin orders: west 1,147, east 3,169 and north 75 pins, each file equal to
  ``build/t21``'s.
- Scan shift first failed: no model for ``ICGx1_ASAP7_75t_L``. The slice's
  ECO had swapped one clock gate, ``u_lines.g_line[4].g_lane[1].u_lane_gate.u_icg``,
  to the L flavor on a setup path (``build/p14``), and the simulation had a
  model of the R flavor only. The L and SL flavors now have models that behave
  as the R flavor's (``sim/``); with them the scan shift passes, 23 chains,
  37,697 scan flops, 1,976 shift cycles (22 minutes in Icarus).

LVS and DRC of the routed top
-----------------------------

``signoff run signoff/sopris_rf.toml -j 3 --only lvs`` on ``build/t22r``
(``build/signoff/sopris_rf_t22r_lvs``, 37 minutes): every item passes, opens
and shorts among them; the check failed only on the pending row that it no
longer needed, which was removed. The ninth pass's top had one short.

``--only drc -j 9`` (``build/signoff/sopris_rf_t22r_drc``) runs the deck on 301
of the die's 1,504 windows, a fifth, as the command does for a die of this
size. In 1 h 48 min every item passed; the check failed only on the pending row
that it no longer needed, which was removed. It noted 320,205 markers in the 17
rules that stock blocks break too, which it does not judge. The fifth pass's
top (``build/t9``) had 94 markers in four judged rules.

Flat timing and clocks
----------------------

``make flat-timing`` on the sign-off output of ``build/t22r``, its slice
``build/p14s`` and its scheduler (``build/signoff/rf_sched_s8b``), in
``build/t22r/sta``:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup
     - Hold
   * - SS, functional
     - -25.5 ps, 5 endpoints: station 3's ``cmd_op_bus_q[5]`` into slice 3's
       operand source registers (``g_source[2].source_q[46]`` and four more)
     - +4.2 ps
   * - SS, shift
     - +744.6 ps
     - +4.2 ps
   * - FF, functional
     - +165.3 ps
     - -10.4 ps, 22 endpoints: the scheduler's ``u_tag.cmd_merge_line[3]``
       into stations 2 (-10.4 ps) and 3 (-9.7 ps), its ``u_bank.cmd_bank_dst[7]``
       into station 2 (-5.5 ps), and each slice's own -5.4 ps and -3.8 ps paths
   * - FF, shift
     - +873.5 ps
     - -10.4 ps, 6 endpoints, the scheduler's paths into the stations

On the partitions' Liberty views the same database reads setup +14.7 ps and
hold -0.7 ps, the latter on the first of these hold paths. The flat figures are
worse by 40.2 ps of setup on the path into slice 3 and by 9.7 ps of hold on the
scheduler's; the ninth pass read flat setup +1.1 ps on the eighth pass's slice.
Why the views read these paths better was not found in this pass (see the
integration notes).

``make clock-report``, SS: every sink 484.0 to 702.6 ps from the ``clk`` port,
mean 563.5 ps, skew 218.6 ps (the ninth pass 503.6 to 709.7 ps, 206.1 ps).
The top's own flops come at 511.7 to 610.8 ps, the scheduler's at 550.4 to
593.8 ps, each slice's over 145.1 ps (slice 3: 557.5 to 702.6 ps), and the
SRAMs of slices 1 and 2 at 484.0 ps, the earliest sinks. At FF: 295.2 to 471.8 ps, skew 176.5 ps (ninth pass 173.0 ps).
``make insertion-report`` (``build/t22r/handoff/insertion``) gives the
partition clock pins at 197.5 to 286.5 ps, the SRAM clock pins at 484.0 to
581.6 ps and the flops at 511.7 to 702.6 ps (mean 563.6 ps) at SS, and 115.9 to
207.3, 295.2 to 397.1 and 301.0 to 471.8 ps (mean 361.2 ps) at FF, the same in
both modes; the integration notes quote it.

Experiments that were stopped
-----------------------------

- ``build/t22h``: the hold ECO (2 ps margin) on ``build/t22r``, with its final
  extraction, to learn whether the top's hold ECO converges: 10 endpoints, 6
  buffers, 105 nets routed again, 349 violations after the first iteration of
  its detailed route; stopped there to give the DRC the cores. Its view of the
  hold (-0.7 ps) is the Liberty views', so it would not have mended the flat
  misses above (-10.4 ps).

Not run in this pass
--------------------

- The function group on the top (coverage, mutants, gate simulation) and on
  the scheduler; the bench ran on the top (16 items pass).
- ``make views`` and ``make model-compare`` on ``build/t22r``: the views' make
  targets read every level's stage stamps, which the stage-by-stage builds of
  this pass do not write.
- ``make signoff`` from a clean checkout: its route stages alone took 1 h 44
  min for the top (``build/t22``) and 93 minutes for the slice (``build/p14``).

Next
----

- The top's east bands: widen them to 3.0 um at the global route stage too, so
  that the route itself leaves nothing for the reroute.
- The flat setup path into slice 3's operand source registers and the flat hold
  of the scheduler's outputs into the stations, with the difference between the
  partitions' views and flat timing on those paths.
- The slice's hold (4 endpoints) and its two M2 spacings at bank 3's SRAM edge
  need a new slice route.

