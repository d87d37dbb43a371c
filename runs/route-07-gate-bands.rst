Seventh pass: the top's clock gates beside their registers, the control bridge's repeaters, and the model against flat timing
=============================================================================================================================

The sixth pass's routed top (``build/t11``) left hold -64.2 ps at FF in the
writeback input stage, port register skew 95.6 ps there, clock slew 115.3 ps at
station 3, and a flat setup miss of -85.8 ps into the scheduler's CSR counters.
This pass traced each to its cause on ``build/t11``'s final database and
rebuilt the top from its floorplan on the same partitions (slice ``build/p6``,
scheduler ``build/s8``).

Writeback input stage: a gate legalized away from its buffers
-------------------------------------------------------------

The hold misses of ``build/t11`` are the registers of one gate copy of slice 0's
writeback input stage, ``u_wb_stage.g_slice[0].u_gate.u_icg_split_7``. At FF its
registers were clocked at 427.9 ps, against 293.0 ps for those of the copy
beside it (``u_icg_split_2``), and the clock path showed where the time went:

.. code-block:: text

   1   30.00   20.17   24.44  323.93 ^ gate_clock_buffer_32/Y (BUFx16f_ASAP7_75t_L)
   1   18.83  295.59  193.24  517.17 ^ u_wb_stage.g_slice[0].u_gate.u_icg_split_7/GCLK (ICGx1_ASAP7_75t_R)
   4   25.57   38.97   80.36  597.54 ^ clkbuf_0_u_wb_stage.g_slice[0].gated_clk_split_7/Y (BUFx16f_ASAP7_75t_L)

(SS, fanout, capacitance in fF, slew and delay in ps.) The gate stood at
(7.2, 400.1) um in the west strip, its leaf buffer at (55.9, 361.8) and its first
tree buffer at (46.7, 361.8), in the channel below slice 0: about 87 um of wire
from the leaf buffer to the gate, and 78 um from the ICGx1 to its first buffer. Its 33 registers lay partly in the west strip beside slice 0 and
partly in that channel, and their centre, where the tree stage puts each gate
before the tree is built, fell inside slice 0 (x 10.4 to 306.7 um, y 364.2 to
465.7 um). The legalizer moved the gate to the strip, and the tree's buffers,
placed at the sinks' centre, to the channel. Of the top's 64 gate copies, 13
had their registers' centre inside a partition (placement of ``build/t11``).

Two changes follow from this:

- The tree stage puts a gate whose registers' centre lies in a block, or
  within its halo, at its register nearest to that centre (``flow/cts.tcl``,
  FLW-0094). On the rebuilt top (``build/t12``) 12 gates moved so, and each
  gate stood beside its leaf buffer and first tree buffer: the gate above at
  (120.6, 359.1) um, its buffers at (120.6, 359.4) and (123.2, 359.4) um.
- The place stage parts a gate copy by band where its registers' centre lies in
  a block: the strip west or east of every block, or the channel between
  blocks, by the number of blocks wholly south of the register
  (``flow/clock_gate_split.tcl``). With the first change alone, ``build/t12``
  still held a leaf net of station 1 that ran across slice 1 to its farthest
  register, 119.4 ps of wire at FF, with hold -118.0 ps behind it at the global
  route. Parted by band, the top's 8 gates got 59 copies instead of 56
  (``build/t13``).

Two other ways of parting were tried at the place stage and not kept: halving a
blocked part again and again along its longer side (261 copies, since a
station's channels lie 100 um apart across a slice and the halving runs along
the channels first), and cutting at the widest gap between registers (321
copies, each cut taking one outlying register).

Control bridge repeaters and the flat setup miss
------------------------------------------------

Flat timing of ``build/t11`` missed setup by 85.8 ps from the control bridge's
``csr_addr`` registers into the scheduler's CSR counters. The top's last
repeater on ``csr_addr[1]`` stood at (4.9, 443.3) um, in the control port's
region in the north-west corner, and drove 212 um of wire down the west strip
to the scheduler's pin at (10.4, 231.4) um: 41.5 fF, 176 ps of wire before the
scheduler's input buffer.

Every repeater of those nets had joined the control port's placement group.
A repair buffer joins a region's group when its driver is in the group and its
loads end in it, and an SRAM load counted as inside: that rule keeps the
slice's repair buffers in their bank's region. A partition's pin counted as
inside too, so the repeaters toward the scheduler were all legalized in the
control region. A partition load now counts as outside (``flow/setup.tcl``,
``ends_in_group``).

