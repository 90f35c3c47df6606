Verification
============

The testbench ``tb/japura_eq_tb.sv`` checks ``japura_eq`` from its ports
against the reference model. It instantiates the design once, as ``dut``,
drives the cases that ``model/gen_cases.py`` writes into ``tests/cases``,
compares every output sample of every channel with the model, and checks the
register port and both resets against the interface specification. It was
written from the Japura-EQ specification and the interface specification, not
from the RTL. You choose a run with ``+test=NAME``, and ``+period_ns`` sets the
core clock period (0.943 ns if you leave it out).

Running the bench
-----------------

Sign-off builds the bench with Verilator from ``design.json`` and runs it once
for each entry of its ``plusargs``. To run it yourself, build it from the
project's root. The clock gate wrapper instantiates the kit's
``ICGx1_ASAP7_75t_L``, and ``tb/asap7_clock_gate_model.sv`` stands in for that
cell outside sign-off.

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -j 2 --Mdir build/tb/verilator \
     --top-module japura_eq_tb -o japura_eq_tb \
     rtl/eq_pkg.sv $(ls rtl/*.sv | grep -v eq_pkg) models/*.sv \
     tb/asap7_clock_gate_model.sv tb/japura_eq_tb.sv
   build/tb/verilator/japura_eq_tb +test=workload +period_ns=0.943

A run passes when its last line is ``BENCH PASS``. A failed check prints a
``BENCH ERROR`` line with what was expected and what was seen. The run goes on
to collect up to eight of them and then ends with ``BENCH FAIL`` and
``$error``. The bench writes no files. Progress lines start with ``tb:``.

Clocks, resets and sampling
---------------------------

``clk`` runs at the period from ``+period_ns``, rounded to whole picoseconds.
``reg_clk`` runs at 8 ns with its first rising edge at 7.217 ns. Because 943
and 8,000 ps have no common factor, the phase of ``reg_clk`` against ``clk``
repeats only every 943 ``reg_clk`` cycles, so successive register accesses
meet the core clock at different phases. Both resets are asserted from time 0
for 10 core cycles and released between clock edges.

The bench changes every input at a falling edge of its clock and samples every
output at a falling edge. The design samples its inputs and launches its
outputs at rising edges, so no check depends on the order of events within a
time step, in Verilator or in Icarus.

Case runs
---------

A case run reads the files of ``tests/cases/NAME`` that the model
documentation describes, and fails if one of them is missing or shorter than
its count line says. It then works as follows:

1. It issues the register accesses at sample index 0 and waits for their
   acknowledges before the first sample.
2. It drives every sample after its gap, and issues each later access once the
   stated number of samples has been driven, while the samples go on. A read
   in ``regs.memh`` carries the value that it must return, compared through
   the register's field mask.
3. At a core reset event it pulses ``rst_n`` for 10 core cycles. It offers a
   sample with ``in_valid`` high in every cycle of the reset and in the two
   synchronizer cycles after it, and the core must ignore all of them. It
   drives the next real sample in the first core cycle out of reset, whatever
   the case's gap.
4. At a register port reset event it waits until no access is under way,
   pulses ``reg_rst_n`` for 10 core cycles, and reads ``ID`` in the first
   ``reg_clk`` cycle after the port leaves reset. The samples go on, and the
   outputs must not change.
5. It compares each channel's outputs in order with ``exp<c>.memh``. After a
   core reset, what arrived before it is compared as a prefix, and the outputs
   after it must match ``exp<c>_after.memh`` in full.
6. Once every expected output has arrived, it watches 8,192 more cycles for
   extra outputs.
7. It reads ``BLOCKS``, ``MISSED``, ``LOST``, ``ABANDONED`` and ``POOL``, and
   compares them with ``expect.memh``.

A case whose ``expect.memh`` says that it must lose samples is not compared
bit for bit, because which blocks are abandoned depends on timing. Its outputs
are still held to the block structure, and it must end with ``LOST`` and
``ABANDONED`` above 0 and the low mark of ``POOL`` at 0. Every other case must
end with both counts at 0.

Where ``expect.memh`` gives a phase detector bound, the bench sums
``|sgn(zI) zQ - sgn(zQ) zI|`` over bits 0 to 67 of every block after each
channel's first, and no sum may exceed the bound. Where it gives a channel's
first block start ``B0``, the first ``out_block_start`` of that channel must
arrive after the channel's sample ``B0 + 2047`` has been driven and before its
sample ``B0 + 4095``. This timing check has a resolution of one block. The
bit-exact comparison is what pins the block start to the sample.

A watchdog ends a case run with ``BENCH FAIL`` once it exceeds twice the
generator's cycle estimate plus 300,000 cycles, and a run that waits more than
200,000 cycles for a missing output fails as well.

The ``r11_lock`` run drives a second case, ``r11_lock_ch3``, after a quiet
core reset. The bench clears its stimulus and output counts between the two
cases and checks each of them as above.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Rule
   * - Core reset
     - ``out_valid`` is low after every rising edge at which the core domain
       is in reset, which includes the two synchronizer edges after ``rst_n``
       rises
   * - Block structure
     - A block is 1,024 bits of one channel, its first bit has
       ``out_block_start``, and no other channel's bit falls inside it
   * - Outputs between bits
     - In every cycle with ``out_valid`` low, ``out_block_start`` is low and
       ``out_chan``, ``out_i`` and ``out_q`` hold the last bit's values. In
       reset and until the next bit ``out_chan`` is 0. ``out_i`` and
       ``out_q`` are checked from the first bit after power-up
   * - Handshake
     - ``reg_ack`` rises only while the port sees ``reg_req`` high, at most once
       per request, and falls only after the port has seen ``reg_req`` low,
       unless the register port is in reset. ``reg_rdata`` holds its value
       while ``reg_ack`` is high after a read
   * - Register port reset
     - ``reg_ack`` is low after every rising edge at which the register port
       domain is in reset
   * - Unknown values
     - After the first reset, ``out_valid``, ``out_block_start``, ``out_chan``
       and ``reg_ack`` are never X or Z, and neither are ``out_i`` and
       ``out_q`` while ``out_valid`` is high. This only bites in a four-state
       simulator

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 44 28 12

   * - Run
     - What it drives
     - What it checks beyond the common checks
     - Finding
   * - ``workload``
     - Four channels at 40 Mb/s with aligned blocks, three tracked blocks
       each, the pool's worst case
     - Bit-exact outputs, counts, first blocks, no loss. It measures the
       throughput figures and gives the activity for power
     - 
   * - ``r1_carrier``
     - One channel with a 5 kHz carrier offset, ten blocks
     - Bit-exact outputs, phase detector bound in every block after the first
     - R1
   * - ``r2_order_a``, ``r2_order_b``
     - The same four streams in two interleavings, with settings writes in
       traffic
     - Bit-exact outputs, identical per channel in both runs
     - R2
   * - ``r3_search_a``, ``r3_search_b``
     - Channel 3 searching with tracking correlations of the other channels
       inside and outside its search
     - Bit-exact outputs, identical for channel 3 in both runs, first block
       at sample 3,090
     - R3
   * - ``r4_slot``
     - One channel whose solves end across the previous block's tap
       write-back
     - Bit-exact outputs, so every block loads exactly its solved taps
     - R4
   * - ``r7_core_reset``
     - Four tracking channels and a core reset in mid-traffic
     - Prefix before the reset, cold start after it, samples ignored in
       reset, a sample taken in the first cycle after it
     - R7
   * - ``r8_first_path``
     - Two-ray channels with the earlier ray 12 and 23 samples ahead
     - Bit-exact outputs, first block timing
     - R8
   * - ``r11_lock``
     - Missed pilots on every channel, then loss of lock and re-acquisition
       on channel 2. Then ``r11_lock_ch3``: channel 3 alone, with a first
       block that misses its pilot, four blocks at one sample per cycle, loss
       of lock, a failed search and re-acquisition
     - Bit-exact outputs from bit 0 of every block, ``MISSED``. In the
       second case, a first block from the unit tap, blocks whose pilot is
       seen before the previous block has loaded its taps, and ``STATUS``
       while the channel tracks and while it searches again
     - R11, R4
   * - ``overload``
     - Four channels above 40 Mb/s
     - Block structure, ``LOST`` and ``ABANDONED`` above 0, low mark 0
     - 
   * - ``regs``
     - The register port and both resets, idle or with a single channel of
       zero samples
     - See the next section
     - R6

Register run
------------

The ``regs`` run takes these steps in order:

1. It reads every mapped register and compares it with its default.
2. It writes four patterns to every setting, reads them back through the
   field masks, and checks that the bound bits of ``CMA`` read 0 and that
   ``ID`` and ``STATUS`` ignore writes. It then writes the defaults back.
3. It writes all ones to each of the 241 unmapped addresses and reads 0 from
   each, and then finds every mapped register unchanged.
4. It writes each clear-on-write counter and ``POOL`` in idle and reads them
   back.
5. It starts a search block on channel 0 with zero samples, one every 2
   cycles. A settings write is then acknowledged within 24 ``reg_clk`` cycles,
   because no block uses the other bank. A second write needs the bank that
   the search block holds, so its acknowledge must not come before the 2,175
   samples of the search block have been driven. Both values must then read
   back.
6. It fills five search blocks, each after a core reset, and writes ``POOL``
   near eight page boundaries of each, 40 writes in all. The samples across a
   boundary are delayed by one more cycle at each write, which sweeps the page
   allocation across the write. While a block fills, pages are only taken, so
   after each write the low mark must equal the free count. A design that let
   the write land after a page taken in the same cycle would leave the low
   mark one above the free count.
7. It sweeps a 10-cycle ``rst_n`` pulse across a read and then across a write
   of ``MODULUS``, from 12 ns before the request to 52 ns after it, in
   100 ps steps. Every access must be acknowledged exactly once, and
   ``reg_ack`` must stay high until ``reg_req`` falls. A read returns the value
   before the reset or the default, and it must return the value before the
   reset if it was acknowledged before the reset began, and the default if the
   reset ended before the request rose. A write reads back as written or as the
   default, with the same two strict cases reversed.
8. It sweeps a 10-cycle ``reg_rst_n`` pulse across a read and across a write
   in the same way. A request that is still high when the port leaves reset
   must not be acknowledged. The bench then lowers it and repeats the access,
   as the interface asks. A request raised after the port has left reset must
   complete. The core keeps its settings throughout.
9. It raises a write and then a read during a 64-cycle core reset. Neither
   may be acknowledged before the reset ends. The write must take effect, and
   the read must return the default, because both are performed after the
   reset.
10. It raises a read in the first ``reg_clk`` cycle after a register port
    reset, which must complete, and a write one cycle earlier, which must be
    ignored until it is lowered and repeated.
11. After a last core reset it reads every register at its default again.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Line
     - Meaning
     - Runs
   * - ``FIGURE cycles_per_bit``
     - The largest spacing of ``out_valid`` within a block, over all blocks
     - Every run with output
   * - ``FIGURE solver_cycles``
     - ``SOLVER_MAX``, read through the register port at the end of each
       case, the largest over the cases of the run
     - Every run
   * - ``FIGURE lost_samples``
     - ``LOST``, read at the end
     - ``workload`` only, because ``overload`` must lose samples

The limits hold ``bench_max_cycles_per_bit`` to 4,
``bench_max_solver_cycles`` to 6,000 and ``bench_lost_samples`` to 0.

Four-state simulation
---------------------

``scripts/sim_four_state.sh`` compiles the RTL, the SRAM models and the bench
with Icarus and runs the core-reset case with ``+x_check_only``. In that mode
the outputs are not compared with the model, and the bench checks only the
unknown values, the reset rules and the block structure, with every flop and
memory starting at X. The script passes when no unknown output is reported and
the run ends with ``BENCH PASS``. On commit ``4c3573d`` it passed in 10
minutes 14 seconds, because Icarus simulates the design at a few hundred core
cycles per second, so it runs outside CI. Run it
with ``--skip-reset`` to leave out the initial resets, which must make it
fail. It then fails within seconds, on ``out_chan``.

Run time
--------

With Verilator 5.046 the twelve runs take about 25 s of processor time
together, on a machine shared with other jobs. The ``regs`` run takes about
5.5 s of it, mostly in the reset sweeps, and the ``r11_lock`` run with its
second case about 3.3 s. The time moves with the RTL and with the load, so
measure it again after large changes, against the 40 s that sign-off aims at.

What the bench cannot check
---------------------------

Some rules cannot be checked exactly from the ports:

- A register request crosses two synchronizers, so a clearing write cannot be
  placed in the same core cycle as a counted event. The ``POOL`` sweep moves
  the event one cycle per write instead and checks the outcome of each.
- A write performed twice leaves the same value as one performed once. The
  reset sweeps check the acknowledge and the value read back.
- The interface does not say when a failed search gives its pages back. The
  ``POOL`` sweep therefore starts every search block after a core reset.
- Register bits outside the named fields are not checked, except the bound
  bits of ``CMA``.
- That the solver and the filter never interleave on one tap slot is checked
  by an assertion in the RTL. The ``r4_slot`` run checks the taps that follow.
  Its sweep is centred on the solve time that the generator is given
  (``--r4-solve-cycles``), which should match the ``solver_cycles`` figure.
- The specification does not fix the cycle in which a block reaches the
  filter, only the order of blocks and the spacing of bits within one. The
  bench therefore checks the content and order of every channel's outputs,
  not the cycles in which its blocks start.

Coverage
--------

On commit ``4c3573d`` the twelve runs together reach 99.7% of the RTL's lines
and 99.2% of its branches (``signoff run signoff/japura_eq.toml --only
coverage``), with no exclusion. Not reached are a search start with no free
descriptor or page, which needs the pool exhausted while a channel searches,
solver shifts of 0 and of 18 or more, the negative saturation of the solver's
output, and the default arm of the solver's state case, which no input
reaches.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic. With
the runs above it reports 28 of the 30 caught, one proved equivalent and one
set aside as a change to an idle SRAM pin, and 18 of the 20 in control logic.
The survivors are listed here with the reason why no run catches them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why it survives
   * - ``burst_unit`` in ``eq_tap_store`` cleared in reset
     - No output can change. The flag is read only during a load burst, and
       the grant that starts a burst always writes it first. The proof ran out
       of time on a design of this size
   * - ``input_full`` in ``eq_solver`` held at 0
     - The block controller already holds every tracking correlation while a
       solve is pending. The flag differs from that condition only in the
       cycle after a solve starts or a response is discarded, so the mutant can
       only start a tracking correlation one cycle earlier, or ahead of a
       search pass. That moves the cycle in which a block reaches the filter,
       which the specification leaves free. In all twelve runs the port
       traces are identical cycle for cycle
   * - ``solver_running`` inverted in ``in_work`` of ``eq_block_ctrl``
       (control logic)
     - It holds back an abandoned block that sits in the descriptor of the
       last solve while the solver is idle, and lets one whose solve still
       runs leave early. The ``overload`` run, the only one that abandons
       blocks, meets neither case
   * - ``job_chan`` compare held at 0 in ``fail_now`` of ``eq_block_ctrl``
       (control logic)
     - It ends an abandoned search while a pass of that channel still runs.
       No run abandons a search block
