import math
from dataclasses import dataclass, field

# CONSTANTS

HOP_WORDS = 512
BLOCK_SAMPLES = 8
SYMBOLS_PER_HOP = 16
METRICS_PER_HOP = 48
FRAME_METRICS = 256
FRAME_WORDS = 16
HOP_WORDS_PER_CHANNEL = METRICS_PER_HOP // 16
DATA_BITS = 122
TAIL_BITS = 6
TRELLIS_STEPS = 128
STATES = 64

FILTER_TAPS = (
    0, -2, -6, -14, -24, -30, -29, -14, 20, 74, 149, 237, 328, 412, 476, 511,
    511, 476, 412, 328, 237, 149, 74, 20, -14, -29, -30, -24, -14, -6, -2, 0,
)
FILTER_SHIFT = 6
BANK_FFT_SHIFT = 2
TWIDDLE = 181
MIXER_SHIFT = 6
TONE_LIMIT = 8191
MIXER_LIMIT = 8191

FIELD_POLY = 0x11D
ALPHA = 0x80
GENERATOR_0 = 0b1111001
GENERATOR_1 = 0b1011011
INITIAL_METRIC = 256

HEADER_HOP = 1
HEADER_CONFIG = 2
HEADER_STATUS = 3
COUNTER_MAX = 0xFFFF

# reserved bits of a header word by type
RESERVED_BITS = {
    HEADER_HOP: 0x001F0000,
    HEADER_CONFIG: 0x0FC0F000,
    HEADER_STATUS: 0x0FFF0000,
}
OTHER_RESERVED_BITS = 0x0FFFFFFF

KEPT_BINS = {
    8: (0, 1, 2, 3, 4, 5, 6, 7),
    7: (0, 1, 2, 3, 5, 6, 7),
    6: (0, 1, 2, 5, 6, 7),
}

BIT_REVERSE = (0, 4, 2, 6, 1, 5, 3, 7)

COSINE = tuple(math.floor(127 * math.cos(2 * math.pi * i / 64) + 0.5) for i in range(64))
SINE = tuple(math.floor(127 * math.sin(2 * math.pi * i / 64) + 0.5) for i in range(64))


# HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def parity(value):
    return bin(value).count("1") & 1


def gf_multiply(a, b, poly=FIELD_POLY):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= poly
    return product


def gf_order(a, poly=FIELD_POLY):
    value = a
    for order in range(1, 256):
        if value == 1:
            return order
        value = gf_multiply(value, a, poly)
    return 0


def kept_bins(bins_per_subband):
    return KEPT_BINS[bins_per_subband]


def lane_of(index):
    return (0, index) if index < 4 else (1, index - 4)


# INGRESS WORDS

def data_word(samples):
    word = 0
    for position, (real, imag) in enumerate(samples):
        word |= (real & 0xFF) << (16 * position)
        word |= (imag & 0xFF) << (16 * position + 8)
    return word


def unpack_samples(data):
    return [
        (signed(data, 8), signed(data >> 8, 8)),
        (signed(data >> 16, 8), signed(data >> 24, 8)),
    ]


def hop_header(subband, epoch, number):
    return (1 << 32) | (HEADER_HOP << 28) | (subband << 25) | (epoch << 21) | (number & 0xFFFF)


def config_word(channel, frequency):
    return (1 << 32) | (HEADER_CONFIG << 28) | (channel << 16) | (frequency & 0xFFF)


def status_word(tag):
    return (1 << 32) | (HEADER_STATUS << 28) | (tag & 0xFFFF)


def reserved_set(data):
    return bool(data & RESERVED_BITS.get(data >> 28, OTHER_RESERVED_BITS))


# HOP FRAMING

@dataclass
class Hop:
    subband: int
    epoch: int
    number: int
    frequency: tuple
    samples: list = field(default_factory=list)
    data_words: int = 0
    complete: bool = False
    cut: bool = False


@dataclass
class Status:
    hops_cut: int = 0
    words_dropped: int = 0
    config_writes: int = 0
    hop_number: int = 0
    requests: list = field(default_factory=list)

    def count_cut(self):
        self.hops_cut = min(self.hops_cut + 1, COUNTER_MAX)

    def count_drop(self):
        self.words_dropped = min(self.words_dropped + 1, COUNTER_MAX)