The rebuilt tops
----------------

Each top below was built from its floorplan on the slice ``build/p6`` and the
scheduler ``build/s8``, with the flow of its commit, to the global route, and
judged there:

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Top registers, target (tree stage, SS)
     - Setup, global route
     - Hold at FF, global route
     - Overflow
     - Demand
   * - ``build/t11``
     - sixth pass (fbe8a4a)
     - 478.4 ps, 563.0 ps
     - -13.0 ps
     - -77.0 ps
     - 3,668
     - 743,911
   * - ``build/t12``
     - control port pins within the west strip (ff54bdc), gates at their
       nearest register, repeaters toward a partition outside the control
       region (53e7de5)
     - 413.0 ps, 561.7 ps
     - +7.3 ps
     - -118.0 ps, station 1's leaf net across slice 1
     - 3,740
     - 826,130
   * - ``build/t13``
     - and gate copies parted by band (fb238b8)
     - 382.2 ps, 561.2 ps
     - +10.6 ps
     - -47.3 ps, 727 endpoints under 5 ps
     - 3,735
     - 824,403

A fourth run raised the top's leaf clusters' largest diameter from 40 to 20 um
beside ``build/t12``'s changes, for the clock slew of station 3 (a 9-sink leaf
net of 30 fF in ``build/t11``); its tree stage built the same buffers as
``build/t12``'s, so the limit did not bind, and it was stopped.

``build/t13``'s detailed route went 12,431, 4,372, 3,441, 2,086, 1,861, 1,829,
1,707, 1,504, 1,417 and 1,341 violations in its first ten iterations, where
``build/t11``'s went 9,380, 2,782, 2,004, 1,082, 890, 750, 647, 616, 555 and 531.
The global route's demand rose by 11% from ``build/t11`` to ``build/t12``, and
the routed wire by 11% (475,755 um against 428,234 um at the sixth iteration;
M3 98,152 um against 79,906 um, M5 46,710 um against 35,517 um), with M6 shorts
at 592 against 287 there.

Routed top ``build/t13b``
-------------------------

