Protocol models
===============

The operand cache protocol of Sopris-RF is checked with two Murphi models in
``model/``, run with Rumur. The message model covers what the scheduler's tags
tell the lines, write staging entries, banks and writeback FIFO of a slice, and
what each of them may receive in each state. The pipeline model covers the
scheduler cycle by cycle, from capture to delivery and writeback acceptance,
with the command bundle, the spine station and the slice behind it. Both are
built at the smallest size at which requests still meet on one line, bank, row
or FIFO entry.

``make model`` generates, compiles (``-O2 -mcx16``, four threads) and runs both,
and fails on any error, violated invariant or deadlock. It runs outside CI.

Data
----

We track data as one flag per lane group and location, which is true while the
location holds the register's architectural value. A merge decision in the tag
stage makes every other copy of the merged lanes stale (bank row, staging
entry, SRAM output, read bus and line), and the merge itself writes current
lanes. Every location also carries the register that it holds (line owner,
staging row, bus register), and every command is checked against it. A copy of
the wrong register is therefore caught by the owner checks, and a stale copy by
the flag. This is exact and smaller than a write counter per register.

At reset every bank row is current and every line is invalid.

Message model
-------------

The scheduler side keeps the tags (valid, register, dirty, lane-valid,
fill-pending, pinned), the scoreboard and expected bits, its view of each
staging entry and the tag copy of the FIFO. It chooses freely among every step
that the cache rules allow: the victim, the order of sources, merges and
staging steps. Each step sends its commands into one ordered channel, as the
command bundle reaches every slice in order.

The slice takes commands in order as soon as the head does not wait for read
data. A bank read loads an SRAM output, and the data reaches the read bus or
the staging entry in a later step (the SRAM read latency). The receiving state
rejects any command that it does not expect, for example an eviction into a
staging entry in use, a write of an entry that is not complete, completion data
for another row, a fill from a bus that holds another register, a merge with an
empty FIFO or for another register, and an operand lane that is neither in the
line nor on the bus.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Registers, banks, rows
     - 3, 2, 2 (bank ``r mod 2``, row ``r / 2``)
   * - Lines of the slot
     - 2 (a scalarset, so line permutations are reduced)
   * - Sources per instruction
     - 2, with any destination
   * - Lane groups
     - 2, results with any mask, including none
   * - Writeback FIFO and credits
     - 1
   * - Commands in flight
     - 4

Pipeline model
--------------

One rule is one clock edge. The environment gives the instruction presented at
capture and the result presented at the writeback port in that cycle. The model
contains:

- a one-entry buffer, the issue register with its per-source done bits, lines
  and read edges, and the pending and expected bits,
- the tag stage in its stated order: writeback head, staging steps that go
  first, then the instruction's sources in source order, with LRU victims,
  the rule that a line touched by this cycle's writeback is no victim (R4), the
  staged-row wait (R6), one eviction bus and one operation per bank,
- the staging states (empty, needs-read, reading for two cycles, full) with the
  head-wait and age priorities,
- the delivery schedule ``d`` and its three-deep shift register, the fill
  commands and the credit count,
- the tag register, the spine station and the slice: lines with lane-valid
  bits, staging entries, SRAM outputs, read buses, banks and the operand
  select, each at its edge from the command bundle table,
- writeback acceptance from the input register into the FIFO, and the lanes,
  which return each result between two and three cycles after ``op_valid``.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Registers, banks, rows
     - 4, 2, 2
   * - Lines of the active slot
     - 2
   * - Sources per instruction
     - 2 (register j of 0 or 1, then none, j again, j+1 in the other bank or
       j+2 in the same bank)
   * - Destinations
     - none, the first source, register 2 or 3
   * - Lane groups
     - 2, results with half or all lanes
   * - ``WB_DEPTH``
     - 2
   * - Instructions per run
     - 3
   * - Staging age priority
     - after 2 cycles (8 in the design)

Dropped results are sent only while every credit is taken: a result for a
register that expects none (a second copy, or one for an instruction not yet
delivered) and a result for the inactive warp.

Checks
------

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - Ownership
     - one line per register, victims never pinned or fill-pending, owner
       checks on every command
     - the same, and no two deliveries in one slot
   * - Data
     - every delivered operand lane current
     - every delivered operand lane current, whether from the line or the bus
   * - Order
     - results merge in FIFO order, and the tag and data FIFOs agree
     - operands leave in issue order, results merge in arrival order
   * - FIFO
     - pending results fit the FIFO
     - no push into a full FIFO, and no result in the FIFO without a credit
   * - Deadlock
     - from every state a drained state is reachable (Rumur liveness), and no
       stuck state
     - 16 cycles without issue, completion, delivery, acceptance or merge while
       work is held is an error

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (4 threads)
     - Result
   * - ``messages.m``
     - 2,200,286
     - 6,198,186
     - 95 to 114 s
     - pass
   * - ``pipeline.m``
     - 2,684,570
     - 12,781,104
     - 168 s
     - pass

About 80 s of the message model's time is the liveness proof after the
search. To confirm that the models reach the known hazards, we removed the
rules one at a time in scratch copies:

