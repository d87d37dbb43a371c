Design review
=============

The plan and each later change of it were reviewed from the requirements and
the plan alone. Each finding below is a concrete case that broke the plan, the
fix that the implementation carries, and the bench run or flow run that covers
it. Bench runs are named by their plusargs and phase, as the testbench prints
them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Result credits were held from issue to merge, so 8 FIFO entries allowed
       only 8 result-writing instructions per L+7 cycles (73% at a lane latency
       of 4).
     - serious
     - Credits count from the tag stage to the merge, ``WB_DEPTH`` is 12, and the
       interface states full rate for round trips up to 6 cycles.
     - ``test=workload`` phase "credit" (results that hit, one per cycle at
       R = 6, STALLS unchanged); ``test=stress`` (R = 40, throttle and no loss)
   * - R2
     - With a dispatch stage, a hit directly behind a bank read left 7 cycles
       after capture.
     - serious
     - Bank operations leave from the tag register. A bank read takes 6 cycles
       and a hit behind it at most 6.
     - ``test=latency`` and ``test=workload`` phase "latency"
       (``hit_latency_cycles`` 6)
   * - R3
     - A half-mask result allocated a partial line, and the next read took the
       operand from the bank's old row.
     - serious
     - Operand select lane by lane: the line where the lane is valid, the read
       bus elsewhere.
     - ``test=partial`` phase "partial directed", each slice partial in turn
   * - R4
     - A result merged into a dirty line in the same cycle that a three-miss
       instruction took that line as a victim, so the eviction lost the result.
     - serious
     - A line touched by this cycle's writeback is no victim for this cycle's
       instruction.
     - ``test=hazards`` phase "hazard same-cycle merge" (offsets -8 to +8)
   * - R5
     - All-hit traffic with results cannot be sustained with three lines per
       warp.
     - minor
     - ``peak_ipc_pct`` is measured on all-hit instructions without a
       destination. The sustained rate with results is reported separately.
     - ``test=peak``; ``test=workload`` (``sustained_ipc_pct``)
   * - R6
     - A fill read a row between a partial eviction's completion read and its
       write, and so took old lanes.
     - serious
     - A read of a row with an unwritten staging entry waits until the entry is
       written.
     - ``test=hazards`` phase "hazard partial eviction"; the message model
   * - R7
     - The slices pushed on ``wb_valid`` alone, so a stray result wrapped the
       FIFO onto its head entry.
     - serious
     - The scheduler accepts a result before the push. A rejected result takes no
       entry and sets a sticky ``STATUS`` bit.
     - ``test=errors`` phases "strays all kinds", "strays inactive warp",
       "strays not outstanding", "strays quiet period"
   * - R8
     - The credit fault of R1, found from the port timing.
     - serious
     - As R1.
     - As R1
   * - R9
     - ``cfg_addr`` could settle after the synchronized request was seen.
     - serious
     - Every ``cfg_`` input is registered on ``cfg_clk`` first, and only the
       registered request is synchronized.
     - ``test=control`` phases "control fields settle" and "control phase step";
       crossings check at sign-off
   * - R10
     - Three active warps that always had a result outstanding kept a fourth
       warp waiting for ever.
     - minor
     - ``WAIT_BOUND``: the longest-active warp drains and is released.
     - ``test=slots`` phases "slots wait bound 0/40/150"
   * - R11
     - Over the east SRAM column, 2,312 east-west wires met about 1,870 tracks.
     - serious
     - Three read buses beside the banks, one eviction bus, writeback data from
       the command edge, a logic band between the SRAM rows.
     - Global route of the empty slice floorplan with the buses as pins
       (``make busroute-rf_slice``, run record in ``runs/``)
   * - R12
     - 52% utilization and the 1.5 outline ratio could not both hold.
     - serious
     - Utilization is the placed standard-cell area over the core less SRAMs and
       halos. The ratio holds and the measured utilization is recorded.
     - CI floorplan check (``flow/check_place.tcl``)
   * - R13
     - 16 FIFO entries cost 2,112 flops per slice.
     - serious
     - ``WB_DEPTH`` 12 and one staging entry per bank.
     - Cell counts per level in the first synthesis record
   * - R14
     - One source point per bump read about 2.5% drop at the top.
     - serious
     - Source points on the M9 straps under each 16 um pad.
     - Top IR run before the outline is frozen (not run yet)
   * - R15
     - With a registered ``instr_ready``, an instruction for a full warp was
       captured and the next one was accepted with nowhere to go.
     - serious
     - A skid entry, with ready meaning that the skid entry is free.
     - ``test=buffers`` phase "buffers full"

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Warp 0 reads r0, r4 and r8, all in bank 0, so the fills can never start in
       one cycle. Starting them one by one without pins let a half-mask result
       take a line whose fill was still pending.
     - serious
     - Misses start step by step with done bits, at most one read per bank and
       one eviction per cycle. Lines stay pinned from allocation to delivery, and
       a fill-pending line is never a victim.
     - ``test=hazards`` phase "hazard one bank" (8 variants with partial dirty
       victims and results in between)
   * - S2
     - Port delays referenced to the clock port leave only about 111 ps for the
       output path after 500 ps of insertion, and inputs with a minimum delay of
       0 need hold delay close to the full insertion.
     - serious
     - Port budgets count from the mean clock arrival at the block's registers,
       as sign-off times them, so insertion does not consume them. The remaining
       hold margin at the inputs is the skew window, repaired at the clock tree.
     - Not built yet: needs the clock tree. Listed in ``signoff/pending``.
   * - S3
     - A result from before a core reset was accepted as the result of a new
       instruction with the same destination.
     - serious
     - The interface bounds the round trip at 48 cycles, and the block drops
       every result and accepts no instruction for 64 cycles after reset.
     - ``test=resets`` phases "core reset old result" and "core reset in traffic"
   * - S4
     - Reads that kept one bank busy every cycle starved its staged write, so a
       result waiting for that staging entry, and every result behind it, waited
       for ever.
     - serious
     - A staging entry gets its bank ahead of fills when the writeback head waits
       for it or after it has waited 8 cycles.
     - ``test=hazards`` phase "hazard bank hammer"

