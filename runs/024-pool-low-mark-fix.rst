POOL low-mark fix in three revisions, and useful skew on the routed base
========================================================================

A ``POOL`` read performed in the core cycle after a page take returned
the new free count beside the old low mark, so bits 13:8 could read one
above bits 5:0 (interface specification, Register map). This record
covers the fix in the RTL, the test that finds the fault, and run ``p25``,
which laid out and judged all three revisions again with the fix, and in
which the base revision's routed database missed setup and was closed by
a new useful-skew step.

Cause and fix
-------------

In ``eq_regs`` the read multiplexer returned ``{low_mark, free_pages}``.
``free_pages`` is a register of the buffer that changes on the edge of a
page take, and ``low_mark`` takes the smaller of it and its own value one
edge later, so for one core cycle after every take a read paired the two
sides. The read now returns the smaller of ``low_mark`` and
``free_pages`` in bits 13:8 (commit ``7630eea``). No other read of the
register file returns a value beside one derived from it a cycle later:
``STATUS``, ``LOST``, ``SOLVER_MAX`` and the counters are single
registers, and the ECO revision's ``CMA`` read-back takes its bound and
its ``mu`` from registers loaded on the same edge. The ECO and port
patches and the port revision's fault patches were regenerated against
the new line numbers with no other change.

Step 8 of the register run (``check_pool_read_race``, commit ``bc3a029``)
stops channel 0 before the first sample of each of 15 pages of a tracked
block, sets the low mark, and presents the page's first sample so that the
core performs a ``POOL`` read from 5 ``clk`` edges before to 9 after the
edge that samples it, one edge later at each page. Direct Verilator runs
of ``+test=regs`` at 943 ps:

.. list-table::
   :header-rows: 1

   * - RTL
     - Base revision
     - ECO revision
     - Port revision
   * - Before the fix (``7630eea^``, with the patches of that commit)
     - BENCH FAIL at 251,443 ns
     - BENCH FAIL at 251,579 ns
     - BENCH FAIL at 128,435 ns
   * - ``7630eea``
     - BENCH PASS, 738 us simulated
     - BENCH PASS, 738 us
     - BENCH PASS, 615 us

Each failing run printed one error, the same in all three:

.. code-block:: text

   BENCH ERROR at 251443.217 ns: POOL read performed 3 clk edges after the edge that samples a page's first sample returned 00002726: low mark 39 above 38 free pages

With the fix, 8 reads of each sweep returned the free count from before
the take and 7 the count after it. ``signoff run signoff/japura_eq.toml
--only lock,design,bench`` then passed, 16 of 16 bench items, 44 s beside
the base revision's detailed route.

Run ``p25``: a new run of the fixed RTL
---------------------------------------

The machine had no build of release 1.4, so an ECO on each revision's
routed database would first have rebuilt those databases. A new run of
the fixed RTL takes the same stages and leaves no patch of the base
revision to carry, so the base revision was laid out again and the ECO
and port revisions were patched onto it as before. The run used a fresh
clone in ``/var/cache/japura_eq/p25``, with the locked limits beside it
and an empty ``build/``. This machine (15 cores, 47 GB) ran each stage at
about ``p23``'s speed.

``make gds`` of ``7630eea`` from 18:24 on 2026-12-23:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis, floorplan, placement, clock tree
     - 231 + 56 + 503 + 352 s
     - 199 setup and 2,061 hold buffers in the tree stage
   * - Global and detailed route
     - 3,322 s (detailed 2,639 s, 34.5 GB peak)
     - 667,344 um of global wire, overflow 0; 0 violations at the end
   * - Extraction, tuning in place, judge
     - 112 + 133 + 86 s
     - tuning: 27 swaps found and refused, "setup did not improve"
       (-20.6 ps before and after); judge: setup -20.6 ps against the 5
       ps margin, hold +6.8 ps, 0 electrical violations
   * - Repair of the routed database
     - 406 s, exit 2
     - the setup pass ended at -28.2 ps on its global-route estimate on
       the same endpoint; 55 hold buffers; the slew pass after them
       stopped with ``RSZ-0074`` (no tree from the global routes for net
       ``_035654_``), so the routed database went on unrepaired
   * - Extraction, tuning (again), fill, final report, GDS
     - 116 + 111 + 267 + 12 s
     - GDS at 19:59 with setup at -20.6 ps

The worst path (sign-off's extraction rules, ``scripts/report_timing.tcl``
on that final database):

.. code-block:: text

   Startpoint: u_filter.gen_lane[5].u_lane.product_carry[3]$_DFF_P_
   Endpoint: u_filter.pair_sum[2][23]$_DFF_P_
                         288.3  288.3   clock network delay (propagated)
     (28 cells, all SLVT, OR5x1, OR4x1, AO32x1 and AO221x1 among them)
                               1161.1   data arrival time
                         229.5 1172.5   clock network delay (propagated)
                         -28.0 1144.5   clock uncertainty
                          16.4 1160.9   clock reconvergence pessimism
                         -20.3 1140.5   library setup time
                               -20.6   slack (VIOLATED)

