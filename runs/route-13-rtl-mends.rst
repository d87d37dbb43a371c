Thirteenth pass: RTL mends, the stations' hold budget, early views for the top
===============================================================================

Three design faults were mended in the RTL after freeze, each with a bench test
that fails before the mend:

- An idle warp was released while a slot was free, and two were released for one
  waiting warp. The scheduler's release rule now also needs every slot taken.
- The operand outputs changed with ``op_valid`` low at the fourth and fifth
  ``clk`` edges of a core reset. The scheduler's ``op_tag`` gate and the slices'
  operand registers now load only while their partition reset is high.
- A stream of evicting results held a release, and the warp waiting for its
  slot, for as long as the stream lasted (1,417 cycles in one case, whatever
  ``WAIT_BOUND``). The release's eviction now goes ahead of the writeback's.

The scheduler's ``cmd_*`` outputs now carry the stations' hold requirement of
57 ps in its constraints and sign-off configuration (plan, Partition budgets),
where the twelfth pass set it inside the ECO's own session only. The scan
stitcher's guard against a chain ending on a synchronizer's first stage now
matches the flops' names, and the chain report checks the rule. ``make signoff``
passes a level only on SIGNOFF PASS.

The build folders of the twelfth pass were not kept, so every level was built
again from RTL in an empty folder.

Bench
-----

