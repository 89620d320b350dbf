import filecmp
import os
import shutil
import tempfile
from fractions import Fraction
from math import floor

import casefiles
import reference
import scenarios
from network import Descriptor, LayerTable, gather, memory_image, requantize, wrap
from pool import Pool, unpack_score
from source import Source
from stream import Header, packet, parse

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def exact_requantize(accumulator, scale, shift):
    return floor(Fraction(accumulator * scale, 1 << min(shift, 48)) + Fraction(1, 2))


@check
def requantize_known_values():
    known = [
        ((2 ** 31 - 1, 65535, 33), 16384),
        ((-2 ** 31, 65535, 33), -16384),
        ((2 ** 31 - 1, 65535, 48), 0),
        ((2 ** 31 - 1, 65535, 47), 1),
        ((-2 ** 31, 65535, 47), -1),
        ((-2 ** 31, 32768, 47), 0),
        ((-2 ** 30, 32768, 46), 0),
        ((-2 ** 30 - 1, 32768, 46), -1),
        ((-3, 1, 1), -1),
        ((-1, 1, 1), 0),
        ((3, 1, 1), 2),
        ((-5, 1, 0), -5),
        ((123456, 0, 7), 0),
        ((-2 ** 31, 65535, 63), 0),
    ]
    for (accumulator, scale, shift), result in known:
        got = requantize(accumulator, scale, shift, 0)
        assert got == result, (accumulator, scale, shift, got, result)
    assert requantize(-3, 1, 1, 1) == 0
    source = Source(1)
    for _ in range(3000):
        accumulator = wrap(source.next64(), 32)
        scale = source.below(1 << 16)
        shift = source.below(64)
        assert requantize(accumulator, scale, shift, 0) == exact_requantize(
            accumulator, scale, shift)


@check
def descriptor_round_trip():
    source = Source(2)
    for _ in range(200):
        descriptor = Descriptor(source.between(1, 4), source.between(1, 4), source.below(2),
                                source.below(2), source.below(2), source.below(2),
                                source.between(1, 63), source.between(1, 63),
                                source.between(1, 8), source.between(1, 8),
                                source.between(1, 16), source.between(1, 16),
                                source.below(1024), source.below(1024))
        assert Descriptor.decode(descriptor.words()) == descriptor
    words = reference.DESCRIPTORS[1].words()
    assert words == [0x313, 0x08080808, 0x0302, 0x0338_0020], [hex(word) for word in words]


@check
def weight_memory_layout():
    layers = reference.layers()
    memory = memory_image(layers)
    assert sum(1 for word in memory if word) <= 864
    for layer in layers:
        table = LayerTable.load(memory, layer.descriptor)
        channels = len(layer.weights)
        assert table.weights[:channels] == layer.weights
        assert table.biases[:channels] == layer.biases
        assert table.scales[:channels] == layer.scales
        assert table.shifts[:channels] == layer.shifts
    first = layers[0]
    word = memory[first.descriptor.param_base]
    assert wrap(word, 32) == first.biases[0] and wrap(word >> 32, 32) == first.biases[1]
    word = memory[first.descriptor.weight_base + 16 + 3]
    assert wrap(word >> 16, 8) == first.weights[10][3]


@check
def luma_offset():
    layers = reference.layers()
    table = LayerTable.load(memory_image(layers), layers[0].descriptor)
    luma_biases = reference.luma_biases()
    source = Source(3)
    for _ in range(6):
        patch = scenarios.natural(source)
        for out_y in range(8):
            for out_x in range(8):
                vector = gather(layers[0].descriptor, patch, out_y, out_x)
                lumas = [patch[4 * out_y + ky][4 * out_x + kx] for ky in range(4)
                         for kx in range(4)]
                for channel in range(16):
                    signed = table.biases[channel] + sum(
                        weight * value for weight, value in zip(table.weights[channel], vector))
                    unsigned = luma_biases[channel] + sum(
                        weight * value for weight, value in zip(table.weights[channel], lumas))
                    assert signed == unsigned