Nine endpoints missed, all ``pair_sum`` bits of the filter (-20.6 to
-1.6 ps), on three leaf nets behind one clock gate, captured up to 59 ps
earlier than their launching lane flops. Every path from those flops
had 639 to 706 ps of setup to spare. The cells were already of the
fastest threshold voltage, so no swap helped, and the repair's sizing
did not move the slack. The capture clock, not the path, was the cause.

Useful skew on the routed database
----------------------------------

``route-eco`` now runs a new step where the tuned database misses its
margin, ahead of the repair (``ECO_STEP=skew`` in
``flow/route_eco.tcl``, commit ``97bac1c``). For each D pin under the
margin whose flop's outputs keep 40 ps beyond the need (5 ps margin plus
5 ps, less the slack), it puts a buffer between the leaf clock net and
the chosen flops' clock pins, one for each leaf net, and picks BUFx2 in
SL, R or L, or up to three in series, by the setup gain on placement
estimates. It then reads each chosen flop's hold on the same estimates: a
D pin must keep 5 ps, and an SI pin gets delay buffers until it keeps the
flow's 15 ps. The step was written against this database and ran three
times on it before it wrote a result: the first version refused every
flop because it compared the slow-corner need with the worst corner's
hold at SI, the second crashed in ``insert_buffer`` without a buffer
name, and the third stopped on ``pair_sum[0][24]``, projected at 5.5 ps
of hold at D against a 15 ps margin, which became 5 ps. The copy that
wrote the result differs from ``97bac1c`` in comments and in one unused
variable.

.. code-block:: text

   ECO skew: u_filter.pair_sum[2][23]$_DFF_P_ (-20.6 ps) takes its clock 30.6 ps later, outputs 699.7 ps of setup, inputs 16.5 ps of hold
   ECO skew: u_filter.pair_sum\[2\]\[23\]$_DFF_P_ gains 32.5 ps of setup on placement estimates, through skew_buffer_021426 (BUFx2_ASAP7_75t_R)
   ECO skew: u_filter.pair_sum\[0\]\[24\]$_DFF_P_ keeps 5.5 ps of hold at D and 23.1 ps at SI, with 1 buffers ahead of SI
   ECO cells: 13 added, 0 removed, 0 resized, 0 moved, 25 nets rerouted
   ECO: 363 nets to route again with the neighbours' within 1 um

Eleven flops were chosen: the nine that missed and two lane flops under
the 5 ps margin (``update_sum[8]`` of lanes 2 and 9). Five clock buffers
and eight SI delay buffers were added. The route session took 1,635 s
(986 violations after its first pass, 0 at the end), and its extraction
and the judge read:

.. list-table::
   :header-rows: 1

   * - Endpoint (flow's extraction, SS)
     - Before
     - After
   * - ``u_filter.pair_sum[2][23]``, setup
     - -20.6 ps
     - +10.6 ps
   * - Worst setup
     - -20.6 ps (``pair_sum[2][23]``)
     - +6.2 ps (``gen_lane[0].u_lane.update_sum[9]``)
   * - Worst hold
     - +6.8 ps (SRAM ``wd_in[21]``)
     - +6.8 ps (the same pin); ``pair_sum[0][24]`` at +7.5 ps
   * - Electrical violations
     - 0
     - 0

The skew step, its route, the extraction and the judge ran by hand in the
clone, with the same commands that ``make route-eco-skew`` now runs.
``make route-tune`` (not needed, +6.2 ps against 5) and ``make -o
route-eco gds`` followed, and the GDS was written at 21:33. ``sha1sum`` of
the final database: ``58fca45d2460e8dbcc55591a212b3bcfba0bf1ea``. A
``make gds`` from a clean checkout of ``97bac1c`` runs the skew step
after the failed judge, on the same routed database and extraction, and
the repair only if the skew path fails. That rebuild was not run.

ECO and port revisions, sign-off and own checks
-----------------------------------------------

From 21:27, on ``97bac1c``, ``make -j2 -o gds -o eco-synth -o
port-synth signoff-run`` patched and routed the ECO and port revisions on
this base and ran the three sign-off runs and own checks. The two
revisions' syntheses had run from 20:55 to 21:01 beside the skew route
(``make -j2 eco-synth port-synth``, 324 and 325 s), on the same commit.

.. list-table::
   :header-rows: 1

   * - Stage
     - ECO revision
     - Port revision
   * - Patch (``eco/bound_eco.tcl``)
     - 117 s: 32 register inputs changed (``cm_error_reserved`` and
       ``rdata_hold[0..1]``), 6 new flops, 190 cells added, 47 removed,
       0 moved, 313 nets rerouted
     - 165 s: 4 register inputs changed (``ack_level``,
       ``rdata_hold[1]``, ``rdata_hold[9]``, ``rejected``), 393 inputs
       under ``u_regs.`` proved, 52 cells added, 28 removed, 0 moved, 154
       nets rerouted; the 17 ``hold_count`` flops left in place
   * - Route of the changed nets
     - 1,794 s, no violation
     - 1,579 s, no violation
   * - Extraction, tuning
     - 146 + 108 s: setup +6.2 ps, hold +6.8 ps, tuning not needed
     - 93 + 74 s: setup +6.2 ps, hold +6.8 ps, tuning not needed
   * - Fill, final report, GDS
     - 295 + 17 s, at 22:14
     - 230 + 12 s, at 22:50

The patches are smaller than on release 1.4's base (276 and 71 cells
added), and the cause was not looked into. Both stay under the 400-cell
limit.

