Eleventh pass: the hold ECO through the reroute, and margins for the partitions' views
========================================================================================

The tenth pass left the top (``build/t22r``) open on hold at one endpoint
(-0.7 ps), the slice (``build/p14s``) on hold (-5.4 ps at 4 endpoints), 12 slew
pins, 2 capacitance pins and two M2 spacings at bank 3's SRAM edge, and flat
timing 25.5 ps short of setup and 10.4 ps short of hold where the partitions'
views read +14.7 ps and -0.7 ps. The hold ECO had not converged on the slice
twice and was run on the scheduler only. This pass looked at why it did not
converge, moved its route into the ECO reroute, gave the top's ECO margins for
what the partitions' views misread, found the setup swaps' margin given in the
wrong unit, and ran the ECO stage again on the tenth pass's routed databases of
all three levels.

Why the hold ECO's route did not converge
-----------------------------------------

On ``build/p14e`` the hold ECO's detailed route first stopped on a pin without
access point (DRT-1231, the scan enable of
``u_fifo.g_entry[5].entry_q[161]``); the step then removed that net's wires and
called ``detailed_route`` again in the same session. That second route stood at
3,821 violations from its 4th to its 64th iteration, and its later iterations
took no time at all: the router did not return to them. Its report
(``build/p14e/rf_slice/eco_drc.rpt``) holds 2,291 shorts and 1,001 end-of-line
keep-outs, most between a rerouted net and an old one at the same places along
a row (for example ``_01840_`` against ``net19371`` at x = 43.8, 47.9 and
51.8 um on M2, y = 0.49 um), as if the old wires were not seen. The top's hold
route of ``build/t22`` (6 buffers, 105 nets, no DRT-1231) was progressing, at
10 minutes an iteration over the whole die, when it was stopped.

What changed in the ECO stage
-----------------------------

As landed at the end of the pass:

- The hold ECO (``flow/eco_hold.tcl``) places its buffers as before, inside an
  incremental global route that gives their nets guides in the database, and
  writes the nets to route again (``eco_hold_nets.txt``) instead of routing
  them. The ECO reroute (``flow/eco_reroute.tcl``) routes them, globally and in
  detail, with the nets that the route stage's report names. Each attempt runs
  in a session of its own from the same database; where the router stops on a
  pin without access point, the next attempt adds that pin's net
  (``flow/eco.tcl``, FLW-91, at most four attempts); where an attempt leaves
  nets unrouted, it names them and keeps its database, and the next attempt
  routes those nets on it (FLW-106, FLW-115).
- The hold ECO also repairs pins over the slew or capacitance limit
  (``repair_design`` on the extracted database); a resized cell is placed again
  like a new one. New cells keep two free sites on each side. At the top, only
  the new cells' own nets would be routed again; on the partitions, the nets of
  the cells beside a new one are too.
- Only the scheduler runs the hold ECO, as before this pass: on the top and the
  slice it did not close (below).
- The setup swaps' margin of 5 ps was written as ``5e-12``, and the timer's
  ``find_timing_paths -slack_max`` takes the Liberty's unit, ps, so only
  failing paths were swapped since the margin was introduced. It is now given
  in ps (``flow/eco_swap.tcl``).

The steps between were each met on a run below: marking a net without a wire
for the reroute's own global route by connecting one of its pins again gave it
no guides (``build/p15b``: 77 nets unrouted) and met a clock net's
``dont_touch`` (``build/p15c``), so it was dropped.

Margins for the partitions' views at the top
--------------------------------------------

Flat timing of ``build/t22r`` read two kinds of path worse than the partitions'
Liberty views did. Both were read again on the views, on the same database and extraction, in
timing sessions outside the flow (not kept):

