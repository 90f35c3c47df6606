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
until three ``reg_clk`` edges and then 10 core cycles have passed, and are
released between clock edges. Every later ``rst_n`` pulse lasts at least 10
core cycles and every ``reg_rst_n`` pulse three ``reg_clk`` cycles (24 ns),
more than the two cycles of its clock that the interface specification asks
for.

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
   sample with ``in_valid`` high in every cycle from the fall of ``rst_n`` to
   two cycles after its rise, and the core must discard all of them. It
   drives the next real sample in the first core cycle out of reset, whatever
   the case's gap.
4. At a register port reset event it waits until no access is under way,
   pulses ``reg_rst_n`` for three ``reg_clk`` cycles, and reads ``ID`` in the
   first ``reg_clk`` cycle after the port leaves reset. The samples go on, and
   the outputs must not change.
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
       is in reset. The bench follows the synchronizer of the interface
       specification: the domain is in reset from the second edge after the
       first edge that samples ``rst_n`` low, to the first edge after the
       first edge that samples it high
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
       domain is in reset, counted by ``reg_clk`` edges in the same way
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
     - The register port and both resets, idle or with light traffic: zero
       samples on up to three channels and a pilot stream on one
     - See the next section
     - R6

Register run
------------

The ``regs`` run takes these steps in order:

1. It reads every mapped register and compares it with its default.
2. It writes four patterns to every setting, reads them back through the
   field masks, and checks that the bound bits of ``CMA`` read 0 and that
   ``ID`` and ``STATUS`` ignore writes. It then writes the defaults back.
3. It writes all ones to each of the 240 unmapped addresses and reads 0 from
   each, and then finds every mapped register unchanged.
4. It writes each clear-on-write counter and ``POOL`` in idle and reads them
   back.
5. It starts a search block on channel 0 with zero samples, one every 2
   cycles. A settings write is then acknowledged within 24 ``reg_clk`` cycles,
   because no block uses the other bank. A second write needs the bank that
   the search block holds, so its acknowledge must not come before the 2,175
   samples of the search block have been driven. Both values must then read
   back.
6. It stops a channel in the middle of a block while a settings write needs
   that block's bank, as described below.
7. It fills five search blocks, each after a core reset, and writes ``POOL``
   near eight page boundaries of each, 40 writes in all. The samples across a
   boundary are delayed by one more cycle at each write, which sweeps the page
   allocation across the write. While a block fills, pages are only taken, so
   after each write the low mark must equal the free count. A design that let
   the write land after a page taken in the same cycle would leave the low
   mark one above the free count.
8. It sweeps a read of ``POOL`` across page takes. After a core reset,
   channel 0 receives the pilot stream of step 6 at one sample every 3 cycles
   until it tracks. It then stops before the first sample of each of 15 pages
   in turn, and once the filter has finished every complete block, the bench
   writes ``POOL``, raises a read and sends the page's first sample. The read
   is performed from 5 ``clk`` edges before to 9 edges after the edge that
   takes the sample, one edge later at each page. The bench takes the third
   ``clk`` edge after the ``reg_clk`` edge that samples the request as the
   edge that performs the read (interface specification, Register port), and
   places that ``reg_clk`` edge at least 0.1 ns from every ``clk`` edge. The
   low mark must never be above the free count, and some reads must return
   the free count from before the take and some from after it.
9. It sweeps a 10-cycle ``rst_n`` pulse across a read and then across a write
   of ``MODULUS``, from 12 ns before the request to 52 ns after it, in
   100 ps steps. Every access must be acknowledged exactly once, and
   ``reg_ack`` must stay high until ``reg_req`` falls. A read returns the value
   before the reset or the default, and it must return the value before the
   reset if it was acknowledged before the reset began, and the default if the
   reset ended before the request rose. A write reads back as written or as the
   default, with the same two strict cases reversed.
10. It raises a write and then a read during a 64-cycle core reset. Neither
    may be acknowledged before the reset ends. The write must take effect, and
    the read must return the default, because both are performed after the
    reset.
11. It raises a read at the falling edge after the register port has left
    reset, which must complete. It then releases ``reg_rst_n`` between two
    ``reg_clk`` edges and raises a request at the next falling edge, so that
    the first edge that samples ``reg_rst_n`` high also samples ``reg_req``
    high, while the synchronizer still holds the port in reset. It does this
    for a write, for a write one edge later, and for a read, and holds each
    request until ``reg_ack`` rises. Each must be acknowledged within 24
    ``reg_clk`` cycles, the writes must read back as written and the read must
    return the value before the reset.
12. It sweeps a three-cycle ``reg_rst_n`` pulse across a read and across a
    write in the same way as in step 9. The bench holds every request until
    ``reg_ack`` rises, so every access must be acknowledged exactly once,
    whether before the reset or after the port has left it. A read must return
    the value of ``MODULUS``, and a write must read back as written. The core
    keeps its settings throughout.
13. It flushes channel 1 during its search, alone and while the first
    blocks of all four channels wait for the filter, as described below.
14. After a last core reset it reads every register at its default again.

Stopped channel
^^^^^^^^^^^^^^^

Step 6 checks that a channel that stops in the middle of a block does not
hold the register port, and that ``FLUSH`` frees it.

1. After a core reset, channel 2 receives a pilot stream at one sample every
   3 cycles: the pilot of the Japura-EQ specification at amplitude 40 from
   sample 1,032 every 2,048 samples, and random QPSK data at amplitude 20
   between the pilots. Its blocks therefore start at samples
   1,024 + 2,048 k. Once its first block has started to leave, the channel
   stops at the next multiple of 2,048 samples, halfway through a block.
