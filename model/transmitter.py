import math
import random
from dataclasses import dataclass

from saimaa_model import (
    ALPHA, DATA_BITS, FRAME_METRICS, METRICS_PER_HOP, SYMBOLS_PER_HOP, TAIL_BITS,
    code_bits, data_word, gf_multiply, hop_header, kept_bins,
)

SAMPLES_PER_SYMBOL = 64
HOP_SAMPLES = SYMBOLS_PER_HOP * SAMPLES_PER_SYMBOL
EPOCHS = 16


# ENCODER AND INTERLEAVER

def encode(bits):
    state = 0
    coded = []
    for u in list(bits) + [0] * TAIL_BITS:
        coded.extend(code_bits((u << 6) | state))
        state = (u << 5) | (state >> 1)
    return coded


def interleave(coded, alpha=ALPHA):
    sent = [0] * FRAME_METRICS
    for k, bit in enumerate(coded):
        sent[gf_multiply(alpha, k)] = bit
    return sent


# CHANNEL BIT STREAM

# Frame f of a channel takes stream positions 256f to 256f + 255. The hop of
# slot S (epoch S mod 16) carries positions 48S to 48S + 47.
class ChannelSource:

    def __init__(self, seed, alpha=ALPHA):
        self.seed = seed
        self.alpha = alpha
        self.frames = {}

    def data(self, frame):
        if frame not in self.frames:
            generator = random.Random(f"{self.seed}/{frame}")
            bits = [generator.getrandbits(1) for _ in range(DATA_BITS)]
            self.frames[frame] = (bits, interleave(encode(bits), self.alpha))
        return self.frames[frame][0]

    def bit(self, position):
        frame, offset = divmod(position, FRAME_METRICS)
        self.data(frame)
        return self.frames[frame][1][offset]

    def hop_tones(self, slot):
        start = METRICS_PER_HOP * slot
        tones = []
        for symbol in range(SYMBOLS_PER_HOP):
            b2, b1, b0 = (self.bit(start + 3 * symbol + i) for i in range(3))
            tones.append((b2 << 2) | (b1 << 1) | b0)
        return tones


# the frame whose last word falls in the hop of this slot
def completed_frame(slot):
    last_word = METRICS_PER_HOP * slot // 16 + 2
    return (last_word - 15) // (FRAME_METRICS // 16)


# TONE SYNTHESIS

# Tones 4 to 7 are sent below the channel centre. At the channel sample rate a
# tone at (q - 8)/64 is the same as one at +q/64, but only the centred set lies
# in the passband of the prototype filter.
def tone_offset(tone):
    return (tone - 8 if tone >= 4 else tone) / 64


@dataclass
class ChannelTone:
    index: int
    tones: list
    amplitude: float
    offset: int = 0
    phase: float = 0.0


def hop_samples(channel_tones, bins_per_subband=8, placement=tone_offset, noise=None):
    bins = kept_bins(bins_per_subband)
    real = [0.0] * HOP_SAMPLES
    imag = [0.0] * HOP_SAMPLES
    for n, (noise_real, noise_imag) in enumerate(noise or ()):
        real[n] = noise_real
        imag[n] = noise_imag

    for channel in channel_tones:
        centre = -bins[channel.index] / 8 + channel.offset / 32768
        phase = channel.phase
        for symbol, tone in enumerate(channel.tones):
            start = symbol * SAMPLES_PER_SYMBOL
            symbol_tones = tone if isinstance(tone, tuple) else (tone,)
            steps = [2 * math.pi * (centre + placement(q)) for q in symbol_tones]
            for step in steps:
                for n in range(SAMPLES_PER_SYMBOL):
                    angle = phase + step * n
                    real[start + n] += channel.amplitude * math.cos(angle)
                    imag[start + n] += channel.amplitude * math.sin(angle)

            # continuous phase on the first tone
            phase = math.fmod(phase + steps[0] * SAMPLES_PER_SYMBOL, 2 * math.pi)

    return [(quantize(re), quantize(im)) for re, im in zip(real, imag)]


def quantize(value):
    return max(-128, min(127, math.floor(value + 0.5)))


def data_words(samples):
    return [data_word(samples[n:n + 2]) for n in range(0, len(samples), 2)]


# HOP BLOCKS

class Transmitter:
    def __init__(self, seed, bins_per_subband=8, alpha=ALPHA, placement=tone_offset):
        self.bins_per_subband = bins_per_subband
        self.placement = placement
        self.channels = 8 * bins_per_subband
        self.amplitude = 127 / bins_per_subband
        self.sources = [ChannelSource(f"{seed}/{channel}", alpha) for channel in range(self.channels)]
        self.offset = [0] * self.channels
        self.random = random.Random(f"{seed}/phase")
        self.noise_random = random.Random(f"{seed}/noise")

    def tones(self, channel, slot):
        return self.sources[channel].hop_tones(slot)

    # The slot counts the hops of a sub-band's stream and gives the epoch.
    # tones and amplitude override the data of a kept-bin index, active
    # limits the channels that send, and noise is the deviation of Gaussian
    # noise added to each part of every sample.
    def hop(self, subband, slot, number, tones=None, amplitude=None, active=None, noise=0.0):
        base = subband * self.bins_per_subband
        channel_tones = []
        for index in range(self.bins_per_subband):
            channel = base + index
            phase = self.random.uniform(0, 2 * math.pi)
            if active is not None and index not in active:
                continue
            symbols = (tones or {}).get(index) or self.tones(channel, slot)
            channel_tones.append(ChannelTone(
                index=index,
                tones=symbols,
                amplitude=(amplitude or {}).get(index, self.amplitude),
                offset=self.offset[channel],
                phase=phase,
            ))
        samples = hop_samples(channel_tones, self.bins_per_subband, self.placement, self.noise(noise))
        return [hop_header(subband, slot % EPOCHS, number)] + data_words(samples)

    def noise(self, deviation):
        if not deviation:
            return None
        return [(self.noise_random.gauss(0.0, deviation), self.noise_random.gauss(0.0, deviation))
                for _ in range(HOP_SAMPLES)]

    def frame_data(self, channel, frame):
        return self.sources[channel].data(frame)
