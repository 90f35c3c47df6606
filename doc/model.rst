Reference model and test cases
==============================

The reference model implements the Japura-EQ specification bit for bit, one
channel at a time, with Python integers for every datapath value. The
testbench compares every output sample of the RTL with it, and the RTL unit
benches call its functions directly. Three files make it up:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/japura_model.py``
     - The bit-exact model of number formats, correlation, frame search, tap
       solving and the equalizer with its tap and carrier loops, the
       ``Channel`` class that runs a channel's whole sample sequence, and the
       ``RegisterFile`` class with the settings banks and flags of each
       revision
   * - ``model/channel.py``
     - Test signals and the channel simulator, with the quality measurement.
       It is not part of the bit-exact model
   * - ``model/gen_cases.py``
     - The generator of ``tests/cases``, with its timing checks and a replay
       check of the written files

You need Python 3.11. The model itself imports only the standard library.

.. code-block:: sh

   python3 model/japura_model.py --selftest
   python3 model/gen_cases.py
   python3 model/gen_cases.py --check
   python3 model/gen_cases.py --check --port-registers

The self-test checks hand-computed values: the rounding operators, the sine
table (``Q[256] = 2047``), the twiddles, the pilot's autocorrelation, a
single path at lag 8 (``h[8] = 1280`` for an amplitude of 40), the transform
of an impulse (125 in every bin for an input of 1,000), the solve of that path
(``R = 40329``, ``V = 1575``, a single tap of 1575), the unit tap giving
``y = 16 x``, and both loop delays. It was seen to fail with rounding half
down, with a tap loop of four bits and with the NCO phase in use one bit early.
It also checks the register file. A write that needs a held bank is held in
the base revision and rejected in the port revision, where ``STATUS`` then
reads 0x30F with four channels tracking. A repeated write after the bank
frees is performed, ``ID`` reads the value of each revision, and a core reset
restores the defaults.

Model functions
---------------

A complex value is a tuple ``(I, Q)`` of Python integers, and a sequence of
samples is a list of such tuples. Settings are a ``Settings`` object whose
fields carry the register fields' names (``frac``, ``thresh``, ``lam``,
``offset``, ``shift``, ``mu``, ``modulus``, ``kp``, ``ki``, ``miss_limit``).
``DEFAULT_SETTINGS`` holds the reset values of the register map.

.. list-table::
   :header-rows: 1

   * - Function
     - Returns
   * - ``rnd(v, s)``, ``sat(v, n)``
     - The two operators of the specification's Number formats section
   * - ``pilot_reference()``
     - ``p[0..127]`` from the ``PI`` and ``PQ`` constants (also ``PILOT``)
   * - ``correlate(samples, base)``
     - ``(h, P, pmax, lmax)`` for lags 0 to 31 of the window at sample offset
       ``base``
   * - ``keep(h, P, frac, pref)``
     - ``(g, keep_mask)``, with bit ``L`` of the mask set for a kept lag
   * - ``pilot_seen(pmax, thresh)``
     - ``pmax >= thresh * 4096``
   * - ``fft32(g, inverse)``
     - The 32-point transform with the specified input order, stage shifts,
       twiddles (``TWIDDLE_COS``, ``TWIDDLE_SIN``) and rounding
   * - ``solve(g, lam, shift, offset, num_taps)``
     - ``(taps, H, R, V, w)``, the taps and every intermediate result
   * - ``unit_taps(num_taps)``
     - 2048 at index ``num_taps // 2``, zero elsewhere
   * - ``sine_table()``
     - ``(Q, SIN, COS)`` (also ``QUARTER_WAVE``, ``SINE``, ``COSINE``)
   * - ``equalize_block(x_block, state_in, taps_in, solved, has_context, settings, num_taps, trace, bound)``
     - ``(outputs, state_out, taps_out)`` for one block, with the error
       clipped at ``bound`` (0 for none)
   * - ``decode_bound(value, revision)``
     - The bound that a ``CMA`` write of ``value`` sets: bits 13:8 in the
       ``"eco"`` revision, 0 in the ``"base"`` and ``"port"`` revisions
   * - ``bound_error(e, bound)``
     - One error part clipped to plus or minus 512 times ``bound``
   * - ``search(samples, settings)``
     - The strongest offset, its power, whether the search failed and the
       first path, for a stored search block of 2,175 samples
   * - ``first_block_start(S, f)``
     - ``B0``, the first tracked block's start
   * - ``RegisterFile(revision, port)``
     - The two settings banks, the current bank, the ``rejected`` flag and the
       bound, with ``write``, ``read``, ``status`` and ``core_reset``

