# Japura-EQ

Japura-EQ is a four-channel adaptive equalizer for pilot-aided SOQPSK
flight-test telemetry, built as one flat block (`japura_eq`) in ASAP7 at
1.06 GHz (943 ps at SS). Each channel's 1,024-bit blocks are stored in a pool
of ten 256x64 SRAMs, a pilot correlator measures the channel, a tap solver
turns the measurement into fractionally spaced MMSE taps through 32-point
transforms, and a 12-tap filter refines its taps by a constant-modulus update
after every bit, followed by a carrier loop. One 12-bit I/Q sample leaves for
every bit, at four core cycles per bit.

![Placed japura_eq](doc/images/japura_eq_place.png)

The block is not signed off. The figures below come from commit `da3ce86`
unless a row says otherwise, and name the run that made them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS | 943 ps | placed: -105.6 ps worst setup slack, -33.8 ns TNS | `p12` (runs/002) |
| Placement target | -47 ps (5% of the period) | missed, RTL fixes under way | `p12` |
| Reserved ECO stage slack at SS | at least 300 ps | 791 ps placed | `p12` |
| Cycles per bit within a block | 4 | 4 | bench, all runs |
| Solver cycles per block | at most 6,000 | 1,291 worst | bench, `workload` |
| Lost samples at 4 x 40 Mb/s | 0 | 0 | bench, `workload` |
| Cells | about 50,000, ceiling 100,000 | 93,412 logic cells at synthesis | runs/001 |
| Starting utilization | 54% | 55.0% placed | `p12` |
| Aspect ratio | about 1.4:1 | 1.400:1 (230.96 x 164.97 um core) | `p12` |
| SLVT share | at most 32% | 16.6% at synthesis | runs/001 |
| Scan | eight chains within 10% | 8 x 1,209 flops | `p12` |
| Insertion delay, skew | 350 ps, 80 ps | not yet built | |
| Static IR drop | 3% per rail | not yet run | |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff --only mutants` |
| Coverage | 90% lines and branches | 99.8% lines, 99.6% branches | `signoff --only coverage` |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/japura_eq.toml --only lock,design,bench,mutants`,
the model's self-test and case check, the flow through global placement with
its checks, `signoff run --early` on the placed database and the floorplan
check with its negative test. `make place` runs the flow through detailed
placement, and `make signoff` (later stages are being brought up) is meant to
rebuild everything from a clean checkout.

The project needs these tools on the machine: the `signoff` command (the
project's sign-off; its verdict is the only sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module in
`$PYTHON_EXE`, and Python 3 with NumPy.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, model, verification, design review |
| `rtl/` | SystemVerilog, one module per file, top `japura_eq` |
| `models/` | behavioural SRAM models (the kit has none for `fakeram7_64x28`) |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected output |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings and the floorplan, macro, pin, power and scan scripts |
| `scripts/` | own checks: floorplan, loops, timing, four-state run, pictures |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |

## Status

Closed: the specification and model, the full RTL at NUM_TAPS = 12 with all
twelve bench runs bit-exact against the model, mutants and coverage above
their bars, constraints for both modes passing `signoff --early` on a placed
database, and the floorplan of the plan.

Open: placed timing (see runs/002), the clock tree, routing, GDS, the power
analysis and the whole sign-off run. The items that fail stand in
`signoff/pending`.
