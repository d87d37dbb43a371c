Sopris-RF implementation plan
=============================

Sopris-RF is the two-level register file of one processing block. It keeps 16
resident warps of 32 registers (1,024 bits each) in 32 SRAMs and delivers three
source operands and the instruction per cycle. An operand cache of three
1,024-bit lines per active warp sits in front of the banks. We build it in ASAP7
at 900 MHz (1.111 ns) as one top and two hardened partitions. The port-level
behaviour is specified in the interface document. This page is the
implementation: levels, data organisation, pipeline, the command bundle between
the partitions, floorplan, clocks and power.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
   * - Lane slice
     - ``rf_slice``
     - ``u_slice0`` to ``u_slice3``
     - 25,000 and 8 SRAMs
   * - Scheduler
     - ``rf_sched``
     - ``u_sched``
     - 19,000
   * - Top
     - ``sopris_rf``
     -
     - 10,000 of its own

The sizing parameter is ``ACTIVE_WARPS`` in ``rf_pkg`` (2 to 4). It sets the number
of cache lines (``3 * ACTIVE_WARPS``) and the width of the line selects.
``WB_DEPTH`` is 12. The first synthesis gave 41,074 cells per slice and 19,959 in
the scheduler at 3, and 34,302 and 17,467 at 2, so the block comes to about
187,000 cells at 3 and 158,000 at 2.
We set ``ACTIVE_WARPS`` to 2, the setting nearest the planned 129,000. Both
figures are above the plan's estimate, which the run record of the first
synthesis explains.

Data organisation
-----------------

- Slice k holds lanes 8k to 8k+7. One 256-bit SRAM row is one warp register for
  that slice.
- Register r of warp w lives in bank ``(r + w) mod 4``, at row ``{w, r[4:2]}``.
  Row bit 6 selects one of the bank's two ``fakeram7_64x256`` and bits 5:0 are
  the SRAM address. For a fixed warp, (bank, row) is a one-to-one map of the
  register number, so two different registers never share a row.
- All four slices receive the same command in the same cycle and hold the same
  line and bank state for their own lanes. The scheduler makes every decision.
  A slice keeps only FIFO pointers, lane-valid bits and command pipeline
  registers.

Pipeline
--------

Edges are counted from the capture edge E0.

.. list-table::
   :header-rows: 1

   * - Edge
     - All sources hit
     - A source reads a bank
   * - E0
     - instruction written to its warp buffer (or held at capture)
     - same
   * - E1
     - issue register loaded (slot choice, scoreboard)
     - same
   * - E2
     - tag register loaded (tags, LRU, bank arbitration, credits)
     - same
   * - E3
     - spine station
     - spine station
   * - E4
     - slice output registers, ``op_valid``
     - SRAM clock edge
   * - E5
     -
     - read bus register
   * - E6
     -
     - output registers and line fill, ``op_valid``

This gives 4 and 6 cycles against the limits of 6 and 8. The spare cycles are
held for timing.

Scheduler
---------

Capture and buffers
~~~~~~~~~~~~~~~~~~~

Each warp has a two-entry instruction buffer. An instruction is written into its
warp's buffer at the capture edge when the buffer has room and nothing older is
held at the capture stage. Otherwise it goes to the capture register, or to the
skid register behind it. Both drain in order into their warps' buffers.
``instr_ready`` is registered and is high only when the skid register will be
free, so the transfer that lands while ready is falling still has a place (R15).
``instr_ready`` is low in reset and in the quiet period.

Issue
~~~~~

The issue register holds the instruction in the tag stage, and a next register
can hold one more behind it. Candidates are the buffer heads of the active slots'
warps that are not draining or being released. A candidate passes the scoreboard
when none of its valid sources and its valid destination is pending. Among
passing candidates the slots are served round robin. A candidate is selected in
every cycle in which the next register is empty, so the selection and the pop
depend on registered state only and never wait for the tag stage. At the
selection edge the destination's pending bit is set and the buffer entry is
popped. The expected bit is set two edges after the instruction's ``op_valid``
rises, from a register stage behind the delivery pipeline, so that a result
presented before the cycle after ``op_valid`` finds it clear and is dropped.

The issue register is loaded when it is empty or its instruction completes the
tag stage in this cycle. It takes the next register if that is full, and the
selection of this cycle otherwise. A selection that finds the issue register
busy waits in the next register. With one completion per cycle the next register
stays empty and every selection goes straight to the issue register, so the
edges of the pipeline table hold.

- Pending bits (32 per warp) clear when the result is merged in the tag stage.
  The scoreboard uses them.
- Expected bits (32 per warp) clear when the result is accepted. Acceptance uses
  them.

Tag stage
~~~~~~~~~

The tag stage works on the issue register and, in the same cycle, on the head of
the writeback FIFO. State per line: valid, register number, dirty, a 32-bit
lane-valid mask, a full flag and a fill-pending flag. The slot of a warp owns
lines ``3s`` to ``3s+2``, with a three-entry LRU order. All state is written at
the end of the cycle, so that the next instruction sees this one's allocations.