``equalize_block`` applies the block start rules of the Carrier loop and
Saved channel state sections itself, so you pass the channel's saved
``ChannelState`` (delay line of 16 samples, oldest first, ``theta0``,
``theta1`` and ``integ``) and the taps that the block loads. Each output is
``(block_start, zI, zQ)``, and ``taps_out`` is ``w_1028``. When you pass a
list as ``trace``, one entry per bit is appended with ``y``, ``e``, the phase
in use, the phase detector output and the integrator.

``Channel(samples, schedule, num_taps, search_restart, flushes, bounds).run()``
runs one channel from its first sample after a core reset and returns the
outputs, a log and a summary. The schedule is a list of
``(sample_index, Settings)``. A block or search block whose first sample is
at or after ``sample_index`` uses those settings. The log holds one entry per search (start, strongest offset,
power, failed, first path, first block start), per equalized block (start,
pilot seen, ``Pmax``, ``Lmax``, keep mask, taps source ``solved``,
``refined`` or ``unit``, carrier start ``solved``, ``restored`` or ``cold``,
miss count) and per block that the stream ends inside after its correlation.
The summary counts the blocks equalized and the missed pilots, and lists every
cut.

A failed search is followed by a new search block at ``S + 3072``, as the
Frame search section specifies. You can pass another rule as
``search_restart`` (a function of ``S``) to show that the outputs do not
depend on it.

The constant-modulus bound of the ECO revision is not part of ``Settings``,
because it is not bound at the cut. ``bounds`` is a list of ``(k, bound)``,
``(0, 0)`` when left out, which is the base revision. A bound written after
the channel's first ``k`` samples applies to every block whose last sample is
sample ``k`` or later. This is the specification's rule for a write that
reaches the core while no block is being equalized, and the generator places
every bound write in traffic so that it does. Each block's entry in the log
carries the bound that it used.

``flushes`` lists channel sample indices ``k``. At each of them, the block or
search left open after the channel's first ``k`` samples is discarded, and the
channel searches again from sample ``k``. A flush also ends a wait for the
first tracked block or for the next search block. The entry of a discarded
search carries the flush index as ``flushed``. A discarded tracked block is
logged as an entry of kind ``flushed`` with its start and the flush index,
and it produces no output.

``RegisterFile`` keeps what a register access changes or reads back, apart
from the counters. Its option ``port`` selects the register behaviour of the
port revision. It is on for the ``"port"`` revision and off for the base and
ECO revisions unless you pass it. ``write(address, value, held_banks)`` takes
the banks that blocks in flight hold and returns the outcome. A settings
write (``CORR`` to ``TRACK``) needs the bank that is not current. If that bank
is held, the write returns ``"rejected"`` with the option on, leaves both
banks unchanged and sets ``rejected``. With the option off it returns
``"held"`` and changes nothing, because in the released revisions its outcome
depends on when the bank frees. Every other write returns ``"performed"``, and
a ``STATUS`` write with bit 8 set clears ``rejected``. ``read`` returns a
setting from the current bank, ``ID`` (0x4A510003 whenever the option is on)
and ``STATUS`` from the channels' state bits, ``rejected`` and, with the
option on, ``busy`` in bit 9. It returns ``None`` for a counter, which the
model does not keep. ``core_reset`` puts both banks at their defaults, makes
bank 0 current and clears ``rejected`` and the bound.

Test signals
------------

Each channel transmits two samples per bit. The first 128 samples of every
2,048 are the pilot ``p[k]``, and every other sample is an independent random
QPSK symbol (+1 or -1 on each part). Because each symbol is held for one
sample only, the constant-modulus error and the decision-directed phase
detector see a real constellation at the filter's bit-rate output, which takes
the odd samples. The sequence is scaled by an amplitude of 40, passed through
a few sample-spaced complex paths, rotated by the carrier offset at
80 Msample/s, given Gaussian noise of 1 LSB on each part, rounded and clipped
to 8 bits. Every random value comes from a seeded generator, so the cases are
reproducible with the same Python version.

