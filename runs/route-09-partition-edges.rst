Ninth pass: M7 bands at the partition edges, the slice's fanout limit
=====================================================================

The eighth pass left the top (``build/t19``) with 93 router violations that 50
iterations did not clear, a clock slew of 98.6 ps at the reset distribution's
register and hold -10.0 ps at FF, and the slice (``build/p12n``) with 400 slew
pins and a hold ECO that had not finished. This pass found the cause of the
top's shorts in its global-route cells, blocked M7 at the partitions' west and
east edges, moved the top's registers at a channel's west end onto the strip's
tree, built the top on the eighth pass's slice, and gave the slice a fanout
limit.

Top: shorts at the partition edges
----------------------------------

Of ``build/t19``'s 93 violations, 89 were M6 shorts within 0.9 um of a slice's
west edge (55) or east edge (34), between a top net and the slice's M6 supply
pins or its obstruction:

.. code-block:: text

   violation type: Short
     srcs: net:u_station3.wb_data\[155\] net:VSS
     bbox = (10.3680, 90.3040) - (10.5390, 90.3360) on Layer M6
   violation type: Short
     srcs: net:net4005 net:VSS
     bbox = (306.0370, 191.1040) - (306.7200, 191.1360) on Layer M6

Each belongs to a V6 via that the router put on an M7 track inside the slice:
``u_station3.wb_data[155]`` runs on M6 from the strip to x = 10.512 um and up to
M7 there, 0.144 um inside slice 3. The slices' obstructions end at M6, so M7
over them is free, and the global route's cells (0.57 um) that straddle a
slice's edge offer M6 outside and M7 inside. The routed database had 40 such
vias inside the slices, 26 at the west edges and 13 at the east edges, from
0.08 to 0.85 um inside, and one 2.8 um inside.

The top now gets an M7 routing obstruction 1.2 um wide, two global-route cells,
inside each partition's west and east edge before its global route
(``flow/global_route.tcl``). A first trial with 0.6 um (``build/t20``) would have
left the 10 vias that lay 0.66 to 0.85 um inside (review case G1), and was
stopped after three iterations of its detailed route in favour of 1.2 um
(``build/t21``).

Top: the reset register's clock
-------------------------------

The register ``u_reset.sched_rst_n`` drives the scheduler's reset pin from
x = 10.69 um, 0.3 um east of the partitions' west edge, at the west end of the
channel north of the scheduler. The trunk put it in that channel's group, and
its leaf net came from a buffer 112 um east (``clknet_4_2__leaf_top_register_clock_channel_3``,
14 loads). A register within 20 um of the west edge now joins the west strip's
group of its band (``flow/clock_trunk.tcl``). In ``build/t21`` its leaf buffer
stands 1.5 um west of it and drives it alone
(``clknet_1_1__leaf_top_register_clock_west_3``).

Top: hold margin at global route
--------------------------------

With a margin of 5 ps the hold repair at global route left +4.9 ps on
``build/t19``, and sign-off read -10.0 ps at FF once routed. The margin is now
15 ps. On ``build/t21`` the repair found 923 endpoints under the margin, worst
-37.3 ps at ``u_station2.wb_data_q[66]/SI``, and left +7.4 ps with 4 buffers
(RSZ-0064: not all within the margin).

.. list-table:: Top global route, SS and FF together
   :header-rows: 1

   * - Run
     - Slice
     - M7 band
     - M6 overflow
     - Total overflow
     - Setup (ps)
     - Hold (ps)
   * - ``build/t19``
     - ``build/p6``
     - none
     - 192
     - 3,224
     - +5.7
     - +4.9
   * - ``build/t20``
     - ``build/p12n``
     - 0.6 um
     - 104
     - 3,285
     - -10.0
     - +7.4
   * - ``build/t21``
     - ``build/p12n``
     - 1.2 um
     - 69
     - 3,264
     - +2.6
     - +7.3

The rest of the overflow is, as before, M4 at the slices' east pins, on the
gcell edge at the slice's boundary (capacity 0).

Routed top (``build/t21``)
--------------------------

