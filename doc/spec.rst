Japura-EQ specification
=======================

Japura-EQ equalizes four pilot-aided SOQPSK telemetry channels that share one
sample stream from the channelizer. Every channel sends a 64-bit pilot followed
by 960 data bits, and the block stores each such 1,024-bit block before it is
equalized. A correlator measures the channel impulse response on the pilot, a
tap solver turns the response into NUM_TAPS fractionally spaced MMSE taps
(12 in this implementation, set at the first synthesis), and the
equalizer filter runs through the block at four core cycles per bit, refining
its taps by a constant-modulus LMS update after every bit. A carrier loop
removes the residual phase, and one 12-bit I/Q sample leaves for every bit.

The block is implemented flat, as one level named ``japura_eq``, in ASAP7 at
943 ps (1.06 GHz) at the SS corner. The ports, registers and reset behaviour
are specified in the Japura-EQ interface specification. This document gives
the function, the number formats and the timing that the reference model and
the RTL share. The reference model (``model/japura_model.py``) implements this
document per channel, and the RTL must match it bit for bit.

Three revisions are delivered. The base revision is built from the frozen
RTL, the ECO revision adds the constant-modulus bound, and the port revision
rejects a settings write at once when its bank is in use instead of holding
the register port. They differ only where this document and the interface
specification say so.

Data flow
---------

Samples arrive with a channel tag, at most one per core cycle and without
backpressure. Each channel counts its samples from 0 after a core reset. A
channel is either searching for its frame timing or tracking it.

While tracking, the channel's sample stream is cut into blocks of 2,048
samples (1,024 bits at two samples per bit). Block *k* of a channel starts at
sample ``B0 + 2048 k``. The input stage packs four samples of one channel into
a 64-bit buffer word and writes the word into the block buffer. Each block
then passes three stages in order:

1. Correlation, as soon as the first 159 samples of the block are stored.
2. Tap solving, unless the pilot was missed.
3. Equalization, once all 2,048 samples are stored and the taps are decided.

Blocks of all channels are equalized in the order in which they became ready.
With the rules below, every channel's output depends only on its own samples
and on the register writes, never on how the channels interleave.

Number formats
--------------

All arithmetic is on two's-complement integers. Complex values have an I and a
Q part of the same width, and every operation below is applied to each part.
Two operators are used throughout.

``rnd(v, s)``
   Round half up after a right shift by ``s`` bits:
   ``floor((v + 2^(s-1)) / 2^s)`` for ``s > 0``, and ``v`` for ``s = 0``.
``sat(v, n)``
   Clamp to the range of an ``n``-bit signed number,
   ``-2^(n-1)`` to ``2^(n-1) - 1``.

The product of complex numbers ``a`` and ``b`` is
``(aI bI - aQ bQ) + j (aI bQ + aQ bI)``, formed exactly before any rounding.

Input samples ``x`` are 8-bit signed I and Q.

Pilot reference
---------------

The pilot of every block occupies its first 128 samples. The correlator
compares the samples with a reference ``p[k]``, ``k = 0 .. 127``, whose parts
are +1 or -1:

``p[k] = (1 - 2 PI[k]) + j (1 - 2 PQ[k])``

where ``PI[k]`` and ``PQ[k]`` are bit ``k`` (bit 0 is the least significant) of
the 128-bit constants

======  ==========================================
``PI``  ``0xdf820c92d3b0b881a36a0cc9fdf4d8ad``
``PQ``  ``0xa8ff88d4361a13ffb8da30cf86428b42``
======  ==========================================

The aperiodic autocorrelation of ``p`` has a peak of 256 and side lobes of at
most 21.7 within 31 lags, so a single path reads as a single lag.

Correlation
-----------

A correlation window starts at a stored sample ``o`` and covers 32 lags. For
lag ``L = 0 .. 31``:

``c[L] = sum over k = 0 .. 127 of x[o + L + k] * conj(p[k])``

``c`` needs 17 bits. The estimate and its power are

| ``h[L] = sat(rnd(c[L], 3), 14)``
| ``P[L] = hI[L]^2 + hQ[L]^2`` (28-bit unsigned)