.. list-table::
   :header-rows: 1

   * - Channel
     - Path gains and delays in samples
     - Carrier offset
   * - 0
     - 1.0 at 0, 0.30+0.20j at 1, -0.15j at 3
     - 0
   * - 1
     - 1.0 at 0, -0.25+0.10j at 2, 0.10+0.10j at 5
     - 2 kHz
   * - 2
     - 0.9+0.2j at 0, 0.20-0.25j at 1, 0.12 at 4
     - -3 kHz
   * - 3
     - 1.0 at 0, 0.30j at 3, -0.10 at 6
     - 5 kHz

A stream starts at a chosen phase of the block structure, so that the first
search finds the first path at a chosen offset. With the first path at offset
1,032 the first tracked block starts at sample 3,072. With the default window
offset of 16, output bit ``n`` of a block shows the transmitted sample
``P + 2n - 15``, where ``P`` is the block's pilot start. ``measure_block``
compares each output with that symbol scaled to ``sqrt(modulus / 2)`` on each
part, and reports the mean error magnitude relative to the ideal point, the
phase error over bits 0 to 67 and over the later bits, and the symbol errors.

Settings of the cases
---------------------

Every case except ``r7_core_reset``, ``port_r14``, ``port_reg_reset`` and
``port_first_access`` writes all seven setting registers before traffic, with
the register defaults. ``r7_core_reset`` relies on the defaults after its core
reset, and the three port cases on those after the first reset, which leave
bank 0 current until their first write in traffic. The defaults were chosen
on these signals. A step size of 24 rounds almost every update to zero, and
19 to 22 converges on every channel of the cases while 18 diverges on three
of them. A fraction of 64 drops echoes below a quarter of the main path's
power from the solve, so the default is 16. A threshold of 16 is below the largest correlation of random
data (up to 33 x 4,096 at an amplitude of 40), so a search over a block
without a pilot would lock to data, and the default is 64. On channel 0's
paths with a 20 kHz offset, ``kp`` 10 and ``ki`` 18 give a mean error of 0.13,
and the defaults ``kp`` 9 and ``ki`` 16 give 0.08.

Stream timing
-------------

At 943 ps, 40 Mb/s is one sample of a channel every 13.25 core cycles. The
generator gives each channel a list of arrival times and merges them into one
stream of at most one sample per cycle, keeping each channel's order. These
rules keep the expected outputs independent of the RTL's latencies:

- A settings write in traffic that is performed is placed at least 3,000
  cycles from every block cut and search block start of every channel. In the
  base and ECO revisions it is also placed 80,000 cycles from the previous
  write. The write then binds, for each channel, from the first cut after the
  number of that channel's samples driven before it. A rejected write binds
  nothing.
- A core reset is followed by 400 idle cycles before the next sample. After
  it every channel starts cold from its sample 0, and every setting is at its
  default.
- A failed search is followed by 6,000 cycles without a sample of that
  channel after its sample ``S + 2175``. The generator also runs the model
  with the next search block starting at ``S + 2176`` and ``S + 2215``
  instead of ``S + 3072``, and checks that the outputs do not change.
- A bound write in traffic (ECO revision) is placed at least 1,000 cycles
  from every block's span from its last sample to the end of its estimated
  equalization, so that it falls between the blocks that the filter
  equalizes.
- A single channel is fed no faster than one sample every 3 cycles, so that
  its search finishes before sample ``S + 3072``, and the filter, which needs
  2 cycles per sample, keeps up.

The generator estimates the RTL's timing to check the cases and to count
their cycles. It assumes a correlation job of 96 cycles with tracking jobs
first, a solve of 2,000 cycles, 4,156 cycles per equalized block, and that a
page is freed every 512 cycles of equalization. It leaves out the tracked
blocks that a flush discards, and counts a search that a flush discards as a
whole search, which overstates its pages and passes. The estimate is not part
of the model, and it reports the fewest free pages, the margin of every search
against sample ``S + 3072`` and, for ``r4_slot``, the solve's end against the
previous block's write-back.

Register accesses
-----------------

The generator decides the outcome of every write and the value of every read
with ``RegisterFile``, taking the accesses in the order in which the bench
issues them, each at the cycle at which its sample index is reached. Every
block cut and search block start binds the bank that is current at its cycle,
so a cut in the same cycle as a write binds the bank that the write makes
current.
A cut holds its bank until the estimated end of its equalization, or of its
search for a search block, until the flush that discards it, or until a core
reset. A search block that the case ends inside holds its bank to the end.
``FLUSH`` writes in ``regs.memh`` reach the model as the channel's flushes.
Because the outcomes change the settings that later blocks bind, and with
them the timing, the generator runs the model and the register model in turn
until the outcomes stay the same. It fails if they still change after four
passes.

