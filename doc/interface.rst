Sopris-RF interface
===================

Sopris-RF is the two-level register file of one processing block. It accepts
decoded warp instructions, reads up to three source registers per instruction
and presents them, with the instruction, to the execution lanes. Results come
back from the lanes and are written into the register file. The register file
holds 16 warps of 32 registers, each register 32 lanes of 32 bits.

Everything on this page is seen at the ports of ``sopris_rf`` and is what the
testbench checks. The partition interfaces are in the implementation plan.

Ports
-----

All core ports are sampled and driven on the rising edge of ``clk``. The
control port is on ``cfg_clk``, which is asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900 MHz (1.111 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``instr_valid``
     - in
     - 1
     - ``clk``
     - Instruction transfer request
   * - ``instr_data``
     - in
     - 64
     - ``clk``
     - Decoded instruction, format below
   * - ``instr_ready``
     - out
     - 1
     - ``clk``
     - The block accepts an instruction in this cycle
   * - ``wb_valid``
     - in
     - 1
     - ``clk``
     - A result is presented in this cycle
   * - ``wb_warp``
     - in
     - 4
     - ``clk``
     - Warp of the result
   * - ``wb_reg``
     - in
     - 5
     - ``clk``
     - Destination register of the result
   * - ``wb_mask``
     - in
     - 32
     - ``clk``
     - Lanes written by the result, bit i for lane i
   * - ``wb_data``
     - in
     - 1024
     - ``clk``
     - Result data, lane i in bits 32i+31 to 32i
   * - ``op_valid``
     - out
     - 1
     - ``clk``
     - Operands of one instruction are presented in this cycle
   * - ``op_tag``
     - out
     - 64
     - ``clk``
     - The instruction, exactly as it was accepted
   * - ``op_src0`` to ``op_src2``
     - out
     - 1024 each
     - ``clk``
     - Source operands, lane i in bits 32i+31 to 32i
   * - ``cfg_clk``
     - in
     - 1
     -
     - Control port clock, 100 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Control port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - Request, four-phase handshake
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 4
     - ``cfg_clk``
     - Register address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - Acknowledge, four-phase handshake
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, held low in functional operation
   * - ``scan_in``
     - in
     - 23
     - ``clk``, ``cfg_clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 23
     - ``clk``, ``cfg_clk``
     - Scan chain outputs

Instruction format
------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - Warp
   * - 8:4
     - Destination register
   * - 9
     - Destination valid
   * - 14:10
     - Source 0 register
   * - 15
     - Source 0 valid
   * - 20:16
     - Source 1 register
   * - 21
     - Source 1 valid
   * - 26:22
     - Source 2 register
   * - 27
     - Source 2 valid
   * - 63:28
     - Passed through to ``op_tag`` unchanged

Any combination of valid bits is legal. Two or three sources may name the same
register, and the destination may name a source register.

Instruction transfer
--------------------

An instruction is accepted at a rising edge of ``clk`` at which ``instr_valid``
and ``instr_ready`` are both high. ``instr_ready`` comes from a register, so it
does not depend on ``instr_valid`` in the same cycle. While ``instr_valid`` is
high and ``instr_ready`` is low the sender holds ``instr_data``.
``instr_valid`` may fall before the instruction is accepted. Every accepted
instruction is presented exactly once on the operand port.

Instructions of one warp are presented in the order in which they were
accepted. The order between warps is chosen by the block and is not specified.

An instruction waits in the block, and is not presented, while any of these
holds:

- one of its valid source registers, or its valid destination, is the
  destination of an earlier instruction of the same warp whose result has not
  yet been written (scoreboard),
- its warp is not active (see warp slots below),
- it has a destination and 12 results are already outstanding (result credits).

Operand port
------------

``op_valid`` is high for exactly one cycle per instruction. In that cycle
``op_tag`` is the accepted instruction and ``op_srcN`` carries source N if its
valid bit is set. The value of a source is the register's value after every
result of an earlier instruction of the same warp has been written, and before
any result of this or a later instruction. All three outputs for a source whose
valid bit is clear, and every output in a cycle where ``op_valid`` is low, hold
the value that they had in the previous cycle.

A lane of a register that has not been written by a result since the last core
reset has an undefined value. The testbench checks only lanes that have been
written.

Latency
-------

If an instruction is accepted at rising edge n and nothing ahead of it delays it,
``op_valid`` is high in the cycle that begins at edge n+4 when every valid source
is already held in the operand cache, and at edge n+6 when a source must be read
from a bank. A testbench that samples at rising edges therefore sees
``op_valid`` at edge n+5 or n+7. Because instructions leave in order, an
instruction directly behind a bank read may leave later than n+4, but never later
than n+6. The limits in the specification are 6 and 8 cycles.

The benchmark figures are measured as follows:

- ``hit_latency_cycles``: the largest number of cycles from acceptance edge n to
  the start of the ``op_valid`` cycle, over instructions whose sources were all
  held in the operand cache and that had no scoreboard, slot or credit wait.
  Instructions queued directly behind a bank read count too.
- ``miss_latency_cycles``: the same for instructions with at least one source
  read from a bank, in a run without bank contention.
- ``peak_ipc_pct``: 100 times the number of ``op_valid`` cycles divided by the
  number of cycles, over a window of at least 256 cycles, with instructions that
  have no destination and whose valid sources are all held in the operand cache,
  from any of the active warps, one warp alone too.

Results
-------

A result is presented for one cycle with ``wb_valid`` high. There is no
back-pressure. Each instruction with a valid destination expects exactly one
result for ``wb_warp`` and ``wb_reg`` equal to its warp and destination. The
lanes set in ``wb_mask`` are written with the lanes of ``wb_data``; other lanes
of the register keep their value. A mask of zero is legal and writes nothing.

A result may be presented at the earliest in the cycle after the instruction's
``op_valid`` cycle, and at the latest 48 cycles after it (the round trip R).
The block keeps one result per cycle flowing with no credit stall while R is 6
cycles or less and every instruction has no source and writes a full-mask
result, no two results in consecutive cycles evict a dirty line to the same
bank, and no warp with dirty lines is being released. Longer round trips reduce the rate of result-writing instructions to
about 12 in every R + 6 cycles.

A result is dropped, and changes no register, when its warp is not active, when
no instruction of its warp with that destination is outstanding, or when the
outstanding result for that register has already been received. A dropped
result sets a sticky bit in ``STATUS`` and counts in ``DROPPED``.

A result is accepted only from the cycle after its instruction's ``op_valid``
cycle. One presented earlier, also in the ``op_valid`` cycle itself, is dropped
like a result whose register is not outstanding (``STATUS`` bit 1), and the
instruction's result that follows in the allowed window is still accepted. A
result for a warp that is not active sets ``STATUS`` bit 0 only, also when it is
early.

Results of one warp to different registers may arrive in any order. The
scoreboard holds back any instruction that reads or writes a register whose result
is outstanding, so a result never races a read of its own register.

Warp slots
----------

Two warps can be active at a time (``ACTIVE_WARPS``, set to 2 from the first
synthesis). Only active warps issue.
Up to two instructions per warp are buffered whether the warp is active or not,
and one more instruction, with one behind it, can wait at the capture stage.

- A warp that has a buffered instruction and is not active joins the wait queue.
  When a slot is free, the warp at the head of the queue is activated.
- An idle active warp, with no instruction in flight, no result outstanding and
  an empty buffer, is released only when every slot is taken and the wait queue
  is not empty. A warp that waits while a slot is free takes that slot.
- When every slot is taken and the head of the queue has waited ``WAIT_BOUND``
  cycles, the longest-active warp stops issuing until it has no instruction in
  flight and no result outstanding, and is then released.
- One warp is released at a time. A release writes the warp's dirty lines back
  to the banks, one per cycle and ahead of any result's eviction, and a line
  waits only while its bank's write staging entry is full. The slot is freed in
  the cycle after the last write-back, and the head of the queue takes it in the
  next cycle.
- A released warp's register values are kept. Its next instruction is presented
  with the values written before the release.

Control port
------------

The control port is a four-phase handshake on ``cfg_clk``:

1. The host drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``. It holds all three fields until ``cfg_ack`` is high.
2. The block performs the access and raises ``cfg_ack``. For a read, ``cfg_rdata``
   is valid and held while ``cfg_ack`` is high.
3. The host lowers ``cfg_req``. The block then lowers ``cfg_ack``.

The host may raise ``cfg_req`` again in the cycle after ``cfg_ack`` has been
sampled low. The fields may settle at any time before the rising edge of
``cfg_clk`` at which ``cfg_req`` is first sampled high.

At the rated clocks ``cfg_ack`` rises at the seventh ``cfg_clk`` edge after the
one that first samples ``cfg_req`` high, unless a core reset holds the transfer,
and falls at the edge after the one that first samples ``cfg_req`` low.
``cfg_clk`` may stop between transfers, once ``cfg_ack`` has been sampled low.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0
     - ``ID``
     - RO
     - 0x53520102
     - Bits 7:0 are ``ACTIVE_WARPS`` (2)
   * - 0x1
     - ``STATUS``
     - RO, W1C
     - 0
     - Bit 0: a result was dropped because its warp was not active. Bit 1: a
       result was dropped because its register was not outstanding. Both are
       sticky and cleared by writing 1. Bits 31:2 read 0.
   * - 0x2
     - ``WAIT_BOUND``
     - RW
     - 64
     - Bits 15:0, cycles that the head of the wait queue waits before the
       longest-active warp is drained. Bits 31:16 read 0. A value of 0 acts as 1.
   * - 0x3
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits with no effect
   * - 0x4
     - ``CYCLES``
     - RW
     - 0
     - Core cycles since reset or since the last write
   * - 0x5
     - ``DELIVERED``
     - RW
     - 0
     - Instructions presented on the operand port
   * - 0x6
     - ``HITS``
     - RW
     - 0
     - Source lookups found in the operand cache with every lane valid
   * - 0x7
     - ``BANK_READS``
     - RW
     - 0
     - Bank reads, for fills and for completing partial evictions
   * - 0x8
     - ``BANK_WRITES``
     - RW
     - 0
     - Bank writes
   * - 0x9
     - ``RESULTS``
     - RW
     - 0
     - Results accepted
   * - 0xA
     - ``DROPPED``
     - RW
     - 0
     - Results dropped outside the quiet period after reset
   * - 0xB
     - ``STALLS``
     - RW
     - 0
     - Cycles in which an issued instruction waited for a victim line, a bank,
       the eviction bus or a result credit

Other addresses read 0 and ignore writes. A write to a counter clears it to 0,
whatever the write data. A counter read returns its value before the count of
the cycle in which the core performs the read. Counters wrap at 2^32.

Resets
------

Both resets are asynchronous inputs, synchronized inside the block. Both clocks
must run while their reset is low. At power-up both resets must be low. They may
be released in either order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears the core: buffered and in-flight instructions are discarded,
       every warp becomes inactive, the operand cache is emptied and all
       registers of the control map return to their reset values. Register
       contents are undefined afterwards.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - Clears the control port: ``cfg_ack`` falls and a transfer in progress is
       abandoned. The core keeps running.

A reset takes effect through the block's synchronizers. The core acts on
``rst_n`` at the fourth ``clk`` edge at which it is sampled low. From that edge
on, and through the quiet period after ``rst_n`` rises, ``instr_ready`` is low,
``op_valid`` is low and every result is dropped without setting a status bit.
An instruction accepted at that edge is discarded with the buffered ones.

With r the first ``clk`` edge that samples ``rst_n`` high, a result presented
in the cycle that begins at edge r+65 is accepted or dropped as usual, and
``instr_ready`` is first high in the cycle that begins at edge r+66. The quiet
period discards results of instructions issued before the reset, since the
round trip is at most 48 cycles.

A core reset whose ``rst_n`` falls before the second ``cfg_clk`` edge at which
``cfg_req`` is sampled high holds the transfer until the core is out of reset.
The access is then performed on the reset registers. A later core reset may
clear a write that was already performed, or a read may return data from before
the reset. In every case the transfer completes.

``cfg_ack`` falls at the second ``cfg_clk`` edge at which ``cfg_rst_n`` is
sampled low. A control reset during a transfer may or may not perform a write
that was requested. ``cfg_ack`` stays low until the control reset ends, and the
next transfer completes normally. ``cfg_req`` may be high during a control
reset, and a request that is high at the first ``cfg_clk`` edge that samples
``cfg_rst_n`` high starts one transfer, whose ``cfg_ack`` rises at the eighth
``cfg_clk`` edge after that one.

Scan
----

``scan_en`` high shifts every scan chain by one bit per ``clk`` edge, or per
``cfg_clk`` edge for chain 22, which holds the control port's registers. The
chains are:

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chain
   * - 4k+3 to 4k, k = 0 to 3
     - Lane slice k
   * - 19:16
     - Scheduler
   * - 21:20
     - Top, core clock
   * - 22
     - Top, control clock

Scan shift runs at 100 MHz. ``scan_en`` is low in functional operation.
