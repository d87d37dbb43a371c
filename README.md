# Sopris-RF

Sopris-RF is the two-level register file of one GPU processing block. It holds
16 resident warps of 32 registers (32 lanes of 32 bits) in 32 SRAMs, keeps an
operand cache of three 1,024-bit lines per active warp in front of them, and
delivers three source operands and the instruction to the execution lanes every
cycle. It is built in ASAP7 at 900 MHz as a top (`sopris_rf`) and two hardened
partitions: the lane slice `rf_slice`, placed four times, and the scheduler
`rf_sched`.

![Placed top: four lane slices, the scheduler between them, the west strip](runs/sopris_rf_place.png)

**Status: not signed off. On the current RTL the scheduler passes the sign-off
command, the slice is routed and is open in it on hold, IR drop, port register skew
and slew, and the top is being routed.** Every stage of the flow exists, from
synthesis to GDS, and every level has been through it and through `signoff` on
earlier RTL (`runs/signoff-01-first-pass.rst` to
`runs/route-14-sram-lead.rst`). The thirteenth pass mended three faults in the
RTL (see RTL freeze below), put the stations' 57 ps hold requirement on the
scheduler's `cmd_*` outputs into its constraints and sign-off configuration,
and built every level again from an empty build folder. The scheduler
(`build/s11`) says SIGNOFF PASS with 25 checks, setup +1.4 ps and hold +0.1 ps
(`build/signoff/rf_sched_s11`). The fourteenth pass keeps each SRAM's clock
lead at both corners, which took the slice's global route overflow from 69 to
10; the slice (`build/p19`) routes without violations and passes drc, lvs,
equivalence, the bench, gate simulation and mutants, but its sign-off says
SIGNOFF OPEN, open on hold -99.4 ps at 49 endpoints, setup -13.6 ps at 2, IR
drop 1.233% against 1%, port register skew 153.9 ps and 59 slew pins
(`build/signoff/rf_slice_p19r`, `runs/route-14-sram-lead.rst`). The top
(`build/t30`) is built on both partitions' final views and had reached its
detailed route (global route overflow 3,296) when the pass ended; it has no
ECO, final or sign-off run. Flat timing, the clock report, the cell mix, the
scan shift, the views and `make signoff` have not been run on the current RTL.

The twelfth pass's figures were measured on the RTL before the mends, with the
scheduler's `cmd_*` hold requirement applied in its ECO only, and no longer
describe the design: the top (`build/t27`, on slice `build/p16b` and scheduler
`build/s10b`) met setup (+14.7 ps) and hold (+0.2 ps) on the partitions'
views and passed lvs and drc, and was open on IR drop (2.184%) and on the
slice, which was open on its clock checks and on 12 slew and 2 capacitance
pins; flat timing passed in both modes at both corners (+5.5 ps, +0.1 ps), and
the flat clock report gave 484.0 to 702.6 ps (skew 218.5 ps)
(`runs/route-12-hold-margins.rst`). The open items below list what is left.
The figures come from the commit that last changed this table, and each names
its run record.