The peak ``Pmax`` is the largest ``P[L]``, and ``Lmax`` the smallest lag that
reaches it. A lag is kept if ``256 P[L] >= frac * Pmax``, where ``frac`` is the
8-bit correlator fraction of the block's settings. The kept response is
``g[L] = h[L]`` for kept lags and 0 otherwise. The pilot is seen if
``Pmax >= thresh * 4096``, where ``thresh`` is the 16-bit detection threshold
of the block's settings.

For a tracked block the window starts at the block's first sample (``o = 0``),
so a path that arrives 8 samples after the block start lies at lag 8.

Frame search
------------

After a core reset every channel searches. A search block is the 2,048
samples of the channel starting at its sample ``S``, the first sample that the
channel receives in the search state. The channel stores the search block and
one more page (256 samples, of which the last offsets need up to 135), and
drops its later samples while still counting them. Dropped search samples are
not lost samples.

The search computes ``P`` at all 2,048 offsets ``o = 0 .. 2047`` of the search
block, in 64 passes of 32 lags (pass ``m`` covers ``o = 32 m .. 32 m + 31``).
The strongest offset ``omax`` is the smallest ``o`` with the largest ``P``. If
that ``P`` is below the detection threshold, the search has failed, and a new
search block starts at sample ``S + 3072`` of the channel. The pages of a
search block are released once its search has ended and all 2,304 samples of
its nine pages have arrived. A search ends no earlier than the arrival of
sample ``S + 2175``, or of sample ``S + 2183`` when ``omax`` is above 2042,
because its passes read the stored words up to there.

Otherwise, one more pass covers the offsets ``omax - 23 .. omax - 1`` (those
at or above 0). The first path ``f`` is the smallest of these offsets whose
power passes the fraction test against the strongest, ``256 P[o] >= frac *
P[omax]``, and ``omax`` itself if none passes. The channel's first tracked block
starts 8 samples before the first path, at the first pilot position at least
1,024 samples after the search block's end:

``B0 = S + f - 8 + 2048 n``, with the smallest ``n`` that gives
``B0 >= S + 3072``.

Because the channel keeps counting samples during the search, ``B0`` and the
next search block's start do not depend on how long the search waited for
other channels' correlations. Every search must finish before sample
``S + 3072`` of its channel arrives, with all four channels at 40 Mb/s. A pass
reads two samples per core cycle and takes about 100 cycles, while a channel
at 40 Mb/s makes a new pass ready every 32 samples (424 cycles). Four channels
that search together therefore keep up with their samples, and each search
ends within about 2,500 cycles after its search block's last sample, while
sample ``S + 3072`` arrives 13,568 cycles after it. Tracking correlations take
priority over search passes, and the channels' passes are served in turn.

Above the rated input a search can end after sample ``S + 3072``. The first
tracked block then starts at the first sample ``S + f - 8 + 2048 n`` after the
search has ended, and after a failed search the next search block starts at
the first sample ``S + 1024 + 2048 n`` after it. The reference model does not
cover this case. The search of a channel uses the settings bound at its search
block's start.

Tracking and loss of lock
-------------------------

Each tracked block's pilot is seen or missed by the correlation rules above.
A missed pilot increments the channel's miss count, and a seen pilot clears it.
When the miss count reaches or passes the block's miss limit (a 4-bit
setting, 0 taken as 1), the channel returns to the search after that block.
The miss count is cleared by a successful search and by the return to the
search. The block is still equalized, and the next search block starts at
the sample where the next tracked block would have started.

Channel flush
-------------

A channel that stops in the middle of a block keeps that block's pages and its
settings bank until you flush the channel, by writing 1 to its bit of the
``FLUSH`` register (see the interface specification). A flush discards the
channel's open block (a tracked block that has some but not all of its 2,048
samples), or its search block and search, and returns the channel to the
search. The channel's sample that arrives in the core cycle of the flush
belongs to the discarded block, and the next sample starts a new search block.
A flush of a channel that waits for its first tracked block, or for the next
search block after a failed search, ends that wait in the same way. The
reference model takes a flush as a channel sample index ``k``: the channel's
first ``k`` samples arrived before it.