Order of work in one cycle:

1. Writeback. The FIFO head is looked up in its slot's lines. A hit merges the
   masked lanes, sets dirty and ORs the mask into lane-valid. A miss takes a
   victim (below), evicts it if dirty, and sets the line to the result's
   register with lane-valid equal to the mask and dirty set. No fill is started.
   The head waits if no victim is free, or if the victim is dirty and the
   release takes the eviction bus or its bank's write staging entry is not free. A waiting head
   gives that staging entry priority at its bank (second review, case 4).
2. Release eviction. While a slot is being released, one of its dirty lines is
   evicted per cycle when its bank's staging entry is empty. It goes ahead of the
   writeback's eviction, so that a stream of evicting results cannot hold the
   release and the warp waiting for the slot.
3. Instruction. Each distinct valid source that is not yet done is looked up in
   source order. Two sources that name one register share one lookup and one
   line. A source is done in this cycle when:

   - it hits a line with every lane valid (no resource), or
   - it hits a partial line and its bank is free for a read (the fill writes only
     the invalid lanes), or
   - it misses, a victim is free, the eviction bus is free if the victim is
     dirty and the victim's staging entry is empty, and its own bank is free for a
     read.

   A source whose bank has a staging entry for the same row that is not yet
   written must wait (R6). Sources that cannot be done wait for a later cycle and
   the instruction stays in the issue register with its done bits. Lines
   allocated in an earlier cycle stay pinned, so the instruction never loses them
   (second review, case 1). An instruction with a destination starts no lookup
   until fewer than ``WB_DEPTH`` results are outstanding, and takes its credit
   when it starts. Checking the credit only at completion can deadlock, because
   the instruction's pinned lines can block the writeback head whose merge would
   return a credit. The instruction completes the tag stage in the cycle in which
   its last source is done. The outstanding count falls at the merge.

A victim is the least recently used line of the slot that is not pinned, not
fill-pending, not touched by this cycle's writeback, and not taken by an earlier
source in this cycle. Invalid lines are used first. A line is pinned from its
allocation or hit by an instruction until that instruction's delivery command
has left the tag register. Touched lines become most recently used and keep
their order among themselves. After reset, way 0 is the oldest.

Further rules of the tag stage:

- The writeback's line, hit or victim, is neither a victim nor a lookup target
  for the instruction in that cycle, even when the merge waits. A source that hits
  that line waits one cycle.
- The writeback's victim skips the instruction's pinned and fill-pending lines,
  but not lines that the instruction hits and has not finished with, since that
  would block the merge that returns a credit.
- The k-th missing lookup of a cycle, in source order, takes the k-th eligible
  line.
- There is one eviction per cycle, in this order: release, writeback, lookups in
  source order. A lookup loses its bank to an earlier lookup on the same bank.
- A line is marked full when its read is granted, so a later lookup sees a full
  hit and is delivered after the fill has landed. A full line counts as having
  every lane valid. The 32 mask bits change only at merges and count only while
  the line is not full, so the grant, which is decided late in the cycle, sets
  one flop per line.
- Pending and expected bits are kept per slot (32 bits each). A slot that is being
  released still counts as active for acceptance, so a result for it is dropped
  with ``STATUS`` bit 1.
- One warp joins the wait queue per cycle, the lowest number first. The lowest
  free slot takes the queue head, one activation per cycle. A released warp that
  still has buffered instructions joins the queue again. ``WAIT_BOUND`` counts
  from the cycle in which the current head became the head. Draining starts only
  when every slot is taken and no slot is draining or releasing, and the
  longest-active slot is the one activated first. Only one slot releases at a
  time.
- A buffer has room only if its registered count is below 2. ``instr_ready`` is
  the registered value of "the skid entry is free next cycle and the quiet
  period has ended".
- Every ``cmd_`` register is reset. ``op_tag`` and the other datapath registers
  are not.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank does one read or one write per cycle. The write staging entry of a bank
goes through empty, needs-read (a partial line), reading (two cycles) and full. For
each bank, in order of priority:

1. its staging entry's next step (completion read or write), when the writeback
   head waits for that entry or the entry has waited 8 cycles,
2. the instruction's fill reads,
3. its staging entry's next step in any cycle with no read.

A write makes the entry empty from the next cycle. A completion read at tag edge
e allows the write at e+2 at the earliest. A new eviction into an entry at edge
e allows its completion read or write from e+1.

Delivery
~~~~~~~~

An instruction that completes at tag edge e gets delivery edge
``d = max(previous d + 1, e)`` when none of its sources was read from a bank, and
``d = max(previous d + 1, e, last read edge + 2)`` otherwise. The delivery command
(operand selects) and the fill commands are emitted from a three-deep shift
register at edge d. For each source, the operand takes lanes from the line where
the line's lane is valid and from the read bus otherwise, when its read was at
d - 2. Otherwise it takes the line alone, which was filled earlier. ``op_valid`` and
``op_tag`` leave the scheduler through two more registers, so that they reach the
top's output ports at the same edge as the slices' output registers.