The three tests run inside the ``slots`` and ``resets`` runs, since the sign-off
command allows twelve runs.

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mends (``c4066d1``)
     - After
   * - Release with a free slot
     - ``BANK_READS`` +3, ``BANK_WRITES`` +3, warp 0's read 8 cycles
     - +0 and +0, 4 cycles
   * - Two idle warps, one waiting
     - ``BANK_WRITES`` +6
     - +3
   * - Reset with an instruction in every cycle
     - ``op_tag`` and ``op_src0`` to ``op_src2`` change at edges 4 and 5, 40
       errors in 8 variants
     - no change in any variant
   * - Evicting stream, ``WAIT_BOUND`` 16
     - warp 8 presented 321 cycles after acceptance (the stream's end)
     - 11 cycles

The sign-off command's function checks pass on the mended RTL with twelve runs
(``make ci`` at ``ff46c7d``, 11 steps in 651 s). Only the ``reset_hold`` test
checks the operand outputs through a reset: the bench's own hold check is off
during resets and the quiet period in every other run.

Scan chains
-----------

The chain report (``flow/scan_report.tcl``, with the pattern of ``31b2f8b``)
passes on the clock tree databases of all three levels: the slice's 4 and the
scheduler's 4 chains hold no synchronizer, and none of the top's 43 chain
stretches (``build/t29``) ends on one of its four first stages. The partitions
were placed with the stitcher of ``7114f42``, whose pattern missed the flops'
names; with no synchronizer in either partition that changed nothing.

Scheduler: ``build/s11``
------------------------

From RTL to its views in 59 minutes at 4 threads (synthesis 48 s, floorplan 9 s, placement
100 s, tree 704 s, global route 625 s, detailed route 1,440 s, ECO 303 s, final
109 s, views 186 s). The tree stage's hold repair found 705 endpoints under its
margin and put in 284 buffers in two rounds. The detailed route went 9,683,
1,290, 813, 28, 4, 4 and 0 violations.

After extraction the route read setup -64.0 ps, on the release path from
``u_slots.slot_warp[1]`` to ``u_slots.release_slot[0]``, whose first cells drive
their routed wires with 105 to 179 ps slew; 948 setup and 65 hold swaps over
four rounds, the slew round and 29 more after the hold ECO, which found nothing
to buffer, left setup +1.4 ps and hold +0.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/s10b`` (twelfth pass)
     - ``build/s11``
   * - Verdict
     - SIGNOFF PASS, 25 checks
     - SIGNOFF PASS, 25 checks
   * - ``cmd_*`` hold requirement at sign-off
     - 0 ps
     - 57 ps
   * - Setup, SS
     - +4.4 ps
     - +1.4 ps
   * - Hold, FF
     - +0.2 ps
     - +0.1 ps
   * - Cells at synthesis
     - 21,997
     - 21,963
   * - Cell area
     - 3,729.6 um2
     - 3,621.7 um2
   * - Power
     - 10.08 mW
     - 9.79 mW

Sign-off: ``build/signoff/rf_sched_s11`` (25 passed in 25 minutes at 3
threads).

Slice: ``build/p17``
--------------------

The slice took 57 s to synthesize, 191 s to place and 503 s for its tree at 6
threads. Its global route took 52 minutes and overflowed by 69 (19 on the
release run of the twelfth pass, before the mends), most of it in the western
banks' channel at x = 20 to 60 um, y = 40 to 60 um. The detailed route went
34,961, 12,326, 11,203, 4,874, 4,412, 4,179, 3,947, 3,902, 3,849, 3,626,
3,121, 2,991, 2,710 and 2,279 violations in its first 14 iterations, spread
over M2 to M5 (end-of-line keep-out 1,638, shorts 1,003, cut spacing 308 at
the tenth), and from the tenth ran its last worker on one thread, about 20
minutes an iteration. It had not ended when the pass ended, so the
slice has no ECO, final database, views or sign-off run on the current RTL.

The slice of earlier passes was built at 8 threads. A second build at 8
threads (``build/p18``) reached the same global route, overflow 69 with the
same usage, so the thread count does not explain the overflow, and it was
stopped there. The twelfth pass's release run, at 8 threads on the RTL before
the mends, overflowed by 19 and routed without violations in 56 minutes. The
mend adds three gates to the operand registers' enables; why the placement of
the changed netlist congests the channel more was not traced. The channel's
congestion stays on the bus-route row of the pending list.

Top: early views and the east port buffers
-------------------------------------------

The top was started while the partitions routed, on views written from each
partition's clock tree database with wires estimated from the placement
(``scripts/early_top.sh``): the same pins, the obstructions of the occupied
area, which ends 0.5 um short of one edge of each partition in these
databases, and insertion delays 14.7 ps early for the scheduler (347.7 ps
against 362.4 ps from its final database).

On ``build/t28`` the global route overflowed by 11,625 (M6 6,653, M4 2,771,
M3 1,121), against 3,230 on the tenth pass's top. Of it, 8,748 lay at x = 300
to 311 um, along the east strip and the slices' east edges, on the nets from
the ``op_src`` port buffers to their ports. Global placement had spread those
buffers along the 4 um strip, a median 8.7 um and up to 43.5 um from their
ports, so each net ran along the strip and back:

.. code-block:: text

   op_src2[717]  port at y 188.736  buffer output3984 at y 161.730
   op_src0[584]  port at y 145.248  buffer output1788 at y 171.450
   op_src0[202]  port at y 395.568  buffer output1365 at y 422.550

The detailed route went 35,465, 21,784, 15,849, 11,286 and 9,998 violations in
its first five iterations (about 10 minutes each at 5 threads), against 6,652
after the first iteration of the tenth pass's, and was stopped. The placement
stage now puts each output port buffer at its port before legalization
(``flow/place.tcl``, FLW-0127): on the same views (``build/t29``) the buffers
stand a median 0.27 um from their ports, at most 0.68 um, and the global
route's first pass overflowed by 3,467.

The route of ``build/t29``, at 8 threads, went 9,343, 2,402, 1,948, 892, 638,
612, 456, 407 and 373 violations in its first nine iterations, 178 at the 25th
and 279 at the 27th, and had not ended when the pass ended. Its ECO, final stage and sign-off need the slice's final views, so they
were not run.

Not run
-------

On the current RTL: the slice's and the top's ECO, final stage and sign-off,
flat timing, the clock and insertion reports, the cell mix, the scan shift
simulation, the views and ``make signoff``.