A discarded block produces no output and is not counted in ``BLOCKS`` or
``ABANDONED``. A block that was abandoned before the flush stays counted in
``ABANDONED``, and its dropped samples up to the flush in ``LOST``. The
discarded block frees its settings bank at once, and its pages once the
blocks that became ready before it have been equalized. In the port revision
``busy`` therefore falls in the core cycle after the flush, unless other
blocks in flight still use the same bank. The channel's blocks that were
complete before the flush are equalized as usual. A flush clears the
channel's miss count and changes no saved state, with one exception: if the
discarded block's solve has already written the channel's slot, the slot keeps
those solved taps, and the next block of the channel that loads the slot with a
missed pilot uses them. The reference model does not cover that block. A
discarded block whose pilot was judged before the flush may be counted in
``MISSED``.

Tap solving
-----------

The solver turns the kept response ``g[0..31]`` into the taps of the block.

Forward transform
   A 32-point radix-2 decimation-in-time transform, input in bit-reversed
   order, in five stages ``s = 1 .. 5``. In stage ``s`` the butterflies join
   the elements ``i`` and ``i + 2^(s-1)`` of every group of ``2^s``, with
   twiddle index ``t = (i mod 2^(s-1)) * 32 / 2^s``. For element ``a`` and
   element ``b`` the butterfly computes

   | ``u = rnd(b * W[t], 13)``
   | ``a' = sat(rnd(a + u, d), 14)``, ``b' = sat(rnd(a - u, d), 14)``

   with ``W[t] = C[t] - j S[t]``, ``C[t] = round(8191 cos(2 pi t / 32))``,
   ``S[t] = round(8191 sin(2 pi t / 32))``, ``t = 0 .. 15``, and ``round`` to
   the nearest integer (no ties occur). The shift ``d`` is 0 in stages 1 and
   2 and 1 in stages 3 to 5. The result is ``H[0..31]``.

Regularized inverse
   For each bin,

   | ``M = HI^2 + HQ^2``
   | ``D = M + lambda``
   | ``R = min(floor(2^30 / D), 65535)``, and ``R = 65535`` when ``D = 0``
   | ``V = sat(rnd(conj(H) * R, shift), 14)``

   where ``lambda`` is the 24-bit regularization and ``shift`` the 5-bit
   solver shift of the block's settings.

Inverse transform
   The same structure as the forward transform, with ``W[t] = C[t] + j S[t]``
   and ``d = 1`` in all five stages. The result is ``w[0..31]``.

Tap window
   ``tap[k] = w[(offset + k) mod 32]`` for ``k = 0 .. NUM_TAPS - 1``, where
   ``offset`` is the 5-bit window offset of the block's settings.

A solve must take at most 6,000 core cycles from its start to the last tap
written.

Tap store
---------

Each channel has a slot of 16 words in the tap store, of which NUM_TAPS hold
taps. The taps that a block
loads are:

1. its solved taps, if its pilot was seen;
2. otherwise the channel's last refined taps, saved at the end of the
   channel's previous equalized block, if there is one since the core reset;
3. otherwise the unit tap: ``tap[NUM_TAPS/2] = 2048``, all other taps 0.

The solver takes a channel's next pilot only after that channel's previous
block has loaded its taps. A block writes its refined taps back at its end,
unless the slot already holds taps solved for the channel's next block. A
writer is granted the slot for all its words at once and sets or checks the
slot's tag at the grant, so the two writers never interleave on one slot.

Equalizer filter
----------------

Within a block, bit ``n = 0 .. 1023`` has the samples ``x[2n]`` and
``x[2n + 1]``. Samples before the block's first (``x[-1]`` back to
``x[-NUM_TAPS]``) come from the channel's saved delay line, which holds the
last samples of the channel's previous equalized block, or zeros if there is
none since the core reset. The delay line of bit ``n`` is

``d_n[k] = x[2n + 1 - k]``, ``k = 0 .. NUM_TAPS - 1``.

The filter output, its error and the tap update are

