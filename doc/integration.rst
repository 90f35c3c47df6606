Integration notes
=================

Japura-EQ is delivered as one flat hard block, ``japura_eq``. The receiver chip
carries four identical instances, one for each group of four channels. This
page lists what you need to place, connect and time the block at the chip
level. The ports and registers are specified in the Japura-EQ interface
specification.

Clocks
------

``clk`` is the core clock, 943 ps (1.06 GHz) at the SS corner, and the chip
balances one tree across the channelizer, this block and the detector, with
no retiming between them. The block's own tree starts at the ``clk`` pin on
the south edge, about 125 um from the west edge, and must stay within 350 ps
of insertion delay and 80 ps of skew at every corner, the macros' clock pins
included. Balance the chip's tree to the insertion delay that the block's
Liberty views give for ``clk``.

``reg_clk`` is the register-port clock, 8 ns, asynchronous to ``clk``. Every
signal that crosses between the two passes a two-flop synchronizer or is held
stable by the handshake, so you need no timing relation between the clocks.

In scan shift both clocks run at 100 MHz and ``scan_en`` is high.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and synchronized
inside the block. Hold each low for at least two cycles of its clock with the
clock running. Either reset can be applied alone: the other domain keeps
running, as the interface specification describes.

Port timing
-----------

The block was closed against these budgets, counted from the mean clock
arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``in_*``
     - ``clk``
     - 380 ps input delay (channelizer)
   * - ``out_*``
     - ``clk``
     - 425 ps output delay (detector)
   * - ``reg_*``
     - ``reg_clk``
     - 4 ns each way
   * - ``scan_*``, resets
     - ``clk``
     - 40% of the period

Every input was timed with a BUFx4_ASAP7_75t_R driver and every output with a
10 fF load. The hold uncertainty is 8 ps and the setup uncertainty 28 ps, with
5% OCV derates on cells and nets and 10% on the SRAM macros.

Pins and power
--------------

Samples enter on the west edge and leave on the east edge. The register port
and the scan pins are on the north edge, and ``clk`` and ``rst_n`` on the south
edge. The pin order is written by ``make views``. The supply pins are the M7
straps that cross the whole block. Signal routing uses M1 to M7, so the chip
can route over the block on M8 and M9.

The static IR drop inside the block was judged with 5 mW for each active
256x64 macro and 2 mW for each 64x28 macro, against 3% of each rail. The
chip's own drop adds to the block's, so share the limit between the levels.

Memories
--------

The block holds ten ``fakeram_256x64`` and two ``fakeram7_64x28`` macros of
the ASAP7 kit. The kit ships no simulation model for ``fakeram7_64x28``, so
the project's own model is in ``models/fakeram7_64x28.sv``. Its timing and
power come from the kit's abstract Liberty view, which has a typical corner
only, so every figure that rests on it is an estimate.

Hand-off views
--------------

``make views`` writes the views of the routed block into
``$(WORK_HOME)/views``, which is ``build/flow/views`` by default.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - Layout
     - ``japura_eq.gds``
     - copy of the flow's ``6_final.gds``
   * - Abstract
     - ``japura_eq.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with every pin and an
       obstruction over each layer that the block uses
   * - Timing models
     - ``japura_eq_ss.lib``, ``japura_eq_tt.lib``, ``japura_eq_ff.lib``
     - ``write_timing_model`` at each corner, on that corner's parasitics
   * - Netlist
     - ``japura_eq.v``, ``japura_eq_pg.v``
     - ``write_verilog`` without and with supply pins, leaving out fillers,
       taps and decaps
   * - Parasitics
     - ``japura_eq_ss.spef``, ``japura_eq_tt.spef``, ``japura_eq_ff.spef``
     - ``extract_parasitics`` with the kit's ``rcx_patterns.rules``
   * - Constraints
     - ``japura_eq.sdc``
     - ``write_sdc`` of the functional constraints as read at SS, without
       port drivers
   * - Pin order
     - ``japura_eq_pins.txt``
     - read from the database, each signal pin with its side, layer and
       centre in um, clockwise from the south-west corner

``scripts/write_views.sh`` runs one OpenROAD session for each corner, with
only that corner's libraries loaded, because with several corners loaded the
fast model gets the slow clock-to-output. The models are written from a copy
of the functional constraints without ``set_driving_cell``, which the script
makes in the build folder, because ``write_timing_model`` would count the
driver of the ``clk`` port into every arc. The port delays in
``japura_eq.sdc`` count from the clock pin of the register nearest the mean
clock arrival, as the block was closed.

The kit's extraction rules hold one RC corner, so the three SPEF files carry
the same parasitics. The SRAM macros have a typical Liberty view only, so the
SS and FF models rest on it for the macro paths and are estimates there. The
script fails if any view is missing or empty. For an unrouted database, run
``scripts/write_views.sh --odb FILE --gds FILE --parasitics placement``, which
estimates the parasitics from placement instead of extracting them.
