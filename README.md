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
`runs/route-02-second-pass.rst`). The third pass
(`runs/route-03-third-pass.rst`) rebuilt the clock of every level as a matched
structure, fixed the partitions' timing views (they had been written with no
wires), moved the scan ports beside their partitions, tied the constant station
bits and split the scheduler's worst fanout. The scheduler of this pass passes
24 checks, drc, lvs, routing and clocks among them, and is open on setup
(-35.0 ps at an input) and three slew pins. The top, routed twice on the second
pass's partitions, met setup but for 56.8 ps at two endpoints in its first run
and keeps 335 to 463 router violations; its hold, clocks, slew and IR drop fail,
and its flat clock reaches 1,004.8 ps with 874.3 ps of skew. The slice's global
route shows the real limit of its floorplan (overflow 21,451 over its eastern
SRAM column), and the third pass's slice was not routed. The open items below
list what is left. The figures come from the commit that last changed this
table, and each names its run record.

![Routed top, third pass: the slices, the scheduler between them, the west strip, and the M7 wires over slices 1 and 2](runs/sopris_rf_route_03.png)

![Routed slice, second pass: the abutting SRAM pairs, the 14 um west and 17.9 um east channels, the logic in the east part](runs/rf_slice_route_02.png)

## RTL freeze

The RTL is frozen at this commit. Its last changes were the drop rule for early
results (protocol model finding M2) and the load enables of the scheduler's warp
buffer entries, capture register and tag FIFO entries, which the first clock tree
asked for (`u_capture.g_warp[5].u_head_gate.u_icg/ENA` missed setup by 284 ps,
`runs/cts-01-clock-gates.rst`). From now on an RTL change needs a reason from a
report, a review or a failing test. Two have been made since, each for a sign-off
report (`runs/route-03-third-pass.rst`): the stations tie the command bits that
the scheduler holds constant instead of registering them (crossings and
constrained, 16 registers), and the scheduler's warp select takes four copies of
its one-hot register (setup, a 55-load net).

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
| Setup at 900 MHz, SS, 5% OCV | 0 ps | sign-off, third pass: scheduler -35.0 ps (60 of 8,853 endpoints), top on second-pass views -56.8 ps (2 of 7,006; first pass -705.2 ps); slice, second pass: -55.4 ps; flat timing of the first pass -818.6 ps | `runs/route-02-second-pass.rst`, `runs/route-03-third-pass.rst` |
| Hold at FF | 0 ps | sign-off, third pass: scheduler met, top -209.8 ps (990 endpoints) and output hold -103.6 ps; slice, second pass: -48.4 ps | `runs/route-02-second-pass.rst`, `runs/route-03-third-pass.rst` |
| Insertion delay | 595 ps | flat clock report, third pass's second routed top with the second-pass partitions: 130.5 to 1,004.8 ps at SS (first routed top of the pass 1,245.6 ps, first pass 1,379 ps); partition trees of the third pass at their tree stage: slice 373 to 478 ps, scheduler 384 to 439 ps | `runs/route-03-third-pass.rst` |
| Skew | 100 ps | flat clock report, same run: 874.3 ps, from 13 registers behind a cloned clock root (the slices' register means lie within 32 ps); first pass 524 ps; inside the third pass's partitions at their tree stage: slice 105 ps, scheduler 54 ps | `runs/route-03-third-pass.rst` |
| SLVT share | 32% of cells | third pass's first routed top with the second-pass partitions: 3.70% | `runs/route-03-third-pass.rst` |
| Hold buffers | 10% of cell area | third pass's first routed top with the second-pass partitions: 15.28% (top 21.83%, slice 15.73%, scheduler 7.82%); first pass 14.27% | `runs/route-03-third-pass.rst` |
| Static IR drop, top share | 2% per rail | sign-off `ir`, third pass's first routed top: 2.115% VDD (first pass 1.56%) | `runs/route-03-third-pass.rst` |
| Global route overflow | 0 | scheduler 0; slice 21,451 at an adjustment of 0.2 above M2 in the third pass (99 at 0.05 in the second); top 41,008 (third pass) | `runs/route-03-third-pass.rst` |
| Router violations | 0 | scheduler 0 (third pass, sign-off routing, drc and lvs pass); slice 9,898 after three iterations (second pass); top 335 after five iterations (third pass) | `runs/route-02-second-pass.rst`, `runs/route-03-third-pass.rst` |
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
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on each level, then flat timing, the clock report, the cell mix, the scan shift simulation and the reset check |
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

- No level passes the sign-off command. The third pass's slice and scheduler
  were not signed off in this pass; the top was signed off without bench,
  coverage, mutants, drc and lvs, on the second pass's partitions.
- Clock insertion and skew. The partitions of the third pass balance their
  registers within 105 ps (slice) and 54 ps (scheduler) at 373 to 478 ps at
  their tree stage, but no top has been built on them yet. The second routed top
  of this pass, with its trunk along the west strip and the fixed views, matched
  the slices' registers within 32 ps, but its flat clock still reaches
  1,004.8 ps: the trunk takes 300 to 470 ps to the partition pins, the
  second-pass slice's tree about 440 ps more, and a clone of one of the top's
  register roots, made while its tree was built, sat ahead of its delay buffers (13 registers at
  121 ps); the delay buffers now go ahead of each branch's feed. The trunk and
  the slice tree must both get shorter (next step: the slices' clock pins on
  their west edges, beside the strip).
- The slice's eastern SRAM column: about 1,330 nets must cross it where only M6
  and the row gap run east and west, and the global route overflows by 21,451
  there at a realistic adjustment. Three floorplan attempts reduced it but did
  not remove it; a floorplan whose read buses cross no SRAM column is needed.
- The top's global route puts the nets that cross a slice on M3 and M5, which the
  slices block; the detailed router moves them to M7 in its first iterations.
  The cause inside the global router was not found (trials in the run record).
- Hold buffers at 15.28% of the cell area against 10%; the top's tree stage
  still inserts about 8,100 of them with fixed views, cause not yet traced.
- IR drop at the top 2.115% against 2%, since the slice's M6 straps were spread
  to 10.8 um for its routing.
- The top's `drc` and `lvs` were not run again (44 GB and more than 30 GB in the
  first pass; the machine ran the partitions' routes beside them).
- The slices sit at 39.1% and the scheduler at 65.4% utilization; the block has
  164,951 cells at synthesis against the estimate of 129,000.
- `make signoff` has not run from a clean checkout, so there is no release run;
  each level's stages were run by make, and the passes were put together by
  hand as the run records say.

No level is signed off.
