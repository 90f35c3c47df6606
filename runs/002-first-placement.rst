First placement at 12 taps
==========================

Run ``p12``: ``make place WORK_HOME=build/p12 NUM_CORES=4`` on commit
``ab49b4d`` (NUM_TAPS = 12), 40 minutes from RTL to the detailed-placed
database. Timing was read with ``scripts/report_timing.tcl`` at SS on the
placed database (ideal clocks, placement parasitics from the platform's
``setRC.tcl``, 28 ps setup uncertainty, 5% derates), and the loops with
``scripts/report_loops.tcl``.

Floorplan
---------

The outline was sized by ``flow/floorplan.tcl`` from the synthesized netlist:
13,329 um2 of cells at scan size plus 7,198 um2 of macros at 54% gives a core
of 230.96 by 164.97 um (1.40:1). ``scripts/check_floorplan.py`` passed all 15
checks on the placed database: utilization 55.0%, the ten buffer macros in
rows of five along the north and south edges with their pin faces toward the
middle band, the solver memory at the band's east end and the tap store east
of it, no cell inside a macro keep-out, every port on its edge, and 9,672 scan
flops in eight chains of 1,209.

Timing
------

::

   worst slack max -105.61
   tns max -33781.89
   worst slack min 7.64
   LOOP reserved_stage               worst setup slack    791.4 ps
   LOOP tap_loop                     worst setup slack    -78.9 ps
   LOOP carrier_loop                 worst setup slack     -0.6 ps
   LOOP derotator                    worst setup slack     20.3 ps

1,387 endpoints fail setup. By group (count, worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst
     - Cause
   * - ``u_correlator.resp_value``, ``lane_h_*``
     - 53
     - -105.6
     - the job mode (fanout 36) selects one of 32 lags and the rounding add
       follows in the same cycle
   * - ``u_buffer.gen_macro[*]`` macro inputs
     - 90
     - -103.2
     - page-list lookup, macro compare, arbitration and a grant of fanout 82
       in front of the macro's 50 ps setup
   * - ``u_filter.gen_lane[*]`` product registers
     - 313
     - -78.9
     - the I/Q select of the time-shared products drives about 400 pins
       through a buffer tree before the Booth array
   * - ``u_correlator.gen_lag[*]`` accumulators
     - 252
     - -73.7
     - two samples' terms and the accumulate in one cycle
   * - ``u_buffer.page_list``
     - 411
     - -47.9
     - allocation and write-side update of the page lists

The reserved stage keeps 791 ps, well above the 300 ps kept for the bound.
The worst slack misses the placement target of -47 ps (5% of the period), so
the paths above go back to the RTL, each one cut by a register or a local
copy of its select within the loops' fixed cycles.
