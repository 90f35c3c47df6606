Release 1.4's base revision on a slower machine, and the shift-mode proof
=========================================================================

The machine that ran ``p23`` was replaced, and with it every build. Release
1.4's commits were committed again from that machine's checkout (the run
record "Release run of three revisions" names them), and this record
rebuilds the base revision from a clean checkout of the release, retries
the ``rtl`` check's 'tool:' row, and adds an own check that proves the
shift mode's hold exceptions on the D pins behind the register port.

Run ``p24``: the base revision from a clean checkout
----------------------------------------------------

``make signoff`` on a fresh clone of ``af90576`` (the commit that names
release 1.4, whose build inputs are those of ``489e78a``) in
``/work/p24``, with the locked limits beside it and an empty ``build/``,
started at 04:07 on 2026-12-23, with CI on a clean clone beside it for
its first 26 minutes. This machine (15 cores, 47 GB) takes about twice
``p23``'s time for each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``p24``
     - ``p23``
   * - Synthesis (base and ECO revisions side by side)
     - 471 s
     - 264 s
   * - Floorplan
     - 144 s
     - 65 s
   * - Placement (CI beside it for most of it)
     - 1,204 s
     - 536 s
   * - Clock tree
     - 717 s
     - 359 s

At that rate the three-revision ``make signoff`` would take about 8 hours,
more than the time left for the run, so at 04:54, during the global
route, the run was stopped, and the same clone continued with ``make gds``
from the clock tree database, on commit ``54df90f`` (04:55), fast-forwarded
at 05:29 to ``8a185e6``. From ``af90576`` those commits add the shift-mode
proof (script, Makefile targets, a bad constraint file), the README and
documentation; no input of a flow stage changed (``git diff --stat``). The
stop left one stray row in ``build/flow/stage_times.csv``
(``route-eco-judge,1,0`` at 04:54:56), written as make's shell ended.

.. list-table::
   :header-rows: 1

   * - Stage of ``make gds``
     - Wall time
     - Result
   * - Global route
     - 1,678 s
     - 672,057 um of global wire; the final congestion report's total:
       885,800 of 4,965,602 tracks used (17.84%), overflow 0 / 0 / 0
   * - Detailed route
     - 5,834 s, 34.8 GB peak
     - 29,809 violations after iteration 0, 3,708 after 1, 0 at the end
   * - Extraction, tuning in place, extraction, judge
     - 227 + 184 + 8 + 239 + 180 s
     - 3 swaps by threshold voltage, all 99,525 routed nets keep their
       wires; judge: setup +5.4 ps, hold +1.8 ps, 0 electrical
       violations, repair not needed
   * - Fill, final report, GDS
     - 564 + 25 s
     - ``make gds`` ended at 07:25 (2 h 30 min)

``sha1sum`` of the final database: ``ebb322baddf0cd233c8677412dcdad44b58d9e7d``.
Earlier records give no checksum of the base revision's final database,
so byte identity with ``p22`` or ``p23`` is not shown; every figure below
equals ``p23``'s and ``p20``'s. ``make pin-table`` (see below) ran the
tuning to GDS again and wrote a final database with the same checksum.

Verdicts
--------

From 07:25 the own checks ran beside the sign-off run, on ``8a185e6``:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Verdict
   * - ``signoff run signoff/japura_eq.toml -D work=build/flow --release
       -j 10``
     - 2,915 s, 11.5 GB peak
     - SIGNOFF FAIL, 28 passed; failed: ``rtl`` (its 'tool:' row, the
       same 98 registers, signoff 1.6d) and ``rebuilt`` (error: no file
       ``build/flow/pins.csv``); ``lock`` and ``record`` (18 of 18) passed
   * - ``make pin-table``, then ``signoff run signoff/japura_eq.toml -D
       work=build/flow --only rebuilt`` in its own ``--out``
     - 1,499 s and 1 s
     - ``rebuilt`` passed, 1 of 1
   * - ``make own-checks-run NUM_CORES=2``
     - 1,497 s
     - all pass, the shift-mode proof among them

``make signoff`` writes the pin table before its sign-off runs; ``make
gds`` does not, which is why ``rebuilt`` found no file. With the table
written, the release verdict of the base revision is SIGNOFF FAIL on
``rtl`` alone, as in ``p23``. ``make pin-table`` depends on ``gds``,
whose tuning-to-GDS stages have no up-to-date test, so it ran them again
(25 minutes here).

Sign-off figures (the ``slack``, ``power``, ``ir`` and ``clocks``
checks):

