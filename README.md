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

![Routed tile of run signoff-10, cells by unit](runs/tile.png)

The picture is the routed tile of run `signoff-10` (248.3 x 165.5 um),
drawn by `make pictures`. The list, directory and position-table macros
stand in the west half of the north and south rows and the grid macros in
the east half, the context register files near the east edge, and the
scheduler in the center. The M7 keep-out stripes are drawn as outlines.
`runs/clock_tree.png` shows the clock trees by level and
`runs/congestion.png` the global-route load.

## Status of main: the 950 MHz speed grade

Main is the 950 MHz speed grade, with `core_clk` at 1.052 ns and function,
ports, outline and macros unchanged. The period is set once, in
`constraints/core_clock.tcl`, which both modes, the flow settings, the
target report, `make loop-slack` and the rev B stages read. The tile's
static IR-drop limit is its share of the requirements' 3%: 2.0% on each
rail, carried in the limits file (`ir_drop_pct`), so the sign-off
command's `ir` check holds the tile to it (specification 11); the top's
grid has the other 1.0% (integration notes 5).

The signed-off layout is that of run `signoff-10` (run record "Run record:
macro clock pins in the balance and the tile's IR share (signoff-10)"),
which `make signoff` on main builds from fafeca7 on; the later commits
change only documents, run records, pictures, `runs/signoff.csv` and
`signoff/pending`. The run was
`make signoff SIGNOFF_FLAGS=--record` with `build/` an empty folder under
`/var/cache`, in a clean work tree of 901a886. Every rev A stage was built
by make from the committed files, and rev A gave SIGNOFF PASS with every
rev A own check passing. The rev B ECO stage stopped on its own check (a
touched net without a parasitic estimate); fafeca7 mends the ECO script,
which no rev A stage reads, and the recipe was continued at fafeca7 on the
same build with the same commands in two streams: `make revb-gds
views-revb` (the rev A stages reported their inputs unchanged) beside the
rev A sign-off run made again, then the rev B sign-off run and the rev B
own checks.

- Rev A (`vega_engine`): SIGNOFF PASS, 28 checks passed (with `lock`),
  with `bench`, `gatesim`, `mutants`, `equiv`, `rtl` and `crossings` on
  the repaired RTL; setup +26.6 ps at SS, IR drop 1.798% against 2.0%.
- Rev B (`vega_engine_revb`): SIGNOFF PASS, 29 checks passed (with `lock`),
  with `frozen` 7 of 7 and `equiv` and `rtl` against the rev B synthesis
  and RTL; setup +24.8 ps at SS.
- Own checks: every one passes: `check-floorplan`, `loop-slack`
  (+258.8 ps), `targets` (all 30 met, the `core_clk` macro pin skew 32 ps
  against 105 ps), `targets-damage`, `scan-shift` and its damage,
  `scan-shift-revb`, `reset-x`, `revb-targets` (118 cells added) and its
  damages, `starvation-reva` and its damage.

The layout of `signoff-10` differs from that of `signoff-9` in one change
to the tree stage (90b10dd): every macro clock pin of `core_clk` is a sink
of the clock balance. The balance took its sinks from the timer's clock
pins of registers, which hold the context macros' read clocks but not
their write clocks, so the write clocks had never been balanced and spread
the macro pins over 107 ps in `signoff-9`; they now spread over 32 ps.
The rev B ECO script gives a touched net that global routing leaves on its
old guides the placement estimate (fafeca7).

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
  `readout_aborted`. A readout now counts as cut until the core sees its
  status beat leave the readout FIFO (interface datasheet 2.2).

The bench runs `test=core_reset` and `test=host_reset` fail on the RTL of
the releases and pass on main (`make bench`, 16 of 16, and `signoff-10`).

Figures of `signoff-10`, against `signoff-9` (the layout before the
balance change) and `signoff-6` (release 1.1 at 1.176 ns), rev A unless
named (the sign-off command's figures unless a make target is named):

| Figure | `signoff-6` (1.176 ns) | `signoff-9` (1.052 ns) | `signoff-10` (1.052 ns) |
|---|---|---|---|
| Setup WNS func SS / TT / FF (TNS 0) | +22.2 / +298.4 / +391.9 ps | +20.2 / +269.0 / +376.3 ps | +26.6 / +258.2 / +315.2 ps |
| Setup WNS shift SS / TT / FF | +673.7 / +850.8 / +948.3 ps | +621.5 / +767.5 / +846.6 ps | +618.8 / +764.9 / +842.7 ps |
| Hold WNS func SS / TT / FF | +24.2 / +13.8 / +6.0 ps | +16.7 / +12.6 / +6.7 ps | +18.2 / +13.8 / +7.2 ps (shift SS +24.2 ps) |
| Pick loop at placement (`make loop-slack`, at least 120 ps) | +129.2 ps | +258.8 ps | +258.8 ps |
| Port skew at SS, `core_clk` (at most 5% of the period) | 49.3 ps (of 58.8) | 49.9 ps (of 52.6) | 32.8 ps (of 52.6) |
| Port registers from the mean, SS / FF (`make targets`, at most 17 ps) | -91.6 to -63.3 ps at the tree (`cts-10`) | +1.0 to +4.2 / -0.3 to +0.3 ps | -0.3 to +2.4 / -0.1 to +0.4 ps |
| `core_clk` registers insertion and skew at SS (`make targets`, 450 / 105 ps) | 403 / 103 ps | 418 / 95 ps | 404 / 79 ps |
| `core_clk` macro pins insertion and skew (`make targets`, 450 / 105 ps) | 341 / 34 ps | 420 / 107 ps (missed) | 352 / 32 ps |
| `host_clk` registers insertion and skew (`make targets`) | 252 / 39 ps | 219 / 33 ps | 220 / 33 ps |
| Clock slew at TT (at most 60 ps) | 23.4 ps | 49.2 ps | 49.0 ps |
| Clock balance cells (`make unit-cells`) | 461 `BUFx8` and `BUFx12` | 341, 74 moved branches | 342, 75 moved branches |
| Placed cells, standard-cell area | 67,782, 9,111.9 um2 | 66,467, 9,113.0 um2 | 66,341, 9,099.2 um2 |
| Hold buffers at scan inputs / other pins (`make unit-cells`) | 29 / 943 | 40 / 1,052 (and 1 at a macro input) | 34 / 982 |
| SLVT share (`make targets`, at most 28%) | 8.1% | 11.5% | 11.4% |
| Power on the workload, with the macros | 163.5 mW | 167.1 mW | 167.1 mW |
| of it standard cells / clock network | 11.38 / 5.00 mW | 10.20 / 3.02 mW | 10.19 / 3.01 mW |
| Macro power, worst of each type (`make targets`) | 2.43 / 2.42 / 1.57 mW | 2.70 / 2.69 / 1.69 mW | 2.70 / 2.69 / 1.69 mW (budgets 6 / 6 / 3 mW) |
| IR drop VDD / VSS (limit: 3% in `signoff-6`, the tile's 2.0% from `signoff-10`) | 1.98% / 1.83% | 1.80% / 1.54% | 1.80% / 1.54% |
| Signal wire length | 531,640 um | 541,180 um | 539,574 um |
| `sweep_cycles` on the workload (at most 2,600) | 2,538 | 2,540 | 2,540 |
| DRC, LVS, router | 0, 7 of 7, 0 | 0, 7 of 7, 0 | 0, 7 of 7, 0 |
| Rev B: cells added or changed (`make revb-targets`, at most 300) | 132 | 133 (118 added, 15 swapped) | 118 (118 added) |
| Rev B: guard paths at SS as added, before the ECO's own repair (review J2) | not measured | -24.6 ps (+21.0 ps after the split and sizing) | +7.7 ps (+29.6 ps after the split) |
| Rev B: setup / hold func SS, hold FF | +22.7 / +25.0 ps, +5.4 ps | +11.9 / +19.0 ps, +7.3 ps | +24.8 / +24.2 ps, +6.8 ps (setup TT / FF +235.3 / +299.5 ps) |

The standard cells' power is the command's total less its macro power.

Release 1.1 (fa4feaa, `signoff-6`, both revisions SIGNOFF PASS with
`--release`) stays the signed-off design at 850 MHz. Release 1.0 is
commit b68eb14 (`signoff-5`). To rebuild release 1.1, clone the
repository, `git checkout fa4feaa`, make `build/` an empty folder, then run
`make signoff` and `make release`. Its sign-off compares with the locked
limits of the speed grade that the machine holds now, so the `lock` check
fails at fa4feaa (period 1.176 ns against the locked 1.052 ns, and an
IR-drop limit of 3% against the locked 2.0%), as it must; every other
check judges the 850 MHz design against its own commit's limits.

## Release 2.0

Release 2.0 is the 950 MHz speed grade (`core_clk` 1.052 ns) of both
revisions, with function, ports, outline and macros of release 1.1, the
two RTL repairs above, and the tile held to its 2.0% share of the IR-drop
limit. Its layout is that of `signoff-10`. Its release run is `make
release` on main at 747d071, the commit that holds the record of
`signoff-10` (`runs/signoff.csv`), with `build/` linked to the build of
`signoff-10`: every stage and view reported its inputs unchanged, and both
sign-off runs with `--release` gave SIGNOFF PASS:
- rev A: 29 checks passed, `lock` 3 of 3, `record` 16 of 16;
- rev B: 30 checks passed, `lock` 2 of 2, `frozen` 7 of 7, `record` 16 of
  16.

Release 2.0 is commit b436f99 (tag `v2.0` where the clone has tags),
which adds the release's documents to 747d071; the later commits change
only documents. Every own check of `make signoff` passed on that build
(above), and `signoff/pending` lists nothing. To rebuild release 2.0,
clone the repository, `git checkout b436f99`, make `build/` an empty folder,
then run `make signoff` and `make release`. The release run is recorded in
"Run record: macro clock pins in the balance and the tile's IR share
(signoff-10)".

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

The table gives each target of release 2.0 (950 MHz) against its
measurement in `signoff-10`, the run of the released layout, and in the
release's `--release` runs where named. The runs are recorded in `runs/`,
and the record "Run record: macro clock pins in the balance and the tile's
IR share (signoff-10)" holds the command's lines. The figures of release
1.1 (`signoff-6`) and release 1.0 (`signoff-5`) stand in the
before-and-after table of release 1.1 above and in their run records.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off verdict, rev A | SIGNOFF PASS | SIGNOFF PASS with `--release`: 29 checks pass, `lock` 3 of 3, `record` 16 of 16, 5 have nothing to judge (frozen, antenna, rebuilt, levels, faults, each with the command's reason) | release run of `signoff-10` |
| Sign-off verdict, rev B | SIGNOFF PASS | SIGNOFF PASS with `--release`: 30 checks pass, `frozen` 7 of 7, `record` 16 of 16, `equiv` and `rtl` against the rev B synthesis and RTL, `bench` 16 of 16 with the starvation runs, setup +24.8 / +235.3 / +299.5 ps and hold +24.2 / +14.5 / +6.8 ps (func, SS / TT / FF), 66,459 cells | release run of `signoff-10` |
| `sweep_cycles` on the workload | at most 2,600 | 2,540 | `signoff-10` (bench) |
| Testbench, coverage, mutants, gate-level runs | pass | pass: 16 bench items, 99.8% of lines and 99.2% of branches, mutants 96.7% and 100% (control), 24 gate-level items | `signoff-10` |
| Equivalence with the synthesized netlist and the RTL | proved | pass (`equiv` 6 of 6, `rtl` 6 of 6) | `signoff-10` |
| Setup slack, func, SS / TT / FF | at least 0 | +26.6 / +258.2 / +315.2 ps, TNS 0 (shift +618.8 / +764.9 / +842.7 ps) | `signoff-10` |
| Hold slack, func, SS / TT / FF | at least 0 | +18.2 / +13.8 / +7.2 ps (shift +24.2 / +13.8 / +7.2 ps) | `signoff-10` |
| Clock slew at TT | at most 60 ps | 49.0 ps | `signoff-10` |
| Port skew at the port registers, `core_clk` | at most 52.6 ps (5% of the period) | 32.8 ps | `signoff-10` |
| Port skew at the port registers, `host_clk` | at most 100 ps | 19.9 ps | `signoff-10` |
| Pin slew, capacitance and fanout | Liberty's limits | no pin over (`electrical` 13 of 13) | `signoff-10` |
| Static IR drop | the tile's 2.0% per rail (of the 3% limit) | 1.798% (12.6 mV) on VDD and 1.540% (10.8 mV) on VSS at TT, fed at 320 M7 x M8 points | `signoff-10` |
| DRC, LVS, routing | clean | 0 DRC violations, LVS 7 of 7, no router violation | `signoff-10` |
| Power on the workload | (no limit) | 167.1 mW as the command reports it, of which 156.9 mW are the macros (per-macro budgets that the command adds, and the macro models with typical views, an estimate) and 10.19 mW the standard cells, 3.01 mW of it in the clock network | `signoff-10` |
| Placed cells | about 50,000 | 66,341 (61,500 synthesized), with the account by unit in specification 2.1 | `signoff-10` |
| Outline | 3:2 at 52%, die 41,094 to 41,096 um2 | die 248.292 x 165.510 um (41,094.8 um2) | `signoff-10` (goals) |
| M7 keep-out | a third of the M7 tracks | 1,292 of 3,812 core tracks (33.9%), with no wire in a stripe | `make check-floorplan` and `make targets` in `signoff-10` |
| Scan chains | 16, one domain each, within 10% | all 16 shift in simulation of the final netlists of both revisions; rev B chains of 587 to 600 flops (2.2%) | `make check-floorplan`, `make scan-shift` and `make revb-targets` in `signoff-10` |
| SLVT share | at most 28% | 11.4% of 66,341 cells | `make targets` in `signoff-10` |
| Clock insertion and skew, `core_clk` at SS | at most 450 ps and 105 ps | registers 404 ps and 79 ps, macro pins 352 ps and 32 ps | `make targets` in `signoff-10` |
| Port registers from the mean arrival, SS / FF | at most 17 ps | -0.3 to +2.4 ps / -0.1 to +0.4 ps | `make targets` in `signoff-10` |
| Clock insertion and skew, `host_clk` at SS | at most 350 ps and 80 ps | 220 ps and 33 ps | `make targets` in `signoff-10` |
| Macro power on the workload | 6 mW (256x64, 256x32), 3 mW (64x64) | worst 2.70, 2.69 and 1.69 mW (typical views, estimate) | `make targets` in `signoff-10` |
| Pick-loop slack at SS, placed | at least +120 ps | +258.8 ps worst | `make loop-slack` in `signoff-10` |
| Rev B ECO size | at most 300 cells added or moved | 118 added, none moved or resized | `make revb-targets` in `signoff-10` |

## Status

RTL freeze holds for the 950 MHz grade from commit 2fad3d5. The RTL then
changed with a failing test as its reason: the reset crossings and the
readout abort flag (commit 2b3d4d2, bench runs `test=core_reset` and
`test=host_reset`); 901a886 changes one comment in the ingress guard. The
outline is frozen at die 248.292 x 165.510 um (41,095 um2) and core
243.972 x 161.190 um (39,326 um2), and the floorplan takes it from the
settings.

Closed: the specification, the interface datasheet, the review table, the
reference model with its cases, the full RTL, the testbench, coverage and
mutants in CI, the constraints of both modes, the flow from synthesis to
GDS with scan, a clock tree balanced by timing, routing, a routed repair
and swap, fill, extraction, the integration views of both revisions, the
rev B ECO with its own target check, `make signoff`, release 1.0 with
SIGNOFF PASS for rev A and rev B in `signoff-5`, release 1.1 with SIGNOFF
PASS for rev A and rev B in `signoff-6`, and the 950 MHz grade: rev A and
rev B with SIGNOFF PASS in `signoff-10` on the repaired RTL, against the
tile's 2.0% share of the IR-drop limit, with every own check passing.
Release 2.0 is made (section "Release 2.0"): `make release` gave SIGNOFF
PASS with `--release` for both revisions.

Open: nothing is listed in `signoff/pending`.

Weaknesses:
- The register that carries the other domain's reset into each domain is
  one stage behind the reset synchronizer, which asserts off its clock, so
  it can go metastable when a reset falls at its edge, and it has the rest
  of a cycle to resolve (2 ns in the host domain, 1.052 ns in the core).
  A second stage made the port close one edge later, and the bench's core
  reset run then lost the packet behind the cut one (run record of
  `signoff-8`). The FIFO halves also take their other-domain reset from
  that register.
- Hold at FF on the routed tile is +7.2 ps at sign-off in `signoff-10`
  (+6.7 ps in `signoff-9`, +6.0 ps in `signoff-6`). The hold margin of
  8 ps has not been set again from the erosion at 1,052 ps.
- Setup at global route missed by 21.1 ps in `signoff-10` (`grt-18`, two
  paths into the loop's gated conflict registers), and the routed tile
  started at -42.3 ps; the routed repair and the flavor swap closed it
  (+26.6 ps), with a router pass of 30 minutes.
- Margins in `signoff-10`: setup +26.6 ps (rev A) and +24.8 ps (rev B)
  at SS, both on paths into the loop's gated conflict registers; the
  guard's worst path has +26.9 ps on the routed rev B; hold +7.2 ps
  (rev A) and +6.8 ps (rev B) at FF.
- The pick loop's gated registers (window slot entries, conflicts) stay on
  the shared tree behind their gates; only its ungated registers are on
  the loop subtree. The worst rev A paths end on those gated registers.
- The rev B ECO gives a touched net that global routing leaves on its old
  guides a placement estimate (one net in `signoff-10`), which is cruder
  than a global-route estimate; the ECO's own timing judgements on such a
  net rest on it, and the routed rev B is judged from extraction.
- The chain-end rule names the two reset synchronizers of the other
  domains in the flow settings.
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
  pins, but its router's first iteration still covers the whole tile. In
  `signoff-10` it ran (30 minutes), since the routed tile had 21 slew
  misses and hold below the margin, which a flavor swap cannot mend.
- Six pricer port registers (valid and credit) go through logic to their
  pins, so they stay with the placer and the balance and not on the port
  subtree.
- 737 hold buffers stand between registers and logic and 255 between
  input ports and logic (`make buffer-classes` on `signoff-10`), not
  traced further.
- The scheduler region fences the loop registers alone, which stand as a
  ring around an empty centre (picture above); three region changes tried
  in release 1.1 did not lower cells and area together.
- The rev B ECO script repeats parts of the rev A clock-tree and scan
  scripts (the ungated leaf and the chain stitching), because the rev A
  scripts stay as they are for rev A to rebuild.
- The kit's technology view has no antenna rules, so no antenna check has
  anything to judge (integration notes, section 1).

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
with the rev B RTL as their damaged input. It took 22 minutes (exit 0) on
a clean clone of b436f99 with an empty HOME, with no other run on the machine.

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
reva=build/flow` on the finished build. In `signoff-10` the flow took
1 hour 58 minutes to the finished tile and its views (detailed routing
48 minutes at 12 threads, the routed repair 35 minutes with a router
pass), rev B's ECO 6 minutes and its routing 34 minutes, and each sign-off
run 14 to 16 minutes. In `signoff-6`, on a slower machine,
`make signoff` took 6 hours 4 minutes.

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
