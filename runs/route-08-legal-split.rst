Eighth pass: gate copies on legal places, control pins on two layers, hold at global route
==========================================================================================

The seventh pass left the top with 862 router violations in the west strip's
north corner, hold -41.9 ps at FF and a clock slew of 158 ps at TT on station
1's leaf nets, and the slice without a flow that routes. This pass found the
cause of the leaf nets in the order of the top's placement steps, moved the
control port's pins onto two layers, repaired the top's hold before the
detailed route, and took the tree builder's cells out of the slice's bank
channel.

Top: gate copies on legal places
--------------------------------

The leaf net of station 1's writeback gate copy ``u_icg_split_2`` drove 42.8 fF
to 8 registers in ``build/t13b``, from a leaf buffer in the west strip at
y = 277.8 um to registers in the channel south of slice 1 (y = 248 um), in the
strip (y = 300 um) and in the channel north of it (y = 356 um). The gates are
split after global placement, and there three of those registers stood over
slice 1:

.. code-block:: text

   u_station1.wb_data_q[27]   global placement  53.1, 299.8   placed   6.9, 299.7
   u_station1.wb_data_q[66]   global placement  58.2, 321.2   placed  58.2, 356.4
   u_station1.wb_data_q[79]   global placement  55.8, 309.2   placed  55.8, 356.4

The split put them in the band of the channel south of the slice, and the
legalizer then moved them up to 47 um to the nearest free row. The top's cells
are now legalized before its gates are split (``flow/place.tcl``). Counted on
the placed databases:

.. list-table::
   :header-rows: 1

   * - Run
     - Gate copies
     - Copies with registers in more than one band
     - Widest copy (half perimeter)
   * - ``build/t13``
     - 67
     - 24
     - 219.3 um
   * - ``build/t17``
     - 68
     - 12, each in two bands that meet at the strip
     - 110.8 um, within one channel

Top: control port pins
----------------------

The seventh pass put the control port's 75 pins at every other M5 track within
the west strip (x = 1.0 to 8.1 um), since at every fourth track they had reached
over slice 0 (``build/t11``, 171 violations there). Its global route demand was
11% above that of ``build/t11``, and taking out either of the pass's two other
changes did not lower it (``build/t14``, ``build/t15``). Taking out the pin row
did (``build/t16``). The pins now stand on two layers within the strip: 47 on M5
at every fourth track, and 28 on M7 at every second track between the strip's
two pairs of M7 supply straps (``flow/sopris_rf.tcl``).

.. list-table:: Global route of the top: demand, overflow and wire length of its first pass, timing after its repair
   :header-rows: 1

   * - Run
     - Change
     - Demand
     - Overflow
     - Wire length (um)
     - Setup (ps)
     - Hold (ps)
   * - ``build/t13``
     - seventh pass
     - 824,403
     - 3,735
     - 519,615
     - +10.6
     - -47.3
   * - ``build/t16``
     - ``build/t13``, pins as in ``build/t11``
     - 736,628
     - 3,423
     - 463,195
     - +2.6
     - -59.9
   * - ``build/t17``
     - ``build/t13``, split on legal places
     - 795,691
     - 3,537
     - 500,767
     - +6.7
     - -37.2
   * - ``build/t18``
     - ``build/t17``, pins on M5 and M7
     - 709,245
     - 3,224
     - 444,871
     - +5.7
     - -42.4

The overflow left is, as before, one gcell of M4 at each of the slices' east
pins.

Top: hold at global route
-------------------------

The ECO's hold buffers broke the top's route twice (``build/t11e``,
``build/t13e``). The global route stage now repairs the top's hold in both
modes before the detailed route (``flow/global_route.tcl``). The resizer routes
the nets it changes again incrementally, and it stopped at the first congested
gcell (GRT-0232) until it was given the same leave to overflow as the stage's
own global route. On the tree stage of ``build/t18`` (``build/t19``):

.. code-block:: text

   [INFO RSZ-0046] Found 152 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -42.419 | -501.980 | u_station1.wb_data_q[78]$_DFF_P_/SI
       final |       0 |     190 |            0 |    +0.0% |   5.023 |   0.000 | u_station2.wb_data_q[111]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 190 hold buffers.

Setup stayed at +5.7 ps.

Routed top (``build/t19``)
--------------------------