The sign-off runs began at 22:50, the base and ECO revisions' side by
side and the port revision's after the ECO revision's, with the three own
checks one after the other beside them.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Verdict
   * - ``signoff run signoff/japura_eq.toml -D work=build/flow --release
       -j 6``
     - 2,069 s
     - SIGNOFF FAIL, 29 passed; failed: ``rtl`` alone (its 'tool:' row,
       the same 98 registers, signoff 1.6d); ``lock``, ``rebuilt`` and
       ``record`` (18 of 18) passed
   * - ``signoff run signoff/japura_eq_eco.toml --release -j 6``
     - 2,038 s
     - SIGNOFF FAIL, 26 passed; failed: ``equiv`` (6 of 10,740
       registers differ from the synthesized netlist,
       ``u_regs.rdata_hold[8..13]``), ``gatesim`` (the final netlist
       fails ``regs`` and ``eco_handover``), ``rtl`` (104 registers: the
       98 of the open row and the same six) and ``record``
       (``eco_cells_added_or_moved`` 190, recorded as 276)
   * - ``signoff run signoff/japura_eq_port.toml --release -j 6``, after
       the ECO revision's
     - 2,657 s
     - SIGNOFF FAIL, 29 passed; failed: ``rtl`` (the open row's 98
       registers) and ``record`` (``eco_cells_added_or_moved`` 52,
       recorded as 71); frozen table, ``equiv``, ``gatesim``, the 400-cell
       goal and ``faults`` (10 of 10) passed; setup +6.2 ps, hold +25.2,
       +20.9 and +6.8 ps at SS, TT and FF
   * - ``make own-checks-run``, ``own-checks-eco-run``,
       ``own-checks-port-run`` (``NUM_CORES=2``)
     - 814, 689 and 579 s
     - all pass in each revision

The ECO revision's failure is a fault of its patch. Its bits 13:8 of
``rdata_hold`` carry the bound's read-back at ``CMA`` and the low mark at
``POOL``, whose logic the fix changed. The patch compares registers outside
the proved prefixes by random words, which found only
``rdata_hold[0..1]`` and ``cm_error_reserved`` changed, so the six other
inputs kept the base revision's logic, which reads the bound as 0:

.. code-block:: text

   BENCH ERROR at 1995.217 ns: setting read back: address 04 reads 0000003b, expected 00003b3b (bits 00003f3f)

Commit ``142b80a`` sets ``ECO_PROVE = u_regs.`` for the ECO revision, as
the port revision has had since its first build, so that the patch
proves every input of the register file. From 00:13, in the same clone on
``c07788a`` (whose build inputs are those of ``142b80a``), ``make -o gds
-o eco-synth eco-gds`` patched the ECO revision again on the same base.
A first start at 00:09 ran the old settings, because the clone's pull had
stopped on the pictures drawn in it, and was stopped during its route.

.. code-block:: text

   ECO inputs that the proof finds changed: 6
     u_regs.rdata_hold[8,9,10,11,12,13]/D
   ECO comparison: 410 inputs under u_regs. proved, 6 of them differ, 17 s
   ECO proof: 44 patched inputs equal the ECO netlist's, 225 leaves, 4 s
   ECO cells: 275 added, 110 removed, 0 resized, 0 moved, 523 nets rerouted

The route of the changed nets took 2,339 s with no violation, the
extraction read setup -14.0 ps, and the tuning swapped one cell, after
which setup read +6.2 ps and hold +6.8 ps. The GDS was written at 01:08.