def direct_network(layers, patch):
    """plain nested loops over the specification's formulas, as a cross-check"""
    source = patch
    for layer in layers:
        descriptor = layer.descriptor
        groups = 1 if descriptor.from_queue else descriptor.in_groups
        lanes = 1 if descriptor.from_queue else 8
        channels = 2 if descriptor.to_pool else 8 * descriptor.out_groups
        weights = [row or [0] * descriptor.reduction for row in layer.padded(layer.weights)]
        biases = layer.padded(layer.biases)
        scales = layer.padded(layer.scales)
        shifts = layer.padded(layer.shifts)
        size = (1, 1) if descriptor.to_pool else (descriptor.out_height, descriptor.out_width)
        output = [[[0] * channels for _ in range(size[1])] for _ in range(size[0])]
        for out_y in range(size[0]):
            for out_x in range(size[1]):
                for channel in range(channels):
                    total = biases[channel]
                    for ky in range(descriptor.kernel):
                        for kx in range(descriptor.kernel):
                            in_y = out_y * descriptor.stride + ky - descriptor.pad
                            in_x = out_x * descriptor.stride + kx - descriptor.pad
                            for group in range(groups):
                                for lane in range(lanes):
                                    element = ((ky * descriptor.kernel + kx) * groups
                                               + group) * lanes + lane
                                    if not (0 <= in_y < descriptor.in_height
                                            and 0 <= in_x < descriptor.in_width):
                                        continue
                                    if descriptor.from_queue:
                                        value = source[in_y][in_x] - 128
                                    else:
                                        value = source[in_y][in_x][8 * group + lane]
                                    total += weights[channel][element] * value
                    total = (total + 2 ** 31) % 2 ** 32 - 2 ** 31
                    result = exact_requantize(total, scales[channel], shifts[channel])
                    if descriptor.relu:
                        result = max(result, 0)
                    output[out_y][out_x][channel] = result
        if descriptor.to_pool:
            score, weight = output[0][0]
            return max(-32768, min(32767, score)), max(0, min(255, weight))
        source = [[[max(-128, min(127, value)) for value in pixel] for pixel in row]
                  for row in output]


@check
def direct_cross_check():
    for name in ("workload", "luma", "reprogram", "requant"):
        for phase in scenarios.SCENARIOS[name]():
            network = phase.network()
            for header, patch in parse(phase.beats).packets[:6]:
                assert network.score(patch) == direct_network(phase.layers, patch), name


@check
def reference_network_quality():
    phase = scenarios.workload()[0]
    network = phase.network()
    results = []
    largest = [0, 0, 0]
    for header, patch in parse(phase.beats).packets:
        trace = []
        results.append(network.score(patch, trace))
        for layer, output in enumerate(trace[:-1]):
            values = [value for row in output for pixel in row for value in pixel]
            zeros = sum(1 for value in values if value == 0) / len(values)
            saturated = sum(1 for value in values if value == 127) / len(values)
            assert zeros < 0.75 and saturated < 0.1 and max(values) >= 32, (zeros, saturated)
            largest[layer] = max(largest[layer], max(values))
    assert min(largest) >= 100, largest
    assert len({score for score, _ in results}) >= 10
    assert len({weight for _, weight in results}) >= 8


@check
def stream_parser():
    patch = [[(3 * x + 7 * y) & 0xFF for x in range(32)] for y in range(32)]
    good = packet(Header(0x12345678, 9, 1, 5), patch)
    parsed = parse(good)
    assert parsed.drops == 0 and len(parsed.packets) == 1
    header, unpacked = parsed.packets[0]
    assert (header.frame, header.index, header.last) == (0x12345678, 9, 1)
    assert unpacked == patch
    assert good[1][1] & 0xFF == patch[0][0] and good[2][1] & 0xFF == patch[0][16]
    assert good[64][1] >> 120 == patch[31][31]
    early = [(0, data) for _, data in good[:9]] + [(1, good[9][1])]
    missing = [(0, data) for _, data in good]
    parsed = parse(early + good + missing + good + good)
    assert parsed.drops == 2 and len(parsed.packets) == 2 and parsed.pending == 0
    parsed = parse([(1, good[0][1])] + good[:-1] + [(0, good[-1][1])])
    assert parsed.drops == 1 and parsed.pending == 65


def pool_with(entries, window, weighted_only=0):
    pool = Pool()
    for frame, index, last, score, weight in entries:
        pool.add(Header(frame, index, last), score, weight, window, weighted_only)
    return pool


