Fourth pass: slice columns, gate copies, capture register
=========================================================

The third pass left the slice unroutable: with both bank pairs at its west
edge, the read data of all four banks and the eviction bus crossed the eastern
SRAM column, where only M6 and the row gap run east and west, and its global
route overflowed by 21,451 there (R11, ``runs/route-03-third-pass.rst``). This
pass changed the slice floorplan, split the large clock gates of every level,
and changed the scheduler's capture register for its setup miss.

Slice floorplan
---------------

Three floorplans were placed, and the nets that cross each SRAM column were
counted on the placed database (``scripts/column_crossings.tcl``, which now
counts every column; scan nets are counted where a net also reaches a scan
input):

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Western pair (47 to 80 um)
     - Next column
     - Eastern column
   * - third pass: both pairs at the west edge
     - 905
     - 953
     - 1,590
   * - logic between a western and an eastern pair (rejected by review, F1)
     -
     -
     -
   * - banks 1 and 3 as stacked columns facing the logic, cells free
     - 921
     - 937
     - 810
   * - the same, banks 0 and 2 held in their channel
     - 710
     - 861
     - 719

The arrangement with the logic between two facing pairs was reviewed before
any run past placement, and the review showed that the operand buses would
cross the inner column of the eastern pair as well (F1 in
``doc/design_review.rst``). In the floorplan that was built, banks 0 and 2 keep
the western pair with its 14 um channel, and banks 1 and 3 each take one column
of two stacked SRAMs whose pins face the logic, bank 1 back to back with the
pair and bank 3 beside the operand strip. The south pin row starts at the west
end of the logic, which puts the slices' clock pins at x = 152 um on the top
with the 18 um channel (199 um before).

Left free, the placer put 141 staging registers of banks 0 and 2 in the logic,
and their write data crossed bank 1's column. With only the banks' registers
held in the channel it put their selects and inverters there instead (1,419
nets over each of the two western columns). Held with their read selects,
staging selects and write inverters (3,112 cells, a fence found by following
the SRAM pins and the staging registers' pins), the crossings fell to 710, 861
and 719.

Slice global route
------------------

Each change below was judged at global route, with 20% of every layer above M2
kept for vias and end-of-line keep-outs as in the third pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Where, or what was left
   * - third pass (``build/p3``)
     - both pairs at the west edge
     - 21,451
     - 97% over the eastern column
   * - ``build/p4``
     - columns, one region for both western banks, gates split after the chains
     - 62,156 (M5 30,541, M6 14,272)
     - over the western pair and its channel: the region mixed the two rows'
       cells over the channel's height (71,895 um of vertical span at
       placement), and 7,211 hold buffers went outside it
   * - ``build/p5``
     - a region for each bank in its row's half, gates split before the chains
     - 55,965 (M5 29,528, M6 12,096)
     - the same place: none of the 5,866 hold buffers could be legalized in the
       regions, which take only their members, and they went up to 120 um away
   * - ``build/p6``
     - channel 18 um, repair buffers join the region they serve, SRAMs 30 ps
       ahead, scan inputs repaired to sign-off's margin
     - 13
     - none; vertical span in the channel 24,249 um at placement

The congestion reports were read by 20 x 25 um bins: in ``build/p4`` and
``build/p5`` every bin with overflow lay west of x = 120 um, mostly vertical
wires over the western SRAMs at y = 25 to 75 um, where the router took the
channel's north-south wires when the channel was full.

At global route ``build/p6`` misses setup only at its scan outputs (-150.8 ps at
``scan_out[0]``, four endpoints): every chain ended in the bank channel, 180 um
from its port. Its hold is -45.3 ps at FF on the scan input of a staging
register fed from the FIFO's input register, a chain link across bank 1's
column. Chains now leave and return through the region of their ports.

Clock gates and branches
------------------------

The slice's 19 gates of the operand buses and the writeback FIFO (256 to 264
registers each, two thirds of its registers) are split into copies of at most
48 registers at their clusters' centres. The tree stage's figures (late
arrivals, SS, 5% derate, estimated parasitics):

