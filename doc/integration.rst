Sopris-RF integration notes
===========================

Sopris-RF is the two-level register file of one GPU processing block. It takes
decoded warp instructions from the issue stage on its west edge, reads up to
three source registers per instruction from its operand cache or from its 32
SRAMs, and presents the operands with the instruction to the execution lanes on
its east edge. Results come back from the lanes on the west edge. The block holds
16 warps of 32 registers of 32 lanes (64 KB), runs at 900 MHz on ``clk`` and has
a register port on its own 100 MHz clock (``cfg_clk``) on the north edge. It is
311.04 um wide and 466.368 um tall in ASAP7, and contains four lane slices
(``rf_slice``, ``u_slice0`` to ``u_slice3``, slice k holding lanes 8k to 8k+7),
the scheduler (``rf_sched``, ``u_sched``) between slices 1 and 2, and the top's
own logic in the channels and the edge strips. The port behaviour is specified
in the Sopris-RF interface document.

The block is not signed off. Each figure below names the run it comes from.
The latest routed top is the fifteenth pass's ``build/r1``, built with its
slice and scheduler from an empty folder on the current RTL, which holds the
mends of the release rule, the release eviction order and the operand
registers at reset entry (``runs/route-15-clock-repeaters.rst``). Its
scheduler says SIGNOFF PASS, its slice SIGNOFF OPEN (hold, port register skew,
clock and data slew, capacitance), and the top SIGNOFF FAIL on 13 router
violations in its north-west corner (routing, drc, lvs) and on hold at 6
endpoints (-13.2 ps); the slice built since with the hold ECO's delay cells
(``build/r1h``) meets setup and hold at its own sign-off and has no top yet.
Figures that a section quotes from earlier tops (``build/t27``,
``build/t22r``, ``build/t13b``, ``build/t11``) say so.

Clocks
------

``clk`` enters on the west edge (M4, y = 237.468 um), as the first pin of the
scheduler's group. The top's tree drives the clock pin of every partition and the
top's own flops: the writeback input stage in the west strip, the spine stations
in the channels and the reset distribution. Each partition has its own tree
behind its pin, and its SRAM clock pins are clocked ahead of the flops that
drive them (30 ps at the slow and the fast corner in the tree stage's estimate;
in the flat clock report of ``build/r1`` each slice's SRAMs come 16.1 ps apart
and about 85 ps before the mean of that slice's flops at SS). In the slice,
clock repeaters keep every clock load within 50 um of its driver, but for 14
pins behind an SRAM either way. ``cfg_clk`` enters on the north edge (M5, x = 1.020 um in ``build/t13b``) and clocks only
the control port and its reset synchronizer in the north-west corner of the top
(77 flops). The two clocks are asynchronous.

The specification allows at most 595 ps from the ``clk`` port to any flop or
SRAM clock pin, with at most 100 ps between the earliest and the latest, at the
slow corner. The insertion report ends with this summary::

   SUMMARY
   Late arrival of the rising edge from the clock port, ps: range over the cells behind the partition
   clock pins, range over the SRAM clock pins, and min, max and mean over every flop on the clock.
   corner mode   clock    partition_pins      sram_pins  flop_min  flop_max flop_mean   flops
   SS     func   clk         227.6-293.1    500.2-543.5     536.4     783.5     599.7   37620
   SS     func   cfg_clk            none           none      98.6     101.7     100.2      77
   SS     shift  clk         227.6-293.1    500.2-543.5     536.4     783.5     599.7   37620
   SS     shift  cfg_clk            none           none      98.6     101.7     100.2      77
   FF     func   clk         133.6-213.5    310.8-368.3     319.9     520.5     385.1   37620
   FF     func   cfg_clk            none           none      53.8      56.8      55.5      77
   FF     shift  clk         133.6-213.5    310.8-368.3     319.9     520.5     385.1   37620
   FF     shift  cfg_clk            none           none      53.8      56.8      55.5      77

These figures come from ``make insertion-report`` on the sign-off output of the
fifteenth pass's routed top (``build/r1``, ``runs/route-15-clock-repeaters.rst``)
with its slice and scheduler. They are outside both limits at the slow corner
(open items below). The trunk reaches the partition clock pins at 228 to
293 ps at the slow corner. The 783.5 ps maximum belongs to slice 0's
bank-channel lanes: inside each slice the registers spread over 192.6 ps, and
the SRAMs come about 90 ps before their slice's mean; the top's own flops come
at 536.4 to 627.1 ps and the scheduler's at 548.1 to 609.5 ps. The twelfth
pass's top (``build/t27``, before the RTL mends and the slice's clock
repeaters) gave 484.0 to 702.6 ps. The shift mode gives the same tree as the functional mode. Its figures
are taken with the case analysis on ``scan_en`` lifted, since OpenSTA stops the
clock at a clock gate whose test enable is held high.

