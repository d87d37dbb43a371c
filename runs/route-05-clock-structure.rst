Fifth pass: clock structure, SRAM lead and slew margin
======================================================

The fourth pass left the flat insertion over 595 ps in the trial top's tree
stage (common target 601.8 ps on early views) and the slice's global route
overflowing once its bank channel got clock feeds of its own. This pass worked
on the clock structure of every level and on the slew misses of the routed
slice, and measured each change at the tree stage or global route.

Slice channel
-------------

The region feeds of the fourth pass brought the western banks' lanes from 64 to
123 ps past the slice's target to 33 to 61 ps, but the global route then
overflowed by 4,439 in the bank channel (``build/p7``). Counted on the placed
and routed databases, the channel held 135 clock buffers against 17 without
the feeds, and 1,900 hold buffers against 924, 985 of them on the SRAMs' write
data (80 without the feeds).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers on SRAM write data in the channel
     - Clock buffers in the channel
     - Overflow
   * - ``build/p6``
     - fourth pass, no feeds
     - 80
     - 17
     - 13
   * - ``build/p7``
     - region feeds
     - 985
     - 135
     - 4,439
   * - ``build/p8``
     - region feeds, each SRAM aimed at its own write registers
     - 463
     - 135
     - 4,091
   * - ``build/p10``
     - no feeds, SRAMs aimed one by one
     - not counted
     - 127
     - 672

Aiming each SRAM 30 ps ahead of the registers that drive its inputs, rather
than ahead of the common mean, halved the write data's hold buffers in the
channel, since the western banks' SRAMs had come 25 ps later than the rest
on the shared SRAM net. It did not free the channel, so the feeds were taken
out. Without them the tree builder's buffers of the lane gates still stand in
the channel (127 of them, against 17 in ``build/p6``), since the repair buffers
between a region's cells join the region, and 1,234 hold buffers (924). The
lanes then came only 21 to 43 ps past the target of 358.3 ps (64 to 123 ps in
``build/p6``), but the global route overflowed by 672, over the western SRAM
column and bank 2's half of the channel (x = 20 to 60 um, y = 25 to 50 um),
and after repair its estimate missed hold by 151.3 ps at FF on bank 2's write
data. Its detailed route had 50,815 violations after the first iteration and
about 35,700 near the end of the second, against 29,237 and 6,895 for
``build/p6``, so it was stopped after 1 h 41 min. The slice of this pass is
therefore still ``build/p6``, with the hold ECO below. Which of the channel's
clock buffers and hold buffers fills it was not separated; the ways out are a
wider channel, which moves the command edge and the scheduler's pins again,
or keeping the tree builder's buffers out of the regions, which brings back
the lanes' lateness.

Scheduler gates
---------------

The scheduler's 19 gates were leaves of a register tree built for 3,750
ungated registers, so their registers came a gate branch after the rest, and
the balance delayed every register to them. Fed from a buffer beside the clock
pin once the trees exist, the gates take the delay buffers instead:

.. list-table::
   :header-rows: 1

   * - Run
     - Ungated sinks (ps)
     - Target (ps)
     - Delay buffers
     - Hold buffers, tree stage
   * - ``build/s5``, gates on the register tree
     - 311.5
     - 420.3
     - 271
     -
   * - ``build/s6``, gates fed early
     - 296.5
     - 366.9
     - 43
     - 718

``build/s6`` was routed with no violation after its fourth iteration, with its
command pins at the slice's command edge of 122 um, and the repair at global
route with the slew margin below. Its sign-off (``build/signoff/rf_sched_s6``):

.. list-table::
   :header-rows: 1

   * - Check
     - Fourth pass (``build/s4``)
     - ``build/s6``
   * - setup at SS
     - -24.2 ps, 43 endpoints
     - -1.3 ps, 4 of 8,856 (``instr_data[55]`` to a warp buffer head)
   * - hold at FF
     - met (+4.2 ps)
     - -6.5 ps, 4 endpoints (scan inputs of the writeback FIFO)
   * - electrical
     - 4 slew pins, worst 364.9 ps
     - passes
   * - clocks
     - passes
     - passes
   * - routing, drc, lvs, ir
     - pass
     - pass

The verdict was SIGNOFF FAIL with 23 checks passing, ``electrical`` failing only
on its stale pending row, and ``slack`` open. After the hold ECO below it is
SIGNOFF OPEN, with setup -3.6 ps at two endpoints left.

The same feed in the slice (216 gates, 111 ungated registers) made the gates
66 ps later (target 423.1 ps against 357.5 ps, ``build/p9``), since there the
gates are most of the register tree's leaves. The flow now feeds the gates
early only where the other clock pins outnumber them four to one.

Top trunk
---------

