Tuning in place before the repair
=================================

Run ``p18`` (record "Repair route in a session of its own") spent 1 h 44
min after its route on the repair of the routed database and the route of
the whole block that follows it (709 s and 5,551 s), to close -3.8 ps of
setup on 4 endpoints, with hold and the electrical limits already met; the
extraction after that route then read -4.5 ps on another endpoint, which a
tuning step by threshold voltage closed with 3 swaps and no new wire. On
this machine a ``make signoff`` of both revisions with that flow takes
about 7 hours. This record moves the tuning ahead of the repair, so that
the repair and its route run only when swaps in place cannot close the
routed block, and gives the clean-checkout run of that flow (``p19``).

The change
----------

Commit ``36ed9f1``: ``make route-eco`` extracts the routed database as
before, copies it as the variant ``closed``, runs the tuning step on it
(``ECO_STEP=tune`` finds the swaps on the routed parasitics with a 5 ps
setup margin, ``flow/tune_swap.tcl`` applies them in a session of its own
and the database is extracted again), and then judges the result
(``ECO_STEP=judge``: setup at least the 5 ps tune margin, hold met, no
electrical violation, read on that extraction). If the judgement passes,
the tuned database is the result. If not, ``make route-eco-repair`` runs
the path that ``p18`` ran, from the routed database: the repair with its
10 ps setup and 25% slew margins, the route of the whole block in a
session of its own, the extraction and the tuning.

The 5 ps margin of the tuned database against the repair's 10 ps: the
repair's margin is for the route after it, which moves every path (``p18``
moved one endpoint by 14.5 ps); a swap of threshold voltage moves no wire,
and the extraction after it reads what sign-off reads (``p18c``: +9.21 ps
in the flow's extraction, +9.2 ps in sign-off's).

``make signoff`` now runs its prerequisites with two make jobs, so that the
ECO revision's synthesis (414 s in ``p18``) runs beside the base
revision's flow; ORFS's own make stays at one job.

Probe ``p18d``
--------------

The tuning step and the judgement of ``36ed9f1`` on ``p18``'s routed
database (``base/5_route.odb``, the route before any repair), with
``p18``'s extraction of it, 10 threads, in a folder of its own::

   ECO tune: 3 cells swapped to another threshold voltage, setup -3.8 to 5.4 ps, hold 1.8 ps, 0 electrical violations
   tune_swap: _093510_ INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_SL
   Error: tune_swap.tcl, 52 tune_swap: no cell u_filter.error_copy[2][15]$_DFF_P_ or no master SDFHx1_ASAP7_75t_SL
   ECO judge: repair needed, 0 electrical violations
   Error: route_eco.tcl, 75 judge: setup -3.8 ps against a 5.0 ps margin, hold 1.8 ps, 0 electrical violations

``flow/tune_swap.tcl`` read each line of the swap list as a Tcl list,
which drops the backslashes of the escaped bus bits that the database
keeps in the cell's name (``u_filter.error_copy\[2\]\[15\]$_DFF_P_``),
so it found no such cell and failed, and the judgement then failed on the
untouched database, as it should, which would have sent the run into the
repair. ``p18c``'s three swaps had no bus bit in their names. Commit
``71abe82`` splits each line at white space. The first ``make signoff``
of ``36ed9f1`` (started 20:19) was stopped in its placement and started
again at ``71abe82``. The probe again with the fix::

   ECO tune: 3 cells swapped to another threshold voltage, setup -3.8 to 5.4 ps, hold 1.8 ps, 0 electrical violations
   tune_swap: _093510_ INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_SL
   tune_swap: u_filter.error_copy\[2\]\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
   tune_swap: u_filter.error_copy\[2\]\[19\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
   tune_swap: 3 cells swapped, all 99525 routed signal nets keep their wires
   ECO after:  worst slack max 5.4, worst slack min 1.8, tns max 0.0
   ECO judge: repair not needed, 0 electrical violations

Finding the swaps took 165 s, applying them 6 s, the extraction 165 s and
the judgement 109 s: 7 min 25 s against the 1 h 48 min of the repair, its
route and its extraction in ``p18``. The three cells are the launch flops
of the path that ``p18`` read at -3.8 ps and an inverter on it. Hold stays
at +1.8 ps, as before the tuning: the repair of ``p18`` had raised it to
+7.7 ps with 49 hold buffers, which this path does not add, since hold was
met.

The wire-keeping check of ``flow/tune_swap.tcl`` had not been seen to
fail (record "Repair route in a session of its own"). Commit ``ca2c2e6``
adds a test-only setting, ``TUNE_SWAP_DROP_WIRE``, that takes up one
net's wires after the swaps. On ``p18d``'s tuned database with the same
list and ``TUNE_SWAP_DROP_WIRE=_023343_`` (the output of the swapped
inverter)::

   Error: tune_swap.tcl, 71 tune_swap: 99525 signal nets had wires before the swaps and 99524 after

and no database was written; without the setting the same run passed.
The check counts nets with wires, so it would not see a net whose wires
were cut in part; no swap made in the database has done that.

Run ``p19``
-----------

``make signoff`` as one target on a fresh clone of ``71abe82``, whose
``build/`` was an empty folder, 10 threads for every stage and 12 for
detailed routing, from 20:31:45 on 2026-12-21, on the machine of ``p18``.
CI ran beside it for its first 20 minutes (synthesis to the clock tree),
which made placement and the clock tree slower than in ``p18``; every
database through the detailed route was the same file as ``p18``'s (the
stage logs' checksums of ``3_place``, ``4_1_cts`` and ``5_2_route``
agree), and the detailed route's passes were the same (29,809, 3,708,
2,457, 100, 2, 1, 1 and 0 violations).

