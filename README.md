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

![Placed tile, run place-4](runs/place_4.png)

The picture is the placed tile of run `place-4` (245.4 x 163.6 um): list
and position-table macros in the west half of the north and south rows, grid
macros in the east half, context register files at the east edge, the
scheduler region in the center, and the M7 keep-out stripes.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run and the commit that gave it. The runs are recorded
in `runs/`.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| `sweep_cycles` on the workload | at most 2,600 | 2,538 | bench `test=workload`, 7290a98 |
| Testbench runs | 12 pass | 12 pass | `signoff --only lock,design,bench`, 7290a98 |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | pass, 4 survivors listed below | `signoff --only coverage,mutants`, 9dab8f5 |
| Placed cells | about 50,000 | 61,582 | `place-4`, 7290a98 |
| Setup WNS at SS, placed | at least -59 ps | -320.6 ps (open) | `place-4`, 7290a98 |
| Setup TNS at SS, placed | | -62,894 ps | `place-4`, 7290a98 |
| Pick-loop slack at SS | at least +120 ps | -320.6 ps (open) | `place-4`, 7290a98 |
| Hold at FF, placed, before repair | | -3.6 ps | `place-4`, 7290a98 |
| Outline | 3:2 at 52% | 245.430 x 163.620 um, 52.4% | `place-4`, 7290a98 |
| Scan chains | 16, one domain each, within 10% | 16, 545 to 599 flops (9.9%) | `place-4`, 7290a98 |
| M7 tracks kept free | one third | 33.4% of the width | `place-4`, 7290a98 |
| Early sign-off on the placed database | PARTIAL with no failure | PARTIAL, 5 checks pass | `signoff --early`, 52c2a51 |
| Routing, GDS, full sign-off | SIGNOFF PASS | not run yet | |

## Status

Closed: the specification, the interface datasheet, the review table, the
reference model with its cases, the full RTL with all 19 macros, the
testbench with 12 passing runs, coverage and mutants, the constraints of both
modes, and the flow from synthesis through placement with scan.

Open:
- Placed setup timing. The worst paths are in the scheduler's pick loop
  (window slot entry to the registered pick entry, -320.6 ps in `place-4`),
  and the loop's 120 ps margin for rev B is not reached. RTL work on the loop
  is in progress.
- Clock trees, routing, GDS, power and IR drop, the full sign-off run of both
  modes, and `make signoff`.
- RTL freeze has not been declared.
- Mutant survivors, each to get a better test: `ingress_guard.accept` with
  tready stuck at 1, `lane0.normal_infinity` stuck at 0, the grid bank write
  enable stuck at 1 during access (which rewrites zero on a read-first macro
  and may change no output), and one bit of the scheduler's pick-B prefix.
- Rev B (starvation guard ECO) is not built.

The tile is not signed off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks and compares the committed cases with a fresh run of their
generator, then `signoff run signoff/vega_engine.toml --only
lock,design,bench`, then coverage and mutants, then the flow through
placement, `signoff run --early` on the placed database, and the floorplan
check with its damaged inputs. It takes about 20 minutes on 4 threads.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`.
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