The end of a block or a search comes from the timing estimate, so the
generator reports a problem wherever an outcome could go either way:

- A settings write, or a ``STATUS`` read, is in doubt when no cut holds the
  bank that it needs for certain and a cut on that bank ends at an estimated
  cycle within 3,000 cycles of the access. A flush, a core reset or an end
  further away decides it.
- A ``STATUS`` read is also in doubt when a channel changes between tracking
  and searching at an estimated cycle within 3,000 cycles of it, or at a known
  cycle up to 400 cycles after it, because the core performs an access some
  50 cycles after the bench issues it and later ones wait behind it.
- A flushed channel must have no sample within 1,000 cycles of the flush, so
  that the flush falls between two known samples.

A write in doubt is an error, and so is a read in doubt whose value must come
from the model. A read in doubt whose expected value the case gives is left
out of the comparison instead, and the replay prints how many reads it held
to the register model. With the option off, a settings write that finds its bank
held is also an error, because in the released revisions its acknowledge
would depend on when the bank frees.

``--port-registers`` turns the option on for every case, so that the cases of
the base and ECO revisions are generated with the port revision's registers,
and the generator prints how many writes of each case were performed and how
many rejected. A case whose ``info.txt`` says ``revision port`` has the option
on in any case. With the flag, the 16 cases of the base and ECO revisions were
generated again and compared with ``tests/cases`` by ``diff -r``: every file
was identical, and every write was performed and none rejected. Every existing
case therefore stays bit-exact with the option on. ``--check --port-registers``
replays every case through the same logic. It compares the outputs and the
values of the reads, fails a case of the released revisions in which a write
is not performed, and for a case of the port revision compares each write's
outcome with the one that ``info.txt`` lists. On the 21 cases it passed in
12.6 s. Without the flag, ``--check`` replays the cases of the base and ECO
revisions as before and those of the port revision through the register
model.

Case files
----------

Every case has its own folder in ``tests/cases``. Each file's first line says
that ``model/gen_cases.py`` generated it. In the ``.memh`` files the first data
line is the count of the words that follow, and comment lines start with
``//``.

.. list-table::
   :header-rows: 1

   * - File
     - Word width
     - Fields
   * - ``stim.memh``
     - 32
     - [31:18] idle cycles before this sample, [17:16] channel, [15:8] I,
       [7:0] Q. The first sample's gap counts from the end of the
       configuration
   * - ``regs.memh``
     - 80
     - [79:56] sample index (issued once that many samples are driven),
       [48] write (1) or read (0), [47:40] address, [31:0] write data or the
       value that the read must return. The writes at index 0 are
       acknowledged before the first sample, and accesses with the same index
       are issued in the file's order. In a case of the port revision the
       value of a read comes from the register model
   * - ``events.memh``
     - 32
     - [31:28] kind (1 pulses ``rst_n``, 2 pulses ``reg_rst_n``), [23:0]
       sample index. The pulse lasts 10 core cycles
   * - ``exp0.memh`` to ``exp3.memh``
     - 28
     - [24] block start, [23:12] ``out_i``, [11:0] ``out_q``, in order for
       one channel. With a core reset these are the outputs before it, and
       the bench compares what arrived before the reset as a prefix
   * - ``exp0_after.memh`` to ``exp3_after.memh``
     - 28
     - The outputs after a core reset, compared in full
   * - ``expect.memh``
     - 32
     - The figures in the next table
   * - ``info.txt``
     - 
     - ``key value`` lines with the case, the writes and events, per-channel
       samples, blocks, missed pilots and first block, the timing estimate,
       and one line per search and per block with its quality figures. A case
       of the ECO revision also has ``revision eco``, each channel's bound
       schedule, the bound of each block and the ``bound_check`` lines below.
       A case of the port revision has ``revision port``, and each of its
       ``write`` lines ends with the write's outcome, ``performed`` or
       ``rejected``

