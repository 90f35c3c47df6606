Floorplan, clocking and power
=============================

Japura-EQ is placed and routed flat, as one level, with OpenROAD-flow-scripts
on the ASAP7 platform. ``make place`` runs synthesis, the floorplan, the power
grid and placement, and ``flow/config.mk`` holds the settings by stage. This
document gives the physical plan and the arithmetic behind its sizes.

Outline
-------

The outline was fixed at RTL freeze and is a setting of the flow
(``CORE_AREA`` and ``DIE_AREA`` in ``flow/config.mk``), so that no later
change to synthesis or the flow can move it. It was derived from the frozen
netlist so that the cells and macros fill 54% of the core at an aspect ratio
of 1.4:1. Flops count at the size of their scan twins, because the scan swap
follows the floorplan.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells at scan size
     - 13,123 um2 (10,730 scan flops)
   * - Macros, 10 x 16.72 x 42 um plus 2 x 14.63 x 6 um
     - 7,198 um2
   * - Core needed at 54%
     - (13,123 + 7,198) / 0.54 = 37,632 um2
   * - Core height, rounded up to 0.27 um rows
     - sqrt(37,632 / 1.4) = 164.16 um
   * - Core width, 1.4 times the height on 0.054 um sites
     - 229.824 um
   * - Die, with a 2.16 um margin on every side
     - 234.144 x 168.48 um (39,449 um2)

The starting utilization is 53.9%. The margin of 2.16 um is a multiple of
both the 0.27 um row height and the 0.048 um M4 track pitch. ``make outline``
repeats the derivation on the current netlist with ``flow/floorplan.tcl``
and writes the result to the build folder, where you can compare it with the
fixed setting. The limits hold the die to 39,449 um2, and
``scripts/check_floorplan.py`` holds the placed and routed database to the
setting.

Size by unit
------------

The flat netlist does not keep the units apart, so the size of each unit is
taken from a second synthesis that keeps every unit as a level of its own.
``scripts/unit_cells.sh`` runs the flow's synthesis script with the same
mapping and the unit modules kept, and prints the cells of each unit
instance. Logic cells leave out buffers and ties, and all cells include them
and the macros (ten 256x64 macros in ``u_buffer``, one 64x28 macro each in
``u_solver`` and ``u_tap_store``). The figures below come from
``scripts/unit_cells.sh`` on commit ``260f4a8``, whose RTL is the frozen RTL,
beside the estimates in the Units section of the architecture plan.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Plan's estimate
     - Logic cells
     - All cells
   * - Input stage
     - ``u_sample_in``
     - 1,500
     - 1,725
     - 1,885
   * - Block buffer
     - ``u_buffer``
     - 3,000
     - 7,427
     - 8,137
   * - Sequencing
     - ``u_block_ctrl``
     - 2,000
     - 4,996
     - 5,360
   * - Correlator
     - ``u_correlator``
     - 4,000
     - 23,770
     - 25,533
   * - Tap solver
     - ``u_solver``
     - 4,000
     - 6,879
     - 7,369
   * - Tap store
     - ``u_tap_store``
     - none
     - 377
     - 394
   * - Filter, without the error unit
     - ``u_filter``
     - 30,000 with the error unit
     - 35,026
     - 38,222
   * - Constant-modulus error
     - ``u_filter.u_error``
     - in the filter's
     - 5,590
     - 6,160
   * - Carrier loop
     - ``u_carrier``
     - 3,000
     - 5,332
     - 5,767
   * - Output
     - ``u_out``
     - 500
     - 113
     - 119
   * - Register file
     - ``u_regs``
     - 2,500 with the register port
     - 2,403
     - 2,625
   * - Register port
     - ``u_reg_port``
     - in the register file's
     - 307
     - 343
   * - Reset synchronizers
     - ``u_reset_sync``, ``u_reg_port.u_reset_sync``
     - none
     - 3 each
     - 3 each
   * - Top level
     - ``japura_eq``
     - none
     - 0
     - 9
   * - Total
     - all levels
     - 50,500
     - 93,951
     - 101,929