.. list-table::
   :header-rows: 1

   * - Path
     - Views
     - Flat
     - Cause found
   * - ``u_station3.cmd_op_bus_q[5]`` into ``u_slice3/cmd_op_bus[5]``, setup
       at SS
     - +51.8 ps (the slice's setup check 405.1 ps for a falling edge)
     - -25.5 ps at ``u_operand.g_source[2].source_q[46]``
     - The view's check is one number, written without the 5% derates and for
       a sharp edge: flat, the 676 ps of data path inside the slice take 5%
       late and its 272 ps of clock tree 5% early (47 ps), and the top's
       ``INVx1`` gives the slice's input buffer a 138 ps edge (the rest).
       Writing the view with the derates kept gave the same numbers to the
       last digit (``write_timing_model`` does not apply them; a slow view of
       ``build/p14s`` written so, not kept).
   * - ``u_sched/cmd_merge_line[3]`` into ``u_station2.cmd_merge_line_q[3]``,
       hold at FF
     - -0.7 ps: data at the station's D pin at 373.0 ps (the scheduler's
       clock pin at 101.0 ps, its arc 269.8 ps after the top's 0.95)
     - -10.4 ps: data at 363.2 ps (the scheduler's register clocked at
       306.6 ps, then 56.6 ps of data path)
     - Not found. The sign-off command extracts one set of RC rules for every
       corner, as the views do.

The top's ECO now reads those paths with margins of their own, set as clock
uncertainty at the pins where the views place the checks; the sign-off
constraints are unchanged:

- setup swaps: 80 ps more setup uncertainty at each partition's clock pin, so
  that paths into a partition are swapped until the views give them 85 ps
  (``flow/eco_swap.tcl``, FLW-114);
- hold repair: 11 ps more hold uncertainty at the clock pins of the registers
  that a partition output feeds with less than 13 ps of hold slack on the views
  (``flow/eco_hold.tcl``, FLW-107; 9 registers on ``build/t22``'s database),
  which serves only where the top runs the hold ECO, and it does not at the
  end of this pass.

Scheduler: the ECO stage again (``build/s9``)
---------------------------------------------

``build/s9`` is the ECO stage of this pass on the scheduler's routed database of
``build/s6``, the one that ``build/s8`` stands on, then the final, GDS and
abstract stages, by the stage commands at 4 threads (the clone ``wt/s9``). The
swaps, now with their 5 ps margin, took four rounds (650, 364, 13 and 6 setup
swaps; setup from -31.4 to +1.3 ps, hold -6.5 ps). The hold ECO put in 80
buffers and listed 2,651 nets. The first reroute stopped after its second
iteration (7,815 and 521 violations) on a pin without access point
(``u_wb.g_entry[3].entry_q[35]/SI``); the second, with that pin's net, went
7,815, 521 and on to none. The last swaps made 41 cells faster (setup +6.5 ps,
hold +0.5 ps on the stage's own extraction).

``build/s9`` was built by the flow at ``4cb35c9``, whose reroute marked the
new cells' nets by connecting a pin again; they were routed there, and why the
same step left the slice's unrouted (``build/p15b``) was not found. The landed
flow makes those nets inside the hold ECO's global route instead
(``build/p15d`` ran it on the slice); it has not been run on the scheduler.

Full sign-off (``signoff run signoff/rf_sched.toml -j 2 --record``,
``build/signoff/rf_sched_s9``, 59 minutes): SIGNOFF PASS, 25 checks passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/s8`` (``rf_sched_s8b``)
     - ``build/s9``
   * - Setup, SS
     - +0.2 ps
     - +7.0 ps
   * - Hold, FF
     - +1.0 ps
     - +0.5 ps
   * - Port register skew
     - 19.5 ps
     - 17.7 ps
   * - Clock slew, TT
     - 31.7 ps
     - 31.0 ps
   * - IR drop
     - 0.356%
     - 0.357%
   * - Router violations
     - 0
     - 0

The top of this pass still stands on ``build/s8``, whose views its ECO read.

Top: hold buffers through the reroute (``build/t24``, ``build/t25``)
--------------------------------------------------------------------

Both ran the ECO stage on ``build/t22``'s routed database, with the slice
``build/p14s`` and the scheduler ``build/s8``, at 8 threads. The swaps, with
the 80 ps margin on paths into the partitions, read setup -28.2 ps with the
margin and left +5.1 ps after 16 setup, 41 hold and 2 slew swaps (``build/t22``:
42 hold and 2 slew swaps). The hold ECO gave 9 registers the 11 ps margin, read
-11.7 ps with it, and put in 8 buffers: at the stations' inputs from the
scheduler's ``cmd_merge_line[3]``, ``cmd_bank_dst[7]`` and ``cmd_line_clear[1]``
in the channels north and south of the scheduler, on two writeback scan links,
at ``wb_data[548]`` and at ``scan_in[3]``.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets routed again
     - Violations by iteration
     - End
   * - ``build/t24``
     - 146: the buffers' nets, those of the cells beside them, and the route
       stage's 11
     - 1,382, 2,835, 1,192, ... 126 at the 20th (106 M6 shorts, 20 V6 cut
       spacings), 46 from the 26th to the 33rd, whose iterations had grown to
       10 minutes
     - stopped
   * - ``build/t25``
     - 27: the buffers' own 16 and the route stage's 11
     - 843, 2,763, 1,096, 247, 198, ... 134 at the 14th (107 M6 shorts, 27 V6
       cut spacings), about 5 fewer an iteration
     - stopped
   * - ``build/t22r`` (tenth pass, for comparison)
     - the route stage's 11
     - 618, 249, 5, 0
     - routed

With ``build/t22``'s own hold route (6 buffers, 105 nets, stopped in its second
iteration) these are three ways of routing the top's hold buffers that did not
finish. The violations were not located: a stopped router writes no report.
The top no longer runs the hold ECO (``flow/eco.tcl``, FLW-98) and keeps its
swaps; its hold stays on its pending row.

Slice: the hold and slew ECO through the reroute (``build/p15``, ``build/p15b``, ``build/p15c``)
-------------------------------------------------------------------------------------------------

All three ran the ECO stage on ``build/p14``'s routed database (kept by
``build/p14s``), by the stage commands. The swaps, with the 5 ps margin now in
effect, made 742 (611 faster, 117 slower, the slew round's 14), and the
extraction read setup +15.9 ps and hold -5.4 ps after them (``build/p14s``: 667
swaps, the same figures). The slew repair took the pins over the slew limit
from 12 to 7 and left the 2 over the capacitance limit; with the hold repair
it put in 77 cells (none resized). Some of the slew repair's cells are the
kit's ``HB1xp67`` delay cells, which the ECO session does not bar.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Reroute
     - End
   * - ``build/p15``
     - one free site beside each new cell; 993 nets
     - first attempt stopped at 60% of its first iteration on a pin without
       access point, ``u_fifo.g_entry[5].entry_q[161]/SE`` (as on
       ``build/p14e``); the second, with that pin's net, went 9,784, 700, 331,
       21, 5 and stood at 1 or 2 to its 64th iteration (40 minutes): the two
       M2 spacings at bank 3's SRAM edge
     - FLW-106: some nets unrouted, none named
   * - ``build/p15b``
     - two free sites; 1,006 nets; unrouted nets named
     - the same pin stopped the first attempt; the second went 9,792, 722,
       393, 11 and stood at 1 or 2, the same two spacings
     - FLW-106: 77 nets unrouted, the new cells' output nets
       (``net20232`` and on), with no guides
   * - ``build/p15c``
     - the new cells' nets made inside an incremental global route, so that
       they keep their guides
     - the first attempt stopped at once: connecting a pin again, the step's
       old way of marking a net without a wire, met a clock net's
       ``dont_touch`` (ODB-0372)
     - stopped
   * - ``build/p15d``
     - that step dropped; 1,006 nets
     - the same pin stopped the first attempt; the second went 8,857, 568,
       381, 9, 2 and stood at 1 or 2, the same two spacings, and every net
       routed (43 minutes)
     - routed, 2 violations

The reroute now finishes, but ``build/p15d``'s timing does not. The extraction
after it read setup -1,085.5 ps and hold -7.0 ps (-5.4 ps before the buffers),
and the last swaps left setup -204.6 ps. Its worst path is a scan link in
bank 2's channel, ``g_stage_lane[2].lane_q[21]`` to
``g_stage_lane[0].lane_q[6]/SI``, through the hold buffer ``hold20268``, which
stands at x = 290.6 um, 247 um east of both flops (x = 43.6 and 40.7 um): the
placement of new cells takes the nearest free sites in the rows within 40 of
the cell's own, and in the bank channel's rows those lie beyond the SRAM
columns, in the east of the slice. Its two nets carry 69 and 65 fF, with an
edge of 1,100 ps. This is the third hold ECO of the slice that did not close
(``build/p12h``, ``build/p14e``, ``build/p15d``). ``build/p15d`` was dropped
before its views were written, and the slice stays ``build/p14s``; the slice
no longer runs the hold ECO (``flow/eco.tcl``, FLW-98), so that only the
scheduler does. The place step has no distance limit, and one is the next
thing to add.

The pin ``u_fifo.g_entry[5].entry_q[161]/SE`` lost its access point in every
one of these runs, at 60% of the first iteration, though pin access had found
one for every pin at the start (``#stdCellPinNoAp = 0``) and no new cell stands
within 2.6 um of it (``build/p15b``); why was not found.

Top: the swaps with the partition-input margin (``build/t26``)
--------------------------------------------------------------

``build/t26`` is the ECO stage of this pass without the top's hold ECO on
``build/t22``'s routed database, then the final stage and the GDS, with the
slice ``build/p14s`` and the scheduler ``build/s8`` (the clone ``wt/t26``, 8
threads, 23 minutes). The swaps were those of ``build/t24`` (16 setup, 41 hold,
2 slew); the reroute of the route stage's 11 nets went 618, 249, 5 and none at
the 12th iteration (16 minutes), as on ``build/t22r``.

Sign-off (``signoff run signoff/sopris_rf.toml -j 3 --record --only
logic,timing,layout,project,bench``, ``build/signoff/sopris_rf_t26``): SIGNOFF
PARTIAL, 19 checks passing, open on slack, ir and levels, each on its pending
row; routing, electrical, clocks, crossings, sdc and bench pass. lvs and drc
ran alone and pass every item: lvs in 28 minutes at 2 threads
(``build/signoff/sopris_rf_t26_lvs``), drc in 1 h 40 min at 8 threads on 301
of the die's 1,504 windows, as the command checks a die of this size, with
320,205 markers in 17 rules that stock blocks break too left unjudged by the
command (``build/signoff/sopris_rf_t26_drc``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/t22r``
     - ``build/t26``
   * - Setup, SS (views)
     - +14.7 ps
     - +14.7 ps (``wb_valid`` into a writeback gate's enable)
   * - Hold, FF (views)
     - -0.7 ps, 1 endpoint
     - -1.9 ps, 2 endpoints: ``scan_in[3]`` into slice 0's ``scan_in[3]``, and
       the scheduler's ``cmd_merge_line[3]`` into station 2 (-0.7 ps)
   * - Flat setup, SS, functional mode
     - -25.5 ps, 5 endpoints
     - +1.1 ps
   * - Flat hold, FF, functional mode
     - -10.4 ps
     - -10.4 ps (the same scheduler outputs and slices' paths)
   * - Router violations
     - 0
     - 0
   * - Clock slew, TT; port register skew
     - 39.9 ps; 48.9 ps
     - 39.9 ps; 48.9 ps
   * - IR drop, VDD
     - 2.184%
     - 2.184%

The new miss at ``scan_in[3]`` is the price of the setup margin: on
``build/t22`` the ECO's hold swaps gave that port's buffer ``input120`` the
slower R flavor (hold +1.2 ps at sign-off); here its setup slack, read with the
80 ps margin since the path ends at slice 0, is under the swaps' 10 ps guard,
so it keeps its L flavor and is 3.1 ps faster. The margin is applied to every
input of a partition, scan inputs too, though the gap it stands for comes from
long paths inside the partition.

*Correction, twelfth pass:* the guard was not what kept ``input120`` fast. Read
again with the ECO's constraints, that path had +301.6 ps of setup through the
buffer, and its hold read +7.1 ps, since the margin's setup uncertainty on the
partitions' clock pins replaced the clock's 10 ps of hold uncertainty there
(``runs/route-12-hold-margins.rst``).

The project's own checks on ``build/t26`` (the clone ``so/t26``, whose build
folder is ``build/t26`` with the partitions linked; ``build/t26/flat_checks.sh``
and the make targets named):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing`` (both corners and modes, with the sign-off output
       of ``build/p14s`` and ``build/s8``)
     - SS: setup +1.1 ps in functional mode (inside the scheduler,
       ``u_slots.slot_warp_hot[4]`` into a warp buffer head), hold +4.2 ps;
       FF: setup +165.3 ps, hold -10.4 ps in both modes (the scheduler's
       ``cmd_merge_line[3]`` into the stations, and the slices' own paths):
       FAIL
   * - ``make clock-report``
     - SS 484.0 to 702.6 ps, mean 563.5 ps, skew 218.6 ps: FAIL, as on
       ``build/t22r``
   * - ``make insertion-report``
     - the summary of ``build/t22r``, unchanged (``doc/integration.rst``)
   * - ``make cell-mix``
     - 222,471 cells, SLVT 2.32%, hold buffers 4.85% of the cell area: PASS
   * - ``make scan-shift``
     - every chain of the three levels' final netlists, 1,976 shift cycles in
       Icarus (18 minutes): PASS
   * - ``make pin-order``
     - west 1,147, east 3,169 and north 75 pins, the files equal to
       ``build/t22``'s
   * - ``make views``, by its commands one by one
       (``build/t26/views.sh``, since a stage-by-stage build leaves no make
       stamps)
     - 27 files and the manifest in ``build/t26/views`` (the top's Liberty at
       SS and FF, each level's SPEF at both corners, GDS, LEF, netlists and
       SDC), from the checkout at ``ea650a0``; from the build's ``a0fb9fd``
       to it only the ECO's scripts changed, not those that write the views
   * - ``make model-compare``, by its commands one by one
       (``build/t26/model_compare.sh``)
     - table in ``doc/integration.rst``, section Hand-off views

No new layout picture was drawn: ``build/t26`` differs from ``build/t22r``
(``sopris_rf_route_10.png``) only in the flavors of 59 cells and the wires of
the 11 nets that both routed again.