Instructions are delivered in the order in which they were popped, so their
64-bit words wait in a five-entry queue from the selection edge. The queue is read
into the first ``op_tag`` register when the delivery command leaves, and no
decision of the tag stage reaches these registers. Five entries cover the next
and issue registers, the two scheduled positions and the delivery command.

Writeback acceptance
~~~~~~~~~~~~~~~~~~~~

The scheduler takes ``wb_valid``, ``wb_warp``, ``wb_reg`` and ``wb_mask`` from the
top's input register and decides in one cycle: the result is accepted when its
warp is active and the expected bit of its register is set, and the block is not
in the quiet period. An accepted result clears the expected bit, is pushed into
the scheduler's tag copy of the FIFO and drives ``cmd_wb_push``. A dropped result
sets a ``STATUS`` bit and counts, unless it is in the quiet period. The FIFO never
overflows, because the outstanding count never exceeds ``WB_DEPTH``.

The tag stage reads the FIFO head from a register of its own. A merge loads it
from the entry behind the head, or from the result accepted in the same cycle
when no entry is behind it.

Warp slots
~~~~~~~~~~

A warp with a buffered instruction that is not active joins the wait queue (a
FIFO of warp numbers). A free slot takes the head. A slot is released when its
warp has nothing in flight (in the next or issue register or the delivery
schedule) and no result outstanding, and either it is draining, or every slot is
taken, the queue is not empty and its buffer and the capture stage hold nothing
of it. Without the condition on every slot, an idle warp would be released
while the head takes a free slot, and a second one in the cycle in which a freed
slot takes the head, since the queue still counts that head.
The longest-active slot starts draining when the queue head has waited
``WAIT_BOUND`` cycles; a draining slot issues nothing. Release first evicts the
slot's dirty lines one per cycle, ahead of the writeback, and then invalidates
all three lines. The slot is free in the cycle after the last eviction and takes
the head in the next cycle.

Command bundle
--------------

The scheduler drives the bundle from registers. The top registers it once per
slice in the spine station, and the slices use it directly. Times below are
relative to the cycle c in which the command is at the slice's pins.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning at the slice
   * - ``cmd_bank_rd``
     - 4
     - Read bank b at edge c+1 (SRAM clock)
   * - ``cmd_bank_wr``
     - 4
     - Write staging entry b into bank b at edge c+1
   * - ``cmd_bank_row``
     - 28
     - Row of bank b in bits 7b+6 to 7b
   * - ``cmd_bank_dst``
     - 8
     - Target of bank b's read in bits 2b+1 to 2b: 0 to 2 a read bus, 3 the
       bank's staging entry (completion). The read bus or the staging entry's
       invalid lanes load the data at edge c+2.
   * - ``cmd_evict_valid``
     - 1
     - Copy line ``cmd_evict_line`` and its lane-valid bits into staging entry
       ``cmd_evict_bank`` at edge c+1
   * - ``cmd_evict_line``
     - 4
     -
   * - ``cmd_evict_bank``
     - 2
     -
   * - ``cmd_line_clear``
     - 6
     - Clear the lane-valid bits of each line set here at edge c+1
   * - ``cmd_merge_valid``
     - 1
     - Pop the FIFO head and write its masked lanes into line ``cmd_merge_line``
       at edge c+1, setting those lanes valid. With a clear of the same line, the
       lane-valid bits become the mask.
   * - ``cmd_merge_line``
     - 4
     -
   * - ``cmd_wb_push``
     - 1
     - Push the slice's writeback input register into the FIFO at edge c+1
   * - ``cmd_fill_valid``
     - 3
     - Write read bus k into line ``cmd_fill_line[4k+3:4k]`` at edge c+1, on the
       lanes that are not valid and are not merged at the same edge, then set
       every lane valid
   * - ``cmd_fill_line``
     - 12
     -
   * - ``cmd_op_valid``
     - 1
     - Load the output registers at edge c+1
   * - ``cmd_op_src_valid``
     - 3
     - Load output register N
   * - ``cmd_op_line``
     - 12
     - Line of source N in bits 4N+3 to 4N
   * - ``cmd_op_bus_valid``
     - 3
     - Source N takes invalid lanes from read bus ``cmd_op_bus[2N+1:2N]``
   * - ``cmd_op_bus``
     - 6
     -

A bank read issued at tag edge e reaches the slice at e+1, clocks the SRAM at
e+2, loads the read bus at e+3, and the fill and bus-sourced output registers
load at e+4 from the commands that the scheduler emits at e+2.

Slice rules
~~~~~~~~~~~

- When ``cmd_bank_rd[b]`` and ``cmd_bank_wr[b]`` are both set, the bank writes
  and returns no read data. The scheduler never sends both.