@check
def window_rules():
    word = unpack_score(pool_with([(5, 0, 0, -1, 1), (5, 1, 1, -2, 1)], 1).scores[0])
    assert word == {"frame": 5, "score": -1, "frames": 1, "cut": 0, "zero": 0}, word
    word = unpack_score(pool_with([(5, 0, 0, 3, 1), (5, 1, 1, 4, 1)], 0).scores[0])
    assert word["score"] == 4
    word = unpack_score(pool_with([(4, 0, 1, 100, 3), (5, 0, 1, -7, 0)], 1).scores[1])
    assert word == {"frame": 5, "score": -7, "frames": 1, "cut": 0, "zero": 1}, word
    word = unpack_score(pool_with([(4, 0, 1, 100, 3), (5, 0, 1, -7, 0)], 2).scores[1])
    assert word["score"] == 100 and word["frames"] == 2 and not word["zero"]
    word = unpack_score(pool_with([(0xFFFFFFFF, 0, 1, 10, 1), (0, 0, 1, 20, 1)], 2).scores[1])
    assert word["score"] == 15 and word["frames"] == 2
    word = unpack_score(pool_with([(9, 0, 1, 50, 1), (3, 0, 1, 60, 1), (10, 0, 1, 70, 1)],
                                  4).scores[2])
    assert word["score"] == 70 and word["frames"] == 1
    entries = [(frame, 0, 1, frame, 1) for frame in range(128)]
    word = unpack_score(pool_with(entries, 255).scores[-1])
    assert word["frames"] == 128 and not word["cut"]
    entries = [(frame, 0, 1, frame, 1) for frame in range(130)]
    word = unpack_score(pool_with(entries, 255).scores[-1])
    assert word["frames"] == 127 and word["cut"] and word["score"] == 66, word
    word = unpack_score(pool_with(entries, 128).scores[-1])
    assert word["frames"] == 127 and word["cut"]
    word = unpack_score(pool_with(entries, 127).scores[-1])
    assert word["frames"] == 127 and not word["cut"]
    entries = [(7, index, int(index == 129), 1, 1) for index in range(130)]
    word = unpack_score(pool_with(entries, 1).scores[-1])
    assert word["frames"] == 0 and word["cut"] and word["zero"] and word["score"] == 0, word


def zero_weight_word(scores):
    entries = [(9, index, int(index == len(scores) - 1), score, 0)
               for index, score in enumerate(scores)]
    return unpack_score(pool_with(entries, 1).scores[-1])


@check
def zero_weight_means():
    # the first frame after a reset: nothing is cut before the ring wraps
    entries = [(16, 0, 0, 256, 0), (16, 1, 0, 512, 0), (16, 2, 1, 768, 0)]
    word = unpack_score(pool_with(entries, 1).scores[0])
    assert word == {"frame": 16, "score": 512, "frames": 1, "cut": 0, "zero": 1}, word

    # rounded half up on both sides of 0
    known = [([5], 5), ([-5], -5), ([3, 4], 4), ([-3, -4], -3), ([0, 1], 1), ([0, -1], 0),
             ([-1, -2], -1), ([-1, -1, 0], -1), ([-1, 0, 0], 0), ([1, 0, 0], 0), ([1, 1, 0], 1),
             ([-301, -300], -300), ([32767, 32766], 32767), ([-32768, -32767], -32767),
             ([32767, -32768] * 4, 0), ([-32768] * 3, -32768)]
    for scores, mean in known:
        word = zero_weight_word(scores)
        assert word["score"] == mean and word["zero"] and word["frames"] == 1, (scores, word)
    source = Source(4)
    for _ in range(300):
        scores = [source.between(-32768, 32767) for _ in range(source.between(1, 9))]
        exact = floor(Fraction(sum(scores), len(scores)) + Fraction(1, 2))
        assert zero_weight_word(scores)["score"] == exact, scores

    # a weighted entry anywhere in the window keeps the weighted mean
    word = unpack_score(pool_with([(8, 0, 0, 1000, 0), (8, 1, 1, -1000, 2)], 1).scores[0])
    assert word == {"frame": 8, "score": -1000, "frames": 1, "cut": 0, "zero": 0}, word

    # the widest sums: 128 entries before the wrap, then cut windows
    entries = [(frame, 0, 1, 32767, 0) for frame in range(128)]
    word = unpack_score(pool_with(entries, 255).scores[-1])
    assert word == {"frame": 127, "score": 32767, "frames": 128, "cut": 0, "zero": 1}, word
    entries = [(frame, 0, 1, -32768, 0) for frame in range(128)]
    assert unpack_score(pool_with(entries, 255).scores[-1])["score"] == -32768
    entries = [(frame, 0, 1, frame, 0) for frame in range(130)]
    word = unpack_score(pool_with(entries, 255).scores[-1])
    assert word == {"frame": 129, "score": 66, "frames": 127, "cut": 1, "zero": 1}, word

    # nothing kept: the ring has wrapped and every held entry is in frame F
    whole = [(4, index, int(index == 127), -index, 0) for index in range(128)]
    word = unpack_score(pool_with([(3, 0, 1, 500, 0)] + whole, 255).scores[-1])
    assert word == {"frame": 4, "score": 0, "frames": 0, "cut": 1, "zero": 1}, word
    word = unpack_score(pool_with(whole, 255).scores[-1])
    assert word == {"frame": 4, "score": -63, "frames": 1, "cut": 0, "zero": 1}, word

    # with every weight 1 the weighted mean is the plain one, so a zero-weight window must give
    # the word of the same entries at weight 1, with ZERO set
    source = Source(5)
    for _ in range(20):
        window = source.between(1, 40)
        entries = []
        frame = source.below(1 << 32)
        while len(entries) < 200:
            size = source.between(1, 6)
            for index in range(size):
                weight = 0 if source.below(3) else source.between(0, 255)
                score = source.between(-32768, 32767)
                entries.append((frame, index, int(index == size - 1), score, weight))
            frame = (frame + 1) & 0xFFFFFFFF
        weighted = pool_with(entries, window).scores
        unit = pool_with([entry[:4] + (1,) for entry in entries], window).scores
        for word, reference_word in zip(map(unpack_score, weighted), map(unpack_score, unit)):
            assert (word["frame"], word["frames"], word["cut"]) == (
                reference_word["frame"], reference_word["frames"], reference_word["cut"])
            if word["zero"]:
                assert word["score"] == (reference_word["score"] if word["frames"] else 0), word


