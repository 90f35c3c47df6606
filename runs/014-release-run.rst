Release run on a clean checkout
===============================

Run ``p16``: ``make signoff`` as one target on a fresh clone of the release
commit ``195b967`` (tag ``v1.0``), whose ``build/`` was an empty folder, 10
threads for every stage and 12 for detailed routing, from 23:30 to 04:00.
It is the run that the closing pass (record "Closing pass on a clean
checkout", run ``p15``) left to do: ``p15`` built the same design at
``1130ca9``, but its sign-off stage stopped on two faults of the project,
and its sign-off runs were made again by hand at later commits.

Stages
------

Wall times as ``scripts/stage_time.sh`` wrote them. Other jobs ran on the
machine beside the routing stages (the rtl check's cases of the section
"The rtl check's pair sums", one or two threads), so the wall times of
routing are longer than in ``p15``; the results are not.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``p16``
     - ``p15``
     - Result in ``p16``
   * - Synthesis
     - 309 s
     - 309 s
     -
   * - Floorplan
     - 80 s
     - 75 s
     -
   * - Placement and scan
     - 603 s
     - 666 s
     -
   * - Clock tree
     - 464 s
     - 461 s
     -
   * - Global and detailed route
     - 4,587 s
     - 4,362 s
     - detailed route 3,599 s at 34.9 GB peak, no violation left
   * - Repair of the routed database, judgement
     - 163 s
     - 155 s
     - setup +4.1 ps, hold +4.0 ps, 0 electrical violations: repair
   * - Repair and route
     - 3,418 s
     - 2,873 s
     - 332 cells resized, 47 added (39 hold buffers), 11,821 nets rerouted,
       routed at the first attempt in 3,005 s
   * - Extraction after the repair
     - 140 s
     - 141 s
     - setup +2.9 ps, hold +1.9 ps
   * - Fill, final report, GDS
     - 326 s
     - 312 s
     -
   * - ECO revision: synthesis
     - 288 s
     - 286 s
     -
   * - ECO revision: patch and route
     - 2,239 s
     - 2,036 s
     - 276 cells added, 114 removed, 0 moved (at most 400), routed at the
       first attempt in 2,038 s
   * - ECO revision: fill, final report, GDS
     - 377 s
     - 340 s
     -
   * - Sign-off of both revisions and own checks
     - 3,216 s
     - stopped at once
     -

The build, from the clone to both GDS files, took 3 h 37 min. The base
revision's final database (``closed/6_final.odb``), its final netlist and
its synthesized netlist are the same, byte for byte, as ``p15``'s, which
the stage results above also show; the GDS files have the same size.

Sign-off
--------

The sign-off stage ran both revisions' ``signoff run --release`` and both
revisions' own checks side by side (03:07 to 04:00). Both sign-off runs end
as ``p15``'s runs on its build did, and every figure equals ``p15``'s:

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Verdict
   * - ``signoff run signoff/japura_eq.toml --release``
     - 3,096 s
     - SIGNOFF FAIL, 29 passed; failed: ``rtl`` (98 of 11,181 registers,
       its open row); record 18 of 18
   * - ``signoff run signoff/japura_eq_eco.toml --release``
     - 3,216 s
     - SIGNOFF FAIL, 29 passed; failed: ``rtl`` (98 of 11,187 registers,
       its open row); record 19 of 19, frozen 5 of 5, goals 5 of 5
   * - ``make own-checks-run`` (base revision)
     - 1,014 s
     - fails on the clock after the tree only (320.37 ps against 320 ps)
   * - ``make own-checks-eco-run``
     - 798 s
     - every check passes

The figures that both runs print::

   japura_eq:     synth_cells=97034 cell_area_um2=13702 wire_length_um=5.1663e+05
                  power_mw=107.93 setup_slack_ns=0.002928 hold_slack_ns=0.00155
   japura_eq_eco: synth_cells=96922 cell_area_um2=13719 wire_length_um=5.1967e+05
                  power_mw=107.94 setup_slack_ns=0.002895 hold_slack_ns=0.003274
                  eco_cells_added_or_moved=276

``make signoff`` exits with status 2: the base revision's sign-off run
fails on ``rtl`` and its own checks on the clock after the tree.

Own checks
----------

Base revision: the floorplan check 18 of 18 (utilization 55.8%, SLVT 7.3%,
chains of 1,341 and 1,342); routed clocks at SS 231.1 to 298.0 ps (skew
67.0 ps), TT 178.0 to 234.0 ps (56.0 ps), FF 151.3 to 204.3 ps (52.9 ps);
loops at SS: reserved stage 717.2 ps, tap loop 2.9 ps, carrier loop 22.0
ps; all 8 chains shift; four-state run BENCH PASS with no X after reset;
register proof 98 of 98 in 166 s. The clock after the tree at SS: 255.8 to
320.4 ps, skew 64.6 ps, **fail** by 0.37 ps against review finding R10.

ECO revision: floorplan 18 of 18 (chains 1,341 to 1,346), routed clocks at
SS 231.1 to 299.3 ps (68.2 ps), TT and FF as the base revision, reserved
stage 54.1 ps, tap loop 2.9 ps, carrier loop 22.2 ps, all 8 chains shift,
four-state BENCH PASS. The release commit's own checks of the ECO revision
hold no register proof; ``make rtl-standin-eco``, added after the release,
proved all 98 registers on ``p15``'s ECO database, which is the same file,
byte for byte, as ``p16``'s.

The clock after the tree
------------------------

The latest clock pin after the tree is ``u_buffer.list_write_index[3]``,
on the register tree that the flow builds for the ungated flops (net
``clk_regs``). ``scripts/report_clock_tail.tcl`` on ``p16``'s clock-tree
database (``4_cts.odb``, placement parasitics, 4 threads) reads its arrival
as 319.5 ps (the latency report of ``scripts/report_clock.tcl`` reads
320.4 ps), and 218 of 10,801 clock pins after 310 ps, most of them the
correlator's lag totals, then the reset synchronizer and buffer macro 4. The path to
the latest pin runs through five levels of the register tree; its level-4
buffer drives 16 leaves (56.5 fF) and the last leaf hangs 18 ps of wire
behind it. The step that balances the gated branches delays each gate to
the ungated registers' mean arrival (293.7 ps at the ports' registers), so
the gated branches do not set the maximum: the tail of the ungated tree
does. A fix would shorten that tail, for example by splitting the
crowded level-4 buffers or by aiming the balance at a lower mean; it
changes the tree, so it needs a run of its own and has not been tried.

The rtl check's pair sums
-------------------------

Beside the build, the rtl check's finding on the six pair-sum bits was
narrowed (signoff 1.6d, each case synthesized by the flow's own
synthesis):

- ``make rtl-check-synth`` on ``p15``'s synthesized netlist: the same 98
  registers (508 s), so layout, scan and repair do not cause them;
- ``tests/cases/rtl_check_filter``, the whole filter at twelve taps: pass,
  every register proved (45 s);
- ``tests/cases/rtl_check_idle_filter``, the filter with its job start
  made rare: pass (48 s);
- ``tests/cases/rtl_check_hard_pair``, two lanes with the pair sum loaded
  under the parity of a product, so that its bits rest on the random runs:
  pass (97 s, 25 points on random cycles).

None reproduces the six bits, so they stay in the row as not shown to be a
fault of the command. The verification document lists the cases.

Pictures
--------

The unit and congestion pictures in ``doc/images`` were drawn from
``p15``'s final database, which ``p16`` rebuilt byte for byte, so they were
not drawn again.