![Routed top, tenth pass (build/t22r, which the eleventh pass's build/t26 equals but for 59 cells' flavors and 11 rerouted nets): slices 0 and 1 north of the scheduler's band, slices 2 and 3 south of it, the channels and the west strip](runs/sopris_rf_route_10.png)

![Routed slice, fourteenth pass (build/p19): banks 0 and 2 around their channel in the west, bank 1's column beside them, the logic, bank 3's column and the operand strip in the east](runs/rf_slice_route_14.png)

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
Three more changes mend faults that bench tests show, each test failing before its
mend (`runs/route-13-rtl-mends.rst`): an idle warp is released only while every
slot is taken, a release's eviction goes ahead of the writeback's so that
evicting results cannot hold a waiting warp past `WAIT_BOUND`, and the
scheduler's `op_tag` gate and the slices' operand registers load only while
their partition reset is high, so that the operand outputs hold as a core
reset clears `op_valid`.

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
| Setup at 900 MHz, SS, 5% OCV | 0 ps | current RTL: scheduler met, +1.4 ps at sign-off (`build/s11`); slice missed, -13.6 ps at 2 endpoints (`build/p19`); top not signed off. Before the mends (twelfth pass): top +14.7 ps (`build/t27`), slice +15.6 ps (`build/p16b`), flat across the levels +5.5 ps | `runs/route-14-sram-lead.rst`, `runs/route-13-rtl-mends.rst`, `runs/route-12-hold-margins.rst` |
| Hold at FF | 0 ps | current RTL: scheduler met, +0.1 ps at sign-off with the stations' 57 ps requirement on `cmd_*` (`build/s11`); slice missed, -99.4 ps at 49 endpoints at FF (`build/p19`); top not signed off. Before the mends (twelfth pass): top +0.2 ps (`build/t27`), slice +0.1 ps (`build/p16b`), flat across the levels +0.1 ps in both modes | `runs/route-14-sram-lead.rst`, `runs/route-13-rtl-mends.rst`, `runs/route-12-hold-margins.rst` |
| Insertion delay | 595 ps | not measured on the current RTL. Before the mends, flat clock report of the twelfth pass's routed top (`build/t27`): 484.0 to 702.6 ps at SS, mean 563.3 ps, the latest sinks the slices' bank-channel lanes | `runs/route-12-hold-margins.rst` |
| Skew | 100 ps | not measured on the current RTL. Before the mends, the same report: 218.5 ps at SS, 176.5 ps at FF | `runs/route-12-hold-margins.rst` |
| SLVT share | 32% of cells | not measured on the current RTL. Before the mends, cell mix of `build/t27` with its partitions: 2.50% | `runs/route-12-hold-margins.rst` |
| Hold buffers | 10% of cell area | not measured on the current RTL. Before the mends, cell mix of `build/t27` with its partitions: 4.80%, met | `runs/route-12-hold-margins.rst` |
| Static IR drop, top share | 2% per rail | not measured on the current RTL; scheduler alone 0.376% (`build/s11`), slice alone 1.233% against its own 1% (`build/p19`). Before the mends, sign-off `ir` of `build/t27`: 2.184% VDD, at slice 3 (the grid of the fifth pass) | `runs/route-12-hold-margins.rst`, `runs/route-06-global-route-blocks.rst` |
| Global route overflow | 0 | current RTL: scheduler 0 (`build/s11`), slice 10 (`build/p19`; 69 on `build/p17`), top 3,296 on the partitions' final views (`build/t30`; 3,467 on early views, `build/t29`, 3,136 of it on M4 at the partitions' east pins) | `runs/route-14-sram-lead.rst`, `runs/route-13-rtl-mends.rst` |
| Router violations | 0 | current RTL: scheduler 0 (`build/s11`); slice 0 after 8 iterations (`build/p19`); top not routed to its end (`build/t30` was in its detailed route when the pass ended; `build/t29` on early views stopped at 178 to 647 from its 18th to 25th iteration) | `runs/route-14-sram-lead.rst`, `runs/route-13-rtl-mends.rst` |
| Cells | about 129,000 (estimate) | 164,796 at synthesis (`ACTIVE_WARPS` 2, four slices counted: 34,296 a slice, 21,963 in the scheduler, 5,649 in the top); before the mends, 222,297 in the cell mix of the twelfth pass's routed top with its partitions (`build/t27`) | `runs/route-13-rtl-mends.rst`, `runs/synth-01-active-warps.rst` |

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
| `make STAGE-LEVEL` | One flow stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`) of `rf_slice`, `rf_sched` or `sopris_rf`; the top's `grt` also repairs hold, in both modes, before the detailed route; `eco` swaps the threshold voltage flavor of cells on failing paths of the routed, extracted database (setup paths within 5 ps too) and of the drivers of pins over the slew limit, and on the slice and the top gives a hold miss that no data cell can mend faster clock cells on its capture side, each kept only if no register below loses setup or hold; on the scheduler only, mends the hold that is left, and pins still over the slew or capacitance limit, with buffers placed in free sites, their nets made inside an incremental global route (at the top, the swaps read paths into a partition with 80 ps more setup uncertainty, since the partitions' views read such paths better than flat timing); routes again, globally and in detail, the nets of the new cells and of their neighbours with the nets that the router's last report names, each attempt in a new session, a pin without access point adding its net to the next attempt and nets left unrouted being routed on that attempt's database (the swapped database stands if the hold repair itself fails); and last extracts the database again and swaps the setup and hold misses that the buffers left; `ROUTE_END_ITER` bounds the detailed route's iterations in `route` and `eco` (64 when unset); `abstract-PARTITION` writes a partition's LEF and Liberty views, one corner a session. `final-LEVEL` leaves `build/LEVEL/final.odb`, `final.gds`, `final.v` and `final.spef`. Every stage reads `NUM_THREADS` (4 when unset), or a level's own `NUM_THREADS_LEVEL` (`NUM_THREADS_rf_slice=8`, for instance) where that is set; from a clean checkout on a shared machine, `rf_sched` took 2 h 23 min from RTL to GDS at 4 threads (tree 34 min, global route 16 min, route 44 min, ECO 42 min) |
| `signoff run signoff/LEVEL.toml -j 4 --out FOLDER` | The sign-off of one level, from the repository root, on `build/LEVEL/final.odb`, `final.gds` and `synth.v`; `--only GROUPS` runs some groups (function, logic, timing, layout, decks, project). The `lock` check compares the limits with their locked copies, which only the project's own checkout has beside it, so in another clone it says not applicable |
| `make views LEVELS=rf_sched` | The hand-off views of the named levels only; `make views` builds every level first |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on each level, then flat timing, the clock report, the cell mix, the scan shift simulation, the reset check, the hand-off views, the insertion report and the pin orders. One make runs them with `SIGNOFF_PARALLEL` jobs (3): the partitions build side by side, and each partition's sign-off (`SIGNOFF_JOBS`, 4 threads) runs while the top is built; the top's uses `SIGNOFF_JOBS_sopris_rf` (12). `build/signoff/LEVEL.done` holds each run's exit status and verdict. A level passes only on SIGNOFF PASS: an OPEN verdict fails the target |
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

- On the current RTL only the scheduler has been signed off
  (`build/signoff/rf_sched_s11`, SIGNOFF PASS, setup +1.4 ps, hold +0.1 ps).
  The slice (`build/p19`) routes clean and says SIGNOFF OPEN
  (`build/signoff/rf_slice_p19r`), with these open: hold -99.4 ps at 49 endpoints at FF (the
  scan input of bank 2's `high_q`, whose clock leaf wire takes 141 ps, and the
  SRAMs' address pins, whose clock feed came 104 ps later after routing than
  the tree stage estimated), setup -13.6 ps at 2 endpoints, and IR drop 1.233%
  against 1% where two clock buffers stand at the west end of their rows. The
  top (`build/t30`, on both partitions' final views) was in its detailed route
  when the pass ended. Flat timing, the clock report, the cell mix, the scan
  shift and the views wait for the top.
- The slice's clock and electrical items (`build/p19`): port register skew
  153.9 ps against 55.6 ps (the bank channel's lanes; 107.8 ps on the twelfth
  pass), clock slew 61.5 ps at 1 pin, data slew at 59 pins (worst 651 ps) and
  capacitance at 1 pin. Its hold buffers did not close five times
  (`build/p12h`, `build/p14e`, `build/p15d`; `build/p19h`, where the repair's
  delay cells on loaded nets took setup to -2,683 ps; `build/p19i`, timed on
  the global route's estimate, whose 684 new cells left 4,009 nets to route
  again and 23,331 violations after two iterations when the pass ended), so the
  slice keeps flavor swaps.
- The top's open items of the twelfth pass, on the RTL before the mends
  (`build/t27`): IR drop (2.184% against 2%, the grid of the fifth pass, since
  the slice's M6 straps stand 10.8 um apart for its routing) and the slice under
  it. Its hold buffers were routed three ways and none finished (`build/t22`,
  `build/t24`, `build/t25`), so the top's ECO makes flavor swaps only.
- The partitions' Liberty views read paths into a slice better than flat
  timing (scalar checks without the derates, for a sharp edge), which the top's
  ECO covers with 80 ps of setup margin, and read the scheduler's outputs
  9.7 ps better at FF than flat timing (twelfth pass, cause not found). Flat
  timing remains the check of the sum.
- Clock insertion and skew, flat on the twelfth pass's `build/t27`: 484.0 to
  702.6 ps and 218.5 ps at SS. The latest sinks are each slice's bank-channel
  lanes. Three ways to bring them in were tried, and each filled the channel
  with buffers (`runs/route-08-legal-split.rst`).
- By the plan check the slices sit at 41.3% (fourth pass) and the scheduler,
  placed, at 67.8% (`build/s11`) utilization; the block has 164,796 cells at
  synthesis against the estimate of 129,000.
- The bench checks the operand outputs' hold rule through a core reset in the
  `resets` run's `reset_hold` phase only; its own hold check is off during
  resets and the quiet period in every other run.
- `make signoff` has not finished from a clean checkout, so there is no
  release run and no release 1.0. By the stage times it takes longer than the
  six hours that the release asks for: on the thirteenth pass the scheduler
  took 59 minutes from RTL to its views at 4 threads; on the fourteenth pass
  the slice took 92 minutes at 8 threads (`build/p19`) and the top's global
  route 33 minutes at 6 (`build/t30`); the top's
  detailed route of the tenth pass took 1 h 44 min at 8 threads and its drc
  1 h 40 min (`build/t22`, `build/t26`). The levels of the run records were
  built with the flow's make targets in clones of the repository; the top of
  the fourteenth pass with the partitions' views copied into its build folder
  and held (`make -o build/rf_slice/abstract.sha -o build/rf_sched/abstract.sha`).
  Early partition views (`scripts/early_top.sh`) gave the slice a mean
  insertion delay 35 ps short of its final one, so the top is no longer built
  on them.

The block is not signed off: on the current RTL only the scheduler passes.