.. list-table::
   :header-rows: 1

   * - Word of ``expect.memh``
     - Meaning
   * - 0
     - ``BLOCKS`` at the end of the run, counted since the last core reset
       (0xFFFFFFFF when not checked)
   * - 1
     - ``MISSED`` at the end, likewise
   * - 2
     - 1 if ``LOST`` must be above 0, 0 if it must be 0
   * - 3
     - Phase detector bound, or 0 for none. For every block but each
       channel's first since the reset, the sum over bits 0 to 67 of
       ``|sgn(zI) zQ - sgn(zQ) zI|`` (``sgn(0) = +1``) must not exceed it
   * - 4 to 7
     - First tracked block start of channels 0 to 3, as a channel sample
       index since the last reset (0xFFFFFFFF for none)
   * - 8
     - Estimated cycles from the first sample to the last output

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Finding
     - What it does
     - Samples
     - Cycles
     - Blocks
   * - ``workload``
     - 
     - Four channels at 40 Mb/s whose blocks all start at sample 3,072 + 2,048 k,
       three tracked blocks each, then 300 samples of a fourth. The pool holds
       36 of its 40 pages at the worst
     - 38,064
     - 138,835
     - 12
   * - ``r1_carrier``
     - R1
     - One channel, 5 kHz offset, one sample every 3 cycles, ten tracked
       blocks, every pilot seen
     - 23,552
     - 74,921
     - 10
   * - ``r2_order_a``, ``r2_order_b``
     - R2
     - The same four streams, round-robin in (a), in bursts of four samples in
       reverse channel order with channel delays of up to 7,500 cycles in (b).
       ``CMA`` is written to 0x15 and ``CARRIER`` to 0x110A in traffic, and
       both bind the same block of every channel in both orders
     - 59,392
     - 201,001 and 208,463
     - 20
   * - ``r3_search_a``, ``r3_search_b``
     - R3
     - Channel 3 starts its search while channels 0 to 2 track, with its first
       path at offset 1,050, so its first block starts at 3,090. It sends its
       search block at one sample every 3 cycles, around the other channels'
       block 1 correlations in (a), and after them, before their block 2
       correlations, in (b)
     - 29,590
     - 109,748 and 113,211
     - 8
   * - ``r4_slot``
     - R4
     - One channel. Samples 0 to 158 of blocks 1 to 9 arrive over 1,988 to
       2,068 cycles in steps of 10, so the solve ends from 40 cycles before
       to 40 cycles after the previous block's write-back
     - 23,552
     - 88,907
     - 10
   * - ``r7_core_reset``
     - R7
     - Four channels at 40 Mb/s. ``rst_n`` pulses after 5,700 samples of each,
       while the filter is still equalizing block 0. After it the channels
       start cold with the default settings and are tracked for two blocks
     - 53,408
     - 193,504
     - 4 + 8
   * - ``r8_first_path``
     - R8
     - Two channels at 80 Mb/s each, with an earlier ray of 0.7 of the later
       ray's power, 12 samples ahead on channel 0 and 23 on channel 1. The
       first block starts at sample 3,072, 8 before the earlier ray
     - 14,416
     - 55,906
     - 4
   * - ``r11_lock``
     - R11
     - Pilot 2 of every channel is sent as zeros, so block 1 reuses refined
       taps and block 2 is compared from bit 0. Channel 2 then misses three
       pilots, returns to the search, fails on a blank pilot and locks again at
       sample 21,504
     - 53,848
     - 183,586
     - 17 (7 missed)
   * - ``r11_lock_ch3``
     - R11
     - Channel 3 alone, run inside ``r11_lock`` after a quiet core reset. Its
       first block misses the pilot and starts from the unit tap, four blocks
       arrive at one sample a cycle so that a block is correlated again once
       the previous block has loaded its taps, three missed pilots lose lock,
       the next search fails, and the channel locks again. STATUS is read
       while the channel tracks and while it searches
     - 29,696
     - 78,709
     - 10 (4 missed)
   * - ``overload``
     - 
     - Four channels at 40 Mb/s until all track, then one sample of each every
       5 cycles. ``LOST`` must be above 0. Outputs are not compared, and the
       expected output files are empty
     - 54,848
     - 137,471
     - 
   * - ``eco_handover``
     - ECO
     - Two channels at one sample every 6 cycles each. Inside block 1 the
       received gain doubles and the phase steps, by 30 degrees at bit 350 on
       channel 0 and by -90 degrees at bit 300 on channel 1, as at an antenna
       handover. The bound is 4 from the configuration on
     - 18,512
     - 63,714
     - 6
   * - ``eco_handover_off``
     - ECO
     - The stimulus of ``eco_handover`` with the bound at 0, whose outputs are
       those of the base revision
     - 18,512
     - 63,714
     - 6
   * - ``eco_bound_limits``
     - ECO
     - Channel 2 alone at one sample every 6 cycles, with ``mu`` 18 so that
       the error reaches its 16-bit limits, and a handover step (gain 2, 60
       degrees) inside block 1. The bound is 63 from the configuration on, and
       a ``CMA`` write in traffic sets it to 1 after block 1 is equalized and
       before the last sample of block 2. ``CMA`` is read back before traffic
       and after the write
     - 11,304
     - 71,846
     - 4
   * - ``port_r14``
     - Port
     - The case of finding R14. Four channels on bank 0, and channel 2 stops
       halfway through block 1. A step-size write goes to bank 1. A loop-gain
       write, a miss-limit write and the loop-gain write again need bank 0
       and are rejected at once. After the other channels' blocks on bank 0
       are equalized, channel 2 is flushed, ``rejected`` is cleared and the
       repeated loop-gain write is performed and binds block 3 of the other
       channels. Channel 2 then resumes, searches again and locks
     - 45,216
     - 165,971
     - 14
   * - ``port_flush_held``
     - Port
     - Channel 1 stops in its search block and channel 2 halfway through
       block 0, both on bank 1, and a loop-gain write that needs bank 1 is
       rejected. The flush of channel 2 leaves bank 1 held, so a second
       loop-gain write is rejected too. Neither write ever applies. After the
       flush of channel 1 both channels resume at one sample every 8 cycles
       and lock
     - 25,720
     - 141,994
     - 5
   * - ``port_core_reset``
     - Port
     - Channel 2 stops in block 0 on bank 1, and a modulus write is rejected.
       The core is reset in block 1 of the other channels while a write that
       clears ``rejected`` is under way. After the reset the settings are at
       their defaults, a loop-gain write is performed, and channels 0 and 2
       start cold at one sample every 6.625 cycles each
     - 32,848
     - 124,143
     - 3 + 2
   * - ``port_reg_reset``
     - Port
     - Channels 0, 2 and 3, with channel 2 stopped in block 0 on bank 0. A
       loop-gain write is rejected, and the register port is reset in
       traffic while a miss-limit write, rejected as well, is under way. The
       core keeps ``rejected``, ``busy`` and both banks. After the flush of
       channel 2 the repeated loop-gain write is performed and binds block 2
       of channels 0 and 3
     - 18,512
     - 103,387
     - 4
   * - ``port_first_access``
     - Port
     - Channels 0 and 2, with channel 2 stopped in its search block on bank 0.
       A modulus write raised in the first ``reg_clk`` cycle after a register
       port reset is rejected at once. A loop-gain write raised in the first
       ``reg_clk`` cycle after a core reset is performed and binds every
       block after the reset
     - 16,464
     - 69,867
     - 0 + 2