2. A step-size write to ``CMA`` must be acknowledged within 24 ``reg_clk``
   cycles, because no block uses the other bank.
3. Channels 0, 1 and 3 then receive zero samples in turn, one every 5 cycles,
   and cut search blocks with the new bank. After 300 of these samples a
   loop-gain write to ``CARRIER`` needs the bank of the stopped block. It must
   be acknowledged no earlier than 131,072 core cycles after the request rose
   and at most 24 ``reg_clk`` cycles later, that is between 15,451 and
   15,475 ``reg_clk`` cycles at 0.943 ns. ``STATUS`` must then show
   ``rejected`` and channel 2 tracking, and ``CARRIER`` must keep its value.
4. The bench clears ``rejected``, flushes channel 2 through ``FLUSH``, and
   reads ``STATUS`` with ``rejected`` clear and channel 2 searching. The
   repeated write must be acknowledged within 24 ``reg_clk`` cycles and read
   back, and ``STATUS`` must read 0xF0.
5. It flushes the other three channels, whose search blocks are unfinished,
   and 1,000 cycles later ``POOL`` must show all 40 pages free.
6. Channel 2 resumes its stream and must deliver a complete block within
   16,384 samples.

If an acknowledge does not come in time, the bench reports it, lowers the
request, resets both domains and goes on with step 7.

Flushed search
^^^^^^^^^^^^^^

Step 13 checks that a flush during a search gives back the search block's
pages, also while the pool is full, and that the channel searches again from
the flush.

1. After a core reset, channel 1 receives the pilot stream of step 6 at one
   sample per cycle. After 1,200 samples, while its search block is being
   stored, ``POOL`` must show 35 pages free and ``STATUS`` must read 0xF0.
   The bench flushes the channel, ``STATUS`` must still read 0xF0, and
   1,000 cycles later ``POOL`` must show all 40 pages free.
2. The channel's next 2,304 samples fill the nine pages of its new search
   block, and the bench repeats the reads and the flush, with 31 pages free
   before the flush. At this rate a pass becomes ready every 32 cycles and
   takes about 100, so the search still runs. Its block holds a pilot, so
   ``STATUS`` would show the channel tracking had the search ended.
3. After another core reset, each channel in turn sends the 2,304 samples of
   its search block at one sample every 3 cycles, and then the four channels
   send the rest of their first blocks round robin at one sample per cycle.
   The four first blocks start at sample 3,072 and end in consecutive
   cycles, the pool's worst case, and ``STATUS`` must read 0x0F.
4. The bench flushes channel 1 between two blocks. Channels 0, 2 and 3 each
   send the first sample of their next block, and channel 1 then sends 300
   samples of a new search block, while the first blocks still wait for the
   filter. Seven blocks are in flight when that search block is cut.
   ``STATUS`` must read 0x2D. The bench flushes channel 1 in its
   search and the other channels in their open blocks, and ``STATUS`` must
   read 0xF0.
5. Channel 1 alone resumes at one sample every 3 cycles while the filter
   drains. It must search again from the flush after its sample 5,420, so
   its next block starts at sample 9,216, the first block start at least
   3,072 samples after the flush. That block must leave complete, with the
   timing check of the case runs. ``STATUS`` must then read 0xD2,
   ``BLOCKS`` must read 5 (the four first blocks and this one) and
   ``ABANDONED`` 0. After a last flush of channel 1, ``POOL`` must show all
   40 pages free.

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

Scan shift simulation
---------------------

``scripts/sim_scan_shift.sh`` shifts a pattern through every scan chain of a
placed or routed database. It writes the database's netlist with OpenROAD,
builds the cell models from the kit's TT Liberty files with Yosys
(``read_liberty`` without ``-lib``), and simulates the netlist with Verilator.
Yosys cannot read the state table of the integrated clock gate, so
``tb/asap7_clock_gate_model.sv`` stands in for it. The SRAM macros use the
models in ``models/``.

.. code-block:: sh

   scripts/sim_scan_shift.sh [--break-link CHAIN] [DATABASE]

``DATABASE`` defaults to ``build/p12c/results/asap7/japura_eq/base/3_place.odb``.
The script first traces each chain in the netlist from ``scan_in[c]``
through buffers, inverters, the SI and QN pins of the scan flops and the
lockup latch to ``scan_out[c]``. The kit's scan flop has only QN, so a chain
with an odd number of flops inverts. The trace fails on any of these:

- a fork, a loop, or a chain that does not end at its own ``scan_out``
- a scan flop in no chain, or a plain flop that is not a synchronizer flop
- a synchronizer first stage in a chain
- an SE pin that is not driven from ``scan_en``
- a change of clock without a lockup latch, or a lockup latch on a different
  clock from the flop before it
- chain lengths more than 10% apart

The testbench ``scripts/scan_shift/scan_shift_tb.sv`` holds ``scan_en``,
``rst_n`` and ``reg_rst_n`` high and every other input low, and runs ``clk``
and ``reg_clk`` in phase at 10 ns, as the shift mode's constraints describe.
Every flop starts at a random value. The bench shifts a pseudo-random pattern
into all eight chains for twice the longest chain plus 64 cycles. For each
chain it compares every bit of ``scan_out[c]`` from the traced length on with
the pattern delayed by that length, inverted if the chain inverts, and it
searches for the shortest delay at which the chain shows the pattern, which
must equal the traced length. The run passes when the trace passes and all
eight chains print ``PASS``. The last line is ``sim_scan_shift: PASS`` or
``sim_scan_shift: FAIL``, and a failure exits with a non-zero status. The
files go to ``build/scan_shift`` (or ``$SCAN_OUT``).

