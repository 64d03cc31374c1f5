# vega_engine: bump-and-reprice vega bucket engine tile

`vega_engine` is one tile of an options-risk accelerator in ASAP7. A sweep
shocks each selected volatility-surface node (16 expiries by 16 strike
buckets), sends every position that depends on the node to the neighboring
pricer on two credited request lanes, and adds (bumped price minus base price)
times scale into the node's bucket of the position's book, in 48-bit fixed
point. Commands and table loads arrive on a 128-bit AXI4-Stream at 500 MHz,
and the grid of 8 books by 256 nodes leaves on a second one, clear on read.
The core runs at 950 MHz (`core_clk` 1.052 ns) at SS (0.63 V, 100 C) on
main, and ran at 850 MHz (1.176 ns) in releases 1.0 and 1.1. The tile is
implemented flat with 19 SRAM macros. Rev A is the main design. Rev B adds a starvation guard
to the scheduler as an ECO script on the routed rev A database.

![Routed tile of run signoff-8, cells by unit](runs/tile.png)

The picture is the routed tile of run `signoff-8` (248.3 x 165.5 um),
drawn by `make pictures`. The list, directory and position-table macros
stand in the west half of the north and south rows and the grid macros in
the east half, the context register files near the east edge, and the
scheduler in the center. The M7 keep-out stripes are drawn as outlines.
`runs/clock_tree.png` shows the clock trees by level and
`runs/congestion.png` the global-route load.

## Status of main: the 950 MHz speed grade, in closure

Main holds two RTL repairs that releases 1.0 and 1.1 lack, so both earlier
releases carry these defects:
- A core reset that fell shortly before a `host_clk` edge dropped
  `ingress_tready` between edges, through the combinational gate of the
  core reset in the host domain. Host and tile could then disagree on a
  tlast beat, and the tile dropped the next packet without a reply. Each
  domain now takes the other domain's reset through one register, and
  every use of it changes only at its own clock's edge (specification 1.2,
  interface datasheet 2.2).
- A host reset after a readout's last read and clear, with grid beats
  still on their way to the host, lost those entries without setting
  `readout_aborted`. A readout now counts as cut until the host side takes
  its status beat (interface datasheet 2.2).

The bench runs `test=core_reset` and `test=host_reset` fail on the RTL of
the releases and pass on main (`make bench`, 16 of 16, commit 2b3d4d2).
The tile's share of the 3% IR-drop limit is 2.0% on each rail
(specification 11), held by `make targets`; the top's grid has the other
1.0%.

Main is the 950 MHz speed grade in closure, with `core_clk` at 1.052 ns
and function, ports, outline, macros and every other target unchanged. It
is not signed off. Every miss at 1.052 ns stands in `signoff/pending` with
its figure until it closes. The period is set once, in
`constraints/core_clock.tcl`, which both modes, the flow settings, the
target report, `make loop-slack` and the rev B stages read.

The figures of the grade so far are given below. `signoff-7` is the
first routed tile at 1,052 ps, built from the placement of the RTL and flow
of release 1.1 (`place-14`) and judged by `signoff run` with the
configuration of a later commit: every setup and hold item was met, and it
failed `rtl` (its layout holds the older RTL), `crossings` (a chain ended
on a synchronizer, fixed in fa7dc25), `record` (figures of 1.176 ns) and
`slack` only on a pending row with nothing left under it. The candidate
(`place-24` to `grt-14`, commit aaa63f9) joins every change of the grade
and has not been routed yet.