The port budgets below count from the mean clock arrival at the block's flops,
so the chip's clock tree must clock the neighbors' port registers at that
insertion delay for each corner. In the run above it is 563.3 ps at SS and
361.1 ps at FF on ``clk``, and 96.1 ps and 53.3 ps on ``cfg_clk``.

``make insertion-report`` writes
``$(BUILD_DIR)/handoff/insertion/insertion_report.rpt``. For each corner and
mode it lists every partition clock pin (by the first cell inputs behind it,
since a partition pin has no arrival of its own in the flat netlist), every SRAM
clock pin, and the early and late range over each partition's flops and the
top's own flops, for both clocks. The summary above closes the file. The target
fails, and writes no summary, when a corner's SPEF is missing, a clock is ideal
or a pin is reached by no clock.

Port timing
-----------

Every core port is timed on ``clk`` and every control port on ``cfg_clk``. The
delays are what the block allows outside its pins, at the slow corner with 5%
on-chip variation, 30 ps of setup and 10 ps of hold uncertainty. Every minimum
delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Dir
     - Clock
     - Max delay, functional (ps)
     - Max delay, shift (ps)
   * - ``instr_valid``, ``instr_data``
     - west
     - in
     - ``clk``
     - 440
     - 4,000
   * - ``instr_ready``
     - west
     - out
     - ``clk``
     - 440
     - 4,000
   * - ``wb_valid``, ``wb_warp``, ``wb_reg``, ``wb_mask``, ``wb_data``
     - west
     - in
     - ``clk``
     - 610
     - 4,000
   * - ``op_valid``, ``op_tag``, ``op_src0`` to ``op_src2``
     - east
     - out
     - ``clk``
     - 445
     - 4,000
   * - ``scan_en``, ``scan_in[21:0]``
     - see Scan
     - in
     - ``clk``
     - 444
     - 4,000
   * - ``scan_out[21:0]``
     - see Scan
     - out
     - ``clk``
     - 444
     - 4,000
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - north
     - in
     - ``cfg_clk``
     - 5,000
     - 5,000
   * - ``cfg_ack``, ``cfg_rdata``
     - north
     - out
     - ``cfg_clk``
     - 5,000
     - 5,000
   * - ``scan_in[22]``, ``scan_out[22]``
     - see Scan
     - in, out
     - ``cfg_clk``
     - 4,000
     - 4,000

The budgets count from the clock edge at the block's flops, not at the ``clk``
pin. The SDC takes as reference pin the flop whose arrival is nearest the mean
arrival of the clock, so the insertion delay costs the neighbors nothing (design
review case S2). A neighbor register clocked at that mean has the full budget,
and any difference between the two arrivals comes out of it. ``scan_en`` is held
by case analysis in both modes (low in functional operation, high in shift), so
its budget binds nothing.

The resets are not timed against a clock edge. ``rst_n`` and ``cfg_rst_n`` each
reach only their two-flop synchronizer, bounded to 1,000 ps from the pin, with
no hold check.

The block assumes a ``BUFx2_ASAP7_75t_R`` driving every input and 4 fF on every
output.

Pin orders
----------

