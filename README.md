# Sopris-RF

Sopris-RF is the two-level register file of one GPU processing block. It holds
16 resident warps of 32 registers (32 lanes of 32 bits) in 32 SRAMs, keeps an
operand cache of three 1,024-bit lines per active warp in front of them, and
delivers three source operands and the instruction to the execution lanes every
cycle. It is built in ASAP7 at 900 MHz as a top (`sopris_rf`) and two hardened
partitions: the lane slice `rf_slice`, placed four times, and the scheduler
`rf_sched`.

![Placed top: four lane slices, the scheduler between them, the west strip](runs/sopris_rf_place.png)

**Status: not signed off.** Every level of the current RTL, which holds the three
mends of `d575294` (see RTL freeze below), was laid out once from an empty
build folder with `make` (`build/r1`, flow of `74227cc`) and run through
`signoff`, and the project's own checks ran on the result
(`runs/route-15-clock-repeaters.rst`):

- Scheduler (`build/r1`): SIGNOFF PASS with 25 checks, setup +1.4 ps, hold
  +0.1 ps with the stations' 57 ps hold requirement on `cmd_*`
  (`build/signoff/rf_sched_r1`).
- Slice (`build/r1`): SIGNOFF OPEN with 23 checks passed, drc, lvs, routing,
  equivalence, IR drop (0.67%) and setup (+8.7 ps) among them; open on hold
  (-9.9 ps at 14 endpoints at FF), port register skew (154.3 ps against
  55.6 ps), clock slew (9 pins), data slew (101 pins) and capacitance (1 pin)
  (`build/signoff/rf_slice_r1r`).
- Top (`build/r1`, on that slice and scheduler): SIGNOFF FAIL. 22 checks pass,
  among them timing of setup (+19.3 ps), clocks, electrical, crossings, bench
  and mutants; routing, drc and lvs fail on 13 router violations in the die's
  north-west corner, where the control port's and the west strip's nets meet
  slice 0's corner and the power grid (2 shorts to the supplies in lvs);
  hold fails by 13.2 ps at 6 endpoints at FF (`scan_in[2]` into slice 0);
  IR drop (2.213% against 2%) and the levels check (the slice) are open
  (`build/signoff/sopris_rf_r1`).
- Flat across the levels (`make flat-timing`): shift mode passes at both
  corners; the functional mode misses setup by 0.2 ps at SS and hold by
  4.8 ps at FF, the slice's own hold misses seen in every copy. The clock
  report gives 500.2 to 783.5 ps at SS (skew 283.3 ps) and 310.8 to 520.5 ps at
  FF (skew 209.6 ps). The cell mix (SLVT 2.06%, hold buffers 3.35% of cell
  area), the scan shift simulation (23 chains), the insertion report and the
  pin orders pass or are written.

This is the last finished layout, and it holds the mends. Since it was built,
the slice's hold ECO gives each register that misses hold delay cells of its
own and routes a second time the nets whose violations the first reroute
left (`ba4d65f`). The slice built so from `build/r1`'s route (`build/r1h`)
met hold at +0.2 ps and setup at +8.1 ps in its ECO's extraction, with no
router violations; its sign-off says SIGNOFF OPEN with 24 checks passed,
setup +8.1 ps and hold +0.2 ps among them, open only on port register skew
(154.5 ps), clock slew (9 pins), data slew (103 pins) and capacitance (1 pin)
(`build/signoff/rf_slice_r1hr`). No top has been built on it; the second reroute,
tried by hand on a copy of the top's ECO database, stood at 12 to 16 of the
top's violations from its 5th to its 38th iteration. The open
items below list what is left; each figure names its build and run record.

