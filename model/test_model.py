import cmath
import math
import random
import sys
import time

import saimaa_model as model
import transmitter as tx


# DIF8

def check_dif8(transform):
    # Each T_1 or T_3 part is off by less than 1 + 8192 * (1/sqrt(2) - 181/256),
    # and an output part takes at most one part of a[5] and one of a[7].
    tolerance = 2 * (1 + 8192 * (1 / math.sqrt(2) - 181 / 256))
    generator = random.Random(1)
    failures = []
    for trial in range(300):
        x = [(generator.randint(-1024, 1023), generator.randint(-1024, 1023)) for _ in range(8)]
        result = transform(x)
        for k in range(8):
            exact = sum(complex(*x[n]) * cmath.exp(-2j * math.pi * n * k / 8) for n in range(8))
            error = max(abs(result[k][0] - exact.real), abs(result[k][1] - exact.imag))
            if error > tolerance:
                failures.append(f"trial {trial} bin {k}: off by {error:.2f}")
    return failures


def dif8_in_stage_order(x):
    return model.dif8_stage3(model.dif8_stage2(model.dif8_stage1(x)))


# FILTER

# Hann-windowed sinc, cutoff 1/16 cycle per sample, peak 511
def design_taps():
    raw = []
    for l in range(32):
        window = 0.5 - 0.5 * math.cos(2 * math.pi * (l + 1) / 33)
        offset = l - 15.5
        raw.append(window * math.sin(math.pi * offset / 8) / (math.pi * offset))
    peak = max(raw)
    return tuple(math.floor(511 * value / peak + 0.5) for value in raw)