``make pin-order`` reads the top's final database and writes one CSV file per
edge into ``$(BUILD_DIR)/handoff/pin_order``: ``west.csv``, ``east.csv``,
``north.csv`` and, while pins remain there, ``south.csv``. Each row gives a pin's
order along the edge (from the north on the west and east edges, from the west on
the north and south edges), its name, direction, layer, side and centre in um.
The target fails when a port has no placed pin or a pin is off the die boundary.
Every signal pin is on M4 on the west and east edges and on M5 on the north and
south edges. The first-pass top has 1,134 pins on the west edge, 3,137 on the
east edge, 73 on the north edge and the 47 scan pins on the south edge. With the
scan ports beside their partitions, the routed tops of the third and fifth passes
(``runs/route-03-third-pass.rst``, ``runs/route-05-clock-structure.rst``) have
1,147 on the west edge, 3,169 on the east edge, 75 on the north edge and none on
the south edge.

West edge
~~~~~~~~~

From the north, the west edge carries:

.. list-table::
   :header-rows: 1

   * - Order
     - Pins
     - y (um)
   * - 1 to 264
     - writeback lanes 0 to 7, beside slice 0
     - 439.692 to 364.380
   * - 265 to 528
     - writeback lanes 8 to 15, beside slice 1
     - 354.012 to 252.876
   * - 529 to 606
     - ``clk``, ``rst_n``, ``instr_valid``, ``instr_ready``, ``instr_data[0:63]``,
       ``wb_valid``, ``wb_warp[0:3]``, ``wb_reg[0:4]``, beside the scheduler
     - 237.468 to 230.076
   * - 607 to 619
     - ``scan_en`` and the scan ports of the chains at the scheduler's height
     - 229.980 to 228.828
   * - 620 to 883
     - writeback lanes 23 down to 16, beside slice 2
     - 213.468 to 112.332
   * - 884 to 1,147
     - writeback lanes 31 down to 24, beside slice 3
     - 101.916 to 0.780

These positions come from ``make pin-order`` on the seventh pass's routed top
(``build/t13b``, ``runs/route-07-gate-bands.rst``), and are the same as the
sixth and fifth passes'.

Each lane's group is its ``wb_mask`` bit and its 32 ``wb_data`` bits, about
0.384 um apart. In slices 0 and 1 a lane runs from north to south as
``wb_mask[i]``, ``wb_data[32i]`` to ``wb_data[32i+31]``. In slices 2 and 3 the
whole band is reversed, so that from the north lane 23 reads ``wb_data[767]``
down to ``wb_data[736]`` and then ``wb_mask[23]``.

The order follows the lanes of each slice because a result lane goes only to the
slice that holds it, so each slice's 264 writeback pins sit level with that
slice and its input registers, and no writeback wire crosses another slice's
band. Slices 2 and 3 are mirrored north to south, so that their command edge
faces the scheduler, and their bands are mirrored with them. Every slice then
sees its lanes in the same order from its outer edge towards its command edge,
and the wires from the pins to its station are alike in all four copies of the
one slice netlist. The issue stage's pins are in the middle, level with the
scheduler that captures them.

East edge
~~~~~~~~~

The operand pins follow the same rule. Each ``op_src`` pin is level with the
slice pin that drives it: slices 0 and 1 from lane 0 at the north, each lane as
``op_src0``, ``op_src1`` and ``op_src2`` with rising bit numbers, then
``op_valid`` and ``op_tag[0:63]`` beside the scheduler (y = 236.220 to
230.076 um), then slices 2 and 3 mirrored, from lane 23 and ``op_src2[767]`` at
the north.

Power
-----

The block is fed from flip-chip bumps through its M9 straps, which are its only
supply pins. The grid is built in ``flow/floorplan.tcl``:

- M9 straps 2.0 um wide, one per rail every 50 um, VSS at x = 12.5 um and VDD at
  x = 37.5 um, each under a bump column.
- M8 straps 2.0 um wide, one per rail every 10 um. The top routes no signal on M8
  or M9.
- M7 strap pairs every 5.4 um, joined to the partitions' M6 grid, and M1 and M2
  rails for the top's own cells.

The bumps are 16 um pads at 50 um pitch per rail, with the VDD pads 25 um from the
VSS pads in both directions: 54 VDD pads and 60 VSS pads over the die. The
sign-off configuration of the top feeds each pad at points along the M9 strap
under it. The offset of 25 um in y is our assumption, since the straps fix only
x, and the chip's bump map must match it.