``build/t21`` is the top on the slice ``build/p12n`` and the scheduler
``build/s8``, built by the stage scripts at 5 threads from the tree stage of
``build/t20``. Its detailed route went 6,986, 1,291, 1,044, 322, 117, 88 and 69
violations in its first iterations, stood between 24 and 37 from the 11th on,
and ended at 24 after 60. The final stage ran on the routed database without
the ECO stage, as for ``build/t19``.

.. code-block:: text

   violation type: Short
     srcs: inst:u_slice1 net:net16681
     bbox on M6 at the west edge of slice 1 (10.368, 275.264)
   net16681: M7 at x = 13.136 um from the channel (y = 250.768 um) to
             y = 275.280 um over slice 1, then M6 west across the edge

The bands took the vias out of their first 1.2 um. Of the 24 left, 21 are
shorts and 3 are M4 spacings at slice 0's west pins, all within 2.7 um of a
partition's west edge or 1.3 um of the scheduler's east edge: the router now
comes down from M7 just beyond a band and runs M6 out across the edge, where
the global route had overflowed M6 (69). That overflow, not the gcell at the
edge, is the cause left.

Sign-off (``signoff run signoff/sopris_rf.toml -j 10 --record --only
logic,timing,layout,project,bench``, ``build/signoff/sopris_rf_t21``) gives
SIGNOFF FAIL with 16 checks passing. The one failure is the pending row of
``clocks``, whose items now all pass, so the row was removed. ``lvs`` ran on
its own (below), ``drc`` did not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/t19``
     - ``build/t21``
   * - Setup, SS
     - +36.3 ps
     - +29.1 ps
   * - Hold, FF
     - -10.0 ps (28 endpoints)
     - -7.1 ps (20 endpoints, slice 2's writeback input stage into station 2)
   * - Clock slew, TT
     - 98.6 ps at 2 pins
     - within 60 ps, ``clocks`` passes
   * - Slew pins, SS
     - 1 (322.1 ps)
     - 5 (worst 338.3 ps at ``place8122/A``)
   * - Router violations
     - 93 after 22 iterations
     - 24 after 60
   * - IR, VDD
     - 2.185%
     - 2.180% at slice 3
   * - Goals
     - error, no bench in the run
     - pass

The cell mix of ``build/t21`` with its partitions passes: 219,110 cells, SLVT
1.89%, hold buffers 4.66% of cell area (``build/t19``: 5.57%). The west, east
and north pin orders were written again from ``build/t21``.

The ECO stage then ran on the routed database (``build/t21e``). Extracted, the
database read setup +27.7 ps and hold -8.5 ps; 80 hold swaps to slower flavors
took hold to -0.1 ps. Its hold ECO (65 buffers, 793 nets routed again) was
stopped at the start of its detailed route, since the ECO's buffers had broken
the top's route twice before, so the swapped database stands (FLW-0092). The
swaps change no wire, so its routing is that of ``build/t21``.

Sign-off of ``build/t21e`` (same command, ``build/signoff/sopris_rf_t21e``) meets
setup (+29.1 ps at SS) and hold (+0.1 ps at FF) in both modes and at every
corner, and its clock items all pass (port register skew 49.6 ps, clock slew
52.5 ps at TT). The pending rows of ``slack`` and ``clocks`` were removed. What
is left open at the top is routing (24), electrical (5 slew pins), IR (2.180%)
and levels; drc was not run.

``lvs`` ran alone on ``build/t21`` (``--only lvs -j 4``, 32 minutes): one short,
which joins VDD, VSS, ``_1421_`` and ``cfg_rdata[15]`` at the route's violations
at slice 0's west edge; the other six items, opens among them, pass.

Flat checks of the top
----------------------

On the sign-off output of ``build/t21`` with ``build/p12n`` and ``build/s8``,
the flat clock report gives 503.6 to 709.7 ps at SS (mean 577.2 ps, skew
206.1 ps) and 304.6 to 477.6 ps at FF (skew 173.0 ps). The eighth pass gave
461.9 to 780.7 ps and 318.8 ps. Each slice's flops spread over 151 ps, its
bank-channel lanes last, and the top's own flops come at 506.4 to 601.2 ps.
The insertion report of the same run is quoted in the integration notes. The
scan shift simulation of ``build/t21`` passes (1,976 shift cycles).

Flat timing of ``build/t21e`` (``make flat-timing`` on its sign-off output with
the partitions' sign-off output):

.. code-block:: text

   slow func setup wns 1.1 ps tns 0.0 ps        slow func hold wns 13.3 ps
   slow shift setup wns 746.4 ps                slow shift hold wns 16.6 ps
   fast func setup wns 155.4 ps                 fast func hold wns -34.3 ps tns -2293.6 ps
   fast shift setup wns 872.0 ps                fast shift hold wns -5.0 ps tns -38.7 ps

Every hold miss at FF lies inside a slice: the scan inputs of ``build/p12n``'s
operand registers, lanes and line valid bits, as in that slice's own sign-off
(-34.3 ps). No path of the top misses, and setup passes flat in both modes.

Slice: fanout limit
-------------------

The slice's repair at placement and global route now has a fanout limit of 32
(``flow/setup.tcl``), for the flow only; the sign-off constraints set none.
Slew violators at the slice's global route went from 167 to 32, the worst
549.3 ps at ``place13301/A`` (``build/p14`` against ``build/p12``). The
placement repair met 108 fanout violations and added 737 buffers in 182 nets,
and setup at placement went from +44.5 ps to +42.3 ps.

Slice: the hold ECO
-------------------

The hold ECO of ``build/p12`` was tried again on its swapped database
(``build/p12h``). Its first attempt was still in the global router's maze route
45 minutes after the repair (289 buffers), since the incremental update had no
leave to overflow. With that leave (``flow/eco_hold.tcl``) it reached the
detailed route, which stopped once on a pin without access point (DRT-1231 at
``u_fifo.g_entry[4].entry_q[117]/SE``) and started again with that net's wires
removed. It then went 34,906, 13,283 and 12,847 violations in its first three
iterations over 50 minutes, and was stopped for machine time. The 2,042 nets
that it routes again lie in bank 3's lanes and the operand registers, where the
slice's global route already overflows, so the buffers' nets cannot be routed
without moving others.

Slice ``build/p14``
-------------------

``build/p14`` is the slice flow from placement on with the fanout limit, built
by ``make abstract-rf_slice`` at 8 threads. Its detailed route went 28,432,
7,258, 5,948, 280, 19 and 2 violations in its first iterations and ended at 2
after 64, both M2 spacings between bank 3's ``u_sram0`` and a wire at its west
edge (x = 255.089 um), where ``build/p12`` also left its one violation. The ECO
made 653 flavor swaps (536 faster, 117 slower), which took the routed database
from setup -95.6 ps and hold -13.5 ps to setup +15.9 ps and hold -5.4 ps. Its
hold ECO was stopped at its start, after ``build/p12h``, so the swapped database
stands (FLW-0092).

Sign-off (``signoff run signoff/rf_slice.toml -j 6 --record``,
``build/signoff/rf_slice_p14``) gives SIGNOFF FAIL with 22 checks passing; the
one failure is the ``record`` row that the recorded figures made stale, and the
rest is open. drc, lvs, bench, gate simulation and mutants pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/p12n``
     - ``build/p14``
   * - Setup, SS
     - +3.5 ps
     - +16.1 ps
   * - Hold, FF
     - -34.3 ps (50 endpoints)
     - -5.4 ps (4 endpoints, bank 1's lane 4 into the writeback FIFO's scan
       input)
   * - Slew pins, SS
     - 400, worst 469.7 ps
     - 47, worst 510.8 ps
   * - Capacitance pins, SS
     - 0
     - 2, worst 26.2 fF against 23.0 fF
   * - Port register skew, SS
     - 107.7 ps
     - 107.7 ps (bank 2's lane 6 at 456.1 ps against a mean of 348.4 ps)
   * - Clock slew, TT
     - 79.8 ps at 8 pins
     - 79.7 ps at 7 pins
   * - Router violations
     - 1
     - 2
   * - Cell area
     - 6,803 um2
     - 6,869 um2

The slew pins left are loads of low-fanout nets with long routed wires, such as
``_36833_`` (AO21x2) at (40.3, 37.5) um driving ``place13301`` across the
western banks. The fanout limit does not reach them, and the repair at global
route sized them on wires shorter than the routed ones.

Not run or not finished
-----------------------

- The hold ECO of ``build/p12h`` and ``build/p14``, as above.
- A second route of bank 3's two M2 spacings.
