Repeat of release 1.2's build
=============================

Run ``p21`` is ``make signoff`` on a clean clone of ``1f143f0``, four
commits after release 1.2 (``9f86b46``), which changed records,
documents, the pending rows and a report script but no input of the
flow, with the locked limits beside the clone, as a new user would run
it. It ran on a machine of ``p20``'s size (15 cores, 47 GB) but faster,
as is run ``p22``'s, with 10 threads for every stage and 12 for detailed
routing. Its build folder and logs were not kept,
so the figures below are those that the run reported.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``p21``
     - ``p20``
   * - Wall time of ``make signoff``
     - 2 h 31 min
     - 5 h 20 min
   * - Base revision's GDS, after the start
     - 1 h 13 min
     - 2 h 54 min
   * - ECO revision's GDS, after the start
     - 1 h 51 min
     - 4 h 16 min
   * - Verdicts
     - SIGNOFF FAIL in each revision, 29 checks passed, ``rtl`` alone
       failed on its open 'tool:' row, ``lock`` passed
     - SIGNOFF FAIL in each revision, 28 passed, ``rtl`` alone failed,
       ``lock`` not applicable (no locked limits beside the clone)
   * - Setup at SS, base and ECO revision
     - +5.367 and +5.292 ps
     - +5.4 and +5.3 ps
   * - Hold at SS, base and ECO revision
     - +2.247 and +3.709 ps
     - +2.2 and +3.7 ps
   * - IR drop, power at TT
     - 2.314%, 107.9 mW
     - 2.31%, 107.9 mW
   * - Cells at synthesis, base and ECO revision
     - 97,034 and 96,922
     - 97,034 and 96,922
   * - ECO cells added, removed, moved
     - 276, 114, 0
     - 276, 114, 0
   * - Own checks
     - all pass in both revisions, the clock after the tree included
       (308.3 ps)
     - all pass in both revisions (308.3 ps)

Every figure that the README quotes for ``p20`` was reproduced. The run
took less than half of ``p20``'s time on the faster machine, and the
flow's results did not depend on it, since every stage pins its threads.
With the locked limits beside the clone, ``lock`` passed, and 29 checks
passed in each revision. The ``rtl`` rows in ``signoff/pending`` stay as
they stand.

Not checked here: the run's logs, reports and databases were not read
after it, so no figure beyond those above is taken from it.