The specification allows 3% static IR drop per rail for the whole block. We share
it as 1% inside each partition and 2% at the top, since the drops add. The
figures so far:

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Run
   * - Top, sign-off ``ir`` (first pass)
     - 1.56%
     - 1.43%
     - ``runs/signoff-01-first-pass.rst``
   * - Top, placed, estimate with 3.0 mW per SRAM
     - 1.37%
     - 1.46%
     - ``runs/ir-02-top-grid.rst``
   * - Slice, sign-off ``ir`` (first pass)
     - 0.69%
     - 0.82%
     - ``runs/signoff-01-first-pass.rst``

The drop is counted from the pads down, so the chip's package and bump drop is
not in these figures. The top's sign-off power check gave 235.2 mW at the typical
corner (``runs/signoff-01-first-pass.rst``), and the vectorless estimate of the
whole block behind the IR runs is 207.3 mW (``runs/ir-02-top-grid.rst``).

Resets
------

Both resets are asynchronous inputs. Each is synchronized by two flops on its own
clock. The core reset then passes one distribution register per partition, so
that every partition leaves reset at the same edge. The minimum low times, the
power-up and clock rules, the edges at which each reset acts, the quiet period
after a core reset and a transfer that meets a reset are specified in the
Sopris-RF interface, section Resets.

Scan
----

The block has 23 scan chains with full scan. ``scan_en`` high shifts every chain
by one bit per ``clk`` edge, or per ``cfg_clk`` edge for chain 22. Shift runs at
100 MHz and ``scan_en`` must be low in functional operation.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Chains of
     - Clock
   * - 4k+3 to 4k, k = 0 to 3
     - lane slice k
     - ``clk``
   * - 19 to 16
     - scheduler
     - ``clk``
   * - 21, 20
     - top
     - ``clk``
   * - 22
     - top, control port
     - ``cfg_clk``

The seventh pass's routed top with its partitions (``build/t13b``) has 37,697
scan flops on 23 chains, and its longest chain holds 1,912 of them. A shift
simulation of its final netlists through every chain passes in 1,976 cycles
(``runs/route-07-gate-bands.rst``), as it did on the sixth and fifth passes'.

In the first-pass top every scan pin is on the south edge, from x = 1.980 um at
0.192 um pitch: ``scan_en``, then ``scan_in[0:22]`` and ``scan_out[0:22]``. The
floorplan now puts each chain's pins beside the partition that holds it (the
implementation plan, section Floorplan), and the pin-order files list them under
whichever edge holds them.

Control port
------------

The control port is a four-phase request and acknowledge handshake on
``cfg_clk`` into the block's register map (Sopris-RF interface, sections Control
port and Registers). Its pins are on the north edge in this order from the west.
In ``build/t19`` and ``build/t21`` the first 47 stand on M5 at every fourth track (0.192 um)
from x = 1.020 um to 9.852 um, and the last 28, from ``cfg_rdata[6]`` on, on M7
at every second track (0.128 um) from x = 2.256 um to 5.712 um, between the
west strip's M7 supply straps (``runs/route-08-legal-split.rst``). The order
from the west is the list below on each layer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cfg_clk``
     - in
     - 1
     - Control clock, 100 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - Control reset, active low
   * - ``cfg_req``
     - in
     - 1
     - Request
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 4
     - Register address
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - Acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid while ``cfg_ack`` is high after a read

