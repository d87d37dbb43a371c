Twelfth pass: hold at the partitions' pins, capture clocks and the SRAM edges
=============================================================================

The eleventh pass left the top (``build/t26``) open on hold at two endpoints
(-1.9 ps), flat timing 10.4 ps short of hold from the scheduler's outputs into
the stations, the slice (``build/p14s``) open on hold (-5.4 ps at 4 endpoints)
and on two router violations at bank 3's SRAM edge, and the scheduler
(``build/s9``) signed off. This pass read each of those misses again on the
databases, found three causes in the ECO stage and one in the route, and ran
the ECO stage again on the routed databases of all three levels.

What the misses came from
-------------------------

Each was read in timing sessions outside the flow on the eleventh pass's final
databases and extractions (``build/probe27``, not kept):

.. list-table::
   :header-rows: 1

   * - Miss
     - What was read
     - Cause
   * - Top, ``scan_in[3]`` into slice 0's ``scan_in[3]``, hold -1.9 ps at
       sign-off
     - With the ECO's constraints the path read +7.1 ps, with no clock
       uncertainty at ``u_slice0/clk``; sign-off adds the constraints' 10 ps
       there. Its setup slack through ``input120``, with the ECO's 80 ps
       margin, was +301.6 ps, well over the swaps' guard.
     - The ECO's partition-input margin sets 110 ps of setup uncertainty on
       the partitions' clock pins, and a pin's own uncertainty replaces the
       clock's for both checks, so hold at those pins was read without its
       10 ps. The eleventh pass's record put this miss down to the swaps'
       guard; that reading was wrong.
   * - Flat hold, the scheduler's ``cmd_merge_line[3]``, ``cmd_bank_dst[7]``
       and ``cmd_line_clear[1]`` into stations 2 and 3, -10.4, -5.5 and
       -1.5 ps
     - The scheduler alone, on its sign-off output (``build/s8``), read the
       same three outputs +40.4, +47.3 and +51.4 ps against its port budget's
       hold requirement of 0 ps; flat timing at SS read all three paths
       +851.9 to +866.4 ps in setup.
     - The budget counts from the scheduler's register at the mean clock
       arrival, which sees the clock 214.4 ps after the scheduler's clock pin
       at FF; the stations' registers see it 267.2 ps after that pin, 52.8 ps
       later. With the common path (3.4 ps) and the stations' library hold
       (-1.2 ps), the scheduler's own check stood 50.8 to 52.9 ps above flat
       timing on these paths. Why the partitions' views read the same paths
       9.7 ps better than flat timing (eleventh pass) is still not found.
   * - Slice, 4 scan links, hold -5.4 ps
     - Every data cell on the four paths has the slowest flavor already (R):
       for example ``g_bank[1].u_bank.g_stage_lane[4].lane_q[30]`` and its
       hold buffer ``hold19134`` into ``u_fifo.g_entry[3].entry_q[64]/SI``,
       whose capture clock comes 65.7 ps after the launch.
     - Flavor swaps on the data path cannot reach them, and the slice's hold
       buffers did not close three times.
   * - Slice, two M2 spacings at ``g_bank[3].u_bank.u_sram0``
     - Both nets (``g_bank[3].u_bank.rdata_low[235]``, ``net16495``) run up
       the last M3 track beside the SRAM's west edge (x = 255.069 um, the edge
       at 255.096 um) and drop to M2 there; the M2 end of that via stands
       13 nm from the SRAM's M2 obstruction.
     - The router keeps that track for them through every iteration.

What changed
------------

- ``flow/eco_swap.tcl``: the partition-input margin sets the hold uncertainty
  of the partitions' clock pins back to 10 ps with the setup value (FLW-114);
  the hold ECO's margin at the top does the same the other way
  (``flow/eco_hold.tcl``).
- ``flow/eco_swap.tcl``, STATION INPUTS: the scheduler's ECO reads its
  103 ``cmd_*`` outputs with a hold requirement of 57 ps, the 52.9 ps offset
  and 4 ps, in the swaps, the hold ECO and the last swaps (FLW-118). The
  sign-off constraints are unchanged.
- ``flow/eco_swap.tcl``, CAPTURE CLOCKS: a hold miss left after the swaps is
  taken on the capture side. From the capturing register up its clock path,
  each buffer or gate is tried with the next faster flavor and kept only if
  the miss improves and no register below it loses setup under the 5 ps
  margin, or hold under 2 ps, from what it had; otherwise it is swapped back.
  The slice and the top run it in the ECO's first rounds (FLW-121), every
  level in the last swaps.
