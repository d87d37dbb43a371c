Seventh pass: the top's clock gates beside their registers, the control bridge's repeaters, and the model against flat timing
===========================================================================================================================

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
