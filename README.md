# Sopris-RF

Sopris-RF is the two-level register file of one GPU processing block. It holds
16 resident warps of 32 registers (32 lanes of 32 bits) in 32 SRAMs, keeps an
operand cache of three 1,024-bit lines per active warp in front of them, and
delivers three source operands and the instruction to the execution lanes every
cycle. It is built in ASAP7 at 900 MHz as a top (`sopris_rf`) and two hardened
partitions: the lane slice `rf_slice`, placed four times, and the scheduler
`rf_sched`.

![Placed top: four lane slices, the scheduler between them, the west strip](runs/sopris_rf_place.png)

**Status: not signed off. One of the three levels, the scheduler, passes the
sign-off command.** Every stage of the flow exists, from synthesis to GDS, and
every level has been through it and through `signoff` (`runs/signoff-01-first-pass.rst`
to `runs/route-07-gate-bands.rst`). The scheduler (`build/s8`) says SIGNOFF PASS
with 25 checks passing (`build/signoff/rf_sched_s8b`), and so did a scheduler
built with make from a clean checkout (26 checks, seventh pass). The slice of the
fourth pass (`build/p6`) stays the slice: it routes clean, and is open on setup,
hold, port register skew and slew. In the seventh pass the top's clock gates
stand beside their registers and its repeaters toward a partition leave the
control port's region; the rebuilt top (`build/t13b`, route bounded to 12
iterations) was left with 862 router violations, 376 of them in the west
strip's corner below the control port. After the ECO's flavor swaps
(`build/t13s`) it meets setup by 15.2 ps and misses hold by 33.4 ps at FF
(64.2 ps in the sixth pass). Its flat clock report gives 467.9 to 794.5 ps (skew
326.6 ps) against 595 ps and 100 ps. The open items below list what is left.
The figures come from the commit that last changed this table, and each names
its run record.

