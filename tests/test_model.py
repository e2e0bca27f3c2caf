import filecmp
import itertools
import pathlib
import random
import sys

import pytest

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "model"))
sys.path.insert(0, str(HERE))

import gen_cases  # noqa: E402
import mlsd_model as model  # noqa: E402


def channel_words(count, seed):
    symbols, samples = gen_cases.stream(gen_cases.CLEAN, gen_cases.sample_count(count), seed)
    return symbols, model.pack_samples(samples)


def channel_blocks(count, seed):
    symbols, words = channel_words(count, seed)
    blocks = []
    for k in range(count):
        first = k * model.WORD_STRIDE
        blocks.append(words[first:first + model.WORDS_PER_BLOCK])
    return symbols, blocks


def decode(words, values, shift, span=model.SPAN):
    decisions, best = model.detect(model.block_samples(words), values, shift, span)
    return model.output_words(model.traceback(decisions, best))


# metric order

def test_modulo_order_matches_integer_order():
    rng = random.Random(1)
    for _ in range(2000):
        base = rng.randrange(4096)
        a = rng.randrange(2048)
        b = rng.randrange(2048)
        if abs(a - b) >= 2048:
            continue
        assert model.less((base + a) % 4096, (base + b) % 4096) == (a < b)


def test_modulo_order_every_distance():
    for base in (0, 1, 2047, 2048, 4095):
        for distance in range(-2047, 2048):
            a = (base + distance) % 4096
            assert model.less(a, base) == (distance < 0)


def test_tournament_equals_lowest_minimum():
    for base in (0, 4094, 2046, 3000):
        for offsets in itertools.product(range(4), repeat=4):
            metrics = [(base + offset) % 4096 for offset in offsets]
            assert model.tournament(metrics) == model.lowest_minimum(metrics)
            assert model.lowest_minimum(metrics) == offsets.index(min(offsets))
    rng = random.Random(2)
    for _ in range(5000):
        base = rng.randrange(4096)
        offsets = [rng.randrange(1025) for _ in range(4)]
        metrics = [(base + offset) % 4096 for offset in offsets]
        assert model.tournament(metrics) == model.lowest_minimum(metrics)
        assert model.lowest_minimum(metrics) == offsets.index(min(offsets))


# arithmetic

def test_branch_metric_saturates_and_rounds_down():
    assert model.branch_metric(0, 600, -600, 0) == (255 * 255 + 256 * 256) >> 8
    assert model.branch_metric(255, 600, -600, 0) == 510 - 255
    assert model.branch_metric(0, -3, 0, 1) == 0
    assert model.branch_metric(0, -512, 0, 1) == 256
    assert model.branch_metric(0, 33, 47, 0) == (33 * 33 + 47 * 47) >> 8


def test_tap_words_round_trip():
    rng = random.Random(3)
    values = [(rng.randrange(-512, 512), rng.randrange(-512, 512)) for _ in range(model.TAP_VALUES)]
    words = model.pack_tap_words(values, 9)
    assert model.tile_shift(words) == 9
    assert all(word >> 60 == 0 for word in words[1:])
    assert model.unpack_tap_words(words) == values
    assert model.unpack_tap_words([word | 0xF << 60 for word in words]) == values


def test_output_word_layout():
    symbols = [0, 1, 2, 3, 3, 2, 1, 0]
    assert model.output_words(symbols) == [0b00_01_10_11_11_10_01_00]


# detection

def test_clean_channel_decodes():
    count = 4
    symbols, blocks = channel_blocks(count, seed=11)
    output = []
    for words in blocks:
        output.extend(decode(words, gen_cases.CLEAN.tap_values(), gen_cases.CLEAN.shift))
    total = count * model.DECIDED
    assert len(output) * model.SYMBOLS_PER_OUTPUT == total
    assert gen_cases.symbol_errors(output, symbols) <= total // 200