@check
def weighted_only_words():
    # a zero-weight window keeps FRAMES and CUT, scores 0 and takes no second walk
    entries = [(3, 0, 1, 40, 2), (4, 0, 0, 256, 0), (4, 1, 1, 768, 0)]
    pool = pool_with(entries, 1, 1)
    assert unpack_score(pool.scores[1]) == {"frame": 4, "score": 0, "frames": 1, "cut": 0, "zero": 1}
    assert pool.delays == [0, 0], pool.delays
    # without the bit the walk checks both entries of frame 4 and stops at frame 3's
    pool = pool_with(entries, 1)
    assert unpack_score(pool.scores[1])["score"] == 512 and pool.delays == [0, 26], pool.delays
    pool = pool_with(entries[1:], 1)
    assert pool.delays == [25], pool.delays

    # weighted windows and windows that keep nothing are the same either way
    word = unpack_score(pool_with([(8, 0, 0, 1000, 0), (8, 1, 1, -1000, 2)], 1, 1).scores[0])
    assert word == {"frame": 8, "score": -1000, "frames": 1, "cut": 0, "zero": 0}, word
    whole = [(4, index, int(index == 127), -index - 1, 0) for index in range(128)]
    for bit in (0, 1):
        pool = pool_with([(3, 0, 1, 500, 0)] + whole, 255, bit)
        word = unpack_score(pool.scores[-1])
        assert word == {"frame": 4, "score": 0, "frames": 0, "cut": 1, "zero": 1}, word
        assert pool.delays[-1] == 0

    # cut windows keep their FRAMES and CUT; a full ring walk adds 23 + 128 cycles
    entries = [(frame, 0, 1, frame + 1, 0) for frame in range(130)]
    word = unpack_score(pool_with(entries, 255, 1).scores[-1])
    assert word == {"frame": 129, "score": 0, "frames": 127, "cut": 1, "zero": 1}, word
    pool = pool_with(entries, 255)
    assert unpack_score(pool.scores[-1])["score"] == 67 and pool.delays[-1] == 151, pool.delays[-1]

    # against the plain rule: the bit zeroes SCORE of exactly the zero-weight windows that
    # keep results, and removes their delay
    source = Source(6)
    for _ in range(20):
        window = source.between(1, 40)
        entries = []
        frame = source.below(1 << 32)
        while len(entries) < 200:
            size = source.between(1, 6)
            for index in range(size):
                weight = 0 if source.below(3) else source.between(0, 255)
                entries.append((frame, index, int(index == size - 1),
                                source.between(-32768, 32767), weight))
            frame = (frame + 1) & 0xFFFFFFFF
        plain = pool_with(entries, window)
        only = pool_with(entries, window, 1)
        for word, delay, other in zip(plain.scores, plain.delays, only.scores):
            second = word >> 57 & 1 and word >> 48 & 0xFF != 0
            assert other == (word & ~(0xFFFF << 32) if second else word)
            assert (delay >= 24) == bool(second) and delay <= 151
        assert not any(only.delays)