.. code-block:: text

   setup/func/SS   0.005367 ns  u_filter.error_copy[2][14]$_DFF_P_/QN to u_filter.gen_lane[11].u_lane.update_sum[14]$_DFF_P_/D
   setup/func/TT   0.24623 ns   u_correlator.resp_pending$_SDFFE_PN0P_/QN to u_correlator.select_q[0][10]$_DFFE_PP_/D
   setup/func/FF   0.31324 ns   scan_in[7] to u_reg_port.reg_rdata[4]$_DFFE_PP_/SI
   hold/func/SS    0.002247 ns  scan_in[2] to u_filter.fifo_head[0]$_DFFE_PP_/SI
   hold/func/TT    0.008432 ns  (same path)
   hold/func/FF    0.007353 ns  (same path)
   setup/shift/SS  4.8711 ns    u_reg_port.req_wdata[13]$_DFFE_PP_/QN to scan_lockup_latch/D
   power total     107.9 mW on test=workload, func, TT (89.8 mW of it the macros' estimate)
   drop/VSS        2.314 % (at most 3), 16.2 mV at u_solver.u_work_mem.u_ram
   clock slew TT   29.652 ps (at most 60), 0 of 10735 pins over
   figures: synth_cells=97034 wire_length_um=5.1714e+05 cell_area_um2=13687
            timed_endpoints=44716 exceptions=22 excepted_endpoints=1350

Own checks (``build/flow/own_checks``, excerpts):

.. code-block:: text

   CLOCK SS insertion 229.2 to 294.5 ps, skew 65.3 ps
   CLOCK TT insertion 180.8 to 236.5 ps, skew 55.7 ps
   CLOCK FF insertion 155.9 to 209.1 ps, skew 53.2 ps
   CLOCK SS insertion 244.5 to 308.3 ps, skew 63.8 ps      (after the tree, limit 320 ps)
   LOOP reserved_stage  722.6 ps, tap_loop 5.4 ps, carrier_loop 19.7 ps
   sim_scan_shift: PASS, all 8 chains shift the pattern after their traced length and parity
   sim_four_state: PASS
   check_rtl_registers: total: 98 of 98 registers in 12 of 12 groups proved equal to the RTL
   SHIFTPROOF exception 1 (-hold -from clk): 77 of 79 D pins proven; 3 synchronizer first stages
   SHIFTPROOF exception 2 (-hold -from reg_clk): 411 of 412 D pins proven; 2 synchronizer first stages
   SHIFTPROOF exception 3: outside the proof, from the asynchronous reset pins reg_rst_n rst_n
   SHIFTPROOF summary: 3 exceptions, 488 D pins proven, 3 outside the proof, 0 failures

``make -o gds pictures`` on this database wrote
``doc/images/japura_eq_units.png`` and ``doc/images/japura_eq_congestion.png``
byte for byte as committed, so the pictures in the README show this
database.

The proof of the shift mode's hold exceptions
---------------------------------------------

Before this record, the hold exceptions on the D pins of ``u_regs.*``
(from ``reg_clk``) and ``u_reg_port.*`` (from ``clk``) in the shift-mode
constraints rested on the scan shift simulation, which shows every flop
taking SI while ``scan_en`` is high but proves nothing of the constraints.
``scripts/check_shift_exceptions.tcl`` (``make shift-proof``) now proves
them on a database: it reads the exceptions back from the timer, requires
``scan_en`` held at 1, and for each excepted D pin proves that the flop's
Liberty next state ignores D with SE at 1 and that its SE is driven from
``scan_en`` through buffers only (verification document, "Proof of the
shift mode's hold exceptions"). It passed on ``p24``'s floorplan
database, on CI's placed database and on ``p24``'s final database, with
488 D pins proven each time.

From 08:45 the two revisions' patches alone (the ``eco/bound_eco.tcl``
session of ``make eco-route`` and ``make port-route``, without the route
of the changed nets that follows) ran side by side on ``p24``'s routed
base database, in 257 and 369 s. They gave the counts of ``p23``: the ECO
revision 276 cells added, 114 removed, 0 resized, 0 moved and 533 nets
to reroute; the port revision 71 added, 34 removed, 0 moved, 197 nets,
reserved stage 761.9 ps and tap loop 52.2 ps after the patch. On the two
patched and placed databases the proof passed: 494 D pins in the ECO
revision (417 of 418 excepted from ``reg_clk``, which include its six new
register file flops, and 77 of 79 from ``clk``) and 488 in the port
revision, no failure.

It was seen to fail on bad inputs: an added hold exception on the register
file's SI pins (``tests/bad/shift_si_exception.sdc``), and the SE pin of
one register file flop moved to another flop's output net
(``SHIFT_PROOF_BREAK_SE=1``). ``make shift-proof-selftest`` requires each
bad run to fail with its expected message; in CI on a clean clone of
``b055a2c`` the second bad run stopped on the scan enable tree's
dont-touch mark (ODB-0372) before any proof, the self-test found no
expected message and failed the ``early`` step. ``8a185e6`` clears the
mark in the test-only move, and CI on a clean clone of ``8a185e6`` passed.

CI
--

.. list-table::
   :header-rows: 1

   * - Clean clone
     - Beside it
     - Result
   * - ``af90576``
     - ``p24``'s synthesis and placement
     - 6 passed, 1,548 s
   * - ``b055a2c``
     - ``p24``'s global and detailed route
     - 5 passed, 1 failed (``early``: the shift proof's self-test), 1,678 s
   * - ``8a185e6``
     - ``p24``'s detailed route
     - 6 passed, 1,750 s
   * - ``8d4f02b``
     - nothing
     - 6 passed, 1,618 s (flow step 1,208 s)

Each ran with an empty ``HOME`` (``env -i HOME= PATH=... .ci/run``). Each
took longer than CI's 20-minute aim, the idle run too.

Not done
--------

- The ECO and port revisions were not rebuilt on this machine: their final
  databases, sign-off verdicts, own checks and views are ``p23``'s, and the
  shift-mode proof ran on their patched and placed databases only, not on
  their routed final databases. The three-revision
  ``make signoff`` was not run to its end here.
- The base revision's views were not written again.
- The ``rtl`` check, retried, reports the same 98 registers with signoff
  1.6d; its rows in ``signoff/pending`` stay.
- The tuning-to-GDS stages rerun on every make of a later target (25
  minutes for ``make pin-table`` here) with the same result; an up-to-date
  test for them is not written.
