Shift-mode crossing through the lockup latch
============================================

The shift mode's constraints said that the tester drives ``clk`` and
``reg_clk`` in phase and that the two are timed together, yet two lines
covered every path from ``reg_clk`` to ``clk``: a ``set_max_delay 10000
-ignore_clock_latency`` and a ``set_false_path -hold``. Chain 7 shifts its
``reg_clk`` flops, then ``scan_lockup_latch`` (clocked from the last
``reg_clk`` flop's clock net), then its ``clk`` flops, so the one path that
the latch exists for, from the latch to the first ``clk`` flop, had no hold
check in the one mode where it matters, and its setup ignored both trees'
latency. The comment on the read-data bound described a chain crossing
into ``reg_clk`` that the chains do not have, and the verification guide
still described an older chain order.

The change
----------

Commit ``b41b583`` times the two clocks in shift mode as the one in-phase
tester clock that they are. Every ``set_max_delay`` between them is
dropped, since every such path meets setup by about 5 ns against the
10 ns period. Hold exceptions stay only where they are needed, found by
query as in the functional constraints:

- the first stages of the request and acknowledge synchronizers
  (``*u_req_sync.meta*``, ``*u_ack_sync.meta*``), which stay outside the
  chains and sample a level that nothing uses while shifting;
- the D pins of the register file's flops (``u_regs.*``) from ``reg_clk``,
  and of the register port's flops (``u_reg_port.*``) from ``clk``. With
  ``scan_en`` at 1 every scan flop loads SI, which the scan shift
  simulation shows for every flop of every chain.

Without these exceptions (the same file with the crossing section cut),
the routed base database misses hold on 226 endpoints at SS and 348 at FF,
down to -159.6 ps at SS on ``u_regs.u_req_sync.meta``, because the
``reg_clk`` tree's insertion is about 70 ps and the ``clk`` tree's about
285 ps. These paths carry nothing while shifting, so the exceptions stay.
The flow is unchanged, since it reads only the functional constraints, so
the layout is the same as release 1.2's.

Before and after
----------------

``scripts/report_shift_crossing.tcl`` reads a routed database, its
parasitics and a shift-mode constraint file at one corner. It reports the
paths through ``scan_lockup_latch`` and lists every timed endpoint of the
two crossings for setup and hold, with its check (clock or path delay), so
that the lists of two constraint files show which endpoints gained or lost
an exception. OpenSTA passes no clock edge through a clock gate whose SE is
held at 1, so the script holds only the scan flops' SE at 1. The script
exits with status 1 when the database has no lockup latch (seen on the
floorplan database).

It ran on the base revision's final database and SPEF of run ``p22a``, a
build of ``1f143f0`` to GDS in the project's own ``build/`` (``make gds``,
17:42 to 19:07 on 2026-12-22; the flow's inputs are those of ``b41b583``),
with the constraints of ``1f143f0`` and of ``b41b583``.
Before, at SS::

   Startpoint: scan_lockup_latch (negative level-sensitive latch clocked by reg_clk)
   Endpoint: u_filter.u_error.magnitude[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
          0.00    0.00 v scan_lockup_latch/CLK (DLLx1_ASAP7_75t_L)
     1   67.79   67.79 v scan_lockup_latch/Q (DLLx1_ASAP7_75t_L)
          2.54   70.33 v u_filter.u_error.magnitude[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
       10000.00 10000.00   max_delay
               9909.89   slack (MET)
   SHIFT SS shift_before latch min: not timed

After, at SS, setup::

       5000.00 5000.00   clock reg_clk (fall edge)
     8   28.52 5041.25 v clkbuf_0_reg_clk/Y (BUFx16f_ASAP7_75t_SL)
     13  28.32 5069.57 v clkbuf_3_5_0_reg_clk/Y (BUFx16f_ASAP7_75t_SL)
     1   67.79 5140.00 v scan_lockup_latch/Q (DLLx1_ASAP7_75t_L)
          2.54 5142.54 v u_filter.u_error.magnitude[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
       10000.00 10000.00   clock clk (rise edge)
          2.23 10240.41 ^ u_filter.u_error.magnitude[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        -28.00 10212.41   clock uncertainty
        -19.78 10192.62   library setup time
               5050.08   slack (MET)

and hold::

       5000.00 5000.00   clock reg_clk (fall edge)
     1   60.34 5120.37 v scan_lockup_latch/Q (DLLx1_ASAP7_75t_L)
          2.17 5122.54 v u_filter.u_error.magnitude[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
          0.00    0.00   clock clk (rise edge)
          3.02  284.39 ^ u_filter.u_error.magnitude[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          8.00  292.39   clock uncertainty
          7.35  299.73   library hold time
               4822.81   slack (MET)

The latch opens on the falling edge of ``reg_clk``, so the first ``clk``
flop samples the bit half a period after it was launched, and both checks
hold about 5 ns whatever the trees' skew.

.. list-table:: Endpoints of the crossings in shift mode
   :header-rows: 1

   * - Crossing and check
     - Before (``1f143f0``)
     - After (``b41b583``)
   * - ``reg_clk`` to ``clk``, setup
     - 412 under ``set_max_delay`` (411 D pins, the latch's SI)
     - 412 timed by the clocks, worst +5,050.1 ps SS, +5,039.4 ps FF
       (the latch path)
   * - ``reg_clk`` to ``clk``, hold
     - 0 timed, 412 false
     - 1 timed (the latch's SI, +4,822.8 ps SS, +4,867.0 ps FF), 411 D
       pins false
   * - ``clk`` to ``reg_clk``, setup
     - 33 D pins under ``set_max_delay``, 1 SI timed
     - 34 timed by the clocks, worst +5,657.8 ps SS
   * - ``clk`` to ``reg_clk``, hold
     - 1 SI timed (``scan_in[7]`` into chain 7's first flop, +214.0 ps
       SS, +148.1 ps FF), 33 D pins false
     - the same

The lists of the two files differ, at SS and at FF alike, only in the
latch's endpoint ``u_filter.u_error.magnitude[6]$_DFF_P_/SI``, which is
now timed for hold: no other endpoint gained or lost a hold exception, and
every crossing endpoint lost its ``set_max_delay``.

``signoff run signoff/japura_eq.toml --only timing`` on the same build
with the new constraints passed all eight timing checks (slack 36 of 36,
exceptions 3 of 3, constrained 19 of 19), with 22 exceptions over 1,350
endpoints, against the 24 over 1,794 that ``runs/signoff.csv`` held. The
``record`` check allows 2%, so a run of ``--only timing,record`` failed on
these two figures, and ``runs/signoff.csv`` had to be written again for
both revisions (below).

Run ``p22``
-----------

``make signoff`` on a fresh clone of ``b41b583`` with an empty ``build/``
and the locked limits beside it, 10 threads for every stage and 12 for
detailed routing, from 19:14:11 to 22:06:44 on 2026-12-22 (2 h 52 min).
The project's own runs beside it (``p22a``'s timing and record runs, the
port revision's synthesis, patch, bench and a stopped route trial, record
"Port revision") made it slower than ``p21``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis, base and ECO revision side by side
     - 264 s and 265 s
     -
   * - Floorplan, placement and scan, clock tree
     - 86 s, 569 s, 370 s
     -
   * - Global and detailed route
     - 3,182 s
     - passes as in ``p20``, 0 violations
   * - Extraction, tuning in place, judgement; fill, GDS
     - 130 s; 121, 4 and 120 s; 83 s; 275 s and 15 s
     - base GDS at 20:41:11, 1 h 27 min after the start
   * - ECO revision: patch; route of the changed nets
     - 150 s; 1,620 s
     - 276 cells added, 114 removed, 0 moved; passes 3,194, 584, 498, 4
       and 0 violations, 33.6 GB peak
   * - ECO revision: extraction, tuning, fill, GDS
     - 114 s; 105, 5 and 121 s; 252 s and 13 s
     - ECO GDS at 21:20:51, 2 h 7 min after the start
   * - Own checks, base then ECO revision
     - 879 s and 664 s
     - both exit 0, every figure as in ``p20`` (308.3 ps after the tree)
   * - Sign-off, base and ECO revision side by side
     - 2,622 s and 2,753 s
     - see below

The base revision's final database and netlist are the same files as
``p22a``'s (compared byte by byte), since the flow reads only the
functional constraints. Sign-off::

   japura_eq
   FAIL  rtl          5 of 6 items passed, 2493 s
   FAIL  record       16 of 18 items passed, 0 s
           fail excepted_endpoints: 1350, recorded as 1794 (within 0.02)
           fail exceptions: 22, recorded as 24 (within 0.02)
   SIGNOFF FAIL japura_eq (not signed off): 28 passed; failed: rtl, record; not applicable: frozen, antenna, levels, faults

   japura_eq_eco
   FAIL  rtl          5 of 6 items passed, 2651 s
   FAIL  record       17 of 19 items passed, 0 s
           fail excepted_endpoints: 1368, recorded as 1818 (within 0.02)
           fail exceptions: 22, recorded as 24 (within 0.02)
   SIGNOFF FAIL japura_eq_eco (not signed off): 28 passed; failed: rtl, record; not applicable: antenna, rebuilt, levels, faults

``rtl`` failed on its open 'tool:' rows, the same 98 registers, which the
own checks' register proof proved in both revisions. ``record`` failed
because ``runs/signoff.csv`` still held the exception counts of the old
shift constraints: each revision now has 22 exceptions instead of 24, over
444 fewer endpoints, which is the change itself. Every other figure was
within its 2%. ``lock`` passed, and every other check passed in both
revisions, ``slack`` among them with the shift mode's new checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
   * - Setup, SS / TT / FF, functional mode
     - +5.4 / +246.2 / +313.2 ps
     - +5.3 / +246.0 / +313.0 ps
   * - Setup, SS / TT / FF, shift mode
     - +4,871.1 / +4,901.8 / +4,919.2 ps
     - +4,868.5 / +4,900.1 / +4,917.9 ps
   * - Hold, SS / TT / FF, both modes
     - +2.2 / +8.4 / +7.4 ps
     - +3.7 / +8.3 / +8.0 ps
   * - Exceptions, endpoints under them
     - 22, 1,350 (24, 1,794 before)
     - 22, 1,368 (24, 1,818 before)
   * - Power at TT, IR drop
     - 107.9 mW, 2.31%
     - 107.9 mW, 2.31%
   * - Mutants, control mutants; lines, branches
     - 28 of 30, 18 of 20; 99.7%, 99.2%
     - 28 of 30, 18 of 20; 99.7%, 99.2%

The record file
^^^^^^^^^^^^^^^

``runs/signoff.csv`` was then written again for the timing figures alone,
by ``signoff run --record --only timing``: for the base revision on
``p22a``'s build (the same database as ``p22``'s), and for the ECO revision
on ``p22``'s build. Only the exception counts and the setup and hold slacks
changed, the slacks to ``p22``'s own values. The commit that adds the file
and this record is release 1.3. Its build inputs are those of ``b41b583``,
so ``p22`` is its build, and its ``record`` check against the new file is
given below.

``signoff run --only timing,record`` with the new file on ``p22``'s
builds, at 22:35::

   japura_eq
   PASS  record       8 of 8 items passed, 0 s
   SIGNOFF PARTIAL japura_eq (not signed off): 9 passed; not run: ...
   japura_eq_eco
   PASS  record       8 of 8 items passed, 0 s
   SIGNOFF PARTIAL japura_eq_eco (not signed off): 9 passed; not run: ...

In ``p22`` the other ten items of ``record`` (eleven in the ECO revision)
had passed against the old file, and the new one changes none of them. So
release 1.3 fails sign-off on ``rtl`` alone in each revision, as releases
1.0 to 1.2 did, and the rest of a ``make signoff`` of the release commit
was not run again.

Not done: a ``make signoff`` of the release commit itself (its only
difference from ``b41b583`` is this record, the README, the runs table,
the pending rows' run lists and ``runs/signoff.csv``), views and pictures
(the databases are ``p19``'s), and a scan capture simulation of the
crossing. The hold exceptions on the D pins rest on every scan flop taking
SI while ``scan_en`` is high, which the scan shift simulation shows, not
on a proof.
