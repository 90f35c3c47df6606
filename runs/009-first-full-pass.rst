First full pass on the frozen RTL
=================================

Run ``p13``: the whole flow on commit ``309e1a4``, whose RTL (commit
``fd9e2e2``, with the fixes for review findings R14 to R17) is the RTL
freeze. ``make place NUM_CORES=6`` (37 minutes), then ``do-cts`` and
``do-grt`` at 6 threads (28 and 35 minutes), detailed routing, fill and the
final report at 12 threads, all into ``build/flow``.

Placement
---------

Synthesis gave 97,046 cells, 89,693 without buffers and ties.
``scripts/check_floorplan.py`` passed all 16 checks on the placed database:
54.1% utilization, a core of 229.82 by 164.16 um (1.400:1), 4,765 of 94,971
cells SLVT (5.0%), and 10,730 scan flops in eight chains of 1,341 and 1,342.
The reset synchronizers' second stages are scan flops now, and their first
stages stay out of the chains. The setup repair after detailed placement
ended at +0.595 ps. ``scripts/sim_scan_shift.sh`` passed on the placed
database, every chain showing its pattern after its traced length.

Clock tree
----------

The gate balance added 22 BUFx4 ahead of clock gates, against an ungated
mean arrival of 304.0 ps. The setup repair on the worst 30% of the failing
endpoints went from -84.2 ps (706 endpoints) to -16.5 ps (2 endpoints), and
the hold repair inserted 2,252 hold buffers (4,761 endpoints failed hold
before it). ``scripts/report_clock.tcl`` on ``4_cts.odb``::

   CLOCK SS insertion 259.8 to 338.1 ps, skew 78.3 ps
   CLOCK SS FAIL: insertion 338.06 ps is over 320 ps
   CLOCK TT insertion 196.9 to 268.0 ps, skew 71.2 ps
   CLOCK FF insertion 164.7 to 233.7 ps, skew 69.0 ps

The tree misses review finding R10's 320 ps at SS by 18 ps, and keeps the
specification's 350 ps. The latest pin is the clock of buffer macro 1, which
``flow/cts_post.tcl`` hung on the same leaf as macro 0, 24.5 um away, so the
leaf drives two macro clock pins over a long wire. Giving each macro its own
leaf buffer is the next change to the hook; it was not made in this run, so
that the committed flow rebuilds this database.

Global routing
--------------

No overflow, with the stock layer adjustment::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              825715        328874           39.83%             0 /  0 /  0
   M3             1110903        304822           27.44%             0 /  0 /  0
   M4              850664        147669           17.36%             0 /  0 /  0
   M5              889746         56678            6.37%             0 /  0 /  0
   M6              640428         42231            6.59%             0 /  0 /  0
   M7              648108          9475            1.46%             0 /  0 /  0
   Total          4965564        889749           17.92%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 678620 um

The repair with global-routing parasitics went from -51.1 ps (674 failing
endpoints) to -50.3 ps with 8 failing endpoints and inserted 675 hold
buffers. The worst endpoints are the top bits of the filter's pair sums::

   u_filter.pair_sum[0][23]$_DFF_P_/D  1199.34 1249.68  -50.34 (VIOLATED)
   u_filter.pair_sum[0][24]$_DFF_P_/D  1199.31 1247.87  -48.56 (VIOLATED)
   u_filter.pair_sum[0][21]$_DFF_P_/D  1200.54 1226.41  -25.87 (VIOLATED)
   u_filter.pair_sum[1][23]$_DFF_P_/D  1197.55 1220.92  -23.37 (VIOLATED)
   u_filter.pair_sum[1][24]$_DFF_P_/D  1198.69 1213.63  -14.93 (VIOLATED)
   u_solver.first_product[28]$_DFFE_PP_/D 1158.08 1167.32 -9.23 (VIOLATED)

The worst path runs 828 ps of adder logic from a lane's product register,
clocked through ``gen_pair_gate[1]`` (four tree levels below the gate,
345.5 ps late-derated), into a pair sum clocked through ``gen_pair_gate[2]``
(three levels, 287.5 ps early-derated). Of the 58 ps between the two
clocks, about 27 ps is nominal skew between the two gated branches and the
rest is the 5% OCV on paths that share only the top three buffers. The
fix is a later clock for the pair sums' gate, which the balance step can
give by aiming each gate at the mean arrival of the registers that feed it
rather than at the ungated mean.

Detailed routing, fill and GDS
------------------------------

