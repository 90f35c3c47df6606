Integration notes
=================

Japura-EQ is delivered as one flat hard block, ``japura_eq``, with a die of
234.144 by 168.48 um. It holds ten ``fakeram_256x64`` and two
``fakeram7_64x28`` macros of the ASAP7 kit. The receiver chip carries four
identical instances, one for each group of four channels. This page gives
what you need to place, connect and time the block at the chip level. The
ports and registers are specified in the Japura-EQ interface specification.

The block is not signed off. Every figure below names the run that made it.
Run ``p13`` is the first full pass to GDS (run record "First full pass on
the frozen RTL"), ``p14`` the second (run record "Second full pass") and
``p15`` the closing pass, ``make signoff`` on a clean checkout (run record
"Closing pass on a clean checkout"); the open items are listed in the
README.

Clocks
------

``clk`` is the core clock, 943 ps (1.06 GHz) at the SS corner. The chip
balances one tree across the channelizer, this block and the detector, with
no retiming between them. The block's own tree starts at the ``clk`` pin on
the south edge, 125 um from the west edge, and must stay within 350 ps of
insertion delay and 80 ps of skew at every corner, the macros' clock pins
included. Balance the chip's tree to the insertion delay that the block's
Liberty views give for ``clk``.

``reg_clk`` is the register-port clock, 8 ns, asynchronous to ``clk``. Its pin
is on the north edge.

The insertion delays below were read by ``scripts/report_clock.tcl`` on the
routed database of run ``p15`` (base revision) with its extracted parasitics, without the
OCV derates. The first columns cover every clock pin of ``clk``, the macros'
included. The port registers are the registers that the sample inputs
reach and that drive the sample outputs, and for ``reg_clk`` the register
port's registers.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` to every clock pin, earliest to latest
     - Skew
     - ``clk`` to the input registers
     - ``clk`` to the output registers
     - ``reg_clk`` to the port registers
   * - SS
     - 231.1 to 298.0 ps
     - 67.0 ps
     - 261.6 to 271.7 ps (19)
     - 261.9 to 263.4 ps (28)
     - 63.0 to 67.8 ps (75)
   * - TT
     - 178.0 to 234.0 ps
     - 56.0 ps
     - 202.0 to 212.4 ps
     - 203.9 to 205.5 ps
     - 47.4 to 52.1 ps
   * - FF
     - 151.3 to 204.3 ps
     - 52.9 ps
     - 172.3 to 183.0 ps
     - 175.3 to 177.0 ps
     - 39.7 to 44.5 ps

Run ``p15`` meets the specification's 350 ps and 80 ps at every corner. The
ECO revision keeps the tree; its latest pin at SS reads 299.3 ps (skew
68.2 ps), and TT and FF are unchanged.
Because the macros' Liberty view is typical only (see Memories), the share
of the macro clock pins in these figures is an estimate.

Clock domains and resets
------------------------

The core logic runs on ``clk`` and the register port on ``reg_clk``. A
request crosses into the core as one level through a two-flop synchronizer,
and the acknowledge comes back the same way. The direction, address and data
are held stable by the handshake while the other side reads them. Each port
is timed against one clock only, so you can declare the two clocks
asynchronous at the chip level. The crossings inside the block are bounded
by the block's own constraints and do not appear in its timing models.

``rst_n`` resets the core domain and ``reg_rst_n`` the register-port domain.
Both are active low and asynchronous at the pins. Each is sampled by a
two-flop synchronizer of its own clock, so a reset takes effect only while
that clock runs. Hold each pin low for at least two cycles of its clock.
Either domain can be reset alone while the other keeps running. What each
reset does at the ports, and how an access that meets a reset ends, is given
in the section Resets of the interface specification.

Port timing
-----------

The block was closed against these budgets in the functional mode. Each
delay is what the logic outside the block may take, counted from the clock
edge as it arrives at the block's registers (their mean arrival), not at the
clock pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max
     - Output delay, min and max
   * - ``in_valid``, ``in_chan``, ``in_i``, ``in_q``
     - ``clk``
     - 0 and 380 ps
     -
   * - ``out_valid``, ``out_chan``, ``out_block_start``, ``out_i``, ``out_q``
     - ``clk``
     -
     - 0 and 425 ps
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - ``clk``
     - 0 and 377.2 ps (40% of the period)
     -
   * - ``scan_out``
     - ``clk``
     -
     - 0 and 377.2 ps
   * - ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 0 and 4 ns
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     -
     - 0 and 4 ns

``rst_n`` and ``reg_rst_n`` drive only the first stage of their
synchronizers. Their paths are bounded to one period of their clock (943 ps
and 8 ns) without clock latency, and their hold is not checked, because a
change sampled one edge early or late moves the reset by one cycle only.

In the scan shift mode both clocks run at 10 ns, and every port has an input
or output delay of 0 and 4 ns. The tester drives the two clocks in phase,
so every path between them is timed as within one clock, chain 7's path
through its lockup latch included. Hold is not checked into the first
stages of the two synchronizers, nor from the other clock into the D pins
of the register file's and the register port's flops, because all of these
take nothing that the chains use while ``scan_en`` is high.
``scripts/check_shift_exceptions.tcl`` proves the D-pin exceptions on a
database: each excepted D pin belongs to a scan flop whose Liberty next
state ignores D with SE at 1, and whose SE is driven from ``scan_en``
through buffers only (verification document, "Proof of the shift mode's
hold exceptions").

Every input was timed with a ``BUFx4_ASAP7_75t_R`` driver and every output
with a 10 fF load. The setup uncertainty is 28 ps and the hold uncertainty
8 ps, with 5% OCV derates on cells and nets and 10% on the SRAM macros. The
constraints are ``constraints/japura_eq_func.sdc`` and
``constraints/japura_eq_shift.sdc``.

The block's thinnest hold is at these input budgets. In release 1.1's base
revision (run ``p19``), ``scripts/report_hold.tcl`` on the final database
and the views' SPEF gives the figures below, with the functional
constraints. The worst path starts at ``scan_in[2]`` and ends at the first
flop of chain 2, and its slack rests on the minimum input delay of 0 ps at
the mean clock arrival. Drive ``scan_in`` so that it changes no earlier
than that, and keep any hold margin that the chip needs for these ports in
the chip's scan routing. Paths between registers have more margin.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst hold, from the inputs
     - Worst hold, between registers
   * - SS
     - 2.25 ps (``scan_in[2]``)
     - 34.23 ps
   * - FF
     - 7.35 ps (``scan_in[2]``)
     - 7.85 ps

Scan
----

The tester shifts with ``scan_en`` high, both clocks in phase at 100 MHz and
both reset pins held high. ``scan_en`` opens every clock gate. The flops form
eight chains, from ``scan_in[c]`` to ``scan_out[c]`` (c from 0 to 7), all on
the north edge. Every flop is a scan flop except the first stage of each
synchronizer.

.. list-table::
   :header-rows: 1

   * - Run
     - Chains
     - Flops in each chain
     - Flops in all
   * - ``p15``, base revision
     - 8
     - 1,341 or 1,342
     - 10,730
   * - ``p15``, ECO revision
     - 8
     - 1,341 to 1,346
     - 10,736

``flow/scan_stitch.tcl`` cuts the flops into eight strips by location after
global placement and keeps the flops of each clock gate together, so the
length of each chain and its order come from the build. Chain 7 starts with
the register port's ``reg_clk`` flops, passes a lockup latch
(``scan_lockup_latch``) and ends on ``clk`` flops, so every ``scan_out`` is
launched from ``clk`` as the constraints time it. Every scan port has a
buffer. Each flop passes its inverted output (``QN``) to the next one, so a
bit leaves ``scan_out[c]`` inverted once for every flop it passed. No scan
description file is written. The order of each chain is read from the
netlist of the hand-off views, as ``scripts/sim_scan_shift.sh`` does, which
shifted a pattern through all eight chains of both revisions of run
``p15``. The ECO revision's six new flops joined chains 5 and 6.

Pins and power
--------------

Samples enter on the west edge and leave on the east edge. The register port
and the scan pins are on the north edge, and ``clk`` and ``rst_n`` on the
south edge. The west and east pins are on M4 and the north and south pins
on M5. The full table is at the end of this page.

Routing inside the block uses M1 to M7, and the abstract view obstructs
those layers over the whole block, so the chip can route over it on M8 and
M9. The supply pins are the M7 straps of ``flow/pdn.tcl``, which run the
full height of the core, from 2.16 to 166.32 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Direction
     - Width
     - Pitch
   * - ``VSS``
     - M7
     - vertical
     - 0.544 um
     - 10.8 um
   * - ``VDD``
     - M7
     - vertical
     - 0.544 um
     - 10.8 um, 0.64 um east of each ``VSS`` strap

Feed every strap from the chip's grid, because the block's drop was
computed with every M7 strap held at the supply voltage.

The static IR drop inside the block was computed at the power of the
testbench's workload at TT, with 5 mW added for each active 256x64 macro
and 2 mW for each 64x28 macro. The specification's limit is 3% of each
rail, and the drops of the block and of the chip's grid add, so the limit is
shared between the two levels. The block was judged against the whole 3%,
so the chip's grid, from its supply down to the block's M7 straps, may drop
no more than what the block leaves.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop inside the block (run ``p15``)
     - Left for the chip's grid
   * - ``VDD``
     - 2.09%
     - 0.91%
   * - ``VSS``
     - 2.31%
     - 0.69%

If the chip's grid needs more, the block's limit must be lowered to its share
and the block's grid checked again.

Memories
--------

The block was built, and its sign-off runs were made, with these views of
the two macros.

.. list-table::
   :header-rows: 1

   * - View
     - ``fakeram_256x64``
     - ``fakeram7_64x28``
   * - Instances
     - 10, ``u_buffer.gen_macro[0]`` to ``[9]``
     - 2, ``u_solver.u_work_mem`` and ``u_tap_store.u_tap_mem``
   * - Abstract
     - ``lef/fakeram_256x64.lef`` of the platform
     - ``lef/fakeram7_64x28.lef`` of the platform
   * - Timing and power
     - ``lib/NLDM/fakeram_256x64.lib`` of the platform
     - ``lib/NLDM/fakeram7_64x28.lib`` of the platform
   * - Simulation
     - ``models/fakeram_256x64.sv``
     - ``models/fakeram7_64x28.sv``
   * - Layout
     - none
     - none

The platform files are under ``$FLOW_HOME/platforms/asap7``. The flow
names the LEF and Liberty files in ``flow/config.mk``, and the sign-off
configuration names only the macros and their models, so the sign-off run
takes the same platform views. Each Liberty file holds one operating
condition, ``tt_1.0_25.0`` (0.7 V, 25 C), and the platform has no other
corner of these macros. The flow, the clock reports and the sign-off run
therefore read the typical view at SS, TT and FF alike.

The platform's simulation model of ``fakeram_256x64`` ORs a written word
into the stored one, and for ``fakeram7_64x28`` it has only an empty module,
so the testbench and the gate-level runs use the project's own models in
``models/``, which write the word as given. The platform has no
layout of either macro, so they are empty cells in the block's GDS, and DRC
and LVS do not see inside them.

These figures therefore rest on the typical view and are estimates:

- setup and hold at SS and FF on every path that starts or ends at a macro
  pin, which the constraints widen with a 10% derate on the macros;
- the share of the macros' clock pins in the insertion delay and skew;
- the macros' power, and the static IR drop, which adds the specification's
  5 mW and 2 mW per macro;
- the arcs of the block's SS and FF Liberty models that pass through a macro.

Revisions
---------

Three revisions of the block are delivered. The base revision is built by
``make`` from the frozen RTL. The ECO revision adds a bound on the
constant-modulus error, set by a 6-bit field in the register map. The port
revision removes the register port's wait on a stopped channel: a settings
write whose bank is in use is rejected at once, and ``STATUS`` shows the
bank's state (interface specification, Settings writes in the port
revision). Each ECO revision is made by a script on the base revision's
routed database, with its RTL change kept as a patch in ``eco/``
(``eco/bound.patch`` and ``eco/port.patch``), and neither contains the
other's change. The pins, the macro placement and the clock tree are frozen
between the revisions, so the pin table, the supply pins and the scan ports
of this page hold for all three. The timing and power figures on this page
are those of the base revision.

Software can tell the revisions apart by the ``ID`` register, which reads
``0x4A510001`` in the base revision, ``0x4A510002`` in the ECO revision and
``0x4A510003`` in the port revision (interface specification, Register
map). The ECO revision stays as released until it is requalified, and it
gains the port revision's change then.

Hand-off views
--------------

``make views`` writes the views of the three revisions. The base revision's
go into ``$(WORK_HOME)/views`` (``build/flow/views`` by default), the ECO
revision's into ``build/eco/views`` and the port revision's into
``build/port/views``. ``make views-base``, ``make views-eco`` and ``make
views-port`` write one revision each. Each target first runs its revision's
GDS target (``gds``, ``eco-gds`` or ``port-gds``). To write the views of
databases that are already built, without running their stages again, add
``-o gds -o eco-gds -o port-gds`` to the command line. The views are build results and are not
committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - Layout
     - ``japura_eq.gds``
     - copy of the revision's ``6_final.gds``
   * - Abstract
     - ``japura_eq.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with every pin and an
       obstruction over each layer that the block uses
   * - Timing models
     - ``japura_eq_ss.lib``, ``japura_eq_tt.lib``, ``japura_eq_ff.lib``
     - ``write_timing_model`` at each corner, on that corner's parasitics,
       without port drivers and loads
   * - Timing reports
     - ``japura_eq_ss_timing.rpt``, ``japura_eq_tt_timing.rpt``,
       ``japura_eq_ff_timing.rpt``
     - worst setup and hold slack overall, from the inputs and to the
       outputs, with the worst port paths, under the sign-off constraints
   * - Netlist
     - ``japura_eq.v``, ``japura_eq_pg.v``
     - ``write_verilog`` without and with supply pins, leaving out fillers,
       taps and decaps
   * - Parasitics
     - ``japura_eq_ss.spef``, ``japura_eq_tt.spef``, ``japura_eq_ff.spef``
     - ``extract_parasitics`` with the kit's ``rcx_patterns.rules``
   * - Constraints
     - ``japura_eq.sdc``
     - ``write_sdc`` of the functional constraints as read at SS, with the
       port drivers and loads
   * - Pin order
     - ``japura_eq_pins.txt``
     - read from the database, each signal pin with its side, layer and
       centre in um, clockwise from the south-west corner

``scripts/write_views.sh`` writes the corners SS, TT and FF, each in OpenROAD
sessions with only that corner's libraries loaded, because with several
corners loaded the fast model gets the slow clock-to-output. The views cover
the functional mode. At each corner a timing session extracts the
parasitics, writes the SPEF file and reads the functional constraints as
they are committed and as sign-off reads them, with a ``BUFx4_ASAP7_75t_R``
driving every input, ``clk`` and ``reg_clk`` included, and 10 fF on every
output. It writes the timing report, and at SS also the constraints, the
abstract, the netlists and the pin order. A second session reads that SPEF
file and a copy of the constraints without ``set_driving_cell`` and
``set_load``, gives each input the transition that its driver had in the
timing session, and writes the timing model.

The models leave the drivers and loads out because the chip's timer adds
its own driver at each input and its own load at each output, and
``write_timing_model`` would count the sign-off ones a second time. On the
clock-tree database of the development build, a model written with them
had the ``clk`` driver in every ``clk`` arc at SS (32 ps more on each
clock-to-output arc and 26 to 32 ps on each setup and hold arc), and the
10 fF load in every clock-to-output arc (22 to 30 ps more). The models have
no OCV derates, and each clock-to-output arc holds the late arrival only.

The port delays in ``japura_eq.sdc`` count from the clock pin of the
register nearest the mean clock arrival, as the block was closed. The
kit's extraction rules hold one RC corner, so the three SPEF files carry the
same parasitics. Because the SRAM Liberty is typical only (see Memories),
the SS and FF models and timing reports are estimates on every path that
starts or ends at a macro pin.

The timing sessions have been run only on the clock-tree database of the
development build (``4_cts.odb``, parasitics estimated from placement),
where their port slack equalled, to 0.01 ps, that of a separate session
reading the committed constraints on the same SPEF file:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup from inputs
     - Setup to outputs
     - Hold from inputs
     - Hold to outputs
   * - SS
     - 156.05 ps
     - 239.42 ps
     - 38.54 ps
     - 101.66 ps
   * - TT
     - 255.57 ps
     - 318.15 ps
     - 28.65 ps
     - 69.70 ps
   * - FF
     - 306.04 ps
     - 364.26 ps
     - 15.33 ps
     - 49.77 ps

A session with the earlier copy of the constraints, without port drivers,
read 206.08 ps of setup from the inputs at SS and 10.80 ps of hold from the
inputs at FF on the same database. Sign-off extracts its own parasitics,
so it reads only routed databases. The views of both revisions of run
``p15``'s routed databases gave setup 2.93 ps and hold 1.55 ps at SS in
the base revision, as its sign-off run read (record "Closing pass on a
clean checkout"). Those of run ``p18c``'s base revision (record "Repair
route in a session of its own"), written in 789 s at 2 threads, give
setup 9.21 ps at SS and hold 7.72 ps at FF; the ECO revision was not
built in that run. Those of release 1.1's run ``p19`` (record "Tuning in
place before the repair"), written at 2 threads beside its ECO route and
its sign-off runs, give setup 5.37 ps and hold 2.25 ps at SS and hold
7.35 ps at FF in the base revision (963 s), and setup 5.29 ps and hold
3.71 ps at SS and hold 7.95 ps at FF in the ECO revision (1,192 s).
Those of the port revision, written by release 1.4's run ``p23`` (record
"Release run of three revisions") at 10 threads beside its sign-off run,
give setup 5.30 ps and hold 2.94 ps at SS and hold 7.47 ps at FF, as its
sign-off run read; the corners took 159, 148 and 145 s.

The script fails if any view is missing or empty. For an unrouted database,
run ``scripts/write_views.sh --odb FILE --gds none --parasitics
placement``, which estimates the parasitics from placement instead of
extracting them and writes every view except the layout.

Pin table
---------

``doc/pins.csv`` and the table below are generated by
``scripts/pin_table.py``, the table with its ``--rst`` option from the CSV
file. The CSV file's first line names the database that it was read from.
``make pin-table`` reads the routed database and writes ``pins.csv`` and
``pins.rst`` into ``$(WORK_HOME)``, and the sign-off run compares that
``pins.csv`` with the committed one. The committed copy was read from a
placed database of the frozen RTL, not from a routed run. The pins are
placed with the floorplan and fixed, so a routed database carries the same
shapes, but the copy must be read again from the routed run before the
comparison can pass, because its first line names the database.

The pins are numbered on each edge clockwise from the south-west corner:
the west edge from south to north, the north edge from west to east, the
east edge from north to south and the south edge from east to west. X and Y
give the centre of the pin shape in um, from the die's south-west corner.

===================  =====  =====  =====  =======  =======
Pin                  Edge   Order  Layer  X (um)   Y (um)
===================  =====  =====  =====  =======  =======
``in_chan[0]``       west   1      M4     0.120    75.228
``in_chan[1]``       west   2      M4     0.120    76.236
``in_i[0]``          west   3      M4     0.120    77.244
``in_i[1]``          west   4      M4     0.120    78.252
``in_i[2]``          west   5      M4     0.120    79.212
``in_i[3]``          west   6      M4     0.120    80.220
``in_i[4]``          west   7      M4     0.120    81.228
``in_i[5]``          west   8      M4     0.120    82.236
``in_i[6]``          west   9      M4     0.120    83.244
``in_i[7]``          west   10     M4     0.120    84.252
``in_q[0]``          west   11     M4     0.120    85.212
``in_q[1]``          west   12     M4     0.120    86.220
``in_q[2]``          west   13     M4     0.120    87.228
``in_q[3]``          west   14     M4     0.120    88.236
``in_q[4]``          west   15     M4     0.120    89.244
``in_q[5]``          west   16     M4     0.120    90.252
``in_q[6]``          west   17     M4     0.120    91.212
``in_q[7]``          west   18     M4     0.120    92.220
``in_valid``         west   19     M4     0.120    93.228
``reg_ack``          north  1      M5     118.380  168.360
``reg_addr[0]``      north  2      M5     119.532  168.360
``reg_addr[1]``      north  3      M5     120.732  168.360
``reg_addr[2]``      north  4      M5     121.932  168.360
``reg_addr[3]``      north  5      M5     123.132  168.360
``reg_addr[4]``      north  6      M5     124.332  168.360
``reg_addr[5]``      north  7      M5     125.532  168.360
``reg_addr[6]``      north  8      M5     126.732  168.360
``reg_addr[7]``      north  9      M5     127.932  168.360
``reg_clk``          north  10     M5     129.132  168.360
``reg_rdata[0]``     north  11     M5     130.332  168.360
``reg_rdata[1]``     north  12     M5     131.532  168.360
``reg_rdata[2]``     north  13     M5     132.684  168.360
``reg_rdata[3]``     north  14     M5     133.884  168.360
``reg_rdata[4]``     north  15     M5     135.084  168.360
``reg_rdata[5]``     north  16     M5     136.284  168.360
``reg_rdata[6]``     north  17     M5     137.484  168.360
``reg_rdata[7]``     north  18     M5     138.684  168.360
``reg_rdata[8]``     north  19     M5     139.884  168.360
``reg_rdata[9]``     north  20     M5     141.084  168.360
``reg_rdata[10]``    north  21     M5     142.284  168.360
``reg_rdata[11]``    north  22     M5     143.484  168.360
``reg_rdata[12]``    north  23     M5     144.684  168.360
``reg_rdata[13]``    north  24     M5     145.836  168.360
``reg_rdata[14]``    north  25     M5     147.036  168.360
``reg_rdata[15]``    north  26     M5     148.236  168.360
``reg_rdata[16]``    north  27     M5     149.436  168.360
``reg_rdata[17]``    north  28     M5     150.636  168.360
``reg_rdata[18]``    north  29     M5     151.836  168.360
``reg_rdata[19]``    north  30     M5     153.036  168.360
``reg_rdata[20]``    north  31     M5     154.236  168.360
``reg_rdata[21]``    north  32     M5     155.436  168.360
``reg_rdata[22]``    north  33     M5     156.636  168.360
``reg_rdata[23]``    north  34     M5     157.836  168.360
``reg_rdata[24]``    north  35     M5     158.988  168.360
``reg_rdata[25]``    north  36     M5     160.188  168.360
``reg_rdata[26]``    north  37     M5     161.388  168.360
``reg_rdata[27]``    north  38     M5     162.588  168.360
``reg_rdata[28]``    north  39     M5     163.788  168.360
``reg_rdata[29]``    north  40     M5     164.988  168.360
``reg_rdata[30]``    north  41     M5     166.188  168.360
``reg_rdata[31]``    north  42     M5     167.388  168.360
``reg_req``          north  43     M5     168.588  168.360
``reg_rst_n``        north  44     M5     169.788  168.360
``reg_wdata[0]``     north  45     M5     170.940  168.360
``reg_wdata[1]``     north  46     M5     172.140  168.360
``reg_wdata[2]``     north  47     M5     173.340  168.360
``reg_wdata[3]``     north  48     M5     174.540  168.360
``reg_wdata[4]``     north  49     M5     175.740  168.360
``reg_wdata[5]``     north  50     M5     176.940  168.360
``reg_wdata[6]``     north  51     M5     178.140  168.360
``reg_wdata[7]``     north  52     M5     179.340  168.360
``reg_wdata[8]``     north  53     M5     180.540  168.360
``reg_wdata[9]``     north  54     M5     181.740  168.360
``reg_wdata[10]``    north  55     M5     182.940  168.360
``reg_wdata[11]``    north  56     M5     184.092  168.360
``reg_wdata[12]``    north  57     M5     185.292  168.360
``reg_wdata[13]``    north  58     M5     186.492  168.360
``reg_wdata[14]``    north  59     M5     187.692  168.360
``reg_wdata[15]``    north  60     M5     188.892  168.360
``reg_wdata[16]``    north  61     M5     190.092  168.360
``reg_wdata[17]``    north  62     M5     191.292  168.360
``reg_wdata[18]``    north  63     M5     192.492  168.360
``reg_wdata[19]``    north  64     M5     193.692  168.360
``reg_wdata[20]``    north  65     M5     194.892  168.360
``reg_wdata[21]``    north  66     M5     196.092  168.360
``reg_wdata[22]``    north  67     M5     197.244  168.360
``reg_wdata[23]``    north  68     M5     198.444  168.360
``reg_wdata[24]``    north  69     M5     199.644  168.360
``reg_wdata[25]``    north  70     M5     200.844  168.360
``reg_wdata[26]``    north  71     M5     202.044  168.360
``reg_wdata[27]``    north  72     M5     203.244  168.360
``reg_wdata[28]``    north  73     M5     204.444  168.360
``reg_wdata[29]``    north  74     M5     205.644  168.360
``reg_wdata[30]``    north  75     M5     206.844  168.360
``reg_wdata[31]``    north  76     M5     208.044  168.360
``reg_write``        north  77     M5     209.244  168.360
``scan_en``          north  78     M5     210.396  168.360
``scan_in[0]``       north  79     M5     211.596  168.360
``scan_in[1]``       north  80     M5     212.796  168.360
``scan_in[2]``       north  81     M5     213.996  168.360
``scan_in[3]``       north  82     M5     215.196  168.360
``scan_in[4]``       north  83     M5     216.396  168.360
``scan_in[5]``       north  84     M5     217.596  168.360
``scan_in[6]``       north  85     M5     218.796  168.360
``scan_in[7]``       north  86     M5     219.996  168.360
``scan_out[0]``      north  87     M5     221.196  168.360
``scan_out[1]``      north  88     M5     222.396  168.360
``scan_out[2]``      north  89     M5     223.548  168.360
``scan_out[3]``      north  90     M5     224.748  168.360
``scan_out[4]``      north  91     M5     225.948  168.360
``scan_out[5]``      north  92     M5     227.148  168.360
``scan_out[6]``      north  93     M5     228.348  168.360
``scan_out[7]``      north  94     M5     229.548  168.360
``out_valid``        east   1      M4     234.024  97.740
``out_q[11]``        east   2      M4     234.024  96.732
``out_q[10]``        east   3      M4     234.024  95.724
``out_q[9]``         east   4      M4     234.024  94.764
``out_q[8]``         east   5      M4     234.024  93.756
``out_q[7]``         east   6      M4     234.024  92.748
``out_q[6]``         east   7      M4     234.024  91.740
``out_q[5]``         east   8      M4     234.024  90.732
``out_q[4]``         east   9      M4     234.024  89.724
``out_q[3]``         east   10     M4     234.024  88.764
``out_q[2]``         east   11     M4     234.024  87.756
``out_q[1]``         east   12     M4     234.024  86.748
``out_q[0]``         east   13     M4     234.024  85.740
``out_i[11]``        east   14     M4     234.024  84.732
``out_i[10]``        east   15     M4     234.024  83.724
``out_i[9]``         east   16     M4     234.024  82.764
``out_i[8]``         east   17     M4     234.024  81.756
``out_i[7]``         east   18     M4     234.024  80.748
``out_i[6]``         east   19     M4     234.024  79.740
``out_i[5]``         east   20     M4     234.024  78.732
``out_i[4]``         east   21     M4     234.024  77.724
``out_i[3]``         east   22     M4     234.024  76.764
``out_i[2]``         east   23     M4     234.024  75.756
``out_i[1]``         east   24     M4     234.024  74.748
``out_i[0]``         east   25     M4     234.024  73.740
``out_chan[1]``      east   26     M4     234.024  72.732
``out_chan[0]``      east   27     M4     234.024  71.724
``out_block_start``  east   28     M4     234.024  70.764
``rst_n``            south  1      M5     127.020  0.120
``clk``              south  2      M5     125.004  0.120
===================  =====  =====  =====  =======  =======