- ``flow/eco_setup.tcl``: the last swaps, after the hold buffers and their
  routes, also swap hold paths that miss (FLW-124), since nothing after them
  would.
- ``flow/eco_apply.tcl``: a clock cell's ``dont_touch`` is lifted for its swap
  alone.
- ``flow/sram_bands.tcl``, read by the route stage and the ECO reroute of the
  slice: a 0.045 um obstruction along each side edge of the slice's eight
  SRAMs. It was first drawn on M2 (``build/p16``), which did not keep the via
  off; it now stands on M3 and takes the last track (``build/p16b``).
- ``Makefile``: a level's own thread count, ``NUM_THREADS_LEVEL``, replaces
  ``NUM_THREADS`` for its stages.

Scheduler: the station requirement (``build/s10``, ``build/s10b``)
------------------------------------------------------------------

``build/s10`` is the ECO stage of ``b8dece4`` on the scheduler's routed database
of ``build/s6``, as ``build/s9`` was, then the final, GDS and abstract stages,
at 4 threads (the clone ``wt/s10``, 53 minutes for the ECO). With the 57 ps
requirement on the ``cmd_*`` outputs the swaps took four rounds (650, 380, 13
and 6 setup swaps; 148, 6, 1 and 1 hold swaps; setup +1.3 ps, hold -6.5 ps);
the hold ECO put in 82 cells (``build/s9``: 80) and listed 2,760 nets. The
first reroute stopped in its second iteration (8,066 and 558 violations) on the
pin without access point that ``build/s9`` met too
(``u_wb.g_entry[3].entry_q[35]/SI``); the second went 8,060, 187 and on to
none. The last swaps made 26 cells faster (setup +5.3 ps) and left hold at
-0.1 ps. Its sign-off (``build/signoff/rf_sched_s10``, 35 minutes at 3
threads) failed on that: hold -0.1 ps at FF in both modes, the scan link
``u_capture.g_warp[8].head_q[58]`` into ``g_warp[3].next_q[57]/SI``, which has
no cell between the two registers; 24 checks passed.

``build/s10b`` is ``build/s10``'s ECO database with the last-swaps step of
``986babb`` (``flow/eco_setup.tcl``, with its hold round) run once more on it,
then the final, GDS and abstract stages (``build/s10b/run.sh``). The step made
no setup swap and 4 hold swaps (hold +0.2 ps on its extraction). A make run of
the landed flow runs that step once, after the same first rounds, hold ECO and
reroute; ``build/s10b`` ran it twice, and the first time it had made setup
swaps only.

Full sign-off (``signoff run signoff/rf_sched.toml -j 3 --record``,
``build/signoff/rf_sched_s10b``, 30 minutes): SIGNOFF PASS, 25 checks passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/s9`` (``rf_sched_s9``)
     - ``build/s10b`` (``rf_sched_s10b``)
   * - Setup, SS
     - +7.0 ps
     - +4.4 ps
   * - Hold, FF
     - +0.5 ps
     - +0.2 ps
   * - Port register skew, SS
     - 17.7 ps
     - 18.7 ps
   * - Clock slew, TT
     - 31.0 ps
     - 29.9 ps
   * - IR drop
     - 0.357%
     - 0.358%
   * - Router violations
     - 0
     - 0
   * - Cells placed
     - 24,711
     - 24,713

Slice: capture clocks and SRAM edge bands (``build/p16``, ``build/p16b``)
-------------------------------------------------------------------------

