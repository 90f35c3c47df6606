Clock tree with balanced gated branches
=======================================

Runs ``p12d``, ``p12e`` and ``p12f``: the tree step (``do-cts``) on the placed
database of run ``p12c`` (commit ``4c3573d``), with the flow of commit
``309e1a4`` in its three stages of development, 8 threads. They answer the
record "First clock tree trial", whose repair stalled at -54.5 ps because
registers behind clock gates were clocked up to 70 ps early.

Cause
-----

The tree builder puts the 54 clock gates on a tree of their own (3 levels)
and the 3,138 ungated registers on another (4 to 5 levels), then delays the
register tree to match the gates' clock pins. The gates' own trees below
them are not counted, so the gated registers came out early. The p12c tree
read at SS, per gate (mean arrival of its registers, placement parasitics)::

   Ungated registers: mean arrival 383.3 ps
   Before: gate u_correlator.u_pilot_gate.u_icg mean arrival 315.8 ps
   Before: gate u_correlator.gen_group\[3\].u_add_gate.u_icg mean arrival 321.7 ps
   Before: gate u_filter.gen_lane\[0\].u_lane.u_tap_gate.u_icg mean arrival 397.3 ps

The same reading showed a fault of ``scripts/report_clock.tcl``: it
estimated the parasitics while the clocks were still ideal, and the
estimate skips the nets of ideal clocks. Its insertion figures in the first
trial (152 to 275 ps at SS) are therefore about 100 ps low. The script now
propagates the clocks first, and reads the tree without the constraints'
5% OCV derates, which timing applies on top of it.

Fixes
-----

- ``flow/balance_gates.tcl`` (run ``p12d``): after the tree, a chain of
  BUFx4 ahead of each early gate's clock pin brings the mean arrival of its
  registers to that of the ungated registers. One buffer adds 25 to 27 ps.
- SLVT tree buffers with a BUFx16f root (run ``p12e``). The insertion delay
  sets the OCV window of every path: in ``p12d`` the worst path, in the
  filter's pair sum, lost 57 ps between a launch clock of 390.6 ps and a
  capture clock of 333.1 ps, of which only 15.2 ps came back as common path.
  The ungated registers' mean arrival fell from 383.3 to 300.3 ps.
- The flow's free ``scan_en`` bounded at 40% of the shift period for every
  endpoint (run ``p12f``). In ``p12e`` the repair stalled at -56.0 ps on the
  clock gates' test-enable pins, which ``scan_en`` reached under the 943 ps
  bound. Sign-off holds ``scan_en`` at 0 in ``func`` and times it at 10 ns in
  ``shift``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``p12d``
     - ``p12e``
     - ``p12f``
   * - Tree buffers
     - LVT, BUFx12f root
     - SLVT, BUFx16f root
     - SLVT, BUFx16f root
   * - Buffers ahead of gates
     - 60
     - 19
     - 19
   * - Ungated mean arrival, SS
     - 383.3 ps
     - 300.3 ps
     - 300.3 ps
   * - Failing endpoints before repair
     - 1,730
     - 1,231
     - 536
   * - Setup WNS before repair
     - -124.1 ps
     - -117.7 ps
     - -85.3 ps
   * - Setup WNS after repair
     - stopped at -35.6 ps
     - stopped at -56.0 ps
     - +0.014 ps, TNS 0
   * - Hold buffers
     - not reached
     - not reached
     - 6,611 (hold margin 15 ps)

Run ``p12f``'s repair, from its log::

   [INFO RSZ-0099] Repairing 160 out of 536 (30.00%) violating endpoints...
       final |  2 | 470 |  254 | 7 | 88 | +0.1% |  0.014 |  0.0 |  0.0 | 0 | ...
   [INFO RSZ-0046] Found 4791 endpoints with hold violations.
       final |  0 | 6611 | 0 | +2.3% | 15.001 | 0.000 | u_correlator.pref[15]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 6611 hold buffers.

``scripts/report_clock.tcl`` on the repaired tree (``4_cts.odb``), with the
macros' clock pins::

   CLOCK SS insertion 260.0 to 313.8 ps, skew 53.8 ps
   CLOCK TT insertion 196.1 to 243.2 ps, skew 47.0 ps
   CLOCK FF insertion 163.0 to 209.5 ps, skew 46.5 ps

With the 5% derates left in, the same tree reads 247.0 to 329.5 ps at SS
(skew 82.5 ps), 186.3 to 255.3 ps at TT and 154.8 to 219.9 ps at FF. The
earliest and latest registers are both correlator lag totals
(``gen_lag[3]`` and ``gen_lag[16]``).

Most hold buffers sit on scan paths from QN to the next flop's SI. At FF the
gated branches come out up to 49 ps earlier than the ungated ones, because
the balance is computed at SS, so a chain that passes from a gated flop to
an ungated one needs a hold buffer. Not yet done: the balance at more than
one corner, and a finer last step (the rounding to whole BUFx4 leaves up to
13 ps).
