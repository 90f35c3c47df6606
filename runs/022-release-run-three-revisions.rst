Release run of three revisions
==============================

The port revision (record "Port revision") had been synthesized, benched
and patched into the base revision's routed database, but not routed. This
record routes it, writes its main figures into ``runs/signoff.csv``, and
runs the three-revision ``make signoff`` for the first time.

Run ``p23a``: the port revision in the project's own build
----------------------------------------------------------

``make -o gds -o eco-gds port`` on commit ``643a992`` in ``build/``, whose
base revision is ``p22a``'s build (its routed database is byte-identical to
``p22``'s and ``p23``'s, by ``sha1sum``), from 23:08 to 23:48 on
2026-12-22, beside the first half hour of ``p23``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - ``port-synth``
     - 257 s
     - the patched RTL synthesized
   * - ``port-route``: the patch (``eco/bound_eco.tcl``)
     - 185 s
     - 4 register inputs patched and proved, 71 cells added, 34 removed,
       0 resized, 0 moved, 197 nets rerouted (1,585 wires destroyed);
       reserved stage 761.9 ps and tap loop 52.2 ps after the patch,
       before routing
   * - ``port-route-changed``: route session of the changed nets
     - 1,477 s
     - routed with no violation in 1,435 s, 33.3 GB peak
   * - ``port-route-after``, tuning
     - 114 s and 81 s
     - setup +5.3 ps, hold +3.0 ps (the flow's SS figures); no swap,
       since setup meets the tuning's 5 ps margin
   * - ``port-finish``, ``port-gds``
     - 241 s and 11 s
     - GDS written

The route of the changed nets took its time here:

.. list-table::
   :header-rows: 1

   * - Step
     - Elapsed
     - Result
   * - Pin access, all 632 unique instances
     - 2 min 35 s
     -
   * - Track assignment
     - 13 s
     - 414,358 vertical and 284,289 horizontal wires, every net of the
       block
   * - Iterations 0 and 1, over the whole die
     - 8 min 25 s and 8 min 17 s
     - 2,298 and 503 violations
   * - Iterations 2 to 4
     - 2 min 6 s, 2 min 0 s and 7 s
     - 453, 4 and 0 violations

As in the bound revision's route (record "Port revision"), iterations 0
and 1 over the whole die take 16 min 42 s of the 20 min 57 s of detailed
routing, since every net keeps its guide.

``make own-checks-port-run NUM_CORES=2`` on that build passed every
check (00:00 to 00:07): floorplan, scan and SLVT (6,924 of 99,435 cells,
7.0%), clock insertion and skew at SS, TT and FF (SS 229.4 to 296.4 ps,
skew 66.9 ps), the loops (reserved stage 722.7 ps, tap loop 5.3 ps,
carrier loop 19.4 ps), the scan shift simulation (8 chains of 1,341 and
1,342 flops, all shifting), the four-state run and the register proof
(98 of 98).

``signoff run signoff/japura_eq_port.toml --record --only ...`` then wrote
the port revision's 17 main figures into ``runs/signoff.csv`` (commit
``8ad977b``), in two runs beside ``p23`` (``bench,size,placement,frozen,goals``
and ``routing,power,slack,constrained,exceptions``, all ten checks passed):
setup +5.305 ps, hold +2.936 ps, 107.91 mW, 517,959 um of wire, 22
exceptions over 1,347 endpoints, 71 cells added or moved. A first run of
all ten at once was stopped by a memory guard at 00:13, while ``p23``'s
detailed route held 31 GB, and gave no figure.

Run ``p23``: ``make signoff`` of three revisions on a clean checkout
--------------------------------------------------------------------