# header_check=False gives the framing of the releases before the header check.
def frame_hops(words, bins_per_subband=8, header_check=True):
    channels = 8 * bins_per_subband
    pending = [0] * channels
    status = Status()
    hops = []
    current = None

    for word in words:
        data = word & 0xFFFFFFFF
        header = (word >> 32) & 1

        # Inside an open hop a header word with a reserved bit set is an upset data word.
        if header and header_check and current is not None and reserved_set(data):
            header = 0

        # data word
        if not header:
            if current is None:
                status.count_drop()
                continue
            current.samples.extend(unpack_samples(data))
            current.data_words += 1
            if current.data_words == HOP_WORDS:
                current.complete = True
                hops.append(current)
                current = None
            continue

        kind = data >> 28
        if kind == HEADER_HOP:
            if current is not None:
                current.cut = True
                status.count_cut()
                hops.append(current)
            subband = (data >> 25) & 7
            base = subband * bins_per_subband
            current = Hop(
                subband=subband,
                epoch=(data >> 21) & 15,
                number=data & 0xFFFF,
                frequency=tuple(pending[base:base + bins_per_subband]),
            )
            status.hop_number = current.number
        elif kind == HEADER_CONFIG:
            channel = (data >> 16) & 0x3F
            if channel >= channels:
                status.count_drop()
            else:
                pending[channel] = signed(data, 12)
                status.config_writes = (status.config_writes + 1) & 0xFFFF
        elif kind == HEADER_STATUS:
            # A third request while two wait is also dropped, but that depends
            # on egress timing and is left to the testbench.
            status.requests.append(data & 0xFFFF)
        else:
            status.count_drop()

    # A hop still open at the end of the stream has given the metric words it
    # completed, as a cut hop does, but nothing has cut it.
    if current is not None:
        hops.append(current)
    return hops, status


# POLYPHASE FILTER

