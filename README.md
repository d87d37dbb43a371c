# Sopris-RF

Sopris-RF is the two-level register file of one GPU processing block. It holds
16 resident warps of 32 registers (32 lanes of 32 bits) in 32 SRAMs, keeps an
operand cache of three 1,024-bit lines per active warp in front of them, and
delivers three source operands and the instruction to the execution lanes every
cycle. It is built in ASAP7 at 900 MHz as a top (`sopris_rf`) and two hardened
partitions: the lane slice `rf_slice`, placed four times, and the scheduler
`rf_sched`.

![Placed top: four lane slices, the scheduler between them, the west strip](runs/sopris_rf_place.png)

**Status: not signed off.** The RTL, the testbench, the protocol models, the
constraints and the flow through placement are in place. Clock trees, routing,
GDS and the sign-off runs of the layout are not done yet. The figures below come
from the commit that last changed this table, and each names its run record.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Peak rate, all-hit instructions | 100% | 100% | bench `test=workload` (`peak_ipc_pct`) |
| Latency, all sources hit | 6 cycles | 6 (4 alone, 6 behind a bank read) | bench `test=workload` (`hit_latency_cycles`) |
| Latency, a source from a bank | 8 cycles | 6 | bench `test=workload` (`miss_latency_cycles`) |
| Setup at 900 MHz, SS, 5% OCV | 0 ps | placed, ideal clocks: slice +43.4 ps, scheduler -4.8 ps, top +99.9 ps | `runs/place-01-partitions.rst` |
| Hold at FF | 0 ps | not run (needs the clock tree) | |
| SLVT share | 32% of cells | placed: slice 0%, scheduler 1.5%, top 0% | `runs/place-01-partitions.rst` |
| Skew | 100 ps | not run (needs the clock tree) | |
| Insertion delay | 595 ps | not run (needs the clock tree) | |
| Hold buffers | 10% of cell area | not run | |
| Static IR drop | 3% per rail | not run | |
| Utilization | slices 52%, scheduler 58% | slice 39.1%, scheduler 56.5% | `runs/place-01-partitions.rst` |
| Cells | about 129,000 (estimate) | 157,778 at synthesis (`ACTIVE_WARPS` 2) | `runs/synth-01-active-warps.rst` |

The bench figures come from `signoff run signoff/sopris_rf.toml --only
lock,design,bench`, which passes with all twelve runs; coverage and mutants pass
too (27 of 30 and 18 of 20 mutants caught).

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
| `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL` | One flow stage of `rf_slice`, `rf_sched` or `sopris_rf` |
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
- `runs/index.rst`: the table of runs, with a record of each run that decided
  something.

## Open items

Items that are not met stand in `signoff/pending` with their figures. The main
ones:

- The global route of the empty slice floorplan overflows by 18,344 (review
  finding R11), so the outline is not frozen.
- The slices sit at 39.1% utilization, since the 1.5 outline ratio and two SRAM
  rows fix their size.
- The block has 157,778 cells at synthesis against the estimate of 129,000.
- No clock tree, routing or GDS yet, so hold, skew, insertion delay, IR drop,
  flat timing and the scan shift simulation are not measured.

The sign-off command has not been run beyond the function groups and
`--early`, so no level is signed off.
