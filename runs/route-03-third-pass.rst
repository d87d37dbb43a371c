Third pass: clock structure, top pins and routes, scheduler select
==================================================================

The second pass left the block with a clock of 855 to 1,379 ps at the slow
corner and 524 ps of skew, the top unrouted on current views, and the
scheduler 41.5 ps short. This pass changed the clock structure of every level,
the top's scan ports and its long wires, the stations and the scheduler's warp
select, and ran the three levels again. The top was built on the second pass's
partition views (``runs/route-02-second-pass.rst``), since the partitions of this
pass were routed at the same time.

Partition clock trees
---------------------

A trial tree on the second pass's slice placement showed where the slice's
insertion came from (late arrivals with the 5% derate, estimated parasitics):

.. list-table::
   :header-rows: 1

   * - Tree
     - Delay buffers
     - Clock gates (ps)
     - Registers p5 / median / p95 (ps)
   * - second pass (``-delay_buffer_derate 0``)
     - 51
     - 199 to 353
     - 351 / 371 / 441
   * - ``-no_insertion_delay``
     - 0
     - 212 to 256
     - 326 / 388 / 407

The builder treats the 99 clock gates as macros and delays the ungated
registers behind 51 buffers, which ``-delay_buffer_derate 0`` does not stop;
``-no_insertion_delay`` does. The gates' registers then arrive 100 to 180 ps
after their gate, by their count and spread. Larger sink clusters (32 and 40,
diameters 60 and 80 um), a buffer distance of 80 um and larger macro clusters
changed none of these figures by more than 5 ps.

``flow/clock_gates.tcl`` now brings every branch to one target, the mean arrival
below which 90% of the gated registers lie. Three mistakes were found on the way
and fixed:

- ``insert_buffer`` drops the parasitics of the net that it splits, so the
  arrivals read between insertions were too early and the slice's registers
  came out 52 ps past the target. Buffers are now added in rounds, with one
  estimate of the parasitics a round.
- The SRAM clock's first buffer stood at the SRAMs' centre, and its wire from
  the clock pin delayed every register by 74 ps behind the partition's driver.
  It now stands at the clock pin, and the balance runs after the SRAM buffers
  exist.
- Names of later delay buffers were looked up by a name that ``insert_buffer``
  had changed; each buffer now goes ahead of the same pin.

Clock gates move to the centre of their registers before the tree is built
(some had been placed 150 um away, by their enable logic).

