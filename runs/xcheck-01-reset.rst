Four-state reset check
======================

``make xcheck`` simulates the whole RTL of ``sopris_rf`` in Icarus from an
all-unknown start (``scripts/reset_xcheck_tb.sv``). It holds ``rst_n`` for 8 core
cycles and ``cfg_rst_n`` for 4 control cycles, the minimum lengths, then checks
on every edge that ``instr_ready``, ``op_valid`` and ``cfg_ack`` are never
unknown, through one control read and one instruction.

On the RTL it passes::

   XCHECK PASS: 227 cycles after reset without an unknown control output

Seen to fail once: in a scratch copy of the RTL, the reset of the two
``op_valid`` delay registers in ``rf_sched_deliver.sv`` was replaced by a hold of
their own value. The check then reported::

   X on core control output at 48000: instr_ready=0 op_valid=x
   XCHECK FAIL: 1 unknown control outputs after reset

Not covered: data outputs (``op_tag``, ``op_src*``, ``cfg_rdata``), which are
unknown until written, as the interface allows, and the netlist, which
sign-off's gate simulation judges.
