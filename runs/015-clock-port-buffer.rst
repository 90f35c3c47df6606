Clock port buffer on a clean checkout
=====================================

Run ``p17``: ``make signoff`` as one target on a fresh clone of
``5aa936b``, whose ``build/`` was an empty folder, 10 threads for every
stage and 12 for detailed routing, from 05:18. It tried the fix of the
clock after the tree (review finding R10: 320 ps at SS, 320.4 ps in
``p16``) in the committed flow. The clock tree met R10 with 11.7 ps to
spare, but the repair of the routed database stopped three times with
DRT-1231 and went on unrepaired, so the run was stopped at 08:55, before
the ECO revision and sign-off; run ``p17b`` then repeated the repair stage
on ``p17``'s databases with the router's fallback of commit ``818f35a``,
which routed without a stop but left 1,388 violations.

The change
----------

Record "Release run on a clean checkout" read the tail of the tree on
``p16``: the latest pin sat behind the ungated register tree, whose roots,
like the gate tree's, are placed near the middle of the core. The ``clk``
port's driver (the constraints' BUFx4) drove both roots through about
80 um of wire: 20.3 fF, a 90 ps edge and 37.9 ps at SS, carried by every
clock pin. On ``p16``'s tree (``4_1_tree.odb``, placement parasitics, the
R10 check's reading), a buffer at the pin driving both roots gave:

.. list-table::
   :header-rows: 1

   * - Buffer at the pin
     - Insertion at SS
     - Skew
   * - none (``p16``)
     - 255.8 to 320.4 ps
     - 64.6 ps
   * - BUFx16f, at the pin
     - 245.6 to 309.6 ps
     - 64.1 ps
   * - BUFx12f, at the pin
     - 244.5 to 308.3 ps
     - 63.8 ps
   * - BUFx16f, 20 um into the core
     - 249.2 to 312.8 ps
     - 63.5 ps

Every arrival moves by about the same 11 to 12 ps, so the balance of the
branches and the ports' budgets (which count from the mean arrival) stay
as they were. ``flow/cts_post.tcl`` now puts a BUFx12f at the pin
(commit ``5aa936b``).

A first trial of the clock tree stage with the buffer alone, on ``p16``'s
placement (``p17-cts-a``), ended its repair at -17.6 ps on four endpoints
(``u_filter.pair_sum[0][23]``), against +0.009 ps in ``p16``. The
balance step's limits were absolute (ceiling 330 ps, floor 280 ps at SS
with the derate), and with every arrival 12 ps earlier, pair gate 1, whose
latest register read 334.3 ps in ``p16`` and was moved one level up there,
now read 322.6 ps and stayed. The limits now count from the ungated
registers' mean arrival (ceiling +26 ps, floor -24 ps, which put them at
329.6 and 279.6 ps in ``p16``), so they keep their place when the whole
tree moves. The second trial (``p17-cts-b``) moved pair gate 1 up again,
and the solver's read gate as well (launch -31.8 ps, capture +623.6 ps),
and its repair ended at +0.044 ps with 1,450 hold buffers (``p16``: 1,494).
``p17`` repeated that stage to the digit.

Stages
------

Wall times as ``scripts/stage_time.sh`` wrote them. The placement is the
same file, byte for byte, as ``p16``'s (``3_place.odb``).

.. list-table::
   :header-rows: 1

   * - Stage
     - ``p17``
     - ``p16``
     - Result in ``p17``
   * - Synthesis
     - 319 s
     - 309 s
     -
   * - Floorplan
     - 82 s
     - 80 s
     -
   * - Placement and scan
     - 656 s
     - 603 s
     -
   * - Clock tree
     - 455 s
     - 464 s
     - after its repair: setup +0.044 ps, 1,450 hold buffers
   * - Global and detailed route
     - 4,281 s
     - 4,587 s
     - global route's repair ended at -15.3 ps on 4 endpoints, as in
       ``p16``; detailed route 0 violations
   * - Repair of the routed database, judgement
     - 128 s
     - 163 s
     - setup -3.8 ps on 4 endpoints, hold +1.8 ps, 0 electrical
       violations: repair
   * - Repair and route
     - 7,102 s
     - 3,418 s
     - 53 cells added (29 hold buffers), 325 resized, 11,574 nets rerouted
       with their neighbours; three routes stopped with DRT-1231, the
       stage went on unrepaired

The clock after the tree
------------------------

``make own-checks-run``'s check of the tree before repair, on ``p17``'s
``4_1_tree.odb`` (run by hand, since the run stopped before its own
checks)::

   CLOCK SS insertion 244.5 to 308.3 ps, skew 63.8 ps
   CLOCK SS PASS

The routed tree before the repair, from the repair stage's own extraction
(``5_4_route_eco_before.spef``) read at SS::

   CLOCK SS insertion 229.2 to 294.5 ps, skew 65.3 ps
   CLOCK SS PASS

(``p16`` routed: 298.0 ps, skew 67.0 ps.) The other corners were not read,
because no final database was written.

The routed design before the repair::

   u_correlator.select_q[0][10]$_DFFE_PP_/D              -3.8 (VIOLATED)
   u_filter.gen_lane[9].u_lane.update_carry[7]$_DFF_P_/D -2.2 (VIOLATED)
   u_filter.gen_lane[7].u_lane.update_sum[8]$_DFF_P_/D   -1.0 (VIOLATED)
   u_filter.gen_lane[10].u_lane.update_sum[16]$_DFF_P_/D -0.4 (VIOLATED)