- A bank registers its read target and row bit 6 at edge c+1, which select the
  SRAM and the destination at edge c+2.
- A completion loads the SRAM data into the staging entry's invalid lanes and sets
  all its lane-valid bits. An eviction into the same entry at the same edge wins.
- An eviction copies the line as it was before the edge. At one edge a line's
  clear applies first, then the merge, then the fill, which writes the lanes that
  are invalid after the clear and not merged.
- The output select uses the line data before the edge and the lane-valid bits
  after a clear at that edge.
- Each 32-bit lane of every line and staging entry has its own clock gate, which
  removes the hold multiplexers (123 gates per slice at ``ACTIVE_WARPS`` of 3).
- The slice does not check the FIFO for overflow. The scheduler's credits bound
  it.

Partition ports
---------------

``rf_sched``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Notes
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - ``rst_n`` is the synchronous core reset from the top's distribution register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Four chains
   * - ``instr_valid``, ``instr_data``, ``instr_ready``
     - in, in, out
     - 1, 64, 1
     - From and to the top's port buffers
   * - ``wb_valid``, ``wb_warp``, ``wb_reg``, ``wb_mask``
     - in
     - 1, 4, 5, 32
     - From the top's writeback input register
   * - ``op_valid``, ``op_tag``
     - out
     - 1, 64
     - Registered, to the top's port buffers
   * - ``cmd_*``
     - out
     - 103
     - The command bundle, registered
   * - ``csr_valid``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - in
     - 1, 1, 4, 32
     - One-cycle access strobe from the control bridge
   * - ``csr_rdata``
     - out
     - 32
     - Registered, valid in the cycle after ``csr_valid``

``rf_slice``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Notes
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     -
   * - ``cmd_*``
     - in
     - 103
     - From the slice's spine station
   * - ``wb_valid``, ``wb_data``, ``wb_mask``
     - in
     - 1, 256, 8
     - From the slice's writeback station. Loaded into the writeback input
       register when ``wb_valid`` is high.
   * - ``op_src0``, ``op_src1``, ``op_src2``
     - out
     - 256 each
     - Output registers

Top
---

- Writeback input stage: all ``wb_`` ports registered at the west edge (W0). The
  tag fields go to the scheduler, which registers its accept at W1. Each
  slice's 265 bits are registered again in its station (W1), the slice loads
  its input register at W2, and ``cmd_wb_push`` (W2 at the slice) pushes it at W3.
- Spine stations: one register stage per slice for the command bundle.
- Control port: every ``cfg_`` input registered on ``cfg_clk``. The registered
  request is sent to the core as a level through ``rf_sync``. The core performs
  one ``csr_`` access on its rising edge, and returns an acknowledge level
  through ``rf_sync``, with the read data held as a qualified crossing. The
  control side raises ``cfg_ack`` after the acknowledge, and waits for the
  acknowledge to fall before it starts the next transfer.
- Reset: ``rst_n`` and ``cfg_rst_n`` are each synchronized by ``rf_sync`` (two
  flops) in their own domain. The core reset then passes one distribution
  register per partition, so all partitions leave reset at the same edge. The
  quiet counter runs in the scheduler.
- Port buffers on every port of every level, inserted by the flow (the
  partitions' since the second pass, ``runs/route-02-second-pass.rst``).

Wrappers
--------

- ``rf_sram``: one ``fakeram7_64x256``. The model of the macro is our own, since
  the kit ships only a stub. Read data appear after the clock edge and hold
  until the next read.
- ``rf_clock_gate``: the kit cell ``ICGx1_ASAP7_75t_R``, instantiated in the RTL,
  with the test enable on ``scan_en``. Our own simulation model of the cell is
  used by the benches.
- ``rf_sync``: two flops.

Floorplan
---------

The die is about 1.5 times as tall as wide, because the east edge carries the
operand bus. From north to south: slice 0 (R0), slice 1 (R0), scheduler, slice 2
(MX), slice 3 (MX). Horizontal channels of at most 12 um between partitions hold
the spine stations and the writeback data. A 10 um west strip holds the
writeback input stage, the clock and reset entry and the control port
(north-west). A 4 um east strip holds the output port buffers.

Scan ports sit beside the partition that holds their chains: each slice's four
chains on the east edge next to the slice's command edge, below its operand
pins; the scheduler's four chains, the top's two core chains and ``scan_en`` on
the west edge with the scheduler's other pins; the control port's chain on the
north edge with the control port.

The control port's 75 pins stand on the north edge over the west strip, since
slice 0's north edge lies 0.6 um below the die's and leaves no room for their
wires to turn west: 47 on M5 at every fourth track (0.192 um, x = 1.020 to
9.852 um) and 28 on M7 at every second track between the strip's two pairs of
M7 supply straps (x = 2.256 to 5.712 um, 0.17 um from the nearer strap). All 75
on M5 at 0.192 um from x = 2.0 um reached x = 16.2 um,
over slice 0, and left 171 router violations there (``build/t11``); all on M5
at every other track they raised the global route's demand by 12%
(``build/t17`` against ``build/t18``).

Each slice takes commands and writeback data on its south edge, which faces the
scheduler in both orientations. The SRAMs sit in two rows, flush with the slice's
north and south edges, and the south row is flipped north to south (R180 and MX),
so that the read data pins of every SRAM lie next to the 6.7 um row gap. Banks 0
and 2 form the western pair: one SRAM of each is mirrored (MY) so that both pin
edges face an 18 um channel, which holds the two banks' read selects, write
staging and the buffers between them, each bank in its own row's half of it (a
placement region; at 14 um, or with both banks in one region, the channel's
north-south wires overflowed it). Banks 1 and 3 each take one column of two SRAMs, stacked north and
south, whose pins face the logic: bank 1 back to back with the western pair, bank
3 at the east edge ahead of an 8 um operand strip. The lines, writeback FIFO,
operand select and output registers, and the selects and staging of banks 1 and
3, fill the 133 um of logic between these two columns.