Third review: clock structure and scan ports
--------------------------------------------

The clock structure, the scan port placement and a change of the top's routing
layers were reviewed from the requirements and the changed plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Trunk 150 ps and partition 420 ps add up to 570 ps, 598.5 ps with the 5%
       derate, over the 595 ps limit. A gate allowed 40 ps past its target puts
       the latest flop at 619 ps, and the spread inside a partition (-15 to
       +40 ps) is wider than the 40 ps allotted.
     - serious
     - The budget is stated in derated late arrivals, as the flow and the flat
       clock report measure them, with the latest flop and the full spread in
       it. Skew is the spread of the late arrivals, 65 ps planned. The trunk and
       the gates' branches are where insertion is gained: clock gates move to
       the centre of their registers before the tree is built.
     - Flat clock report of the third pass (``runs/route-03-third-pass.rst``)
   * - C2
     - Port delays counted from the clock port edge leave no room for the
       outputs after 570 ps of insertion, and the west inputs would need about
       300 ps of hold delay each (review case S2).
     - serious
     - Port budgets count from the registers' mean arrival, as sign-off times
       them. The neighbors must clock their registers at the block's insertion
       delay, which the integration notes give for each corner.
     - Sign-off ``slack`` and ``clocks`` (port skew) on the top; the
       insertion-delay report
   * - C3
     - Minimum input delays of 0 at a partition let a station clocked up to
       50 ps before the partition's mean arrival break hold at the partition's
       inputs, which the partition's own run cannot see.
     - minor
     - The trunk matches the top's register groups to the partitions within
       10 ps, and flat timing at the fast corner times these paths.
     - Flat timing of the third pass, fast corner
   * - C4
     - A scan chain that joins gated branches up to 55 ps apart can miss hold
       at the fast corner.
     - minor
     - Chains keep each gate's registers together, so a chain joins about one
       branch in 60 flops, and the shift paths get hold repair with
       ``scan_en`` free.
     - Sign-off hold in shift mode at the fast corner
   * - C5
     - The control port's fields could settle after the core samples them if
       the crossing bound allowed a slow field path.
     - serious
     - Holds: the SDC bounds the request, the acknowledge, the held fields and
       the read data to 1,000 ps each, and the fields are loaded two cycles of
       the receiving clock after their request. The plan now says so.
     - Sign-off ``crossings`` and ``exceptions``
   * - C6
     - Signals on M8 break the requirement that M8 and M9 carry power only.
     - serious
     - The change was withdrawn before any run: the top routes on M1 to M7.
     - Routing layers in the flow and the plan check
   * - C7
     - The plan gave the trunk spread as 30 ps in one place and 10 ps in another,
       and understated the distance from the centre buffer to the far slices.
     - minor
     - Both corrected, with the distances of the floorplan.
     - The plan

Fourth review: slice floorplan
------------------------------

