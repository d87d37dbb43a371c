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
synthesis to GDS, and every level has been taken through it and through the
sign-off command in both modes (`runs/signoff-01-first-pass.rst`). The second
pass made the slice routable (global route overflow from 12,943 to 99), buffered
the partitions' ports and added an ECO stage (`runs/route-02-second-pass.rst`):
the slice's sign-off run ends SIGNOFF OPEN, every failing check on the pending
list (routing, drc, lvs, slack, clocks, electrical). The scheduler's run failed
only on a pending row for clocks that had nothing left under it; with the row
removed, clocks alone passes, and slack and electrical are open. The top, not yet rerun with these partitions,
fails eight checks, and its `drc` and `lvs` did not run to their end on this
machine. The open items below list what is left.
The figures come from the commit that last changed this table, and each names
its run record.

![Routed slice, second pass: the abutting SRAM pairs, the 14 um west and 17.9 um east channels, the logic in the east part](runs/rf_slice_route_02.png)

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
| Setup at 900 MHz, SS, 5% OCV | 0 ps | sign-off, first pass: slice -108.6 ps, scheduler -66.6 ps, top -705.2 ps; second pass, sign-off: slice -55.4 ps, scheduler -41.5 ps (225 of 8,661 endpoints); flat timing of the first pass -818.6 ps | `runs/signoff-01-first-pass.rst`, `runs/route-02-second-pass.rst` |
| Hold at FF | 0 ps | sign-off, first pass: slice -53.6 ps, scheduler +7.8 ps, top -420.9 ps; second pass, sign-off: slice -48.4 ps, scheduler +4.1 ps; flat timing of the first pass -420.9 ps (slow, func) | `runs/signoff-01-first-pass.rst`, `runs/route-02-second-pass.rst` |
| Insertion delay | 595 ps | flat clock report of the first pass: 855 to 1,379 ps at the slow corner | `runs/signoff-01-first-pass.rst` |
| Skew | 100 ps | flat clock report of the first pass: 524 ps over 37,572 sinks | `runs/signoff-01-first-pass.rst` |
| SLVT share | 32% of cells | first pass, final databases: 1.35% | `runs/signoff-01-first-pass.rst` |
| Hold buffers | 10% of cell area | first pass, final databases: 14.27% (slice 14.40%, top 22.78%, scheduler 7.76%) | `runs/signoff-01-first-pass.rst` |
| Static IR drop, top share | 2% per rail | sign-off `ir` on the first pass's top: 1.56% VDD, 1.43% VSS | `runs/signoff-01-first-pass.rst` |
| Global route overflow | 0 | scheduler 0; slice 99 in the second pass (12,943 in the first); top 45,859 (first pass) | `runs/route-02-second-pass.rst` |
| Router violations | 0 | scheduler 0; slice 9,898 after three iterations of the second pass (21,443 in the first); top 5,490 (first pass, two iterations) | `runs/route-02-second-pass.rst` |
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

- The sign-off command fails every level (`runs/signoff-01-first-pass.rst`). The
  first pass's slice and top were routed only two detailed-route iterations and
  keep thousands of router violations, shorts and DRC markers.
- The top's clock tree clocks its registers at about 1,025 ps, and the flat clock
  report gives 855 to 1,379 ps of insertion and 524 ps of skew over every sink,
  against 595 ps and 100 ps: the tree builder balances the top's registers
  against the partitions' insertion on a long trunk, and inside the slice it
  still puts about 180 ps of delay buffers ahead of the register tree (its
  balancing of gated subtrees is not off, as the plan meant). Hold buffers are
  14.27% of the cell area against 10%.
- The top's global route overflows by 45,859, mostly on M3 in its strips and
  channels; it has not been run again with the second pass's partitions.
- The top's `drc` and `lvs` did not run to their end on this 47 GB machine (44 GB
  and more than 30 GB of memory); they are to be run alone.
- The scheduler misses setup by 41.5 ps in the second pass (its sign-off run is
  open on slack and on five pins 14 ps over the slew limit at FF). The ECO stage
  swaps flavors only, and in its trial on the first pass the worst path that was
  left ran through a 55-load enable net whose slew a swap cannot mend. An ECO that
  buffered and routed again broke the route.
- The slices sit at 39.0% and the scheduler at 65.4% utilization; the block has
  164,951 cells at synthesis against the estimate of 129,000.
- `make signoff` has not run from a clean checkout: each level's stages were run
  by make, but the passes were put together by hand (the run records say how).

No level is signed off.
