Placement after the first RTL timing fixes
==========================================

Run ``p12b``: ``make place WORK_HOME=build/p12b NUM_CORES=4`` on commit
``1b410bf``, 37 minutes. The RTL changes answer the paths of run ``p12``
("First placement at 12 taps"):

- The buffer looks up each read port's page and macro a cycle ahead, so the
  macro address and enable come from registers through a few gates, and the
  page lists are written from registered fields.
- The correlator registers each sample pair's contribution before the
  accumulate, registers the 32-way lag select before the rounding, and
  decodes the job mode at the start of a job.
- Each filter lane registers its multiplier operands and Booth signs a cycle
  ahead, which takes the 400-pin I/Q select out of the product stage, and the
  lanes hand their products to the adder tree in carry-save form. No stage of
  the tap loop moved.

All twelve bench runs stayed bit-exact against the model. The outline was
sized again from the new netlist (13,047 um2 of cells at scan size, core
229.45 by 163.89 um, 53.8%).

Timing at SS on the placed database (``scripts/report_timing.tcl``,
``scripts/report_loops.tcl``), before any setup repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``p12``
     - ``p12b``
   * - Worst setup slack
     - -105.6 ps
     - -67.0 ps
   * - TNS
     - -33.78 ns
     - -3.94 ns
   * - Failing endpoints
     - 1,387
     - 284
   * - Tap loop, worst
     - -78.9 ps
     - -39.8 ps
   * - Carrier loop, worst
     - -0.6 ps
     - -16.8 ps
   * - Derotator
     - 20.3 ps
     - 8.4 ps
   * - Reserved stage (at least 300 ps)
     - 791.4 ps
     - 761.3 ps
   * - Worst hold (SS, ideal clocks)
     - 7.6 ps
     - 10.7 ps

::

   worst slack max -66.96
   tns max -3939.71
   LOOP tap_loop                     worst setup slack    -39.8 ps
   LOOP carrier_loop                 worst setup slack    -16.8 ps

The carrier loop's RTL did not change. Its worst path moved by 16 ps with
the placement, which shows the spread to expect between runs.

The worst path is now in the solver: the stage counter ``u_solver.step``
selects the multiplier's operands, and the partial products and their sum
follow in the same cycle (-67.0 ps, 18 endpoints). Then come the filter's pair
sums of the adder tree (-39.8 ps), the solver's output registers (-34.6 ps)
and the search bookkeeping in ``u_block_ctrl`` (-34.0 ps). The target of
-47 ps is still missed, by the solver alone.