Both are the ECO stage on ``build/p14``'s routed database, then the final, GDS
and abstract stages, by the stage commands (``build/p16``: ``0cad131`` at 8
threads, 56 minutes for the ECO; ``build/p16b``: ``4888d07`` at 6 threads, 47
minutes). Their swaps are the same: 611 setup and 117 hold swaps in the first
round (setup -95.6 to +15.9 ps, hold -13.5 to -5.4 ps; ``build/p14s``, whose
margin was read in the wrong unit, had 536 setup swaps), then the capture
clock round in three rounds of 4, 1 and 1 clock cells (hold -4.0, -2.3 and
+0.1 ps), 14 slew swaps (47 pins over the limit to 12), and no hold ECO. The
six clock cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Flavor
   * - ``clkbuf_2_1__f_u_fifo.g_entry[3].entry_clk_split_2``
     - BUFx16f L to SL
   * - ``clkbuf_0_u_fifo.g_entry[3].entry_clk_split_2``
     - BUFx16f L to SL
   * - ``u_fifo.g_entry[3].u_entry_gate.u_icg_split_2``
     - ICGx1 R to L
   * - ``clkbuf_2_3__f_g_bank[2].u_bank.g_stage_lane[5].lane_clk``
     - BUFx16f L to SL
   * - ``clkbuf_0_g_bank[2].u_bank.g_stage_lane[5].lane_clk``
     - BUFx16f L to SL
   * - ``clkbuf_2_3__f_g_bank[1].u_bank.g_stage_lane[2].lane_clk``
     - BUFx16f L to SL

Each reroute routed the route stage's two nets again, and stopped first on the
pin without access point that every slice ECO meets
(``u_fifo.g_entry[5].entry_q[161]/SE``), so its second attempt routed three
nets:

.. list-table::
   :header-rows: 1

   * - Run
     - Bands
     - Violations by iteration
     - End
   * - ``build/p16``
     - M2, 0.045 um, beside both side edges of the 8 SRAMs
     - from 6 at the 24th iteration to 3 at the 64th
     - 3: ``net16495``'s via in the band (a short with it, and the spacing
       to the SRAM), and ``net17079`` beside the band
   * - ``build/p16b``
     - M3, the same
     - 156, 107, 106, 23, 12, 12, 0
     - routed
   * - ``build/p14`` (ninth pass, for comparison)
     - none
     - 64 iterations
     - 2, the spacings above

The bands of both runs included one beside the west edge of bank 0's SRAMs,
which stand at x = 0, outside the die; it widened the slice's abstract by
0.045 um on every layer, and the top's sign-off found the slice's LEF changed
(``macros``, on ``build/p16``'s abstract). The flow now draws no band outside
the die; on ``build/p16b`` the two outside it were taken from the ECO's
database (``build/p16b/clip_bands.tcl``) and the final, GDS and abstract
stages run again (``build/p16b/refinal.sh``), after which its LEF equals
``build/p14s``'s.

Top: the ECO again (``build/t27``)
----------------------------------

``build/t27`` is the ECO stage of ``4888d07`` on ``build/t22``'s routed
database, as ``build/t26`` was, then the final stage and the GDS, at 8 threads
(the clone ``wt/t27``, 27 minutes for the ECO). It read the views of the slice
``build/p16`` and the scheduler ``build/s10``. With the hold uncertainty kept at
the partitions' clock pins, the swaps read setup -28.1 ps (with the 80 ps
margin) and hold -9.2 ps, and left +5.1 ps and +0.2 ps after 14 setup, 40 hold
and 2 slew swaps in one round (``build/t26``: 16, 41 and 2, hold -0.7 ps); the
capture clock round found no miss. The reroute of the route stage's 11 nets
went 618, 249, then 5 for nine iterations, and 0. The last swaps made none.
The sign-off links the slice ``build/p16b`` and the scheduler ``build/s10b``,
whose views differ from those the ECO read only inside the partitions (the
slice's reroute at the SRAM edges, 4 hold swaps in the scheduler's capture
register); the top's GDS was written again with theirs
(``build/t27/relink_gds.sh``).

Sign-off of the three levels
----------------------------