Detailed routing took 100 minutes at 12 threads and 34.6 GB at its peak,
and ended with no violation::

   [INFO DRT-0199]   Number of violations = 28936.     (after the first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 17:01:30, elapsed time = 01:33:40, peak = 34577.64 (MB)

Fill, the final report (extraction and the flow's own drop analysis) and
the GDS took 10 minutes more. The GDS is 135 MB; the SRAMs are empty cells
in it, as in every block that uses the kit's fakeram views.

The project's own reports on ``6_final.odb`` with ``6_final.spef``::

   worst slack max -19.90
   tns max -50.13
   worst slack min 20.98
   LOOP reserved_stage               worst setup slack    734.8 ps
   LOOP tap_loop                     worst setup slack    -19.9 ps
   LOOP carrier_loop                 worst setup slack     16.9 ps
   LOOP reserved_stage PASS
   CLOCK SS insertion 230.8 to 312.3 ps, skew 81.5 ps
   CLOCK SS FAIL: skew 81.54 ps is over 80.0 ps
   CLOCK TT insertion 177.7 to 250.7 ps, skew 73.0 ps
   CLOCK FF insertion 150.2 to 220.8 ps, skew 70.6 ps

Routing took 32 ps of the worst slack back from global routing (-50.3 to
-19.9 ps), and review finding R5's reserved stage keeps 734.8 ps. With
extracted wires the insertion delay fell below the estimate (312 ps at SS,
within the 350 ps limit), and the skew at SS is 81.5 ps, 1.5 ps over its
budget. The latest pin is still buffer macro 1's clock, and the earliest an
error-unit register.

Sign-off
--------

``signoff run signoff/japura_eq.toml -j 14 --record --out
build/signoff_final`` on the routed design, in both modes at SS, TT and FF.
Each miss is a row of ``signoff/pending`` with its figure and cause::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.019897 ns (at least 0), u_filter.gen_lane[1].u_lane.product_carry[1]$_DFF_P_/QN
         to u_filter.pair_sum[0][23]$_DFF_P_/D; 6 of 22289 endpoints miss, by 0.05013 ns in all
   FAIL  electrical   8 of 13 items passed
         fail slew/func/SS: 21 pins over; worst u_solver.reciprocal_hold[8]$_SDFFCE_PP1P_/SE 0.3314 ns (at most 0.32)
         fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[5], scan_out[6], scan_out[7]
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 63.689 ps (at most 60), u_reset_sync.meta$_DFF_P_/CLK; 2 of 10735 pins over
   FAIL  crossings    7 of 8 items passed
         fail qualified/u_reg_port.req_write: scan_out[7] takes u_reg_port.req_wdata with no select, enable
         or clock gate that follows from a listed synchroniser out of reg_clk

Classes of miss, and the fix each needs:

- Setup at SS (6 endpoints, -19.9 ps): skew between gated branches on the
  filter's adder tree. The balance step should aim each gate at the
  arrival of the registers that feed its registers, or an ECO should delay
  the pair sums' gate by one buffer on the routed database.
- Slew on 21 scan-enable pins, at SS and FF in both modes: an ECO with
  ``repair_design`` on the scan_en nets.
- Port buffers on three scan outputs: a buffer at each port, in the stitch
  script or by ECO.
- Clock-pin slew of the core reset synchronizer at TT (63.7 ps against 60).
- A crossing into ``scan_out[7]`` from the ``reg_clk`` flop that ends chain
  7: the stitch must end every chain on a ``clk`` flop, or the constraints
  must time that port from ``reg_clk``.

   FAIL  rtl          5 of 6 items passed
         fail registers: 1576 of 10876 registers' next states differ from the RTL: u_filter.delay[1][0], ...
         note: 328 registers of the RTL have no partner: u_carrier.rotate_sum_i[1], ..., u_filter.delay[5][14] and 323 more
         note: 313 registers of the final netlist have no partner: scan_lockup_latch, u_filter.delay[0][16], ...
   SIGNOFF FAIL japura_eq (not signed off): 23 passed; failed: rtl, crossings, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=14058 wire_length_um=5.1994e+05 power_mw=107.86 setup_slack_ns=-0.019897
   hold_slack_ns=0.001679 ...

- RTL against the final netlist: the bits of unpacked arrays (the filter's
  delay line and context samples, among others) are named by one flat index
  in the flow's netlist and by word and bit in the RTL, so 328 and 313
  registers have no partner and the random-cycle comparison diverges from
  them. The bench passes on the synthesized and the final netlist (gatesim,
  24 of 24), and the final netlist is proved equal to the synthesized one.
  Which side must change has not been settled.

Hold is met in every mode and corner (1.7 ps worst), and the placement,
grid, macro, routing, DRC, LVS, structure, equivalence, gate-level
simulation, mutants, coverage, power and IR checks pass. Power on the
workload is 107.9 mW at TT, and the static drop is 2.09% on VDD and 2.31% on
VSS, within 3%. The run took 39 minutes at 14 jobs, and wrote its main
figures to ``runs/signoff.csv`` (``--record``).

The project's own checks on the routed database: ``scripts/check_floorplan.py``
passed all 16 items (56.8% utilization, 7,010 of 104,761 cells SLVT, 6.7%),
and ``scripts/sim_scan_shift.sh`` passed on it (all eight chains shift
the pattern after their traced length, 5 minutes). The
four-state run (``scripts/sim_four_state.sh``, 10 minutes) passed on the
frozen RTL. ``make -o gds views`` wrote every hand-off view of the routed database in
9 minutes, one corner per session. Those sessions, which read the
constraints without port drivers, gave a worst setup slack of -19.9 ps at
SS, and a worst hold slack of -3.9 ps at FF, which the sign-off run, with
its port drivers, reads as met (1.7 ps). ``make signoff`` has not been run
as a whole target: the stages of this run were started one by one.
