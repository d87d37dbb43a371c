# Sopris-RF

Sopris-RF is the two-level register file of one GPU processing block. It holds
16 resident warps of 32 registers (32 lanes of 32 bits) in 32 SRAMs, keeps an
operand cache of three 1,024-bit lines per active warp in front of them, and
delivers three source operands and the instruction to the execution lanes every
cycle. It is built in ASAP7 at 900 MHz as a top (`sopris_rf`) and two hardened
partitions: the lane slice `rf_slice`, placed four times, and the scheduler
`rf_sched`.

![Placed top: four lane slices, the scheduler between them, the west strip](runs/sopris_rf_place.png)

**Status: not signed off. No level passes the sign-off command.** Every stage
of the flow exists, from synthesis to GDS, and every level has been through it
and through `signoff` (`runs/signoff-01-first-pass.rst`,
`runs/route-02-second-pass.rst`, `runs/route-03-third-pass.rst`). The fourth
pass (`runs/route-04-slice-columns.rst`) gave the slice a floorplan that routes:
banks 1 and 3 now stand in columns whose pins face the logic, and its global
route overflow fell from 21,451 to 13, its detailed route to 0 violations, and
its sign-off passes routing, drc and lvs; it is open on setup (-12.9 ps, and
-86.5 ps at its scan outputs), hold (-28.7 ps at six endpoints), port register
skew (171.5 ps) and slew. The scheduler of this pass routes clean too, and its
sign-off is open on setup (-24.2 ps at the warp select) and four slew pins. The top has not been rebuilt
on these partitions: a trial top on their early views is at its tree stage. The
open items below list what is left. The figures come from the commit that last
changed this table, and each names its run record.

![Routed top, third pass: the slices, the scheduler between them, the west strip, and the M7 wires over slices 1 and 2](runs/sopris_rf_route_03.png)

![Routed slice, fourth pass: banks 0 and 2 around their channel in the west, bank 1's column beside them, the logic, bank 3's column and the operand strip in the east](runs/rf_slice_route_04.png)

## RTL freeze

The RTL is frozen at this commit. Its last changes were the drop rule for early
results (protocol model finding M2) and the load enables of the scheduler's warp
buffer entries, capture register and tag FIFO entries, which the first clock tree
asked for (`u_capture.g_warp[5].u_head_gate.u_icg/ENA` missed setup by 284 ps,
`runs/cts-01-clock-gates.rst`). From now on an RTL change needs a reason from a
report, a review or a failing test. Three have been made since, each for a
sign-off report: the stations tie the command bits that the scheduler holds
constant instead of registering them (crossings and constrained, 16 registers),
the scheduler's warp select takes four copies of its one-hot register (setup, a
55-load net; both `runs/route-03-third-pass.rst`), and the scheduler's capture
register loads whenever it is empty or drains, so that its load no longer
follows `instr_valid` (setup -35.0 ps; `runs/route-04-slice-columns.rst`).

The outline at freeze:

| Level | Width (um) | Height (um) | Area (um2) | Utilization | Planned |
|---|---|---|---|---|---|
| `sopris_rf` die | 311.04 | 466.368 | 145,059 | 16.1% (top cells over the top's free area, placed) | |
| `rf_slice` | 296.352 | 101.52 | 30,085 | 39.1% (placed) | 52% |
| `rf_sched` | 296.352 | 19.2 | 5,690 | 65.4% (placed) | 58% |

The die is 1.499 tall to wide. Neither partition meets its planned utilization:
the outline ratio and two SRAM rows fix the slice's size (review finding R12), and
the load enables above grew the scheduler by 5,537 cells after its height was set.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Peak rate, all-hit instructions | 100% | 100% | bench `test=workload` (`peak_ipc_pct`) |
| Latency, all sources hit | 6 cycles | 6 (4 alone, 6 behind a bank read) | bench `test=workload` (`hit_latency_cycles`) |
| Latency, a source from a bank | 8 cycles | 6 | bench `test=workload` (`miss_latency_cycles`) |
| Setup at 900 MHz, SS, 5% OCV | 0 ps | sign-off, fourth pass: scheduler -24.2 ps (43 of 8,856 endpoints, the warp select), slice -12.9 ps (11 of 17,640 endpoints) and -86.5 ps at its scan outputs (3 endpoints); third pass: top on second-pass views -56.8 ps (2 of 7,006; first pass -705.2 ps); flat timing of the first pass -818.6 ps | `runs/route-04-slice-columns.rst`, `runs/route-03-third-pass.rst` |
| Hold at FF | 0 ps | sign-off, fourth pass: scheduler met (+4.2 ps), slice -28.7 ps (6 endpoints); third pass: top -209.8 ps (990 endpoints) and output hold -103.6 ps | `runs/route-04-slice-columns.rst`, `runs/route-03-third-pass.rst` |
| Insertion delay | 595 ps | no top on the fourth pass's partitions yet; partition trees of the fourth pass at their tree stage (estimated parasitics): slice target 358.9 ps with its western lanes up to 482 ps (`build/p6`), 357.5 ps with them up to 418 ps (`build/p7`, region feeds); flat clock report of the third pass's second routed top: 130.5 to 1,004.8 ps at SS | `runs/route-04-slice-columns.rst`, `runs/route-03-third-pass.rst` |
| Skew | 100 ps | flat clock report of the third pass's second routed top: 874.3 ps (first pass 524 ps); inside the fourth pass's slice at its tree stage, lanes past the common target by up to 123 ps (`build/p6`) and 61 ps (`build/p7`) | `runs/route-04-slice-columns.rst`, `runs/route-03-third-pass.rst` |
| SLVT share | 32% of cells | third pass's first routed top with the second-pass partitions: 3.70% | `runs/route-03-third-pass.rst` |
| Hold buffers | 10% of cell area | cell mix of the trial top's tree stage (`build/t7`, not routed) with the routed fourth-pass partitions: 6.18% (top 21.08%, slice 4.73%, scheduler 6.75%), an estimate; third pass's first routed top: 15.28% | `runs/route-04-slice-columns.rst`, `runs/route-03-third-pass.rst` |
| Static IR drop, top share | 2% per rail | sign-off `ir`, third pass's first routed top: 2.115% VDD (first pass 1.56%) | `runs/route-03-third-pass.rst` |
| Global route overflow | 0 | fourth pass: slice 13 (`build/p6`; third pass 21,451), 4,439 with the region feeds (`build/p7`); scheduler 0; top 41,008 (third pass) | `runs/route-04-slice-columns.rst`, `runs/route-03-third-pass.rst` |
| Router violations | 0 | fourth pass: slice 0 (`build/p6`, first routed slice since the second pass), scheduler 0; top 335 after five iterations (third pass) | `runs/route-04-slice-columns.rst`, `runs/route-03-third-pass.rst` |
| Cells | about 129,000 (estimate) | 164,951 at synthesis (`ACTIVE_WARPS` 2); 255,329 in the first pass's final databases, four slices counted | `runs/signoff-01-first-pass.rst` |

The bench figures come from `signoff run signoff/sopris_rf.toml --only
lock,design,bench,coverage,mutants`, which passes with all twelve runs,
coverage and mutants.

## Tools

The project needs the tools installed on the `chip` machine: Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, the
OpenROAD-flow-scripts ASAP7 platform in `$FLOW_HOME/platforms/asap7` (read in
place, never copied), and the sign-off command `signoff`. Only a run of
`signoff` that ends in SIGNOFF PASS signs a level off. Rumur is needed for
`make model` only.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off function checks (lock, design, bench, coverage, mutants), the four-state reset check, synthesis and placement of `rf_slice` with its checks, synthesis of the other levels, and `signoff --early` on every level |
| `make -f tb/bench.mk bench` | The twelve bench runs on the RTL in Verilator |
| `make xcheck` | Four-state reset simulation in Icarus: no control output unknown after reset |
| `make STAGE-LEVEL` | One flow stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`) of `rf_slice`, `rf_sched` or `sopris_rf`; `eco` swaps the threshold voltage flavor of cells on failing paths of the routed, extracted database; `abstract-PARTITION` writes a partition's views, one corner a session |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on each level, then flat timing, the clock report, the cell mix, the scan shift simulation, the reset check, the hand-off views, the insertion report and the pin orders. One make runs them with `SIGNOFF_PARALLEL` jobs (3): the partitions build side by side, and each partition's sign-off (`SIGNOFF_JOBS`, 4 threads) runs while the top is built; the top's uses `SIGNOFF_JOBS_sopris_rf` (12). `build/signoff/LEVEL.done` holds each run's exit status and verdict |
| `make flat-timing`, `clock-report`, `cell-mix`, `scan-shift` | The project's own sign-off scripts, on the sign-off output of each level |
| `make views` | The hand-off views of every level in `build/views`, from the final databases: GDS, LEF, Liberty and SPEF at the slow and fast corners, netlist, the SDC of each mode, and `manifest.tsv` with the database, commit and sha256 of each file |
| `make model-compare` | Times the top on the partitions' Liberty views and flat on the sign-off output, and writes the worst slack of each path group side by side (`build/sta/model_compare/model_compare.txt`) |
| `make insertion-report` | Clock insertion at SS and FF in both modes from the `clk` port to every partition clock pin, every SRAM clock pin and over each level's flops, flat, with a summary (`build/handoff/insertion`) |
| `make pin-order` | The west, east, north and south pin orders of the top's final database as CSV files (`build/handoff/pin_order`) |
| `make signoff-sources` | Checks the top's bump feed points in its sign-off configuration against its grid |
| `make busroute-rf_slice` | Global route of the empty slice floorplan with the buses as pins |
| `make model` | The two Murphi protocol models (outside CI) |

Stages rerun only when the content of their inputs changes. `build/` may be a
link to a cache folder.

## Documents

- `doc/interface.rst`: the ports, transfers, registers and resets, as the
  bench checks them.
- `doc/plan.rst`: the implementation plan, with the command bundle, the
  partition budgets, floorplan, clocks and power.
- `doc/design_review.rst`: review findings with their fixes and tests.
- `doc/protocol_models.rst`: the Murphi models of the cache protocol.
- `doc/integration.rst`: notes for chip integration: clock entry and latency,
  port budgets, power, resets, scan, the control port, the views and the open
  items.
- `runs/index.rst`: the table of runs, with a record of each run that decided
  something.

## Open items

Items that are not met stand in `signoff/pending` with their figures. The main
ones:

- No level passes the sign-off command. The fourth pass's slice (`build/p6`) and
  scheduler (`build/s4`) were signed off with their own configurations; the top
  has not been rebuilt on them.
- The scheduler misses setup by 24.2 ps at its warp select and has four pins
  over the slew limit. The slice's chains ended in its bank channel, 180 um from
  their scan outputs (fixed in the flow since, not yet routed).
- Clock insertion and skew. Inside the slice the western banks' lanes came
  64 to 123 ps past the common target of 358.9 ps; region feeds brought them to
  33 to 53 ps past it, but filled the bank channel so that its global route
  overflowed by 4,439 (`build/p7`). A trial top on the fourth pass's early views
  puts the partitions' registers at about 600 ps in its tree stage's estimate,
  with a trunk of about 310 ps to the partition pins (the 595 ps limit counts to
  every flop).
- Hold buffers: 6.18% of the cell area in a cell mix with the trial top's tree
  stage (an estimate, since that top is not routed); the trial top alone holds
  21.08% of its own area in hold buffers.
- The top's global route puts the nets that cross a slice on M3 and M5, which the
  slices block; the detailed router moves them to M7 in its first iterations.
  The cause inside the global router was not found (trials in the third pass's
  record).
- IR drop at the top 2.115% against 2% (third pass), since the slice's M6 straps
  stand 10.8 um apart for its routing.
- The top's `drc` now runs to its end (2 h 33 min, 7.2 GB peak): 51,829 V6
  spacing markers at the top's rail via stacks, now given a cut pitch, and about
  400 from the route's own violations; `lvs` of the top was not run again.
- By the plan check the slices sit at 41.3% (fourth pass) and the scheduler at
  65.4% (third pass) utilization; the block has 164,951 cells at synthesis
  against the estimate of 129,000.
- `make signoff` has not run from a clean checkout, so there is no release run;
  each level's stages were run by make or by the same scripts stage by stage, as
  the run records say.

No level is signed off.
