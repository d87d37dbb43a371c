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
every level has been through it and through `signoff`
(`runs/signoff-01-first-pass.rst` to `runs/route-11-eco-reroute.rst`). In the
eleventh pass the scheduler's hold buffers are routed by the ECO reroute, each
attempt in a session of its own, and the top's ECO reads the paths into the
partitions with a margin for what the partitions' views misread; the hold
buffers of the top and the slice were tried that way too and did not close. The scheduler built so
(`build/s9`) says SIGNOFF PASS with 25 checks passing and setup +7.0 ps
(`build/signoff/rf_sched_s9`; `build/s8` before it, +0.2 ps). The top
(`build/t26`, on the ninth pass's slice with its swaps, `build/p14s`, and the
scheduler `build/s8`) meets setup (+14.7 ps), routing, slew and its clock
checks, and flat timing now meets setup at SS (+1.1 ps, from -25.5 ps); it is
open on hold (-1.9 ps at two endpoints at FF), IR drop (2.184%) and the slice
under it. Its lvs and drc pass every item (drc on 301 of the die's 1,504
windows, as the command checks a die of this size;
`build/signoff/sopris_rf_t26_lvs`, `sopris_rf_t26_drc`). The slice (`build/p14s`) meets setup and is open on hold
(-5.4 ps at 4 endpoints), 12 slew pins, two router violations at bank 3's SRAM
edge and port register skew (107.7 ps against 55.6 ps); this pass's hold and slew
ECO on it (`build/p15d`) routed every net but left setup at -204.6 ps, and was
dropped. Flat timing misses hold at FF by 10.4 ps (the scheduler's outputs
into the stations), where the views read -0.7 ps, and the flat clock report
gives 484.0 to 702.6 ps (skew 218.6 ps) against 595 ps and 100 ps, set by the slices' bank-channel lanes. The open items below
list what is left. The figures come from the commit that last changed this
table, and each names its run record.