On the placed database of run ``p12c`` (commit ``4c3573d``) the trace and the
simulation agree on every chain:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Clocks
     - Inverts
     - Result
   * - 0 to 3
     - 1,338 each
     - ``clk``
     - No
     - Pass
   * - 4
     - 1,337
     - ``clk``
     - Yes
     - Pass
   * - 5 and 6
     - 1,338 each
     - ``clk``
     - No
     - Pass
   * - 7
     - 1,338
     - 1,261 on ``clk``, the lockup latch, 77 on ``reg_clk``
     - No
     - Pass

The chains hold all 10,703 scan flops and are 0.1% apart in length, within
the 10% balance. Outside them are the first stages of the request and
acknowledge synchronizers and the four flops of the two reset synchronizers.
The only clock crossing is the one in chain 7, and it has its lockup latch.
The chain shifts its ``reg_clk`` flops first, then ``scan_lockup_latch``,
which takes its clock from the last ``reg_clk`` flop's clock net and is
transparent in every low phase of ``reg_clk``, then its ``clk`` flops. Every
chain therefore ends on a ``clk`` flop, as the shift constraints time every
``scan_out`` from ``clk``. The shift mode times the path from the latch to
the first ``clk`` flop for setup and hold (record "Shift-mode crossing
through the lockup latch").

The run took 5 minutes 4 seconds on a shared machine, with Verilator on two
threads. Of that, Verilator's build took 288 s, with the C++ compiled without
optimization, which more than halves the build. The shift itself takes about
1 s. The script runs outside CI.

``--break-link 3`` ties low the SI pin of the middle flop of chain 3 in a copy
of the netlist and simulates the copy against the trace of the original. The
run then fails on chain 3 alone, with 628 of 1,402 bits wrong and the pattern
at no delay, and exits with status 1.

The simulation has no delays, so it says nothing of shift timing, which the
shift mode's setup and hold checks cover. It does not simulate a capture
cycle, and Verilator has no unknown values.

Proof of the shift mode's hold exceptions
-----------------------------------------

The shift-mode constraints drop the hold check on the D pins of the
register file's flops (``u_regs.*``, from ``reg_clk``) and of the register
port's flops (``u_reg_port.*``, from ``clk``), because with ``scan_en`` at
1 every scan flop loads SI. ``scripts/check_shift_exceptions.tcl`` (``make
shift-proof``, one thread, about 15 s) proves that on a database. It reads
the database and the shift-mode constraints, writes the constraints back
from the timer (``write_sdc``) and judges every exception as the timer
holds it:

- the constraints must hold ``scan_en`` at 1 (``set_case_analysis``);
- every D pin that an exception ends on must belong to a scan flop whose
  Liberty ``next_state``, evaluated for every value of D and SI, does not
  depend on D with SE at 1 (and does with SE at 0, so that a misread
  expression fails). For the kit's ``SDFHx*`` cells, ``(!D * !SE) + (!D *
  !SI) + (SE * !SI)`` is ``!SI`` with SE at 1;
- that flop's SE pin must be driven from the port ``scan_en`` through
  buffers and an even number of inverters only, walked back through the
  database's nets.

D pins and cells of the synchronizers' first stages (plain flops named
``meta``, outside the chains), the reset ports' exception and exceptions
between the two clocks are listed as outside the proof, since each lies
between the clocks or starts at an asynchronous pin and the constraint file
gives its reason. Any other exception, an exception that ends on another
pin, or a command that the script cannot read back fails it. The output
lines start with ``SHIFTPROOF``, and a failure exits with status 1.

``make shift-proof-selftest`` also runs the proof twice on bad inputs and
passes only if both fail for the expected reason: with
``tests/bad/shift_si_exception.sdc``, which adds a hold exception on the
register file's SI pins, it fails on every SI pin ("which is not a D pin");
with ``SHIFT_PROOF_BREAK_SE=1``, which moves the SE pin of the first
register file flop to another flop's output net before the proof, it fails
on that flop ("whose SE is not scan_en: driven by SDFHx1..."). The move
clears the dont-touch mark that placement sets on the scan enable tree's
nets; without that, in CI on a clean clone of ``b055a2c``, the bad-input
run stopped on ODB-0372 before any proof, the self-test found no expected
failure line and failed, and the ``early`` step failed with it. An earlier
form of the script, which did not yet tell the synchronizer's first stage
from the scan flops, also failed on ``u_regs.u_req_sync.meta``, whose
``DFFHQN`` next state ``!D`` depends on D.

