Japura-EQ interface specification
=================================

This document gives what you see at the ports and registers of ``japura_eq``:
the signals, their timing, the register map, the order of events wherever two
requests meet on one address or resource, and what a reset of each clock
domain does. The function behind the ports is in the Japura-EQ specification.

Ports
-----

All inputs are sampled and all outputs are driven on the rising edge of their
clock. The RTL carries the scan ports, with the outputs tied low, so that the
RTL and the layout have the same ports. The scan chains are stitched in the
layout.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - south
     - Core clock, 943 ps in the functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - A sample is present in this cycle
   * - ``in_chan``
     - in
     - 2
     - ``clk``
     - west
     - Channel of the sample
   * - ``in_i``, ``in_q``
     - in
     - 8 each
     - ``clk``
     - west
     - Sample, two's complement
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east
     - An equalized bit is present in this cycle
   * - ``out_chan``
     - out
     - 2
     - ``clk``
     - east
     - Channel of the bit
   * - ``out_block_start``
     - out
     - 1
     - ``clk``
     - east
     - The bit is bit 0 of a block
   * - ``out_i``, ``out_q``
     - out
     - 12 each
     - ``clk``
     - east
     - Equalized, derotated bit, two's complement
   * - ``reg_clk``
     - in
     - 1
     - 
     - north
     - Register port clock, 8 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - Register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - north
     - Request, a level held until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - north
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - north
     - Register address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - north
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - north
     - Acknowledge, high from the end of the access until ``reg_req`` falls
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - north
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - 
     - north
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - 
     - north
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - north
     - Scan chain outputs

Sample input
------------

The channelizer presents a sample by holding ``in_valid`` high for one
``clk`` cycle with ``in_chan``, ``in_i`` and ``in_q``. There is no
backpressure, and every sample is taken. Samples of one channel must arrive in
order, at most one per cycle in all. The input has no upper rate per channel,
but the pool holds four channels at 40 Mb/s. Above that rate blocks can be
abandoned, and their samples are counted in ``LOST``. A channel may stop at
any time. Its unfinished block then keeps its pages and its settings bank
until you flush the channel with ``FLUSH``.

Sample output
-------------

Each equalized bit is one ``clk`` cycle with ``out_valid`` high. Within a
block the bits of one channel leave four cycles apart, and ``out_block_start``
marks bit 0. Blocks are not interleaved: all 1,024 bits of a block leave
before the first bit of the next block. The output has no backpressure.

Between bits the sample outputs keep the values of the last bit. The table
gives every output's value in the cycles in which ``out_valid`` is low.

.. list-table::
   :header-rows: 1

   * - Output
     - Between bits
     - In and after a core reset
   * - ``out_block_start``
     - 0
     - 0
   * - ``out_chan``
     - Channel of the last bit
     - 0 until the next bit
   * - ``out_i``, ``out_q``
     - Values of the last bit
     - Unchanged, except that a bit due on the first edge in reset loads its
       values while ``out_valid`` stays low

``out_i`` and ``out_q`` are undefined from power-up until the first bit.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``.

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``,
   and hold all four until ``reg_ack`` rises.
2. The request is captured, carried into the core domain, and performed there.
   ``reg_ack`` rises when the access has been performed. For a read,
   ``reg_rdata`` is valid from that edge.
3. You lower ``reg_req``. ``reg_ack`` falls after the core has seen the
   request fall, and ``reg_rdata`` keeps its value until then.
4. You may raise the next request once ``reg_ack`` is low.

Every address acknowledges. An address not in the map reads 0 and ignores
writes.

An access that the core performs without waiting, and that does not meet a
reset of either domain, has a fixed latency. Count the rising edges of
``reg_clk`` from the edge ``n`` that samples the change of ``reg_req``. The
figures hold while the ``reg_clk`` period is at least seven ``clk`` periods
(6.6 ns at 943 ps), which the specified 8 ns meets.

.. list-table::
   :header-rows: 1

   * - Edge ``n`` samples
     - ``reg_ack`` changes on edge
     - A master that samples on rising edges sees it on edge
   * - ``reg_req`` high
     - ``n + 3``, rises, with ``reg_rdata`` loaded
     - ``n + 4``
   * - ``reg_req`` low
     - ``n + 3``, falls
     - ``n + 4``