The flat netlist that ``make synth`` writes from the same RTL has 89,693
logic cells and 97,046 in all, so the units add up to 4.7% more logic cells
and 5.0% more cells in all. The difference comes from the kept levels: ABC
maps each unit alone and takes every unit input as driven by a BUFx2, so it
buffers and upsizes behind inputs with many loads, and constants and unused
outputs do not cross the unit boundaries. Read the units' figures as slightly
high, by about that margin.

The correlator is six times its estimate and accounts for 19,770 of the
43,451 logic cells by which the units exceed the plan's total. The block
buffer and the sequencing come out at two and a half times their estimates,
the carrier loop and the tap solver at 1.8 and 1.7 times, and the filter with
its error unit at 1.35 times.

Macro placement
---------------

The ten buffer macros stand in two rows of five in the west part of the core,
one row along the south edge and one along the north edge.
``flow/macros.tcl`` finds them by master name and places them by script. A
buffer macro's signal pins run along the whole 42 um of its left edge, with
read data at the bottom, write data above it, and address, enables and clock
at the top. Within a row the macros are paired with mirrored orientations, so
that the pin edges of a pair face one shared channel of 10 um. Pairs stand
4 um apart, and the fifth macro of each row faces east into the band. The
south row is placed R0 and MY and the north row MX and R180, so that the
address, enable and clock pins of every macro face the middle band. A row is
5 x 16.72 + 2 x 10 + 2 x 4 = 111.6 um wide.

The middle band between the rows, 81 um tall, holds the input stage at the
west pins, the buffer controller, the correlator and the solver. The solver's
working memory ends at the east end of the rows and the tap store stands 4 um
east of it, facing the filter array. The east part of the core, about 119 um
wide, holds the filter lanes, the error unit, the carrier loop and the output
register. Every macro has a keep-out of 1 um.

Pins
----

``flow/pins.tcl`` places the pins by query of their names: ``in_*`` on the
west edge within the middle band, ``out_*`` centred on the east edge,
``reg_*`` and ``scan_*`` on the north edge east of the buffer row, and
``clk`` and ``rst_n`` on the south edge at 124 to 128 um from the west edge,
just east of the south buffer row.

Power grid
----------

``flow/pdn.tcl`` builds the grid:

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width and pitch
   * - M1, M2
     - rails on every row
     - 0.018 um, 0.54 um
   * - M5
     - straps
     - 0.12 um, 5.4 um
   * - M6
     - straps
     - 0.288 um, 5.4 um
   * - M7
     - straps over the whole block, the supply pins
     - 0.544 um, 10.8 um
   * - M5 over each macro
     - straps onto the macro's M4 supply rails
     - 0.12 um, 2.7 um

The cuts between M6 and M7 are spaced 78 nm apart, because the default arrays
put them 34 nm apart and the design rules want 45 nm. The static IR drop is
judged with 5 mW for each active 256x64 macro and 2 mW for each 64x28 macro,
against 3% of each rail.

Clock tree
----------

The ``clk`` pin sits on the south edge just east of the south buffer row,
below the centroid of the flops. The tree is built with clock wires estimated
on M5 and SLVT buffers with a BUFx16f root, because the insertion delay sets
the OCV window of every path. The macros' clock pins are taken off before
clock tree synthesis. Afterwards ``flow/cts_post.tcl`` gives each macro a
leaf buffer of its own at its clock pin, a sibling of the nearest leaf of the
register tree and of the same size, so that the macros are clocked at the
level of the registers around them. A register that lies more than 40 um
from its leaf buffer, such as a synchronizer's first stage that placement
pulls to its pin, is moved to such a sibling beside it, because the long
wire would slow the clock edge at its pin. Leaf buffers whose clock pins
still read more than 62 ps of slew at SS are upsized.

