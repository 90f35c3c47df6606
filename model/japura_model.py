# Japura-EQ reference model

import argparse
import math
import sys
from dataclasses import dataclass, replace

BLOCK_SAMPLES = 2048
BLOCK_BITS = 1024
PILOT_SAMPLES = 128
LAGS = 32
TRACK_WINDOW = PILOT_SAMPLES + LAGS - 1
SEARCH_STORED = BLOCK_SAMPLES + PILOT_SAMPLES - 1
FIRST_BLOCK_DISTANCE = 3072
BACK_PASS_SPAN = 23
PATH_LEAD = 8
SLOT_TAPS = 16
NUM_TAPS = 12
TAP_LOOP_BITS = 5
UNIT_TAP = 2048
BOUND_STEP = 512
BOUND_MASK = 0x3F
REVISIONS = ("base", "eco", "port")

PILOT_I = 0xdf820c92d3b0b881a36a0cc9fdf4d8ad
PILOT_Q = 0xa8ff88d4361a13ffb8da30cf86428b42


# Number formats

def rnd(v, s):
    """Round half up after a right shift by s bits."""
    if s == 0:
        return v
    return (v + (1 << (s - 1))) >> s


def sat(v, n):
    """Clamp v to the range of an n-bit signed number."""
    high = (1 << (n - 1)) - 1
    low = -(1 << (n - 1))
    if v > high:
        return high
    if v < low:
        return low
    return v


# Pilot reference

def pilot_reference():
    """Return p[0..127] as (I, Q) pairs of +1 or -1."""
    return [(1 - 2 * ((PILOT_I >> k) & 1), 1 - 2 * ((PILOT_Q >> k) & 1)) for k in range(PILOT_SAMPLES)]


PILOT = pilot_reference()


# Correlation

def correlate(samples, base):
    """Correlate 32 lags from sample offset base and return (h, P, pmax, lmax)."""
    h = []
    power = []
    for lag in range(LAGS):
        sum_i = 0
        sum_q = 0
        start = base + lag
        for k in range(PILOT_SAMPLES):
            x_i, x_q = samples[start + k]
            p_i, p_q = PILOT[k]

            # Multiply by conj(p)
            sum_i += x_i * p_i + x_q * p_q
            sum_q += x_q * p_i - x_i * p_q
        h_i = sat(rnd(sum_i, 3), 14)
        h_q = sat(rnd(sum_q, 3), 14)
        h.append((h_i, h_q))
        power.append(h_i * h_i + h_q * h_q)
    pmax = max(power)
    lmax = power.index(pmax)
    return h, power, pmax, lmax


def keep(h, power, frac, pref):
    """Keep the lags with 256 P >= frac * pref; return (g, keep_mask)."""
    g = []
    mask = 0
    for lag in range(LAGS):
        if 256 * power[lag] >= frac * pref:
            g.append(h[lag])
            mask |= 1 << lag
        else:
            g.append((0, 0))
    return g, mask


def pilot_seen(pmax, thresh):
    return pmax >= thresh * 4096


# Transforms

TWIDDLE_COS = [round(8191 * math.cos(2 * math.pi * t / 32)) for t in range(16)]
TWIDDLE_SIN = [round(8191 * math.sin(2 * math.pi * t / 32)) for t in range(16)]


def bit_reverse5(index):
    result = 0
    for bit in range(5):
        if (index >> bit) & 1:
            result |= 1 << (4 - bit)
    return result


def fft32(g, inverse=False):
    """32-point radix-2 DIT transform with the specified rounding; returns 32 (I, Q)."""
    a = [g[bit_reverse5(i)] for i in range(32)]
    for stage in range(1, 6):
        half = 1 << (stage - 1)
        size = 1 << stage
        if inverse:
            shift = 1
        else:
            shift = 0 if stage <= 2 else 1
        for group in range(0, 32, size):
            for i in range(half):
                t = i * 32 // size
                w_i = TWIDDLE_COS[t]
                w_q = TWIDDLE_SIN[t] if inverse else -TWIDDLE_SIN[t]
                a_i, a_q = a[group + i]
                b_i, b_q = a[group + i + half]

                # Rotate the lower element
                u_i = rnd(b_i * w_i - b_q * w_q, 13)
                u_q = rnd(b_i * w_q + b_q * w_i, 13)

                # Sum and difference
                a[group + i] = (sat(rnd(a_i + u_i, shift), 14), sat(rnd(a_q + u_q, shift), 14))
                a[group + i + half] = (sat(rnd(a_i - u_i, shift), 14), sat(rnd(a_q - u_q, shift), 14))
    return a