The request level is set on edge ``n`` and reaches the core's two-flop
synchronizer within one ``clk`` period. Its first stage takes it on the next
``clk`` edge, or one edge later if that stage goes metastable. The second
stage passes it on at the following edge, and the edge after that performs
the access and raises the acknowledge level. The acknowledge level reaches the
port's two-flop synchronizer within one more ``clk`` period, so at most six
``clk`` periods (5.66 ns) after edge ``n``, counting the wait for the first
``clk`` edge after the level arrives, and the seventh period covers setup,
uncertainty and the difference between the two clock trees. Edge ``n + 1``
therefore takes it into the first stage, edge ``n + 2`` passes it on, and edge
``n + 3`` drives ``reg_ack``. The level rises only after edge ``n``, so edge
``n + 1`` is also the earliest edge that can take it, and the latency is exact
rather than a range. The fall takes the same path.

In the base and ECO revisions a write to a per-block setting is held without
acknowledge while blocks in flight still use the bank that it needs (see
Per-block settings in the Japura-EQ specification), which takes up to about
two blocks (60 us at 40 Mb/s). A write that is still held in its 131,072nd
core cycle of waiting (124 us), counted from the cycle in which it would have
been performed without waiting, is acknowledged without effect at the end of
that cycle and sets ``rejected`` in ``STATUS``, so the port is never held
longer. This happens only when a channel stops in the middle of a block, or
when a channel runs below about 16 Mb/s.
You then flush the stopped channel with ``FLUSH``, clear ``rejected`` and
repeat the write. Every other access has the latency above.

Settings writes in the port revision
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The port revision holds no access, so every access that does not meet a reset
has the latency above. A write to a per-block setting (``CORR`` to ``TRACK``)
whose bank is still used by blocks in flight is rejected at once. It is
acknowledged with the usual latency, leaves both banks unchanged and sets
``rejected`` in ``STATUS``, which stays set until you write ``STATUS`` with
bit 8 set. There is no timeout and no write is ever held pending.

``STATUS`` bit 9, ``busy``, is 1 while a settings write would be rejected.
Every block binds the current bank at its cut, so ``busy`` rises only when a
settings write is performed, because the blocks cut before that write still
use the bank that was current. It falls when the last of those blocks ends, or
at a core reset. While the channels run, ``busy`` is therefore 1 for up to
about two blocks (60 us at 40 Mb/s) after each performed settings write. Once
you read ``busy`` as 0, your next settings write is performed, provided no
other master writes a setting in between. To change several settings, poll
``busy`` before each write, and read ``rejected`` when you are done.

A read of a setting returns the current bank, which holds the value that the
next cut binds. A performed write shows at once, also while blocks in flight
still use the earlier value, and a rejected write never shows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome in the port revision
   * - A settings write while ``busy`` is 1
     - Acknowledged with the usual latency, without effect on either bank,
       and ``rejected`` is set
   * - A second write to the same field after a rejection
     - Performed if the bank has been freed meanwhile, and rejected again
       otherwise. ``rejected`` stays 1 in both cases until you clear it
   * - A channel stops in the middle of a block
     - Its open block keeps its bank. Once that bank is not the current one,
       which it becomes at the latest with the next performed settings write,
       ``busy`` stays 1 and every settings write is rejected until you flush
       the channel. Every other access is answered
   * - A flush of the channel whose block holds the bank
     - The flush ends the channel's open block or search, and ``busy`` falls
       in the core cycle after the flush unless other blocks in flight still
       use the bank. Once ``busy`` reads 0, you clear ``rejected`` and repeat
       the write, which is performed. Nothing was pending, so nothing is lost
       or applied late
   * - The stopped channel resumes instead of being flushed
     - Its open block fills and is equalized as usual, and ``busy`` falls when
       the block ends. The restart changes no setting, because no write is
       pending, so you repeat any rejected write

What each reset alone does to ``rejected``, ``busy`` and the banks is given in
the section Resets.

Register map
------------

Settings are read from the current bank. The defaults are the values after a
core reset.