The cases take 1,505,553 cycles in all, about 10 s of simulation at 150,000
cycles per second. The three cases of the ECO revision add 199,274 cycles,
and the five cases of the port revision 605,362.
``--blocks`` changes the number of tracked blocks per case
(for example ``--blocks workload=4,r1_carrier=6``), ``--cases`` selects
cases, and ``--num-taps`` sets the tap count. For ``r4_slot``,
``--r4-solve-cycles`` centres the sweep on another solve time, and
``--r4-windows`` gives the cycles for samples 0 to 158 of each swept block
directly.

The cases marked ECO are for the ECO revision, and the base revision's
testbench does not run them. The generator runs each of their channels again
with another bound and writes the first output that changes as a
``bound_check`` line. It fails unless a bound of 0 in place of 4 changes the
outputs of both channels of ``eco_handover``, 0 in place of 63 and 0 in place
of 1 each change those of ``eco_bound_limits``, and the base revision's model
gives the outputs of ``eco_handover_off`` exactly.

The cases marked Port are for the port revision, which rejects a settings
write at once when its bank is in use, where the released revisions hold it.
Only the port revision's testbench runs them. Their notes in ``info.txt``
give the banks and the outcomes step by step, and their reads of ``STATUS``
and of the settings follow the writes.

The generator checks the write placement, the gaps, the reset and search
pauses, the search margins, and whether the pool runs out. It fails if either
pair of cases gives different outputs for the channels that must match, or
if a first block does not start where the case expects. ``--check`` replays
each case from its files alone, in the revision that ``info.txt`` names, and
compares the outputs with the expected files. It was seen to fail on one
changed output word, and on ``eco_handover`` replayed as the base revision.
For the port revision it was seen to fail on an outcome listed wrongly in
``info.txt``, on a port case replayed as a released revision, and on a
``STATUS`` expectation with bit 9 cleared.