Over the SRAMs only M6 runs east and west, with the 6.7 um row gap beside it,
about 1,400 tracks for each column. The plan of the third pass put both bank
pairs at the west edge, so that the read data of all four banks and the
eviction bus crossed the eastern column (1,590 nets at placement, scan
included), and the slice did not route (R11, ``runs/route-03-third-pass.rst``).
Now the read data of banks 0 and 2 and the eviction bus cross bank 1's column
(about 790 nets), and the three operand buses cross bank 3's (768 nets). An
arrangement with the logic between two facing pairs was rejected before global
route, since the operand buses would also have crossed the inner column of the
eastern pair with that pair's read data, about 1,540 nets (review case F1).
Scan chains are stitched region by region between the SRAM columns, so that they
cross each column only on their way out and back. The slice's M6 straps stand
10.8 um apart (5.4 um in the scheduler) to leave M6 more tracks
(``runs/route-02-second-pass.rst``).

The south pin row starts at the west end of the logic (122 um into the slice):
the command bundle, the clock and the reset, then the writeback bus, then the
scan pins at the row's east end (about 220 um), nearest the top's scan ports on
the east edge. The scheduler's command pins start at the same x, so that the
spine runs straight north and south.

Partitions route on M1 to M6, the top on M1 to M7. M8 and M9 carry power only.
Partition pins are on M4 and M6 on east and west edges and on M5 on north and
south edges.

The top's M7 runs over the partitions, whose obstructions end at M6, and its M6
stops at their edges. The global route put the vias between the two layers in
the global-route cells (0.57 um) at a partition's west and east edges, and the
detailed router placed them on M7 tracks up to 0.85 um inside the edge, where
their M6 enclosure lay on the partition's M6 supply pins: 89 shorts at 40 vias
that 50 iterations did not clear (``build/t19``). Before its global route, the
top therefore gets an M7 routing obstruction 1.2 um wide, two global-route
cells, inside each partition's west and east edges, which both routers read.
The two bands take about 38 of the 4,630 M7 tracks over a partition. The north
and south edges need none, since the partitions' M6 straps run east and west
and end only at the west and east edges, and a band there would cut every M7
track that crosses the partition. The ECO's reroute widens the east band to
3.0 um for the nets that it routes again: the global-route cell of a
partition's east pin lies inside the partition, and its edge at the boundary
has no M4 capacity, so the global route of ``build/t22`` took 11 such nets two
cells west inside the partition to reach M7, where the detailed router left 25
shorts; the wider band leaves the way east the shortest. It takes 47 M7
tracks at each partition's east edge. The top's M5 and M7 are derated by 0.1 at
the global route (0.2 elsewhere), since the west strip's north-south tracks
filled and the global route had sent 7 nets across a partition's west edge on
M6 (``build/t21``).

Clocks and power
----------------

The core clock must reach every flop and SRAM clock pin of all levels within
595 ps of the ``clk`` port at the slow corner, with at most 100 ps between the
earliest and the latest of them, in the flat design. We split that into three
parts that are built and measured on their own.

.. list-table:: Core clock budget at the slow corner, late arrivals with the 5% derate
   :header-rows: 1

   * - Part
     - From, to
     - Budget (ps)
     - Spread (ps)
   * - Top trunk
     - ``clk`` port to the five partition clock pins
     - 150
     - 10 between the partitions, after matching
   * - Partition tree
     - partition clock pin to its flops and SRAM clock pins
     - 415 to the target, 455 to the latest flop
     - target -15 to +40
   * - Top register tree
     - ``clk`` port to the top's flops
     - the partitions' total
     - target -15 to +40
   * - Margin
     - routed against estimated parasitics
     - 0 to 30
     -