``build/t19`` is the top of this pass's flow on the slice ``build/p6`` and the
scheduler ``build/s8``, as ``build/t13b`` was. Its detailed route went 6,618,
1,320, 970, 286 and 225 violations in its first five iterations (``build/t13``:
1,341 after ten) and stood at 93 from its 22nd iteration on. The first run,
with the stage's 64 iterations, was stopped at its 50th with the count
unchanged; the route was made again to 22 iterations (``ROUTE_END_ITER=22``)
and the final stage ran on it without the ECO stage. Of the 93, 89 are M6
shorts where the top's M6 wires end at a partition's west edge
(x = 10.37 to 10.78 um), against the partition's supply pins or its signal
pins, 58 of them in the west strip and 24 beside slice 0:

.. code-block:: text

   Short  srcs: net:VDD net:cfg_rdata[5]  bbox = (10.3680, 452.0320) - (10.5390, 452.0640) on Layer M6
   Short  srcs: net:slice_wb_data\[856\] net:VSS  bbox = (10.3680, 90.1760) - (10.6030, 90.2080) on Layer M6

Sign-off (``signoff run signoff/sopris_rf.toml -j 10 --only
logic,timing,layout,project``, ``build/signoff/sopris_rf_t19``):

.. list-table::
   :header-rows: 1

   * - Check
     - ``build/t13b``
     - ``build/t19``
   * - Setup at SS
     - -3.8 ps
     - met, +36.3 ps
   * - Hold at FF
     - -41.9 ps, 96 endpoints
     - -10.0 ps, 28 endpoints (slice 2's writeback input stage into station 2)
   * - Port register skew at SS
     - 67.1 ps
     - 44.1 ps, passes
   * - Clock slew at TT
     - 158.4 ps at 112 pins (station 1's leaf nets)
     - 98.6 ps at 2 pins (the reset distribution's ``u_reset.sched_rst_n``)
   * - Data slew at SS
     - 5 pins
     - 1 pin, 322.1 ps against 320 ps
   * - Router violations
     - 862 after 12 iterations
     - 93 after 22 (41 shorts by sign-off's trace)
   * - Static IR drop, VDD
     - 2.187%
     - 2.185%

The verdict is SIGNOFF FAIL with 14 checks passing: ``goals`` errs because the
bench was not part of the run, ``record`` fails because the run was not
recorded, and ``levels`` is open because the slice's own run (``build/p6``)
fails. Open: routing, ir, slack (hold), clocks (slew) and electrical. The
function checks, gate simulation, drc and lvs were not run on it.

The project's own checks on ``build/t19`` with its partitions: the cell mix
passes (hold buffers 5.57% of the cell area, SLVT 1.74%, 221,423 cells), the
scan shift simulation passes, and the west and east pin orders equal those of
``build/t13b``. The flat clock report gives 461.9 to 780.7 ps at SS (mean
583.3 ps, skew 318.8 ps) and 294.0 to 524.7 ps at FF (skew 230.7 ps); the
latest sinks are still the slices' bank-channel lanes (slice 3's bank 2
lane 4 at 780.7 ps), and the earliest an SRAM clock pin of slice 2 (461.9 ps).

Flat timing across both levels (``make flat-timing`` on the sign-off output of
the top, ``build/p6`` and ``build/s8``):

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup
     - Hold
   * - SS, functional
     - -7.1 ps, 1 endpoint (slice 0's ``u_lines.g_line[4].g_lane[2]`` gate
       enable); ``build/t13b`` -24.6 ps
     - met, +0.9 ps
   * - SS, shift
     - met
     - met, +7.2 ps
   * - FF, functional
     - met
     - -28.7 ps, 53 endpoints, the scan inputs of the slices' staging lanes,
       the fourth-pass slice's own miss
   * - FF, shift
     - met
     - -9.1 ps, station 3's scan input ``cmd_line_clear_q[2]``

The top's own hold misses flat are now those of shift mode at FF; the rest
belong to the slice ``build/p6``, which has no hold ECO. The comparison with
timing on the partitions' views (``make model-compare``) and the hand-off views
were not made again on ``build/t19``.

Slice: the tree builder's cells out of the bank channel
-------------------------------------------------------

Since the fifth pass the buffers and dummy loads that the tree builder puts
below the bank channel's lane gates joined the channel's placement regions,
and the slice has not routed since (``build/p10``, ``build/p11``). They now
stay outside, as in the fourth pass's slice (``flow/setup.tcl``), and the
legalizer sets them in the row gap between the SRAM rows. Counted in the two
regions after the tree stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree buffers
     - Dummy loads
     - Hold buffers
     - Overflow
     - Global route setup, hold (ps)
   * - ``build/p6``
     - 17
     - 0
     - 924
     - 13
     - -150.8, -45.3
   * - ``build/p10``, ``build/p11``
     - 80
     - 47
     - 1,234
     - 672, 17
     - -123.1, -128.6 (``build/p11``)
   * - ``build/p12``
     - 0
     - 0
     - 227
     - 20
     - +14.9, -41.5

``build/p12`` is the current flow from the placement on: the chains end at
their ports, each SRAM is aimed at its own write registers, and the global
route repairs slew with a 25% margin, none of which the fourth pass's slice
had.

Its detailed route went 27,512, 6,454, 5,743, 311, 7 and 5 violations in its
first six iterations (``build/p6``: 29,237, 6,895, 5,801, 301, 3) and ended,
after the router's 60 iterations, with one: an M2 spacing between bank 3's
SRAM ``u_sram0`` and ``net16672`` at (255.09, 67.01) um. The ECO stage then made
494 flavor swaps, and its hold repair put in 289 buffers for -34.3 ps. That
stage had placed them and started its detailed route 65 minutes later, when it
was stopped to free the machine for the top's route, so its result is not
known. The slice of this pass (``build/p12n``) is the final stage on the
ECO's swapped database, without hold buffers. A second try at the one
violation, the net's wires taken off and routed again (``build/p12f``),
stopped in the router on a pin without access point (DRT-1231), as the hold
ECO of the fourth pass's slice did.

Sign-off of ``build/p12n`` (``signoff run signoff/rf_slice.toml -j 6``,
``build/signoff/rf_slice_p12n``):

.. list-table::
   :header-rows: 1

   * - Check
     - ``build/p6`` (fourth pass)
     - ``build/p12n``
   * - Setup at SS
     - -12.9 ps; scan outputs -86.5 ps
     - met, outputs too
   * - Hold at FF
     - -28.7 ps, 6 endpoints
     - -34.3 ps, 50 endpoints (bank 3's lanes into the operand registers' scan
       inputs; no hold ECO)
   * - Port register skew at SS
     - 171.5 ps
     - 107.7 ps (bank 2's lanes at 454.7 ps against a mean of 347.0 ps)
   * - Clock slew at TT
     - 71.1 ps at 7 pins
     - 79.8 ps at 8 pins
   * - Data slew at SS
     - 1,047 pins, worst 573.5 ps; one pin over its capacitance
     - 400 pins, worst 469.7 ps; capacitance passes
   * - Router violations
     - 0
     - 1
   * - lvs
     - passes
     - passes

Of the 400 slew pins, 264 hang on two placement buffers (BUFx10) that drive
219 and 128 loads, and 105 on four buffers of the scan enable's tree with 53
to 74 flop loads each in the bank channel. Neither the kit's Liberty nor the
SDC limits fanout, so the repair sized these nets on their estimated wires,
and the routed wires came out slower again, past the 25% margin. A fanout
limit in the placement and global route repairs is the next step; it was not
run in this pass.

Slice: lane gates on a feed of their own (trial)
------------------------------------------------

Review case E2 asked for the bank channel's lane gates to be clocked from the
clock pin like the SRAMs. On the placement of ``build/p12`` the tree stage was
run with each bank region's 8 lane gates on a feed buffer in the row gap east
of the region, driven from the clock pin once the trees were built
(``build/p13``, tree stage only, not committed). The lanes came 28 to 76 ps past
the target of 355.3 ps, against 69 to 127 ps past 353.7 ps. The tree stage's
hold repair then put 1,416 buffers in the two regions against 227, and 4,461
in the slice against 3,063, most of them on the western SRAMs' write data,
since the SRAMs are aimed ahead of their write registers and the lanes now
come earlier. That is more than the 1,234 of ``build/p10``, which did not
route, so this was not taken further. With the region feeds of the fifth pass
(``build/p7``, ``build/p8``) and the regions that took the tree builder's cells
(``build/p10``, ``build/p11``) it is the third way tried for the lanes.