def outcome(name):
    phases = scenarios.SCENARIOS[name]()
    pool, summaries = casefiles.simulate([(phase.memory(), phase.config(), phase.beats,
                                           phase.weighted_only) for phase in phases])
    return phases, pool, summaries, [unpack_score(word) for word in pool.scores]


@check
def scenario_coverage():
    phases, pool, summaries, words = outcome("requant")
    assert not any(word["cut"] for word in words)
    assert all(word["frames"] == 1 for word in words[:-summaries[-1].scores])
    scores = {word["score"] for word in words}
    assert {32767, -32768, 16384}.issubset(scores), sorted(scores)
    assert any(word["zero"] for word in words)
    means = words[-summaries[-1].scores:]
    assert max(word["score"] for word in means) == 32767
    assert min(word["score"] for word in means if word["frames"] == 16) == -32768

    # every channel and pixel of the wide network's layer 1 has bit 29 set for some patch
    wide = phases[-3]
    table = LayerTable.load(wide.memory(), wide.layers[0].descriptor)
    seen = set()
    for header, patch in parse(wide.beats).packets:
        for out_y in range(8):
            for out_x in range(8):
                vector = gather(table.descriptor, patch, out_y, out_x)
                for channel in range(8):
                    total = table.biases[channel] + sum(
                        weight * value for weight, value in zip(table.weights[channel], vector))
                    if wrap(total, 32) >> 29 & 1:
                        seen.add((channel, out_y, out_x))
    assert len(seen) == 8 * 8 * 8, len(seen)

    phases, pool, summaries, words = outcome("window_long")
    last_phase = words[-summaries[-1].scores:]
    assert any(word["cut"] for word in last_phase) and not all(word["cut"] for word in last_phase)
    assert not any(word["cut"] for word in words[:-summaries[-1].scores][-summaries[1].scores:])
    assert any(word["frame"] < 0x100 for word in words)

    phases, pool, summaries, words = outcome("zero_weight")
    assert any(word["zero"] for word in words) and not all(word["zero"] for word in words)
    assert any(entry >> 56 == 255 for entry in pool.results)
    assert any(word["zero"] and word["score"] != 0 for word in words)

    phases, pool, summaries, words = outcome("zero_mean")
    assert words[0] == {"frame": 16, "score": 512, "frames": 1, "cut": 0, "zero": 1}, words[0]
    means = [word["score"] for word in words if word["zero"]]
    assert {32767, -32768, 4, -3, 1, 0, -1, -300}.issubset(means), sorted(means)
    assert any(word["zero"] and word["frames"] > 1 for word in words)
    assert any(not word["zero"] for word in words[:-summaries[-1].scores])
    assert any(word["frame"] == 0 and word["frames"] == 2 for word in words)

    phases, pool, summaries, words = outcome("zero_wrap")
    assert len(pool.results) > 128
    assert words[7] == {"frame": 107, "score": 32767, "frames": 8, "cut": 0, "zero": 1}, words[7]
    assert all(entry >> 40 & 0xFFFF == 32767 for entry in pool.results[:128])
    assert any(word["frames"] == 0 and word["cut"] and word["zero"] for word in words)
    assert any(word["frames"] > 0 and word["cut"] and word["zero"] for word in words)
    assert any(word["cut"] and not word["zero"] for word in words)
    assert any(word["frames"] == 1 and word["zero"] and not word["cut"]
               for word in words[-summaries[-1].scores - 1:])

    phases, pool, summaries, words = outcome("zero_reference")
    last = words[-summaries[-1].scores:]
    assert all(word["zero"] and word["frames"] >= 125 for word in last), last
    assert phases[-1].layers[:-1] == reference.layers()[:-1]

    # the bit-set copies give release 1.1's word and timing for every zero-weight window
    for name in ("zero_mean", "zero_wrap", "zero_reference", "zero_sweep"):
        plain = outcome(name)
        only = outcome(name + "_only")
        assert all(phase.weighted_only for phase in only[0])
        assert not any(only[1].delays) and any(plain[1].delays), name
        changed = 0
        for word, other in zip(plain[3], only[3]):
            if word["zero"] and word["frames"]:
                assert other == dict(word, score=0), (name, word, other)
                changed += word["score"] != 0
            else:
                assert other == word, (name, word, other)
        assert changed, name
    delays = outcome("zero_reference")[1].delays
    assert all(delay >= 23 + 125 for delay in delays[-6:]), delays[-6:]

    phases, pool, summaries, words = outcome("zero_sweep")
    assert all(word["zero"] and word["frames"] == 1 and word["score"] for word in words)
    assert len({word["score"] for word in words}) == len(words) == scenarios.SWEEP_FRAMES

    # the bit changes between phases, each with windows that it decides
    phases, pool, summaries, words = outcome("weighted_switch")
    bits = [phase.weighted_only for phase in phases]
    assert all(left != right for left, right in zip(bits[:3], bits[1:4])), bits
    assert all(phase.layers == phases[0].layers for phase in phases)
    start = 0
    for phase, summary in zip(phases, summaries):
        decided = [word for word in words[start:start + summary.scores]
                   if word["zero"] and word["frames"]]
        assert decided and all((word["score"] == 0) == bool(phase.weighted_only) for word in decided)
        start += summary.scores
    assert any(not word["zero"] for word in words)

    phases, pool, summaries, words = outcome("malformed")
    assert summaries[0].drops == 5 and summaries[0].packets == 8, summaries

    phases, pool, summaries, words = outcome("reprogram")
    first = parse(phases[1].beats).packets[0][1]
    assert phases[0].network().score(first) != phases[1].network().score(first)

    phases, pool, summaries, words = outcome("luma")
    assert [word["score"] for word in words[:4]] == [-256, 0, 32512, -32768], words[:4]

    phases, pool, summaries, words = outcome("reset_traffic")
    assert all(word["frames"] == 1 and not word["zero"] for word in words)