Every figure is a late arrival with the SDC's 5% derate, as the tree is
measured in the flow and in the flat clock report, so the derate is inside the
budget rather than on top of it. Insertion and skew are both read from the late
arrivals, since the early ones differ by the 10% between the derates, which is
on-chip variation rather than skew. The skew over all sinks is then the spread
inside a tree (55 ps) plus the trunk's 10 ps, 65 ps against 100 ps. The limit on
insertion is the tighter one: 150 ps and 455 ps leave nothing for a late gate
past its +40 ps, so the trunk and the slice's gate tree are the places to gain.

The partitions' mean arrival is the reference for every port budget, so the
insertion delay itself takes nothing from the port budgets (review case S2);
what reaches them is the spread around that mean. The neighbors of the block
must see the same reference: their registers are assumed to be clocked at the
block's insertion delay, which the integration notes state for each corner from
the insertion-delay report.

Top trunk (``flow/clock_trunk.tcl``):

- A root buffer beside the ``clk`` port on the west edge drives the west
  strip. Each branch starts from a feed buffer in the strip at its own height
  and runs east along its channel, so no trunk wire crosses a partition. The
  global route puts wires that cross a partition on the layers that the
  partition blocks, and a trunk fed from one centre buffer north of the
  scheduler came out 230 ps slower to the southern slices than to the northern
  ones once routed (``runs/route-03-third-pass.rst``).
- The slices' clock pins lie on one vertical line at their command edges
  (x = 152 um on the top, 199 um before the slice floorplan of the fourth
  pass), so a slice branch is a feed in the strip, about 140 um of channel and
  a leaf buffer beside the pin. The scheduler's clock pin
  is on its west edge, beside the strip. Each leaf net carries its pin alone.
- Each partition's abstract stage writes the mean late arrival of its flop and
  SRAM clock pins behind its clock pin, from the final database and its
  extracted parasitics at the slow corner (``flow/partition_insertion.tcl``).
  That mean added to the pin's arrival is the arrival of the partition's flops.
  The timing view's earliest and latest clock tree paths, whose mean served
  before, counted the fourth-pass slice 19 ps late (329.5 ps against 310.8 ps)
  and the scheduler 28 ps early (392.7 ps against 420.5 ps). Delay buffers ahead
  of the feed buffers bring every partition to within 10 ps of the latest one,
  in rounds of one estimate each.
- The top's large gates are split by cluster, as the partitions' are, and a
  cluster whose registers' centre lies in a partition is parted by band (the
  west or east strip, or the channel, beside each partition). The split reads
  the legalized places: global placement leaves some of the top's registers
  over the partitions, and the legalizer moves them up to 50 um into a strip or
  channel, so split on the first places one copy of station 1's writeback gate
  reached registers in the strip and in the channels on both sides of slice 1
  (42.8 fF on one leaf net, ``build/t13b``).
- The top's ungated flops (writeback input stage, spine stations, reset and the
  control port's core side) form one group in each channel and one in each
  strip beside a partition, by band. A band reaches from one partition's north
  edge to the next one's, so it holds one channel and the strips beside the
  partition north of it. Each group hangs on a root at its centre,
  fed from the west strip, and delay buffers ahead of the roots bring them to
  the same total as the partitions. A register within 20 um of the
  partitions' west edge joins the west strip's group of its band: at a
  channel's west end, the reset distribution's ``u_reset.sched_rst_n``, which
  drives the scheduler's reset pin beside the strip, hung on a leaf buffer
  112 um east and saw a clock slew of 98.6 ps at TT against 60 ps
  (``build/t19``).
- Each of the top's clock gates gets a leaf buffer of its own beside it. The
  copies of one split gate share a feed in the strip, and each copy's delay
  buffers go ahead of its own leaf buffer: with a feed for each of 73 branches,
  the strip's repeaters drove 21 feeds each and took 107 ps to reach its north
  end, and the common target of the tree stage fell from 644.3 ps to 565.4 ps
  when the copies shared their feeds (same partitions, ``build/t8`` and
  ``build/t9``).
- The writeback input stage's gates aim 35 ps before that total. The west
  inputs have a minimum delay of 0 from the registers' mean arrival, so an input
  stage register clocked at or after the mean misses hold by its own lateness,
  and the tree stage of the third pass repaired that with most of its 8,176 hold
  buffers. The 35 ps stay inside the 55.6 ps that sign-off allows between a port
  register and the mean, and the input stage's setup has over 400 ps to spare.
- The trunk's branches are about 290 ps long at the slow corner in the tree
  stage's estimate, twice the budget, and the second-pass slice's tree is about
  440 ps on average, so the 595 ps limit needs both a shorter trunk and a
  shorter slice tree. The slice floorplan of the fourth pass moved the slices'
  clock pins 47 um west, which saves only the wire of that length, about
  15 to 30 ps (review case F2): the slice tree is where the rest must come from.

Partition trees (``flow/cts.tcl``, ``flow/clock_gates.tcl``):

- Nearly every flop sits behind one of the RTL's clock gates (99 in the slice),
  each with 32 to 268 flops. The tree builder makes one tree from the clock pin
  to the gates and the few ungated flops, and one below each gate. Its own
  latency balancing treats the gates as macros and only delays the ungated
  flops, so it is turned off (``-no_insertion_delay``).