Each level's sign-off ran in a clone of its own, whose build folder is the
level's build with the partitions linked (``so/s10b``, ``so/p16b``,
``so/t27``). The top's ran every check but lvs and drc
(``signoff run signoff/sopris_rf.toml --only logic,timing,layout,project,bench
-j 3 --record``, ``build/signoff/sopris_rf_t27b``, 25 minutes), with the
partitions' own runs linked where the command looks for them, so that each
slice counts with 55.52 mW and the scheduler with 10.08 mW; lvs and drc ran
alone (``sopris_rf_t27_lvs`` at 2 threads, 29 minutes; ``sopris_rf_t27_drc``
at 8 threads, 99 minutes, on 301 of the die's 1,504 windows; both pass every
item). A first run of the top's checks on ``build/p16``'s views
(``build/signoff/sopris_rf_t27``) found the slice's LEF changed (the band
outside the die, above), and, without the partitions' runs linked, counted no
power for them and read an IR drop of 0.607%; its figures are not used.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice ``build/p14s``
     - Slice ``build/p16b``
     - Top ``build/t26``
     - Top ``build/t27``
   * - Verdict
     - OPEN: routing, slack, clocks, electrical
     - OPEN: clocks, electrical (24 checks passed)
     - PARTIAL: open slack, ir, levels
     - PARTIAL: open ir, levels (20 passed); lvs and drc pass
   * - Setup, SS
     - +16.1 ps
     - +15.6 ps
     - +14.7 ps
     - +14.7 ps
   * - Hold, FF
     - -5.4 ps, 4 endpoints
     - +0.1 ps
     - -1.9 ps, 2 endpoints
     - +0.2 ps
   * - Router violations
     - 2
     - 0
     - 0
     - 0
   * - Port register skew, SS
     - 107.7 ps
     - 107.8 ps
     - 48.9 ps
     - 48.9 ps
   * - Clock slew, TT
     - 79.7 ps
     - 79.7 ps
     - 39.9 ps
     - 39.9 ps
   * - Slew and capacitance pins, SS
     - 12 and 2
     - 12 and 2
     - 0
     - 0
   * - IR drop, VDD
     - 0.650%
     - 0.650%
     - 2.184%
     - 2.184%

The project's own checks on ``build/t27`` with ``build/p16b`` and
``build/s10b`` (the clone ``so/t27``; ``build/t27/own_checks.sh``,
``flat_checks.sh``, ``views.sh`` and ``model_compare.sh``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing`` (both corners and modes, on the three levels'
       sign-off output)
     - SS: setup +5.5 ps in functional mode (inside the scheduler,
       ``u_slots.slot_warp_hot[14]`` into a warp buffer head), hold +3.8 ps;
       shift mode +744.6 and +14.3 ps. FF: setup +165.0 ps, hold +0.1 ps in
       functional mode (scan links inside the slices, into
       ``u_operand.g_source[1].source_q[250]``), +873.5 and +0.2 ps in shift
       mode: PASS (eleventh pass: hold -10.4 ps)
   * - ``make clock-report``
     - SS 484.0 to 702.6 ps, mean 563.3 ps, skew 218.5 ps; FF skew 176.5 ps:
       FAIL
   * - ``make insertion-report``
     - the summary in ``doc/integration.rst``; the flops' mean moved from
       563.6 to 563.3 ps at SS
   * - ``make cell-mix``
     - 222,297 cells, SLVT 2.50%, hold buffers 4.80% of the cell area: PASS
   * - ``make scan-shift``
     - every chain of the three levels' final netlists (23 chains, 37,697
       scan flops, the longest 1,912), in Icarus (18 minutes): PASS
   * - ``make pin-order``
     - west 1,147, east 3,169 and north 75 pins, the files equal to
       ``build/t26``'s
   * - ``make views``, by its commands one by one
     - 27 files and the manifest in ``build/t27/views``, from the checkout at
       ``553adc8``
   * - ``make model-compare``, by its commands one by one
     - table in ``doc/integration.rst``, section Hand-off views: at FF the
       views and flat timing agree on hold at the boundary (+0.2 ps)

No new layout picture was drawn: ``build/t27`` differs from ``build/t22r``
(``sopris_rf_route_10.png``) only in the flavors of 56 cells and the wires of
the 11 nets that both routed again, and ``build/p16b`` from ``build/p14``
(``rf_slice_route_09.png``) in cell flavors and the wires of three nets.

What was not done, and what is open
-----------------------------------

- ``make signoff`` from a clean checkout was started at ``553adc8`` in a
  clone of its own with an empty build folder (slice and top at 8 threads,
  scheduler at 4) near the end of the pass, and had not finished when the
  pass ended; it is not a release run yet.
- The scheduler's ``build/s10b`` ran the last-swaps step twice (above); a
  make run of the landed flow runs it once.
- The slice's clock checks (port register skew, clock slew) and its 12 slew
  and 2 capacitance pins are unchanged; the top's IR drop (2.184%) is
  unchanged. Each stays on its pending row with the attempts made.
- The flat clock report still fails on insertion and skew.
- Why the partitions' views read the scheduler's outputs 9.7 ps better than
  flat timing at FF is still not found; the station requirement covers the
  paths that it left short.