The sign-off run and own checks of the second patch began at 01:09:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Verdict
   * - ``signoff run signoff/japura_eq_eco.toml --release -j 6``
     - 1,924 s
     - SIGNOFF FAIL, 29 passed; failed: ``rtl`` alone (the open row's 98
       registers); ``equiv``, ``gatesim``, frozen table, the 400-cell
       goal (275 added, 0 moved) and ``record`` (19 of 19) passed; setup
       +6.2 ps, hold +25.8, +20.9 and +6.8 ps at SS, TT and FF
   * - ``make own-checks-eco-run NUM_CORES=2``, beside it
     - not timed
     - all pass; reserved stage 14.3 ps, tap loop 6.2 ps, carrier loop
       22.3 ps; 494 D pins in the shift-mode proof

``sha1sum`` of the ECO revision's final database:
``dd2f997cc8bcecb35daa3ea03e45aef73031fd43``.

All three revisions now fail only ``rtl``'s 'tool:' row at sign-off, and
every own check passes. ``signoff run signoff/japura_eq_port.toml --record
--only frozen,goals`` renewed the port revision's ECO size in
``runs/signoff.csv`` (52); the ECO revision's 275 lies within 2% of the
recorded 276.

Not run or not met
------------------

- The block is not signed off: ``rtl``'s 'tool:' rows stand in all three
  revisions, with the project's register proof passing.
- ``p25`` is not one ``make signoff`` from a clean checkout: the skew step
  ran by hand after the repair had failed, the later stages ran on
  ``97bac1c``, and the ECO revision's second patch on ``c07788a``. A
  clean rebuild of these commits was not run.
- ``make views`` was not run on ``p25``'s databases, and
  ``scripts/report_hold.tcl`` was not run on them.

Sign-off figures of the base revision (the ``slack``, ``power``, ``ir``
and ``clocks`` checks):

.. code-block:: text

   setup/func/SS   0.006202 ns  u_filter.delay[8][13]$_DFF_P_/QN to u_filter.gen_lane[0].u_lane.update_sum[9]$_DFF_P_/D
   setup/func/TT   0.24913 ns   u_correlator.resp_pending$_SDFFE_PN0P_/QN to u_correlator.select_q[1][12]$_DFFE_PP_/D
   hold/func/SS    0.025833 ns  scan_in[2] to u_filter.fifo_tail[6]$_DFFE_PP_/SI
   hold/func/TT    0.020598 ns  u_filter.fifo_head[32]$_DFFE_PP_/QN to u_filter.fifo_tail[12]$_DFFE_PP_/SI
   hold/func/FF    0.006826 ns  u_sample_in.wr_data[21]$_DFF_P_/QN to u_buffer.gen_macro[4].u_sram.u_ram/wd_in[21]
   setup/shift/SS  4.8749 ns    u_reg_port.req_wdata[23]$_DFFE_PP_/QN to scan_lockup_latch/D
   power total     108.1 mW on test=workload, func, TT (89.8 mW of it the macros' estimate)
   drop/VSS        2.3147 % (at most 3), 16.2 mV at u_solver.u_work_mem.u_ram
   clock slew TT   29.561 ps (at most 60), 0 of 10735 pins over
   mutants         28 of 30 and 18 of 20 caught; lines 99.7%, branches 99.2%
   figures: synth_cells=96485 wire_length_um=5.1189e+05 cell_area_um2=13667
            timed_endpoints=44716 exceptions=22 excepted_endpoints=1350

Own checks of the base revision (``build/flow/own_checks.log``):

.. code-block:: text

   CLOCK SS insertion 228.4 to 302.1 ps, skew 73.7 ps
   CLOCK TT insertion 178.5 to 238.1 ps, skew 59.6 ps
   CLOCK FF insertion 153.0 to 205.7 ps, skew 52.7 ps
   CLOCK SS insertion 247.8 to 306.6 ps, skew 58.8 ps      (after the tree, limit 320 ps)
   LOOP reserved_stage 710.1 ps, tap_loop 6.2 ps, carrier_loop 22.7 ps, derotator 32.0 ps
   sim_scan_shift: PASS, all 8 chains shift the pattern after their traced length and parity
   sim_four_state: PASS, no control output and no valid sample was X or Z after reset
   check_rtl_registers: total: 98 of 98 registers in 12 of 12 groups proved equal to the RTL
   SHIFTPROOF summary: 3 exceptions, 488 D pins proven, 3 outside the proof, 0 failures

The ``record`` failures of the ECO and port revisions come from the
patch sizes on the new base, which ``runs/signoff.csv`` holds from release
1.4's base. The file is renewed by ``signoff run --record`` on the built
design, which the release run cannot do.

The ECO revision's own checks passed on the faulty patch (494 D pins in
the shift-mode proof): none of them reads the register file's read-back.
The port revision's passed with 488 D pins. Against ``p24``, setup at SS
moved from +5.4 to +6.2 ps, hold at SS from +2.2 to +25.8 ps (the
``scan_in[2]`` path) and at FF from +7.4 to +6.8 ps (now an SRAM data
input), and the routed skew at SS from 65.3 to 73.7 ps, the skew step's
buffers in the tree.