.. list-table::
   :header-rows: 1

   * - Stage
     - ``p19``
     - ``p18``
     - Result in ``p19``
   * - Synthesis, base and ECO revision side by side
     - 388 s and 384 s
     - 350 s, and 414 s after the base revision's GDS
     -
   * - Floorplan
     - 89 s
     - 87 s
     -
   * - Placement and scan
     - 889 s
     - 703 s
     - CI beside it
   * - Clock tree
     - 744 s
     - 539 s
     - CI beside it for its first minutes
   * - Global and detailed route
     - 7,099 s
     - 7,458 s
     - detailed route 5,449 s, 33.7 GB peak, 0 violations
   * - Extraction and judgement of the routed block
     - 153 s
     - 181 s
     - setup -3.8 ps on 4 endpoints (``u_correlator.select_q[0][10]``),
       hold +1.8 ps, 0 electrical violations
   * - Tuning in place: swaps, applying them, extraction, judgement
     - 146 s, 5 s, 176 s, 140 s
     - repair 709 s, route of the whole block 5,551 s, extraction 228 s,
       then tuning 176, 7 and 181 s (``p18c``)
     - 3 swaps as in ``p18d``; setup +5.4 ps, hold +1.8 ps, 0 electrical
       violations; judgement passed, so no repair and no new route
   * - Fill, final report, GDS
     - 433 s and 24 s
     - 446 s and 23 s
     -
   * - ECO revision: patch
     - 225 s
     - 248 s
     - 276 cells added, 114 removed, 0 resized, 0 moved (at most 400), 533
       nets rerouted, 2,672 wires taken up; the six flops on leaves
       ``clknet_leaf_96_clk_regs`` and ``clknet_leaf_168_clk_regs``;
       reserved stage 24.5 ps by the patch's estimate
   * - ECO revision: route of the changed nets, in a session of its own
     - 3,435 s
     - stopped in it at 17:28
     - passes 3,194, 584, 498, 4 and 0 violations, routed in 3,366 s at
       the first attempt, so the whole-block route was not needed
   * - ECO revision: extraction, tuning (swaps, applying, extraction)
     - 178 s; 190, 5 and 177 s
     -
     - setup +0.1 ps (``u_regs.solver_max[10]``), hold +2.6 ps; 1 swap
       (``u_regs.current_bank``, SDFHx1 from L to SL), setup +5.3 ps
       (``u_filter.gen_lane[11].u_lane.update_sum[14]``), hold +2.6 ps,
       all 99,687 routed signal nets kept their wires

Beside the ECO revision's route, ``make -o gds views-base NUM_CORES=2``
(963 s) wrote the base revision's views from ``p19``'s final database,
one corner to a session::

   write_views: SS setup worst 5.37 ps, from inputs 187.00 ps, to outputs 246.30 ps
   write_views: SS hold  worst 2.25 ps, from inputs 2.25 ps, to outputs 99.40 ps
   write_views: TT setup worst 246.23 ps, from inputs 270.80 ps, to outputs 322.16 ps
   write_views: TT hold  worst 8.43 ps, from inputs 8.43 ps, to outputs 66.97 ps
   write_views: FF setup worst 313.24 ps, from inputs 313.24 ps, to outputs 366.62 ps
   write_views: FF hold  worst 7.35 ps, from inputs 7.35 ps, to outputs 49.98 ps
   write_views: PASS, every view written to build/flow/views