| ``y_n = sat(rnd(sum over k of w_n[k] * d_n[k], 7), 12)``
| ``m_n = yI^2 + yQ^2``
| ``r_n = modulus - m_n``
| ``e_n = sat(rnd(y_n * r_n, mu), 16)``
| ``delta_n[k] = rnd(e_n * conj(d_n[k]), 10)``

where ``modulus`` (24-bit, unsigned) and ``mu`` (6-bit) come from the block's
settings. The taps ``w`` are 14-bit. A unit tap of 2048 gives ``y = 16 x``.

Tap loop
   The update computed from bit ``n`` is first used by the products of bit
   ``n + 5``:

   | ``w_n = w_load`` for ``n = 0 .. 4``
   | ``w_(n+5)[k] = sat(w_(n+4)[k] + delta_n[k], 14)``

   The taps saved at the block's end include every update of the block,
   ``w_1028``. In hardware the loop is 20 cycles from a bit's first product
   to its update being in use.

Constant-modulus bound
   In the base revision the register map reserves a 6-bit bound in ``CMA``,
   which reads as zero, and the update uses ``e_n`` as given above.

   In the ECO revision each part of the error is clipped at the bound ``b``
   (``CMA`` bits 13:8) before the update multiply, and a bound of zero turns
   the clip off:

   | ``c_n = e_n`` for ``b = 0``
   | ``c_n = min(max(e_n, -512 b), 512 b)`` for ``b = 1 .. 63``
   | ``delta_n[k] = rnd(c_n * conj(d_n[k]), 10)``

   The limit runs from 512 at ``b = 1`` to 32,256 at ``b = 63``, so the
   largest bound still clips an error at its 16-bit limits. It answers
   antenna-handover transients, in which a step in the received gain drives
   ``e_n`` to its limits and throws the taps far off before the loop
   recovers. The clip takes the reserved stage of the tap loop, so the loop
   keeps its 20 cycles and the update of bit ``n`` is still first used by
   bit ``n + 5``.

   The bound is not a per-block setting. One register serves all channels.
   A ``CMA`` write loads it in the core cycle in which the write is
   performed (a held write only once its bank is free, and a rejected write
   not at all), and every error that reaches the clip after that cycle uses
   it. A write while a block is being equalized therefore changes the bound
   inside that block, at a bit that depends on when the write crosses into
   the core domain. A write performed while no block is being equalized
   applies to every block whose equalization starts after it, which are the
   blocks whose last sample arrives after the write. The reference model
   takes the bound by that rule, so to reproduce a run bit for bit you must
   write the bound while the filter is idle. The step size ``mu`` in the same
   write binds at the next cut, as every per-block setting does.

Carrier loop
------------

The NCO phase ``theta`` is a 16-bit unsigned turn (65,536 is a full turn).
Its table index is ``i = theta >> 6``, ``i = 0 .. 1023``. The table is built
from a quarter wave ``Q[r] = floor(2047 sin(2 pi r / 1024) + 0.5)`` for
``r = 0 .. 256``:

| ``SIN[i] = Q[r]``, ``Q[256 - r]``, ``-Q[r]``, ``-Q[256 - r]`` for quadrant ``i >> 8`` = 0, 1, 2, 3, with ``r = i mod 256``
| ``COS[i] = SIN[(i + 256) mod 1024]``

For bit ``n`` with phase ``theta_n`` and ``Cn = COS[i]``, ``Sn = SIN[i]``:

| ``z_n = sat(rnd(y_n * (Cn - j Sn), 11), 12)``
| ``err_n = sgn(zI) zQ - sgn(zQ) zI``, with ``sgn(v) = +1`` for ``v >= 0`` and -1 otherwise
| ``integ_(n+1) = sat(integ_n + err_n, 24)``
| ``v_n = rnd(256 err_n, kp) + rnd(integ_(n+1), ki)``
| ``theta_(n+2) = (theta_(n+1) + v_n) mod 65536``

where ``kp`` and ``ki`` are the 5-bit loop gains of the block's settings. The
phase that results from bit ``n`` is in use for bit ``n + 2``. In hardware the
loop is 8 cycles from a filter output to the phase it sets, with the NCO
accumulate in one cycle.

The carrier state of a channel is ``theta_0``, ``theta_1`` and ``integ_0`` at
a block's start, and the block saves ``theta_1024``, ``theta_1025`` and
``integ_1024`` at its end. At a block's start:

1. with newly solved taps, ``theta_0 = theta_1 = 0`` and ``integ_0`` is the
   saved integrator, because the solved taps already remove the channel's
   phase at the pilot;
2. with refined taps after a missed pilot, or with solved taps that a
   discarded or abandoned block left in the slot, the whole saved state is
   restored;
3. with no saved state since the core reset, all three are 0.

The output sample of bit ``n`` is ``z_n``, with the channel tag and a block
start flag that is set for ``n = 0``.

Per-block settings
------------------

The settings that shape a block are bound to it when its first sample arrives
(its cut), and every unit uses the block's own copy. They are the correlator
fraction and threshold, the regularization, solver shift and window offset,
the step size ``mu``, the modulus, the loop gains ``kp`` and ``ki``, and the
miss limit. A register write to any of them applies to each channel from its
first block cut (or search block start) in or after the core cycle in which
the write is performed, and a write that is rejected applies to none.

Two banks of settings serve this. Each block descriptor carries the bank bit
that was current at its cut. A write to a setting is performed on a copy of
the current bank in the other bank, and that bank becomes current, which is
possible only while no block in flight uses the other bank. A block is in
flight from its cut until its equalization ends (or, for a search block,
until its search ends), or until a flush discards it. Its equalization ends,
and ``BLOCKS`` counts it, after its last bit has left and at most 64 core
cycles later.

In the base and ECO revisions a write to a setting is held, without
acknowledge, while any block in flight uses the bank that is not current, and
performed once that bank is free. A write that is still held in its
131,072nd core cycle of waiting, counted from the cycle in which it would
have been performed without waiting, is acknowledged without effect at the
end of that cycle and sets the ``rejected`` flag of the ``STATUS`` register,
so a stopped channel cannot hold the register port.

In the port revision such a write is rejected at once. It is acknowledged
without effect and sets ``rejected``, and no write is ever held pending. The
``busy`` flag of ``STATUS`` is 1 while the bank that the next settings write
needs is in use. Because every cut binds the current bank, ``busy`` rises
only when a settings write is performed, and it falls when the last block cut
before that write ends. The revision rejects the write rather than keeping it
pending, because a pending write would need its address and data in the core
and a second source into every flop of both banks, more than the 400 cells
that a patch of the routed database may add or move.

Saved channel state
-------------------

A channel has saved state after its first equalized block since the core
reset. Per-channel context flags, in flops that are reset and never clock
gated, mark it. The state is the delay line (the last ``NUM_TAPS - 2``
samples of the block, which are all that bit 0 of the next block reaches),
the refined taps (in the tap store) and the carrier state. A search
or a flush does not clear it.

Block buffer
------------

The buffer is a pool of 40 pages of 64 words in ten 256x64 SRAMs, four pages
to a macro. A word holds four samples of one channel, the earliest in bits
15:0, each sample as I in the upper and Q in the lower byte. A block takes a
page when it needs one, and the filter gives each page back as soon as it has
read it. A tracked block uses 8 pages, and a search block 9.

If a channel needs a page and none is free, the channel's current block is
abandoned. Its samples are dropped and counted as lost until the channel's
next block starts, its stored pages are released when it reaches the filter,
and it produces no output. It changes no saved state, with one exception: if
its solve has already written the channel's slot, the slot keeps those solved
taps, and a following block with a missed pilot loads them. A search block
that is abandoned fails like a search that found nothing. From the page that
it could not take, its samples count as lost until the channel's next search
block starts. Blocks are abandoned only above the rated input, so the
reference model does not cover this case.

Throughput
----------

The filter takes 4 core cycles per bit within a block. With four channels at
40 Mb/s (80 Msample/s each), a sample arrives every 3.3 cycles on average
and the input stage writes a word every 13.25, and the pool never runs out.
The worst case is four channels whose blocks end in the same cycle: 32 pages
then hold complete blocks, four more start the new blocks, and the count
falls afterwards because the filter frees a page every 512 cycles while the
channels take one every 848. Every block of a channel is equalized before the
channel's next block is complete.