The tree builder places its root buffers near the middle of the core, so
the ``clk`` port's driver (the constraints' BUFx4) drove about 80 um of wire
to the two roots of the tree: 20 fF, a 90 ps edge and 38 ps at SS, which
every clock pin carried (run ``p16``). ``flow/cts_post.tcl`` therefore puts a
BUFx12f at the pin that drives both roots, which takes about 12 ps off
every arrival at SS and leaves the balance of the branches as it was (on
``p16``'s tree: latest pin 320.4 ps to 308.3 ps, skew 64.6 ps to 63.8 ps).

The tree builder puts the clock gates on a short tree of their own and does
not count the gates' own trees when it balances, so registers behind a gate
come out early, and a few gates deep in the gate tree come out late.
``flow/balance_gates.tcl`` first moves every gate whose latest register is
over the ceiling (26 ps after the ungated registers' mean arrival at SS,
with the 5% derate) one level up the gate
tree. It then puts a chain of BUFx4 buffers ahead of each early gate's clock
pin, until the mean arrival of its registers at SS meets that of the
ungated registers. Last, it skews whole gated branches for setup: a gate
whose registers capture short of slack and launch with room gets one more
buffer, and one whose registers launch short and capture with room moves
one level up. Each gate moves at most once, only while the side it takes
from keeps more slack than the side it helps, and only while its registers
stay between the floor (24 ps before the ungated registers' mean arrival)
and the ceiling. Both limits count from that mean, so that they keep their
place in the tree when the whole tree moves; in run ``p16`` they stood at
330 ps and 280 ps, with the mean at 303.6 ps.

The budget at clock tree synthesis is 320 ps of insertion at SS and 80 ps of
skew, the macros included, which leaves 30 ps of the 350 ps limit for
routing. ``scripts/report_clock.tcl`` reads both without the 5% OCV derates,
which timing applies on top of the tree, and also reports the arrival at
the registers on port paths. After the tree the constraints are read again
(``flow/cts_post.tcl``), so that the port budgets count from the mean clock
arrival at the registers, and setup and hold are repaired.

Where the routed database still misses setup after tuning, ``make
route-eco`` delays the clocks of the failing flops before it tries a repair
(``ECO_STEP=skew`` in ``flow/route_eco.tcl``). A buffer goes between the
leaf net and the chosen flops' clock pins, and a flop is chosen only if its
outputs keep 40 ps of setup beyond the delay. Each D pin must keep 5 ps of
hold, and each scan input gets delay buffers until it keeps 15 ps. The
routed clock checks (insertion within 350 ps and skew within 80 ps) read
the tree with these buffers in it.

Scan
----

After the floorplan, ``flow/scan_swap.tcl`` replaces every flop with its SDFH
twin, except the first stage of each synchronizer, the reset synchronizers'
included. After global placement, ``flow/scan_stitch.tcl`` cuts the flops
into eight strips by location, one chain each, balanced to within 10%. Each
strip is ordered down its west half and up its east half, and the flops of
one clock gate that lie close on that path are kept together, because a
shift hop between two gated branches sees their skew as hold time. Chain 7
shifts the register port's ``reg_clk`` flops first, then a lockup latch
clocked by ``reg_clk``, then its ``clk`` flops, so that every chain ends on
a ``clk`` flop and every ``scan_out`` is timed from ``clk``. Every scan port
gets a buffer of its own, because port buffering runs before the chains
exist.

The scan enable reaches about 10,800 pins. The stitch script builds its
tree after stitching: leaves of at most 32 pins within 40 um (BUFx4),
then levels of at most 12 buffers within 120 um (BUFx8, BUFx12f at the
top), each buffer at the centre of what it drives. The tree is marked
``dont_touch``, so that later repair keeps it as built.
``scripts/check_floorplan.py`` holds the placed database to these rules, the
outline and the macro rows.