Three revisions of the block are delivered, and ``ID`` tells them apart. The
ECO revision can also be told by writing a non-zero bound and reading ``CMA``
back, which returns the bound in the ECO revision and 0 in the others. Bits
outside the named fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - Differences from the base revision
   * - Base
     - 0x4A510001
     - None
   * - ECO
     - 0x4A510002
     - Constant-modulus bound in ``CMA`` bits 13:8
   * - Port
     - 0x4A510003
     - A settings write whose bank is in use is rejected at once instead of
       being held, and ``STATUS`` bit 9 reads ``busy``

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Default
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 31:0
     - 0x4A510001, ECO revision 0x4A510002, port revision 0x4A510003
     - Block identity and revision. Bits 15:0 are 1 in the base revision, 2
       in the ECO revision and 3 in the port revision
   * - 0x01
     - ``CORR``
     - RW, per block
     - 7:0 ``frac``, 31:16 ``thresh``
     - 0x00400010
     - Correlator fraction (of 256) and pilot detection threshold (in units of 4,096 of power)
   * - 0x02
     - ``SOLVE_REG``
     - RW, per block
     - 23:0 ``lambda``
     - 0x000400
     - Regularization added to every bin's power
   * - 0x03
     - ``SOLVE_CFG``
     - RW, per block
     - 4:0 ``offset``, 12:8 ``shift``
     - 0x00000C12
     - Tap window offset and solver shift
   * - 0x04
     - ``CMA``
     - RW, ``mu`` per block, ``bound`` at once
     - 5:0 ``mu``, 13:8 ``bound``
     - 0x00000014
     - Step-size shift and constant-modulus bound (0 turns the bound off).
       In the base revision bits 13:8 read 0 and ignore writes. In the ECO
       revision they read the bound last written, which is not banked (see
       Constant-modulus bound in the Japura-EQ specification)
   * - 0x05
     - ``MODULUS``
     - RW, per block
     - 23:0 ``modulus``
     - 0x080000
     - Constant modulus, the target of ``yI^2 + yQ^2``
   * - 0x06
     - ``CARRIER``
     - RW, per block
     - 4:0 ``kp``, 12:8 ``ki``
     - 0x00001009
     - Proportional and integral shifts of the carrier loop filter
   * - 0x07
     - ``TRACK``
     - RW, per block
     - 3:0 ``miss_limit``
     - 0x3
     - Consecutive missed pilots that return a channel to the search (0 acts as 1)
   * - 0x08
     - ``FLUSH``
     - WO, reads 0
     - 3:0 flush
     - 0
     - Writing 1 to bit ``c`` flushes channel ``c`` (see Channel flush in the
       Japura-EQ specification). Not banked, so never held or rejected
   * - 0x10
     - ``STATUS``
     - RO, bit 8 write 1 to clear
     - 3:0 tracking, 7:4 searching, 8 ``rejected``, 9 ``busy``
     - 0x000000F0
     - Per-channel state, bit ``c`` for channel ``c``. A channel reads as
       tracking from the end of its successful search, also while it waits
       for its first tracked block, and as searching from the judgement of the
       pilot that reaches its miss limit, from a flush and from a core reset.
       ``rejected`` is set when a settings write is acknowledged without
       effect, after a hold of 131,072 core cycles in the base and ECO
       revisions and at once in the port revision. It stays set until you
       write 1 to it. ``busy`` is 1 while a settings write would be rejected.
       It exists in the port revision only, ignores writes, and reads 0 in
       the other revisions
   * - 0x11
     - ``LOST``
     - RO, clear on write
     - 31:0
     - 0
     - Samples lost to pool exhaustion, saturating
   * - 0x12
     - ``SOLVER_MAX``
     - RO, clear on write
     - 15:0
     - 0
     - Longest solve in core cycles since the last clear
   * - 0x13
     - ``POOL``
     - RO, write sets the low mark
     - 5:0 free pages, 13:8 low mark
     - 0x00002828
     - Free pages now, and the fewest free since the last write
   * - 0x14
     - ``BLOCKS``
     - RO, clear on write
     - 31:0
     - 0
     - Blocks equalized, wrapping
   * - 0x15
     - ``MISSED``
     - RO, clear on write
     - 31:0
     - 0
     - Missed pilots of tracked blocks, wrapping
   * - 0x16
     - ``ABANDONED``
     - RO, clear on write
     - 31:0
     - 0
     - Blocks abandoned for want of a page, wrapping

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A clearing write and a counted event in the same core cycle
     - The clear takes effect first, and the event is counted after it, so the
       register reads 1 (or the new low mark or solve time)
   * - A read and a counted event in the same core cycle
     - The read returns the value before the event
   * - A settings write and a block cut (or search block start) in the same
       core cycle
     - The block binds the bank that the write makes current
   * - A settings write while blocks in flight use the other bank
     - In the base and ECO revisions the write is held without acknowledge
       until those blocks end. Cuts go on meanwhile with the current bank. If
       the blocks have not ended by its 131,072nd core cycle of waiting,
       counted from the cycle in which it would have been performed without
       waiting, the write is acknowledged without effect at the end of that
       cycle and sets ``rejected``. In the port revision the write is
       acknowledged at once without effect and sets ``rejected``
   * - A held settings write whose bank becomes free in the cycle in which
       its wait runs out (base and ECO revisions)
     - The write is performed, and ``rejected`` is not set
   * - A settings write, or a ``STATUS`` read, in the core cycle in which the
       last block that uses the other bank ends (port revision)
     - The write is rejected and the read returns ``busy`` as 1. The bank is
       free from the next core cycle
   * - A ``CMA`` write while a block is being equalized (ECO revision)
     - ``mu`` binds at the next cut. The bound changes inside the block: the
       bits whose error reaches the clip before the write is performed keep
       the old bound and the later bits take the new one. The bit at which
       it changes depends on the crossing of the request into the core and is
       not specified
   * - A held or rejected ``CMA`` write (ECO revision)
     - The bound keeps its value until the write is performed, and a
       rejected write leaves it unchanged
   * - A flush and a sample of the same channel in the same core cycle
     - The sample belongs to the discarded block, also when it is the block's
       last sample. The channel's next sample starts a search block
   * - A flush and the end of the channel's search in the same core cycle
     - The flush takes effect and the search result is dropped
   * - Two channels that need a page
     - A page is taken at the first sample of each page, and samples arrive
       one per cycle, so two requests never meet. Only a lack of pages
       abandons a block
   * - The solver and the filter writing one tap slot
     - The first granted writer writes all 16 words before the other starts,
       and the filter skips its write-back if the slot holds taps solved for
       the channel's next block

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register-port domain.
Each pin is sampled on the rising edge of its own clock by a two-flop
synchronizer without asynchronous clear, and only the synchronizer's output
resets the domain. Both edges of a reset therefore take effect on a clock
edge, two edges after the first edge that samples the new level of the pin.
The clock must run for a reset to act. Hold each pin low for at least two
cycles of its clock. After power-up both clocks must run and both domains
must be reset, because an unreset register port can present a request of
its own to the core. The table counts the rising edges of the domain's clock.