Every trial below ran the top's tree stage on the fourth pass's routed
partitions (``build/p6`` slice, ``build/s4`` scheduler), so only the trunk
changed. Late arrivals at SS with the 5% derate and estimated parasitics:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Partition insertion used
     - Common target (ps)
     - Trunk delay buffers
     - Stage time
   * - ``build/t7``
     - fourth pass (early views)
     - view mean
     - 601.8
     - about 1,000
     - 73 min
   * - ``build/t8``
     - balance in rounds
     - view mean
     - 644.3
     - 1,029
     - 3 min
   * - ``build/t9``, trial
     - copies of a split gate share a strip feed
     - view mean
     - 565.4
     - 739
     - 2 min
   * - ``build/t9``
     - the same
     - measured mean
     - 546.7
     - 690
     - 2 min

The trunk balance had estimated parasitics once a delay buffer; in rounds it
takes one estimate a round. Read on ``build/t8``, the strip's repeaters each
drove 21 feed buffers and took 107 ps to bring the clock to the north end of the
strip, the 147 um from a slice's feed to its leaf buffer took 63 ps, and the
leaf buffer and pin 45 ps. The 64 copies of the top's eight split gates now
share eight feeds. The partitions' register means, measured on their final
databases (``flow/partition_insertion.tcl``), are 310.8 ps for the slice (201.7
to 493.5 ps) and 420.5 ps for the scheduler (391.3 to 452.6 ps), where the
views' earliest and latest paths gave 329.5 and 392.7 ps.

With these partitions the slices' pins are reached at about 230 ps, so their
registers come at 541 ps on average, and the scheduler sets the target.

Routed top (``build/t9``)
-------------------------

``build/t9`` is the first top on the fourth pass's routed partitions, built
with the flow of commit ca0836d (trunk in rounds, shared strip feeds, measured
partition insertion). Its detailed route was limited to 12 iterations
(``ROUTE_END_ITER=12``) to bound its run time to about two and a half hours.

.. figure:: sopris_rf_route_05.png

   The routed top of this pass: slices 0 and 1 north of the scheduler's band,
   slices 2 and 3 south of it, the channels between them and the west strip.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/t9``
     - Third pass (second routed top)
   * - Global route overflow
     - 43,715 (M3 41,366)
     - 41,008 (M3 39,330)
   * - Router violations
     - 314 after 12 iterations (88,005, 7,076, 2,918, 891, ... 317, 314)
     - 463 after five
   * - Setup at SS, sign-off
     - -274.1 ps, 21 of 7,062 endpoints
     - -366.4 ps
   * - Hold at FF, sign-off
     - -310.9 ps, 112 of 7,058 endpoints
     - -209.8 ps, 990 endpoints (first routed top)
   * - Slew pins at SS
     - 89, worst 0.934 ns
     - 243, worst 1.084 ns
   * - Port register skew, sign-off ``clocks``
     - 61.7 ps at 6 of 1,066 port registers
     - 711.0 ps (320.9 ps, first routed top)
   * - Clock slew at TT
     - 866.8 ps at 108 of 2,686 pins (the stations)
     - 579.7 ps at 8 pins
   * - Static IR drop, VDD
     - 2.187%
     - 2.115% (first routed top)
   * - Sign-off ``lvs``
     - ran to its end: 3 shorts (VDD to VSS with two signal nets, and two
       signal pairs) at the route's violations
     - stopped on memory (first pass)
   * - Sign-off ``drc``
     - 94 markers on 301 of 1,504 windows (M7.S.1 70, M7.AUX.3 17,
       V6.S.1-2-3 5, M6.S.1 2), 1 h 35 min at -j 10
     - 51,829 V6.S.1-2-3 at the rail stacks and about 400 others
   * - Scan shift simulation
     - passes, 23 chains, 37,697 scan flops, longest 1,912
     -
   * - Flat insertion at SS, clock report
     - 466.8 to 898.2 ps, mean 579.2 ps
     - 130.5 to 1,004.8 ps
   * - Flat skew
     - 431.4 ps
     - 874.3 ps
   * - Hold buffers, cell mix
     - 6.05% of cell area (top 18.55%)
     - 15.28%
   * - SLVT share
     - 1.76%
     - 3.70%

Its sign-off (``build/signoff/sopris_rf_t9``, recorded in ``runs/signoff.csv``)
says SIGNOFF OPEN: 20 checks pass, and routing, ir, drc, lvs, slack, clocks,
electrical and levels are open.

