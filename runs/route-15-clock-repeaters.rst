Fifteenth pass: clock repeaters in the slice, every level from an empty folder
==============================================================================

The build folders of the fourteenth pass were not kept, so every level of the
mended RTL was built again with ``make`` in one empty folder (``build/r1``), at
``74227cc``: the slice with the tree stage's clock repeaters, the scheduler and
then the top on their final views. The slice's hold ECO was then changed to put
delay cells on the registers that miss (``build/r1h``, below).

Slice: what the repeaters were for
----------------------------------

Read from the fourteenth pass's sign-off parasitics (``build/p19``, FF):

- ``sram_clock_root`` (BUFx16f at the clock pin, x = 141.75 um on the south
  edge) drove all eight SRAMs' clock buffers over one net of 648 um of routed
  wire (M2 70 um, M3 115, M4 105, M5 254, M6 103): 131.4 ps of wire delay and
  389 ps of slew at ``sram_clock_buffer_4``, 119.8 fF. Bank 2's ``u_sram0``
  address pins missed hold by 57 ps behind it.
- ``clkbuf_1_0_0_clk`` (x = 120.0 um, y = 38.3 um) drove ``clkbuf_leaf_15``
  at (29.3, 50.2) over 346 um: 117 ps of wire and 349 ps of slew, which put
  bank 2's ``high_q`` scan input 99.4 ps short.
- The worst static IR drop, VDD 1.233%, lay under ``clkload0`` and
  ``clkbuf_1_0_0_clk``, 0.6 um from the west end of their rows.

The tree stage now adds repeaters (``flow/clock_repeaters.tcl``): every clock
net gets BUFx12 repeaters until no load lies more than 50 um from its driver,
along an L-shaped path that keeps off the SRAMs, and the tree's large cells
(BUFx12, BUFx16f and the dummy loads) stand at least 6 um from the end of a
row. The platform's clock wire estimate stays at M5's resistance.

Slice ``build/r1``
------------------

