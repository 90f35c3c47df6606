Placement after the second RTL timing fixes
===========================================

Run ``p12c``: ``make place WORK_HOME=build/p12c NUM_CORES=4`` on commit
``4c3573d``, 29 minutes. Two changes go into it, both answering run ``p12b``
("Placement after the first RTL timing fixes"):

- RTL: the solver registers one-hot operand selects a cycle ahead, so the
  multiplier's operands are a flat AND-OR of registered words, its output
  saturation compares beside the shifter, and the divisor's three-input add is
  split. The block control loads the wide correlator job fields a cycle after
  the issue. All twelve bench runs stayed bit-exact, with the same figures.
- Flow: setup repair at both corners after detailed placement
  (``flow/place_check.tcl``), which the placer's own repair (slew,
  capacitance, fanout) did not do.

The repair's own table shows where the RTL alone left the design, and what
the repair made of it::

   Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
     0* | ... |  -24.407 |     -191.0 |    -1924.3 |    151 | u_correlator.pref\[23\]$_DFFE_PP_/SE
    20* | ... |  -12.193 |     -103.0 |     -313.5 |    151 | u_solver.u_multiplier.p...

Read at SS alone with ``scripts/report_timing.tcl`` and
``scripts/report_loops.tcl`` on the placed database::

   worst slack max -3.37
   tns max -13.87
   worst slack min 9.44
   LOOP reserved_stage               worst setup slack    721.0 ps
   LOOP tap_loop                     worst setup slack     -1.3 ps
   LOOP carrier_loop                 worst setup slack     -2.4 ps
   LOOP derotator                    worst setup slack      4.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - ``p12b``
     - ``p12c`` before repair
     - ``p12c``
   * - Worst setup slack, SS
     - -67.0 ps
     - -24.4 ps (both corners)
     - -3.4 ps
   * - TNS
     - -3.94 ns
     - -1.92 ns (both corners)
     - -0.014 ns
   * - Failing endpoints
     - 284
     - 151
     - 13
   * - Tap loop
     - -39.8 ps
     - 
     - -1.3 ps
   * - Carrier loop
     - -16.8 ps
     - 
     - -2.4 ps
   * - Reserved stage
     - 761.3 ps
     - 
     - 721.0 ps

The placement target, -47 ps at SS (5% of the period), is met, by the RTL
alone before the repair. The 13 endpoints that still fail, by at most 3.4 ps,
are the solver's output register, the NCO phase, the search bookkeeping,
the correlator's threshold and peak, and the top bits of four pair sums of
the filter's adder tree. The repair after the tree is expected to close
them.

``scripts/check_floorplan.py`` passed all 15 checks: 54.1% utilization, a
core of 229.45 by 163.89 um (1.400:1), and 10,703 scan flops in eight chains
of 1,337 and 1,338. Synthesis gave 96,379 cells, 89,034 without buffers and
ties. The placed database holds 94,099 cells besides the taps, of which 4,359
(4.6%) are SLVT and 16,396 (17.4%) LVT.

Not checked at this stage: hold with a built tree, the shift mode, and the
fast corner's setup.