def polyphase_filter(samples, complete, taps=FILTER_TAPS):
    padded = list(samples)
    if complete:
        padded += [(0, 0)] * BLOCK_SAMPLES
    blocks = []
    for m in range(len(padded) // BLOCK_SAMPLES):
        branches = []
        for j in range(8):
            real = 0
            imag = 0
            for t in range(4):
                n = 8 * (m - t) + 7 - j
                if n >= 0:
                    real += taps[8 * t + j] * padded[n][0]
                    imag += taps[8 * t + j] * padded[n][1]
            branches.append((real >> FILTER_SHIFT, imag >> FILTER_SHIFT))
        blocks.append(branches)
    return blocks


# DIF8 STAGES

def twiddle(value, index):
    p, q = value
    if index == 0:
        return (p, q)
    if index == 1:
        return (((p + q) * TWIDDLE) >> 8, ((q - p) * TWIDDLE) >> 8)
    if index == 2:
        return (q, -p)
    return (((q - p) * TWIDDLE) >> 8, ((-p - q) * TWIDDLE) >> 8)


def add(x, y):
    return (x[0] + y[0], x[1] + y[1])


def subtract(x, y):
    return (x[0] - y[0], x[1] - y[1])


def dif8_stage1(x):
    a = [None] * 8
    for i in range(4):
        a[i] = add(x[i], x[i + 4])
        a[i + 4] = twiddle(subtract(x[i], x[i + 4]), i)
    return a


def dif8_stage2(a):
    b = [None] * 8
    for g in (0, 4):
        for i in (0, 1):
            b[g + i] = add(a[g + i], a[g + i + 2])
            b[g + i + 2] = twiddle(subtract(a[g + i], a[g + i + 2]), 2 * i)
    return b


def dif8_stage3(b):
    c = [None] * 8
    for g in (0, 2, 4, 6):
        c[g] = add(b[g], b[g + 1])
        c[g + 1] = subtract(b[g], b[g + 1])
    return c


def dif8_output(c):
    return [c[BIT_REVERSE[k]] for k in range(8)]


def dif8(x):
    return dif8_output(dif8_stage3(dif8_stage2(dif8_stage1(x))))


# BANK FFT

def bank_fft(branches):
    return [(re >> BANK_FFT_SHIFT, im >> BANK_FFT_SHIFT) for re, im in dif8(branches)]


# MIXER

def mix(value, frequency, block):
    phase = (frequency * block) % 4096
    index = phase >> 6
    cosine = COSINE[index]
    sine = SINE[index]
    real, imag = value
    return (saturate((real * cosine + imag * sine) >> MIXER_SHIFT),
            saturate((imag * cosine - real * sine) >> MIXER_SHIFT))


def saturate(value):
    return max(-MIXER_LIMIT - 1, min(MIXER_LIMIT, value))


# mixer outputs of a hop as [kept-bin index][block]
def front_end(hop, bins_per_subband=8, taps=FILTER_TAPS):
    bins = kept_bins(bins_per_subband)
    blocks = [bank_fft(branches) for branches in polyphase_filter(hop.samples, hop.complete, taps)]
    return [
        [mix(block[bin_index], hop.frequency[index], m) for m, block in enumerate(blocks)]
        for index, bin_index in enumerate(bins)
    ]


# SYMBOL WINDOWS

def symbol_pairs(block_count):
    return [b for b in range(SYMBOLS_PER_HOP // 2) if 16 * b + 16 <= block_count - 1]


def symbol_window(channel_blocks, symbol):
    return channel_blocks[8 * symbol + 1:8 * symbol + 9]


# TONE FFT

def overflow(values):
    return any(not -TONE_LIMIT - 1 <= part <= TONE_LIMIT for value in values for part in value)


def scale(values):
    if overflow(values):
        return [(re >> 1, im >> 1) for re, im in values]
    return values


def tone_fft(samples):
    a = scale(dif8_stage1(samples))
    b = scale(dif8_stage2(a))
    c = scale(dif8_stage3(b))
    return dif8_output(c)


# ENERGIES, RANKS AND METRICS

def energies(tones):
    return [re * re + im * im for re, im in tones]


def ranks(energy):
    return [
        sum(1 for p in range(8) if energy[p] < energy[q])
        + sum(1 for p in range(q) if energy[p] == energy[q])
        for q in range(8)
    ]


def bit_metrics(rank):
    metrics = []
    for bit in (2, 1, 0):
        ones = max(rank[q] for q in range(8) if (q >> bit) & 1)
        zeros = max(rank[q] for q in range(8) if not (q >> bit) & 1)
        metrics.append(ones - zeros)
    return metrics


def symbol_metrics(window):
    return bit_metrics(ranks(energies(tone_fft(window))))


# METRIC WORDS

def pack_metric_word(metrics):
    word = 0
    for nibble, metric in enumerate(metrics):
        word |= (metric & 0xF) << (4 * nibble)
    return word


def unpack_metric(word, nibble):
    return signed(word >> (4 * nibble), 4)


@dataclass
class MetricWord:
    channel: int
    value: int
    order: tuple


# The corner turn reads a two-symbol block slot by slot with both lanes side by
# side, and the tone FFT takes lane A's symbol first. Words are returned in the
# order in which the packer completes them.
def hop_metric_words(hop, bins_per_subband=8, taps=FILTER_TAPS):
    mixed = front_end(hop, bins_per_subband, taps)
    pairs = symbol_pairs(len(mixed[0]))
    words = []
    metrics = {}
    for index, channel_blocks in enumerate(mixed):
        channel = hop.subband * bins_per_subband + index
        lane, slot = lane_of(index)
        values = []
        for b in pairs:
            for symbol in (2 * b, 2 * b + 1):
                values.extend(symbol_metrics(symbol_window(channel_blocks, symbol)))
                metrics[(channel, symbol)] = values[-3:]
                word_index = len(values) // 16 - 1
                if len(values) % 16 < 3 and word_index >= 0:
                    words.append(MetricWord(
                        channel=channel,
                        value=pack_metric_word(values[16 * word_index:16 * word_index + 16]),
                        order=(b, slot, symbol, lane),
                    ))
    words.sort(key=lambda word: word.order)
    return words, metrics


# DEINTERLEAVER

class Deinterleaver:
    def __init__(self, channels=64, alpha=ALPHA):
        self.alpha = alpha
        self.banks = [dict() for _ in range(8)]
        self.position = [0] * channels
        self.half = [0] * channels
        self.whole = [True] * channels
        self.hop_words = [HOP_WORDS_PER_CHANNEL] * channels
        self.ready = []

    # A cut hop breaks the frame even where a later epoch happens to match the pointer.
    def align(self, channel, epoch):
        expected = (3 * epoch) % FRAME_WORDS
        if self.position[channel] != expected or self.hop_words[channel] != HOP_WORDS_PER_CHANNEL:
            self.position[channel] = expected
            self.whole[channel] = expected == 0
        self.hop_words[channel] = 0

    def write(self, channel, value):
        position = self.position[channel]
        half = self.half[channel]
        address = 4 * channel + 2 * half + (position & 1)
        self.banks[position >> 1][address] = value
        self.hop_words[channel] += 1

        if position == FRAME_WORDS - 1:
            if self.whole[channel]:
                self.ready.append((channel, half))
                self.half[channel] = half ^ 1
            self.position[channel] = 0
            self.whole[channel] = True
        else:
            self.position[channel] = position + 1

    def read_frame(self, channel, half):
        inputs = []
        for k in range(FRAME_METRICS):
            q = gf_multiply(self.alpha, k)
            address = 4 * channel + 2 * half + ((q >> 4) & 1)
            inputs.append(unpack_metric(self.banks[q >> 5].get(address, 0), q & 0xF))
        return inputs


# VITERBI DECODER

def code_bits(register):
    return parity(register & GENERATOR_0), parity(register & GENERATOR_1)


BRANCH_BITS = tuple(code_bits(register) for register in range(128))


def cost(expected, metric):
    return 7 - metric if expected else 7 + metric


def viterbi(inputs):
    metric = [0] + [INITIAL_METRIC] * (STATES - 1)
    decisions = []
    for t in range(TRELLIS_STEPS):
        m0 = inputs[2 * t]
        m1 = inputs[2 * t + 1]
        updated = [0] * STATES
        decision = [0] * STATES
        for state in range(STATES):
            sums = []
            for x in (0, 1):
                c0, c1 = BRANCH_BITS[(state << 1) | x]
                predecessor = ((state & 0x1F) << 1) | x
                sums.append(metric[predecessor] + cost(c0, m0) + cost(c1, m1))
            decision[state] = 1 if sums[1] < sums[0] else 0
            updated[state] = min(sums)
        metric = updated
        decisions.append(decision)

    bits = [0] * DATA_BITS
    state = 0
    for t in range(TRELLIS_STEPS - 1, TAIL_BITS - 1, -1):
        x = decisions[t][state]
        bits[t - TAIL_BITS] = x
        state = ((state & 0x1F) << 1) | x
    return bits


# EGRESS

def frame_words(channel, bits):
    value = sum(bit << i for i, bit in enumerate(bits))
    return [
        (channel << 26) | (value & 0x3FFFFFF),
        (value >> 26) & 0xFFFFFFFF,
        (value >> 58) & 0xFFFFFFFF,
        (value >> 90) & 0xFFFFFFFF,
    ]


# RECEIVER

@dataclass
class Frame:
    channel: int
    half: int
    bits: list
    words: list
    hop: int


@dataclass
class Result:
    frames: list
    status: Status
    hops: list
    metrics: dict
    metric_words: list


# The overrun rule depends on egress timing and is not modelled. Every whole
# frame is decoded as soon as it completes, as with out_ready held high.
def receive(words, bins_per_subband=8, taps=FILTER_TAPS, alpha=ALPHA, header_check=True):
    hops, status = frame_hops(words, bins_per_subband, header_check)
    deinterleaver = Deinterleaver(8 * bins_per_subband, alpha)
    frames = []
    metrics = {}
    written = []

    for hop_index, hop in enumerate(hops):
        words_out, hop_metrics = hop_metric_words(hop, bins_per_subband, taps)

        # pointers move at a channel's first metric of the hop
        for channel in sorted({channel for channel, _symbol in hop_metrics}):
            deinterleaver.align(channel, hop.epoch)
        for (channel, symbol), values in hop_metrics.items():
            metrics[(hop_index, channel, symbol)] = values

        for word in words_out:
            written.append(word)
            deinterleaver.write(word.channel, word.value)
            while deinterleaver.ready:
                channel, half = deinterleaver.ready.pop(0)
                bits = viterbi(deinterleaver.read_frame(channel, half))
                frames.append(Frame(channel, half, bits, frame_words(channel, bits), hop_index))

    return Result(frames, status, hops, metrics, written)