Each ungated subtree is balanced as a branch of its own, and registers that
share a net with a clock gate first get a buffer of their own (1,500 of the
scheduler's registers had stayed 185 ps early behind such nets). After the
tree stage, with its repairs (late arrivals, SS, 5% derate, estimated
parasitics, the partition's clock port driven by the SDC's BUFx2):

.. list-table::
   :header-rows: 1

   * - Partition
     - Registers
     - Min / p1 / median / p99 / max (ps)
     - Delay buffers
     - Hold buffers
   * - slice, this pass
     - 7,656
     - 372.8 / 390.7 / 416.8 / 450.2 / 478.0
     - 399 and 6 for the SRAMs
     - 2,298
   * - scheduler, this pass
     - 4,419
     - 384.3 / 386.2 / 412.8 / 430.5 / 438.7
     - 226
     - 3,432
   * - slice, second pass (trial tree, same estimate)
     - 7,648
     - 320.8 / - / 370.5 / - / 536.7
     - 51 (the builder's)
     -

The slice's SRAM clock pins came to 438.1 ps against the registers' 427.1 ps.

Top clock trunk
---------------

``flow/clock_trunk.tcl`` builds the top's clock: a root buffer beside the
``clk`` port, a centre buffer north of the scheduler, a leaf buffer beside each
partition clock pin and each of the top's eight clock gates, and one register
root for the top's ungated registers beside each partition. Delay buffers then
bring every branch to the latest, with the partitions' registers taken at their
pin's arrival plus the mean of the clock tree paths of their slow view. Two
earlier forms were run on the same placement:

.. list-table::
   :header-rows: 1

   * - Top register tree
     - Common target (ps)
     - Branches after matching (ps)
   * - one root for all top registers and gates
     - 566.4
     - 563.9 to 579.1
   * - one root a partition, gates on it
     - 697.8
     - 689.9 to 705.5
   * - one root a partition, gates on leaf buffers of their own
     - 530.7
     - 522.0 to 539.5

The top's station gates drive 264 registers across the whole channel; behind a
register root their registers came 260 ps after the ungated ones beside them.

Top global route
----------------

With M7 as its last layer, the top's global route puts the nets that cross a
slice vertically on M3 and M5, which the slices block, and reports them as
overflow there (54,921 in all, 49,101 on M3, on the first pass's clock-tree
database with 0.05 above M2; 39,330 on M3 in this pass at 0.2). The guides show
it: of the guide boxes that span slice 1 from channel to channel, 119 lie on M3,
36 on M5 and 23 on M7. M7 itself is 10% used. The cause was looked for on the
first pass's database, and not found:

.. list-table::
   :header-rows: 1

   * - Trial
     - Database, adjustment above M2
     - Overflow
     - Finding
   * - layers M2 to M7 (the flow)
     - first pass, 0.05
     - 54,921 (M3 49,101)
     - of the guide boxes that span slice 1, 119 on M3, 36 on M5, 23 on M7
   * - layers M2 to M8
     - first pass, 0.05
     - 331
     - M7's raw capacity rises from 408,515 to 1,442,095; the specification keeps
       M8 for power, so this is only a probe
   * - CUGR router
     - first pass, 0.05
     - 24,758 (its own count)
     - of the boxes that span slice 1, 99 on M7, 45 on M3, 35 on M5
   * - layers M2 to M7 (the flow)
     - trial top of this pass, 0.2
     - 46,846 (M3 43,738)
     - the reference for the next row
   * - power grid removed
     - trial top of this pass, 0.2
     - 46,762 (M3 44,339)
     - the straps and their vias are not the cause
   * - CUGR router
     - trial top and this pass, 0.2
     - 88,449 (its own count, trial top)
     - worst setup on its routes of this pass's top -2,216 ps, against -203 ps
       with the default router

The detailed router takes such nets to M7 itself, at the cost of its first
iterations (63,497 violations after the first, 2,685 after the second).

Partition timing views
----------------------

``make model-compare`` times the top on the partitions' Liberty views and flat
on the same databases. On the first-pass top it found the views early by
hundreds of ps. The cause was in ``flow/abstract.tcl``: ``extract_parasitics``
fills the database but not the timer, so every view had been written from a
partition timed with no wires, its clock tree included. The session now writes
and reads back a SPEF and stops if a driver with loads has no parasitics.

.. list-table:: Second-pass slice view at SS, against the slice timed alone with its SPEF
   :header-rows: 1

   * - Figure
     - View before (ps)
     - View after (ps)
     - Slice with SPEF (ps)
   * - ``scan_out[2]`` clock to output
     - 246.2
     - 689.0
     - 689.0
   * - ``cmd_evict_valid`` setup
     - 234.9
     - 313.7
     - 313.7
   * - ``cmd_evict_valid`` hold
     - 127.0
     - 265.7
     - 265.7
   * - clock tree path, min rise to max rise
     - 151.6 to 315.0
     - 308.2 to 572.5
     - 308.2 to 572.5

Every boundary arc of the fixed views matches within 0.001 ps at SS and FF
(3,036 figures a corner for the slice, 1,002 for the scheduler). Two limits of
``write_timing_model`` stay: it writes only the late clock-to-output table, so
the early arrival at a partition output is overstated by 10 to 39 ps and the
top's hold checks behind partition outputs are optimistic by that much, and its
check arcs ignore the slew at the partition pin.

Every top built before this fix balanced its trunk against clock tree paths
without wires, so its partitions' registers came out about 180 ps later than
the top's own in flat timing, and its flow repaired hold against partition
outputs that the views showed too early. The second-pass partitions' views were
written again with the fixed script before the last top run of this pass
(``build/rf_slice``, ``build/rf_sched``; the old views are kept beside them).

Top, first routed run of this pass (``build/top3``)
---------------------------------------------------

The top was synthesized with the stations' tied bits and the scheduler's select
copies, placed with the scan ports beside their partitions and slice 0's
writeback pins below the control corner, and routed in five iterations
(``ROUTE_END_ITER=4``). Its trunk was the first form with strip-less feeds, and
its partition views were the old ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - This run
   * - Global route overflow
     - 45,859 (0.05 above M2)
     - 41,008 (0.2 above M2, M3 39,330)
   * - Router violations after the last iteration
     - 5,490 after 2
     - 335 after 5 (63,497, 2,685, 1,705, 591, 335)
   * - Hold buffers inserted with the tree
     - 8,163
     - 8,111
   * - Sign-off setup, SS
     - -705.2 ps (310 endpoints)
     - -56.8 ps (2 of 7,006 endpoints)
   * - Sign-off hold, FF
     - -420.9 ps (1,495 endpoints)
     - -209.8 ps (990 endpoints)
   * - Sign-off output hold, FF
     -
     - -103.6 ps (1,614 of 3,194 endpoints, ``op_src``)
   * - Pins over the slew limit, SS
     - 291, worst 1.21 ns
     - 243, worst 1.084 ns
   * - Static IR drop, VDD
     - 1.56%
     - 2.115% (limit 2%), at slice 3
   * - Port register skew, SS
     - 184.1 ps
     - 320.9 ps
   * - Hold buffer area of the top
     - 22.78%
     - 21.83%

The sign-off run left out bench, coverage and mutants (the functional checks,
unchanged by layout, and run in CI) and drc and lvs (see the open items). It
passed structure, equiv, rtl, gatesim, placement, power, parasitics, corners,
sdc and exceptions, and, once their stale pending rows were removed, macros,
constrained and crossings: the tied station bits leave no unconstrained
register, and a shift-mode crossing entry that the command never searches was
dropped from the configuration. The hold and output-hold misses are timed on
the partitions' old views, whose outputs came hundreds of ps early. The IR drop
rose because the second-pass slice's M6 straps stand 10.8 um apart instead of
5.4 um, for its routing, so the top feeds each slice at half as many points.

The flat clock report of this top with the second-pass partitions
(``make clock-report``) gave 408.9 to 1,245.6 ps at SS and 836.7 ps of skew.
The partition pins arrived at 385 to 446 ps for slices 0 and 1 and the
scheduler and at 628 to 685 ps for slices 2 and 3: the branches to the southern
slices ran over the scheduler and slice 2, which the global route puts on
blocked layers, and the routed wires came out 230 ps slower than the tree's
estimate. The trunk now feeds every branch from the west strip instead.

Slice, third pass (``build/p3``)
--------------------------------

The slice was placed at a density of 0.5 (0.62 before), with its scan chains
ordered by clock gate, and given the new tree. Its global route now assumes 20%
of every layer above M2 for vias and end-of-line keep-outs (5% before), since at
0.05 the second pass reported an overflow of 99 and still left 9,898 router
violations after three iterations, 40% of them in the 18 um channel beside the
eastern SRAM column.

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustment above M2
     - Overflow
     - Where
   * - second pass
     - 0.05
     - 99
     - 71 over the eastern SRAM column
   * - third pass
     - 0.2
     - 21,451 (M4 9,225, M6 7,360, M2 4,786)
     - 97% between x = 120 and 180 um, the east channel and the eastern column

The count of nets that cross the eastern column at placement stays at about
1,330 (1,174 of them from the banks' read selects, ``scripts/column_crossings.tcl``
on the second pass). Over the column only M6 runs east and west, and the row
gap between the SRAM rows is 6.7 um, so the wires need nearly every east-west
track there; the global route with a realistic adjustment now says so. The
slice's setup after global route was -155.5 ps and its hold -103.5 ps. Its
detailed route was started and stopped in its first iteration to give the top
and the scheduler the machine, so the slice of this pass has no routed database
and no sign-off run.

Scheduler, third pass (``build/s3``)
------------------------------------

The warp select's one-hot register now has four kept copies of 16 to 17 loads
each (62 before, behind 7 to 12 buffers). At placement the worst setup went
from -32.2 ps to -0.8 ps and the failing endpoints from 641 to 2. With the new
tree the scheduler's registers sit at 384 to 439 ps. Its tree stage repaired
setup from -60.4 ps to -57.2 ps (274 endpoints, most of them inputs whose
budgets count from the registers' mean arrival) and hold with 3,432 buffers
(6.9% of its area); before the split of mixed nets the same stage had started
from -141.5 ps. The global route ended at -33.8 ps setup and +5.5 ps hold, with
no overflow.

Top, second routed run of this pass (``build/top4``)
----------------------------------------------------

The same placement as ``build/top3``, with the trunk fed along the west strip
and the second-pass partitions' fixed views (their clock tree paths now about
440 ps on average, against about 260 ps without wires). Routed in five
iterations (77,789, 3,184, 1,933, 666, 463 violations) and signed off without
bench, coverage, mutants, drc and lvs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/top3``
     - ``build/top4``
   * - Tree-stage common target (estimate)
     - 530.7 ps
     - 730.3 ps
   * - Partition clock pins, flat, SS (late)
     - 385 to 446 ps north, 628 to 685 ps south
     - 299 to 375 ps for the slices, 468 ps for the scheduler
   * - Partitions' registers, flat, SS (mean)
     - 777 to 1,083 ps
     - 741 to 838 ps
   * - Top's registers, flat, SS
     - 408.9 to 969.5 ps
     - 130.5 to 1,004.8 ps
   * - Insertion / skew, flat, SS
     - 1,245.6 / 836.7 ps
     - 1,004.8 / 874.3 ps
   * - Sign-off setup, SS
     - -56.8 ps (2 endpoints)
     - -366.4 ps (66 endpoints, west inputs into the input stage)
   * - Sign-off hold, FF
     - -209.8 ps (990)
     - -240.2 ps (1,101)
   * - Port register skew, SS
     - 320.9 ps
     - 711.0 ps
   * - Router violations
     - 335
     - 463
   * - IR drop, VDD
     - 2.115%
     - 2.116%

The strip trunk matched the slices: their clock pins now arrive within 76 ps of
each other in the routed top, and their registers' means within 32 ps. What
broke the top's own registers was a clone of the register root beside the
scheduler, made while that group's tree was built (by the tree builder or the
clock net repair right after it), and the delay
buffers that matched the group went ahead of the original root only, so the
clone fed 13 input stage registers at 121 ps against a mean of 832 ps. That one
clone accounts for the setup, port skew and skew figures above. A first fix,
which kept the repairs off the clock, did not remove it (a tree stage with it,
``build/top5``, still had the clone), which showed that the clone is made before the
repairs. The trunk's delay buffers now go ahead of each branch's feed
buffer in the west strip, upstream of any clone. A tree stage of the top with
that change (``build/top6``, not routed) moved the earliest of the top's clk
registers from 127.3 to 267.3 ps in the stage's estimate, with p1 to p99 at 678
to 761 ps (686 to 768 ps before); the few registers still early were not traced.
It still inserted 8,176 hold buffers. The
insertion is still over the limit by the trunk (300 to 470 ps to the partition
pins) plus the second-pass slice's tree (about 440 ps).

.. figure:: sopris_rf_route_03b.png

   The second routed top of this pass.

Scheduler, routed (``build/s3``)
--------------------------------

Routed to zero router violations, and its ECO took setup from -40.8 ps to
-35.5 ps. ``signoff run signoff/rf_sched.toml -D level_dir=build/s3/rf_sched``
gave SIGNOFF FAIL with 24 checks passed, among them drc, lvs, routing, clocks
(port skew and clock slew now pass), equiv, gatesim, bench, coverage, mutants
and ir:

::

   OPEN  slack        29 of 30 items passed
         fail setup/func/SS: -0.034976 ns, instr_valid to u_capture.capture_instr[42]; 60 of 8853 endpoints miss
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 3 pins over; worst u_capture.skid_instr[1]/SI 0.3809 ns (at most 0.32)
   FAIL  record       19 of 21 items passed
         fail power_mw: 10.18, recorded as 9.8901
         fail timed_endpoints: 18108, recorded as 17724

The worst path is now an input whose budget counts from the registers' mean
arrival, captured by registers clocked up to 27 ps below it. The ``record``
check compares with the figures that ``runs/signoff.csv`` holds from the second
pass; the run was not made with ``--record``, for lack of time, so the file
still holds the second pass's figures.