![Routed top, fifteenth pass (build/r1): slices 0 and 1 north of the scheduler's band, slices 2 and 3 south of it, the channels and the west strip](runs/sopris_rf_route_15.png)

![Routed slice, fifteenth pass (build/r1): banks 0 and 2 around their channel in the west, bank 1's column beside them, the logic, bank 3's column and the operand strip in the east](runs/rf_slice_route_15.png)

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
| Setup at 900 MHz, SS, 5% OCV | 0 ps | met at every level at sign-off: top +19.3 ps (`build/r1`, on the partitions' views), slice +8.7 ps, scheduler +1.4 ps; flat across the levels missed, -0.2 ps in the functional mode (shift met) | `runs/route-15-clock-repeaters.rst` |
| Hold at FF | 0 ps | scheduler met, +0.1 ps with the stations' 57 ps requirement on `cmd_*`; slice missed, -9.9 ps at 14 endpoints; top missed, -13.2 ps at 6 endpoints (`scan_in[2]` into slice 0); flat missed, -4.8 ps in the functional mode, the slice's own misses (shift met, +0.1 ps); all `build/r1`. The slice's hold ECO of `ba4d65f` reached +0.2 ps in its own extraction (`build/r1h`) | `runs/route-15-clock-repeaters.rst` |
| Insertion delay | 595 ps | missed: flat clock report of `build/r1`, 500.2 to 783.5 ps at SS (mean 599.6 ps), 310.8 to 520.5 ps at FF; the latest sinks are the slices' bank-channel lanes | `runs/route-15-clock-repeaters.rst` |
| Skew | 100 ps | missed: the same report, 283.3 ps at SS and 209.6 ps at FF; inside each slice the registers spread over 192.6 ps at SS | `runs/route-15-clock-repeaters.rst` |
| SLVT share | 32% of cells | 2.06%, met (cell mix of `build/r1` with its partitions) | `runs/route-15-clock-repeaters.rst` |
| Hold buffers | 10% of cell area | 3.35%, met (the same cell mix) | `runs/route-15-clock-repeaters.rst` |
| Static IR drop, top share | 2% per rail | missed: 2.213% VDD at slice 3 (sign-off `ir` of `build/r1`, the grid of the fifth pass); slice alone 0.67% against its own 1%, scheduler alone within its limit | `runs/route-15-clock-repeaters.rst`, `runs/route-06-global-route-blocks.rst` |
| Global route overflow | 0 | scheduler 0, slice 0, top 3,261 (`build/r1`) | `runs/route-15-clock-repeaters.rst` |
| Router violations | 0 | scheduler 0, slice 0 (after the ECO's reroute; `build/r1h` 0 after its second reroute), top 13 in the north-west corner after the ECO's reroute (41 at the detailed route's 36th and last iteration) (`build/r1`) | `runs/route-15-clock-repeaters.rst` |
| Cells | about 129,000 (estimate) | 164,759 at synthesis (`ACTIVE_WARPS` 2, four slices counted: 34,288 a slice, 21,963 in the scheduler, 5,644 in the top); 215,556 in the cell mix of the routed top with its partitions (`build/r1`) | `runs/route-15-clock-repeaters.rst`, `runs/synth-01-active-warps.rst` |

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
| `make STAGE-LEVEL` | One flow stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`) of `rf_slice`, `rf_sched` or `sopris_rf`; the top's `grt` also repairs hold, in both modes, before the detailed route; `eco` swaps the threshold voltage flavor of cells on failing paths of the routed, extracted database (setup paths within 5 ps too) and of the drivers of pins over the slew limit, and on the slice and the top gives a hold miss that no data cell can mend faster clock cells on its capture side, each kept only if no register below loses setup or hold; on the scheduler, mends the hold that is left, and pins still over the slew or capacitance limit, with the repair's buffers, and on the slice gives each register within 2 ps of a hold miss delay cells that drive its pin alone (at most three, while its setup slack is above 50 ps), the new cells placed in free sites beside their place and their nets made inside an incremental global route; the top gets no buffers (at the top, the swaps read paths into a partition with 80 ps more setup uncertainty, since the partitions' views read such paths better than flat timing); routes again, globally and in detail, the nets of the new cells and of their neighbours with the nets that the router's last report names, each attempt in a new session, a pin without access point adding its net to the next attempt and nets left unrouted being routed on that attempt's database, and the nets of violations that a reroute leaves routed again up to twice (the swapped database stands if the hold repair itself fails); and last extracts the database again and swaps the setup and hold misses that the buffers left; `ROUTE_END_ITER` bounds the detailed route's iterations in `route` and `eco` (64 when unset); `abstract-PARTITION` writes a partition's LEF and Liberty views, one corner a session. `final-LEVEL` leaves `build/LEVEL/final.odb`, `final.gds`, `final.v` and `final.spef`. Every stage reads `NUM_THREADS` (4 when unset), or a level's own `NUM_THREADS_LEVEL` (`NUM_THREADS_rf_slice=8`, for instance) where that is set; from an empty build folder (`build/r1`), `rf_slice` took 79 minutes from RTL to its views at 8 threads, `rf_sched` 36 minutes at 5, and the top 1 h 45 min from its floorplan to GDS at 7 (`runs/route-15-clock-repeaters.rst`) |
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
ones, all on `build/r1` unless named:

- The top's 13 router violations in the die's north-west corner (x = 0.7 to
  13.3 um, y = 398 to 441 um): M3 shorts to the supplies at the die's west
  edge, M6 shorts to the straps and M4 spacing to slice 0 on the control
  port's and the west strip's nets (`cfg_wdata[0]`, `cfg_wdata[31]`,
  `slice_wb_data[50]` and others). They fail routing, drc (M6.AUX.3, an M6
  bend) and lvs (two shorts to the supplies). The ECO's reroute took the
  router's 41 to 13 in 36 iterations; the second reroute of `ba4d65f`, which
  cleared the slice's last two, stood at 12 to 16 on a copy of the top's ECO
  database, so the corner needs a change of its pins or grid, not more
  iterations.
- The top's hold, -13.2 ps at 6 endpoints at FF, from `scan_in[2]` into slice
  0 and like paths: the top runs flavor swaps only, since its hold buffers'
  reroutes did not converge (`build/t22`, `build/t24`, `build/t25`).
- The slice's hold, -9.9 ps at 14 endpoints at FF on `build/r1`, which the
  delay cells of `ba4d65f` address (`build/r1h`); flat timing shows the same
  misses in each copy (-4.8 ps) and misses setup by 0.2 ps at SS.
- The slice's clock and electrical items: port register skew 154.3 ps against
  55.6 ps (the bank channel's lanes), clock slew at 9 pins (66.7 ps against
  60 ps, bank 2's `target_q`, behind an SRAM that the tree stage's repeaters
  could not pass), data slew at 101 pins (worst 618.7 ps) and capacitance at
  1 pin. The slice's hold ECO adds no slew buffers: on `build/p19i` 677 of
  them left 4,009 nets to route again, which did not converge.
- Clock insertion and skew, flat: 500.2 to 783.5 ps and 283.3 ps at SS. The
  latest sinks are each slice's bank-channel lanes. Three ways to bring them
  in were tried, and each filled the channel with buffers
  (`runs/route-08-legal-split.rst`).
- The top's IR drop, 2.213% against 2% at slice 3, the grid of the fifth
  pass: the slice's M6 straps stand 10.8 um apart, for its routing, so the top
  feeds each slice at half as many points.
- The partitions' Liberty views read paths into a slice better than flat
  timing (scalar checks without the derates, for a sharp edge), which the top's
  ECO covers with 80 ps of setup margin. Flat timing remains the check of the
  sum.
- By the plan check the slices sit at 41.3% (fourth pass) and the scheduler,
  placed, at 67.8% (`build/s11`) utilization; the block has 164,759 cells at
  synthesis against the estimate of 129,000.
- The bench checks the operand outputs' hold rule through a core reset in the
  `resets` run's `reset_hold` phase only; its own hold check is off during
  resets and the quiet period in every other run.
- `make signoff` has not been run as one command from a clean checkout, so
  there is no release run and no release 1.0. Its parts were run one by one on
  `build/r1` (the stage targets, `signoff run` on each level, and the make
  targets of the own checks); from an empty folder at 8 threads the slice took
  79 minutes to its views, the scheduler 36 minutes at 5 threads, and the top
  1 h 45 min from its floorplan to GDS at 7 threads with `ROUTE_END_ITER` 36;
  the top's sign-off took 46 minutes at `-j 10`. `make views` wrote 27 files and the manifest from `build/r1`.

The block is not signed off: on the current RTL only the scheduler passes.
