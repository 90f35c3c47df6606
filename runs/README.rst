Runs
====

Each row is one run of the flow. Slack is the worst setup slack at SS in ps,
TNS in ns and hold the worst hold slack at FF in ps (at placement, with ideal
clocks and placement parasitics). Overflow is global-routing overflow, DRC the
router's count, and area the standard-cell area in um2 without macros.
``runs/signoff.csv`` holds the main figures of the last whole sign-off run,
written by ``signoff run --record``, against which later runs are compared.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - ``p12``
     - ``ab49b4d``
     - detailed placement
     - -105.6
     - -33.8
     - 7.6 (SS)
     - not run
     - not run
     - 13,329 (synthesis, scan size)
     - "First placement at 12 taps"
   * - ``p12b``
     - ``1b410bf``
     - detailed placement
     - -67.0
     - -3.94
     - 10.7 (SS)
     - not run
     - not run
     - 13,047 (synthesis, scan size)
     - "Placement after the first RTL timing fixes"
   * - ``p12b-cts``
     - ``1b410bf``
     - clock tree, before repair
     - 
     - 
     - 
     - not run
     - not run
     - 
     - "First clock tree trial"
   * - ``p12c``
     - ``4c3573d``
     - detailed placement with setup repair
     - -3.4
     - -0.014
     - 9.4 (SS)
     - not run
     - not run
     - 13,051 (synthesis, scan size)
     - "Placement after the second RTL timing fixes"
   * - ``p12c-cts``
     - ``4c3573d``
     - clock tree, before repair
     - 
     - 
     - 
     - not run
     - not run
     - 
     - "First clock tree trial"
   * - ``p12c-cts2``
     - ``9d98657``
     - clock tree, repair stopped
     - -54.5
     - -6.50
     - not read
     - not run
     - not run
     - 
     - "First clock tree trial"
   * - ``p12d``
     - ``309e1a4`` (LVT tree)
     - clock tree, repair stopped
     - -35.6
     - 
     - not read
     - not run
     - not run
     - 
     - "Clock tree with balanced gated branches"
   * - ``p12e``
     - ``309e1a4`` (before the scan_en bound)
     - clock tree, repair stopped
     - -56.0
     - 
     - not read
     - not run
     - not run
     - 
     - "Clock tree with balanced gated branches"
   * - ``p12f``
     - ``309e1a4``
     - clock tree with setup and hold repair
     - +0.014
     - 0.0
     - 15.0 (both corners, margin)
     - not run
     - not run
     - 
     - "Clock tree with balanced gated branches"
   * - ``p12f`` routing
     - ``309e1a4``
     - global route with repair; detailed route stopped at 60% of its first pass
     - -11.2 (global route)
     - -0.037
     - 15.0 (both corners, margin)
     - 0
     - 10,862 open at 60% of the first pass
     - 
     - "Trial routing of the p12c placement"
   * - ``p13``
     - ``309e1a4`` (RTL freeze ``fd9e2e2``)
     - GDS and the whole sign-off run
     - -19.9 (routed, SPEF)
     - -0.050
     - met in every mode and corner
     - 0
     - 0
     - 
     - "First full pass on the frozen RTL"
   * - ``e1``
     - ``62814a9``, ECO on a development database
     - ECO through the incremental global route
     - -40.6 (global route)
     - -0.354
     - 10.8 (global route)
     - none reported
     - not run
     - 14,113.7
     - "Physical ECO trial of the constant-modulus bound"
   * - ``d14``
     - ``9c3b77a`` to ``41918bc``, stock synthesis
     - global route with repair
     - -40.9 (global route)
     - -0.55
     - 15.0 (both corners, margin)
     - 0
     - not run
     - 
     - "Scan stage and clock tree rework"
   * - ``d14h``
     - ``42053fe``, stock synthesis
     - global route with repair
     - -23.3 (global route)
     - -0.21
     - 15.0 (both corners, margin)
     - 0
     - not run
     - 
     - "Scan stage and clock tree rework"
   * - ``p14``
     - mixed, ``41918bc`` to ``cbad045`` (see record)
     - GDS and the whole sign-off run; routed repair stopped by DRT-1231
     - -29.0 (routed, SPEF)
     - -0.073
     - -49.9 (FF, first hop of chain 2)
     - 0
     - 0
     - 
     - "Second full pass"
   * - ``p15``
     - ``1130ca9``, clean checkout, ``make signoff``
     - GDS of both revisions and their sign-off runs
     - +2.9 (routed, sign-off)
     - 0
     - +7.0 (FF; +1.6 at SS)
     - 0
     - 0
     - 13,701.8
     - "Closing pass on a clean checkout"
   * - ``p16``
     - ``195b967`` (``v1.0``), clean checkout, ``make signoff``
     - GDS of both revisions and their sign-off runs; same databases as
       ``p15``
     - +2.9 (routed, sign-off)
     - 0
     - +7.0 (FF; +1.6 at SS)
     - 0
     - 0
     - 13,701.8
     - "Release run on a clean checkout"
   * - ``p17-cts-a``
     - ``e1996cb`` with the clock port's buffer (uncommitted trial), on
       ``p16``'s placement
     - clock tree with its repair
     - -17.6 (after the tree's repair)
     - -0.071
     - 15.0 (margin)
     - not run
     - not run
     -
     - "Clock port buffer on a clean checkout"
   * - ``p17-cts-b``
     - the same with the balance limits counted from the ungated mean
       (committed as ``5aa936b``)
     - global route with repair
     - -15.3 (global route)
     - -0.099
     - 15.0 (margin)
     - 0
     - not run
     -
     - "Clock port buffer on a clean checkout"
   * - ``p17``
     - ``5aa936b``, clean checkout, ``make signoff``
     - routed; repair of the routed database stopped three times by
       DRT-1231, run stopped before the ECO revision
     - -3.8 (routed, the flow's extraction)
     - 
     - +1.8 (both corners, the flow's extraction)
     - 0
     - 0
     -
     - "Clock port buffer on a clean checkout"
   * - ``p17b``
     - ``818f35a``: the repair stage alone on ``p17``'s databases
     - repair of the routed database, routed whole after DRT-1231
     - -1.8 (the flow's extraction)
     - -0.005
     - +2.9 (both corners, the flow's extraction)
     - 0
     - 1,388
     -
     - "Clock port buffer on a clean checkout"
   * - ``p17c``
     - ``4d41299``: probes on ``p17b``'s repaired database, each in a fresh
       session, 12 threads
     - detailed route of the whole repaired block, the flow's extraction
     - -0.5 (the flow's extraction)
     - -0.0005
     - +2.9 (both corners, the flow's extraction)
     - 0
     - 0 (380 at the first pass of ``p17b``'s own result)
     -
     - "Repair route in a session of its own"
   * - ``p18``
     - ``08797e1``, clean checkout, ``make signoff``
     - GDS of the base revision; stopped in the ECO revision's route
     - -4.5 (the flow's extraction after the repair)
     - -0.0045
     - +7.7 (both corners, the flow's extraction)
     - 0
     - 0
     -
     - "Repair route in a session of its own"
   * - ``p18b``
     - ``p18``'s build, then the tuning step of ``48fbcf2``
     - GDS and sign-off of the base revision: setup met, 8 nets open
     - +9.2 (the flow's extraction after the tuning)
     - 0
     - +7.7 (both corners, the flow's extraction)
     - 0
     - 0 (8 open nets at sign-off)
     -
     - "Repair route in a session of its own"
   * - ``p18c``
     - ``p18``'s databases before the tuning, then the tuning of
       ``bea04dc`` (two sessions)
     - GDS, views, own checks and sign-off of the base revision: SIGNOFF
       FAIL on ``rtl`` alone (its 'tool:' row), own checks all pass
     - +9.2 (sign-off, SS)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0
     -
     - "Repair route in a session of its own"
   * - ``p18d``
     - ``36ed9f1`` and ``71abe82``: probe on ``p18``'s routed database
       before any repair
     - tuning in place and its judgement: 3 swaps, no repair needed
     - +5.4 (the flow's extraction after the tuning)
     - 0
     - +1.8 (both corners, the flow's extraction)
     - 0
     - 0
     -
     - "Tuning in place before the repair"
   * - ``p19``
     - ``71abe82``, clean checkout, ``make signoff`` (release 1.1)
     - GDS, own checks and views of both revisions; both revisions SIGNOFF
       FAIL on ``rtl`` alone (its 'tool:' rows); the ECO revision's sign-off
       run in ``make signoff`` was killed by the memory limit, and its
       verdict is from a run alone on the same build
     - +5.4 (sign-off, SS; ECO revision +5.3)
     - 0
     - +7.4 (sign-off, FF; +2.2 at SS)
     - 0
     - 0
     -
     - "Tuning in place before the repair"
   * - ``p20``
     - ``9f86b46``, clean checkout, ``make signoff`` (release 1.2)
     - GDS and own checks of both revisions, both revisions SIGNOFF FAIL
       on ``rtl`` alone (its 'tool:' rows), in one target; the same final
       databases as ``p19``
     - +5.4 (sign-off, SS; ECO revision +5.3)
     - 0
     - +7.4 (sign-off, FF; +2.2 at SS)
     - 0
     - 0
     -
     - "Release run with the own checks in turn"
   * - ``p21``
     - ``1f143f0``, clean checkout with the locked limits, ``make signoff``
     - GDS and own checks of both revisions, both revisions SIGNOFF FAIL
       on ``rtl`` alone (its 'tool:' rows), ``lock`` passed; every figure
       of ``p20`` reproduced, 2 h 31 min on a faster machine
     - +5.367 (sign-off, SS; ECO revision +5.292)
     - 0
     - +2.247 (sign-off, SS; ECO revision +3.709)
     - 0
     - 0
     -
     - "Repeat of release 1.2's build"
   * - ``p22a``
     - ``1f143f0`` in the project's own ``build/``, ``make gds``; then the
       port revision's synthesis, bench and patch on it
     - base revision's GDS, the same files as ``p22``'s; shift-mode
       crossings before and after, ``--only timing`` with the new
       constraints; the port revision patched, not routed
     - +5.367 (sign-off timing, SS)
     - 0
     - +2.247 (sign-off timing, SS)
     - 0
     - 0
     -
     - "Shift-mode crossing through the lockup latch", "Port revision"
   * - ``p22``
     - ``b41b583``, clean checkout with the locked limits, ``make signoff``
       (release 1.3)
     - GDS and own checks of both revisions, both revisions SIGNOFF FAIL
       on ``rtl`` (its 'tool:' rows) and ``record`` (the old exception
       counts), 2 h 52 min
     - +5.367 (sign-off, SS; ECO revision +5.292)
     - 0
     - +7.353 (sign-off, FF; +2.247 at SS)
     - 0
     - 0
     -
     - "Shift-mode crossing through the lockup latch"
   * - ``p23a``
     - ``643a992`` in the project's own ``build/``, ``make -o gds -o
       eco-gds port`` on ``p22a``'s base revision; own checks and
       ``signoff run --record --only`` of the port revision
     - the port revision's GDS; own checks pass; its 17 main figures
       recorded; ``equiv``, ``structure`` and ``crossings`` pass, ``rtl``
       reports the base revision's 98 registers
     - +5.305 (sign-off timing, SS)
     - 0
     - +2.936 (sign-off timing, SS)
     - 0
     - 0
     -
     - "Release run of three revisions"
   * - ``p23``
     - ``643a992``, clean checkout with the locked limits, ``make
       signoff`` of three revisions, fast-forwarded to ``19b4e95``'s files (rows
       of ``runs/signoff.csv`` and ``signoff/pending`` only) before its
       sign-off runs (release 1.4)
     - GDS, own checks and views of the port revision; all three
       revisions SIGNOFF FAIL on ``rtl`` alone (its 'tool:' rows), 29, 29
       and 30 passed, ``record`` passed in each; 4 h 5 min
     - +5.367 (sign-off, SS; ECO +5.292, port +5.305)
     - 0
     - +2.247 (sign-off, SS; ECO +3.709, port +2.936)
     - 0
     - 0
     -
     - "Release run of three revisions"
   * - ``p24``
     - ``af90576``, clean checkout with the locked limits, ``make
       signoff`` stopped in the global route at twice ``p23``'s stage
       times, then ``make gds`` on ``54df90f``/``8a185e6`` (no flow input
       changed), sign-off and own checks of the base revision on
       ``8a185e6``
     - base revision GDS, own checks (the shift-mode proof among them) and
       sign-off: SIGNOFF FAIL on ``rtl`` (its 'tool:' row) and ``rebuilt``
       (no pin table, which ``make gds`` does not write; passed after
       ``make pin-table``); ECO and port revisions not rebuilt
     - +5.367 (sign-off, SS)
     - 0
     - +2.247 (sign-off, SS)
     - 0
     - 0
     -
     - "Release 1.4's base revision on a slower machine, and the shift-mode
       proof"
   * - ``p25``
     - ``7630eea`` (the ``POOL`` fix), clean checkout with the locked
       limits, ``make gds``; the useful-skew step by hand, then ``make -o
       route-eco gds`` and ``signoff-run`` of three revisions on
       ``97bac1c``
     - base revision routed at -20.6 ps, repair failed (``RSZ-0074``),
       skew step +6.2 ps; GDS, own checks and sign-off of three
       revisions: base and port SIGNOFF FAIL on ``rtl`` (and the port
       revision's ``record``); ECO revision's first patch failed
       ``equiv``, ``gatesim``, ``rtl`` and ``record``, its second
       (``142b80a``) ``rtl`` alone
     - +6.202 (sign-off, SS)
     - 0
     - +6.826 (sign-off, FF)
     - 0
     - 0
     - 13,667
     - "POOL low-mark fix in three revisions, and useful skew on the
       routed base"
