Release run with the own checks in turn
=======================================

Run ``p19`` (record "Tuning in place before the repair") built both
revisions in one ``make signoff``, but the ECO revision's sign-off run in
it was killed by the memory limit, so its verdict came from a run of its
own on the same build. This record gives the two changes that followed
and run ``p20``, ``make signoff`` as one target on a clean checkout of
``9f86b46``.

The changes
-----------

Commit ``3bb2b5d``: ``flow/tune_swap.tcl`` counted the signal nets that
had wires before and after the swaps, so a net whose wire was emptied or
cut in part would have passed. The step now keeps each routed net's count
of wire shapes and of path codes and compares them net by net, and it
names the first net that differs. A second test-only setting,
``TUNE_SWAP_EMPTY_WIRE``, replaces a net's wire with an empty one. On
``p19``'s routed base database (``base/5_route.odb``) with ``p19``'s swap
list, at one thread, in a folder of its own::

   tune_swap: 3 cells swapped, all 99525 routed signal nets keep their wires unchanged
   (TUNE_SWAP_DROP_WIRE=_000001_)
   Error: tune_swap.tcl, 106 tune_swap: of 99525 routed signal nets, 1 lost their wires and 0 have other wires (first _000001_) after the swaps
   (TUNE_SWAP_EMPTY_WIRE=_000001_)
   Error: tune_swap.tcl, 104 tune_swap: of 99525 routed signal nets, 0 lost their wires and 1 have other wires (first _000001_) after the swaps

The database that the first run wrote is the same file as ``p19``'s tuned
database. The step of ``71abe82``, given the same emptied wire by an
edited copy, passed it ("all 99525 routed signal nets keep their wires").
A wire cut in part was not made in a test; it would change the same counts.

Commit ``9f86b46``: ``make signoff`` ran both sign-off runs and both
revisions' own checks side by side. With a views run besides, the kernel
killed the ECO revision's sign-off run (``p19``). Memory in use, sampled
every 20 s with ``free``, stayed at or under 22.6 GB while the ECO
revision's sign-off ran alone on ``p19``'s build, and the detailed route
of ``p20`` peaked at 34.2 GB. The two own checks now run one after the
other, at two threads each, beside the two sign-off runs, which take
longer (about 30 minutes for each own check against about 70 for a
sign-off run).

Run ``p20``
-----------

``make signoff`` as one target on a fresh clone of ``9f86b46``, whose
``build/`` was an empty folder, 10 threads for every stage and 12 for
detailed routing, from 02:34:53 on 2026-12-22. The ECO revision's
sign-off run on ``p19``'s build ran beside its first 53 minutes, and CI
beside its first 25, which made synthesis, the floorplan and placement
slower than in ``p19``.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``p20``
     - ``p19``
     - Result in ``p20``
   * - Synthesis, base and ECO revision side by side
     - 608 s and 606 s
     - 388 s and 384 s
     - a sign-off run and CI beside it
   * - Floorplan, placement and scan, clock tree
     - 177 s, 1,104 s, 636 s
     - 89 s, 889 s, 744 s
     -
   * - Global and detailed route
     - 6,819 s
     - 7,099 s
     - passes 29,809, 3,708, ... 1 and 0 violations as in ``p19``; 34.2 GB
       peak
   * - Extraction, tuning in place (finding, applying, extraction),
       judgement
     - 213 s; 175, 6 and 179 s; 119 s
     - 153 s; 146, 5 and 176 s; 140 s
     - 3 swaps, setup -3.8 to +5.4 ps, hold +1.8 ps, "all 99525 routed
       signal nets keep their wires unchanged"; no repair route
   * - Fill, final report, GDS
     - 406 s and 19 s
     - 433 s and 24 s
     - base GDS at 05:29:14, 2 h 54 min after the start
   * - ECO revision: patch
     - 220 s
     - 225 s
     - 276 cells added, 114 removed, 0 resized, 0 moved, 533 nets rerouted
   * - ECO revision: route of the changed nets, in a session of its own
     - 3,525 s
     - 3,435 s
     - passes 3,194, 584, 498, 4 and 0 violations; 34.0 GB peak
   * - ECO revision: extraction, tuning, fill, GDS
     - 255 s; 201, 6 and 208 s; 473 s and 29 s
     - 178 s; 190, 5 and 177 s; 415 s and 23 s
     - 1 swap (``u_regs.current_bank``), setup +0.1 to +5.3 ps, hold
       +2.6 ps; ECO GDS at 06:51:13, 4 h 16 min after the start
   * - Own checks, base then ECO revision, at 2 threads each
     - 1,419 s and 1,230 s
     - 1,833 s and 1,801 s, side by side
     - both exit 0