![Routed top, tenth pass (build/t22r, which the eleventh pass's build/t26 equals but for 59 cells' flavors and 11 rerouted nets): slices 0 and 1 north of the scheduler's band, slices 2 and 3 south of it, the channels and the west strip](runs/sopris_rf_route_10.png)

![Routed slice, ninth pass (build/p14, kept by build/p14s): banks 0 and 2 around their channel in the west, bank 1's column beside them, the logic, bank 3's column and the operand strip in the east](runs/rf_slice_route_09.png)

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
| Setup at 900 MHz, SS, 5% OCV | 0 ps | sign-off: scheduler met, +7.0 ps (`build/s9`, eleventh pass; `build/s8` +0.2 ps); top met, +14.7 ps (`build/t26`, eleventh pass); slice met, +16.1 ps, its scan outputs too (`build/p14s`, tenth pass, the ECO's flavor swaps); flat across the levels met at SS, +1.1 ps (`build/t26`; tenth pass -25.5 ps) | `runs/route-11-eco-reroute.rst`, `runs/route-10-strip-derate.rst` |
| Hold at FF | 0 ps | sign-off: scheduler met, +0.5 ps (`build/s9`; `build/s8` +1.0 ps); top -1.9 ps at 2 endpoints, `scan_in[3]` into slice 0 and the scheduler's pin into station 2 (`build/t26`; tenth pass -0.7 ps at one); slice -5.4 ps (4 endpoints, bank 1's lane 4 into the writeback FIFO's scan input, `build/p14s`, without hold buffers); flat -10.4 ps (`build/t26`) | `runs/route-11-eco-reroute.rst`, `runs/route-10-strip-derate.rst` |
| Insertion delay | 595 ps | flat clock report of the tenth pass's routed top (`build/t22r`, slice `build/p14s`, scheduler `build/s8`): 484.0 to 702.6 ps at SS, mean 563.5 ps, the latest sinks the slices' bank-channel lanes; ninth pass 503.6 to 709.7 ps | `runs/route-10-strip-derate.rst` |
| Skew | 100 ps | the same report: 218.6 ps at SS, 176.5 ps at FF (ninth pass 206.1 ps at SS) | `runs/route-10-strip-derate.rst` |
| SLVT share | 32% of cells | cell mix of `build/t26` with its partitions: 2.32% | `runs/route-11-eco-reroute.rst` |
| Hold buffers | 10% of cell area | cell mix of `build/t26` with its partitions: 4.85%, met | `runs/route-11-eco-reroute.rst` |
| Static IR drop, top share | 2% per rail | sign-off `ir` of `build/t26`: 2.184% VDD, at slice 3 (the grid of the fifth pass) | `runs/route-11-eco-reroute.rst`, `runs/route-06-global-route-blocks.rst` |
| Global route overflow | 0 | tenth pass: top 3,230 (`build/t22`, M4 at the partitions' east pins, on the gcell edge at their boundary, and M6 59), slice 19 (`build/p14`); fifth pass: scheduler 0 | `runs/route-10-strip-derate.rst`, `runs/route-06-global-route-blocks.rst` |
| Router violations | 0 | eleventh pass: top 0 after the ECO reroute (`build/t26`; 25 after the route stage's 64 iterations, `build/t22`), scheduler 0 (`build/s9`); slice 2 (`build/p14`, kept by `build/p14s`) | `runs/route-11-eco-reroute.rst`, `runs/route-10-strip-derate.rst` |
| Cells | about 129,000 (estimate) | 164,951 at synthesis (`ACTIVE_WARPS` 2); 222,471 in the cell mix of the eleventh pass's routed top with its partitions (`build/t26`), four slices counted | `runs/route-11-eco-reroute.rst`, `runs/synth-01-active-warps.rst` |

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
| `make STAGE-LEVEL` | One flow stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`) of `rf_slice`, `rf_sched` or `sopris_rf`; the top's `grt` also repairs hold, in both modes, before the detailed route; `eco` swaps the threshold voltage flavor of cells on failing paths of the routed, extracted database (setup paths within 5 ps too) and of the drivers of pins over the slew limit; on the scheduler only, mends the hold that is left, and pins still over the slew or capacitance limit, with buffers placed in free sites, their nets made inside an incremental global route (at the top, the swaps read paths into a partition with 80 ps more setup uncertainty, since the partitions' views read such paths better than flat timing); routes again, globally and in detail, the nets of the new cells and of their neighbours with the nets that the router's last report names, each attempt in a new session, a pin without access point adding its net to the next attempt and nets left unrouted being routed on that attempt's database (the swapped database stands if the hold repair itself fails); and last extracts the database again and swaps the setup misses that the buffers left; `ROUTE_END_ITER` bounds the detailed route's iterations in `route` and `eco` (64 when unset); `abstract-PARTITION` writes a partition's LEF and Liberty views, one corner a session. `final-LEVEL` leaves `build/LEVEL/final.odb`, `final.gds`, `final.v` and `final.spef`. Every stage reads `NUM_THREADS` (4 when unset), or a level's own `NUM_THREADS_LEVEL` (`NUM_THREADS_rf_slice=8`, for instance) where that is set; from a clean checkout on a shared machine, `rf_sched` took 2 h 23 min from RTL to GDS at 4 threads (tree 34 min, global route 16 min, route 44 min, ECO 42 min) |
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
  (`build/signoff/rf_sched_s9`, setup +7.0 ps, hold +0.5 ps, built by this
  pass's ECO; `build/s8`, under the top, passes too).
- The slice (`build/p14s`, sign-off `build/signoff/rf_slice_p14s`) is open on
  routing (two M2 spacings at bank 3's SRAM edge), hold (-5.4 ps at FF at 4
  endpoints), port register skew (107.7 ps, the bank channel's lanes), clock
  slew (79.7 ps at 7 pins), data slew (12 pins, on low-fanout nets whose routed
  wires outran the repair's estimate) and capacitance (2 pins). Its drc, lvs,
  ir, bench, gate simulation and mutants pass. This pass's hold and slew ECO
  (`build/p15d`) routed its 77 cells' nets, but a scan link's hold buffer stood
  247 um from its flops, since the bank channel's rows had no free sites, and
  setup fell to -204.6 ps: the third hold ECO of the slice that did not close
  (`build/p12h`, `build/p14e`), so the slice keeps its swaps.
- The top (`build/t26`, sign-off `build/signoff/sopris_rf_t26`) passes its
  routing, electrical and clock checks, lvs and drc (drc on 301 of its 1,504
  windows); it is open on hold
  (-1.9 ps at two endpoints at FF: `scan_in[3]` into slice 0, whose buffer the
  partition-input setup margin kept from a slower flavor, and the scheduler's
  `cmd_merge_line[3]` into station 2), IR drop (2.184% against 2%, the grid of
  the fifth pass, since the slice's M6 straps stand 10.8 um apart for its
  routing) and the slice under it. Its hold buffers were routed three ways and
  none finished (`build/t22`, `build/t24`, `build/t25`), so the top's ECO makes
  flavor swaps only.
- Flat timing across the levels (`build/t26`): setup met at SS (+1.1 ps), hold
  -10.4 ps at FF from the scheduler's outputs into the stations, and each
  slice's own -5.4 ps. The partitions' Liberty views read paths into a slice up
  to 77.6 ps better than flat timing (scalar checks without the derates, for a
  sharp edge), and the scheduler's outputs 9.7 ps better at FF (cause not
  found); the top's ECO reads them with margins of 80 ps and 11 ps.
- Clock insertion and skew, flat on `build/t26`: 484.0 to 702.6 ps and
  218.6 ps at SS. The latest sinks are each slice's bank-channel lanes. Three
  ways to bring them in were tried, and each filled the channel with buffers
  (`runs/route-08-legal-split.rst`).
- By the plan check the slices sit at 41.3% (fourth pass) and the scheduler at
  65.4% (third pass) utilization; the block has 164,951 cells at synthesis
  against the estimate of 129,000.
- `make signoff` has not run from a clean checkout, so there is no release run
  and no release 1.0. It would not finish in the six hours that the release
  asks for: the top's detailed route of `build/t22` took 1 h 44 min at 8
  threads, the slice's 93 minutes at 8 (`build/p14`), and the top's drc
  alone 1 h 48 min at 9 threads (`build/t22r`), after the slice and the top
  are built one after the other. Each level's stages were run by the same
  scripts stage by stage, as the run records say; the hand-off views of the
  eleventh pass's databases were written by `make views`'s commands one by one
  (`build/t26`), since such builds leave no make stamps.

The block is not signed off: of its three levels only the scheduler passes.