| Figure | `signoff-7` (first routed tile) | candidate (`place-24`, `cts-19`, `grt-14`) |
|---|---|---|
| Placed setup WNS at SS, ideal clocks | -18.0 ps (`place-14`) | +14.7 ps |
| Pick loop at placement (at least 120 ps) | +241.0 ps (`place-14`) | +155.3 ps |
| Setup WNS at SS at the tree / global route | -3.4 / -10.1 ps | +0.2 / +0.1 ps |
| Setup WNS func SS / TT / FF, routed | +23.5 / +224.0 / +309.0 ps | not routed |
| Hold WNS SS / TT / FF, routed | +24.8 / +14.3 / +4.4 ps | not routed (+6.7 ps at FF, global route) |
| Port registers from the mean at the tree, SS (at most 17 ps) | -48.2 to -21.4 ps (`cts-13`) | +3.8 to +5.2 ps |
| Port skew at sign-off (at most 52.6 ps) | 47.4 ps | not routed |
| `core_clk` insertion and skew at the tree (450 / 105 ps) | 417 / 88 ps (`cts-13`) | 431 / 83 ps |
| Clock balance cells | 458 `BUFx8` and `BUFx12` | 294 `BUFx2` and `BUFx4`, 75 moved branches |
| Placed cells, cell area | 70,485, 9,419.6 um2 (routed) | 66,121, 9,076.5 um2 (tree) |
| SLVT share | 11.3% (`place-14`, before the routed swap) | 11.2% (tree) |
| Power on the workload, of it clock network | 169.7 mW, 5.59 mW | not measured |
| IR drop | 2.04% | not measured |
| `sweep_cycles` | 2,538 | 2,540 |
| DRC, LVS, router | 0, 7 of 7, 0 | not routed |