- A gate with more than 48 flops is split into copies of at most 48, each at
  the centre of its own cluster, before the tree is built. The slice's 19 gates
  of the operand buses and the writeback FIFO drive 256 to 264 flops each, two
  thirds of its flops, and the builder put two to three buffer levels below
  each of them.
- Measured after the tree, the gates' flops arrive 100 to 180 ps after their
  gate, by their count and spread. The mean arrival below which 90% of the gated
  flops lie is the partition's target; a gate later than that is reported. Delay buffers ahead of each earlier gate's clock pin and
  ahead of the ungated subtrees bring their flops to within 15 ps of it. A gate
  whose enable misses setup may go up to 40 ps past the target.
- The slice's target came out near 400 ps in a trial tree on the second pass's
  placement, with the gates at 210 to 260 ps.
- SRAM clock pins leave the net while the tree is built, since the tree builder
  would give them a tree of their own. Each SRAM then gets a buffer beside its
  clock pin, fed from one buffer beside the partition's clock pin. Each SRAM aims
  30 ps ahead of the registers that drive its inputs, or of the registers' mean
  if that is earlier, since its inputs need about 50 ps of hold: a shared chain
  of delay buffers ahead of the first buffer brings the earliest aim in, and
  each later SRAM gets delay buffers of its own. Against the common mean alone,
  the western banks' SRAMs came 25 ps later than the others, and 985 hold
  buffers went to their write data in the bank channel; aimed one by one, 463.
- Where the ungated flops outnumber the gates four to one (the scheduler: 3,750
  and 19), the gates hang on a feed buffer at
  their centre, and after the trees are built that feed is driven from a buffer
  beside the clock pin. As leaves of the deep register tree, the gates' flops
  came a gate branch after the ungated ones, and every flop was delayed to them
  (target 420.3 ps with the ungated flops at 311.5 ps); fed early, the gates take
  the delay buffers instead (target 366.9 ps). In the slice (111 ungated flops,
  232 gates) the gates are most of the tree's leaves, and a feed of their own
  made them 66 ps later, so they stay on the register tree there.
- The bank channel's lanes in the slice come up to 123 ps past the slice's
  target, because the channel lies 100 um west of the clock pin. A feed of
  their own at the centre of each bank's region brought them to 33 to 61 ps
  past it, but the tree builder then put 80 buffers of the lane gates' trees in
  the channel, and its global route overflowed by 4,439 and 4,091 (``build/p7``,
  ``build/p8``) against 13 without them (``build/p6``). The feeds were taken
  out, so the lanes' lateness stays open in the port register skew. The tree
  builder's own buffers and dummy loads also stay out of the bank regions: let
  in, they put 40 tree buffers and 23 dummy loads in each half of the channel,
  and 1,234 hold buffers with them, and the slice did not route
  (``build/p10``, ``build/p11``). Outside, they stand in the row gap between
  the SRAM rows, as in ``build/p6``, whose lanes came 64 to 123 ps past the
  target (``build/p12``: 69 to 127 ps).
- Registers whose load enable follows a late signal (the warp buffer entries,
  the capture register and the tag FIFO entries of the scheduler) take a load
  enable instead of a clock gate, because a gate's clock pin arrives 150 to
  200 ps before its registers.
- Scan chains are ordered by clock gate first and by place second, so that a
  shift path rarely joins two gated branches.

``cfg_clk`` has its own tree at the top, built with the top's register tree. The
control port's request and acknowledge levels cross through two-flop
synchronizers, and the held address, data and read data are loaded at least two
cycles of the receiving clock after the level that announces them. Every one of
these crossings is bounded to 1,000 ps (``set_max_delay -ignore_clock_latency``),
less than one core cycle of 1,111 ps, which keeps the fields settled before they
are loaded.

- IR drop at most 3% per rail: 1% inside each partition, 2% at the top.

Partition budgets
-----------------

Each partition is closed on its own against input and output delays at its
pins. These delays are the specification's port budgets for the partitions, and
the partitions' sign-off configurations hold their constraints to them. As at
the top ports, they count from the mean clock arrival at the partition's own
registers. Every minimum delay is 0.

We derive them from the top's share of each path, at the slow corner with the 5%
derate. A core cycle leaves 1,081 ps after the 30 ps setup uncertainty. A flop's
clock-to-output takes about 105 ps, a buffer with a short wire about 60 ps, and a
scan flop's setup about 45 ps. The clock plan matches the trunk's branches to
10 ps and holds each tree to -15 to +40 ps of its target, so a top register can
be clocked up to 50 ps away from a partition's mean arrival. Every maximum below
carries that offset. The minimum delays are 0, so a top register clocked up to
50 ps early would take that from a partition input's hold; flat timing at the
fast corner checks it (review case C3). What a budget leaves is the partition's share, so the top's part and the
partition's part of a path add up to one cycle, and flat timing checks the sum.