and ``make -o gds pictures`` drew ``doc/images/japura_eq_units.png`` and
``doc/images/japura_eq_congestion.png`` again from it (5 GCells full, 0
over capacity, mean 53.1%).

The own checks, beside the two sign-off runs (``own_checks.log``, base
revision 1,833 s at 2 threads, ECO revision 1,801 s at 1 thread, both
exit 0)::

   base revision
   CLOCK SS insertion 229.2 to 294.5 ps, skew 65.3 ps      (routed)
   CLOCK TT insertion 180.8 to 236.5 ps, skew 55.7 ps
   CLOCK FF insertion 155.9 to 209.1 ps, skew 53.2 ps
   CLOCK SS insertion 244.5 to 308.3 ps, skew 63.8 ps      (after the tree, review finding R10)
   LOOP reserved_stage               worst setup slack    722.6 ps
   LOOP tap_loop                     worst setup slack      5.4 ps
   LOOP carrier_loop                 worst setup slack     19.7 ps
   PASS utilization: 55.8% of the core, 53% to 60% allowed
   PASS SLVT share: 6922 of 99398 cells (7.0%), at most 32%
   PASS chain balance: lengths 1341 to 1342, 0.1% apart, 10% allowed
   sim_scan_shift: PASS, all 8 chains shift the pattern after their traced length and parity
   BENCH PASS
   check_rtl_registers: PASS, all 98 registers equal the RTL under the stated equivalences

   ECO revision
   CLOCK SS insertion 229.4 to 296.4 ps, skew 66.9 ps
   CLOCK TT insertion 180.9 to 236.9 ps, skew 56.0 ps
   CLOCK FF insertion 156.1 to 209.6 ps, skew 53.5 ps
   LOOP reserved_stage               worst setup slack     51.9 ps
   LOOP tap_loop                     worst setup slack      5.3 ps
   LOOP carrier_loop                 worst setup slack     19.8 ps
   PASS utilization: 55.9% of the core, 53% to 60% allowed
   PASS SLVT share: 6934 of 99560 cells (7.0%), at most 32%
   PASS chain balance: lengths 1341 to 1345, 0.3% apart, 10% allowed
   sim_scan_shift: PASS, all 8 chains shift the pattern after their traced length and parity
   BENCH PASS
   check_rtl_registers: PASS, all 98 registers equal the RTL under the stated equivalences

``make -o eco-gds views-eco NUM_CORES=2`` (1,192 s, beside the sign-off
runs) wrote the ECO revision's views::

   write_views: SS setup worst 5.29 ps, from inputs 187.17 ps, to outputs 245.32 ps
   write_views: SS hold  worst 3.71 ps, from inputs 3.71 ps, to outputs 98.71 ps
   write_views: TT setup worst 246.04 ps, from inputs 269.41 ps, to outputs 322.87 ps
   write_views: TT hold  worst 8.29 ps, from inputs 8.29 ps, to outputs 67.94 ps
   write_views: FF setup worst 313.02 ps, from inputs 313.02 ps, to outputs 366.19 ps
   write_views: FF hold  worst 7.95 ps, from inputs 8.42 ps, to outputs 49.84 ps
   write_views: PASS, every view written to build/eco/views

Sign-off
^^^^^^^^

The base revision's ``signoff run signoff/japura_eq.toml --release``, from
00:40:41 to 01:52 (4,282 s), beside the ECO revision's, the own checks and
the ECO views::

   FAIL  rtl          5 of 6 items passed, 4140 s
           fail registers: 98 of 11181 registers' next states differ from the RTL: u_filter.pair_sum[0][24], ... [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 4262 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL japura_eq (not signed off): 28 passed; failed: rtl; not applicable: lock, frozen, antenna, levels, faults

