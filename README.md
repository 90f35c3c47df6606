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

The block is not signed off: it has been placed and given a trial clock
tree, not yet routed. The figures come from commit `4c3573d` (run `p12c`,
its bench, its mutants and its coverage). Each row names the run or check that
made its figure, and the runs are recorded in `runs/`.

| Target | Limit | Measured | Run or check |
|---|---|---|---|
| Core clock at SS, placed | within 5% of 943 ps (-47 ps) | -3.4 ps worst setup slack, -0.014 ns TNS (-24.4 ps before the placement repair) | `p12c` |
| Reserved ECO stage, SS | at least 300 ps | 721 ps | `p12c` |
| ECO bound logic in that stage | fits without a cycle | 471 ps without wires, about 290 ps left | trial on the error unit |
| Cycles per bit within a block | 4 | 4 | bench, every run |
| Solver cycles per block | at most 6,000 | 1,291 worst | bench, `workload` |
| Lost samples at 4 x 40 Mb/s | 0 | 0 | bench, `workload` |
| Cells | about 50,000, ceiling 100,000 | 89,034 logic cells at synthesis (96,379 with buffers) | `p12c` |
| Starting utilization | 54% | 54.1% placed | `p12c` |
| Aspect ratio | about 1.4:1 | 1.40:1 | `p12c` |
| SLVT share | at most 32% of cells | 4.6% placed | `p12c` |
| Scan | eight chains within 10% | 8 chains of 1,337 and 1,338 flops | `p12c` |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 99.7% and 99.2% | `signoff --only coverage` |
| Clock insertion, skew at SS | 320 ps and 80 ps at the tree | 275 ps and 123 ps (TT 89 ps, FF 70 ps) on the p12c trial tree | `p12c-cts` |
| Static IR drop | 3% per rail | not run yet | |
| Setup and hold, every mode and corner, routed | met | not routed yet | |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It replays the model's cases, runs `signoff run signoff/japura_eq.toml
--only lock,design,bench,mutants`, and beside it the flow through placement
(without the timing-driven passes), the floorplan check with its negative
test and `signoff run --early` on the placed database. A clean clone took 25
to 28 minutes on a loaded machine, over the 20 minutes that CI aims at.

`make place` runs the full flow through detailed placement with setup repair
into `build/flow`. The later stages (`make cts`, `route`, `gds`, `views`,
`signoff`) are being brought up and have not run on this design yet.

The project needs these tools on the machine: the `signoff` command, which
is the project's sign-off (only its SIGNOFF PASS signs the block off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python
module in `$PYTHON_EXE`, and Python 3 with NumPy.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, integration notes, model, verification, design review |
| `rtl/` | SystemVerilog, one module per file, top `japura_eq` |
| `models/` | behavioural SRAM models (the kit has none for `fakeram7_64x28`) |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected output |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings and the floorplan, macro, pin, power, clock and scan scripts |
| `scripts/` | own checks and reports: floorplan, loops, timing, clock, four-state run, ECO trial, pictures |
| `eco/` | patches for the functional change |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |

## Status

Closed:
- the specification, interface and reference model, with twelve bench runs
  bit-exact against the model, mutants and coverage above their bars;
- the full RTL at NUM_TAPS = 12 (the run record "Tap count at the first
  synthesis" gives the choice);
- constraints for both modes, passing `signoff --early` on a placed database;
- the floorplan of the plan, held by `scripts/check_floorplan.py` in CI;
- two rounds of RTL timing fixes, after which the placed design is within
  5% of the period at SS (run records "First placement at 12 taps",
  "Placement after the first RTL timing fixes" and "Placement after the
  second RTL timing fixes").

Open:
- the clock tree: the trial tree has 123 ps of skew at SS between gated and
  free branches, and the setup repair after it stalled at -54.5 ps (run
  record "First clock tree trial");
- routing, GDS, power analysis and the whole sign-off run, in both modes and
  every corner;
- the four-state Icarus run (`scripts/sim_four_state.sh`) passes but takes
  about 10 minutes, so it is not in CI;
- the design is about twice the planned 50,000 cells ("Tap count at the
  first synthesis");
- the ECO trial was made on the error unit alone, not on the placed database
  ("Early trial of the constant-modulus bound").

RTL freeze has not been declared.