``p16`` had +4.1 ps there, so the tree's change moved the routed design's
worst setup by 8 ps, within what the repair stage handles (``p16``
resized 332 cells from +4.1 ps with its 10 ps margin).

The repair's route
------------------

The repair stage resized 325 cells and added 53, and took up the wires of
11,574 nets (the changed nets and every net of a cell within 1 um of a
changed cell). Each of the three routes stopped at the start of the
router's third iteration, about 38 minutes in::

   [INFO DRT-0199]   Number of violations = 16713.
   [INFO DRT-0199]   Number of violations = 1388.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_correlator.lane_h_i\[1\]\[1\]$_DFF_P_/D does not have access point
   ECO route: attempt 1 of 3 stopped after 2298 s ...; 62 wires of 72 nets on those cells and within 1.0 um taken up
   ECO route: attempt 2 of 3 stopped after 2300 s with DRT-1231 on u_solver.reciprocal_hold\[3\]$_SDFFCE_PP1P_/SE; ...
   Error: route_eco.tcl, 219 ECO route: attempt 3 of 3 failed after 2171 s (DRT-1231) on u_correlator.pair_square\[2\]$_DFF_P_/D

Each stop named another flop pin of a net that had kept its wires, and
runs ``p14`` and ``e3`` (records "Second full pass" and "Physical ECO
trial of the constant-modulus bound") stopped the same way after two
passes. The router's
third iteration rips up every net in the windows around the remaining
violations, and then needs access points of pins on nets that kept their
wires, which a route that starts from kept wires had not computed there;
taking up the wires around the last pin only moves the stop. The
Makefile then took the routed database on unrepaired, as it is written
to, and the run was stopped: with -3.8 ps left, the base revision would
fail sign-off on setup, and the ECO revision and the sign-off runs (about
1 h 45 min) could not change that.

``flow/eco_route.tcl`` now routes the whole block again along its
global-route guides after a stop on a pin's access (commit ``818f35a``):
it checks that every routed signal net keeps its guide (99,525 of 99,525
on ``p17``'s routed database), takes up every signal wire and runs the
router once more, so that every pin gets its access points. No targeted
retry remains unless ``ECO_ROUTE_TRIES`` is raised.

The fallback on ``p17``'s databases
-----------------------------------

Run ``p17b`` ran the repair stage alone again on ``p17``'s build, with
``flow/eco_route.tcl`` of ``818f35a``, from 08:55.

The repair made the same changes as in ``p17`` (53 added, 325 resized,
11,574 nets rerouted), and the first route stopped as before, on the same
pin after 2,322 s. The fallback then took up the wires of all 87,992
routed signal nets (every one with its guide) and routed the block again
in 3,598 s without a stop::

   ECO route: attempt 2 of 2 routed in 3598 s

but the router's passes went 31,330, 5,148, 3,860, 1,454, 1,389 and then
1,388 violations in every pass to the 64th, and it returned with 1,388
violations left (524 end-of-line keep-out, 427 metal spacing, 198
recheck, 132 shorts, 95 end-of-line spacing, 12 cut spacing), many of
them between the supply rails and the clock nets of ``u_sample_in``'s
packing gates on M1 and M2. The incremental route of ``p17`` also stood at
exactly 1,388 after its second pass, so the violations follow the
repaired placement, not the way it is routed; their cause was not read
further in this session. The extraction after it read setup -1.8 ps,
hold +2.9 ps and 12 slew violations (325.5 ps against 320 ps).

So the fallback removes the stop but not the problem, and the stage had
taken the route as good, because the router returns without an error with
violations left. ``flow/eco_route.tcl`` now fails a route that leaves any
violation in its report (empty when none is left, as in ``p15`` and
``p16``), so that the stage goes on unrepaired rather than with a
database that fails DRC. What in the repair's changes makes 1,388
violations that no route removes is the next thing to read.

The rtl check's pair sums
-------------------------

Beside the build, one thread each:

- the block's sign-off configuration holds every clock gate's test enable
  (``scan_en``) at 0 under ``[[inserted]]``. The whole-filter case with
  that hold added (a copy of its configuration in the build folder) fails
  on ``pair_sum[0..5][24]``, the block's six bits, in 94 s; without it,
  every register is proved;
- ``tests/cases/rtl_check_held_filter``, the filter alone at four taps:
  held, ``pair_sum[0][24]`` and ``[1][24]`` differ (40 s); free
  (``check_free.toml``), 1,990 of 1,990 registers proved (28 s);
- the block's synthesized netlist of ``p16`` with ``scan_en`` free (the
  block's configuration without ``[[inserted]]``, written into the build
  folder): the 92 multiplier registers alone differ (466 s), and the six
  pair sums are proved;
- ``tests/cases/rtl_check_constant_mix`` (flip-flops tied low on the
  ungated clock, as ``job_range[26..31]`` of the block controller, the
  only such flip-flops that the filter case lacks): pass, held or free;
  ``rtl_check_hard_pair`` with the hold: pass;
- ``tests/cases/rtl_check_idle_solver`` again: 92 of 819 registers differ
  (33 s), as before.

Holding an input at 0 only narrows what the check compares, so a verdict
of "differ" under the hold, on a netlist that the same check proves equal
without it, is a fault of the check. Both rows in ``signoff/pending`` now
start with ``tool:``, and ``make rtl-standin`` stays as the own check that
stands in.
