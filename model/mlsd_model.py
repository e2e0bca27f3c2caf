from collections import namedtuple

SPAN = 9
SPAN_RANGE = range(6, 10)
BLOCK = 256
WARMUP = 32
DECIDED = 192
WORDS_PER_BLOCK = 32
WORD_STRIDE = 24
SAMPLES_PER_WORD = 8
SYMBOLS_PER_OUTPUT = 8
TAP_WORDS = 4
TAP_VALUES = 12
METRIC_MASK = 0xFFF

LEVEL = (-3, -1, 1, 3)

Cycle = namedtuple("Cycle", "smp_valid smp_data tap_valid tap_word tap_data")
Block = namedtuple("Block", "number words values shift arrival")


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate9(value):
    return max(-256, min(255, value))


# tap words

def unpack_tap_words(words):
    values = []
    for word in words:
        for m in range(3):
            field = (word >> (20 * m)) & 0xFFFFF
            values.append((signed(field, 10), signed(field >> 10, 10)))
    return values


def pack_tap_words(values, shift=None):
    values = list(values) + [(0, 0)] * (TAP_VALUES - len(values))
    words = []
    for q in range(TAP_WORDS):
        word = 0
        for m in range(3):
            re, im = values[3 * q + m]
            word |= ((re & 0x3FF) | (im & 0x3FF) << 10) << (20 * m)
        words.append(word)
    if shift is not None:
        words[0] |= (shift & 0xF) << 60
    return words


def tile_shift(tap_words):
    return (tap_words[0] >> 60) & 0xF


# samples

def word_samples(word):
    return [(word >> (8 * i)) & 0xFF for i in range(SAMPLES_PER_WORD)]


def block_samples(words):
    assert len(words) == WORDS_PER_BLOCK
    samples = []
    for word in words:
        samples.extend(word_samples(word))
    return samples


def pack_samples(samples):
    words = []
    for start in range(0, len(samples), SAMPLES_PER_WORD):
        word = 0
        for i, sample in enumerate(samples[start:start + SAMPLES_PER_WORD]):
            word |= (sample & 0xFF) << (8 * i)
        words.append(word)
    return words


# metric order

def less(a, b):
    return (((a - b) & METRIC_MASK) >> 11) & 1 == 1


def lowest_minimum(metrics):
    for index, metric in enumerate(metrics):
        if not any(less(other, metric) for other in metrics):
            return index
    raise ValueError("metrics have no consistent minimum")


def tournament(metrics):
    low = 1 if less(metrics[1], metrics[0]) else 0
    high = 3 if less(metrics[3], metrics[2]) else 2
    return high if less(metrics[high], metrics[low]) else low


# detection

def branch_metric(sample, field_re, field_im, shift):
    g_re = saturate9(field_re >> shift)
    g_im = saturate9(field_im >> shift)
    energy = g_re * g_re + g_im * g_im
    return abs((energy >> 8) - sample)


# Survivor rows are indexed by the age i of the decision, so entries 0 and 1
# stay unused.
def initial_state(span=SPAN):
    return [0] * 4, [[0] * (span + 2) for _ in range(4)]