Results
-------

The figures below come from ``python3 model/gen_cases.py`` at NUM_TAPS = 12
and are listed per block in each case's ``info.txt``. The error is the mean distance to the ideal
point relative to its magnitude. The first block of a channel starts from a
zero delay line, so its bits 0 to 7 are not meaningful and it is left out.

.. list-table::
   :header-rows: 1

   * - Case
     - Blocks
     - Error
     - Phase error, bits 0 to 67 (mean abs)
     - Phase error, later bits (mean abs)
     - Symbol errors
   * - ``workload``
     - 8
     - 0.066
     - 5.0 degrees
     - 2.2 degrees
     - 0
   * - ``r1_carrier``
     - 9
     - 0.054
     - 5.8 degrees
     - 1.7 degrees
     - 0
   * - ``r2_order_a``
     - 16
     - 0.077
     - 5.4 degrees
     - 2.6 degrees
     - 0
   * - ``r11_lock``
     - 13
     - 0.063
     - 3.7 degrees
     - 2.2 degrees
     - 2 in the first block after re-acquisition
   * - ``r7_core_reset`` after the reset
     - 4
     - 0.067
     - 4.9 degrees
     - 2.2 degrees
     - 0
   * - ``r8_first_path``
     - 2
     - 0.78
     - 52 to 63 degrees
     - 54 to 60 degrees
     - 509 and 503 of 1,024

In ``r1_carrier`` the signed mean phase error over bits 0 to 67 of blocks 1
to 9 stays within 0.2 degrees, and the phase detector sum over those bits is
6,262 to 7,380, so the bound in ``expect.memh`` is 11,070. Bits 0 to 67 show
more error than the rest of the block because the solved taps leave some
intersymbol interference that the constant-modulus update removes within
about 100 bits, not because of a rotation. With the NCO phase restored over
solved taps instead, blocks 1 to 9 slip by a quadrant or more, with 1,019 to
1,024 symbol errors in eight of them and detector sums of 16,790 to 25,255.

Blocks that reuse refined taps after a missed pilot in ``r11_lock`` reach an
error of 0.032 to 0.082, in line with the solved blocks, because their taps
already carry a whole block of updates. After the failed search, channel 2's first block loads the
delay line of the block before its loss of lock, as the Saved channel state
section specifies, so its first bits are wrong and 2 symbol errors result.

The two-ray channels of ``r8_first_path`` are not equalized, because the
later ray trails the earlier one by 12 and 23 samples while the 12-tap window
reaches only 5 samples past the first path. The case checks the search and the block
start, and the bit-exact comparison holds whatever the quality.

In ``eco_handover`` the bound of 4 lowers the mean error of the block with the
handover from 2.47 and 2.60 (``eco_handover_off``) to 0.83 and 0.90 on
channels 0 and 1. In both cases about half the bits of that block are symbol
errors, with a mean phase error of 64 to 70 degrees over bits 68 to 1023, so
the bound lowers the error but does not restore the bits within the block. The next block solves its taps from its pilot and
is the same in both cases.

Limits
------

The timing rules and the estimate assume a correlation job of at most about
96 cycles and a solve well under 6,000 cycles. A slower correlator leaves the
searches of ``r1_carrier``, ``r4_slot`` and ``r11_lock`` less than their
estimated 2,499 cycles of margin. The ``r4_slot`` sweep is centred on an
assumed solve of 2,000 cycles and must be regenerated with the RTL's solve
time. The model does not decide which blocks the RTL abandons, so
``overload`` checks only the counters. In the cases of the port revision the
outcome of each write and the value of ``busy`` rest on the same estimate of
when blocks and searches end, which the generator keeps 3,000 cycles from
every access that depends on it. The generated files depend on Python's
``random`` module and were written with Python 3.11.
