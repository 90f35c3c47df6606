Closing pass on a clean checkout
================================

Run ``p15``: ``make signoff`` as one target on a fresh clone of commit
``1130ca9`` whose ``build/`` was an empty folder, 10 threads for every
stage and 12 for detailed routing. It built both revisions from the RTL to
GDS with the committed flow, the first full pass in which every stage ran
the committed scripts (run ``p14`` mixed versions). Its sign-off stage then
failed for two faults of the Makefile and the ECO bench patch, not of the
design; the sign-off runs were made again on the same build at later
commits, as the section "Sign-off" says.

Stages
------

Wall times as ``scripts/stage_time.sh`` wrote them into
``stage_times.csv`` of each build folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 309 s
     - 97,034 cells (the record's ``synth_cells``)
   * - Floorplan
     - 75 s
     - fixed outline, 229.824 x 164.16 um core
   * - Placement and scan
     - 666 s
     - 8 chains of 1,341 and 1,342 flops, each clock gate's flops together
   * - Clock tree
     - 461 s
     - 1,494 hold buffers (7,041 in ``p14``), setup +0.009 ns after its repair
   * - Global route
     - about 17 min
     - no overflow; setup -15.3 ps on 4 endpoints after the repair (-50.2 ps
       in ``p14``), 300 hold buffers
   * - Detailed route
     - 3,242 s, 34.0 GB peak
     - no violation left
   * - Repair of the routed database, judgement
     - 155 s
     - setup +4.1 ps, hold +4.0 ps, 0 electrical violations
   * - Repair of the routed database, repair and route
     - 2,873 s
     - 332 cells resized, 47 added (39 of them hold buffers), routed at the
       first attempt in 2,495 s
   * - Repair of the routed database, extraction after
     - 141 s
     - setup +2.9 ps, hold +1.9 ps
   * - Fill, final report, GDS
     - 312 s
     -
   * - ECO revision: synthesis
     - 286 s
     -
   * - ECO revision: patch and route
     - 2,036 s
     - 276 cells added, 114 removed, 0 moved; routed at the first attempt in
       1,849 s
   * - ECO revision: fill, final report, GDS
     - 340 s
     -

The whole build, from the clone to both GDS files, took 3 h 20 min.

The repair of the routed database
---------------------------------

The judgement read the flow's own extraction of both corners::

   ECO before:
   worst slack max 4.1
   worst slack min 4.0
   tns max 0.0
   u_filter.gen_lane[8].u_lane.update_sum[12]$_DFF_P_/D    4.1 (MET)
   u_filter.fifo_head[0]$_DFFE_PP_/SI                        4.0 (MET)
   ECO before: repair needed, 0 electrical violations

Setup was under the stage's 5 ps margin, so the repair ran. It found no
move that raised the worst setup slack (4.0 ps at its end) and met the
15 ps hold margin with 39 buffers. With the wires of the cells within 1 um
of each changed cell, 11,821 nets were taken up. The detailed router
reached no violation after five passes (17,036, 1,315, 868, 12 and 0 violations) and did not stop with DRT-1231, so
the retry of ``flow/eco_route.tcl`` was not needed in this run. The
extraction after it read +2.9 ps of setup and +1.9 ps of hold: the repair
cost 1.2 ps of setup and 2.1 ps of hold on the rerouted nets, and both stay
met.

Sign-off
--------

Base revision. The ``make signoff`` of commit ``1130ca9`` called
``signoff run --release --record``, which the command refuses ("CI and
releases compare figures with the record; write it in a run of your own",
SIGNOFF ERROR at once). Commit ``edc628f`` split it into ``make signoff``
(the release bars) and ``make record``. On the same build,
``signoff run signoff/japura_eq.toml --record`` (1130ca9's configuration,
3,031 s) then gave SIGNOFF FAIL with 23 checks passed; every failed item
was a pending row of ``p14`` under which nothing fails any more ("remove
the row"): setup, hold, slew, parasitics, power and IR. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - p15
     - p14
   * - Setup, worst, func at SS
     - +2.9 ps
     - -29.0 ps
   * - Setup at TT and FF
     - +254.7 and +317.4 ps
     -
   * - Hold, worst, at SS, TT and FF (func and shift alike)
     - +1.6, +6.0 and +7.0 ps
     - -48.4, -49.7 and -49.9 ps
   * - Slew, capacitance, fanout
     - all met
     - 14 loads over the slew limit
   * - Power, workload at TT
     - 107.9 mW (macros 89.8 mW, clock 7.1 mW, leakage 1.7 mW)
     - not read (bracketed names)
   * - Static IR drop, VDD and VSS
     - 2.09% and 2.31% (14.6 and 16.2 mV, at the solver's working memory)
     - not read
   * - Wire length, vias
     - 516,630 um, 1,022,957
     - 522,945 um
   * - Routing, DRC, LVS, equivalence, gate-level simulation
     - pass
     - pass
   * - ``rtl``
     - the same 98 registers, open under its row
     - 98 registers

The record run wrote ``runs/signoff.csv``, committed in ``3291e4a`` with
the stale rows removed. The release run of the base revision at that
commit is quoted in the README's release section.

ECO revision. ``signoff run signoff/japura_eq_eco.toml --release`` of
``make signoff`` (3,206 s) gave SIGNOFF FAIL with 28 checks passed: setup
+2.9 ps and hold +3.3 ps at SS (+7.0 ps at FF), power 107.9 mW, IR, DRC,
LVS, equivalence, gate-level simulation 24 of 24, mutants, the frozen table
(pins, pin order, outline and clock tree, the six new flops excepted) and
the goal (276 cells added or moved, at most 400). It failed on ``rtl`` (the
same 98 registers as the base revision, with no row for the ECO revision
yet) and on ``record`` (no row for ``japura_eq_eco`` in
``runs/signoff.csv``). Both are now listed: the row
``japura_eq_eco:rtl:registers`` in ``signoff/pending``, and the ECO
revision's figures written by ``signoff run --record --only`` on the
checks that give them.

Own checks
----------

Base revision (``make own-checks-run`` within ``make signoff``, 934 s):

- floorplan, outline, pin sides, scan and SLVT: 18 of 18 (utilization
  55.8%, SLVT 7.3% of cells, chains of 1,341 and 1,342);
- routed clock insertion and skew: SS 231.1 to 298.0 ps (67.0 ps), TT 178.0
  to 234.0 ps (56.0 ps), FF 151.3 to 204.3 ps (52.9 ps): pass;
- clock after the tree at SS: 255.8 to 320.4 ps, skew 64.6 ps: **fail**,
  0.37 ps over review finding R10's 320 ps (323.7 ps in ``p14``, 338 ps in
  ``p13``);
- loops at SS: reserved stage 717.2 ps (at least 300), tap loop 2.9 ps,
  carrier loop 22.0 ps;
- scan shift simulation: all 8 chains shift; four-state run: BENCH PASS, no
  X after reset; register proof: all 98 registers equal the RTL.

ECO revision (411 s): floorplan 18 of 18, routed clock within its limits
at every corner (SS 231.1 to 299.3 ps), scan shift of all 8 chains (chains 5 and
6 now 1,343 and 1,346 flops with the bound's six), tap loop 2.9 ps and carrier loop
22.2 ps. Two own checks failed for faults of the checks, not of the
revision:

- the loop report held the ECO revision's reserved stage to the base
  revision's 300 ps, which the bound is meant to use (54.1 ps left); the
  ECO revision now holds it to 0 ps (commit ``17f4e5e``);
- the four-state run could not compile the ECO bench, whose patch used the
  string method ``getc``, which Icarus lacks. The patch now indexes the
  string; the four-state run of the ECO revision then gave BENCH PASS with
  no X after reset, and ``make eco-bench`` passes.

The ECO revision's own checks were run again after those commits on the
same build; the README quotes their result.

Loops before and after the ECO
------------------------------

Routed, at SS, from ``scripts/report_loops.tcl`` on each final database:

.. list-table::
   :header-rows: 1

   * - Loop
     - Base revision
     - ECO revision
   * - Reserved stage
     - 717.2 ps
     - 54.1 ps
   * - Tap loop
     - 2.9 ps
     - 2.9 ps
   * - Carrier loop
     - 22.0 ps
     - 22.2 ps

Pictures
--------

``doc/images/japura_eq_units.png`` and ``doc/images/japura_eq_congestion.png``
are drawn from this run's final database by ``scripts/unit_picture.py`` and
``scripts/congestion_picture.py``. The global route kept in the database
fills 4 GCells to 100% and none beyond, mean 55.6%. The most crowded GCells
lie in the vertical channel between buffer macros 2 and 3 (7 and 8 in the
north row), where the buffer's logic sits, and in a horizontal band under
the north row of macros.

Release runs on the same build
------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Wall time
     - Verdict
   * - ``signoff run signoff/japura_eq.toml --release``
     - ``3291e4a``
     - 3,201 s
     - SIGNOFF FAIL, 29 passed; failed: ``rtl`` (98 registers, its row);
       record 18 of 18
   * - ``signoff run signoff/japura_eq_eco.toml --release``
     - ``195b967``
     - 3,328 s
     - SIGNOFF FAIL, 29 passed; failed: ``rtl`` (the same 98 registers, its
       row); record 19 of 19
   * - ``make own-checks-eco-run``
     - ``3291e4a``
     - 831 s
     - every check passed: reserved stage 54.1 ps against 0 ps, four-state
       BENCH PASS, all 8 chains shift
   * - ``make views`` (both revisions)
     - ``195b967``
     - about 33 min at 2 threads (22:17 to 22:50)
     - every view written; SS setup 2.93 ps and hold 1.55 ps in the base
       revision's views, as in sign-off