def trellis(samples, values, shift, span=SPAN, start=None, stats=None):
    """Return the 256 decision bytes, path metrics and survivors of one block.

    start replaces the step-0 state (path metrics, survivor symbols) and is
    only used to check that a case is sensitive to it.
    """
    if span not in SPAN_RANGE:
        raise ValueError(f"SPAN {span} outside 6 to 9")
    assert len(samples) == BLOCK

    carrier = values[0]
    taps = values[1:span + 3]
    h0_re, h0_im = taps[0]
    h1_re, h1_im = taps[1]
    older = taps[2:]
    pm, survivor = initial_state(span) if start is None else start
    pm = list(pm)
    survivor = [list(row) for row in survivor]

    decisions = []
    for sample in samples:

        # branch fields
        candidates = [[0] * 4 for _ in range(4)]
        for s in range(4):
            base_re = carrier[0] + h1_re * LEVEL[s]
            base_im = carrier[1] + h1_im * LEVEL[s]
            row = survivor[s]
            for i, (tap_re, tap_im) in enumerate(older, start=2):
                x = LEVEL[row[i]]
                base_re += tap_re * x
                base_im += tap_im * x
            for a in range(4):
                field_re = base_re + h0_re * LEVEL[a]
                field_im = base_im + h0_im * LEVEL[a]
                if stats is not None:
                    if (field_re >> shift) != saturate9(field_re >> shift):
                        stats["saturated"] = stats.get("saturated", 0) + 1
                    if (field_im >> shift) != saturate9(field_im >> shift):
                        stats["saturated"] = stats.get("saturated", 0) + 1
                bm = branch_metric(sample, field_re, field_im, shift)
                candidates[a][s] = (pm[s] + bm) & METRIC_MASK

        # add compare select
        byte = 0
        new_pm = [0] * 4
        new_survivor = []
        for a in range(4):
            p = lowest_minimum(candidates[a])
            new_pm[a] = candidates[a][p]
            if stats is not None and new_pm[a] < pm[p]:
                stats["wrapped"] = stats.get("wrapped", 0) + 1
            row = [0, 0, p] + survivor[p][2:span + 1]
            new_survivor.append(row)
            byte |= p << (2 * a)
        pm = new_pm
        survivor = new_survivor
        decisions.append(byte)

    return decisions, pm, survivor


def detect(samples, values, shift, span=SPAN, start=None, stats=None):
    decisions, pm, _ = trellis(samples, values, shift, span, start, stats)
    return decisions, lowest_minimum(pm)


def detect_tile(sample_words, tap_words, span=SPAN):
    values = unpack_tap_words(tap_words)
    return detect(block_samples(sample_words), values, tile_shift(tap_words), span)


# traceback and output

def traceback(decisions, best):
    state = best
    symbols = [0] * BLOCK
    for n in range(BLOCK - 1, WARMUP - 1, -1):
        symbols[n] = state
        state = (decisions[n] >> (2 * state)) & 3
    return symbols[WARMUP:WARMUP + DECIDED]


def output_words(symbols):
    words = []
    for start in range(0, len(symbols), SYMBOLS_PER_OUTPUT):
        word = 0
        for i, symbol in enumerate(symbols[start:start + SYMBOLS_PER_OUTPUT]):
            word |= symbol << (2 * i)
        words.append(word)
    return words


def decode_block(block, span=SPAN):
    decisions, best = detect(block_samples(block.words), block.values, block.shift, span)
    return output_words(traceback(decisions, best))


# port traffic

def frame(cycles, shift, shift_changes=()):
    """Split port traffic into blocks, each with the set and shift it latched.

    shift_changes lists (block number, new shift): the new shift is used from
    that block on.
    """
    changes = sorted(shift_changes)
    current = [(0, 0)] * TAP_VALUES
    staging = [0] * TAP_WORDS
    present = 0
    discards = 0
    words = []
    blocks = []

    for number, cycle in enumerate(cycles):

        # block arrival latches the set before this cycle's commit
        if cycle.smp_valid:
            words.append(cycle.smp_data & (2**64 - 1))
            last = len(words) - 1
            if last >= WORDS_PER_BLOCK - 1 and (last - (WORDS_PER_BLOCK - 1)) % WORD_STRIDE == 0:
                k = (last - (WORDS_PER_BLOCK - 1)) // WORD_STRIDE
                block_shift = shift
                for change_block, change_shift in changes:
                    if k >= change_block:
                        block_shift = change_shift
                first = k * WORD_STRIDE
                blocks.append(Block(k, words[first:first + WORDS_PER_BLOCK],
                                    list(current), block_shift, number))

        # tap staging and commit
        if cycle.tap_valid:
            word = cycle.tap_word & 3
            staging[word] = cycle.tap_data & (2**64 - 1)
            present |= 1 << word
            if word == 3:
                if present == 0xF:
                    current = unpack_tap_words(staging)
                else:
                    discards += 1
                present = 0

    return blocks, discards


def run(cycles, shift, shift_changes=(), span=SPAN):
    blocks, _ = frame(cycles, shift, shift_changes)
    output = []
    for block in blocks:
        output.extend(decode_block(block, span))
    return output