.. list-table:: ``rf_slice`` in functional mode
   :header-rows: 1

   * - Ports
     - Dir
     - Max (ps)
     - Min (ps)
     - Reason
   * - ``cmd_*``, ``wb_valid``, ``wb_data``, ``wb_mask``, ``rst_n``
     - in
     - 250
     - 0
     - Launched by the slice's own station or reset distribution register in
       the channel at its command edge: the 50 ps offset, 105 ps clock-to-output
       and 95 ps for a buffer and the channel wire. The slice keeps 831 ps.
   * - ``op_src0``, ``op_src1``, ``op_src2``
     - out
     - 560
     - 0
     - 445 ps outside the east port, 60 ps for the port buffer in the east strip
       and the 50 ps offset. The slice keeps 521 ps from its output registers.
   * - ``scan_en``, ``scan_in``
     - in
     - 750
     - 0
     - 444 ps outside the top port (40% of the period), up to 250 ps for the
       top's wire (the scan ports sit on the east edge beside the slice, about
       80 um from its scan pins, and ``scan_en`` comes from the west edge,
       about 230 um away), and the offset.
       The slice keeps 331 ps to its first chain flop.
   * - ``scan_out``
     - out
     - 750
     - 0
     - The same route back to the port.

.. list-table:: ``rf_sched`` in functional mode
   :header-rows: 1

   * - Ports
     - Dir
     - Max (ps)
     - Min (ps)
     - Reason
   * - ``instr_valid``, ``instr_data``
     - in
     - 550
     - 0
     - 440 ps outside the west port, 60 ps for the port buffer in the west
       strip and the offset. The scheduler keeps 531 ps for the capture stage.
   * - ``instr_ready``
     - out
     - 550
     - 0
     - The same port budget and buffer on the way out.
   * - ``wb_valid``, ``wb_warp``, ``wb_reg``, ``wb_mask``, ``rst_n``
     - in
     - 250
     - 0
     - Launched by the writeback input register or the reset distribution
       register in the west strip beside the scheduler's west end, as for the
       slice's station inputs.
   * - ``csr_valid``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - in
     - 400
     - 0
     - Launched by the control bridge at the north-west corner, about 200 um up
       the west strip: the offset, 105 ps clock-to-output and 245 ps for four
       buffered segments. The scheduler keeps 681 ps.
   * - ``csr_rdata``
     - out
     - 400
     - 0
     - The same route back to the bridge's read data register.
   * - ``cmd_*``
     - out
     - 350
     - -57
     - The stations of slices 0 and 3 are the farthest: a channel buffer
       (60 ps), about 110 um of M7 across slice 1 or 2 (40 ps), a buffer in the
       far channel (60 ps), the station's setup (45 ps) and the offset, 255 ps in
       all, with 95 ps left for a detour along the channel. The scheduler keeps
       731 ps. The minimum is the stations' late clock, below.
   * - ``op_valid``, ``op_tag``
     - out
     - 560
     - 0
     - As the slices' operands, so that all of the east port closes alike.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 750
     - 0
     - As for the slices.

``scan_en`` is held by case analysis in both modes, so its budget binds
nothing. It is given so that every input has one.

In shift mode every port of both partitions has 4,500 ps: the 4,000 ps outside
the top ports (40% of the 10 ns period) and up to 500 ps of top routing. The
partitions keep at least 5,470 ps.

The top is timed on the partitions' Liberty views, and those read a path into a
partition better than flat timing does: each input's setup check is one number,
written without the 5% derates on the partition's own data path and clock tree,
and for a sharp edge at the pin. On the tenth pass's top the worst such path,
station 3's ``cmd_op_bus_q[5]`` into slice 3, read +51.8 ps on the views and
-25.5 ps flat; its top part took 294 ps from the station's clock pin to the
slice's pin, where the budget above allows 200 ps past the offset, since the
station's flop drove 22.7 fF itself. The
views also read the scheduler's outputs about 10 ps later at the fast corner
than flat timing, which leaves hold at the stations short (cause not found). The
top's ECO therefore swaps with 80 ps more setup uncertainty at the partitions'
clock pins, and its hold repair, where it runs, gives the registers behind a
partition output 11 ps more. Flat timing remains the check of the sum
(``runs/route-11-eco-reroute.rst``).

An output's hold budget of 0 ps assumes a register outside clocked with the
partition's register at the mean arrival. The top's stations are clocked later:
at FF their ``cmd_*`` registers see the clock 52.8 ps after the scheduler's
reference register (eleventh pass, ``build/t26``), and with a 0 ps budget the
scheduler's own check stood 50.8 to 52.9 ps above flat timing on its outputs into
them. The scheduler therefore holds ``cmd_*`` for 57 ps after the edge, 4 ps
beyond the largest offset, in its constraints (``-min -57``), its sign-off
configuration and its hand-off constraints. Flat timing remains the check of
the stations' clock on each new top.