def test_wrong_taps_decode_badly():
    symbols, blocks = channel_blocks(2, seed=12)
    values = [(re, -im) for re, im in gen_cases.CLEAN.tap_values()]
    values[1] = (-values[1][0], values[1][1])
    output = []
    for words in blocks:
        output.extend(decode(words, values, gen_cases.CLEAN.shift))
    assert gen_cases.symbol_errors(output, symbols) > 2 * model.DECIDED // 10


@pytest.mark.parametrize("span", [6, 9])
def test_other_spans(span):
    _, blocks = channel_blocks(1, seed=13)
    values = gen_cases.CLEAN.tap_values()
    output = decode(blocks[0], values, gen_cases.CLEAN.shift, span)
    assert len(output) == model.DECIDED // model.SYMBOLS_PER_OUTPUT

    # values past SPAN+2 are stored but never used
    unused = list(values)
    for v in range(span + 3, model.TAP_VALUES):
        unused[v] = (200, -200)
    assert decode(blocks[0], unused, gen_cases.CLEAN.shift, span) == output

    # the last tap is used
    strong = list(values)
    strong[span + 2] = (150, 150)
    assert decode(blocks[0], strong, gen_cases.CLEAN.shift, span) != output


@pytest.mark.parametrize("span", [5, 10])
def test_span_out_of_range(span):
    samples = [0] * model.BLOCK
    with pytest.raises(ValueError):
        model.detect(samples, [(0, 0)] * model.TAP_VALUES, 0, span)


# port traffic

def traffic_with_taps(writes):
    _, words = channel_words(3, seed=14)
    traffic = gen_cases.Traffic()
    placed = traffic.place_words(words, start=8)
    for cycle, word, data in writes(placed):
        traffic.taps[cycle] = (word, data)
    return traffic.cycles()


def test_commit_in_arrival_cycle_reaches_next_block():
    first = model.pack_tap_words([(k, -k) for k in range(12)])
    second = model.pack_tap_words([(2 * k, k) for k in range(12)])

    def writes(placed):
        out = [(q, q, first[q]) for q in range(4)]
        last = gen_cases.arrival(placed, 1)
        out += [(last - 3 + q, q, second[q]) for q in range(4)]
        return out

    blocks, discards = model.frame(traffic_with_taps(writes), 1)
    assert discards == 0
    assert [block.values for block in blocks] == [model.unpack_tap_words(first)] * 2 + [
        model.unpack_tap_words(second)]


def test_short_and_out_of_order_sets_are_discarded():
    first = model.pack_tap_words([(k, -k) for k in range(12)])
    second = model.pack_tap_words([(2 * k, k) for k in range(12)])

    def writes(placed):
        out = [(q, q, first[q]) for q in range(4)]
        out += [(20 + i, q, second[q]) for i, q in enumerate((0, 1, 3))]
        out += [(30 + i, q, second[q]) for i, q in enumerate((0, 1, 3, 2))]
        return out

    blocks, discards = model.frame(traffic_with_taps(writes), 1)
    assert discards == 2
    assert all(block.values == model.unpack_tap_words(first) for block in blocks)


def test_shift_change_by_block():
    def writes(placed):
        words = model.pack_tap_words(gen_cases.CLEAN.tap_values())
        return [(q, q, words[q]) for q in range(4)]

    blocks, _ = model.frame(traffic_with_taps(writes), 1, [(2, 3), (1, 2)])
    assert [block.shift for block in blocks] == [1, 2, 3]


# committed cases

def test_cases_are_up_to_date(tmp_path):
    gen_cases.generate(tmp_path, quiet=True)
    fresh = sorted(path.name for path in tmp_path.iterdir())
    committed = sorted(path.name for path in gen_cases.CASES.iterdir())
    assert fresh == committed
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, gen_cases.CASES, fresh, shallow=False)
    assert mismatch == [] and errors == []
    assert match == fresh
