# Japura-EQ

Japura-EQ is a four-channel adaptive equalizer for pilot-aided SOQPSK
flight-test telemetry, built as one flat block (`japura_eq`) in ASAP7 at
1.06 GHz (943 ps at SS). Each channel's 1,024-bit blocks are stored in a pool
of ten 256x64 SRAMs, a pilot correlator measures the channel, a tap solver
turns the measurement into fractionally spaced MMSE taps through 32-point
transforms, and a 12-tap filter refines its taps by a constant-modulus update
after every bit, followed by a carrier loop. One 12-bit I/Q sample leaves for
every bit, at four core cycles per bit.

![Placement of japura_eq by unit](doc/images/japura_eq_units.png)

The block is not signed off. Release 1.5 is commit `dcef47f`. Since release 1.4, a `POOL` read that
could return a low mark above the free count (interface specification,
Register map) is fixed in the RTL of all three revisions, and a test in
the register run finds the fault on the old RTL. Run `p25` laid out the
base revision again from the fixed RTL and patched the ECO and port
revisions onto it (record "POOL low-mark fix in three revisions, and
useful skew on the routed base"). The base revision's route missed setup
by 20.6 ps on the filter's pair sums, and a new step of `make route-eco`
closed it to +6.2 ps by delaying those flops' clocks, with 13 cells. All
three revisions meet timing, hold, the electrical limits, DRC, LVS,
power and IR at sign-off, and one check is open in each, the `rtl`
check's 98 registers, whose rows in `signoff/pending` start with `tool:`:
smaller cases show both parts of that finding to be faults of the
command, and the project's register proof stands in. The port revision's `record` check failed on its ECO size on the new base (52 cells, recorded as 71 from release 1.4's base), and `runs/signoff.csv` now holds 52. The ECO revision's first patch on the new base failed `equiv` and `gatesim`, because six inputs of `u_regs.rdata_hold` that it compared by random words kept the base revision's logic. Its second patch proves the register file's inputs (commit `142b80a`) and fails `rtl` alone, as the others do. Every one
of the project's own checks passes in all three revisions, review finding
R10's 320 ps after the tree included (306.6 ps). The release section
gives the verdicts.

RTL figures come from the RTL of `7630eea`, the frozen RTL (commit
`fd9e2e2`) with the `POOL` fix. The ECO revision is the patch
`eco/bound.patch` on it and the port revision the patch `eco/port.patch`
on it. Every figure below comes from run `p25` unless its row names
another run.

| Target | Limit | Base revision | ECO revision | Port revision | Run and check |
|---|---|---|---|---|---|
| Core clock at SS, routed | 943 ps, setup met | +6.2 ps | +6.2 ps | +6.2 ps | `p25`, `signoff run` |
| Hold, every mode and corner, routed | met | +25.8 ps at SS, +20.6 at TT, +6.8 at FF | +25.8 ps at SS, +20.9 at TT, +6.8 at FF | +25.2 ps at SS, +20.9 at TT, +6.8 at FF | `p25`, `signoff run` |
| Slew, capacitance | Liberty and constraint limits | met, worst slew 286.9 ps against 320 ps | met, worst slew 287.5 ps against 320 ps | met, worst slew 287.5 ps against 320 ps | `p25`, `signoff run` |
| Core clock at SS, global route | within 5% of 943 ps (-47 ps) | not read in `p25`; -15.3 ps after the stage's repair in `p19` | not routed globally on its own | not routed globally on its own | `p19`, flow log |
| Reserved ECO stage, SS, routed | at least 300 ps in the base revision | 710.1 ps | 14.3 ps, the bound in it | 709.9 ps | `p25`, `scripts/report_loops.tcl` |
| Tap loop and carrier loop, SS, routed | met | 6.2 and 22.7 ps | 6.2 and 22.3 ps | 6.2 and 22.3 ps | `p25`, `scripts/report_loops.tcl` |
| Cycles per bit within a block | 4 | 4 | 4 | 4 | bench, every run |
| Solver cycles per block | at most 6,000 | 1,291 worst | 1,291 worst | 1,291 worst | bench, `workload` |
| Lost samples at 4 x 40 Mb/s | 0 | 0 | 0 | 0 | bench, `workload` |
| Cells | about 50,000, ceiling 100,000 | 96,485 at synthesis (89,148 logic cells; 93,951 by unit in doc/physical.rst, frozen RTL) | 96,951 at synthesis | 96,849 at synthesis | `p25`, `signoff run`; `scripts/unit_cells.sh` |
| ECO size | at most 400 cells added or moved | | 275 added, 110 removed, 0 moved | 52 added, 28 removed, 0 moved | `p25`, the patch's log |
| Outline | 234.144 x 168.48 um die, fixed | as fixed | as fixed | as fixed | `scripts/check_floorplan.py`, `p25` |
| Utilization, routed | 54% at the start | 55.8% | 55.8% | 55.8% | `p25`, `scripts/check_floorplan.py` |
| SLVT share | at most 32% of cells | 7.0% (6,987 of 99,401 cells) | 7.0% (7,005 of 99,566) | 7.0% (6,987 of 99,425) | `p25`, `scripts/check_floorplan.py` |
| Scan | eight chains within 10% | 8 chains of 1,341 and 1,342 flops, all shifting | 1,341 to 1,348, all shifting | 1,341 and 1,342, all shifting | `p25`, `scripts/sim_scan_shift.sh` |
| Hold buffers after the tree | as few as possible | 2,061 (the tree stage's count; 7,041 in `p14`) | the base revision's | the base revision's | `p25`, flow log |
| Clock insertion, skew at SS after the tree | 320 ps and 80 ps (review finding R10) | 306.6 ps and 58.8 ps | the base revision's tree | the base revision's tree | `p25`, `scripts/report_clock.tcl` |
| Clock insertion, skew routed, every corner | 350 ps and 80 ps | SS 302.1 and 73.7 ps, TT 238.1 and 59.6 ps, FF 205.7 and 52.7 ps | SS 302.1 and 73.8 ps, TT 238.1 and 59.7 ps, FF 205.6 and 52.7 ps | SS 302.1 and 73.8 ps, TT 238.1 and 59.7 ps, FF 205.6 and 52.7 ps | `p25`, `scripts/report_clock.tcl` |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20 | 28 of 30 and 18 of 20 | 28 of 30 and 18 of 20, faults pass | `p25`, `signoff run` mutants |
| Coverage | 90% of lines and branches | 99.7% and 99.2% | 99.7% and 99.2% | 99.7% and 99.2% | `p25`, `signoff run` coverage |
| Static IR drop | 3% per rail | 2.31% worst rail | 2.31% worst rail | 2.31% worst rail | `p25`, `signoff run` |
| Power, workload at TT | none set | 108.1 mW (89.8 mW of it the macros' estimate) | 108.1 mW | 108.1 mW | `p25`, `signoff run` |

## Using the repository

The test command, which CI runs, is

    make ci

It runs `.ci/run`, which installs what it needs and runs six steps side by
side on four threads: the flow through placement (without the
timing-driven passes) with the floorplan check and its negative tests, the
model's replay of every case, the reset check with its negative test, the
directed case `search_together`, `signoff run signoff/japura_eq.toml --only
lock,design,bench,coverage,mutants` followed by the ECO and port revisions' benches,
and `signoff run --early` on the placed database. It ends with
`ci: 6 passed, 0 failed`. A clean clone of commit `99867fc` took 18.9
minutes with an empty `HOME` (the verification document gives the steps),
and one of `e95e810`, with the port revision's bench, 14.6 minutes (873 s)
on the faster machine of run `p22`, with a route trial beside it for part
of the time. On the machine of run `p24`, whose flow stages take about
twice `p23`'s times, a clean clone of `af90576` (release 1.4's README)
took 1,548 s with `p24`'s synthesis and placement beside it (6 passed).
A clean clone of `b055a2c` failed the `early` step (5 passed, 1 failed,
1,678 s): the new shift proof's self-test stopped on a dont-touch net
before its bad input could fail, which `8a185e6` fixed; a clean clone of
`8a185e6` then passed, 6 passed in 1,750 s beside `p24`'s detailed route,
and one of `8d4f02b` (the last record of run `p24`) 6 passed in 1,618 s
with nothing beside it.

`make place`, `make cts`, `make route` and `make gds` run the flow into
`build/flow`. After routing, `make route-eco` extracts the routed database
and first tunes it in place: where setup misses 5 ps on that extraction, a
tuning step swaps cells between the kit's threshold voltages of the same
outline and pins on the routed parasitics, which changes no wire, and
extracts again (`make route-tune` runs it alone). If the tuned database
then meets setup with 5 ps, hold and the electrical limits, it is the
result and no wire is routed again. Otherwise the flops that miss setup,
where their outputs have setup to spare, get their clocks delayed by a
buffer ahead of their clock pins, with delay buffers ahead of their scan
inputs where hold needs them, and the changed nets are routed, extracted,
tuned and judged again (`make route-eco-skew` runs this path alone). If
that fails, the stage starts again from
the routed database: where setup misses a 10 ps margin, hold or an
electrical limit (with a 25% slew margin) is missed, it repairs it and
then, in an OpenROAD session of its own, takes up every signal wire and
routes the block again along its global-route guides (a route that stops
or leaves a violation fails, and the routed database then goes on
unrepaired), and the same tuning follows (`make route-eco-repair` runs
this path alone). Its result is the ORFS variant `closed`, which fill,
GDS and sign-off read. `make eco` applies the
functional change of the ECO revision (`eco/`) to a copy of the RTL,
resynthesizes it and patches the base revision's routed database into
`build/eco/flow`, routing the changed nets in a session of their own (and
the whole block in another, should that route fail), and then extracts and
tunes it as the base revision. `make port` does the same for the port
revision into `build/port`, after the ECO revision's route. `make signoff`
rebuilds the three revisions from a clean checkout to GDS (two make jobs,
so that the ECO revisions' synthesis runs beside the base revision's flow,
and one detailed route at a time), writes the pin table, and runs `signoff
run --release` on each revision (the port revision's after the ECO
revision's, so that two run at once at most) beside the project's own
checks: the floorplan, scan and SLVT
check, clock insertion and skew at SS, TT and FF and at SS after the tree,
the loop and reserved-stage slack, the scan shift simulation, the
four-state run, the register proof that stands in for part of the
`rtl` check (`make rtl-standin`, and `make rtl-standin-eco` and `make
rtl-standin-port` for the ECO revisions) and, from commit `9cfdd65` on,
the proof of the shift mode's hold exceptions (`make shift-proof`: every
excepted D pin belongs to a scan flop that ignores D while `scan_en` is 1;
`make shift-proof-selftest` sees it fail on two bad inputs). Run `p23` was the first
three-revision `make signoff`; releases 1.0 to 1.3 were built by its
two-revision form. `make rtl-check-synth` runs the `rtl` check on the synthesized
netlist alone. `make record` writes `runs/signoff.csv`,
the main figures that every release run compares with, from the built
design in a run of its own; run it and commit the file after a change that
moves them. Every stage pins its threads (10, and 12
for detailed routing) and writes its wall time to `stage_times.csv` in the
build folder. `make views` writes the hand-off views of the three
revisions into `build/flow/views`, `build/eco/views` and
`build/port/views`, one corner to a session, and `make pictures` draws
the unit and congestion pictures from the final database.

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

RTL freeze: commit `fd9e2e2`. Later RTL changes need a reason from a report,
a review or a failing test, and a run record. The ECO revision is the
patch `eco/bound.patch` on that RTL.

Closed:
- the specification, interface and reference model, with the bench
  bit-exact against the model in both revisions, mutants and coverage
  above their bars;
- the full RTL at NUM_TAPS = 12, with review findings R14 to R17 fixed and
  tested;
- the fixed outline, held by the limits and by `scripts/check_floorplan.py`;
- timing closure at sign-off in run `p25` of the base and port revisions,
  +6.2 ps after the useful-skew step (and of the base and ECO revisions in
  `p15`, `p19` and `p23`): setup +2.9 ps in `p15`
  at SS, hold met at every corner in both modes, no slew, capacitance or
  DRC violation, parasitics, power and IR read and within their limits
  (record "Closing pass on a clean checkout");
- the scan stage: every chain ends on a `clk` flop, every scan port has a
  buffer, the scan enable is a planned tree, chains keep each clock gate's
  flops together, and all eight chains shift in both revisions;
- the shift mode's hold exceptions on the D pins behind the register port,
  proved on the database rather than resting on the scan shift simulation:
  each excepted D pin belongs to a scan flop whose Liberty next state
  ignores D with SE at 1 and whose SE comes from `scan_en` through buffers
  only (`make shift-proof`, verification document, "Proof of the shift
  mode's hold exceptions");
- routed clock insertion and skew within 350 and 80 ps at SS, TT and FF;
- the repair of the routed database: the routed block is tuned in place by
  threshold voltage first, and in `p19` 3 swaps closed it (-3.8 to +5.4 ps)
  with no wire routed again; where tuning cannot close it, the clocks of
  the failing flops are delayed first (`p25`: 13 cells, -20.6 to +6.2 ps),
  and the repair and its whole-block route stay as the last path (`p18`);
- the bound ECO, routed on the routed base database at its first attempt
  in `p15`, `p16` and `p19`;
- the functional ECO: 276 cells added and none moved (at most 400), the six
  new flops on existing leaves and chains, the frozen table of pins, pin
  order, outline and clock tree passing;
- synthesis that names every register as the RTL reads it, and an own
  proof of the registers that the `rtl` check misjudges;
- `make signoff` as one target on a clean checkout with both revisions:
  release 1.0 (run `p16`, which rebuilt `p15`'s databases and repeated its
  verdicts), release 1.1 (run `p19` of `71abe82`, the ECO revision's
  sign-off run repeated alone on the same build after the memory limit
  killed it) and release 1.2 (run `p20` of `9f86b46`, 5 h 20 min for
  both revisions' GDS, sign-off and own checks); with three revisions,
  release 1.4 (run `p23`, 4 h 5 min);
- the port revision (review finding R14's stall removed): 71 cells added,
  34 removed and none moved, no new flop, the frozen table and the
  400-cell goal passing, its bench, mutants and ten faults, and its views;
- review finding R10's clock insertion after the tree: 308.3 ps against
  320 ps in `p19` (320.4 ps in release 1.0);
- CI within its 20-minute aim on the machine of run `p23` (671 s idle) and
  on that of run `p25` (891 s for `bc3a029`, beside `p25`'s tuning);
- the `POOL` low mark, which a read in the cycle after a page take could
  show one above the free count, fixed in all three revisions and tested
  by step 8 of the register run, which fails on the old RTL (`p25`).

Open:
- the block is not signed off. In each revision the `rtl` check reports 98
  registers whose next states differ from the RTL, and both parts are shown
  to be faults of the command on smaller cases: the 92 multiplier bits
  (`tests/cases/rtl_check_idle_solver`) and the six pair-sum bits, which it
  reports only while the clock gates' test enable is held at 0 as sign-off
  holds `scan_en` (`tests/cases/rtl_check_held_filter` fails held and proves
  every register free; the block with `scan_en` free shows the multiplier
  bits alone). `make rtl-standin`, `make rtl-standin-eco` and `make
  rtl-standin-port` prove all 98 equal to the RTL on each revision's final
  netlist. The rows in
  `signoff/pending` start with `tool:`;
- hold at sign-off is thin at FF in `p25`: +6.8 ps in the base revision,
  at an SRAM data input (`u_buffer.gen_macro[4]`, `wd_in[21]`), and the
  skew step leaves `u_filter.pair_sum[0][24]` at +7.5 ps by the flow's
  extraction, since it lets a D pin keep 5 ps. The `scan_in[2]` path that
  read +2.2 ps at SS in `p19` reads +25.8 ps. The integration notes give
  `p19`'s hold between registers (`scripts/report_hold.tcl`), which was
  not run on `p25`. The tuning in place adds no hold buffer;
- the useful-skew step was written against `p25`'s routed database and has
  run on no other. It chooses its buffers on placement estimates, and the
  route's extraction then judges them. In `p25` it ran by hand with the
  commands that `make route-eco-skew` runs, after the repair had failed, and
  `make gds` from a clean checkout of `97bac1c` has not repeated it;
- the testbench holds `out_i` and `out_q` unchanged in every cycle with
  `out_valid` low, which is stricter than the interface specification,
  where a bit due on the first edge of a core reset loads its values while
  `out_valid` stays low. No test meets that edge, so no run has failed on it;
- the design is about twice the planned 50,000 cells ("Tap count at the
  first synthesis"; the physical design guide gives the size by unit);
- in the base and ECO revisions a settings write held by a stopped channel
  still stalls the register port for 124 us before it is rejected
  (specification, Channel flush). The port revision, built and judged in
  run `p23` (record "Release run of three revisions"), rejects it at once.
  Its patch is proved on the four changed register inputs, but the ECO
  script compares registers outside the register file by random words only
  (in both functional ECOs since `142b80a`), and
  sign-off's `equiv` check is the judge of the whole netlist. The route of
  the changed nets alone is not written: each ECO route takes up every
  net along its guide and walks the whole die (1,675 s for the ECO
  revision and 1,473 s for the port revision in `p23`), which the
  three-revision `make signoff` still fits in 4 h 5 min;
- every make of a target after `gds` (`make pin-table`, for one) runs the
  tuning-to-GDS stages again, which have no up-to-date test: 25 minutes in
  `p24`, with a byte-identical final database;
- on the slower machine of run `p24`, CI is over its 20-minute aim: 1,548
  to 1,750 s beside `p24`'s stages, and 1,618 s on the idle machine (a
  clean clone of `8d4f02b`, 6 passed), of which its flow step took 1,208 s;
- the 17 `u_regs.hold_count` flops, which the port revision no longer
  reads, stay in place without loads in its database, so that the clock
  tree and the scan chains keep their flops; sign-off lists them as
  registers of the final netlist without a partner.

## Revisions

Three revisions are delivered, each a patch on the frozen RTL: the base
revision, the ECO revision (`eco/bound.patch`, a bound on the
constant-modulus error) and the port revision (`eco/port.patch`, no
register access waits on a stopped channel). Software tells them apart by
the `ID` register: `0x4A510001`, `0x4A510002` and `0x4A510003`. The ECO
revision stays as released until its customer requalifies it, and it
gains the port revision's change then. `make port` builds the port
revision into `build/port` (after the ECO revision, so that the two
detailed routes never overlap; `make -o eco-gds port` builds it alone),
and `make port-bench` runs its bench. `make eco-pictures` draws the cells
that each ECO revision adds and removes:

![Cells that the port revision adds and removes](doc/images/japura_eq_port_cells.png)

## Release

Each release is named by its commit, which any clone of the repository
can check out (`git checkout dcef47f`).
Release 1.5 is commit `dcef47f`, whose build inputs are those of `142b80a`
(run `p25` below). Release 1.4 is commit `489e78a`.
Release 1.3 is commit `85e36c0`,
which adds the record "Shift-mode crossing through the lockup latch" and
the renewed `runs/signoff.csv` to `b41b583`, whose build inputs it shares.
Releases 1.2 (`9f86b46`), 1.1 (`71abe82`) and 1.0 (`195b967`)
came before it. The block is not signed off in any of them.

Run `p25`: on a fresh clone with the locked limits beside it and an empty
`build/`, `make gds` of `7630eea` (the `POOL` fix) from 18:24 on
2026-12-23, the useful-skew step by hand after the repair had failed, then
`make -o route-eco gds` and `make -j2 -o gds -o eco-synth -o port-synth
signoff-run` on `97bac1c`, which adds the test, the documents and the
skew step to `7630eea` (record "POOL low-mark fix in three revisions, and
useful skew on the routed base"):

| Revision | Command | Verdict |
|---|---|---|
| Base | `signoff run signoff/japura_eq.toml --release` (2,069 s) | SIGNOFF FAIL, 29 passed; failed: `rtl` (open row); `lock`, `rebuilt` and `record` passed |
| ECO, first patch | `signoff run signoff/japura_eq_eco.toml --release` (2,038 s) | SIGNOFF FAIL, 26 passed; failed: `equiv` and `gatesim` (six `u_regs.rdata_hold` inputs left as in the base revision), `rtl` (104 registers, the open row's 98 and those six) and `record` (190 cells, recorded as 276); rebuilt with `142b80a` |
| ECO, second patch (`c07788a`, the register file proved) | `signoff run signoff/japura_eq_eco.toml --release` (1,924 s) | SIGNOFF FAIL, 29 passed; failed: `rtl` (open row, the same 98 registers); `equiv`, `gatesim`, frozen table, the 400-cell goal (275 added, 0 moved) and `record` passed |
| Port | `signoff run signoff/japura_eq_port.toml --release` (2,657 s) | SIGNOFF FAIL, 29 passed; failed: `rtl` (open row, the same 98 registers) and `record` (`eco_cells_added_or_moved` 52, recorded as 71); frozen table, `equiv`, `gatesim`, the 400-cell goal and `faults` 10 of 10 passed |
| Base, ECO and port, own checks | `make own-checks-run` and its ECO and port forms (814, 689 and 579 s; the ECO revision's again on its second patch) | all pass, 306.6 ps after the tree |

Release 1.4 is commit `489e78a`. It adds the port revision
(`eco/port.patch`, review finding R14's stall removed) as a functional ECO
of the base revision's routed database. The base and ECO revisions'
databases are those of release 1.3. Its build inputs are those of
`643a992` and `19b4e95`, which run `p23` built and judged; `489e78a`
adds to `19b4e95` the ECO picture script and its pictures, records,
the README and documentation, none an input of a build stage.

Run `p24`: `make signoff` on a fresh clone of `af90576` (the commit that
names release 1.4) with the locked limits beside it, on a machine where
each stage took about twice `p23`'s time, was stopped in the base
revision's global route, and `make gds` continued it on `8a185e6`, which
changes no flow input, from 04:55 to 07:25 on 2026-12-23. The base
revision's sign-off (`signoff run signoff/japura_eq.toml --release`,
2,915 s) gave SIGNOFF FAIL, 28 passed, failed `rtl` (its open row) and
`rebuilt`, which found no pin table because `make gds`, unlike `make
signoff`, writes none; after `make pin-table`, `--only rebuilt` passed.
Setup +5.367 ps and hold +2.247 ps at SS, 107.9 mW and 2.31% IR equal
`p23`'s; the own checks pass, and the new shift-mode proof proves 488
excepted D pins (494 and 488 on the ECO and port revisions' patched and
placed databases) (record "Release 1.4's base revision on a slower machine,
and the shift-mode proof"). The ECO and port revisions were not rebuilt
on that machine.

Run `p23`: `make signoff` of the three revisions on a fresh clone of
`643a992` with the locked limits beside it, from 23:21 on 2026-12-22 to
03:27 on 2026-12-23 (4 h 5 min), fast-forwarded at 01:09 to the files of `19b4e95`, which adds
only the port revision's rows to `runs/signoff.csv` and `signoff/pending`,
before any sign-off run began (record "Release run of three revisions"):

| Revision | Command | Verdict |
|---|---|---|
| Base | `signoff run signoff/japura_eq.toml --release` (2,215 s) | SIGNOFF FAIL, 29 passed; failed: `rtl` (open row); `lock` and `record` passed |
| ECO | `signoff run signoff/japura_eq_eco.toml --release` (2,302 s) | SIGNOFF FAIL, 29 passed; failed: `rtl` (open row); frozen table, the 400-cell goal and `record` passed |
| Port | `signoff run signoff/japura_eq_port.toml --release` (2,643 s) | SIGNOFF FAIL, 30 passed; failed: `rtl` (open row, the base revision's 98 registers line for line); frozen table, the 400-cell goal (71 added, 0 moved), `faults` 10 of 10 and `record` 19 of 19 passed |
| Base, ECO and port, own checks | `make own-checks-run` and its ECO and port forms (710, 640 and 609 s) | all pass, 308.3 ps after the tree |

`make -o port-gds views-port` then wrote the port revision's views in the
same clone, one corner to a session (159, 148 and 145 s); their SS figures equal its
sign-off run's (setup 5.30 ps, hold 2.94 ps). The three final databases are
byte-identical to those of `p22` (base and ECO) and `p23a` (port).

Release 1.3 differs from release 1.2 in the shift mode's constraints, which
now time chain 7's crossing through its lockup latch for setup and hold and
keep hold exceptions only on the synchronizer first stages and on the D
pins behind the register port, and in `runs/signoff.csv`, which holds the
new exception counts. The flow and both revisions' databases are unchanged.

Run `p22`: `make signoff` on a fresh clone of `b41b583` with the locked
limits beside it, from 19:14 to 22:07 on 2026-12-22 (record "Shift-mode
crossing through the lockup latch"):

| Revision | Command | Verdict |
|---|---|---|
| Base | `signoff run signoff/japura_eq.toml --release` (2,622 s) | SIGNOFF FAIL, 28 passed; failed: `rtl` (open row) and `record` (the exception counts of the old constraints, 24 over 1,794 endpoints, against 22 over 1,350) |
| ECO | `signoff run signoff/japura_eq_eco.toml --release` (2,753 s) | SIGNOFF FAIL, 28 passed; failed: `rtl` (open row) and `record` (24 over 1,818 endpoints recorded, 22 over 1,368 found) |
| Base, own checks | `make own-checks-run` (879 s) | all pass, 308.3 ps after the tree |
| ECO, own checks | `make own-checks-eco-run` (664 s) | all pass |

With the renewed `runs/signoff.csv` of release 1.3, `signoff run --only
timing,record` on `p22`'s build passed `record` with 8 of 8 items in each
revision, the two exception counts among them, and `p22` had passed every
other item of `record`, so that the release's verdicts are SIGNOFF FAIL on
`rtl` alone (record "Shift-mode crossing through the lockup latch"). Every
other figure equals `p20`'s.

Run `p21` repeated release 1.2's build: `make signoff` on a clean clone
of `1f143f0`, which changed no input of the flow, with the locked limits
beside it, took 2 h 31 min on a faster machine of the same size and
reproduced every figure of `p20` below, with 29 checks passed in each
revision (`lock` among them) and `rtl` alone failed on its open row
(record "Repeat of release 1.2's build").

Run `p20`: `make signoff` as one target on a fresh clone of `9f86b46`
with an empty `build/`, from 02:34 to 07:55 on 2026-12-22 (record "Release
run with the own checks in turn"). It built the base revision to GDS in
2 h 54 min and the ECO revision's GDS 1 h 22 min later, with the same
final databases and netlists as `p19`, and ran:

| Revision | Command | Verdict |
|---|---|---|
| Base | `signoff run signoff/japura_eq.toml --release` (3,677 s) | SIGNOFF FAIL, 28 passed; failed: `rtl` (open row); `lock` not applicable, since the clone had no locked limits beside it (`signoff lock` in the project: LOCK PASS) |
| ECO | `signoff run signoff/japura_eq_eco.toml --release` (3,823 s) | SIGNOFF FAIL, 28 passed; failed: `rtl` (open row); frozen table and the 400-cell goal passed |
| Base, own checks | `make own-checks-run` (1,419 s) | all pass, the clock after the tree included (308.3 ps) |
| ECO, own checks | `make own-checks-eco-run` (1,230 s) | all pass |

`make signoff` exits with an error, since `--release` fails on an open
row. Its figures equal those of `p19` below.

Run `p19`: `make signoff` as one target on a fresh clone of `71abe82`
with an empty `build/`, from 20:31 on 2026-12-21 to 01:53 (record "Tuning
in place before the repair"). It built the base revision to GDS in 2 h
51 min and the ECO revision's GDS 1 h 17 min later, and ran:

| Revision | Command | Verdict |
|---|---|---|
| Base | `signoff run signoff/japura_eq.toml --release` (4,282 s) | SIGNOFF FAIL, 28 passed; failed: `rtl` (open row); record 18 of 18; `lock` not applicable, since the clone had no locked limits beside it (`signoff lock` in the project: LOCK PASS) |
| ECO | `signoff run signoff/japura_eq_eco.toml --release` | killed by the memory limit after 774 s, 5 checks passed by then |
| ECO, alone on the same build on 2026-12-22 | `signoff run signoff/japura_eq_eco.toml --release` (4,206 s) | SIGNOFF FAIL, 28 passed; failed: `rtl` (open row, the same 98 registers); record 19 of 19, frozen table and the 400-cell goal passed; `lock` not applicable as above |
| Base, own checks | `make own-checks-run` (1,833 s) | all pass, the clock after the tree included (308.3 ps) |
| ECO, own checks | `make own-checks-eco-run` (1,801 s) | all pass |

`make signoff` exits with an error in any case, since `--release` fails on
an open row. `make -o gds views-base` and
`make -o eco-gds views-eco` wrote both revisions' hand-off views from
`p19`'s build, one corner to a session; the base revision's SS figures
equal its sign-off run's (setup 5.37 ps, hold 2.25 ps).

Release 1.0's run is `p16`: `make signoff` as one target on a fresh clone of
`195b967` with an empty `build/`, from 23:30 to 04:00 (record "Release run
on a clean checkout"). It built both revisions to GDS in 3 h 37 min, with
the same final databases and netlists as `p15`, and ran:

| Revision | Command | Verdict |
|---|---|---|
| Base | `signoff run signoff/japura_eq.toml --release` (3,096 s) | SIGNOFF FAIL, 29 passed; failed: `rtl` (open row); record 18 of 18 |
| ECO | `signoff run signoff/japura_eq_eco.toml --release` (3,216 s) | SIGNOFF FAIL, 29 passed; failed: `rtl` (open row); record 19 of 19, frozen table and the 400-cell goal passed |
| Base, own checks | `make own-checks-run` (1,014 s) | all pass but the clock after the tree, 320.4 ps against 320 ps |
| ECO, own checks | `make own-checks-eco-run` (798 s) | all pass |

`make signoff` therefore exits with an error. `make views` wrote both
revisions' hand-off views from `p15`'s build, whose databases `p16`
repeated; their SS figures equal the sign-off run's (setup 2.93 ps, hold
1.55 ps in the base revision).

`71abe82` differs from release 1.0 in the clock tree stage (the `clk`
port's buffer at its pin and the balance limits), the route of the repair
and of the ECO in sessions of their own, the repair's margins, the tuning
by threshold voltage and its place ahead of the repair (records "Clock
port buffer on a clean checkout", "Repair route in a session of its own"
and "Tuning in place before the repair"), the register proof of the ECO
revision in its own checks, and the smaller cases of the `rtl` check.
Three later commits touch the flow without changing its result:
`ca2c2e6` adds a test-only setting to `flow/tune_swap.tcl` that the flow
leaves unset, `3bb2b5d` makes that step compare each routed net's wires
before and after the swaps rather than count the nets with wires, and
`9f86b46` runs the two revisions' own checks one after the other in `make
signoff`, to stay within the machine's memory.
