Design review
=============

The plan was reviewed twice from the requirements and the plan alone. Each
finding below is a concrete case that broke the plan, the fix that the
implementation carries, and the bench run or flow run that covers it. Bench runs
are named by their plusargs and phase, as the testbench prints them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Result credits were held from issue to merge, so 8 FIFO entries allowed
       only 8 result-writing instructions per L+7 cycles (73% at a lane latency
       of 4).
     - serious
     - Credits count from the tag stage to the merge, ``WB_DEPTH`` is 12, and the
       interface states full rate for round trips up to 6 cycles.
     - ``test=workload`` phase "credit" (results that hit, one per cycle at
       R = 6, STALLS unchanged); ``test=stress`` (R = 40, throttle and no loss)
   * - R2
     - With a dispatch stage, a hit directly behind a bank read left 7 cycles
       after capture.
     - serious
     - Bank operations leave from the tag register. A bank read takes 6 cycles
       and a hit behind it at most 6.
     - ``test=latency`` and ``test=workload`` phase "latency"
       (``hit_latency_cycles`` 6)
   * - R3
     - A half-mask result allocated a partial line, and the next read took the
       operand from the bank's old row.
     - serious
     - Operand select lane by lane: the line where the lane is valid, the read
       bus elsewhere.
     - ``test=partial`` phase "partial directed", each slice partial in turn
   * - R4
     - A result merged into a dirty line in the same cycle that a three-miss
       instruction took that line as a victim, so the eviction lost the result.
     - serious
     - A line touched by this cycle's writeback is no victim for this cycle's
       instruction.
     - ``test=hazards`` phase "hazard same-cycle merge" (offsets -8 to +8)
   * - R5
     - All-hit traffic with results cannot be sustained with three lines per
       warp.
     - minor
     - ``peak_ipc_pct`` is measured on all-hit instructions without a
       destination. The sustained rate with results is reported separately.
     - ``test=peak``; ``test=workload`` (``sustained_ipc_pct``)
   * - R6
     - A fill read a row between a partial eviction's completion read and its
       write, and so took old lanes.
     - serious
     - A read of a row with an unwritten staging entry waits until the entry is
       written.
     - ``test=hazards`` phase "hazard partial eviction"; the message model
   * - R7
     - The slices pushed on ``wb_valid`` alone, so a stray result wrapped the
       FIFO onto its head entry.
     - serious
     - The scheduler accepts a result before the push. A rejected result takes no
       entry and sets a sticky ``STATUS`` bit.
     - ``test=errors`` phases "strays all kinds", "strays inactive warp",
       "strays not outstanding", "strays quiet period"
   * - R8
     - The credit fault of R1, found from the port timing.
     - serious
     - As R1.
     - As R1
   * - R9
     - ``cfg_addr`` could settle after the synchronized request was seen.
     - serious
     - Every ``cfg_`` input is registered on ``cfg_clk`` first, and only the
       registered request is synchronized.
     - ``test=control`` phases "control fields settle" and "control phase step";
       crossings check at sign-off
   * - R10
     - Three active warps that always had a result outstanding kept a fourth
       warp waiting for ever.
     - minor
     - ``WAIT_BOUND``: the longest-active warp drains and is released.
     - ``test=slots`` phases "slots wait bound 0/40/150"
   * - R11
     - Over the east SRAM column, 2,312 east-west wires met about 1,870 tracks.
     - serious
     - Three read buses beside the banks, one eviction bus, writeback data from
       the command edge, a logic band between the SRAM rows.
     - Global route of the empty slice floorplan with the buses as pins
       (``make busroute-rf_slice``, run record in ``runs/``)
   * - R12
     - 52% utilization and the 1.5 outline ratio could not both hold.
     - serious
     - Utilization is the placed standard-cell area over the core less SRAMs and
       halos. The ratio holds and the measured utilization is recorded.
     - CI floorplan check (``flow/check_place.tcl``)
   * - R13
     - 16 FIFO entries cost 2,112 flops per slice.
     - serious
     - ``WB_DEPTH`` 12 and one staging entry per bank.
     - Cell counts per level in the first synthesis record
   * - R14
     - One source point per bump read about 2.5% drop at the top.
     - serious
     - Source points on the M9 straps under each 16 um pad.
     - Top IR run before the outline is frozen (not run yet)
   * - R15
     - With a registered ``instr_ready``, an instruction for a full warp was
       captured and the next one was accepted with nowhere to go.
     - serious
     - A skid entry, with ready meaning that the skid entry is free.
     - ``test=buffers`` phase "buffers full"

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Warp 0 reads r0, r4 and r8, all in bank 0, so the fills can never start in
       one cycle. Starting them one by one without pins let a half-mask result
       take a line whose fill was still pending.
     - serious
     - Misses start step by step with done bits, at most one read per bank and
       one eviction per cycle. Lines stay pinned from allocation to delivery, and
       a fill-pending line is never a victim.
     - ``test=hazards`` phase "hazard one bank" (8 variants with partial dirty
       victims and results in between)
   * - S2
     - Port delays referenced to the clock port leave only about 111 ps for the
       output path after 500 ps of insertion, and inputs with a minimum delay of
       0 need hold delay close to the full insertion.
     - serious
     - Port budgets count from the mean clock arrival at the block's registers,
       as sign-off times them, so insertion does not consume them. The remaining
       hold margin at the inputs is the skew window, repaired at the clock tree.
     - Not built yet: needs the clock tree. Listed in ``signoff/pending``.
   * - S3
     - A result from before a core reset was accepted as the result of a new
       instruction with the same destination.
     - serious
     - The interface bounds the round trip at 48 cycles, and the block drops
       every result and accepts no instruction for 64 cycles after reset.
     - ``test=resets`` phases "core reset old result" and "core reset in traffic"
   * - S4
     - Reads that kept one bank busy every cycle starved its staged write, so a
       result waiting for that staging entry, and every result behind it, waited
       for ever.
     - serious
     - A staging entry gets its bank ahead of fills when the writeback head waits
       for it or after it has waited 8 cycles.
     - ``test=hazards`` phase "hazard bank hammer"

Protocol models
---------------

The pipeline model of the operand cache (see the protocol models document)
found two further cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - An instruction that pinned its lines and then waited for a result credit
       blocked the writeback head, whose merge was the only way to return a
       credit.
     - serious
     - An instruction with a destination starts no lookup until a credit is free,
       and takes the credit when it starts.
     - The pipeline model; ``test=buffers`` phase "credit wait pinned lines",
       which replays the trace with all twelve credits taken and an
       instruction that would pin three lines, and fails when the lookup does
       not wait for a credit.
   * - M2
     - A result presented before its instruction's operands had left was
       accepted, because the expected bit is set at issue, and it changed the
       instruction's own source lanes. The interface forbids such a result, so
       only a faulty lane unit can send it.
     - minor
     - The expected bit is set from the ``op_valid`` pipeline, two edges after
       ``op_valid`` rises. A result presented in the ``op_valid`` cycle or
       earlier is dropped and counted as not outstanding (``STATUS`` bit 1,
       ``DROPPED``).
     - ``test=errors`` phase "early result": early results from 35 cycles
       before ``op_valid`` to the ``op_valid`` cycle itself, with all result
       credits taken and behind a bank read. It fails on the RTL without the
       rule, where the instruction reads the early data.