``rtl`` failed on the same 98 registers as in ``p14`` to ``p16`` and
``p18c``, under its open row, which starts with 'tool:' (signoff 1.6d);
``make rtl-standin`` in the own checks proved all 98 equal to the RTL.
``lock`` was not applicable because the clone was not in the project's
place beside the locked limits, so the command found nothing to compare;
``signoff lock`` in the project's own checkout read "0 of
1 locked files are missing or changed, LOCK PASS". Every other check
passed, among them ``drc`` (0 violations), ``lvs``, ``routing``,
``parasitics``, ``slack`` (36 of 36), ``electrical`` (worst slew 268.6 ps
at FF against 320 ps), ``gatesim`` (24 of 24) and ``mutants``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``p19``, base revision
     - ``p18c``
   * - Setup, SS / TT / FF, functional mode
     - +5.4 / +246.2 / +313.2 ps
     - +9.2 / +241.5 / +313.2 ps
   * - Hold, SS / TT / FF
     - +2.2 / +8.4 / +7.4 ps
     - +28.5 / +19.8 / +7.7 ps
   * - Clock skew, clock slew
     - 46.5 ps, 29.7 ps
     - 47.2 ps, 31.2 ps
   * - Power, workload at TT; IR drop
     - 107.9 mW (89.8 mW the macros' estimate); 2.31%
     - 107.9 mW; 2.31%
   * - Placed cells, wire length
     - 99,398; 517,136 um
     - 99,507; 517,262 um

Hold at SS fell from +28.5 ps to +2.2 ps because ``p18``'s repair had
added 49 hold buffers for its 15 ps hold margin, and the tuning in place
adds none; +2.2 ps is the routed block's own hold slack, met, and the
thinnest margin of the release.

The ECO revision's ``signoff run signoff/japura_eq_eco.toml --release``
was killed by the kernel's out-of-memory killer at 00:53, after 774 s
(``Out of memory: Killed process 26265 (python3) ... anon-rss:10553100kB``),
with five checks passed. At that time the base revision's sign-off run,
both own checks and ``make -o eco-gds views-eco``, started by hand at
00:42, were running beside it; the views run is not part of ``make
signoff`` and added to the load. ``make signoff`` then exited with an
error. A second run of it, started by hand at 01:53 on the same build
with 12 jobs, ended with the session before it finished. The third, in
the next session, ran alone on ``p19``'s build (``signoff run
signoff/japura_eq_eco.toml --release -j 6 --out build/eco/flow/signoff``,
from 02:17:55 to 03:28:01 on 2026-12-22, 4,206 s; the first 17 minutes
of ``make signoff`` of ``9f86b46`` and CI ran beside it)::

   FAIL  rtl          5 of 6 items passed, 4166 s
           fail registers: 98 of 11187 registers' next states differ from the RTL: u_filter.pair_sum[0][24], ... [open: tool: ...]
   PASS  frozen       5 of 5 items passed, 584 s
           note: clock_tree: frozen.except allows 6 changes
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL japura_eq_eco (not signed off): 28 passed; failed: rtl; not applicable: lock, antenna, rebuilt, levels, faults

The registers that ``rtl`` reports as differing are the same as in the
base revision's run (the two ``points.txt`` files agree line by line), so
the ECO revision's row in ``signoff/pending`` covers them, and ``make
rtl-standin-eco`` proved all 98 in its own checks. ``lock`` was not
applicable for the reason given above.

.. list-table::
   :header-rows: 1

   * - Figure, ECO revision
     - ``p19``
     - ``p16`` (release 1.0)
   * - Setup, SS / TT / FF, functional mode
     - +5.3 / +246.0 / +313.0 ps
     - +2.9 ps at SS
   * - Hold, SS / TT / FF
     - +3.7 / +8.3 / +8.0 ps
     - +3.3 ps, the worst of all
   * - Clock skew, clock slew
     - 46.7 ps, 29.7 ps
     -
   * - Power, workload at TT; IR drop
     - 107.9 mW; 2.31%
     - 107.9 mW
   * - Mutants, control mutants; lines, branches
     - 28 of 30, 18 of 20; 99.7%, 99.2%
     -
   * - Placed cells, ECO cells added or moved
     - 99,560; 276
     - 276

Alone on the machine the run's memory in use stayed at or under 22.6 GB
(sampled every 20 s with ``free``, with three OpenROAD sessions of about
3 GB each beside it for its first ten minutes), so the two revisions'
sign-off runs with both own checks and a views run beside them exceeded
the machine's 47 GB. Commit ``9f86b46`` runs the two own checks one after
the other in ``make signoff``, beside the two sign-off runs, which take
longer.