- Without the staged-row wait (R6), the message model finds a fill of r1 that
  reads bank 1 between the eviction of the dirty r1 line and its staged write,
  and the pipeline model delivers a stale lane from the read bus.
- Without the R4 rule, the pipeline model lets the writeback head and the
  instruction take the same line in one cycle, and the merge arrives at a line
  that now holds another register.

Counterexamples and rule changes
--------------------------------

Both changes below are in the models and must go into the plan, the interface
specification and the RTL.

Credit wait with pinned lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An instruction whose sources are done but that waits for a result credit keeps
its lines pinned. The merge that would return a credit can need one of those
lines as its victim, so neither moves. Found at 122,797 states.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 3
     - I0 (reads r0, writes r0) misses, r0 in line 0, one credit taken
   * - 6
     - I1 (reads r1, writes r2) misses, r1 in line 1, two credits taken
   * - 9
     - I2 (reads r1 and r3, writes r1) is issued
   * - 10
     - I2's r1 hits line 1, r3 takes line 0 (clean r0) and reads bank 1. Both
       lines are pinned, and I2 waits because two results are outstanding
   * - 11, 13
     - the results for r0 (half mask) and r2 are accepted
   * - 14 on
     - the head r0 misses and finds no victim, and I2 finds no credit

The rule is now: an instruction with a valid destination does no lookup,
allocates no line and starts no bank read until fewer than ``WB_DEPTH`` results
are outstanding. Only the tag stage raises the count, so the credit stays free
until the instruction completes. The full design has the same case with 11
results of other registers outstanding.

Result accepted before its operands leave
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The expected bit was set at issue, but the credit is taken at tag completion
and the lanes may only answer after ``op_valid``. A result for a register
that expects none, presented just before issue, is accepted, merges into the register ahead of the
instruction that reads it, and returns a credit that belongs to another
instruction. With a full FIFO it can also take an entry without a credit, which
is the overflow that R7 was meant to close. Found at 46,502 states.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 3, 6
     - I0 (writes r0) and I1 (writes r2) complete, both credits taken
   * - 7
     - I2 (reads r1 twice, writes r1) is issued and sets expected for r1. A
       result for r1, presented in the cycle before, is captured at W0
   * - 8
     - it is accepted into the FIFO
   * - 9
     - it merges into line 1 (r1), the count falls to 1, and I2's r1 lanes
       are stale before I2 is delivered

The rule is now: the expected bit of a destination is set from the ``op_valid``
pipeline. With ``op_valid`` high from edge P, the acceptance of a result
captured in the writeback input register at edge P+2 or later sees the bit, and
one captured at P+1 or earlier does not. A result presented before the cycle
after ``op_valid`` is dropped and sets ``STATUS`` bit 1.

Decisions
---------

These were open in the plan, and the models fix them as follows.

- The instruction's lookups see the tag, LRU and staging changes made by the
  same cycle's writeback. A staging entry loaded by that eviction counts for
  the staged-row wait.
- The delivery edge is ``d = max(previous d + 1, e, last read edge + 2)``.
  Without ``e`` an instruction whose reads were all in earlier cycles would get
  an edge in the past.
- A fill command leaves two edges after its own read, not at the delivery edge,
  because the read bus is reloaded by the next read on it. An operand takes
  lanes from the bus only when its read was at ``d - 2``.
- A line stays pinned, and fill-pending, for the tag decision at the edge at
  which its delivery or fill command is emitted, and is a victim from the next
  edge. This leaves one cycle of margin at the slice.
- An eviction never goes into a staging entry in the cycle in which that
  entry's write is issued.
- The scoreboard uses the pending bits from the start of the cycle, so a merge
  does not release an issue in the same cycle.
- In the message model the lanes send nothing while commands or read data are
  in flight. This bounds the interleavings, and the scheduler may still run up
  to four commands ahead of the slice.

Left out
--------

Both models:

- release, activation, the wait queue and ``WAIT_BOUND``. Release evictions use
  the same eviction and staging steps, but their interleaving with a new warp
  in the slot is not checked,
- a second active warp and the sharing of credits between warps,
- the capture and skid registers (``instr_ready``), the control port and the
  resets,
- three-source instructions.

The message model has one FIFO entry and one credit, no dropped results and no
timing. The pipeline model has no results with a zero mask, and it runs three instructions per run, with four
registers, two lines, one buffer entry per warp, a staging age priority of two
cycles, and a lane round trip of two to three cycles after ``op_valid``. It
keeps one FIFO for tags and data, so the slices' push at W3 and the margin to
the merge are not modelled. Larger runs (three lines and three sources, or
four instructions) did not finish within five minutes.

Bench cases
-----------

Each case is written from the traces above and is a testbench case:

- credit wait: two result-writing instructions that miss, then one that reads
  the line of the second and a third register and writes the first source,
  with both results held back until the third instruction has issued,
- early result: a result for a register presented in the cycle before an
  instruction writing it is issued, and one in its ``op_valid`` cycle, both
  with all credits taken. Both must be dropped with ``STATUS`` bit 1 set,
- R4: a result hitting a dirty line in the cycle in which a three-miss
  instruction looks for victims,
- R6: an eviction of a partial dirty line followed at once by a read of the
  same register.
