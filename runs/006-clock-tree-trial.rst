First clock tree trial
======================

Run ``p12b-cts``: the tree step (``do-cts``) on the placed database of run
``p12b`` (commit ``1b410bf``), with clock wires estimated on M5, BUFx12f at the
root, LVT buffers first, and the twelve macro clock pins taken off before the
tree (``flow/cts_pre.tcl``) and hung on the nearest leaf afterwards
(``flow/cts_post.tcl``). The tree as built was saved as ``4_1_tree.odb``, and
the timing repair after it was stopped, because the RTL had moved on.

``scripts/report_clock.tcl`` read the tree at each corner with placement
parasitics, the macros' clock pins included::

   CLOCK SS insertion 166.2 to 275.6 ps, skew 109.4 ps
   CLOCK SS FAIL: skew 109.39 ps is over 80.0 ps
   CLOCK TT insertion 122.1 to 200.7 ps, skew 78.5 ps
   CLOCK FF insertion 97.2 to 158.7 ps, skew 61.4 ps

The insertion delay stays inside the 320 ps budget at SS. The skew, read as
the spread of arrivals over every clock pin of ``clk``, is 109 ps at SS,
from a filter error-unit flop at 166 ps to a block-control flop at 276 ps, so
the tree misses the 80 ps budget there.

The log showed a fault of the hook: of the twelve macro clock pins, eight
were hung on leaves behind clock gates (the packing words, the delay line,
the correlator adders and the filter's feed buffer), which would stop an SRAM
whenever that gate's enable is low. ``flow/cts_post.tcl`` now takes only
leaves that reach the ``clk`` port through buffers alone, and stops if it
finds none. The check was seen to tell a gated leaf of this run
(``clknet_leaf_24_u_filter.delay_clk``) from an ungated one.

Second trial, run ``p12c-cts``: the same step on the placed database of run
``p12c`` (commit ``4c3573d``), with the corrected hook. All twelve macro clock
pins went to ungated leaves (``clknet_leaf_*_clk_regs``), 2.3 to 24.7 um from
their pins, out of 193 ungated leaves::

   CLOCK SS insertion 151.8 to 275.0 ps, skew 123.3 ps
   CLOCK SS FAIL: skew 123.28 ps is over 80.0 ps
   CLOCK TT insertion 111.2 to 200.3 ps, skew 89.1 ps
   CLOCK TT FAIL: skew 89.11 ps is over 80.0 ps
   CLOCK FF insertion 88.1 to 158.3 ps, skew 70.2 ps

The earliest sink is a correlator flop behind a clock gate (152 ps at SS) and
the latest a block-control flop on the ungated tree (275 ps), so the spread
comes from the tree builder's coarse balancing of gated against free
branches. Insertion is within the 320 ps budget at every corner.

The repair after the tree was stopped after 50 passes because it was not
converging. Its table::

   Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
     0* | ... | -306.224 |   -10709.3 |   -53644.0 |   1945 | u_reg_port.reg_rdata\[21\]$_DFFE_PP_/SE
    50* | ... | -224.088 |   -10627.1 |   -39119.8 |   1945 | u_reg_port.req_addr\[0\]$_DFFE_PP_/SE

Every worst path ends at the scan-enable pin of a ``reg_clk`` flop. The flow
leaves ``scan_en`` free in the functional constraints so that its repair also
sees the shift paths, and once the tree is built the input delay of
``scan_en`` counts from the mean arrival of ``clk`` at the registers, which
puts the clock latency into a path that crosses into ``reg_clk`` under a
one-period bound. No sizing can fix that, so the flow's copy of the
constraints must time ``scan_en`` on its own before the repair after the
tree can converge. Sign-off holds ``scan_en`` at 0 in this mode and does not
see these paths.

Run ``p12c-cts2`` (commit ``9d98657``) repeated the step with that fix in the
flow's constraints
(``scan_en`` into ``reg_clk`` flops bounded at 40% of the shift period). The
repair then worked on real paths, but it stalled, and it was stopped after
640 passes::

   Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
     0* | ... | -150.772 |   -10553.8 |   -37190.6 |   1868 | u_correlator.u_lane_gat...
   640* | ... |  -54.542 |    -6501.9 |   -16758.7 |   1868 | u_solver.out_a\[22\]$_D...

The placed design was at -3.4 ps with ideal clocks. The tree takes it to
-150.8 ps, and the first worst path ends at a clock gate's enable in the
correlator. Gated branches start early in the tree, so their gates' enables
lose the time that the 123 ps of skew takes, and the paths across the skew
lose it too. The next run must build a tree that balances gated and free
branches, and place the clock gates so that their enables keep their margin,
before the repair.

Not yet done: that tree, the hold-buffer count after the repair, and the
reading after routing with extracted parasitics.
