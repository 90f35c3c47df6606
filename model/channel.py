# Test signals and channel simulator

import cmath
import math
import random

from japura_model import BLOCK_SAMPLES, NUM_TAPS, PATH_LEAD, PILOT, PILOT_SAMPLES

SAMPLE_RATE_HZ = 80e6
# The main path sits on the centre tap, NUM_TAPS / 2, as the default window puts it
OUTPUT_DELAY_SAMPLES = NUM_TAPS // 2 + 7


class TestSignal:
    """One channel's transmitted sequence and the samples that it produces.

    The transmitted sequence has a 128-sample pilot p[k] at the start of
    every 2,048 samples and random QPSK symbols elsewhere, each held for one
    sample. Channel sample j is received at transmitted time start + j. The
    pilot whose first path arrives at channel sample first_pilot + 2048 k is
    called pilot k, and pilots listed in blank_pilots are sent as zeros.
    """

    def __init__(self, num_samples, seed, first_pilot=1032, amplitude=40.0, paths=((0, 1.0),),
                 offset_hz=0.0, phase=0.0, noise=0.0, blank_pilots=()):
        self.num_samples = num_samples
        self.first_pilot = first_pilot
        self.amplitude = amplitude
        self.paths = [(delay, complex(gain)) for delay, gain in paths]
        self.first_delay = min(delay for delay, _ in self.paths)
        self.offset_hz = offset_hz
        self.start = 2 * BLOCK_SAMPLES + self.first_delay - first_pilot
        generator = random.Random(seed)

        # Build the transmitted symbols
        longest = max(delay for delay, _ in self.paths)
        self.origin = self.start - longest
        length = num_samples + longest
        blanked = set()
        for k in blank_pilots:
            pilot_time = self.start + first_pilot + BLOCK_SAMPLES * k - self.first_delay
            blanked.add(pilot_time)
        self.symbols = []
        for index in range(length):
            time = self.origin + index
            position = time % BLOCK_SAMPLES
            if position < PILOT_SAMPLES:
                if time - position in blanked:
                    self.symbols.append(0j)
                else:
                    self.symbols.append(complex(*PILOT[position]))
            else:
                self.symbols.append(complex(generator.choice((-1, 1)), generator.choice((-1, 1))))

        # Pass through the channel, rotate, add noise and quantize
        noise_generator = random.Random(seed + 7919)
        step = 2 * math.pi * offset_hz / SAMPLE_RATE_HZ
        self.samples = []
        for j in range(num_samples):
            time = self.start + j
            value = 0j
            for delay, gain in self.paths:
                value += gain * self.symbols[time - delay - self.origin]
            value *= amplitude * cmath.exp(1j * (phase + step * j))
            if noise > 0:
                value += complex(noise_generator.gauss(0, noise), noise_generator.gauss(0, noise))
            self.samples.append((quantize(value.real), quantize(value.imag)))

    def symbol(self, time):
        return self.symbols[time - self.origin]

    def ideal(self, block_start, bit):
        """Return the transmitted symbol that output bit n of a block at block_start should show."""
        pilot_time = self.start + block_start + PATH_LEAD - self.first_delay
        return self.symbol(pilot_time + 2 * bit - OUTPUT_DELAY_SAMPLES)


def quantize(value):
    return max(-128, min(127, int(math.floor(value + 0.5))))


def measure_block(signal, block_start, outputs, radius, phase_bits=68):
    """Compare one block's outputs with the transmitted symbols.

    radius is the ideal magnitude of each output part. Returns a dict with
    the mean error magnitude relative to the ideal point, the mean, mean
    absolute and largest phase error in degrees over bits 0 .. phase_bits - 1,
    the mean absolute phase error over the later bits and the symbol errors
    of the block.
    """
    error_sum = 0.0
    phases = []
    tracking = []
    symbol_errors = 0
    measured = 0
    for bit, (_, z_i, z_q) in enumerate(outputs):
        symbol = signal.ideal(block_start, bit)

        # Skip the bits of a pilot sent as zeros
        if symbol == 0:
            continue
        measured += 1
        ideal = radius * symbol
        z = complex(z_i, z_q)
        error_sum += abs(z - ideal) / abs(ideal)
        phase = math.degrees(cmath.phase(z * symbol.conjugate())) if z != 0 else 180.0
        if bit < phase_bits:
            phases.append(phase)
        else:
            tracking.append(abs(phase))
        if (z_i >= 0) != (symbol.real > 0) or (z_q >= 0) != (symbol.imag > 0):
            symbol_errors += 1
    return {
        "error": error_sum / measured,
        "phase_mean": sum(phases) / len(phases) if phases else 0.0,
        "phase_max": max((abs(p) for p in phases), default=0.0),
        "phase_abs": sum(abs(p) for p in phases) / len(phases) if phases else 0.0,
        "tracking_abs": sum(tracking) / len(tracking) if tracking else 0.0,
        "symbol_errors": symbol_errors,
    }