def check_filter(taps):
    generator = random.Random(2)
    samples = [(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(1024)]
    reference = design_taps()
    blocks = model.polyphase_filter(samples, True, taps)
    failures = []
    if len(blocks) != 129:
        failures.append(f"{len(blocks)} blocks from a complete hop")
    padded = samples + [(0, 0)] * 8

    # branch outputs against the full-rate convolution, exactly
    for m, branches in enumerate(blocks):
        n = 8 * m + 7
        for j in range(8):
            for part in (0, 1):
                total = sum(reference[l] * padded[n - l][part] for l in range(j, 32, 8) if n - l >= 0)
                if branches[j][part] != total >> model.FILTER_SHIFT:
                    failures.append(f"block {m} branch {j}: {branches[j][part]} against {total >> 6}")

    # bin k against the band-pass convolution centred at -k/8, allowing for the
    # eight branch floors, the DIF8 twiddles and the final shift
    tolerance = (8 * math.sqrt(2) + 3.3) / 4 + 1
    for m, branches in enumerate(blocks):
        n = 8 * m + 7
        bins = model.bank_fft(branches)
        for k in range(8):
            exact = sum(reference[l] * cmath.exp(-2j * math.pi * k * l / 8) * complex(*padded[n - l])
                        for l in range(32) if n - l >= 0) / 256
            error = max(abs(bins[k][0] - exact.real), abs(bins[k][1] - exact.imag))
            if error > tolerance:
                failures.append(f"block {m} bin {k}: off by {error:.2f}")
    return failures[:10]


def corrupt_taps():
    taps = list(model.FILTER_TAPS)
    taps[11] += 1
    return tuple(taps)


def check_coefficients(taps):
    return [] if tuple(taps) == design_taps() else ["the table differs from the Hann-windowed sinc"]


# MIXER AND TONE FFT

def check_mixer(mixer):
    # A bin turning at +F/4096 cycles a block comes out still, short of the
    # phase step that the six-bit table index leaves (0 to 5.6 degrees). The
    # rounded table entries allow the gain 127/64 to move by about 0.6%.
    failures = []
    for frequency in (1, 37, 200, -200, 511, -1024, 2047, -2048):
        for m in range(129):
            turn = cmath.exp(2j * math.pi * frequency * m / 4096)
            value = (round(3000 * turn.real), round(3000 * turn.imag))
            real, imag = mixer(value, frequency, m)
            residual = math.degrees(cmath.phase(complex(real, imag)))
            if not -0.6 <= residual <= 6.2 or abs(abs(complex(real, imag)) - 3000 * 127 / 64) > 40:
                failures.append(f"F {frequency} block {m}: {residual:.2f} degrees, magnitude {abs(complex(real, imag)):.1f}")
    for value, expected in (((8000, 8000), (8191, 0)), ((-8000, 8000), (-8192, 8191)), ((5000, -5000), (8191, -8192))):
        got = mixer(value, 0, 0)
        if got[0] != expected[0] or (expected[1] and got[1] != expected[1]):
            failures.append(f"{value} at phase 0 gave {got}, expected saturation to {expected}")
    return failures[:10]


def mixer_rounding_phase(value, frequency, block):
    index = (((frequency * block) % 4096 + 32) >> 6) & 63
    real, imag = value
    return (model.saturate((real * model.COSINE[index] + imag * model.SINE[index]) >> 6),
            model.saturate((imag * model.COSINE[index] - real * model.SINE[index]) >> 6))


def check_tone_scaling(transform):
    cases = [
        ((1000, 0), (8000, 0)),      # no stage overflows
        ((1024, 0), (4096, 0)),      # stage 3 reaches 8192
        ((-1024, 0), (-8192, 0)),    # -8192 is in range
        ((5000, -3000), (5000, -3000)),  # every stage overflows
    ]
    failures = []
    for sample, tone in cases:
        result = transform([sample] * 8)
        if result[0] != tone or any(value != (0, 0) for value in result[1:]):
            failures.append(f"constant {sample}: tones {result}")
    return failures


def tone_fft_limit_4095(samples):
    def halve(values):
        if any(not -4096 <= part <= 4095 for value in values for part in value):
            return [(re >> 1, im >> 1) for re, im in values]
        return values
    c = halve(model.dif8_stage3(halve(model.dif8_stage2(halve(model.dif8_stage1(samples))))))
    return model.dif8_output(c)


# CLEAN SIGNAL DECODES (R1)

def hard_errors(result, expected_tones):
    errors = []
    for (hop_index, channel, symbol), metrics in result.metrics.items():
        if channel not in expected_tones[hop_index]:
            continue
        tone = expected_tones[hop_index][channel][symbol]
        decided = sum((metric > 0) << (2 - bit) for bit, metric in enumerate(metrics))
        if decided != tone:
            errors.append((hop_index, channel, symbol, tone, decided))
    return errors


# every tone at every symbol position of every bin, four bins apart at a time
def check_tones_alone(placement):
    transmitter = tx.Transmitter(3, placement=placement)
    words = []
    expected = []
    for group in ((0, 2, 4, 6), (1, 3, 5, 7)):
        for shift in range(8):
            tones = {index: [(symbol + shift + index) % 8 for symbol in range(16)] for index in group}
            words += transmitter.hop(0, shift, len(expected), tones=tones, active=set(group))
            expected.append(tones)
    result = model.receive(words)
    failures = [f"hop {h} channel {c} symbol {s}: sent {t}, decided {d}"
                for h, c, s, t, d in hard_errors(result, expected)][:10]
    decided = sum(1 for hop, channel, _symbol in result.metrics if channel in expected[hop])
    if decided != 16 * 4 * 16:
        failures.append(f"{decided} symbols decided, 1024 sent")
    return failures


def check_clean_decode(placement, bins_per_subband=8, hops=16, offsets=None, cover=False):
    transmitter = tx.Transmitter(4, bins_per_subband=bins_per_subband, placement=placement)
    words = []
    slots = []
    base = 2 * bins_per_subband
    for channel, frequency in (offsets or {}).items():
        words.append(model.config_word(base + channel, frequency))
        transmitter.offset[base + channel] = frequency
    for slot in range(hops):
        words += transmitter.hop(2, slot, slot)
        slots.append(slot)
    result = model.receive(words, bins_per_subband)

    failures = []
    expected_frames = bins_per_subband * (3 * hops // 16)
    if len(result.frames) != expected_frames:
        failures.append(f"{len(result.frames)} frames, {expected_frames} expected")

    covered = set()
    for slot in slots:
        for index in range(bins_per_subband):
            covered.update(enumerate(transmitter.tones(base + index, slot)))
    if cover and len(covered) != 128:
        failures.append(f"only {len(covered)} of 128 symbol positions and tones sent")

    for frame in result.frames:
        sent = transmitter.frame_data(frame.channel, tx.completed_frame(slots[frame.hop]))
        errors = sum(a != b for a, b in zip(sent, frame.bits))
        if errors:
            failures.append(f"channel {frame.channel} frame of hop {frame.hop}: {errors} bit errors")
    return failures


def one_sided(tone):
    return tone / 64


# DEINTERLEAVER BANKS (R3)

def check_banks(alpha):
    failures = []
    if model.gf_order(alpha) != 255:
        failures.append(f"alpha 0x{alpha:02X} is not primitive")
    run = [0] * 8
    for step in range(128):
        first = model.gf_multiply(alpha, 2 * step)
        second = model.gf_multiply(alpha, 2 * step + 1)
        if second >> 5 != (first >> 5) ^ 4 or first & 0x1F != second & 0x1F:
            failures.append(f"step {step}: positions 0x{first:02X} and 0x{second:02X}")
        for bank in range(8):
            run[bank] = run[bank] + 1 if bank in (first >> 5, second >> 5) else 0
            if run[bank] > 2:
                failures.append(f"step {step}: bank {bank} read {run[bank]} cycles in a row")
    return failures[:10]


def same_bank_primitives():
    primitive = [a for a in range(1, 256) if model.gf_order(a) == 255]
    same = [a for a in primitive if model.gf_multiply(a, 0) >> 5 == model.gf_multiply(a, 1) >> 5]
    return primitive, same


def check_primitive_count(count_same):
    primitive, same = count_same()
    failures = []
    if len(primitive) != 128:
        failures.append(f"{len(primitive)} primitive elements")
    if len(same) != 17:
        failures.append(f"{len(same)} primitive elements read one bank twice a step")
    return failures


# CODE, INTERLEAVER AND DECODER

def check_round_trip(alpha):
    generator = random.Random(5)
    failures = []
    for trial in range(6):
        data = [generator.getrandbits(1) for _ in range(model.DATA_BITS)]
        sent = tx.interleave(tx.encode(data), model.ALPHA)
        metrics = [7 if bit else -7 for bit in sent]

        # weaken and flip a few metrics from the fourth trial on
        for position in generator.sample(range(256), 4 * max(0, trial - 2)):
            metrics[position] = -metrics[position] // 7

        deinterleaver = model.Deinterleaver(64, alpha)
        channel = 9 + trial
        for word in range(16):
            deinterleaver.write(channel, model.pack_metric_word(metrics[16 * word:16 * word + 16]))
        if deinterleaver.ready != [(channel, 0)]:
            failures.append(f"trial {trial}: ready queue {deinterleaver.ready}")
            continue
        bits = model.viterbi(deinterleaver.read_frame(channel, 0))
        errors = sum(a != b for a, b in zip(data, bits))
        if errors:
            failures.append(f"trial {trial}: {errors} bit errors")
    return failures


# RANKS AND METRICS

def check_ranks(rank_function):
    cases = [
        ([0] * 8, [0, 1, 2, 3, 4, 5, 6, 7], [4, 2, 1]),
        ([5, 1, 1, 9, 0, 9, 2, 3], [5, 1, 2, 6, 0, 7, 3, 4], [1, -1, 2]),
        ([0, 0, 0, 0, 100, 0, 0, 0], [0, 1, 2, 3, 7, 4, 5, 6], [4, -1, -1]),
    ]
    failures = []
    for energy, ranks, metrics in cases:
        got = rank_function(energy)
        if got != ranks or model.bit_metrics(got) != metrics:
            failures.append(f"energies {energy}: ranks {got}, metrics {model.bit_metrics(got)}")
    return failures


def ranks_ties_low(energy):
    return [sum(1 for p in range(8) if energy[p] < energy[q])
            + sum(1 for p in range(q + 1, 8) if energy[p] == energy[q]) for q in range(8)]


# HOP FRAMING AND METRIC WORDS

def check_framing(framer):
    data = model.data_word([(1, 2), (3, 4)])
    words = [data, data]                                     # no hop open
    words += [model.config_word(5, -7), model.hop_header(0, 2, 11)]
    words += [data] * 100
    words += [model.config_word(6, 300), (1 << 32) | (9 << 28)]
    words += [model.hop_header(0, 3, 12)] + [data] * 512     # cuts hop 11
    words += [data] * 3 + [model.status_word(0xBEEF)]        # after the 512th word
    words += [model.hop_header(0, 4, 13)]                    # left open
    hops, status = framer(words)
    failures = []
    if [hop.number for hop in hops] != [11, 12, 13]:
        failures.append(f"hops {[hop.number for hop in hops]}")
    elif [hop.cut for hop in hops] != [True, False, False] or not hops[1].complete:
        failures.append("cut and complete flags")
    elif hops[0].frequency[5] != -7 or hops[1].frequency[6] != 300 or hops[0].frequency[6] != 0:
        failures.append("frequency words not taken at the header")
    got = (status.hops_cut, status.words_dropped, status.config_writes, status.hop_number, status.requests)
    if got != (1, 6, 2, 13, [0xBEEF]):
        failures.append(f"status {got}")
    return failures


def framing_missing_cut(words):
    hops, status = model.frame_hops(words)
    status.hops_cut = 0
    return hops, status


def check_cut_words(pairs):
    failures = []
    for data_words, expected in ((63, 0), (195, 0), (196, 1), (300, 1), (400, 2), (511, 2), (512, 3)):
        blocks = data_words // 4 + (1 if data_words == 512 else 0)
        words = len(pairs(blocks)) * 6 // 16
        if words != expected:
            failures.append(f"{data_words} data words give {words} metric words, {expected} expected")
    return failures


def pairs_one_block_early(count):
    return model.symbol_pairs(count + 1)


# HEADER CHECK (R14, R15)

# The least reserved bit of each type
def upset_word(kind):
    reserved = model.RESERVED_BITS.get(kind, model.OTHER_RESERVED_BITS)
    return (1 << 32) | (kind << 28) | (reserved & -reserved)


def check_header_check(framer):
    data = model.data_word([(1, 2), (3, 4)])
    upsets = [upset_word(kind) for kind in range(16)]
    words = [model.hop_header(1, 2, 21) | (1 << 17)]                         # no hop open
    words += [data] * 100 + upsets
    words += [model.config_word(9, 55), model.status_word(0x1234), 1 << 32]  # reserved bits at 0
    words += [data] * (512 - 100 - len(upsets))
    words += [model.config_word(14, -9) | (1 << 27), model.status_word(0x4321) | (1 << 20), upset_word(9)]
    words += [model.hop_header(1, 3, 22) | (0x1F << 16)]                      # left open
    hops, status = framer(words)
    failures = []
    if [hop.number for hop in hops] != [21, 22]:
        failures.append(f"hops {[hop.number for hop in hops]}")
    elif not hops[0].complete or hops[0].cut or hops[0].subband != 1:
        failures.append("the hop with the upset words is not complete, or was cut")
    elif hops[0].samples[200:232] != [sample for word in upsets for sample in model.unpack_samples(word)]:
        failures.append("the upset words are not the hop's samples 200 to 231")
    elif hops[1].frequency[1] != 55 or hops[1].frequency[6] != -9:
        failures.append("configuration words not taken")
    got = (status.hops_cut, status.words_dropped, status.config_writes, status.hop_number, status.requests)
    if got != (0, 2, 2, 22, [0x1234, 0x4321]):
        failures.append(f"status {got}")
    return failures


def framing_without_check(words):
    return model.frame_hops(words, header_check=False)


def framing_checked_everywhere(words):
    return model.frame_hops([word & 0xFFFFFFFF if model.reserved_set(word & 0xFFFFFFFF) else word for word in words])


# FRAME POINTERS

def check_pointers(deinterleaver_class):
    failures = []

    # epochs 10 to 15 after reset give exactly one whole frame
    unit = deinterleaver_class(64)
    for epoch in range(10, 16):
        unit.align(3, epoch)
        for _ in range(3):
            unit.write(3, 0)
    if unit.ready != [(3, 0)]:
        failures.append(f"epochs 10 to 15: ready {unit.ready}")

    # a hop of two words followed by epoch 9, whose position matches the pointer, breaks the frame
    unit = deinterleaver_class(64)
    for epoch, count in ((0, 3), (1, 3), (2, 3), (3, 2), (9, 3), (10, 3)):
        unit.align(7, epoch)
        for _ in range(count):
            unit.write(7, 0)
    if unit.ready != []:
        failures.append(f"cut hop then epoch 9: ready {unit.ready}")

    # a realignment to a nonzero word loses the frame
    unit = deinterleaver_class(64)
    for epoch, count in ((0, 3), (2, 3), (3, 3), (4, 3), (5, 3)):
        unit.align(1, epoch)
        for _ in range(count):
            unit.write(1, 0)
    if unit.ready:
        failures.append(f"realigned frame queued: {unit.ready}")
    return failures


class DeinterleaverAlwaysWhole(model.Deinterleaver):
    def align(self, channel, epoch):
        super().align(channel, epoch)
        self.whole[channel] = True


class DeinterleaverBlindToCutHops(model.Deinterleaver):
    def align(self, channel, epoch):
        self.hop_words[channel] = model.HOP_WORDS_PER_CHANNEL
        super().align(channel, epoch)


# EGRESS WORDS

def check_egress(format_words):
    bits = [(i * 7 + 3) % 5 == 0 for i in range(model.DATA_BITS)]
    words = format_words(45, [int(bit) for bit in bits])
    failures = []
    if words[0] >> 26 != 45:
        failures.append("channel field")
    for i, bit in enumerate(bits):
        k = 0 if i < 26 else (i + 6) // 32
        position = i if k == 0 else i - 32 * k + 6
        if (words[k] >> position) & 1 != bit:
            failures.append(f"d[{i}] not at bit {position} of word {k}")
    return failures[:5]


def egress_without_offset(channel, bits):
    value = sum(bit << i for i, bit in enumerate(bits))
    return [(channel << 26) | (value & 0x3FFFFFF)] + [(value >> (32 * k)) & 0xFFFFFFFF for k in (1, 2, 3)]


# RUNNER

CHECKS = [
    ("DIF8 against a direct DFT", check_dif8, model.dif8, dif8_in_stage_order, "outputs left in stage order"),
    ("filter coefficients against their design", check_coefficients, model.FILTER_TAPS, corrupt_taps(), "h[11] = 238"),
    ("filter bank against a direct convolution", check_filter, model.FILTER_TAPS, corrupt_taps(), "h[11] = 238"),
    ("mixer removes the frequency offset", check_mixer, model.mix, mixer_rounding_phase, "a rounded table index"),
    ("tone FFT stage scaling", check_tone_scaling, model.tone_fft, tone_fft_limit_4095, "a limit of 4095"),
    ("every tone at every symbol position, bins alone", check_tones_alone, tx.tone_offset, one_sided,
     "tones at +q/64"),
    ("clean signal on all channels decodes (R1)", lambda placement: check_clean_decode(placement, cover=True),
     tx.tone_offset, one_sided, "tones at +q/64"),
    ("clean signal with frequency offsets decodes",
     lambda placement: check_clean_decode(placement, hops=6, offsets={0: 240, 3: -200, 5: 150, 7: -96}),
     tx.tone_offset, one_sided, "tones at +q/64"),
    ("clean signal with six bins a sub-band decodes",
     lambda placement: check_clean_decode(placement, bins_per_subband=6, hops=6),
     tx.tone_offset, one_sided, "tones at +q/64"),
    ("bank pairing over all 128 steps (R3)", check_banks, model.ALPHA, 0x1D, "alpha 0x1D"),
    ("primitive elements that read one bank twice", check_primitive_count, same_bank_primitives,
     lambda: same_bank_primitives()[:1] + ([],), "none counted"),
    ("encoder, interleaver, banks and decoder round trip", check_round_trip, model.ALPHA, 0x40,
     "banks read with alpha 0x40"),
    ("ranks and bit metrics", check_ranks, model.ranks, ranks_ties_low, "ties to the lower index"),
    ("hop framing and status counters", check_framing, model.frame_hops, framing_missing_cut, "a lost cut count"),
    ("header words with reserved bits set inside a hop (R15)", check_header_check, model.frame_hops,
     framing_without_check, "no header check"),
    ("header words with reserved bits set between hops (R14)", check_header_check, model.frame_hops,
     framing_checked_everywhere, "the check outside a hop too"),
    ("metric words of cut hops", check_cut_words, model.symbol_pairs, pairs_one_block_early,
     "a two-symbol block one block early"),
    ("frame pointers", check_pointers, model.Deinterleaver, DeinterleaverAlwaysWhole, "the flag never cleared"),
    ("frame pointers after a cut hop", check_pointers, model.Deinterleaver, DeinterleaverBlindToCutHops,
     "cut hops not seen"),
    ("egress word format", check_egress, model.frame_words, egress_without_offset, "words 1 to 3 unshifted"),
]


def main():
    passed = 0
    failed = 0
    for name, check, good, bad, bad_name in CHECKS:
        start = time.time()
        failures = check(good)
        detected = check(bad)
        elapsed = time.time() - start
        for label, ok, lines in ((name, not failures, failures),
                                 (f"{name} rejects {bad_name}", bool(detected), ["the bad input passed"])):
            print(f"{'PASS' if ok else 'FAIL'} {label}")
            if not ok:
                for line in lines:
                    print(f"     {line}")
            passed += ok
            failed += not ok
        if elapsed > 5:
            print(f"     {elapsed:.1f} s")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