``make signoff`` on a fresh clone of ``643a992`` in ``/work/p23``, with
the locked limits beside it and an empty ``build/``, started at 23:21 on
2026-12-22. At 01:09, while the ECO revision's route ran and before any
sign-off run began, the clone was fast-forwarded to a commit that adds
only the port revision's rows to ``runs/signoff.csv`` and its row to
``signoff/pending`` (``git diff --stat`` against ``643a992``: those two files),
neither of them an input of any build stage. The build stages therefore
ran the files of ``643a992``, and the sign-off runs and own checks read
those of that commit, which equal them but for those two files. The
commits that ``p23`` read, named ``252d57c`` and ``a27eab1`` in its logs,
were lost with the machine that ran it, before they reached the
repository; ``8ad977b`` and ``19b4e95`` carry the same two changes,
recovered from that machine's checkout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Wall time
   * - Base revision: synthesis, floorplan, placement, tree
     - 23:41
     - 264 + 65 + 536 + 359 s
   * - Base revision: global and detailed route
     - 00:35
     - 3,197 s
   * - Base revision: tuning, fill, final report, GDS
     - 00:48
     - 3 swaps by threshold voltage, no repair needed at the judge; GDS
       at 1 h 27 min
   * - ECO revision: patch, route of the changed nets, tuning, GDS
     - 01:29
     - 157 + 1,675 + 121 + 245 s, one swap; GDS at 2 h 8 min
   * - Port revision: patch, route of the changed nets, tuning, GDS
     - 02:04
     - 182 + 1,473 + 111 + 81 + 242 s, no swap; GDS at 2 h 43 min
   * - Own checks of the base, ECO and port revisions, one after the other
     - 02:37
     - 710, 640 and 609 s
   * - Sign-off runs of the base and ECO revisions, side by side
     - 02:41 and 02:42
     - 2,215 and 2,302 s
   * - Sign-off run of the port revision, after the ECO revision's
     - 03:27
     - 2,643 s; ``make signoff`` ended at 4 h 5 min

The three final databases are byte-identical to the earlier builds: the
base revision's and the ECO revision's to ``p22``'s, and the port
revision's to ``p23a``'s (``sha1sum`` of ``6_final.odb``; the GDS files
differ only in their time stamps, 1,880 bytes of 133,496,072). The
port revision's route of its changed nets ended with no violation after
the same counts as in ``p23a`` (2,298 violations after iteration 0).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Revision
     - Command
     - Verdict
   * - Base
     - ``signoff run signoff/japura_eq.toml --release`` (2,215 s)
     - SIGNOFF FAIL, 29 passed; failed: ``rtl`` (its 'tool:' row, the
       same 98 registers); ``lock`` and ``record`` (18 of 18) passed
   * - ECO
     - ``signoff run signoff/japura_eq_eco.toml --release`` (2,302 s)
     - SIGNOFF FAIL, 29 passed; failed: ``rtl`` (its 'tool:' row); the
       frozen table, the 400-cell goal and ``record`` passed
   * - Port
     - ``signoff run signoff/japura_eq_port.toml --release`` (2,643 s)
     - SIGNOFF FAIL, 30 passed; failed: ``rtl`` (its 'tool:' row): the
       list of differing registers equals the base revision's of ``p22``
       line for line; the frozen table (pins, pin order, outline, clock
       tree), the 400-cell goal, ``faults`` (10 of 10), ``record`` (19 of
       19), ``equiv``, ``gatesim``, ``drc`` and ``lvs`` passed
   * - Base, own checks
     - ``make own-checks-run`` (710 s)
     - all pass; 308.3 ps after the tree, routed SS 294.5 ps and skew
       65.3 ps
   * - ECO, own checks
     - ``make own-checks-eco-run`` (640 s)
     - all pass
   * - Port, own checks
     - ``make own-checks-port-run`` (609 s)
     - all pass: scan shift on the port revision's database (8 chains),
       the four-state run and the register proof (98 of 98)

``make signoff`` exits with an error, since ``--release`` fails on an open
row. Each revision fails on its ``rtl`` row alone.

