# vega_engine: bump-and-reprice vega bucket engine tile

`vega_engine` is one tile of an options-risk accelerator in ASAP7. A sweep
shocks each selected volatility-surface node (16 expiries by 16 strike
buckets), sends every position that depends on the node to the neighboring
pricer on two credited request lanes, and adds (bumped price minus base price)
times scale into the node's bucket of the position's book, in 48-bit fixed
point. Commands and table loads arrive on a 128-bit AXI4-Stream at 500 MHz,
and the grid of 8 books by 256 nodes leaves on a second one, clear on read.
The core runs at 850 MHz at SS (0.63 V, 100 C). The tile is implemented flat
with 19 SRAM macros. Rev A is the main design; rev B, a starvation guard in
the scheduler, is to follow as an ECO on the routed rev A database.

![Placed tile, run place-6](runs/place_6.png)

The picture is the placed tile of run `place-6` (248.3 x 165.5 um): list
and position-table macros in the west half of the north and south rows, grid
macros in the east half, context register files at the east edge, the
scheduler region in the center, and the M7 keep-out stripes.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run and the commit that gave it. The runs are recorded
in `runs/`.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| `sweep_cycles` on the workload | at most 2,600 | 2,538 | bench `test=workload`, ce03af6 |
| Testbench runs | 12 pass | 12 pass | `make ci` (signoff `--only lock,design,bench`), ce03af6 |
| Coverage of lines and branches | 90% each | pass (99.8% and 99.1% at 3548b4c) | `make ci`, ce03af6 |
| Mutants | 26 of 30, 14 of 20 in control | pass, one survivor (below) | `make ci`, ce03af6 |
| Synthesized cells | | 62,463 | `place-6`, ce03af6 |
| Placed cells | about 50,000 | 64,763 (before clock tree and hold buffers) | `place-6`, ce03af6 |
| Setup WNS at SS, placed | at least -59 ps | -21.9 ps | `place-6`, ce03af6 |
| Setup TNS at SS, placed | | -39.7 ps | `place-6`, ce03af6 |
| Pick-loop slack at SS, placed | at least +120 ps | +3.2 ps (open; best +8.1 ps in `place-5`) | `make loop-slack`, ce03af6 |
| Hold at FF, placed, before repair | | +1.5 ps | `place-6`, ce03af6 |
| Outline | 3:2 at 52% | die 248.292 x 165.510 um, 52.2% | `place-6`, ce03af6 |
| Scan chains | 16, one domain each, within 10% | 16, 564 to 599 flops (6.2%) | `place-6`, ce03af6 |
| M7 tracks kept free | one third | 34.0% of the width | `place-6`, ce03af6 |
| Channel density beside macros | room for bank logic and hold buffers | at most 42% (limit 90%) | `place-6`, ce03af6 |
| Early sign-off on the placed database | PARTIAL with no failure | PARTIAL, 4 checks pass | `make ci`, ce03af6 |
| Cells after clock tree and hold repair | | 75,498, of which 9,543 hold buffers | `cts-1`, 5391b6e |
| Setup WNS and hold WNS after the tree | | -39.1 ps at SS, +14.3 ps at FF | `cts-1`, 5391b6e |
| Global route overflow | none | 0, at 24% usage (setup WNS -195.4 ps with its parasitics) | `grt-1`, 5391b6e |
| Detailed routing, GDS, full sign-off | SIGNOFF PASS | not run yet | |

## Status

Closed: the specification, the interface datasheet, the review table, the
reference model with its cases, the full RTL with all 19 macros, the
testbench with 12 passing runs, coverage and mutants, the constraints of both
modes, and the flow from synthesis through placement with scan.

Open:
- The pick loop's margin for rev B (review R8). After three restructurings
  the loop's worst register has +3.2 ps in `place-6` (best +8.1 ps in
  `place-5`) against 120 ps; `make loop-slack` fails on it and
  `signoff/pending` lists it. The tile's WNS of -21.9 ps is on a walker
  directory path.
- `WINDOW_DEPTH` is 18, the smallest depth that meets the 2,600-cycle bound
  with the registered list fill. The placed count is 64,763 before the clock
  tree and the hold buffers of the macro inputs, well above the estimate of
  about 50,000.
- The clock tree stage has had one run (`cts-1`): 308.8 ps of setup skew on
  `core_clk` and 9,543 hold buffers, both to be brought down.
- Detailed routing, which waits for timing after global routing
  (`grt-1`: -195.4 ps), GDS, power and IR drop, the full sign-off run of
  both modes, and `make signoff`. The hand-off views are not built yet.
- RTL freeze has not been declared.
- One mutant survivor in the draw: the grid bank's macro write enable held at
  1 during an access. The macro returns the old word on a write, reads at L+1
  and L+2 take the forwarded sum, L+3 writes the correct word, and every
  readout read is followed by a clear, so no port can see it. This rests on
  reasoning, not on a proof.
- Rev B (starvation guard ECO) is not built.

The tile is not signed off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks and compares the committed cases with a fresh run of their
generator, then `signoff run signoff/vega_engine.toml --only
lock,design,bench`, then coverage and mutants, then the flow through
placement, `signoff run --early` on the placed database, and the floorplan
check with its damaged inputs. It takes about 20 minutes on 4 threads.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make cts`.
Each stage is redone only when the content of its inputs changes.

Required tools: `signoff` (the sign-off command, version 1.6), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Python 3.11, GNU make, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface datasheet, review table, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the macro models |
| `tb/` | self-checking top-level testbench and pricer model |
| `model/` | Python reference model and case generator |
| `tests/cases/` | generated testbench cases |
| `constraints/` | SDC of modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts by stage, with their settings |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and the layout picture |
