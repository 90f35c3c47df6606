Port revision
=============

The port revision removes review finding R14's remaining weakness: in the
released revisions a settings write that needs the bank held by a stopped
channel waits 131,072 core cycles (124 us) and is then acknowledged without
effect, and the register port serves nothing else meanwhile. In the port
revision such a write is rejected at once, with the ordinary acknowledge
latency of 3 ``reg_clk`` edges, and sets ``rejected``, and ``STATUS`` bit 9
(``busy``) shows whether the next settings write would be rejected. ``ID``
reads ``0x4A510003``. The specification (Per-block settings) and the
interface specification (Settings writes in the port revision) give the
outcomes, and say why the write is not held pending: a pending write needs
its address and data in the core and a second source into every flop of
both banks, whose cones would all be patched.

It is a functional ECO of the base revision, not of the ECO revision:
``eco/port.patch`` on a copy of the frozen RTL, ``eco/port_bench.patch`` on
a copy of the bench, and ``eco/bound_eco.tcl`` on the base revision's routed
database, as ``make port-route`` runs it.

Run ``p22a``
------------

``p22a`` is the project's own build of ``1f143f0`` in ``build/``, whose
flow inputs are those of release 1.3's run ``p22`` (record "Shift-mode
crossing through the lockup latch"). On it:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make port-synth`` (282 s)
     - the patched RTL synthesized; no new named register, the 17
       ``u_regs.hold_count`` flops gone
   * - ``signoff run signoff/japura_eq_port.toml --only
       lock,design,bench,coverage,mutants,faults -j 2``
     - all six pass: bench 16 of 16, lines 99.7% and branches 99.2%,
       mutants 28 of 30 and control mutants 18 of 20, faults 10 of 10
   * - The patch on the base revision's final database, first try (140 s)
     - 31 cells added, 17 removed, 1 register input patched
       (``u_regs.rdata_hold[1]/D``): three changed inputs missed
   * - The patch with the new proof (203 s)
     - 4 register inputs patched and proved, 71 cells added, 34 removed,
       0 resized, 0 moved, 197 nets to route
   * - Route of the changed nets, guided nets only
     - stopped after pin access, before the sign-off runs of ``p22``
       started, to keep the memory for them

The first try of the patch found only one changed register input. The
script compares each register input by random words over its leaves, and
the other three changes (``ack_level``, ``rejected`` and ``rdata_hold[9]``)
show only when a settings address, a write, a busy bank and the handshake
state meet, or for one register address, which the words seldom reach.
The script now also proves, by SAT in Yosys, every register input under
the instances that ``ECO_PROVE_INSTANCES`` names (``u_regs.`` for the port
revision), and patches those that differ::

   ECO changed register and port inputs: 1
     u_regs.rdata_hold[1]/D
   ECO inputs that the proof finds changed: 3
     u_regs.ack_level/D
     u_regs.rdata_hold[9]/D
     u_regs.rejected/D
   ECO comparison: 394 inputs under u_regs. proved, 3 of them differ, 6 s
   ECO proof: 4 patched inputs equal the ECO netlist's, 85 leaves, 3 s
   ECO cells: 71 added, 34 removed, 0 resized, 0 moved, 197 nets rerouted

The bound revision keeps its comparison by words alone, so that its
database stays as released. Registers outside the named instances are
still compared by words only; the sign-off command's ``equiv`` check
remains the judge of the whole netlist. The 17 ``hold_count`` flops stay in
place without loads, as the script leaves every base register without a
twin, so that the clock tree keeps its sinks.

Where the ECO route's time goes
-------------------------------

The bound revision's route of its changed nets took 3,525 s in ``p20`` and
1,620 s in ``p22`` on the faster machine, at a 33.6 GB peak, for 533 nets.
Its log in ``p22``:

.. list-table::
   :header-rows: 1

   * - Step
     - Elapsed
     - Result
   * - Pin access, all 649 unique instances
     - 2 min 41 s
     -
   * - Track assignment
     - 15 s
     - 415,312 vertical and 285,010 horizontal wires, every net of the block
   * - Iteration 0 and 1, over the whole die
     - 9 min 34 s and 9 min 13 s
     - 3,194 and 584 violations
   * - Iterations 2 to 4
     - 2 min 28 s, 1 min 48 s and 7 s
     - 498, 4 and 0 violations

The router routes every net that has a global-route guide, and the
database keeps a guide for every net, so the route of 533 changed nets
took up and routed the whole block again along its guides: the track
assignment covers every net, and iterations 0 and 1 alone took 18 min 47 s
of the 23 min 12 s. ``flow/route_session.tcl`` now takes ``ROUTE_GUIDED_ONLY = 1``, with
which every net that keeps its wire drops its guides before the route, so
that the router is given only the nets that the patch took up. It was tried
on ``p22a``'s port database, at 6 threads, beside the sign-off runs of
``p22``::

   route: guides dropped from 97780 nets that keep their wires, 1782 nets to route
   [INFO DRT-0184] Done with 11577 vertical wires in 9 frboxes and 8381 horizontal wires in 6 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:01:12, memory = 11291.32 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:03:11, memory = 23672.29 (MB).

Track assignment shrank from 700,322 wires to 19,958, but iteration 0
still visited the whole die at the pace of a full route (20% in 3 min 11 s
at 6 threads, against 1 min 27 s at 12 in ``p22a``'s own route) and with
its memory, so the worker windows, not the nets to route, set the time.
The run was stopped by a memory guard at 40 GB, which the sign-off runs
beside it shared, so it gave no final time or violation count. The setting
is therefore off for both revisions. The way that the router allows, and
that the closing notes of the sign-off command describe, is to route the
changed nets in a scratch session in which every other net is special,
with its shapes as special wires, and to splice the new wires back; that is
not yet written.

A first ``make port-route`` at 22:40 (11 routing threads, beside CI) found
a fault of the new setting: the route session read ``ROUTE_GUIDED_ONLY``
as a boolean, and the empty value that both revisions' targets pass
stopped it (``expected boolean value but got ""``), so the target fell
back to routing the whole block. That run was stopped. The session now
takes the guided route only when the setting is exactly 1, and the empty
value and 0 were seen to select the ordinary route in ``tclsh``. Without
the fix the bound revision's ECO would also have routed its whole block
in the next ``make signoff``.

Not done
--------

- The port revision's route, GDS, own checks and sign-off run, and its
  views. The three-revision ``make signoff`` has not run, so release 1.4
  is not named.
- A route of the changed nets alone: the guided route did not cut the
  time as far as it ran, and the scratch session with special nets is
  not written. The bound revision's ECO route stays at 1,620 s on this
  machine, and the three revisions are expected to fit six hours there
  (``p21`` built two in 2 h 31 min), which the three-revision run has
  still to show.
- The bench's run time in CI with the port revision's bench.