The port revision against the base revision
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision (``p23``)
     - Port revision (``p23``)
   * - Cells added, removed, moved, resized
     -
     - 71, 34, 0, 0 (the patch's log and sign-off's ``frozen``)
   * - Nets
     -
     - 197 taken up by the patch (1,585 wires destroyed); 1,710 with
       other wires than the base revision's at sign-off
   * - Tap loop, SS, routed
     - 5.4 ps
     - 5.3 ps (52.2 ps after the patch, before routing)
   * - Carrier loop, SS, routed
     - 19.7 ps
     - 19.4 ps
   * - Reserved ECO stage, SS, routed
     - 722.6 ps
     - 722.7 ps (761.9 ps after the patch, before routing)
   * - Setup at SS, TT, FF (sign-off)
     - +5.367, +246.2, +313.2 ps
     - +5.305, +246.0, +312.2 ps
   * - Hold at SS, TT, FF (sign-off)
     - +2.247, +8.4, +7.4 ps
     - +2.936, +9.3, +7.5 ps
   * - Shift mode setup at SS
     - +4,871 ps
     - +4,871 ps
   * - Clock insertion and skew, routed SS
     - 229.2 to 294.5 ps, 65.3 ps
     - 229.4 to 296.4 ps, 66.9 ps
   * - Power (workload, TT), IR drop
     - 107.9 mW, 2.31%
     - 107.9 mW, 2.31%
   * - Synthesized cells (sign-off ``size``)
     - 97,034
     - 96,249
   * - Exceptions, excepted endpoints
     - 22 over 1,350
     - 22 over 1,347

The port revision's routed loop figures differ from the base revision's
by up to 0.3 ps because the route of the changed nets moves neighbouring
wires (1,710 nets differ), not because either loop's logic changed: the
patch touched only ``u_regs``.

``make -o port-gds views-port`` in the same clone, beside the port revision's sign-off run, wrote the port
revision's views, one corner to a session (159, 148 and 145 s): SS setup 5.30 ps and
hold 2.94 ps, TT 246.04 and 9.27 ps, FF 312.17 and 7.47 ps, the sign-off
run's figures. ``scripts/eco_picture.py`` drew the changed cells of both
ECO revisions (``doc/images/japura_eq_port_cells.png`` from ``p23a``'s
port database, which ``p23`` rebuilt byte for byte, and
``doc/images/japura_eq_eco_cells.png`` from ``p23``'s ECO database).

.. image:: ../doc/images/japura_eq_port_cells.png

The ECO route's time, before and after
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Revision
     - Route of the changed nets
     - Machine
   * - ``p20``
     - ECO (bound)
     - 3,525 s
     - the slower machine of releases 1.0 to 1.2
   * - ``p22``
     - ECO (bound)
     - 1,620 s
     - this machine
   * - ``p23``
     - ECO (bound)
     - 1,675 s
     - this machine
   * - ``p23a``, ``p23``
     - port
     - 1,477 s and 1,473 s
     - this machine

The cut from 3,525 s to about 1,650 s came with the faster machine, not
with a change of the route: with ``ROUTE_GUIDED_ONLY`` off, as both
revisions run it, the route session routes as in release 1.2.
Its cause is measured (record "Port revision" and the table of ``p23a``
above): the router takes up every net that keeps a global-route guide,
and the database keeps one for every net, so iterations 0 and 1 walk the
whole die, 16 to 19 minutes of each ECO route. The guided-only route
tried in ``p22a`` did not shorten those passes, and the scratch session
with every unchanged net made special is not written. With both ECO
routes at about 25 minutes, the three revisions fit one ``make signoff``
in 4 h 5 min, so it was not split.

Not done
--------

- The route of the changed nets alone, which would cut each ECO route to
  the nets that the patch took up.
- The block is not signed off: each revision's ``rtl`` row stays open.
- The base and ECO revisions' views were not written again; their
  databases are ``p22``'s and ``p19``'s, whose views the records give.