The release run of 2.0 is one `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout with `build/` empty, then `make release`. The routed repair
now swaps late paths to SLVT before it would route, which took the tile of
`signoff-7` from -52.0 to +23.5 ps in 3 minutes with no router pass
(`repair-11`), so the run should fit in one session: detailed routing took
100 minutes for rev A in `signoff-7` and 71 minutes for rev B in
`signoff-6`.

The signed-off design is release 1.1 at 850 MHz: commit fa4feaa, release
run `signoff-6`, SIGNOFF PASS with `--release` for rev A
(`vega_engine`) and rev B (`vega_engine_revb`). Release 1.0 is commit
b68eb14 (run `signoff-5`). To rebuild release 1.1, clone the repository,
`git checkout fa4feaa`, make `build/` an empty folder, then run `make
signoff` and `make release`. Its sign-off compares with the locked limits
of the speed grade that the machine holds now, so the `lock` check fails
at fa4feaa (period 1.176 ns against the locked 1.052 ns), as it must; every
other check judges the 850 MHz design against its own commit's limits.

## Release 1.0

Release 1.0 is commit b68eb14 (tag `v1.0` where the clone has tags). Its flow and checks are those of commit
78bbcb4, which the release run `signoff-5` built from a clean checkout with
an empty build folder. The later commits up to the tag change only the
documents, the run records, CI's package install, the picture scripts
(whose pictures stayed byte-identical) and a report target, so they
rebuild the same databases. On that build, `signoff run
signoff/vega_engine.toml --release` and `signoff run
signoff/vega_engine_revb.toml --release` both gave SIGNOFF PASS, and every
own check of `make signoff` passed. The tile is signed off in both
revisions, and nothing is open in `signoff/pending`.

## Release 1.1

Release 1.1 recovers area and power from the cells that the flow adds
after synthesis, with the RTL, the function, the outline, the macros, the
power grid and every target of release 1.0 unchanged. Its release run
`signoff-6` is one `make signoff SIGNOFF_FLAGS=--record` on a fresh clone
of f67ffb9 with an empty build folder (exit 0, every own check passed),
followed by the two `--release` sign-off runs on that build, as `make
release` makes them; they were started by hand, the rev A one while rev B
was still building, so each was given a report folder of its own
(`--out`). The record that they compare with is the one that the
recording run wrote, committed here. The run is recorded in "Run record:
signoff-6, the release run of release 1.1". Both gave SIGNOFF PASS with
`--release`: rev A 29 checks passed, rev B 30 (with `frozen` 7 of 7),
`record` 16 of 16 in each, and every figure equal to the recording runs.
Release 1.1 is commit fa4feaa (tag `v1.1` where the clone has tags).

What changed against release 1.0 (trials in "Run record: area and power
recovery at the clock tree"):
- The scan chains are stitched again after the tree by clock leaf, the
  leaves from the latest arrival to the earliest (specification 9).
- The hold margin is 8 ps in place of 15, from the measured erosion of
  hold slack from the tree to the routed tile (3.2 ps in `signoff-5`).
- The tree is built without the builder's dummy loads (881 `clkload*`
  cells in `signoff-5`).
- Routing runs at 12 threads in place of 8.
- `make release` makes the release's two sign-off runs on the finished
  build; `make buffer-classes`, `make clock-power` and `make region-fill`
  report buffers by class, the clock network's power by class and branch,
  and the fill of the scheduler region.

Before and after, `signoff-5` against `signoff-6`, rev A unless named (the sign-off
command's figures unless a make target is named):

| Figure | `signoff-5` | `signoff-6` |
|---|---|---|
| Placed cells | 71,995 | 67,782 |
| Standard-cell area | 9,559.6 um2 | 9,111.9 um2 |
| Hold buffers at scan inputs (`make unit-cells`; target at most 323) | 3,233 | 29 |
| Hold buffers at other pins (`make unit-cells`) | 1,001 | 943 |
| Hold buffers by source and end (`make buffer-classes`) | not classed on the final database (at the tree `cts-7`: 2,639 register to scan, 393 register to logic and scan, 691 register to logic, 236 port to logic, 1 register to data) | 19 register to scan, 2 register to logic and scan, 717 register to logic, 234 port to logic |
| Placement buffers | 5,492 | 5,490 (4,198 on gate outputs, 1,029 on register outputs, 263 in the `scan_en` tree) |
| Clock tree cells (`clkbuf_*`, `clkload*`) | 2,253 | 1,372 |
| Clock balance buffers | 458 | 461 |
| Standard-cell power on the workload, TT | 12.1 mW | 11.38 mW |
| of it clock network / sequential / combinational | 5.6 / 3.4 / 3.0 mW | 5.00 / 3.42 / 2.96 mW |
| of it internal / switching / leakage | not kept | 7.49 / 3.80 / 0.086 mW |
| Power on the workload, with the macros | 164.2 mW | 163.5 mW |
| Setup WNS func SS / TT / FF (TNS 0 everywhere) | +22.6 / +296.2 / +392.0 ps | +22.2 / +298.4 / +391.9 ps |
| Setup WNS shift SS / TT / FF | +762.0 / +903.5 / +979.9 ps | +673.7 / +850.8 / +948.3 ps |
| Hold WNS, func and shift, SS / TT / FF | +19.9 / +15.0 / +9.9 ps | +24.2 / +13.8 / +6.0 ps |
| Port skew at SS, `core_clk` (at most 58.8 ps) / `host_clk` | 42.7 / 22.2 ps | 49.3 / 22.6 ps |
| Clock slew at TT | 28.8 ps | 23.4 ps |
| Worst pin slew / capacitance at SS | 298.3 ps / 14.9 fF | 287.6 ps / 17.1 fF |
| IR drop VDD / VSS | 1.98% / 1.84% | 1.98% / 1.83% |
| Signal wire length | 555,175 um | 531,640 um |
| Clock insertion and skew, `core_clk` registers at SS (`make targets`) | 418 / 108 ps | 403 / 103 ps |
| Clock insertion and skew, `core_clk` macro pins / `host_clk` (`make targets`) | 345 / 30 ps, 254 / 38 ps | 341 / 34 ps, 252 / 39 ps |
| SLVT share (`make targets`) | 7.7% | 8.1% |
| Rev B: cells added or moved (`make revb-targets`, at most 300) | 202 (114 added, 88 resized) | 132 (114 added, 18 resized) |
| Rev B: placed cells, setup / hold (func SS / FF) | 72,109, +22.1 / +10.0 ps | 67,896, +22.7 / +5.4 ps |
| DRC, LVS, router | 0, 7 of 7, 0 | 0, 7 of 7, 0 |
| Sweep cycles | 2,538 | 2,538 |

Every target of the release is met: hold buffers at scan inputs 29
against at most 323, placed cells, standard-cell area, the cells' power and
the clock power each below `signoff-5`, and every target of release 1.0
(table "Targets and results").

Open after release 1.1 (listed, no target missed):
- Placement buffers: counted by class, none removed. By the placement
  log about 4,500 come from the placer's timing-driven rebuffering (setup)
  and about 1,500 from its slew repair; one trial without the placer's
  buffering (`place-10`) lost 105 ps of setup and grew the cell area.
- The scheduler region (G4): the region fences the 1,030 loop registers
  alone, and the placer keeps every other cell out of it, so the
  registers pack along its edges towards their gates and leave the
  centre empty (`make region-fill`). Three changes (the loop's gates in
  the region, no region, a region at density 0.7) were tried at
  placement and global route (`place-11` to `place-13`); none lowered
  cells and area together, so the region is unchanged.
- Clock power: the largest share left is the ungated `core_clk` tree,
  where the 461 balance buffers (`BUFx8` and `BUFx12`) draw 2.12 mW
  against 2.56 mW for the 1,372 tree buffers (`make clock-power`). A
  balance with fewer and smaller cells was not tried.
- The other hold buffers: 717 from registers into logic and 234 from
  input ports, classed, not reduced further.

Release 1.0 stays buildable from its commit: `git checkout b68eb14`, then
`make signoff` and the two `signoff run ... --release` commands of its
README, with `build/` empty (its `lock` check fails against the present
lock, as for release 1.1).

## Targets and results

The table gives each target of release 1.1 (850 MHz) against its
measurement in `signoff-6`, the release run of release 1.1, unless another
run is named. The figures of the 950 MHz grade stand in section "Status
of main". The runs are
recorded in `runs/`, and the record "Run record: signoff-6, the release
run of release 1.1" holds the command's lines. The figures of release 1.0
(`signoff-5`) stand in the before-and-after table above.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off verdict, rev A | SIGNOFF PASS | SIGNOFF PASS with `--release`: 29 checks pass, `record` 16 of 16, 5 have nothing to judge (frozen, antenna, rebuilt, levels, faults, each with the command's reason in the run record) | `signoff-6` |
| Sign-off verdict, rev B | SIGNOFF PASS | SIGNOFF PASS with `--release`: 30 checks pass, `frozen` 7 of 7, `equiv` and `rtl` against the rev B synthesis and RTL, `bench` 16 of 16 with the starvation runs, setup +22.7 / +275.7 / +378.7 ps and hold +25.0 / +14.4 / +5.4 ps (func, SS / TT / FF) and 67,896 cells | `signoff-6` |
| `sweep_cycles` on the workload | at most 2,600 | 2,538 | `signoff-6` (bench) |
| Testbench, coverage, mutants, gate-level runs | pass | pass: 16 bench items, 99.8% of lines and 99.1% of branches, mutants 96.7% and 100% (control), 24 gate-level items | `signoff-6` |
| Equivalence with the synthesized netlist and the RTL | proved | pass (`equiv` 6 of 6, `rtl` 6 of 6) | `signoff-6` |
| Setup slack, func, SS / TT / FF | at least 0 | +22.2 / +298.4 / +391.9 ps, TNS 0 (shift +673.7 / +850.8 / +948.3 ps) | `signoff-6` |
| Hold slack, func and shift, SS / TT / FF | at least 0 | +24.2 / +13.8 / +6.0 ps in both modes | `signoff-6` |
| Clock slew at TT | at most 60 ps | 23.4 ps | `signoff-6` |
| Port skew at the port registers, `core_clk` | at most 58.8 ps | 49.3 ps | `signoff-6` |
| Port skew at the port registers, `host_clk` | at most 100 ps | 22.6 ps | `signoff-6` |
| Pin slew, capacitance and fanout | Liberty's limits | no pin over, worst slew 287.6 ps against 320 ps and worst capacitance 17.1 fF against 23.0 fF at SS | `signoff-6` |
| Static IR drop | 3% per rail | 1.98% (13.8 mV) on VDD and 1.83% (12.8 mV) on VSS at TT, fed at 320 M7 x M8 points | `signoff-6` |
| DRC, LVS, routing | clean | 0 DRC violations, LVS 7 of 7, no router violation | `signoff-6` |
| Power on the workload | (no limit) | 163.5 mW as the command reports it, of which 152.1 mW are the macros (per-macro budgets that the command adds, and the macro models with typical views, an estimate) and 11.38 mW the standard cells, 5.00 mW of it in the clock network | `signoff-6` |
| Placed cells | about 50,000 | 67,782 (62,444 synthesized, 972 hold buffers, 461 clock balance buffers), with the account by unit in specification 2.1 | `signoff-6` |
| Outline | 3:2 at 52%, die 41,094 to 41,096 um2 | die 248.292 x 165.510 um (41,094.8 um2), 52.2% at the floorplan | `signoff-6` (goals) |
| M7 keep-out | a third of the M7 tracks | 1,360 of 3,880 die tracks (35.1%) and 1,292 of 3,812 core tracks (33.9%), with no wire in a stripe | `make check-floorplan` and `make targets` in `signoff-6` |
| Scan chains | 16, one domain each, within 10% | 16 chains of 564 to 599 flops (6.2%), all 16 shift in simulation of the final netlists of both revisions | `make check-floorplan` and `make scan-shift` in `signoff-6` |
| SLVT share | at most 28% | 8.1% of 67,782 cells | `make targets` in `signoff-6` |
| Clock insertion and skew, `core_clk` at SS | at most 450 ps and 120 ps | registers 403 ps and 103 ps, macro pins 341 ps and 34 ps | `make targets` in `signoff-6` |
| Clock insertion and skew, `host_clk` at SS | at most 350 ps and 80 ps | 252 ps and 39 ps | `make targets` in `signoff-6` |
| Macro power on the workload | 6 mW (256x64, 256x32), 3 mW (64x64) | all under budget (typical views, estimate) | `make targets` in `signoff-6` |
| Pick-loop slack at SS, placed | at least +120 ps | +129.2 ps worst | `make loop-slack` in `signoff-6` |
| Rev B ECO size | at most 300 cells added or moved | 132 (114 added and 18 rev A cells resized to their SLVT twins) | `make revb-targets` in `signoff-6` |

## Status

RTL freeze holds again for the 950 MHz grade from commit 2fad3d5. The
first placement at 1,052 ps (`place-14`, RTL of release 1.1) met both
placement goals of the grade (WNS -18.0 ps against at least -53 ps, pick
loop +241.0 ps against at least 120 ps). The RTL then changed after that
freeze, each change with its reason from the failing paths of `place-14`
and the trials after it: the difference lanes are two cycles longer (L =
62, `sweep_cycles` 2,540), and the walker, the grid bank and the readout
were restructured without added latency (run record "Run record:
non-loop datapath at 1,052 ps"). The outline is frozen at die 248.292 x
165.510 um (41,095 um2) and core 243.972 x 161.190 um (39,326 um2), and
the floorplan now takes it from the settings.

Closed: the specification, the interface datasheet, the review table, the
reference model with its cases, the full RTL, the testbench, coverage and
mutants in CI, the constraints of both modes, the flow from synthesis to
GDS with scan, a clock tree balanced by timing, routing, a routed repair
and swap, fill, extraction, the integration views of both revisions, the
rev B ECO with its own target check, `make signoff`, release 1.0 with
SIGNOFF PASS for rev A and rev B in `signoff-5`, and the area and power
recovery of release 1.1 with SIGNOFF PASS for rev A and rev B in
`signoff-6`. For the 950 MHz grade: the single period setting, the
datapath at 1,052 ps, the pricer port registers at the east edge with a
clock subtree at the mean (J1), the trees clustered by region and balanced
by moved branches and small delay cells (plan section 12.5), the scan
enable tree, and the chain ends off synchronizer first stages.

Open: release 2.0. Its release run has not been made, rev B has not been
built at 1.052 ns, and the figures recorded for the `record` check are
those of 1.176 ns. `signoff/pending` lists each of these with its figure.
What release 1.1 left open is listed in section "Release 1.1".

Weaknesses:
- Icarus 13 cannot elaborate the RTL (loop variables that index packed
  arrays in the scheduler, the walker and the request stage), so the
  four-state reset simulation runs on the synthesized netlist with the kit's
  combinational models and the project's flop models (`tb/cells/`).
- One mutant survivor: the grid bank's macro write enable held at 1 during
  an access. The macro returns the old word on a write, reads at L+1 and L+2
  take the forwarded sum, L+3 writes the correct word, and every readout read
  is followed by a clear, so no port can see it. This rests on reasoning,
  not on a proof.
- The SRAM models have typical views only, so macro paths, macro power and
  the IR drop that rests on it are estimates.
- The routed repair routes only the changed nets and those cut on their
  pins, but the router's first iteration still covers the whole tile
  (about 25 minutes). The stage now passes a routed tile with no miss on
  unchanged, and otherwise ends after one incremental pass with passes
  that work only at the router's markers.
- Six pricer port registers (valid and credit) go through logic to their
  pins, so they stay with the placer and the balance and not on the port
  subtree (run record "Run record: port registers and planned clock trees
  at 1,052 ps").
- The hold buffers from registers into logic rose from 528 to 748 with
  the trees of the grade (`cts-13` against `cts-16`), not traced.
- Hold at FF on the routed tile of `signoff-7` was +4.4 ps at sign-off
  (+1.0 ps by the flow's own reading after the swap), against +6.0 ps in
  `signoff-6`. The hold margin of 8 ps has not yet been set again from the
  erosion measured at 1,052 ps.
- The guard's cost at 1,052 ps was measured only between two placements
  (`place-14` against `place-15`, 20 to 147 ps on the same start and end
  points), not on the routed rev A tile before any ECO swap, as review J2
  asks.
- The scheduler region fences the loop registers alone, which stand as a
  ring around an empty centre with a routing load of 90 to 100% on its
  inner west side; three region changes tried did not lower cells and
  area together.
- The rev B ECO script repeats parts of the rev A clock-tree and scan
  scripts (the ungated leaf and the chain stitching), because the rev A
  scripts stay as they are for rev A to rebuild.
- The kit's technology view has no antenna rules, so no antenna check has
  anything to judge (integration notes, section 1).
- The register counts of specification 1.3 (7,907 on `core_clk` and 1,202
  on `host_clk`) are 2 short of the 9,111 registers that the sign-off
  command counts in `signoff-5`, and the difference is not traced.

The tile is one flat level, so flat timing across a hierarchy does not
apply.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks and compares the committed cases with a fresh run of their
generator, then `signoff run signoff/vega_engine.toml --only
lock,design,bench`, the lock and design checks against the rev B
configuration,
coverage and mutants, the flow through placement,
`signoff run --early` on the placed database, the floorplan check with its
damaged inputs, the four-state reset simulation with its damaged input, and
the rev B starvation runs against the rev A RTL (`make starvation-reva`),
with the rev B RTL as their damaged input. It took about 17 minutes on a
clean clone of f3934e3, 35 minutes on a clean clone of cde28e1 on a
slower machine with a placement run beside it, and 26 minutes (exit 0) on
a clean clone of 1876b8a with an empty HOME, beside a tree and global
route run.

`make signoff` builds every stage from a clean checkout to GDS and the
integration views, checks the committed feed points against the power grid,
runs `signoff run signoff/vega_engine.toml` (modes `func` and `shift` at SS,
TT and FF), builds rev B and its views and runs `signoff run
signoff/vega_engine_revb.toml`, and then the project's own checks. These
are the floorplan check, the pick-loop slack, the target report with its
damaged inputs, the scan shift simulation of both revisions with its
damaged netlist, the four-state reset simulation, the ECO target check of
rev B with its damaged inputs, and the starvation runs against the rev A
RTL. `SIGNOFF_FLAGS` passes flags to both sign-off runs, such as `--record`,
which renews `runs/signoff.csv`. The command refuses `--record` together
with `--release`, so a release is `make signoff` followed by `make
release`, which makes `signoff run signoff/vega_engine.toml --release` and
`signoff run signoff/vega_engine_revb.toml --release -D revb=build/revb -D
reva=build/flow` on the finished build. In `signoff-5`, `make signoff` took 3 hours 47 minutes
without its sign-off runs, most of it in detailed routing and the routed
repair, and each release run took about half an hour. In `signoff-6`, on
a slower machine, `make signoff` took 6 hours 4 minutes with its two
recording runs (detailed routing 94 minutes, the routed repair 67, rev B's
routing 71), so a release run must start at the beginning of a working
session.

Flow stages, each redone only when the content of its inputs changes:
`synth`, `floorplan`, `pdn`, `place`, `cts` (the tree in one session, the
scan order by clock leaf and timing repair in a second), `global_route`, `route`,
`extract`, `repair`, `swap`, `finish`, `gds`. Rev B follows with
`make revb-gds`, whose stages (`revb_eco`, `revb_route`, `revb_swap`,
`revb_finish`, `revb_gds`) write `build/revb/7_revb.*`. Two detailed
routings of this tile do not fit in 47 GB, so never run two at once.

The hand-off views are written by `make views` into `build/flow/views/`
(rev A) and by `make views-revb` into `build/revb/views/` (rev B), both
inside `make signoff`. They are listed below.

| View | File |
|---|---|
| layout | `vega_engine.gds` |
| abstract, with the M7 broadcast stripes open | `vega_engine.lef` |
| timing models at SS, TT and FF, one session each, without port drivers | `vega_engine_slow.lib`, `vega_engine_typical.lib`, `vega_engine_fast.lib` |
| final netlist | `vega_engine.v` |
| parasitics (the kit's extraction rules hold one corner) | `vega_engine.spef` |
| constraints of each mode | `vega_engine_func.sdc`, `vega_engine_shift.sdc` |

`make buffer-classes` counts the hold buffers of the final database (or
of `BUFFER_ODB`) by source and end pins and the placement buffers by the
source of their net. `make clock-power` sums the clock network's power on
the workload by class (tree, balance, gate) and by branch, from the power
table of the last sign-off run (`POWER_TSV`). `make region-fill` prints how
the cells fill the scheduler region of the placed database. `make view-arcs` prints the clock-tree, input and output arcs of the
timing models for the integration notes, `make pictures` draws the
finished tile by unit, its clock trees and the global-route congestion into
`build/flow/pictures/`, and `make unit-cells` counts the cells of each unit
for the specification.

Required tools: `signoff` (the sign-off command, version 1.6, whose SIGNOFF
PASS alone signs the tile off), Yosys with `read_slang`, OpenROAD and
OpenSTA (`openroad`, `sta`), KLayout, Verilator, Icarus Verilog, Python
3.11, GNU make, GNU patch, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`. `.ci/run` installs patch from Debian's packages when it
is missing.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface datasheet, review table, integration notes |
| `rtl/` | SystemVerilog, one module per file, with the macro models in `rtl/models/` |
| `tb/` | self-checking top-level testbench, pricer model, scan and reset benches, flop models |
| `model/` | Python reference model and case generator |
| `tests/cases/` | generated testbench cases |
| `constraints/` | SDC of modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts by stage, with their settings |
| `scripts/` | floorplan check, loop slack, target report, feed points, view arcs, pictures, simulations |
| `eco/` | rev B patches, ECO scripts and rev B testbench cases |
| `signoff/` | sign-off configurations of rev A and rev B, locked limits, feed points, open items |
| `runs/` | run table, run records, sign-off figures and the pictures of `make pictures` (generated) |