.. list-table::
   :header-rows: 1

   * - Edges
     - Domain
   * - The first edge that samples the pin low, and the next edge
     - Runs normally
   * - From the second edge after the first edge that samples the pin low,
       to the first edge after the first edge that samples the pin high
     - In reset
   * - From the second edge after the first edge that samples the pin high
     - Runs normally

Core reset alone
   While the core is in reset, ``in_valid`` is ignored, ``out_valid`` is low,
   and no register access is performed. The reset returns every channel to the
   search, frees the pool, clears the per-channel context flags and the tap
   store's slot flags, sets every setting to its default and clears every
   counter. In the two cycles before the core enters reset it runs normally,
   so ``out_valid`` can still be high, and a sample with ``in_valid`` high is
   taken and then discarded by the reset. The register port keeps running.
   The core clears its acknowledge flag and read-data hold in reset only while
   the request that it sees is low. An access that the core performed before
   the reset therefore keeps ``reg_ack`` and ``reg_rdata`` until ``reg_req``
   falls. An access that is waiting when the reset begins, or raised during
   it, is performed once, in the first core cycle after the reset ends. A read
   that meets a core reset returns either the value before the reset or the
   reset value. A write that meets it is performed once, before or after the
   reset (and a write performed before the reset is undone by it).

   In the port revision the reset also clears ``rejected``, and because it
   ends every block in flight, ``busy`` reads 0 after it. A settings write
   that meets the reset is either performed or rejected before it, and the
   reset then undoes the write or clears ``rejected``, or it is performed
   after the reset. The first settings write after a core reset is always
   performed, because no block can use the other bank before it.

Register-port reset alone
   While the register-port domain is in reset, ``reg_ack`` is low and no
   request is captured. The reset drops any captured request, and the core
   keeps running. In the two ``reg_clk`` cycles before the domain enters
   reset it runs normally, so ``reg_ack`` can still rise or stay high. An
   access that was under way when the reset began may or may not have been
   performed. If ``reg_req`` is high when the domain leaves reset, the port
   waits until the core has dropped the acknowledge of the earlier access,
   then captures the request and performs it, a second time if it was
   performed before the reset. This holds for a request raised at any time,
   also in the first ``reg_clk`` cycle after ``reg_rst_n`` rises, so you need
   not know when the domain leaves reset. A write performed twice leaves the
   registers as one write would, except that a write that clears a count or
   sets the low mark does so again at the second write.

   In the port revision the reset leaves the core state, ``rejected``,
   ``busy`` and both banks unchanged. A settings write that was performed
   before the reset made the other bank current, so its repetition after the
   reset can find its bank in use. The repetition is then rejected and sets
   ``rejected``, while the setting already holds the written value. After a
   register-port reset in the middle of a settings write, read the setting
   back rather than relying on ``rejected``.

Scan shift
----------

With ``scan_en`` high, every clock gate is open and the flops form eight
chains from ``scan_in[c]`` to ``scan_out[c]``, shifted at 100 MHz by ``clk``
and ``reg_clk``. A chain never mixes clocks without a lockup latch.