![Routed top, seventh pass (build/t13b): slices 0 and 1 north of the scheduler's band, slices 2 and 3 south of it, the channels and the west strip](runs/sopris_rf_route_07.png)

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
| Setup at 900 MHz, SS, 5% OCV | 0 ps | sign-off: scheduler met, +0.2 ps (`build/s8`, sixth pass); top met, +15.2 ps, after the ECO's flavor swaps without its hold buffers (`build/t13s`, seventh pass; -3.8 ps before them, `build/t13b`); slice -12.9 ps (11 of 17,640) and -86.5 ps at its scan outputs (3) (fourth pass) | `runs/route-07-gate-bands.rst`, `runs/route-04-slice-columns.rst` |
| Hold at FF | 0 ps | sign-off: scheduler met, +1.0 ps (`build/s8`); top -33.4 ps (19 endpoints, the writeback input stage into station 1, `build/t13s`; -41.9 ps before the swaps; `build/t11` -64.2 ps); slice -28.7 ps (6 endpoints, fourth pass) | `runs/route-07-gate-bands.rst`, `runs/route-04-slice-columns.rst` |
| Insertion delay | 595 ps | flat clock report of the seventh pass's routed top (`build/t13b`, slice `build/p6`, scheduler `build/s8`): 467.9 to 794.5 ps at SS, writeback input stage up to 588.2 ps, stations up to 614.8 ps, slices' lanes up to 794.5 ps; sixth pass 472.5 to 801.1 ps | `runs/route-07-gate-bands.rst` |
| Skew | 100 ps | the same report: 326.6 ps at SS, 237.7 ps at FF (sixth pass 328.6 ps) | `runs/route-07-gate-bands.rst` |
| SLVT share | 32% of cells | cell mix of `build/t13b` with its partitions: 1.76% | `runs/route-07-gate-bands.rst` |
| Hold buffers | 10% of cell area | cell mix of `build/t13b` with its partitions: 5.39% (top 17.70%, slice 4.73%, scheduler 2.09%), met | `runs/route-07-gate-bands.rst` |
| Static IR drop, top share | 2% per rail | sign-off `ir` of `build/t13b`: 2.187% VDD, at slice 3 (the grid of the fifth pass) | `runs/route-07-gate-bands.rst` |
| Global route overflow | 0 | seventh pass: top 3,735 (`build/t13`, M4 at the slices' east pins); sixth pass: slice 17 (`build/p11`, not routed to the end); fifth pass: scheduler 0; fourth pass: slice 13 (`build/p6`) | `runs/route-07-gate-bands.rst`, `runs/route-06-global-route-blocks.rst`, `runs/route-04-slice-columns.rst` |
| Router violations | 0 | seventh pass: top 862 after 12 iterations (`build/t13b`; `build/t11` 441 after 10); fifth pass: scheduler 0; fourth pass: slice 0 | `runs/route-07-gate-bands.rst`, `runs/route-04-slice-columns.rst` |
| Cells | about 129,000 (estimate) | 164,951 at synthesis (`ACTIVE_WARPS` 2); 220,849 in the cell mix of the seventh pass's routed top with its partitions (`build/t13b`), four slices counted | `runs/route-07-gate-bands.rst`, `runs/synth-01-active-warps.rst` |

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
| `make STAGE-LEVEL` | One flow stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`) of `rf_slice`, `rf_sched` or `sopris_rf`; `eco` swaps the threshold voltage flavor of cells on failing paths of the routed, extracted database, then mends the hold that is left with delay buffers and routes their nets again (it keeps the swapped database and warns if that route cannot finish), and last extracts the database again and swaps the setup misses that the buffers left; `ROUTE_END_ITER` bounds the detailed route's iterations in `route` and `eco` (64 when unset); `abstract-PARTITION` writes a partition's LEF and Liberty views, one corner a session. `final-LEVEL` leaves `build/LEVEL/final.odb`, `final.gds`, `final.v` and `final.spef`. Every stage reads `NUM_THREADS` (4 when unset); from a clean checkout on a shared machine, `rf_sched` took 2 h 23 min from RTL to GDS at 4 threads (tree 34 min, global route 16 min, route 44 min, ECO 42 min) |
| `signoff run signoff/LEVEL.toml -j 4 --out FOLDER` | The sign-off of one level, from the repository root, on `build/LEVEL/final.odb`, `final.gds` and `synth.v`; `--only GROUPS` runs some groups (function, logic, timing, layout, decks, project). The `lock` check compares the limits with their locked copies, which only the project's own checkout has beside it, so in another clone it says not applicable |
| `make views LEVELS=rf_sched` | The hand-off views of the named levels only; `make views` builds every level first |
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

- The slice and the top do not pass the sign-off command; the scheduler does
  (`build/signoff/rf_sched_s8b`). The scheduler's setup margin is thin: +0.2 ps
  at SS.
- The slice (`build/p6`, fourth pass) misses setup (-12.9 ps, and -86.5 ps at
  its scan outputs, whose chains now end at their ports in the flow), hold
  (-28.7 ps), port register skew (171.5 ps) and slew (1,047 pins, before the
  repair's slew margin). Its hold ECO now retries the route after DRT-1231, but
  on this database the route kept 2,680 violations over 64 iterations
  (`build/p6e`), so it was not kept. The slice of the fifth pass's clock plan,
  whose global route overflowed by 672, overflows by 17 with the SRAMs counted
  as cells (`build/p11`); its detailed route was not finished in this pass.
- Clock insertion and skew, flat on `build/t13b`: 467.9 to 794.5 ps and
  326.6 ps at SS. The top's own registers now come at 499 to 642 ps; the
  latest sinks are each slice's bank-channel lanes, about 180 ps past the
  slice's mean.
- The top (`build/t13b`) was routed to 862 violations in 12 iterations; the
  ECO's hold buffers made its route worse, so only the ECO's flavor swaps were
  kept (`build/t13s`): 376 lie in the west strip's corner between slice 0's writeback pins
  and the control port's region, and the global route's demand is 11% above
  that of `build/t11` (441 violations after 10); taking out either of this
  pass's placement changes did not lower it, and the control port's new pin row
  was not tried alone. Its hold misses by 33.4 ps at FF (the writeback input
  stage into station 1), setup is met (+15.2 ps), port register skew is 67.1 ps
  against 55.6 ps, clock slew 157.9 ps against 60 ps at station 1's leaf nets,
  and nine pins are over the slew limit. Its lvs ran to its end
  and found 8 shorts at the route's violations and no opens; its drc and
  function checks were not run on it (on `build/t9` drc found 94 markers in
  the fifth of the die it reached).
- Timing on the partitions' Liberty views (`make model-compare`) reads setup
  21.0 ps better than flat at SS on `build/t13b`, on the same path (88.4 ps on
  `build/t11`, where the flat miss was the control bridge's unbuffered wire); the
  integration notes give the tables and what is known of the difference.
- IR drop at the top 2.187% against 2% (`build/t13b` and `build/t11`, the grid
  of the fifth pass), since the slice's M6 straps stand 10.8 um apart for its routing.
- By the plan check the slices sit at 41.3% (fourth pass) and the scheduler at
  65.4% (third pass) utilization; the block has 164,951 cells at synthesis
  against the estimate of 129,000.
- `make signoff` has not run from a clean checkout, so there is no release run
  and no release 1.0. It has no iteration limit on the detailed route, and the
  top's route alone ran ten iterations in about 80 minutes without ending
  (`build/t13`, 1,341 violations), after the slice's stages, which took
  over two hours in `build/p6`. Each level's stages
  were run by make or by the same scripts stage by stage, as the run records
  say, and `make views` has run for the scheduler alone; the views of all three
  levels were written by the same stage commands by hand (`build/t11`,
  `build/t13b`).

The block is not signed off: of its three levels only the scheduler passes.
