Design review
=============

The plan of Japura-EQ was reviewed before any design work, from the
requirements and the plan alone, by working concrete cases through it and
recomputing its budgets. Findings R1 to R13 were fixed in the plan before the
specification was written. A second reading of the plan against the
requirements gave R14 to R17, which were shown on the RTL by the test named
in the last column and then fixed in the design. The last column names the bench run (a ``+test=``
run of ``tb/japura_eq_tb.sv``), script or layout run that covers it. The
runs' results are in the runs table and in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One channel at 40 Mb/s with a 5 kHz carrier offset and every pilot
       seen. The saved NCO phase (about 46 degrees after a 25.6 us block) was
       restored on top of newly solved taps, which already remove the phase
       at the pilot, so each later block started rotated.
     - Serious
     - With solved taps the NCO phase and the phases in flight are cleared
       and the integrator is kept. With refined taps after a missed pilot the
       whole state is restored (specification, Carrier loop).
     - Run ``r1_carrier``: ten blocks, bit-exact, phase error over bits 0 to
       67 of each block within the tracking bound
   * - R2
     - Four aligned channels with a step-size write acknowledged at cycle
       6,000. Swapping the completion order of two channels by one cycle gave
       one of them the old value for a whole block.
     - Serious
     - Every per-block setting binds at the block cut, with two setting banks
       and a bank bit in each descriptor. A write applies from each channel's
       first cut from the core cycle in which it is performed (specification,
       Per-block settings).
     - Runs ``r2_order_a`` and ``r2_order_b``: the same per-channel streams in
       two interleavings with a mid-traffic write, identical outputs equal to
       the model
   * - R3
     - Channel 3 searching with its first path at offset 1,050 while three
       tracking correlations fell inside the search. The next block start
       (sample 3,090) had already been dropped, so output started 1,024 bits
       late.
     - Serious
     - Samples are counted during the search, and the first tracked block
       starts at the first pilot position at least 1,024 samples after the
       search block (specification, Frame search).
     - Runs ``r3_search_a`` and ``r3_search_b``: pilots of other channels
       inside and outside the search, identical output equal to the model
   * - R4
     - A channel's next solve ended within the 16 cycles of the previous
       block's tap write-back, and both writers wrote one slot word by word.
     - Serious
     - A writer is granted the slot for all its words and sets or checks the
       slot's tag at the grant (specification, Tap store).
     - Run ``r4_slot``: the solve's end swept across the write-back, the next
       block loads exactly its solved taps. An assertion in ``eq_tap_store``
       that two bursts never interleave
   * - R5
     - The ECO's bound saturation (6-bit compare, select and mux, about 250
       ps at SS) did not fit the 100 ps left in its stage, and the tap loop
       can take no extra cycle.
     - Serious
     - A register-only stage after the step-size rounding
       (``cm_error_reserved``) is reserved for the change and must keep at
       least 300 ps of SS setup slack in the base revision.
     - ``scripts/report_loops.tcl`` on every placed and routed database, and
       ``scripts/eco_trial.sh``, the trial of the bound on the error unit
       (run records "Early trial of the constant-modulus bound" and, on the
       routed database, "First full pass on the frozen RTL", "Second full
       pass", 717.4 ps, and "Closing pass on a clean checkout", 717.2 ps);
       the bound itself on the routed base database in "Physical ECO trial
       of the constant-modulus bound" and in run ``p15``, where the ECO
       revision's stage keeps 54.1 ps and the tap loop 2.9 ps, as in the
       base revision
   * - R6
     - A read performed at 3.8 ns with ``rst_n`` at 4.0 ns gave a short
       acknowledge, caught by ``reg_clk`` in some phases. A register-port reset
       could perform a held request twice.
     - Serious
     - The core clears its acknowledge flag and read-data hold in reset only
       while the synchronized request is low, and performs no access in
       reset. After a register-port reset the port captures a request only
       once the synchronized acknowledge of the interrupted access has fallen
       (interface specification, Resets).
     - Run ``regs``: ``rst_n`` and ``reg_rst_n`` swept across a read and a
       write in 100 ps steps, and an access in the first cycle after each
       reset
   * - R7
     - A channel tracking with an NCO phase of 0.3 rad and ``rst_n`` pulsed
       mid-block. The first block after re-acquisition loaded stale gated
       context.
     - Serious
     - Per-channel context flags in reset, ungated flops. While a flag is
       clear the block starts from zero state and the unit tap.
     - Run ``r7_core_reset`` against the model's cold start, and
       ``scripts/sim_four_state.sh`` (Icarus, four-state) with no X on
       ``out_i`` and ``out_q``
   * - R8
     - Two rays, A at offset 1,000 with 0.7 of the power of B at 1,012. The cut
       at 1,004 left A outside every later estimate.
     - Serious
     - One more pass over the 23 offsets before the strongest applies the
       fraction test, and the block starts 8 samples before the earliest
       offset that passes (specification, Frame search).
     - Run ``r8_first_path``: the earlier ray 12 and 23 samples ahead,
       bit-exact, with the expected block start
   * - R9
     - The outline was sized before NUM_TAPS was settled. At 13 taps the
       utilization would have fallen to 51.4%.
     - Serious
     - NUM_TAPS is settled at the first synthesis, the trial floorplan is
       sized after it, and the outline is sized again at RTL freeze.
     - ``scripts/check_floorplan.py`` in CI compares the placed utilization
       with 54%
   * - R10
     - The clock was planned from the die centre with the pin on the west
       edge. The farthest sinks were 271 um from the port, and the stock tree
       gave up to 480 ps of insertion.
     - Serious
     - The clock pin is on the south edge near the sinks' centroid, wires are
       estimated on M5 with BUFx12f trunk buffers, and the macros' clock pins
       are hung on register-tree leaves after the tree.
     - ``scripts/report_clock.tcl`` after the tree: insertion at most 320 ps
       at SS and skew within 80 ps with the macro pins, and the hold-buffer
       count (run records "First clock tree trial", "Clock tree with
       balanced gated branches", "First full pass on the frozen RTL",
       "Scan stage and clock tree rework", "Second full pass" and "Closing
       pass on a clean checkout"; 323.7 ps in ``p14``, 316.6 ps in
       ``d14h``, 320.4 ps in ``p15`` and in ``p16``, which misses the 320 ps
       by 0.37 ps; record "Release run on a clean checkout" reads the tail
       of the ungated register tree with ``scripts/report_clock_tail.tcl``,
       and record "Clock port buffer on a clean checkout" finds 38 ps at SS
       in the ``clk`` port's driver, which every pin carries: with a buffer
       at the pin, ``p17`` reads 308.3 ps and skew 63.8 ps, and 294.5 ps
       routed at SS before its repair; release 1.0 keeps its 320.4 ps),
       and ``make own-checks``, which holds the tree to 320 ps before
       repair and to 350 ps routed at every corner (``p15`` and ``p16``
       routed: 298.0, 234.0 and 204.3 ps, skew 67.0, 56.0 and 52.9 ps).
       Run ``p18c`` (record "Repair route in a session of its own", the
       tree of a clean checkout of ``08797e1`` and the tuned repair) passes
       both: 308.3 ps and skew 63.8 ps after the tree, and routed 294.5,
       236.9 and 209.6 ps with skew 65.5, 56.3 and 53.8 ps at SS, TT and FF.
       Release 1.1's run ``p19`` (record "Tuning in place before the
       repair", ``make signoff`` on a clean checkout of ``71abe82``) passes
       both in both revisions: 308.3 ps and skew 63.8 ps after the tree, and
       routed 294.5, 236.5 and 209.1 ps with skew 65.3, 55.7 and 53.2 ps in
       the base revision (296.4, 236.9 and 209.6 ps in the ECO revision)
   * - R11
     - A missed pilot. Bits 0 to 4 of the next block differed between a
       continuous and a drained reading of the loops.
     - Minor
     - The loops are defined per block from the loaded state, which includes
       every update of the previous block (specification, Tap loop).
     - Run ``r11_lock``: a missed pilot on every channel, compared from bit 0
       of each following block
   * - R12
     - A 12 by 12 bit product, seven adder levels, a final add and 40 um of
       wire took 940 to 960 ps against 943.
     - Minor
     - The derotator is a carry-save product and a final add over two cycles,
       inside the 8-cycle carrier loop.
     - Bit-exact comparison in every run, and the derotator's SS slack from
       ``scripts/report_loops.tcl`` at every placement
   * - R13
     - The buffer macro's signal pins run the whole 42 um of its left edge, so
       the planned orientation put the clock pins on the die edge.
     - Minor
     - The south row is placed R0 and MY and the north row MX and R180, so
       that address, enable and clock pins face the middle band, with room
       for hold buffers along each channel.
     - ``scripts/check_floorplan.py`` in CI holds each macro's orientation and
       the distance of its clock and address pins from the band
   * - R14
     - Four channels on bank 0, and channel 2 stops halfway through a block. A
       step-size write goes to bank 1, and a later loop-gain write needs bank
       0, which the stopped block holds for ever. The port serves one request
       at a time, so it hangs for every channel until a reset.
     - Serious
     - A held settings write is answered after 131,072 core cycles without
       effect and sets ``rejected`` in ``STATUS``. A ``FLUSH`` bit per
       channel, outside the banks, discards the channel's open block or
       search and frees its bank and pages (specification, Channel flush).
       The port revision rejects such a write at once, and ``STATUS`` bit 9
       shows the busy bank (specification, Per-block settings).
     - Run ``regs``: channel 2 stopped mid-block, the blocked write rejected
       and the port still answering, then the flush, the write repeated and
       the channel locking again. A flush during a search returns the pool to
       40 free pages. In the port revision's bench, cases ``port_r14`` to
       ``port_first_access`` and the latency check on every access; the
       port revision's layout, own checks and sign-off run in run ``p23``
       (record "Release run of three revisions")
   * - R15
     - A failed search restarted at the first sample after the search ended,
       which depends on how long other channels' correlations delayed it, so
       the channel's later output depended on the other channels. (The
       deadline case of four searches ending together does not occur,
       because the correlator reads two samples per cycle and searches while
       samples arrive.)
     - Serious
     - The next search block starts at exactly ``S + 3072`` (specification,
       Frame search).
     - ``scripts/run_directed.sh``, case ``search_together``: four search
       blocks ending in consecutive cycles, a common fade and a failed
       search, bit-exact against the per-channel model. Run ``workload``
       also starts all four searches together
   * - R16
     - ``reg_rst_n`` rises and the master raises ``reg_req`` in the next
       ``reg_clk`` cycle, while the synchronizer still holds the port in
       reset. The request-edge register already holds 1, so the request is
       never captured and the master waits for ever.
     - Serious
     - The edge register is gone. A request is captured while ``reg_req`` is
       high, none is held and the synchronized acknowledge is low, and a
       request still high when the port leaves reset is performed.
     - Run ``regs``: requests raised 0 to 4 ``reg_clk`` edges after the pin's
       release, each acknowledged and read back, and the ``reg_rst_n`` sweep
   * - R17
     - ``rst_n`` falls just before a ``clk`` edge while a read completes. The
       synchronizer's asynchronous output reaches the acknowledge flop and
       the read-data flops on different sides of the edge, so an
       acknowledged word can mix old and new bits, and ``out_valid`` can go
       metastable. Timing does not see the clear-to-output path.
     - Serious
     - Each reset pin is sampled by two plain flops of its own clock, and only
       that timed output resets the domain (interface specification, Resets).
     - ``scripts/check_reset_sync.py``: no flop of the RTL has an
       asynchronous set or clear. Runs ``r7_core_reset`` and ``regs`` with
       the new reset timing