The host holds ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` from the edge at
which ``cfg_req`` is first sampled high until ``cfg_ack`` is high, then lowers
``cfg_req``, and may raise it again in the cycle after ``cfg_ack`` is sampled
low. Every ``cfg_`` input is registered on ``cfg_clk`` before it crosses to the
core, and only the registered request crosses through a synchronizer.

Hand-off views
--------------

``make views`` writes the hand-off views of every level into
``$(BUILD_DIR)/views``: GDS, LEF, the Verilog netlist, Liberty and SPEF at the
slow and fast corners, and the SDC of each mode, with a manifest that names the
source database and the commit of every file. It rebuilds what is out of date
first, through the stages of each level. The two hand-off reports are built
alike:

.. list-table::
   :header-rows: 1

   * - Command
     - Output
   * - ``make views``
     - ``$(BUILD_DIR)/views``, with its manifest
   * - ``make insertion-report``
     - ``$(BUILD_DIR)/handoff/insertion/insertion_report.rpt``
   * - ``make pin-order``
     - ``$(BUILD_DIR)/handoff/pin_order/*.csv``

Note that the kit has no layout for the SRAM (``fakeram7_64x256``), so its cell is
empty in every GDS, and its Liberty view is a typical one used at both corners
(the SDC derates it by 10% each way). Timing that rests on the SRAM is therefore
an estimate.

Timing on the partitions' views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command does not judge a partition's Liberty view against its
layout. ``make model-compare`` times the top on the partitions' Liberty views
from the views folder and flat on every level's netlist and SPEF, at each
corner, and tabulates the worst slack of each path group. Its first run was on
the sixth pass's top (``build/t11`` with ``build/p6`` and ``build/s8``; views
written from those databases, ``runs/route-07-gate-bands.rst``), functional
mode, group ``clk``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - On the views
     - Flat, paths the views also time
     - Flat, the views' worst path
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

The ``cfg_clk`` and ``path delay`` groups agree to 0.1 ps. The views were
optimistic for setup at SS in two ways. The flat setup miss ran from the
control bridge into the scheduler's CSR counters, behind 212 um of top wire
without a repeater into the scheduler's ``csr_addr`` pins, and the views did
not show it as the worst path. And the views' own worst path, ``wb_valid``
into a writeback gate's enable, read 18.8 ps worse flat.

The seventh pass's top (``build/t13b``), whose repeaters toward a partition no
longer join the control port's placement region, was compared the same way:

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - On the views
     - Flat, paths the views also time
     - Flat, the views' worst path
   * - SS
     - setup
     - -3.6 ps
     - -24.6 ps
     - -24.6 ps
   * - SS
     - hold
     - -17.6 ps
     - -17.6 ps
     - -17.6 ps
   * - FF
     - setup
     - +184.3 ps
     - +150.7 ps
     - +150.7 ps
   * - FF
     - hold
     - -41.9 ps
     - -41.9 ps
     - -41.9 ps

The ``csr_addr`` miss is gone, hold agrees to 0.1 ps, and the worst setup path
is now the same in both, ``wb_valid`` into a writeback gate's enable, 21.0 ps
worse flat. Both sessions read the same SDC, whose input budgets count from the
register nearest the mean clock arrival of the registers the session sees, and
the partitions' registers are inside their Liberty cells in one session and not
in the other; whether that is the whole difference was not checked. Until the
comparison agrees, integrate against the flat figures in the run records.

The eleventh pass's top (``build/t26``, with ``build/p14s`` and ``build/s8``;
views written from those databases by ``make views``'s commands one by one,
``build/t26/views``), whose ECO swapped the paths into the partitions against
80 ps more setup uncertainty, was compared the same way (group ``clk``,
functional mode; ``runs/route-11-eco-reroute.rst``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - On the views
     - Flat, paths the views also time
     - Flat, the views' worst path
     - Flat, all paths
   * - SS
     - setup
     - +14.8 ps
     - +17.8 ps
     - +17.8 ps
     - +1.1 ps
   * - SS
     - hold
     - +8.3 ps
     - +4.2 ps
     - +8.0 ps
     - +4.2 ps
   * - FF
     - setup
     - +178.4 ps
     - +165.3 ps
     - +165.3 ps
     - +165.3 ps
   * - FF
     - hold
     - -2.2 ps
     - -10.4 ps
     - +2.8 ps
     - -10.4 ps

At the top's boundary the views now read setup at SS 3.0 ps worse than flat
timing, and hold at FF 8.2 ps better: the scheduler's outputs into the stations,
which the top's ECO does not mend with buffers. The flat setup figure of
+1.1 ps lies inside the scheduler (``u_slots.slot_warp_hot[4]`` into a warp
buffer head; +0.2 ps in the scheduler's own sign-off, ``build/s8``). The model session's hold (-2.2 ps) differs from
the sign-off command's (-1.9 ps) on the same views; the two read different
extractions.

The twelfth pass's top (``build/t27``, with ``build/p16b`` and ``build/s10b``;
views written by ``make views``'s commands one by one, ``build/t27/views``),
whose scheduler reads its outputs into the stations with the stations' hold
requirement, was compared the same way (group ``clk``, functional mode;
``runs/route-12-hold-margins.rst``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - On the views
     - Flat, paths the views also time
     - Flat, the views' worst path
     - Flat, all paths
   * - SS
     - setup
     - +14.8 ps
     - +14.1 ps
     - +14.1 ps
     - +5.5 ps
   * - SS
     - hold
     - +8.3 ps
     - +3.8 ps
     - +3.8 ps
     - +3.8 ps
   * - FF
     - setup
     - +178.4 ps
     - +165.0 ps
     - +165.0 ps
     - +165.0 ps
   * - FF
     - hold
     - +0.2 ps
     - +0.2 ps
     - +0.2 ps
     - +0.1 ps

At FF the views and flat timing now agree on hold at the boundary; the
scheduler's outputs into the stations, which the views read 9.7 ps better than
flat timing, are no longer the worst paths. At SS the views read hold 4.5 ps
better and setup 0.7 ps better than flat timing at the boundary. The flat setup
figure of +5.5 ps lies inside the scheduler (``u_slots.slot_warp_hot[14]`` into
a warp buffer head; +4.4 ps in the scheduler's own sign-off, ``build/s10b``),
and the flat hold figure of +0.1 ps inside the slices (scan links into
``u_operand.g_source[1].source_q[250]``).

Open items
----------

Every miss stands in ``signoff/pending`` with its figure and the run that
measured it, and that list is the complete one. The items that matter to
integration, as measured on the fifteenth pass's builds, on the current RTL:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Clock insertion and skew
     - 500.2 to 783.5 ps at SS and 283.3 ps of skew, flat (``build/r1``). The
       latest sinks are each slice's bank-channel lanes; inside a slice the
       registers spread over 192.6 ps
     - ``runs/route-15-clock-repeaters.rst``
   * - Setup and hold of the partitions
     - scheduler met, SIGNOFF PASS (``build/r1``, setup +1.4 ps, hold
       +0.1 ps); slice ``build/r1`` setup met (+8.7 ps), hold missed (-9.9 ps
       at 14 endpoints); slice ``build/r1h`` (hold ECO with delay cells) setup
       +8.1 ps and hold +0.2 ps; both slices open on port register skew
       (154.3 ps), clock slew (9 pins), 101 slew pins and 1 capacitance pin
     - ``runs/route-15-clock-repeaters.rst``
   * - The top's timing
     - setup met (+19.3 ps), hold missed (-13.2 ps at 6 endpoints, from
       ``scan_in[2]`` into slice 0) on the partitions' views; clock checks and
       electrical checks met (``build/r1``)
     - ``runs/route-15-clock-repeaters.rst``
   * - The top's routing, drc and lvs
     - 13 router violations in the north-west corner (x = 0.8 to 13.3 um,
       y = 398 to 441 um) on the control port's and the west strip's nets:
       routing fails, drc fails M6.AUX.3 at 2 points (301 of 1,504 windows,
       as the sign-off command checks a die of this size) and lvs finds two
       shorts to the supplies (``build/r1``)
     - ``runs/route-15-clock-repeaters.rst``
   * - Static IR drop
     - 2.213% VDD against 2% (``build/r1``, at slice 3)
     - ``runs/route-15-clock-repeaters.rst``
   * - Hold buffers and SLVT share
     - 3.35% of the cell area against 10%, SLVT 2.06% of cells against 32%,
       met (``build/r1`` with its partitions)
     - ``runs/route-15-clock-repeaters.rst``
   * - Flat timing across the levels
     - shift mode met at both corners; functional mode missed, setup -0.2 ps
       at SS and hold -4.8 ps at FF inside the slices (``build/r1``)
     - ``runs/route-15-clock-repeaters.rst``
   * - Timing on the partitions' views against flat timing
     - compared on the twelfth pass's ``build/t27`` only (see Hand-off
       views); ``make model-compare`` was not run on ``build/r1``
     - ``runs/route-12-hold-margins.rst``

The insertion report above and the pin orders were made from ``build/r1``
(``make insertion-report``, ``make pin-order``).
