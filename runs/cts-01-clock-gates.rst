Clock trees of the partitions
=============================

The first clock trees of both partitions were built from the placed databases
with the tree builder's defaults apart from the buffer list, clustering and M5
clock wire estimate. Four problems showed at once, and each changed the flow
or the RTL.

Clock gate enables
------------------

A clock gate's clock pin arrives one gate delay and the gated subtree earlier
than its registers, 150 to 200 ps in both partitions. In the scheduler the
enables of the warp buffer entries, the capture register and the tag FIFO
entries follow the late pop of the issue stage or the late ``instr_valid``, and
they missed setup by up to 284 ps::

   u_capture.g_warp[5].u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1217.43 1501.11 -283.67 (VIOLATED)
   u_deliver.g_tag[0].u_entry_gate.u_icg/ENA                                    -200.6

Delaying the gates could not recover that much without skewing their
registers by more than our share of the 100 ps skew budget, so these
registers (16 warp heads and next entries, the capture register and five tag
FIFO entries) now take a load enable instead of a clock gate. This cost the
scheduler 5,537 cells (16,473 to 22,010 at synthesis) and took its placed
utilization from 54.7% to 65.4% against the planned 58%.

The remaining gates (write staging lanes and line lanes in the slice, writeback
FIFO entries in the scheduler) missed by 35 to 100 ps. ``flow/clock_gates.tcl``
now delays a gate's clock pin with buffers until its registers are within
20 ps of the ungated registers, and, where the enable still misses, up to 60 ps
past them.

Latency balancing
-----------------

The tree builder balanced the register tree against the clock gates, which it
treats as macro sinks, by a chain of eleven delay buffers ahead of every ungated
register of the slice. Registers then spread from 193 ps (FIFO entries behind
their gates) to 547 ps. With ``-delay_buffer_derate 0`` the builder leaves the
registers alone, and the gate balancing above brings the gated branches to
them.

SRAM clock pins
---------------

The SRAM clock pins are taken off the net while the tree is built, or the
builder gives them a tree of their own. Hung afterwards on the nearest ungated
leaf, one SRAM of bank 2 was 92 um from its leaf buffer, its clock arrived
180 ps late through the wire, and its data inputs missed hold by 119 ps at the
fast corner::

   179.67  323.56 ^ g_bank[2].u_bank.u_sram0.u_ram/clk (fakeram7_64x256)
   g_bank[2].u_bank.u_sram0.u_ram/wd_in[220] (fakeram7_64x256)  371.75  252.59 -119.16 (VIOLATED)

Hold repair then stopped at its buffer limit (RSZ-0060, 8,049 buffers). Each
SRAM now has a buffer beside its clock pin, fed from one buffer on the root
net, and delay buffers ahead of that buffer bring the SRAMs to the mean
arrival of the registers (475 ps against 462 ps in the trial, with seven
delay buffers).

Scan enable
-----------

The flow frees ``scan_en`` from its case analysis during repair so that the
shift paths get hold repair. Its setup was then timed at the functional clock
through the enable's buffer tree, which repair_design had built as a chain of
about a hundred buffers, and showed -3,003 ps at every SE pin. Only shift mode
uses the enable, so the flow leaves its setup out during repair.

Tie cells
---------

The RTL ties the unused scan outputs low. Stitching moved each port to its
chain's last flop and left the tie cell on an unloaded net that kept the
port's name, so ``write_verilog`` put the tie cell on the port next to the
chain (the scan shift simulation read X on ``scan_out[0]``, ``[4]``, ``[8]``,
``[12]`` and ``[20]``). The clock tree stage removes such tie cells, and gives
every other tie load its own cell (one tie cell had driven a flop and four
ports of the scheduler and broken the slew limit).