``make NUM_THREADS=8 abstract-rf_slice`` from an empty folder: synthesis 46 s,
floorplan 8 s, placement 153 s, tree 281 s, global route 1,052 s, detailed
route 1,853 s, ECO 889 s, final 123 s, views 320 s (79 minutes).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/p19`` (fourteenth pass)
     - ``build/r1``
   * - Clock repeaters, in passes
     - none
     - 30 (21, 6, 2, 1); 14 clock pins still more than 50 um from their driver,
       each behind an SRAM either way (FLW-0131)
   * - Tree cells moved from row ends
     - none
     - 72
   * - SRAM clock delay buffers, shared and single
     - 0 and 7
     - 0 and 12
   * - SRAMs clocked at SS / FF (registers' mean)
     - 240.9 to 281.7 / 134.4 to 158.0 ps (355.5 / 174.1 ps)
     - 285.9 to 303.5 / 140.1 to 158.6 ps (368.7 / 179.6 ps)
   * - Tree stage hold buffers
     - 1,541
     - 1,815 (1,610 and 205)
   * - Global route overflow
     - 10
     - 0
   * - Global route setup / hold after repair
     - -35.1 / -110.4 ps
     - -69.5 / -51.4 ps
   * - Detailed route
     - 0 violations after 8 iterations
     - 29,645, 7,076, 5,987, 416, 39, 5, 5, then 2 from the 8th iteration to
       the 64th; the ECO's reroute of that net ended with none
   * - Views: slice clock pins
     - mean 326.2 ps
     - mean 328.4 ps, 235.0 to 492.7 ps

The ECO read the routed database at setup -82.1 ps and hold -55.8 ps, made 504
flavor swaps and 28 clock cells faster, and left setup +8.5 ps and hold
-10.7 ps; 101 pins stayed over the slew limit (144 before its slew round).

Sign-off (``signoff run signoff/rf_slice.toml -j 4``,
``build/signoff/rf_slice_r1``): SIGNOFF FAIL, 22 groups passed, among them drc,
lvs, routing, equiv, rtl, gatesim, bench and mutants.

.. code-block:: text

   FAIL  ir           pending/*: nothing fails under the pending row rf_slice:ir: remove the row
                      (VDD and VSS drop 0.67% each)
   OPEN  slack        hold/func/FF: -0.009938 ns, cmd_evict_valid to g_bank[2].u_bank.g_stage_lane[7].lane_q[5]; 14 of 17640 endpoints
   OPEN  clocks       port_skew/func/SS/clk: 0.15426 ns (at most 0.05555); 396 of 3712 port registers over
                      slew/func/TT: 66.704 ps (at most 60), g_bank[2].u_bank.target_q[0]/CLK; 9 of 7648 pins over
   OPEN  electrical   slew/func/SS: 101 pins over, worst _42590_/A 0.6187 ns; capacitance: _34269_/Y 25.92 fF (at most 23.04)
   FAIL  record       the recorded figures were those of build/p19

Setup +8.7 ps, power 56.3 mW, cell area 6,779.4 um2. Against ``build/p19`` the
repeaters took hold from -99.4 ps at 49 endpoints to -9.9 ps at 14, setup from
-13.6 ps to +8.7 ps, the IR drop from 1.233% to 0.67%, and global route overflow
from 10 to 0. Port register skew stayed (154.3 ps against 153.9 ps); the pins
over the slew limit rose from 59 to 101 and those over the clock slew limit from
1 to 9, bank 2's ``target_q`` among them, one of the 14 pins that the repeaters
could not reach.

Slice: delay cells at the registers that miss hold (``build/r1h``)
------------------------------------------------------------------

The slice's remaining hold misses are registers whose own pin needs a few
picoseconds. The repair that the scheduler's hold ECO runs put its delay cells
on loaded nets in the slice (``build/p19h``), so the slice's hold ECO now gives
each register within the 2 ps margin delay cells of its own (BUFx2, R flavor),
each driving that register's pin alone, while its setup slack is above 50 ps,
at most three a register; it adds no slew buffers (``flow/eco_hold.tcl``,
``ba4d65f``). ``build/r1h`` is ``build/r1``'s slice from its routed database
(``make -o build/rf_slice/route.sha eco-rf_slice`` at 4 threads, then the final
stage and views at 8), run three times:

- First run: the tree of found paths was freed by a slack query and the
  session crashed in ``Path::vertex``; the ECO kept its swaps. The endpoints are
  now read off the paths first.
- Second run: 47 cells on 45 registers took hold from -10.8 ps to +2.1 ps on
  the session's estimate, but 38 of them were placed at the east end of their
  rows (x = 290.6 um), up to 250 um from their registers: the gap search read
  only the last row segment of each row index, and the slice's rows are split
  by the SRAM columns. After the reroute setup read -390.7 ps (from
  ``cmd_evict_line[2]`` into bank 2's lane 7) and hold +1.3 ps; the run was
  dropped. The search now reads every segment, and the cells stood within 1.4
  um of their registers in a trial on ``build/r1``'s database.
- Third run: the same 47 cells, their nets and those of their neighbours, 1,317
  in all, routed again: 5,889, 259, 131, 10, then 2 violations from the 5th
  iteration to the 64th (M4 spacing of ``net11027`` to the SRAMs of banks 1 and
  2, the two violations that ``build/r1``'s detailed route had kept). The ECO
  now routes the nets of a reroute's remaining violations once more, up to
  twice; that attempt went 5, 2, 2 and 0. After the extraction: setup +8.1 ps,
  hold +0.2 ps. ECO 1,701 s, final 133 s, views 320 s; the slice's clock pins
  stand at a mean of 328.5 ps (``build/r1``: 328.4 ps).

Sign-off (``signoff run signoff/rf_slice.toml -j 10 --record``,
``build/signoff/rf_slice_r1hr``, with the pending list's row for the slice's
slack removed, since a first run said that nothing failed under it): SIGNOFF
OPEN with 24 checks passed, slack among them (setup +8.1 ps, hold +0.2 ps at
FF), drc, lvs, routing, ir (0.67%), equiv, gatesim, bench and mutants; open on
clocks (port register skew 154.5 ps against 55.6 ps, clock slew 66.7 ps at 9
pins) and electrical (103 pins over the slew limit at SS, worst 618.3 ps at
``_42590_/A``; 1 over the capacitance limit). Power 56.3 mW, cell area 6,782.8
um2 (``build/r1``: 6,779.4 um2).

Scheduler ``build/r1``
----------------------

``make NUM_THREADS=5 abstract-rf_sched``: synthesis 40 s, floorplan 7 s,
placement 84 s, tree 414 s, global route 332 s (overflow 0), detailed route
841 s (9,683, 1,290, 813, 28, 4, 4 and 0 violations), ECO 257 s, final 73 s,
views 125 s (36 minutes). Sign-off (``build/signoff/rf_sched_r1``,
``--record``): SIGNOFF PASS with 25 checks, setup +1.4 ps, hold +0.1 ps, cell
area 3,621.7 um2, power 9.8 mW, the same figures as ``build/s11``. Views: 4,419
clock pins, mean 362.4 ps.

Top ``build/r1``
----------------

``make NUM_THREADS=7 final-sopris_rf`` with ``ROUTE_END_ITER=36``, on
``build/r1``'s slice and scheduler views, from the same folder: synthesis 6 s,
floorplan 11 s, placement 133 s, tree 121 s, global route 1,808 s, detailed
route 3,968 s, ECO 2,392 s, final 73 s.

- Global route: overflow 3,261 (``build/t30`` 3,296), setup +8.2 ps and hold
  +11.9 ps at the end of the stage.
- Detailed route: 8,387, 1,454, 1,257, 415, 257 violations in the first five
  iterations, 69 at the 17th, 54 at the 30th and 41 at the 36th, its last.
- ECO: read at setup -60.2 ps and hold -15.3 ps on the partitions' views, 76
  flavor swaps and one clock cell faster left setup +5.2 ps and hold -12.0 ps.
  Its reroute of the 25 nets that the router's report named went 799, 333, 71,
  then 38 at the 8th iteration, 22 at the 22nd and 13 at the 36th. All 13 lie
  in the die's north-west corner (x = 0.7 to 13.3 um, y = 398 to 441 um), where
  the control port's and the west strip's nets (``cfg_wdata[0]``,
  ``cfg_wdata[31]``, ``slice_wb_data[50]`` and others) meet slice 0's corner
  and the grid: M3 shorts to VDD and VSS at the die's west edge, M6 shorts to
  the straps and M4 spacing to ``u_slice0``. The east-edge M6 shorts of
  ``build/t30`` did not come back.

Sign-off (``signoff run signoff/sopris_rf.toml -j 10 --record``,
``build/signoff/sopris_rf_r1``, on the slice's run ``build/signoff/rf_slice_r1r``
and the scheduler's ``build/signoff/rf_sched_r1``):

.. code-block:: text

   FAIL  slack        hold/func/FF: -0.013204 ns, scan_in[2] to u_slice0/scan_in[2]; 6 of 7061 endpoints (hold/shift/FF the same)
   FAIL  routing      rules/Metal_Spacing/M4: 3, rules/Short/M3: 4, rules/Short/M6: 6, shorts: 7, all at x = 0.8 to 13.3 um, y = 398 to 441 um
   FAIL  lvs          shorts: VSS to _0147_ to cfg_wdata[0] to cfg_wdata[31], VDD to _2935_ to _2993_ to slice_wb_data[50]
   FAIL  drc          rule/M6.AUX.3: 2 of 'M6 may not bend' at (10.37, 430.02) and (10.37, 430.05); 301 of 1,504 windows
   OPEN  ir           drop/VDD: 2.2134 % (at most 2), 15.5 mV at u_slice3 (158.544, 52.083)
   OPEN  levels       rf_slice: build/signoff/rf_slice_r1/report.json says FAIL

SIGNOFF FAIL with 22 checks passed, among them clocks (16 of 16), electrical,
crossings, constrained, sdc, power, macros, gatesim, bench and mutants. Setup
+19.3 ps at SS on the partitions' views, power 246.0 mW, 20,518 timed
endpoints; drc took 2,777 s of the run. The levels check read the slice's first
run, whose verdict was FAIL only for the pending row of its IR drop, which had
passed; the run with the pending list mended (``build/signoff/rf_slice_r1r``,
``--record``) says SIGNOFF OPEN with 23 checks passed and slack, clocks and
electrical open.

The project's own checks on ``build/r1`` and these sign-off runs (make targets
in a clone at the same flow):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - FAIL: SS func setup -0.2 ps (hold +9.1 ps); SS shift setup +725.6 ps,
       hold +14.3 ps; FF func hold -4.8 ps, tns -108.4 ps (setup +150.4 ps),
       the slice's ``u_operand`` source registers in every copy, as in the
       slice's own run; FF shift hold +0.1 ps
   * - ``make clock-report``
     - FAIL: SS 500.2 to 783.5 ps, mean 599.6 ps, skew 283.3 ps; FF 310.8 to
       520.5 ps, skew 209.6 ps. Inside each slice the registers spread over
       192.6 ps at SS (slice 0: 590.9 to 783.5 ps), its SRAMs at 500.2 to
       543.5 ps; the top's registers 536.4 to 627.1 ps, the scheduler's 548.1
       to 609.5 ps
   * - ``make insertion-report``
     - written (``build/handoff/insertion``): partition clock pins 227.6 to
       293.1 ps at SS and 133.6 to 213.5 ps at FF
   * - ``make cell-mix``
     - PASS: 215,556 cells, SLVT 2.06% (limit 32%), hold buffers 3.35% of cell
       area (limit 10%); top 21,312 cells, slice 42,601, scheduler 23,840
   * - ``make scan-shift``
     - PASS: 23 chains flushed through the routed netlists, 1,976 shift cycles
   * - ``make pin-order``
     - written: west, east and north edges (``build/handoff/pin_order``)
   * - ``make views``
     - 27 files and the manifest in ``build/views`` from ``build/r1``

Not run
-------

- The top on ``build/r1h``'s slice, and the top's ECO stage with the second
  reroute of ``ba4d65f``; the top's 13 violations stand. A trial of that
  reroute alone, by hand on a copy of the top's ECO database at 4 threads
  (``eco_reroute.tcl`` with ``ECO_REROUTE_REPORT``, outside the stages), routed
  the 7 nets of the 13 violations again: 88, 39, 21, 18, then 12 to 16 from the
  5th iteration to the 38th, when it was stopped. The corner's violations are
  not a matter of more iterations.
- ``make signoff`` as one command from a clean checkout: its parts were run
  one by one on ``build/r1``, as above.
- ``make model-compare``.
- The top's sign-off with the pending list's rows for its slack, routing, drc
  and lvs, which were added after its run; the recorded verdict is that run's
  SIGNOFF FAIL.
