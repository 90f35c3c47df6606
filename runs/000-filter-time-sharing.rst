Time-shared products in the filter lanes
========================================

This restructuring of the tap loop came before the first placement, so its
slack figures are from a unit-level timing check, not from a placed database:
``eq_filter`` alone, mapped by Yosys and ABC to the kit's LVT cells at SS,
sized by OpenROAD's repair with ideal clocks and no wire parasitics.

Each lane had four fused Booth product-sums (filter I and Q, update I and Q),
each used once in the four cycles of a bit, and the filter had two adder
trees. Now one product-sum gives the filter product's I part in one cycle and
its Q part in the next, a second does the same for the update product, and
one adder tree serves both parts. The Q part of ``y`` is one cycle behind its
I part, and the tap's Q update one cycle behind its I update, which uses the
two cycles of the 20-cycle tap loop that were free. Both tap parts are
updated before the first product of bit n+5, so the loop is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four product-sums a lane
     - Time-shared
   * - Worst slack of ``eq_filter`` (unit check)
     - +52.9 ps
     - +78.7 ps
   * - Generic cells of ``eq_filter`` (NUM_TAPS = 16)
     - 104,015
     - 58,964
   * - ASAP7 cells of ``eq_filter`` (unit mapping)
     - 74,150
     - 44,373

The unit bench compared 600 whole blocks with the reference model at 12, 14
and 16 taps, with stalls, core resets and every kind of tap load, and all
twelve runs of the top-level bench stayed bit-exact. The cost is one to five
cycles more between blocks (a block gap of up to 65 cycles) and a sample
select that drives about 400 pins, which the first placement showed as its
third-worst path ("First placement at 12 taps").