A slice floorplan with the logic between two facing bank pairs, the south pin
row moved west with it and the scheduler's command pins, was reviewed from the
requirements and the changed plan alone, before any run past placement.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The operand buses (768 nets) cross the whole eastern pair, its inner
       column too, which also carries that pair's read data (512) and the
       eviction bus (264): about 1,544 nets against about 1,400 tracks, worse
       than the 1,330 that failed in the third pass.
     - serious
     - Banks 1 and 3 each take one column of two stacked SRAMs whose pins face
       the logic, one on each side of it. Each column is then crossed by about
       790 nets at most.
     - ``scripts/column_crossings.tcl`` and the global route of the fourth pass
       (``runs/route-04-slice-columns.rst``)
   * - F2
     - Moving the slices' clock pins west shortens each slice branch of the
       trunk by about 84 um, which saves 15 to 30 ps, so the trunk stays over
       its 150 ps and the flat insertion over 595 ps with the slice tree at
       440 ps.
     - serious
     - Holds. The plan now says that the move saves only that wire and that the
       slice tree must give the rest.
     - Tree stage of the slice and the top's flat clock report
   * - F3
     - The plan's slice port budget still gives the scan ports' top wire as
       110 um, which the moved pin row contradicts.
     - minor
     - The scan pins close the south pin row at its east end, about 80 um from
       the top's scan ports, and the table says so.
     - The plan

Fifth review: clock structure of the fifth pass
-----------------------------------------------