``build/t13b`` is ``build/t13``'s global route with its detailed route bounded
to 12 iterations (``ROUTE_END_ITER=12``), so that sign-off could run in this
pass; the unbounded route of ``build/t13`` went the same way, iteration by
iteration, and was stopped after its tenth. The route ended with 862
violations (1,116, 932 and 862 in its last three iterations). The final stage
ran on the routed database without the ECO stage. Sign-off ran with
``--only logic,timing,layout,project`` (``build/signoff/sopris_rf_t13b``), and
lvs alone beside it; the function checks, gate simulation and drc were not run
(drc had reached 301 of 1,504 windows in 95 minutes on ``build/t9``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/t11``
     - ``build/t13b``
   * - Router violations
     - 441 after 10 iterations
     - 862 after 12
   * - Setup at SS, sign-off
     - +1.8 ps
     - -3.8 ps, 2 endpoints (``wb_valid`` into the enable of a writeback gate
       of slice 3)
   * - Hold at FF, sign-off
     - -64.2 ps, 138 endpoints
     - -41.9 ps, 96 endpoints (writeback input stage of slice 1 into station 1)
   * - Hold at SS, sign-off
     - -62.5 ps
     - -17.6 ps, 4 endpoints (scan inputs of slice 2's writeback input stage)
   * - Port register skew at SS
     - 95.6 ps at 33 of 1,066
     - 67.1 ps at 26 of 1,066 (slice 2's writeback input stage early)
   * - Clock slew at TT
     - 115.3 ps at 54 pins, station 3
     - 158.4 ps at 112 pins, station 1
   * - Slew pins at SS
     - 1
     - 5, worst 0.419 ns at a station 3 register
   * - Static IR drop, VDD
     - 2.187%
     - 2.187%
   * - Routed wire
     - 428,167 um
     - 475,949 um

The verdict is SIGNOFF FAIL with 14 checks passing, as for ``build/t11``:
``goals`` errs because the bench did not run, and ``record`` because the run was
not recorded. Open: routing, ir, slack, clocks, electrical and levels.

lvs, run alone at -j 4 (``build/signoff/sopris_rf_t13b_lvs``), ran to its end in
34 minutes: the GDS equals the database, every port has its label, no net of
24,580 is open, and it found 8 shorts, VDD to VSS with two signal nets, and
among the control port's nets (``cfg_request``, ``cfg_wdata[7]``,
``cfg_rdata[20]``, ``cfg_rdata[6]``, ``scan_in[22]``), at the route's violations.

Of the 862 router violations, 523 lie in the west strip, 376 of them between
y = 425 and 450 um: where slice 0's writeback pins end, 2 um below the control
port's region, and at the region's lower edge. Most are M6 and M3 shorts with
the supply straps and between the control port's and the input stage's nets;
the sign-off routing check lists them at x = 0.4 to 11.7 um, y = 430 to 441 um.
The route's other violations lie over the slices (312), as in ``build/t11``.

Which change raised the demand was looked for at the global route, with one
change taken out at a time from ``build/t13``'s flow:

.. list-table::
   :header-rows: 1

   * - Run
     - Taken out
     - Demand
     - Overflow
   * - ``build/t14``
     - repeaters toward a partition outside the control region
     - 831,986
     - 4,215
   * - ``build/t15``
     - the gate standing at its nearest register
     - 825,064
     - 3,744

Neither change lowered the demand (``build/t13``: 824,403). The one other
change from ``build/t11``'s flow is the control port's pin row within the west
strip (commit ff54bdc), which was not tried alone; the violations' place, below
the control port's region, points to that corner.

Late arrivals at SS from the flat clock report of ``build/t13b`` with its
partitions (``make clock-report`` on the sign-off output of the three levels):
467.9 to 794.5 ps, skew 326.6 ps (FF: insertion 535.5 ps, skew 237.7 ps), against
472.5 to 801.1 ps and 328.6 ps on ``build/t11``.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Min
     - Mean
     - 95th percentile
     - Max
   * - scheduler
     - 4,419
     - 552.8
     - 571.5
     - 584.7
     - 596.2
   * - stations
     - 1,456
     - 550.1
     - 587.3
     - 609.4
     - 614.8
   * - writeback input stage
     - 1,066
     - 499.2
     - 542.4
     - 575.5
     - 588.2 (``build/t11``: 669.6)
   * - slices 0 to 3
     - 7,648 each
     - 547.8 to 584.8
     - 575.0 to 611.9
     - 691.2 to 728.2
     - 757.5 to 794.5
   * - each slice's SRAMs
     - 8
     - 467.9 to 504.9
     - 530.2 to 567.3
     -
     - 549.8 to 586.9

The writeback input stage now ends within the stations' window. The slices'
bank-channel lanes, about 180 ps past each slice's mean, set the insertion and
the skew, as before.

The project's own scripts on ``build/t13b`` with its partitions: the cell mix
passes (hold buffers 5.39% of the cell area, SLVT 1.76%, 220,849 cells), the
scan shift simulation passes through its 23 chains and 37,697 flops (1,976
shift cycles), and the pin orders equal those of ``build/t11`` on the west and
east edges; the north edge's 75 control port pins now run from x = 1.020 um at
every other M5 track.

Flat timing of ``build/t13b`` across both levels (``make flat-timing`` on the
sign-off output of the top, ``build/p6`` and ``build/s8``):

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup
     - Hold
   * - SS, functional
     - -24.6 ps, 13 endpoints (``build/t11``: -85.8 ps)
     - -17.6 ps
   * - SS, shift
     - met
     - met, +4.9 ps
   * - FF, functional
     - met
     - -41.9 ps, 104 endpoints (``build/t11``: -64.2 ps)
   * - FF, shift
     - met
     - -22.0 ps

The setup misses are ``wb_valid`` into two writeback gate enables of slice 3
and slice 0's own staging lanes (-20.3 ps); the ``csr_addr`` paths no longer miss.
The hold misses are the writeback input stage into station 1, the scan inputs
of the slices' staging lanes (-28.7 ps, as in the slice alone) and, in shift
mode, the reset distribution's scan input.

ECO on ``build/t13b``
---------------------

The ECO stage ran on ``build/t13b``'s routed database (``build/t13e``, its hold
route bounded to 8 iterations). Its flavor swaps, 218 on the routed and
extracted database without any new wire, took its own timing from setup
-5.3 ps and hold -41.9 ps to setup +13.7 ps and hold -33.4 ps. Its hold repair
then added 124 delay buffers, and their nets and their neighbours', 2,451 in
all, lost their wires; that route went 16,512, 2,574, 2,109, 1,513, 1,454 and
1,391 violations in its first six iterations, worse than the 862 it started
from, and was stopped. The swapped database before the hold buffers, whose wires
are ``build/t13b``'s, went through the final stage as ``build/t13s``, and its
timing was signed off alone (``--only timing``, ``build/signoff/sopris_rf_t13s``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/t13b``
     - ``build/t13s``
   * - Setup at SS
     - -3.8 ps
     - met, +15.2 ps
   * - Hold at FF
     - -41.9 ps, 96 endpoints
     - -33.4 ps, 19 endpoints (writeback input stage of slice 1 into station 1)
   * - Hold at SS
     - -17.6 ps
     - met, +10.1 ps
   * - Hold at TT
     - -29.3 ps
     - -14.2 ps, 1 endpoint
   * - Port register skew at SS
     - 67.1 ps
     - 67.1 ps
   * - Clock slew at TT
     - 158.4 ps at 112 pins
     - 157.9 ps at 111 pins
   * - Slew pins at SS
     - 5
     - 9, worst 0.419 ns

Its routing, lvs, flat timing and own checks were not run again; its wires are
those of ``build/t13b``.

Hold repair at the global route
-------------------------------

The global route stage repairs setup only; its comment gave a hold repair that
had not ended after 30 minutes on the top. A trial on ``build/t13``'s global
route (hold -47.3 ps at FF, 727 endpoints under a 5 ps margin) showed why such a
repair stops: the resizer routes each changed net again with the global
router, which, read back from the database, no longer allows congestion, and it
stopped at the first congested gcell (``Hold repair stopped: GRT-0232``, after
557 s). With ``grt::set_allow_congestion 1`` ahead of the repair, it ended in
440 s with hold -26.3 ps (TNS -154.4 ps) and setup unchanged at +10.6 ps,
having resized one cell and added one buffer (RSZ-0064: not every check within
its margin). The trial's database (``build/t13h``) was not routed, and the
stage was not changed.

Timing on the partitions' views against flat timing
---------------------------------------------------

``make model-compare`` ran for the first time, on ``build/t11`` with its
partitions, from the views below and the sign-off output of the three levels
(``build/sta_t11/model_compare``, functional mode):

.. list-table::
   :header-rows: 1

   * - Corner
     - Check, group ``clk``
     - Model
     - Flat, boundary
     - Flat, model's path
   * - SS
     - setup
     - +2.6 ps
     - -85.8 ps
     - -16.2 ps
   * - SS
     - hold
     - -62.9 ps
     - -57.2 ps
     - -50.2 ps
   * - FF
     - setup
     - +179.6 ps
     - +146.9 ps
     - +146.9 ps
   * - FF
     - hold
     - -64.2 ps
     - -64.2 ps
     - -64.2 ps

The ``cfg_clk`` and ``path delay`` groups agree to 0.1 ps, and no figure rests on
the SRAM's typical view. The model misses the flat setup miss of the
``csr_addr`` paths: their worst flat path is not the model's worst, and the
model's worst path (``wb_valid`` into a gate's enable, +2.6 ps) reads -16.2 ps
flat. Both sessions read the same SDC, whose input budgets count from the
register nearest the mean clock arrival of the registers that the session
sees, and in the model session the partitions' registers are inside their
Liberty cells; that the two sessions chose different reference registers was
not checked.

On ``build/t13b``, whose views were written the same way (27 files and
``manifest.tsv``), the comparison reads, for group ``clk``: setup at SS -3.6 ps on
the views and -24.6 ps flat, on the same path (``wb_valid`` into a writeback
gate's enable); hold at SS -17.6 ps and at FF -41.9 ps on both; setup at FF
+184.3 ps and +150.7 ps. The ``csr_addr`` miss is gone from the flat timing, so
the control bridge's repeaters were its cause.

Views and a scheduler from a clean checkout
-------------------------------------------

The hand-off views of ``build/t11`` were written with the commands of the
``abstract`` and ``spef`` stages of ``scripts/views.mk`` and ``scripts/views.sh``,
run by hand because ``build/t11`` was built stage by stage and has no make
stamps: 27 files and ``manifest.tsv`` in ``build/t11/views`` (GDS, LEF and
netlist of each level, Liberty and SPEF of each level at slow and fast, and the
constraints of each level and mode), at commit fbe8a4a, the commit that built
the top. ``make views`` itself, from make's stamps, has run only for the
scheduler (sixth pass, clean checkout).

The scheduler built from a clean checkout at commit 7cddc37 (sixth pass) was
signed off again with its whole run:

.. code-block:: text

   SIGNOFF PASS rf_sched: 26 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, goals, faults

Setup is met by 0.4 ps at SS and hold by 1.3 ps at FF (``build/s8``: 0.2 ps and
1.0 ps). ``lock`` is not applicable outside the project's checkout, and the
run was not recorded.