def regularized_inverse(spectrum, lam, shift):
    """Per-bin V = sat(rnd(conj(H) R, shift), 14); returns (R list, V list)."""
    reciprocal = []
    inverse = []
    for h_i, h_q in spectrum:
        denominator = h_i * h_i + h_q * h_q + lam
        if denominator == 0:
            r = 65535
        else:
            r = min((1 << 30) // denominator, 65535)
        reciprocal.append(r)
        inverse.append((sat(rnd(h_i * r, shift), 14), sat(rnd(-h_q * r, shift), 14)))
    return reciprocal, inverse


def solve(g, lam, shift, offset, num_taps=SLOT_TAPS):
    """Turn the kept response into taps; returns (taps, H, R, V, w)."""
    spectrum = fft32(g, inverse=False)
    reciprocal, inverse = regularized_inverse(spectrum, lam, shift)
    w = fft32(inverse, inverse=True)
    taps = [w[(offset + k) % 32] for k in range(num_taps)]
    return taps, spectrum, reciprocal, inverse, w


def unit_taps(num_taps=SLOT_TAPS):
    taps = [(0, 0)] * num_taps
    taps[num_taps // 2] = (UNIT_TAP, 0)
    return taps


# Sine table

def sine_table():
    """Return (Q[0..256], SIN[0..1023], COS[0..1023])."""
    quarter = [math.floor(2047 * math.sin(2 * math.pi * r / 1024) + 0.5) for r in range(257)]
    sine = []
    for i in range(1024):
        r = i % 256
        quadrant = i >> 8
        if quadrant == 0:
            sine.append(quarter[r])
        elif quadrant == 1:
            sine.append(quarter[256 - r])
        elif quadrant == 2:
            sine.append(-quarter[r])
        else:
            sine.append(-quarter[256 - r])
    cosine = [sine[(i + 256) % 1024] for i in range(1024)]
    return quarter, sine, cosine


QUARTER_WAVE, SINE, COSINE = sine_table()


# Settings

@dataclass(frozen=True)
class Settings:
    frac: int = 0x10
    thresh: int = 0x0040
    lam: int = 0x000400
    offset: int = 0x12
    shift: int = 0x0C
    mu: int = 0x14
    modulus: int = 0x080000
    kp: int = 0x09
    ki: int = 0x10
    miss_limit: int = 0x3

    def registers(self):
        """Return the setting registers as {address: value}."""
        return {
            0x01: (self.thresh << 16) | self.frac,
            0x02: self.lam,
            0x03: (self.shift << 8) | self.offset,
            0x04: self.mu,
            0x05: self.modulus,
            0x06: (self.ki << 8) | self.kp,
            0x07: self.miss_limit,
        }

    def with_register(self, address, value):
        """Return a copy with one register written, as the register file decodes it."""
        if address == 0x01:
            return replace(self, frac=value & 0xFF, thresh=(value >> 16) & 0xFFFF)
        if address == 0x02:
            return replace(self, lam=value & 0xFFFFFF)
        if address == 0x03:
            return replace(self, offset=value & 0x1F, shift=(value >> 8) & 0x1F)
        if address == 0x04:
            return replace(self, mu=value & 0x3F)
        if address == 0x05:
            return replace(self, modulus=value & 0xFFFFFF)
        if address == 0x06:
            return replace(self, kp=value & 0x1F, ki=(value >> 8) & 0x1F)
        if address == 0x07:
            return replace(self, miss_limit=value & 0xF)
        return self


DEFAULT_SETTINGS = Settings()
SETTING_NAMES = {0x01: "CORR", 0x02: "SOLVE_REG", 0x03: "SOLVE_CFG", 0x04: "CMA",
                 0x05: "MODULUS", 0x06: "CARRIER", 0x07: "TRACK"}


# Constant-modulus bound of the ECO revision

def decode_bound(value, revision="base"):
    """Return the bound that a CMA write sets; the base and port revisions ignore bits 13:8."""
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision}")
    if revision != "eco":
        return 0
    return (value >> 8) & BOUND_MASK


def bound_error(e, bound):
    """Clip one error part to +-(bound x 512); a bound of zero leaves it."""
    if bound == 0:
        return e
    limit = BOUND_STEP * bound
    return max(-limit, min(limit, e))


# Register file

ADDR_ID = 0x00
ADDR_CMA = 0x04
ADDR_FLUSH = 0x08
ADDR_STATUS = 0x10
STATUS_REJECTED = 8
STATUS_BUSY = 9
IDENTITY = {"base": 0x4A510001, "eco": 0x4A510002, "port": 0x4A510003}


class RegisterFile:
    """The two settings banks, the rejected flag and the reads of ID, STATUS and the settings.

    port selects the register behaviour of the port revision, and is on for
    that revision alone unless it is given. A settings write whose bank is
    held by blocks in flight is then rejected at once, and STATUS bit 9 shows
    whether the next settings write would be. In the released revisions such
    a write is held, which write() returns as "held" without changing
    anything, because its outcome depends on when the bank frees.
    """

    def __init__(self, revision="base", port=None):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.port = revision == "port" if port is None else port
        self.core_reset()

    def core_reset(self):
        self.banks = [DEFAULT_SETTINGS, DEFAULT_SETTINGS]
        self.current = 0
        self.rejected = False
        self.bound = 0

    @property
    def settings(self):
        return self.banks[self.current]

    def needed_bank(self):
        """Return the bank that the next settings write fills."""
        return 1 - self.current

    def busy(self, held_banks):
        return self.port and self.needed_bank() in held_banks

    def write(self, address, value, held_banks=()):
        """Apply one write; returns "performed", "rejected" or "held"."""
        if address in SETTING_NAMES:
            if self.needed_bank() in held_banks:
                if not self.port:
                    return "held"
                self.rejected = True
                return "rejected"
            self.banks[self.needed_bank()] = self.settings.with_register(address, value)
            self.current = self.needed_bank()
            if address == ADDR_CMA:
                self.bound = decode_bound(value, self.revision)
            return "performed"
        if address == ADDR_STATUS and (value >> STATUS_REJECTED) & 1:
            self.rejected = False
        return "performed"

    def identity(self):
        return IDENTITY["port"] if self.port else IDENTITY[self.revision]

    def status(self, tracking, searching, held_banks=()):
        """Return STATUS from the channels' state bits and the banks that blocks in flight hold."""
        value = (tracking & 0xF) | ((searching & 0xF) << 4) | (int(self.rejected) << STATUS_REJECTED)
        return value | (int(self.busy(held_banks)) << STATUS_BUSY)

    def read(self, address, tracking=0, searching=0xF, held_banks=()):
        """Return the value that a read returns, or None for a counter, which the model does not keep."""
        if address == ADDR_ID:
            return self.identity()
        if address in SETTING_NAMES:
            value = self.settings.registers()[address]
            if address == ADDR_CMA:
                value |= self.bound << 8
            return value
        if address == ADDR_STATUS:
            return self.status(tracking, searching, held_banks)
        if address == ADDR_FLUSH or address < ADDR_STATUS or address > 0x16:
            return 0
        return None


# Equalizer and carrier loop

@dataclass(frozen=True)
class ChannelState:
    delay: tuple = ((0, 0),) * SLOT_TAPS
    theta0: int = 0
    theta1: int = 0
    integ: int = 0


def equalize_block(x_block, state_in, taps_in, solved, has_context, settings, num_taps=SLOT_TAPS, trace=None,
                   bound=0):
    """Equalize one block; returns (outputs, state_out, taps_out).

    outputs holds 1024 (block_start, zI, zQ). state_in.delay holds the saved
    samples oldest first. If trace is a list, one dict per bit is appended.
    bound is the constant-modulus bound of the ECO revision, 0 for none.
    """
    assert len(x_block) == BLOCK_SAMPLES
    assert len(taps_in) == num_taps

    # Apply the block start rules
    if not has_context:
        history = [(0, 0)] * SLOT_TAPS
        theta0, theta1, integ = 0, 0, 0
    elif solved:
        history = list(state_in.delay)
        theta0, theta1, integ = 0, 0, state_in.integ
    else:
        history = list(state_in.delay)
        theta0, theta1, integ = state_in.theta0, state_in.theta1, state_in.integ

    samples = history + list(x_block)
    base = len(history)
    mu = settings.mu
    modulus = settings.modulus
    kp = settings.kp
    ki = settings.ki

    # Seed the tap pipeline with w_0 .. w_4
    pipeline = [list(taps_in) for _ in range(TAP_LOOP_BITS)]
    outputs = []

    for n in range(BLOCK_BITS):
        taps = pipeline[0]
        newest = base + 2 * n + 1
        line = [samples[newest - k] for k in range(num_taps)]

        # Filter product
        acc_i = 0
        acc_q = 0
        for k in range(num_taps):
            w_i, w_q = taps[k]
            d_i, d_q = line[k]
            acc_i += w_i * d_i - w_q * d_q
            acc_q += w_i * d_q + w_q * d_i
        y_i = sat(rnd(acc_i, 7), 12)
        y_q = sat(rnd(acc_q, 7), 12)

        # Constant-modulus error
        m = y_i * y_i + y_q * y_q
        r = modulus - m
        e_i = sat(rnd(y_i * r, mu), 16)
        e_q = sat(rnd(y_q * r, mu), 16)

        # Bound the error
        e_i = bound_error(e_i, bound)
        e_q = bound_error(e_q, bound)

        # Update taps for bit n + 5
        latest = pipeline[TAP_LOOP_BITS - 1]
        updated = []
        for k in range(num_taps):
            d_i, d_q = line[k]
            delta_i = rnd(e_i * d_i + e_q * d_q, 10)
            delta_q = rnd(e_q * d_i - e_i * d_q, 10)
            updated.append((sat(latest[k][0] + delta_i, 14), sat(latest[k][1] + delta_q, 14)))
        pipeline.pop(0)
        pipeline.append(updated)

        # Derotate
        index = theta0 >> 6
        c = COSINE[index]
        s = SINE[index]
        z_i = sat(rnd(y_i * c + y_q * s, 11), 12)
        z_q = sat(rnd(y_q * c - y_i * s, 11), 12)

        # Detect phase and filter
        sign_i = 1 if z_i >= 0 else -1
        sign_q = 1 if z_q >= 0 else -1
        err = sign_i * z_q - sign_q * z_i
        integ = sat(integ + err, 24)
        v = rnd(256 * err, kp) + rnd(integ, ki)

        # Advance the NCO for bit n + 2
        if trace is not None:
            trace.append({"y": (y_i, y_q), "e": (e_i, e_q), "theta": theta0, "err": err, "integ": integ})
        theta0, theta1 = theta1, (theta1 + v) % 65536
        outputs.append((1 if n == 0 else 0, z_i, z_q))

    state_out = ChannelState(delay=tuple(x_block[-SLOT_TAPS:]), theta0=theta0, theta1=theta1, integ=integ)
    return outputs, state_out, pipeline[TAP_LOOP_BITS - 1]


# Frame search

def search(samples, settings):
    """Search 2,048 offsets of a stored search block; returns a result dict."""
    assert len(samples) >= SEARCH_STORED
    power = []
    for m in range(BLOCK_SAMPLES // LAGS):
        power.extend(correlate(samples, LAGS * m)[1])
    strongest = max(power)
    omax = power.index(strongest)
    result = {"omax": omax, "pmax": strongest, "failed": not pilot_seen(strongest, settings.thresh)}
    if result["failed"]:
        return result

    # Back pass over the offsets before the strongest
    first = omax
    for o in range(max(omax - BACK_PASS_SPAN, 0), omax):
        if 256 * power[o] >= settings.frac * strongest:
            first = o
            break
    result["first"] = first
    result["back_power"] = power[max(omax - BACK_PASS_SPAN, 0):omax]
    return result


def first_block_start(search_start, first_path):
    """Return B0 = S + f - 8 + 2048 n, the smallest that is at least S + 3072."""
    start = search_start + first_path - PATH_LEAD
    while start < search_start + FIRST_BLOCK_DISTANCE:
        start += BLOCK_SAMPLES
    return start


# Channel

def settings_at(schedule, index):
    """Return the settings that a cut at a channel sample index binds."""
    chosen = schedule[0][1]
    for start, settings in schedule:
        if start <= index:
            chosen = settings
    return chosen


class Channel:
    """One channel from its first sample after a core reset.

    samples: the channel's whole sequence of (I, Q).
    schedule: list of (sample_index, Settings); a block or search block whose
    cut is at or after sample_index uses those settings.
    search_restart: function S -> first sample of the next search block
    after a failed search at S. The specified restart is S + 3072, and a
    generator may pass another to show that the outputs do not depend on it.
    flushes: channel sample indices k of flushes, each taking effect after
    the channel's first k samples.
    bounds: list of (k, bound) for the ECO revision. A bound written after
    the channel's first k samples applies to every block whose last sample
    is sample k or later, which holds when the write reaches the core while
    no block is being equalized.
    """

    def __init__(self, samples, schedule=None, num_taps=SLOT_TAPS, search_restart=None, flushes=None, bounds=None):
        self.samples = samples
        self.schedule = sorted(schedule or [(0, DEFAULT_SETTINGS)], key=lambda item: item[0])
        assert self.schedule[0][0] == 0
        self.num_taps = num_taps
        self.search_restart = search_restart or (lambda start: start + FIRST_BLOCK_DISTANCE)
        self.flushes = sorted(flushes or [])
        self.bounds = sorted(bounds or [(0, 0)], key=lambda item: item[0])

    def settings_at(self, index):
        return settings_at(self.schedule, index)

    def bound_for(self, start):
        """Return the bound of the block that starts at a channel sample index."""
        chosen = 0
        for index, bound in self.bounds:
            if index <= start + BLOCK_SAMPLES - 1:
                chosen = bound
        return chosen

    def run(self):
        """Run the channel; returns (outputs, log, summary)."""
        total = len(self.samples)
        outputs = []
        log = []
        cuts = []
        has_context = False
        state = ChannelState()
        refined = None
        misses = 0
        searching = True
        position = 0
        blocks = 0
        missed = 0
        flushes = list(self.flushes)

        def take_flush(begin, end):
            """Return the first flush at or after begin and before end, and drop the earlier ones."""
            while flushes and flushes[0] < begin:
                flushes.pop(0)
            if flushes and flushes[0] < end:
                return flushes.pop(0)
            return None

        while True:
            if searching:
                # Search from the first sample received in the search state
                if position < total:
                    cuts.append(("search", position))
                if position + SEARCH_STORED > total:
                    break
                settings = self.settings_at(position)
                result = search(self.samples[position:position + SEARCH_STORED], settings)
                entry = {"kind": "search", "start": position, "omax": result["omax"],
                         "pmax": result["pmax"], "failed": result["failed"]}
                if result["failed"]:
                    following = self.search_restart(position)
                else:
                    entry["first"] = result["first"]
                    entry["block_start"] = first_block_start(position, result["first"])
                    following = entry["block_start"]

                # A flush after the search block's start and before the next block discards the
                # search and starts another
                flush = take_flush(position + 1, following)
                if flush is not None:
                    entry["flushed"] = flush
                    log.append(entry)
                    position = flush
                    continue
                log.append(entry)
                position = following
                if not result["failed"]:
                    searching = False
                    misses = 0
                continue

            # Discard a tracked block that a flush meets before it is complete
            flush = take_flush(position, position + BLOCK_SAMPLES)
            if flush is not None:
                if flush > position:
                    cuts.append(("block", position))
                    log.append({"kind": "flushed", "start": position, "flush": flush})
                position = flush
                searching = True
                misses = 0
                continue

            # Correlate a tracked block, also the last one if the stream ends inside it
            if position < total:
                cuts.append(("block", position))
            settings = self.settings_at(position)
            if position + BLOCK_SAMPLES > total:
                if position + TRACK_WINDOW <= total:
                    pmax = correlate(self.samples[position:position + TRACK_WINDOW], 0)[2]
                    seen = pilot_seen(pmax, settings.thresh)
                    missed += 0 if seen else 1
                    log.append({"kind": "partial", "start": position, "seen": seen, "pmax": pmax})
                break
            x_block = self.samples[position:position + BLOCK_SAMPLES]
            h, power, pmax, lmax = correlate(x_block, 0)
            seen = pilot_seen(pmax, settings.thresh)

            # Decide the taps
            if seen:
                g, mask = keep(h, power, settings.frac, pmax)
                taps = solve(g, settings.lam, settings.shift, settings.offset, self.num_taps)[0]
                source = "solved"
                misses = 0
            else:
                misses += 1
                missed += 1
                if has_context:
                    taps = refined
                    source = "refined"
                else:
                    taps = unit_taps(self.num_taps)
                    source = "unit"
                mask = 0
            if not has_context:
                carrier = "cold"
            elif seen:
                carrier = "solved"
            else:
                carrier = "restored"

            # Equalize and save the channel state
            bound = self.bound_for(position)
            block_out, state, refined = equalize_block(x_block, state, taps, seen, has_context, settings,
                                                       self.num_taps, bound=bound)
            has_context = True
            blocks += 1
            outputs.extend(block_out)
            log.append({"kind": "block", "start": position, "seen": seen, "pmax": pmax, "lmax": lmax,
                        "keep": mask, "taps": source, "carrier": carrier, "misses": misses,
                        "bound": bound, "output_index": len(outputs) - BLOCK_BITS})

            # Return to the search after miss_limit misses
            position += BLOCK_SAMPLES
            if misses >= max(settings.miss_limit, 1):
                searching = True

        summary = {"blocks": blocks, "missed": missed, "cuts": cuts}
        return outputs, log, summary


# Self-test

def selftest():
    failures = 0

    def check(name, got, expected):
        nonlocal failures
        if got == expected:
            print(f"selftest ok   {name}")
            return
        failures += 1
        got_text = str(got)[:120]
        expected_text = str(expected)[:120]
        print(f"selftest FAIL {name}: got {got_text}, expected {expected_text}")

    # Check the number formats
    check("rnd(5, 1)", rnd(5, 1), 3)
    check("rnd(-5, 1)", rnd(-5, 1), -2)
    check("rnd(-1, 1)", rnd(-1, 1), 0)
    check("rnd(7, 0)", rnd(7, 0), 7)
    check("sat(40000, 16)", sat(40000, 16), 32767)
    check("sat(-40000, 16)", sat(-40000, 16), -32768)

    # Check the sine table
    check("Q[0]", QUARTER_WAVE[0], 0)
    check("Q[128]", QUARTER_WAVE[128], 1447)
    check("Q[256]", QUARTER_WAVE[256], 2047)
    check("SIN[768]", SINE[768], -2047)
    check("COS[0]", COSINE[0], 2047)
    check("COS[512]", COSINE[512], -2047)

    # Check the twiddles
    check("C[0..4]", TWIDDLE_COS[:5], [8191, 8034, 7567, 6811, 5792])
    check("S[8]", TWIDDLE_SIN[8], 8191)

    # Check the pilot autocorrelation
    peak = sum(p[0] * p[0] + p[1] * p[1] for p in PILOT)
    check("pilot peak", peak, 256)
    worst = 0.0
    for lag in range(1, 32):
        c_i = sum(PILOT[k + lag][0] * PILOT[k][0] + PILOT[k + lag][1] * PILOT[k][1] for k in range(128 - lag))
        c_q = sum(PILOT[k + lag][1] * PILOT[k][0] - PILOT[k + lag][0] * PILOT[k][1] for k in range(128 - lag))
        worst = max(worst, math.hypot(c_i, c_q))
    check("pilot side lobes within 21.7", worst <= 21.7, True)

    # Check a single path at lag 8
    amplitude = 40
    samples = [(0, 0)] * 8 + [(amplitude * p[0], amplitude * p[1]) for p in PILOT] + [(0, 0)] * 40
    h, power, pmax, lmax = correlate(samples, 0)
    check("h[8] of a single path", h[8], (1280, 0))
    check("pmax, lmax", (pmax, lmax), (1280 * 1280, 8))
    g, mask = keep(h, power, 0x40, pmax)
    check("keep mask", mask, 1 << 8)

    # Check transforms of an impulse
    impulse = [(1000, 0)] + [(0, 0)] * 31
    check("FFT of an impulse", fft32(impulse), [(125, 0)] * 32)
    check("inverse FFT of a constant", fft32([(3200, 0)] * 32, inverse=True), [(3200, 0)] + [(0, 0)] * 31)
    shifted = [(0, 0), (4000, 0)] + [(0, 0)] * 30
    spectrum = fft32(shifted)
    check("FFT of a delayed impulse, bin 8", spectrum[8], (0, -500))

    # Check the transform against a floating-point reference
    import random
    generator = random.Random(1)
    vector = [(generator.randint(-2000, 2000), generator.randint(-2000, 2000)) for _ in range(32)]
    spectrum = fft32(vector)
    worst = 0.0
    for k in range(32):
        ref = sum(complex(*vector[n]) * complex(math.cos(2 * math.pi * k * n / 32), -math.sin(2 * math.pi * k * n / 32))
                  for n in range(32)) / 8
        worst = max(worst, abs(complex(*spectrum[k]) - ref))
    check("FFT within 3 LSB of a float reference", worst < 3.0, True)

    # Check the regularized inverse at D = 0
    r_list, v_list = regularized_inverse([(0, 0)], 0, 12)
    check("R at D = 0", r_list[0], 65535)

    # Solve a single path by hand: H = 160, R = 2^30 // 26624 = 40329, V = rnd(160 R, 12) = 1575
    taps, spectrum, r_list, v_list, w = solve(g, 0x400, 12, 16)
    check("H of a single path, bins 0 and 1", spectrum[:2], [(160, 0), (0, -160)])
    check("R of a single path", r_list[0], 40329)
    check("V of a single path, bin 0", v_list[0], (1575, 0))
    check("taps of a single path", taps, [(0, 0)] * 8 + [(1575, 0)] + [(0, 0)] * 7)

    # Check the unit tap gives y = 16 x
    x_block = [(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(BLOCK_SAMPLES)]
    trace = []
    settings = Settings(mu=63)
    outputs, state, refined = equalize_block(x_block, ChannelState(), unit_taps(), False, False, settings, trace=trace)
    expected = [(16 * x_block[2 * n + 1 - 8][0], 16 * x_block[2 * n + 1 - 8][1]) for n in range(4, 1024)]
    check("unit tap gives y = 16 x", [t["y"] for t in trace[4:]], expected)
    check("cold start phase", trace[0]["theta"], 0)
    check("block start flags", [o[0] for o in outputs[:2]], [1, 0])
    check("saved delay line", state.delay, tuple(x_block[-16:]))

    # Check the tap loop delay: x = 4 gives y = 64, e = -32768 and delta = -128 on every tap
    settings = Settings(mu=0, modulus=0)
    trace = []
    x_block = [(4, 0)] * BLOCK_SAMPLES
    fours = ChannelState(delay=((4, 0),) * SLOT_TAPS)
    outputs, state, refined = equalize_block(x_block, fours, unit_taps(), False, True, settings, trace=trace)
    check("y of bits 0 to 6 across the tap loop delay", [t["y"][0] for t in trace[:7]], [64, 64, 64, 64, 64, 0, -64])

    # Check the bound of the ECO revision on the same block: e = -32768 is clipped to -512 and -32256, so
    # delta = -2 and rnd(-129024, 10) = -126 on every tap
    check("bound clips", [bound_error(-32768, 63), bound_error(32767, 1), bound_error(-511, 1)], [-32256, 512, -511])
    for bound, expected in ((1, [64, 64, 64, 64, 64, 63, 62]), (63, [64, 64, 64, 64, 64, 1, -62])):
        trace = []
        equalize_block(x_block, fours, unit_taps(), False, True, settings, trace=trace, bound=bound)
        check(f"y of bits 0 to 6 with bound {bound}", [t["y"][0] for t in trace[:7]], expected)
    check("bound decoded by revision", [decode_bound(0x3F14, r) for r in REVISIONS], [0, 63, 0])
    bounded = Channel([], bounds=[(0, 5), (3000, 9)])
    check("bound of a block by its last sample", [bounded.bound_for(952), bounded.bound_for(953)], [5, 9])

    # Check the register file: a write that needs a held bank waits in the released revisions and is
    # rejected at once in the port revision
    for revision, outcome in (("base", "held"), ("port", "rejected")):
        registers = RegisterFile(revision)
        first = registers.write(0x04, 0x15, held_banks={0})
        second = registers.write(0x06, 0x110A, held_banks={0})
        check(f"{revision}: blocked write", (first, second, registers.current), ("performed", outcome, 1))
        check(f"{revision}: settings after the blocked write", (registers.read(0x04), registers.read(0x06)),
              (0x15, 0x1009))
    check("port: STATUS with rejected and busy", registers.read(ADDR_STATUS, 0xF, 0x0, held_banks={0}), 0x30F)
    registers.write(ADDR_STATUS, 1 << STATUS_REJECTED)
    check("port: STATUS once cleared and the bank free", registers.read(ADDR_STATUS, 0xB, 0x4), 0x04B)
    check("port: repeated write", (registers.write(0x06, 0x110A), registers.read(0x06), registers.current),
          ("performed", 0x110A, 0))
    check("released revisions show no busy bit", RegisterFile("base").read(ADDR_STATUS, 0, 0xF, {1}), 0x0F0)
    check("ID by revision", [RegisterFile(r).read(ADDR_ID) for r in REVISIONS] + [RegisterFile("eco", True).identity()],
          [0x4A510001, 0x4A510002, 0x4A510003, 0x4A510003])
    registers.core_reset()
    check("core reset", (registers.current, registers.rejected, registers.read(0x06)), (0, False, 0x1009))

    # Check the carrier loop delay: z = 64 gives err = -64 and v = rnd(-16384, 10) = -16
    settings = Settings(mu=63, modulus=0, kp=10, ki=18)
    trace = []
    outputs, state, refined = equalize_block(x_block, fours, unit_taps(), False, True, settings, trace=trace)
    check("theta of bits 0 to 3 across the carrier loop delay", [t["theta"] for t in trace[:4]], [0, 0, 65520, 65504])

    # Check the search restart after a failed search and after a flush
    silence = [(0, 0)] * (2 * FIRST_BLOCK_DISTANCE + SEARCH_STORED)
    log = Channel(silence).run()[1]
    check("failed searches restart at S + 3072", [e["start"] for e in log], [0, 3072, 6144])
    log = Channel(silence, flushes=[1000]).run()[1]
    check("a flush restarts the search", [(e["start"], e.get("flushed")) for e in log],
          [(0, 1000), (1000, None), (4072, None)])

    print(f"selftest {'PASS' if failures == 0 else 'FAIL'} ({failures} failed)")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Japura-EQ reference model")
    parser.add_argument("--selftest", action="store_true", help="check hand-computed values")
    arguments = parser.parse_args()
    if arguments.selftest:
        sys.exit(0 if selftest() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