The final databases and netlists of both revisions are the same files as
``p19``'s (``6_final.odb`` and ``6_final.v`` compared byte by byte). The
SPEF differs in its date line and the written SDC in the order of the
macro derate lines.

The own checks give the same figures as in ``p19``::

   base revision
   CLOCK SS insertion 229.2 to 294.5 ps, skew 65.3 ps      (routed)
   CLOCK TT insertion 180.8 to 236.5 ps, skew 55.7 ps
   CLOCK FF insertion 155.9 to 209.1 ps, skew 53.2 ps
   CLOCK SS insertion 244.5 to 308.3 ps, skew 63.8 ps      (after the tree, review finding R10)
   LOOP reserved_stage               worst setup slack    722.6 ps
   LOOP tap_loop                     worst setup slack      5.4 ps
   LOOP carrier_loop                 worst setup slack     19.7 ps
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
   PASS SLVT share: 6934 of 99560 cells (7.0%), at most 32%
   PASS chain balance: lengths 1341 to 1345, 0.3% apart, 10% allowed
   sim_scan_shift: PASS, all 8 chains shift the pattern after their traced length and parity
   BENCH PASS
   check_rtl_registers: PASS, all 98 registers equal the RTL under the stated equivalences

Memory in use while the two sign-off runs and the own checks ran reached
44.1 GB once (06:59:30, in the sign-off runs' first ten minutes, when
both ran their routing checks in OpenROAD sessions of about 7 GB each)
and stayed under 34 GB from 07:10 to the end. The plan fits the machine's 47 GB
with little to spare, so nothing else may run beside it.

Sign-off
^^^^^^^^

Both runs started at 06:51:13, beside the own checks. ``make signoff``
ended at 07:54:56, 5 h 20 min after the start, with an error, since
``--release`` fails on an open row::

   japura_eq (3,677 s)
   FAIL  rtl          5 of 6 items passed, 3652 s
   SIGNOFF FAIL japura_eq (not signed off): 28 passed; failed: rtl; not applicable: lock, frozen, antenna, levels, faults

   japura_eq_eco (3,823 s)
   FAIL  rtl          5 of 6 items passed, 3746 s
   SIGNOFF FAIL japura_eq_eco (not signed off): 28 passed; failed: rtl; not applicable: lock, antenna, rebuilt, levels, faults

``rtl`` failed in each revision on the same 98 registers as before, under
its open row that starts with 'tool:' (signoff 1.6d), and the register
proof of the own checks proved all 98. ``lock`` was not applicable, since
the clone had no locked limits beside it; ``signoff lock`` in the
project's own checkout read LOCK PASS. Every other check passed, the
ECO revision's frozen table and its 400-cell goal among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
   * - Setup, SS / TT / FF, functional mode
     - +5.4 / +246.2 / +313.2 ps
     - +5.3 / +246.0 / +313.0 ps
   * - Hold, SS / TT / FF
     - +2.2 / +8.4 / +7.4 ps
     - +3.7 / +8.3 / +8.0 ps
   * - Clock skew, clock slew
     - 46.5 ps, 29.7 ps
     - 46.7 ps, 29.7 ps
   * - Power, workload at TT; IR drop
     - 107.9 mW (89.8 mW the macros' estimate); 2.31%
     - 107.9 mW; 2.31%
   * - Mutants, control mutants; lines, branches
     - 28 of 30, 18 of 20; 99.7%, 99.2%
     - 28 of 30, 18 of 20; 99.7%, 99.2%
   * - Placed cells, DRC, router violations
     - 99,398; 0; 0
     - 99,560; 0; 0

These equal ``p19``'s sign-off figures. Release 1.2 is ``9f86b46``, the
first commit whose ``make signoff`` ran to its end as one target with
both revisions' verdicts. Views were not written from ``p20``; its final
databases are ``p19``'s, whose views the integration notes give.

Not done: no views or pictures from ``p20`` (the same databases as
``p19``'s), and a wire cut in part was not tried on the tuning step.