The clock section of the plan, with each SRAM aimed at its own write registers,
the scheduler's gates fed early, the top's gate copies on shared strip feeds and
the trunk balanced on the partitions' measured register means, was reviewed from
the requirements and that section alone. The first routed top with the
trunk of this plan (``build/t9``, on the fourth pass's partitions) shows most of
these cases in its flat clock report, as the table says. The sixth pass's
scheduler signs off, which closes K6; the rest are open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The budget does not close: 150 ps of trunk, a 415 ps target and a gate
       40 ps past it make 605 ps, and the tree stage's 546.7 ps target of the
       trial top plus 40 ps is 586.7 ps before the routing margin.
     - serious
     - Open. The trunk's slice branches are about 230 ps against 150 ps. In
       ``build/t9`` the partitions' means came at 560.4 to 594.4 ps, and the
       slices' lanes at up to 777 ps.
     - Flat clock report of ``build/t9`` (``make clock-report``): 466.8 to
       898.2 ps at SS
   * - K2
     - Matching the partitions' means leaves the skew to their tails: the slice's
       mean lies 18.7 ps below the middle of its range and the scheduler's 27.8 ps
       above, so the sinks can span 103 ps with the means matched to 10 ps.
     - serious
     - Open. The means stay the reference for the port budgets; the skew is
       judged on the flat report's earliest and latest sinks. Seen in
       ``build/t9``: means within 34 ps, sinks over 431.4 ps.
     - Flat clock report of ``build/t9``
   * - K3
     - The 65 ps skew account leaves out the SRAMs 30 ps ahead and the input
       stage 35 ps ahead, which give 95 ps before any routing error.
     - serious
     - Open, as K2. In ``build/t9`` the SRAMs came 45 to 80 ps before their
       slice's mean.
     - Flat clock report of ``build/t9``
   * - K4
     - The SRAM lead is set on late arrivals, while hold takes the launch early
       with the derate, so 30 ps late-to-late leaves about 8 ps.
     - serious
     - Open. The hold at the SRAM inputs is repaired at FF in the flow, and
       the buffers there are counted (463 on the western banks' write data in
       the tree stage, ``build/p8``).
     - Sign-off ``slack`` at FF and the cell mix of the routed slice
   * - K5
     - Branches matched at SS with wire in one and delay cells in the other
       part at FF, by an estimated 14 to 29 ps between the scheduler and the
       slices.
     - serious
     - Open. Seen in the trial top: an input stage register that the trunk
       puts 35 ps before its reference at SS came 30 ps after it at FF.
     - Flat timing at FF in both modes
   * - K6
     - With the scheduler's gates fed early, its ungated flops stay 55 ps before
       the new target unless they take delay buffers too.
     - minor
     - The balance gives the ungated subtrees delay buffers as well; the
       tree stage reports each branch more than 15 ps from its aim. Closed
       for the scheduler: its sign-off ``clocks`` passes on ``build/s8``.
     - Tree stage log of the scheduler (FLW-0023); sign-off
       ``build/signoff/rf_sched_s8b``
   * - K7
     - The input stage's window of -15 to +40 ps around its early aim lets some
       of its registers come after the mean, and others more than 55.6 ps before
       it.
     - minor
     - Open. The input stage is counted in the port register skew of sign-off's
       ``clocks`` check.
     - Sign-off ``clocks`` of the top
   * - K8
     - A scan chain that passes from an early gate group to a later one can miss
       shift hold at FF.
     - serious
     - Shift mode is timed at FF by sign-off, and the flow repairs the scan
       inputs' hold to sign-off's own margin. Met in the scheduler
       (``build/s8``). Open at the top: ``build/t11``, without its ECO,
       missed shift hold by 64.2 ps at FF at the scan inputs of the writeback
       input stage; ``build/t13b``, without its ECO, misses by 41.9 ps at FF on
       a functional path that shift mode also times (the writeback input stage
       into station 1), and flat timing's worst scan input misses by 22.0 ps
       (the reset distribution's, ``runs/route-07-gate-bands.rst``). The top
       now repairs hold in both modes at global route; ``build/t19``, without
       its ECO, misses by 10.0 ps at FF in both modes on the writeback input
       stage into station 2 (``runs/route-08-legal-split.rst``).
     - Sign-off ``slack`` in shift mode at FF
   * - K9
     - Clock nets built outside the tree builder (SRAM feeds, the gate feed,
       strip feeds, delay chains) get no slew repair.
     - serious
     - Open. Sign-off's ``clocks`` check reads the slew at every clock pin at TT.
     - Sign-off ``clocks`` at every level
   * - K10
     - Copies of one top gate that lie far apart share a strip feed, and drift
       apart at FF.
     - minor
     - Open. The copies of one gate sit in one channel beside their slice. A
       related case was seen in ``build/t9``: registers on both sides of a
       slice shared one tree and came 500 ps late; they are now grouped by
       channel. On ``build/t11`` each station's registers span 34 to 62 ps at
       FF (358.9 to 392.9 ps for station 0, 344.4 to 406.3 ps for station 3),
       and 27.6 to 61.3 ps at SS. Copies are now split on legalized places,
       which took the copies with registers in more than one band from 24 to
       12 and the top's port register skew to 44.1 ps (``build/t19``).
     - Flat clock report of ``build/t11`` at SS and FF
   * - K11
     - ``cfg_clk`` has no insertion or slew target, and the plan called
       1,000 ps one core cycle, which is 1,111 ps.
     - minor
     - The wording is corrected. The control port's flops sit on a chain of
       their own, with their own clock in shift mode.
     - The plan; sign-off ``crossings``

Sixth review: control port pins and the eighth pass's flow changes
------------------------------------------------------------------

The control port's pin row on two layers, the top's gate split on legalized
places, the slice's tree builder cells kept out of the bank regions and the
top's hold repair at global route were reviewed from the requirements and the
changed floorplan and clock sections alone. No fault was shown in the gate
split or the hold repair.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The clock budget is over before any margin: 150 ps of trunk and 455 ps
       to the latest flop make 605 ps against 595 ps, 635 ps with the routing
       margin.
     - serious
     - Open, as K1. The measured flat insertion is the figure that counts.
     - Flat clock report of the routed top
   * - E2
     - With the tree builder's cells outside the bank regions, the bank
       channel's lanes come 69 to 127 ps past the slice's target
       (``build/p12``): port register skew over 55.6 ps, flat insertion over
       595 ps and flat skew over 100 ps, and hold on the paths into the lanes
       grows by that lateness.
     - serious
     - Open. The regions cannot take the cells (``build/p10``, ``build/p11``).
       The way left is the one the SRAM clock pins take: the lane gates off
       the register tree, on a buffer in the row gap beside each bank's
       region, driven from the clock pin with a delay chain of its own.
     - Sign-off ``clocks`` of the slice; flat clock report
   * - E3
     - The skew account leaves out the earliest sinks: an SRAM aimed 30 ps
       ahead of a driver at -15 ps, and the input stage at -35 ps with the
       -15 ps window, span 90 ps with the +40 ps gates, 100 ps with the trunk.
     - minor
     - Open, as K3.
     - Flat clock report
   * - E4
     - The control port's pin positions as first written (x = 1.0 and 2.24 um
       plus multiples of the pitch) lie off the M5 and M7 tracks.
     - minor
     - The pin row snaps each pin to its nearest track, so the pins stand at
       1.020 + 0.192k and 2.256 + 0.128k um; the plan now gives those figures.
       The last M7 pin's edge lies 0.30 um from the VSS strap and the first
       0.17 um from the VDD strap, against 0.072 um of wide-metal spacing.
     - ``make floorplan-sopris_rf``; the plan
   * - E5
     - The plan said the slices' clock pins moved 51 um west, from x = 199 to
       152 um, which is 47 um.
     - minor
     - Corrected.
     - The plan

Seventh review: partition edge bands and the top's register groups
-------------------------------------------------------------------

The M7 bands inside the partitions' west and east edges and the rule that puts
the top's registers near the west edge on the west strip's tree were reviewed
from the requirements and the changed floorplan and clock sections alone. No
fault was shown in the timing between the register groups, since each group's
root is brought to the same total.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The band as first planned, 0.6 um, was narrower than the zone of the
       shorts: ``build/t19`` had 10 of its 40 vias between 0.66 and 0.85 um
       inside the edges, which a 0.6 um band still allows.
     - serious
     - The band is 1.2 um, two global-route cells (``build/t21``). A trial
       with 0.6 um (``build/t20``) was stopped after three iterations of its
       detailed route, for machine time. With 1.2 um the route left 24
       violations against 93, now up to 2.7 um inside the edges where the
       global route overflows M6; that part stays open.
     - Router violations of ``build/t21``
   * - G2
     - The plan said that the global route blocks M7. A capacity adjustment of
       the global router is not seen by the detailed router.
     - minor
     - It is a routing obstruction in the database, which both routers read;
       the plan now says so and gives the cell size (0.57 um).
     - ``flow/global_route.tcl``; the plan
   * - G3
     - The north and south edges get no band.
     - note
     - The plan gives the reason: the partitions' M6 straps end only at the
       west and east edges, and a band on the north or south edge would cut
       every M7 track over the partition.
     - The plan
   * - G4
     - The new bullet on the register groups and the next bullet (one register
       root beside each partition) disagreed.
     - minor
     - The bullets are merged into one.
     - The plan
   * - G5
     - The 20 um threshold is not derived. The legalizer moves top registers up
       to 50 um, so a register 25 um east of the edge would still hang on a
       channel root about 100 um away.
     - minor
     - Open as a rule. On ``build/t21`` and ``build/t21e`` every top clock
       pin is within the limit (worst 52.5 ps at TT), so no such register
       exists there.
     - Sign-off ``clocks`` of ``build/t21e``
   * - G6
     - The 98.6 ps was read at TT; a strip root half the scheduler's height
       from a channel's west end can give a longer leaf at SS.
     - minor
     - Open. Sign-off limits the clock slew at TT, where ``build/t21e``
       passes; the slow corner's slew is not checked by a script of ours.
     - Sign-off ``clocks`` of ``build/t21e``
   * - G7
     - The band of a register at a channel's west end was not defined.
     - note
     - The plan now defines a band as reaching from one partition's north
       edge to the next one's.
     - The plan
   * - G8
     - The register that drives the scheduler's reset could be kept in the
       strip by a placement region instead.
     - note
     - Not done; the 20 um rule moves it to the strip's tree where it is
       placed, and in ``build/t21`` its leaf buffer stands 1.5 um away.
     - Sign-off ``clocks`` of ``build/t21e``
   * - G9
     - A moved register's shift path to its neighbors in the chain now joins
       two trees.
     - note
     - The chains were already ordered before the tree was built, so shift
       paths between the strip's and the channel's trees existed before.
       Shift hold at FF is timed by sign-off, and ``build/t21e`` meets it.
     - Sign-off ``slack`` of ``build/t21e`` in shift mode

Protocol models
---------------

The pipeline model of the operand cache (see the protocol models document)
found two further cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - An instruction that pinned its lines and then waited for a result credit
       blocked the writeback head, whose merge was the only way to return a
       credit.
     - serious
     - An instruction with a destination starts no lookup until a credit is free,
       and takes the credit when it starts.
     - The pipeline model; ``test=buffers`` phase "credit wait pinned lines",
       which replays the trace with all twelve credits taken and an
       instruction that would pin three lines, and fails when the lookup does
       not wait for a credit.
   * - M2
     - A result presented before its instruction's operands had left was
       accepted, because the expected bit is set at issue, and it changed the
       instruction's own source lanes. The interface forbids such a result, so
       only a faulty lane unit can send it.
     - minor
     - The expected bit is set from the ``op_valid`` pipeline, two edges after
       ``op_valid`` rises. A result presented in the ``op_valid`` cycle or
       earlier is dropped and counted as not outstanding (``STATUS`` bit 1,
       ``DROPPED``).
     - ``test=errors`` phase "early result": early results from 35 cycles
       before ``op_valid`` to the ``op_valid`` cycle itself, with all result
       credits taken and behind a bank read. It fails on the RTL without the
       rule, where the instruction reads the early data.
