# Sopris-RF

Sopris-RF is the two-level register file of one GPU processing block. It holds
16 resident warps of 32 registers (32 lanes of 32 bits) in 32 SRAMs, keeps an
operand cache of three 1,024-bit lines per active warp in front of them, and
delivers three source operands and the instruction to the execution lanes every
cycle. It is built in ASAP7 at 900 MHz as a top (`sopris_rf`) and two hardened
partitions: the lane slice `rf_slice`, placed four times, and the scheduler
`rf_sched`.

![Placed top: four lane slices, the scheduler between them, the west strip](runs/sopris_rf_place.png)

**Status: not signed off. RTL frozen.** Every stage of the flow exists, from
synthesis to GDS, and every level has been taken through it once. The scheduler
is routed without a router violation and has had a full sign-off run; the slice
and the top have a GDS from a detailed route stopped after two iterations, with
21,443 and 5,720 violations left, and no sign-off run yet. The open items below
list what is left. The figures come from the commit that last changed this
table, and each names its run record.

![Routed slice: SRAM pairs, channels and the logic in the east part](runs/rf_slice_route.png)

![Routed top: four slices and the scheduler between them](runs/sopris_rf_route.png)

## RTL freeze

The RTL is frozen at this commit. Its last changes were the drop rule for early
results (protocol model finding M2) and the load enables of the scheduler's warp
buffer entries, capture register and tag FIFO entries, which the first clock tree
asked for (`u_capture.g_warp[5].u_head_gate.u_icg/ENA` missed setup by 284 ps,
`runs/cts-01-clock-gates.rst`). From now on an RTL change needs a reason from a
report, a review or a failing test.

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
| Setup at 900 MHz, SS, 5% OCV | 0 ps | routed and extracted: scheduler -66.6 ps (sign-off the same), slice -93.5 ps; top routed and extracted -679.6 ps | `runs/route-01-first-pass.rst` |
| Hold at FF | 0 ps | routed: scheduler +7.9 ps, slice -53.6 ps; top routed -420.9 ps | `runs/route-01-first-pass.rst` |
| Insertion delay | 595 ps | slice 295 to 400 ps at its pin (view), top registers 967 ps | `runs/route-01-first-pass.rst` |
| Skew | 100 ps | slice registers 295 to 400 ps (105 ps) before the top | `runs/route-01-first-pass.rst` |
| SLVT share | 32% of cells | placed: slice 0%, scheduler 4.6% | `runs/place-01-partitions.rst` |
| Hold buffers | 10% of cell area | see `runs/route-01-first-pass.rst` | |
| Static IR drop, top share | 2% per rail | 1.37% VDD, 1.46% VSS (placed top, estimated power) | `runs/ir-02-top-grid.rst` |
| Global route overflow | 0 | scheduler 0, slice 12,943, top 45,859 | `runs/route-01-first-pass.rst` |
| Router violations | 0 | scheduler 0, slice 21,443, top 5,720 (two iterations) | `runs/route-01-first-pass.rst` |
| Cells | about 129,000 (estimate) | 164,951 at synthesis (`ACTIVE_WARPS` 2) | `runs/route-01-first-pass.rst` |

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
| `make STAGE-LEVEL` | One flow stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`) of `rf_slice`, `rf_sched` or `sopris_rf`; `abstract-PARTITION` writes a partition's views, one corner a session |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on each level, then flat timing, the clock report, the cell mix, the scan shift simulation and the reset check |
| `make flat-timing`, `clock-report`, `cell-mix`, `scan-shift` | The project's own sign-off scripts, on the sign-off output of each level |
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
- `runs/index.rst`: the table of runs, with a record of each run that decided
  something.

## Open items

Items that are not met stand in `signoff/pending` with their figures. The main
ones:

- The slice's global route overflows by 12,943, on M4 at the SRAM pin edges and
  on M6 over the SRAMs (review finding R11); its detailed route left 21,443
  violations after two iterations.
- The top's clock tree puts its registers at 967 ps, against 595 ps, because the
  tree builder balances them against the partitions' insertion delays on top of
  a long trunk to the partition clock pins. Its hold repair then reached its
  buffer limit, and its global route overflows by 45,859, mostly on M3.
- The scheduler is routed with no router violation, but misses setup by
  66.6 ps, has 46 pins over the slew limit and no buffers at its ports.
- The slices sit at 39.1% and the scheduler at 65.4% utilization.
- The block has 164,951 cells at synthesis against the estimate of 129,000.
- The first pass ran its stages by hand from the committed scripts as they were
  being fixed; `make signoff` has not yet run from a clean checkout.

The sign-off command's results of the first pass are in
`runs/route-01-first-pass.rst`. No level is signed off.