def run(directory):
    """model self-checks, the committed cases, and one corrupted copy that must fail"""
    passed = 0
    failed = 0

    def report(name, error):
        nonlocal passed, failed
        if error is None:
            passed += 1
            print("PASS %s" % name)
        else:
            failed += 1
            print("FAIL %s: %s" % (name, error))

    for function in CHECKS:
        try:
            function()
            report(function.__name__, None)
        except Exception as error:
            report(function.__name__, "%s %s" % (type(error).__name__, error))

    for name in scenarios.SCENARIOS:
        errors = casefiles.check(os.path.join(directory, name))
        report("cases %s" % name, "; ".join(errors) if errors else None)

    with tempfile.TemporaryDirectory() as scratch:
        fresh = os.path.join(scratch, "fresh")
        import oatmeal_model
        oatmeal_model.generate(fresh, quiet=True)
        stale = []
        for root, _, names in os.walk(fresh):
            for name in names:
                relative = os.path.relpath(os.path.join(root, name), fresh)
                committed = os.path.join(directory, relative)
                if not (os.path.isfile(committed)
                        and filecmp.cmp(os.path.join(root, name), committed, shallow=False)):
                    stale.append(relative)
        report("cases regenerate identically", "differ: %s" % ", ".join(stale[:5]) if stale else None)

        for damage in ("score", "stream", "missing"):
            copy = os.path.join(scratch, damage)
            shutil.copytree(os.path.join(directory, "luma"), copy)
            if damage == "score":
                path = os.path.join(copy, "scores.hex")
                text = open(path).read()
                open(path, "w").write(text[:9] + ("1" if text[9] != "1" else "2") + text[10:])
            elif damage == "stream":
                path = os.path.join(copy, "phase0_stream.hex")
                rows = open(path).read().splitlines()
                rows[70] = "1" + rows[70][1:]
                open(path, "w").write("\n".join(rows) + "\n")
            else:
                os.remove(os.path.join(copy, "results.hex"))
            errors = casefiles.check(copy)
            report("corrupted %s detected" % damage,
                   None if errors else "the check passed a corrupted case")
            if errors:
                print("     %s" % errors[0].replace(scratch + os.sep, ""))

    print("%d passed, %d failed" % (passed, failed))
    return failed == 0