.. list-table::
   :header-rows: 1

   * - Run
     - Ungated sinks (ps)
     - Common target (ps)
     - Gates past the target
     - Delay buffers
     - Hold buffers
   * - third pass
     - 247.7
     - 425.3
     - 4, up to 25 ps
     - 399
     - 2,298
   * - ``build/p6`` (gates split)
     - 224.7
     - 358.9
     - 17, up to 123 ps (the western banks' lanes)
     - 408
     - 4,438
   * - ``build/p7`` (region feeds)
     - 238.6
     - 357.5
     - 18, up to 61 ps
     - 316
     - 4,834

In ``build/p6`` the western banks' 16 lane gates came 64 to 123 ps after the
target: the tree builder's buffers for their branches were legalized in the
row gap east of the channel, since the regions take only their members, and
each branch ran 50 um north and back. The buffers that the tree builder puts
between a region's cells now join the region, and the region's gates and
registers hang on a feed buffer at its centre; the lanes then came 33 to 53 ps
after the target. The two operand gate copies left late (401 and 418 ps) were
not traced.

Hold buffers
------------

In ``build/p5`` 42% of the slice's hold buffers went to SRAM write, address and
enable pins (the kit's SRAM model asks for about 50 ps of hold), and 28% to scan
inputs; in the scheduler of this pass 3,145 of 3,637 went to scan inputs. The
SRAMs are now clocked 30 ps ahead of the registers (33 to 35 ps in ``build/p6``
and ``build/p7``), and the scan inputs are repaired in a second pass without
the flow's 15 ps margin, since case analysis on ``scan_en`` does not stop the
kit's scan-input hold checks. The count did not fall as far as that share
promised: 4,438 and 4,834 buffers in ``build/p6`` and ``build/p7``, of which
100 or fewer in the second pass. The rest were not broken down again.

Slice, routed (``build/p6``)
----------------------------

.. figure:: rf_slice_route_04.png

   The routed slice of this pass: banks 0 and 2 around their channel at the west
   edge, bank 1's column beside them, the logic, bank 3's column and the operand
   strip at the east edge.

``build/p6`` was built with the flow of commit 724df9a (the gate copies before
stitching, the 18 um channel, repair buffers kept in their region, the SRAM
lead). Its detailed route ended with no violation after eight counts
(29,237, 6,895, 5,801, 301, 3, 1, 1, 0) in 48 minutes on ten threads; the third
pass's slice was never routed, and the second pass's kept 9,898 violations after
three iterations. Routed and extracted, it missed setup by 133.4 ps (the scan
outputs, from the chain ends in the bank channel) and hold by 47.7 ps at FF; the
ECO's flavor swaps left -106.6 ps and -28.7 ps.

The flow after that commit added the region feeds and the chain order from the
ports (``build/p7``, same floorplan). Its tree came out better balanced, but its
global route overflowed by 4,439, all of it in the bank channel (x = 20 to
60 um, y = 25 to 75 um), against 13 in ``build/p6``, and its timing at global
route before repair was -238.7 ps setup and -123.6 ps hold. ``build/p7`` adds
the feed buffers and the tree builder's buffers of the channel's branches to the
regions and keeps more hold buffers there, and the channel was already near its
capacity in ``build/p6``. Which of these filled it was not separated.

Scheduler (``build/s4``)
------------------------

The scheduler was rebuilt with the new capture register, its command pins at the
slice's new command edge (x = 118 um of the fourth-pass slice's first floorplan;
the 18 um channel has since moved that edge to 122 um), and the gate copies split
after stitching. Its global route had no overflow, its detailed route ended
with no violation after 34 minutes (10,636, 1,528, 1,104, 41, 11, 6, 6, 0),
and its ECO took setup from -41.8 ps to -24.2 ps. The capture register is off
the worst path; the warp select is back on it (``u_slots.slot_warp_hot[4]`` to
``u_capture.g_warp[6].head_q[58]``).

Trial top on early views (``build/t7``)
---------------------------------------

A top was placed and its tree stage started on views of ``build/p6`` and
``build/s4`` written from their global routes with wires estimated from the
placement (``EARLY_VIEW=1`` in ``flow/abstract.tcl``), to judge the trunk with
the slices' clock pins at their new place. Its floorplan passed pdngen with the
new cut pitch, and the top's eight clock gates were split into 64. In the tree
stage's estimate the partitions' registers came to 595.9 to 615.1 ps, the
common target to 601.8 ps (730.3 ps in the third pass) and the top's own
registers to 397.4 ps before their delay buffers. The farthest slice took no
delay buffer, so its trunk is about 313 ps to the clock pin. The target counts
a partition's registers at the mean of the earliest and latest clock tree paths
of its view (182.9 and 393.9 ps for the slice), while the slice's registers sit
near 360 ps, so the flat arrival would be nearer 670 ps: the trunk must shrink
by about 80 ps and the trunk's target should use the registers' mean, which the
view does not carry. The gate copies' branches are matched one delay buffer
and one parasitic estimate at a time, about a minute for each of the 64 wb
stage copies, so the stage took 73 minutes. The top's registers came to 592.1
to 616.7 ps, the input stage's copies 35 ps earlier as planned. Its hold repair
reported 860 buffers for 1,904 functional endpoints and 928 for 295 scan
inputs, against 8,176 in the third pass's tree stage, but the database it wrote
holds 7,277 cells named as hold buffers (530.5 um2); the difference was not
traced.

The project's cell mix (``scripts/cell_mix.tcl``) on this trial top with the
routed ``build/p6`` and ``build/s4``, an estimate since the top is not routed:

::

   level      copies    cells   slvt slvt_pct    area_um2 hold_cells   hold    hold_pct
   sopris_rf       1    21104    110    0.52      2517.0       7277  530.5       21.08
   rf_slice        4    43925    260    0.59      6838.4       4438  323.5        4.73
   rf_sched        1    27712   2557    9.23      3930.6       3637  265.1        6.75
   block: 224516 cells, 3707 SLVT, 33801.3 um2, 28666 hold buffers of 2089.8 um2
   hold buffer area 6.18%, limit 10%: PASS

The global route of this trial was stopped to give the machine to the
partitions' sign-off runs.

Sign-off of the fourth pass's partitions
----------------------------------------

``signoff run`` on ``build/s4`` (``-D level_dir=build/s4/rf_sched``):

::

   SIGNOFF FAIL rf_sched (not signed off): 24 passed; failed: record; open: slack, electrical
   fail setup/func/SS: -0.024179 ns, u_slots.slot_warp_hot[4]$_SDFFE_PN0P_/QN to
        u_capture.g_warp[6].head_q[58]$_DFFE_PP_/D; 43 of 8856 endpoints miss
   fail slew/func/SS: 4 pins over; worst place6160/A 0.3649 ns (at most 0.32)

``record`` failed because the run was not made with ``--record`` and its power,
endpoint count and wire length differed from the figures in ``runs/signoff.csv``.
A second run with ``--record`` wrote this run's figures there; it gave the same
verdict, with ``record`` failing only on the pending row that had listed it,
now removed.
A first run of this database failed ``power`` with ``the current of
clkbuf_leaf_0_clk ... and 522 more cannot be counted, since their supply pins
are on no supply net``: the clock tree is frozen as do-not-touch after it is
matched, and ``global_connect`` passes over such cells. The tree stage now
connects the supplies before the freeze and the final stage releases it; both
partitions' final stages were run again before the runs quoted here.

``signoff run`` on ``build/p6`` (``-D level_dir=build/p6/rf_slice``), the first
sign-off of a routed slice since the second pass:

::

   SIGNOFF FAIL rf_slice (not signed off): 21 passed; failed: routing, drc, lvs, record; open: slack, clocks, electrical
   fail pending/*: nothing fails under the pending row rf_slice:routing: remove the row

``routing``, ``drc`` and ``lvs`` failed only on their pending rows from the second
pass, which nothing fails under any more; the rows are removed. ``record``
fails as for the scheduler. Bench, coverage, mutants, gatesim, equiv and ir
pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Second pass
     - Fourth pass
   * - routing
     - 9,593 router violations
     - passes (its pending row is now stale and removed)
   * - lvs
     - 577 shorts
     - passes (the same)
   * - drc
     - 658 violations
     - passes (the same)
   * - setup, SS
     - -55.4 ps (156 endpoints)
     - -12.9 ps (11 endpoints), -86.5 ps at 3 scan outputs
   * - hold, FF
     - -48.4 ps
     - -28.7 ps (6 endpoints)
   * - port register skew, SS
     - 155.1 ps
     - 171.5 ps (the western lanes)
   * - clock slew, TT
     - 177 ps at 142 pins
     - 71.1 ps at 7 pins
   * - slew, SS
     - 299 pins, worst 625 ps
     - 1,047 pins, worst 573.5 ps

The slice's worst functional setup path at SS (``timing/func/SS/setup.rpt`` of
the sign-off run, shortened):

::

   Startpoint: cmd_evict_line[0] (input port clocked by clk)
   Endpoint: g_bank[3].u_bank.g_stage_lane[6].lane_q[5]$_DFF_P_
        0.3809 ^ u_operand.g_source[0].source_q[210]$_DFF_P_/CLK   (reference register)
        0.6309 ^ input external delay
        0.8991 v place13787/Y (BUFx5_ASAP7_75t_L)   fanout 22, the eviction line select
        1.2947 ^ place11277/Y (BUFx2_ASAP7_75t_L)   slew 169 ps, on its way to bank 3
        1.3910 ^ g_bank[3].u_bank.g_stage_lane[6].lane_q[5]$_DFF_P_/D
        1.4343 ^ g_bank[3].u_bank.g_stage_lane[6].lane_q[5]$_DFF_P_/CLK
       -0.0129   slack (VIOLATED)

The eviction bus is selected from the cache lines by ``cmd_evict_line`` and
runs to all four banks' staging, so bank 3's column at the east edge takes the
longest wire of it. What the routed slice did not check: the flat timing, the
clock report and the scan shift simulation were not run on it, and the top has
not been rebuilt on its views.