The flat clock report groups the 37,652 sinks as follows (late arrivals at SS,
ps, ``build/sta_t9/clock_report/slow-func``):

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Min
     - Mean
     - 95th percentile
     - Max
   * - top
     - 2,609
     - 507.6
     - 560.8
     - 600.4
     - 898.2
   * - scheduler
     - 4,419
     - 531.1
     - 560.4
     - 577.4
     - 592.5
   * - each slice (0 to 3)
     - 7,648
     - 546.7 to 567.2
     - 573.9 to 594.4
     - 690.1 to 710.6
     - 756.4 to 776.9
   * - each slice's SRAMs
     - 8
     - 466.8 to 487.4
     - 529.1 to 549.8
     -
     - 548.7 to 569.3

The trunk matched the partitions' means to within 34 ps routed. Three causes
remain, each a separate fix:

- The latest sinks are 30 station registers at 898 ps. The top's registers
  were grouped by their nearest partition, so the stations on both sides of
  slice 1 shared a tree whose leaf buffer stood on the far side of the slice:
  a clock wire of about 110 um across it, 500 ps and a slew of 0.87 ns. These
  also give sign-off's worst hold (-310.9 ps at FF, from station 0 into
  station 1), its pulse width misses and most of its setup misses. The
  registers are now grouped by channel and strip (commit ac54dfc); the tree
  stage on the same placement (``build/t10``) gives a target of 562.8 ps and
  6,236 hold buffers (6,763 in ``build/t9``), and it has not been routed.
- Each slice's late tail, 5% of its sinks 120 ps or more past its mean, is the
  bank channel's lanes, which the tree builder's buffers reach from outside the
  channel (the open item of the slice section above).
- The common target itself, set by the partitions' means on a trunk of about
  230 ps to the slices' pins, leaves no room below 595 ps for those tails.

The global route overflow is vertical M3 at x = 100 to 180 um along the whole
die: the tracks that the stations' nets and the command bundle to the far
slices take around the slices' command edges. That was not worked on in this
pass.

Slew
----

The fourth pass's slice left 1,047 pins over the 320 ps slew limit at SS and 794
at FF. Most were loads of eight placement buffers driving 52 to 218 loads
each, whose routed wires came up to 35% slower than the global route's
estimate. The repair at global route now aims 25% under the limit.

Hold ECO
--------

The ECO stage swapped flavors only, since an earlier ECO that resized and
buffered left 848,682 router violations. It now repairs the hold that the swaps
leave with delay buffers on the routed database (``flow/eco_hold.tcl``): each
new buffer takes the nearest free sites of a row with one site free on each
side, the nets that it cuts and those of its neighbours lose their wires, and
the router runs again from the kept routes. The detailed placer was not used,
since with the other cells locked it could not place the slice's region
members (DPL-0017). The rows are refilled in a session of their own, since in
the repair's session the placer's grid predates the new buffers, and the refill
covered them (DPL-0033).

- Scheduler (``build/s6``): 256 buffers for a worst hold of -6.5 ps with the
  5 ps margin, 6,825 nets routed again, no router violation after seven
  iterations (11,170, 907, 469, 12, 1, 1, 0), about 35 minutes with other runs beside
  it. The final stage's extraction then read setup -0.9 ps and hold +0.9 ps
  (before: -0.0 ps and -6.5 ps). Its sign-off (``build/signoff/rf_sched_s6b``,
  recorded in ``runs/signoff.csv``) says SIGNOFF OPEN with 24 checks passing:
  hold is met at every corner and mode, and setup misses by 3.6 ps at two
  endpoints, from ``instr_data[0]`` to a warp buffer entry. The extra wire and
  buffers on the input paths cost that setup.
- Slice (``build/p6``, 38 buffers for -28.7 ps): the router stopped twice on
  the scan enable pin of one FIFO flop (DRT-1231, no access point), also with a
  free site beside each buffer and the neighbours' nets cut. The cause was not
  found. The stage now keeps the swapped database when the hold ECO fails, and
  warns.

What was not done
-----------------

- No top was built on this pass's partitions: ``build/s6`` and the hold ECO
  came too late for a top route in this pass, and the slice of this pass
  (``build/p10``) did not route. The top's channel grouping of its registers
  was checked at the tree stage only.
- ``make signoff`` was not run from a clean checkout, so there is no release
  run.
- Flat timing of ``build/t9`` with the partitions' sign-off output
  (``make flat-timing``) fails: setup -306.9 ps at SS (200 endpoints listed,
  all inside the slices, from station 0's command registers into the bank
  lanes and their gate enables) and hold -282.6 ps at SS and -310.9 ps at FF,
  in both modes. The stations' late clock is the cause of the worst paths, as
  above. The comparison of the top timed on the partitions' Liberty views with
  flat timing (``make model-compare``) was not run.
- The review of this pass's clock plan (K1 to K11 in the design review) is
  open: each case names the report that will show it.