On the floorplan database of run ``p24`` the proof passed: of the 79 D pins
excepted from ``clk``, 77 are scan flop D pins, proven, and 2 belong to
synchronizer first stages; of the 412 excepted from ``reg_clk``, 411 are
proven and 1 is a first stage; 488 in all, no failure. On CI's placed
database, where ``scan_en`` reaches the flops through the scan enable
tree's buffers, and on the base revision's final database of run ``p24``
(its own checks, record "Release 1.4's base revision on a slower machine,
and the shift-mode proof"), the same 488 were proven. On the ECO and port revisions' patched and
placed databases of ``p24`` (their patches alone, before the route of the
changed nets) it proved 494 and 488; it has not run on their routed final
databases, which were not rebuilt on that machine. The own checks
(``make own-checks-run`` and its ECO and port forms) run the proof on each
revision's final database, and CI's early step runs the self-test on its
placed database.

The proof covers the exceptions' logic, not timing: a D pin with its hold
excepted is ignored by the flop while ``scan_en`` is 1, so no shift
capture depends on it. It says nothing of the functional mode, whose
constraints hold ``scan_en`` at 0 and keep every D pin's hold check.

Directed cases
--------------

``scripts/run_directed.sh`` builds the testbench with Verilator into
``build/directed`` and runs cases that take too long for the sign-off bench,
each as a case run with ``+test=NAME``. With no argument it runs
``search_together``. It prints the bench's progress lines, and it exits with a
non-zero status unless every run ends with ``BENCH PASS`` and prints no
``BENCH ERROR``. CI runs it as its ``directed`` step.

``search_together`` covers four channels that search at the same time. The
``workload`` run already starts four channels at 40 Mb/s together, with their
search blocks ending within 10 cycles of each other and their first blocks at
sample 3,072. ``search_together`` tightens this and adds a common fade:

- Each channel sends one sample every 13.25 cycles on average, one sample of
  each channel in four consecutive cycles, so the four search blocks end in
  four consecutive cycles.
- The first path of every channel is at sample 1,032, so the first tracked
  block starts at sample 3,072, the earliest that the search rule allows.
- Pilots 2 to 4 are sent as zeros. Every channel misses three pilots and
  searches again from sample 11,264, while the filter still equalizes the
  four missed blocks.
- Channel 3 also misses the pilot of that search block, so its search fails
  and it searches again from sample 14,336 (``S + 3072``), with three
  tracking correlations of the other channels inside its search.

The run compares every channel's outputs with the model from its first block,
checks the first block timing, ``BLOCKS`` and ``MISSED``, and reads
``STATUS`` 1,000 samples into the first two searches (0xF0) and 8 samples
before sample ``S + 3072`` of every search, by which every search that
succeeds must have ended: 0x0F after the first search, 0x87 while channel 3
waits for its next search block, and 0x0F after that search. It takes
289,000 core cycles, about 3 s.

Reset structure check
---------------------

A reset pin that reaches a flop's asynchronous clear or set is not timed, so
a reset that asserts close to a clock edge can reach some flops of a register
before that edge and others after it. ``scripts/check_reset_sync.py``
elaborates the RTL with Yosys (``read_slang`` of ``rtl/*.sv``,
``hierarchy -top japura_eq``, ``proc``), with the kit's sequential cells and
the two SRAM macros read as black boxes. It lists every flop and latch with an
asynchronous set, clear or load (``$adff``, ``$adffe``, ``$aldff``,
``$aldffe``, ``$dffsr``, ``$dffsre``, ``$adlatch``, ``$dlatchsr``, ``$sr``,
and kit cells with a clear or preset pin), with the signal on that pin, and
fails if there is one. It also fails if Yosys fails, finds a flop type that
the script does not know, or finds no flop at all. It writes the elaborated
netlist into ``build/check_reset_sync``.

.. code-block:: sh

   python3 scripts/check_reset_sync.py

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - Commit ``fe77d4f``, whose reset synchronizers assert from the pin
     - Fails on four ``$aldff`` cells, the two flops of each synchronizer,
       loaded from ``rst_n`` and ``reg_rst_n``
   * - Both synchronizers sampling the pin through two plain flops
     - Passes, with 675 flop and latch cells and none asynchronous

Checks for the second design review
-----------------------------------

A second review of the design found four faults. Each has a check, which was
first run on commit ``fe77d4f``, before the design was changed for them. The
figures come from ``signoff run signoff/japura_eq.toml --only bench``,
``scripts/run_directed.sh`` and ``scripts/check_reset_sync.py``.

.. list-table::
   :header-rows: 1
   :widths: 26 26 26 22

   * - Finding
     - Check
     - On ``fe77d4f``
     - With the fixes
   * - A channel that stops in the middle of a block holds a settings write,
       and with it the register port, until a reset
     - ``regs``, step 6 (stopped channel)
     - Fails: the loop-gain write is not acknowledged within 15,475
       ``reg_clk`` cycles
     - Passes: rejected after 15,454 ``reg_clk`` cycles, performed after
       the flush, and channel 2 completes a block 6,494 samples after it
   * - Four channels that search together miss their first block
     - ``search_together`` (directed) and ``workload``
     - Both pass, so the fault does not occur in this RTL, where a pass takes
       about 100 cycles (Japura-EQ specification, Frame search)
     - Both pass
   * - A request raised while the register port's synchronizer still holds
       it in reset is never performed
     - ``regs``, steps 11 and 12
     - Fails: a write raised in the first ``reg_clk`` cycle after
       ``reg_rst_n`` rises is never acknowledged and ``MODULUS`` keeps its
       old value. In the sweep, a read held across the reset is never
       acknowledged
     - Passes: acknowledged after 5 or 6 ``reg_clk`` cycles and performed.
       In the sweep, 240 accesses are acknowledged before the reset and 400
       after it
   * - An asynchronous reset assertion reaches synchronously reset flops
       untimed
     - ``scripts/check_reset_sync.py``
     - Fails on four ``$aldff`` cells
     - Passes

With the reset synchronizers of ``fe77d4f``, ``r7_core_reset`` and
``r11_lock`` also fail, on ``out_chan`` dropping to 0 in the first edge of a
core reset. The interface specification now has the core run normally at the
first two edges that sample ``rst_n`` low.

Register proof beside the rtl check
-----------------------------------

The sign-off command's ``rtl`` check reports 98 registers whose next
states differ from the RTL: 91 bits of the solver multiplier's partial
products, ``product[30]`` and the sign bits ``pair_sum[0..5][24]`` of the
filter. Two smaller cases below show both parts of that finding to be
faults of the check. Synthesis merged registers with identical next states
and replaced registers that always load a constant, and the proof below
states both explicitly.
``scripts/check_rtl_registers.sh`` (``make rtl-standin``) proves every one
of the 98 equal to the RTL on a given netlist or database, once the merged
registers are read as one and the constant registers hold their values,
and proves those merges and constants on the RTL by induction in the same
run. A counterexample, a time-out or a Yosys error fails it, and ``make
rtl-standin-selftest`` shows it failing on a netlist with one gate of
``part[0][0]`` changed (in ``p15``'s synthesized netlist that gate feeds
bits 0 and 2 of ``part[0]``, and the self-test, which first asked for bit 0
alone, now asks for bit 0 among the failing bits; it passed so on ``p15``'s
netlist in 216 s). On the final database of run ``p14`` it passed 98 of 98
in 172 s, and on the base revision's final database of runs ``p15`` and
``p16`` 98 of 98 again (166 s in ``p16``), within ``make signoff``. ``make rtl-standin-eco`` runs the same
proof on the ECO revision's final database against the ECO revision's
patched RTL (its design file names the RTL); on ``p15``'s ECO database it
passed 98 of 98 in 156 s, and ``make signoff`` now runs it among the ECO
revision's own checks. A design file that names no RTL fails it.

``tests/cases/rtl_check_idle_solver`` reproduces the multiplier's
misjudgement on the solver alone. ``tests/cases/rtl_check_held_filter``
reproduces the pair sums': the block's configuration holds every clock
gate's test enable (``scan_en``) at 0 under ``[[inserted]]``, and with the
enable held the check reports the pair sums' top bits as different, while
the same netlist against the same RTL with the enable free has every
register proved. Holding an input at 0 only narrows what is compared, so
the finding is a fault of the check. On the block, the rtl check of the
synthesized netlist of ``p16`` with ``scan_en`` free (the block's
configuration without ``[[inserted]]``, written by hand into the build
folder) reports the 92 multiplier registers alone, in 466 s: the six pair
sums are proved. These cases were tried, each with the flow's synthesis and
``signoff run --only rtl`` (signoff 1.6d):

.. list-table::
   :header-rows: 1

   * - Case
     - What it holds
     - ``rtl``
   * - ``tests/cases/rtl_check_constant_lane``
     - two lanes and one pair sum
     - pass
   * - ``tests/cases/rtl_check_hard_pair``
     - the same, with the pair sum loaded under the parity of a 16 x 16
       product, so that its 25 bits rest on the random runs
     - pass, 6 of 6 items, 25 points on random cycles; pass with the test
       enable held at 0 as well (100 s)
   * - ``tests/cases/rtl_check_constant_mix``
     - two lanes and one pair sum beside a register on the ungated clock
       whose top bits synthesis keeps as flip-flops tied low, as it keeps the
       block controller's ``job_range[26..31]``
     - pass, 5 of 5 items; pass with the test enable held at 0 as well
   * - ``tests/cases/rtl_check_filter``
     - the whole filter at twelve taps
     - pass, 5 of 5 items, every register proved; with the test enable held
       at 0 (the case's configuration with ``[[inserted]]`` added, in the
       build folder): fail, ``pair_sum[0..5][24]`` differ, the block's six
       bits (94 s)
   * - ``tests/cases/rtl_check_idle_filter``
     - the filter with its job start made rare (32 start bits all high; 16
       gave the same)
     - pass, 5 of 5 items
   * - ``tests/cases/rtl_check_held_filter``
     - the filter alone at four taps, with the test enable held at 0
       (``check.toml``) and free (``check_free.toml``)
     - held: fail, ``pair_sum[0][24]`` and ``pair_sum[1][24]`` differ (40 s);
       free: pass, 1,990 of 1,990 registers proved (28 s)
   * - ``make rtl-check-synth``: the block's sign-off configuration on the
       synthesized netlist of ``p15`` (``1_2_yosys.v`` and ``1_synth.odb``)
     - the block before placement, scan and repair
     - fail, the same 98 registers, in 434 s and, by the make target, 508 s
   * - The same on ``p16``'s synthesized netlist with ``scan_en`` free
     - the block with the clock gates' test enable free
     - fail, the 92 multiplier registers alone (466 s)

So the layout does not cause the finding, both parts of it are faults of
the check, and the rows in ``signoff/pending`` start with ``tool:``. Both
the block and the filter cases report ``update_sum[0]`` of every lane, which
synthesis drops as a constant, as a register of the RTL without a partner
(the filter cases list them in ``points.txt`` only; the block's report
names them too); the lane-pair cases, held or free, pass with it.

Run time
--------

With Verilator 5.046 the twelve runs take 36.6 to 38.8 s together
(sign-off's ``rtl_simulation_s``), measured twice with
``signoff run signoff/japura_eq.toml --only bench -j 2`` on a machine with
five to twelve of its 15 cores busy with other jobs, before step 8 of the
``regs`` run existed. The ``regs`` run then simulated 717 us and took 9.5 to
9.8 s of it, mostly in the reset sweeps and in the 124 us wait of the
rejected write. Step 13 takes 65 us of that, most of it in the four searches
and the first blocks. With step 8, the ``POOL`` read sweep, the run
simulates 738 us. In direct Verilator runs of ``regs``, built with the
options of ``scripts/run_directed.sh`` on a machine with two to four of its
15 cores busy, it takes 2.98 to 3.08 s with that step and took 2.94 to
3.25 s without it (six runs each), so the step costs less than the spread
between runs.
The ``r11_lock`` run with its second case takes 4.5 to 5.0 s. The same runs
took 30.6 s before the stopped-channel step was added, with less load. The
time moves with the RTL and with the load, so measure it again after large
changes, against the 40 s that sign-off aims at.

What the bench cannot check
---------------------------

Some rules cannot be checked exactly from the ports:

- A register request crosses two synchronizers, so a clearing write cannot be
  placed in the same core cycle as a counted event. The ``POOL`` write sweep
  moves the event one cycle per write instead and checks the outcome of each.
- A write performed twice leaves the same value as one performed once. The
  reset sweeps check the acknowledge and the value read back.
- The ``POOL`` write sweep starts every search block after a core reset, so
  that no page of an earlier search block comes back during the sweep.
- The bench cannot see when a search ends. ``search_together`` reads
  ``STATUS`` 8 samples before each search's deadline instead, and a late
  search also moves the first block, which the bit-exact comparison finds.
- A rejected settings write is checked against its 131,072-cycle wait within
  the handshake's 24 ``reg_clk`` cycles, not to the core cycle.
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

Port revision
-------------

The port revision rejects a settings write at once when blocks in flight hold
the bank that it needs, where the base and ECO revisions hold the write for up
to 131,072 core cycles (interface specification, Settings writes in the port
revision). ``ID`` reads 0x4A510003 and ``STATUS`` bit 9 reads ``busy``. Its
RTL is ``eco/port.patch`` on a copy of ``rtl``, and its bench is
``eco/port_bench.patch`` on a copy of ``tb``, as ``eco/bench.patch`` is for the
ECO revision. ``make port-rtl`` copies ``rtl``, ``tb`` and ``design.json`` into
``build/port/src``, applies both patches and writes ``build/port/design.json``,
which ``signoff/japura_eq_port.toml`` reads. ``make port-bench`` runs that
configuration's ``lock``, ``design`` and ``bench`` checks into
``build/port/ci_signoff``, and ``make port-synth``, ``port-route`` and
``port-gds`` build the revision's layout on the routed base revision.

Bench of the port revision
^^^^^^^^^^^^^^^^^^^^^^^^^^

The patch changes the bench in these ways:

- ``ID`` must read 0x4A510003, and ``STATUS`` is compared through bits 9:0,
  so every read of ``STATUS`` checks ``busy``.
- The latency monitor below checks every access of every run.
- A case write must be acknowledged within 24 ``reg_clk`` cycles like every
  other access, where the base bench allows 40,000 for a write that may be
  held.
- A register port reset in a case run runs beside the samples, which go on.
  The case's accesses wait until the reset ends, and an access under way goes
  on across it. The next access, the case's own or a read of ``ID``, is raised
  in the first ``reg_clk`` cycle after the port leaves reset.
- At a core reset, the case's accesses at the reset's sample index are held
  through the reset, and the first of them is raised in the first ``reg_clk``
  cycle after it.
- Steps 5 and 6 of the ``regs`` run expect the rejection at once, as
  described below.
- ``+then=`` names further cases, separated by commas, that the run drives in
  turn, each after a quiet core reset. ``r3_search_a`` and ``r3_search_b``
  share one run, and a twelfth run drives the five cases of the port
  revision, ``+test=port_r14
  +then=port_flush_held,port_core_reset,port_reg_reset,port_first_access``.
  ``tb/bench.json`` and ``design.json`` list the twelve runs.

Acknowledge latency
^^^^^^^^^^^^^^^^^^^

The interface specification (Register port) fixes the latency of an access
that the core performs without waiting and that meets no reset. ``reg_ack``
changes on the third rising ``reg_clk`` edge after the edge that samples the
change of ``reg_req``, for the rise and for the fall. The bench takes that
figure as ``ACK_LATENCY_EDGES = 3``. It numbers the rising edges of
``reg_clk``, notes the edge that samples each rise and fall of ``reg_req``,
and checks at the falling edges that ``reg_ack`` changes on the third edge
after it, neither earlier nor later. An acknowledge that has not changed by
then is reported once, and the access is judged no further. The check covers
every access of every run, those of the cases and of the ``regs`` run alike.

An access meets a reset when a reset pin is low, or an edge of either clock
finds its domain in reset, between the edge that samples its request and the
fall of its acknowledge. The interface specification gives no fixed latency
for such an access, so the bench exempts it and prints a line that names the
access and the reset. The handshake and register port reset checks still
apply to it. Each run ends with the line ``tb: acknowledge latency of 3 edges
held by N accesses, M accesses met a reset, K raised in the first reg_clk
cycle after a reset``, and a run in which no access was held to the latency
fails.

An access raised in the first ``reg_clk`` cycle after a reset must also be
sampled by the first ``reg_clk`` edge after it. After a register port reset
that is the first edge at which the port is out of reset. After a core reset
it is the first edge after the core's last edge in reset, as the bench's model
of the core's synchronizer sees it.

Cases of the port revision
^^^^^^^^^^^^^^^^^^^^^^^^^^

The twelfth run drives these cases, which the model documentation describes.
Every output is compared bit for bit, as in the other case runs, and every
read is compared with the value that the register model gives.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - What it checks
   * - ``port_r14``
     - The case of finding R14. With channel 2 stopped halfway through a
       block on bank 0, three settings writes that need bank 0 are
       acknowledged at once, ``STATUS`` reads 0x30F, and the settings keep
       their values. After the flush of channel 2 ``busy`` falls (0x14B),
       the repeated loop-gain write is performed and binds the next block of
       the other channels, and channel 2 locks again (0x0F). ``ID`` reads
       0x4A510003
   * - ``port_flush_held``
     - Two stopped channels hold the bank. After the first flush ``busy``
       stays 1 (0x3E1) and a second write is rejected again. After the second
       flush ``busy`` falls (0x1E1). Neither rejected write applies to any
       later block
   * - ``port_core_reset``
     - A core reset in traffic, with a write rejected before it and a write
       that clears ``rejected`` under way across it, which the latency check
       exempts. After the reset ``STATUS`` reads 0xF0, the settings read
       their defaults, a new settings write is performed and the channels
       start cold
   * - ``port_reg_reset``
     - A register port reset in traffic while a rejected write is under way.
       The samples go on, and ``rejected``, ``busy`` (0x32D), both banks and
       the outputs are unchanged by it. After the flush of channel 2 the
       repeated write is performed
   * - ``port_first_access``
     - A settings write raised in the first ``reg_clk`` cycle after a
       register port reset is rejected (0x3E1), and one raised in the first
       ``reg_clk`` cycle after a core reset is performed (0xF0)

Register run of the port revision
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Steps 5 and 6 of the ``regs`` run change, and the other steps stay as
described above.

In step 5 the modulus write during channel 0's search block is performed
within 24 ``reg_clk`` cycles as before. The loop-gain write that needs the
search block's bank must now be acknowledged at once, ``STATUS`` must read
0x3F0 and ``CARRIER`` its default. The bench then polls ``STATUS``, at most
2,000 times, until ``busy`` falls, which must not happen before the 2,175
samples of the search block have been driven. The repeated write must be
acknowledged at once and read back, ``STATUS`` must read 0x1F0 and, once
``rejected`` is cleared, 0xF0. There is no 131,072-cycle wait.

In step 6 channel 2 stops in the middle of a block and the step-size write is
performed as before. After 300 samples of the other channels two loop-gain
writes need the stopped block's bank. Both must be acknowledged within 24
``reg_clk`` cycles, ``STATUS`` must read 0x3B4, ``CARRIER`` its default and
``CMA`` 0x15. With ``rejected`` cleared ``STATUS`` reads 0x2B4, because the
stopped block still holds the bank. After the flush of channel 2 it reads
0xF0, and the repeated write is performed and read back. ``STATUS`` then reads
0x2F0, because the other channels' search blocks still use the bank that was
current before that write, and 0xF0 once they are flushed too. The pool check
and the resumption of channel 2 follow as in the base revision.

Faults in the new logic
^^^^^^^^^^^^^^^^^^^^^^^

Sign-off's mutants are drawn at random and cannot be aimed at the few lines
that the port revision changes, so ten patches in ``tests/faults`` plant
chosen faults in its register file. Each patches the copy in
``build/port/src/rtl/eq_regs.sv``, which ``make port-rtl`` writes, and has a
``[[fault]]`` entry in ``signoff/japura_eq_port.toml`` with
``fails = "bench"``. Sign-off's ``faults`` check plants each of them in a copy
of the project and its build, and passes when the bench, which passes without
the fault, fails with it.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Fault
     - Change
     - Run that failed
   * - ``port_busy_stuck_low``
     - The bank check of a settings write stuck at 0, so a write into a held
       bank is performed
     - ``port_r14`` chain
   * - ``port_busy_stuck_high``
     - The bank check stuck at 1, so every settings write is rejected
     - ``port_r14`` chain
   * - ``port_busy_bank_inverted``
     - The bank check reads the current bank instead of the one that the
       write needs
     - ``port_r14`` chain
   * - ``port_write_ignores_busy``
     - A rejected write is still written into the other bank
     - ``port_r14`` chain
   * - ``port_reject_stuck_low``
     - A rejected write leaves ``rejected`` clear
     - ``port_r14`` chain
   * - ``port_reject_any_address``
     - Every write while ``busy`` is 1 sets ``rejected``, also to ``FLUSH``
       or ``STATUS``
     - ``regs``
   * - ``port_status_busy_low``
     - ``STATUS`` bit 9 reads 0
     - ``port_r14`` chain
   * - ``port_status_busy_inverted``
     - ``STATUS`` bit 9 reads the inverse of ``busy``
     - ``port_r14`` chain
   * - ``port_id_bit1_low``
     - ``ID`` bit 1 stuck at 0, which reads as the base revision
     - ``port_r14`` chain
   * - ``port_id_bit0_low``
     - ``ID`` bit 0 stuck at 0, which reads as the ECO revision
     - ``port_r14`` chain

Results of the port revision
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

These figures come from Verilator 5.046 runs of the port revision's bench on
its RTL, built from ``build/port/src`` outside the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - The twelve runs
     - All end with ``BENCH PASS``
   * - The ``port_r14`` chain
     - 107 accesses held to the latency, 2 exempt
   * - ``regs``
     - 2,923 accesses held to the latency, 2,461 exempt, all in steps that
       reset a domain
   * - ``r7_core_reset`` with ``+x_check_only`` under Icarus (four-state)
     - Passes
   * - The bench with ``ACK_LATENCY_EDGES`` set to 4
     - Fails
   * - The ``port_r14`` chain on the base revision's RTL
     - Fails in each of the five cases
   * - Each of the ten faults above, applied to the patched RTL
     - The bench fails, in the run named in the fault table

On an otherwise idle machine the twelve runs took 20.6 s, against 18.3 s for
the base revision's bench measured the same way.

``signoff run signoff/japura_eq_port.toml --only
lock,design,bench,coverage,mutants,faults -j 2`` on the patched sources of
``make port-rtl`` (run ``p22a``, record "Port revision") passed all six
checks: bench 16 of 16 items, 99.7% of lines and 99.2% of branches, 28 of 30
mutants and 18 of 20 control mutants caught (four survivors, in the tap
store, the solver and the block control, none in the register file), and
all ten faults caught. The release run ``p23`` (record "Release run of three
revisions") repeated these figures in the port revision's ``signoff run
--release``, where ``gatesim`` and ``equiv`` passed on its final netlist,
and the scan shift simulation, the four-state run and the register proof
passed on its routed database.
In CI on a clean clone of ``e95e810``, whose sign-off step runs the base
revision's checks and then the ECO and port revisions' benches, that step
took 707 s of the 873 s; the port bench's own share of it was not measured
apart.

Some outcomes of the port revision rest on assumptions:

- The outcome of each case write and the value of ``busy`` at each read come
  from the generator's estimate of when blocks and searches end, which it
  keeps 3,000 cycles from every access that depends on it (model
  documentation, Register accesses). The bench checks the RTL against them,
  but no case places an access closer to a bank's release.
- The first access after a core reset is raised after the core's last edge in
  reset as the bench's model of the synchronizer sees it, not after an edge
  observed in the RTL.
- An access that meets a reset is checked for its handshake and its outcome,
  not for its latency.

Continuous integration
----------------------

CI runs ``.ci/run`` at every landing, and ``make ci`` runs the same script.
The script installs ``make``, ``rsync``, Python 3 and ``python3-numpy`` with
apt where they are missing, and stops if Yosys, OpenROAD, Verilator, Icarus
Verilog, the ``signoff`` command or OpenROAD-flow-scripts are not on the
machine. It then runs six steps within a budget of four threads
(``CI_THREADS``), each with its log in ``build/ci_logs``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 56 14

   * - Step
     - Target
     - What it runs
     - Threads
   * - ``flow``
     - ``ci-flow``
     - Synthesis, floorplan and placement into ``build/ci`` with ``LEAN=1``,
       then ``check-floorplan`` and ``check-floorplan-selftest`` on the placed
       database
     - 1
   * - ``model-check``
     - ``model-check``
     - The reference model's self-test and the replay of every case in
       ``tests/cases``, then the replay again with the port revision's
       registers (``--port-registers``)
     - 1
   * - ``reset-check``
     - ``reset-check``
     - The reset structure check, and the same check on the asynchronous
       synchronizer, which must fail
     - 1
   * - ``directed``
     - ``directed``
     - The directed case ``search_together``
     - 2
   * - ``signoff``
     - ``ci-signoff``
     - ``signoff run signoff/japura_eq.toml --only
       lock,design,bench,coverage,mutants``, then ``make eco-bench`` and
       ``make port-bench``, the ``lock``, ``design`` and ``bench`` checks of
       the ECO and port revisions
     - 3
   * - ``early``
     - ``ci-early``
     - ``signoff run --early`` on the placed database of the ``flow`` step
     - 4

Steps start in the order of the table as their threads come free, and
``early`` waits for ``flow``. A step fails when its command exits with a
non-zero status, and ``early`` counts as failed, without running, when
``flow`` failed. The script prints each result as the step ends and closes
with the line ``ci: N passed, M failed``. It exits with a non-zero status if
any step failed. The replay with the port revision's registers and ``make
port-bench`` were added after every CI run that this section gives.

The flow gets a single thread because its sessions run on one thread for most
of their time. In the run below, ABC took 234 s of the 346 s of synthesis,
every OpenROAD session began by reading the Liberty files, and the checks
after detailed placement took 98 s, nearly all of it in ``check_power_grid``.
Global placement gains the most from more threads, and in trial runs
before commit ``1d7fd0e`` its command took 60 s on four threads and 74 s on
one. The sign-off spends most of its time in the equivalence proofs of the
mutants, which use every thread they get. The lean placement reads only the
slow corner's Liberty files, which halves that reading in each of its ten
sessions. It repairs no timing, and in the same trial runs ``check_floorplan``
gave the same figures with one corner as with two (98,141 cells, 54.8%
utilization).

Run times
^^^^^^^^^

The last full run was made on commit ``99867fc`` from a fresh clone with an
empty ``HOME`` (``env -i HOME= PATH=$PATH FLOW_HOME=$FLOW_HOME ... .ci/run``),
with nothing else running on the machine. It took 1,132 s and ended with
``ci: 6 passed, 0 failed``. The start times follow from the order in which
``.ci/run`` starts the steps.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Step
     - Start (s)
     - Time (s)
     - Result
   * - ``flow``
     - 0
     - 952
     - Passed
   * - ``model-check``
     - 0
     - 20
     - Passed
   * - ``reset-check``
     - 0
     - 15
     - Passed
   * - ``directed``
     - 15
     - 100
     - Passed
   * - ``signoff``
     - 115
     - 877
     - Passed
   * - ``early``
     - 992
     - 140
     - Passed

Runs before it on the same machine: commit ``08797e1`` took 941 s with a
``make signoff`` run (synthesis to the clock tree) beside it, and commit
``48fbcf2`` took 1,283 s with a sign-off run beside it. None of the
commits between them changes what CI runs, so the spread is the
machine's. A run after it, on commit ``71abe82`` (a fresh clone, empty
``HOME``) with a ``make signoff`` run (synthesis and placement) beside it,
took 1,218 s (``flow`` 997 s, ``signoff`` 912 s, ``early`` 221 s) and
ended with ``ci: 6 passed, 0 failed``; the commits after ``99867fc``
change only the stages after routing and the documents, which CI does
not run. On commit ``9f86b46`` (a fresh clone, empty ``HOME``), with a
``make signoff`` run (synthesis to the clock tree) and a ``signoff run
--release`` of 6 jobs beside it, CI took 1,495 s (``flow`` 1,309 s,
``signoff`` 1,104 s, ``early`` 185 s), over its 20-minute aim, and ended
with ``ci: 6 passed, 0 failed``.
A run before it, on commit ``8677d85`` with two OpenROAD sessions of 4
threads beside it for a few minutes, took 1,067 s.

An earlier run, on commit ``56e89a5`` on a machine with a load average of
15 to 20, took 982 s and failed ``model-check``, whose replay then took
every folder in ``tests/cases`` for a case; the replay now leaves out
folders that are not cases.
