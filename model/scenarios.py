from dataclasses import dataclass

import patches
import reference
from network import DESCRIPTOR_SLOTS, Descriptor, LayerSpec, Network, memory_image, run_layer, wrap
from patches import flat, natural, with_block
from reference import hidden_parameters, pool_layer, pre_bias_sums, table_of
from source import Source
from stream import Header, packet

MASK32 = (1 << 32) - 1
INT32_MAX = (1 << 31) - 1
INT32_MIN = -(1 << 31)
SPARE_BITS = 87


@dataclass
class Phase:
    layers: list
    window: int
    beats: list
    weighted_only: int = 0

    def memory(self):
        return memory_image(self.layers)

    def config(self):
        words = [len(self.layers), self.window]
        for layer in self.layers:
            words += layer.descriptor.words()
        return words + [0] * (2 + 4 * DESCRIPTOR_SLOTS - len(words))

    def network(self):
        return Network.from_layers(self.layers)


def frames_of(first_frame, groups, spare_source=None):
    """beats for consecutive frames, one list of patches a frame"""
    beats = []
    for offset, group in enumerate(groups):
        for index, patch in enumerate(group):
            spare = spare_source.next64() << 23 ^ spare_source.next64() if spare_source else 0
            header = Header((first_frame + offset) & MASK32, index, int(index == len(group) - 1),
                            spare & ((1 << SPARE_BITS) - 1))
            beats += packet(header, patch)
    return beats


def split(items, sizes):
    groups = []
    start = 0
    for size in sizes:
        groups.append(items[start:start + size])
        start += size
    return groups


def random_sizes(source, total, largest):
    sizes = []
    while sum(sizes) < total:
        sizes.append(min(source.between(1, largest), total - sum(sizes)))
    return sizes


def block_for(total):
    """sixteen luma values whose operands (luma - 128) add up to total"""
    quotient, remainder = divmod(total, 16)
    operands = [quotient + (1 if index < remainder else 0) for index in range(16)]
    assert all(-128 <= value <= 127 for value in operands)
    return [value + 128 for value in operands]


def draw(source, network, kinds, accept, limit=200):
    for _ in range(limit):
        patch = natural(source, source.choice(kinds))
        if accept(network.score(patch)):
            return patch
    raise RuntimeError("no patch met the condition")


def queue_descriptor(**fields):
    values = dict(kernel=4, stride=4, from_queue=1, in_width=32, in_height=32,
                  out_width=1, out_height=1, in_groups=1, out_groups=1)
    values.update(fields)
    return Descriptor(**values)


def tiny_network(source, weight_base, param_base, calibration):
    """one queue layer into the pool over the top-left 4x4 block"""
    descriptor = queue_descriptor(to_pool=1, weight_base=weight_base, param_base=param_base)
    score_row = [source.spread(20) for _ in range(16)]
    weight_row = [source.between(1, 6) for _ in range(16)]
    return [pool_layer(descriptor, [score_row, weight_row], calibration, 6000)]


def two_layer_network(source, calibration):
    first = queue_descriptor(relu=1, out_groups=2, weight_base=300, param_base=900)
    weights = [[source.spread(30) for _ in range(16)] for _ in range(16)]
    sums = pre_bias_sums(first, weights, calibration)
    hidden = LayerSpec(first, weights, *hidden_parameters(source, sums))
    inputs = [run_layer(table_of(hidden), patch) for patch in calibration]
    second = Descriptor(kernel=1, stride=1, to_pool=1, in_groups=2,
                        weight_base=340, param_base=920)
    rows = [[source.spread(30) for _ in range(16)] for _ in range(2)]
    return [hidden, pool_layer(second, rows, inputs, 6000)]


def calibration_set(source, count=32):
    return [natural(source) for _ in range(count)]


def workload():
    source = Source(reference.SEED * 1000 + 1)
    kinds = ["gradient", "edge", "texture", "bright", "blobs", "edge",
             "texture", "dark", "bright", "gradient", "blobs", "texture"]
    patch_list = [natural(source, kind) for kind in kinds]
    beats = frames_of(1000, split(patch_list, [4, 4, 4]))
    return [Phase(reference.layers(), 2, beats)]


def stalls():
    source = Source(reference.SEED * 1000 + 2)
    kinds = ["blobs", "edge", "bright", "texture", "gradient", "edge"]
    patch_list = [natural(source, kind) for kind in kinds]
    beats = frames_of(2000, split(patch_list, [2, 2, 2]))
    return [Phase(reference.layers(), 2, beats)]


# layer 1 channels of the two-layer requantization networks:
# bias, weight on all 16 elements, scale, shift
REQUANT_HIDDEN = [
    (INT32_MAX, 1, 255, 33),
    (INT32_MIN, 1, 255, 33),
    (INT32_MAX, 1, 65535, 33),
    (INT32_MAX, 1, 65535, 47),
    (INT32_MAX, 1, 65535, 48),
    (INT32_MIN, 1, 65535, 63),
    (-(1 << 30), 1, 32768, 46),
    (INT32_MIN, 1, 32768, 47),
    (0, 1, 1, 0),
    (0, 1, 1, 1),
    (INT32_MAX, 1, 0, 5),
    (5, 1, 65535, 16),
    (1000, -1, 3, 5),
    (-1, 0, 65535, 0),
    (INT32_MIN + 5, -1, 65535, 31),
    (0, 127, 1, 8),
]
REQUANT_COMBINE = [1, -2, 3, -4, 5, -6, 7, -8, 9, -10, 11, -12, 13, -14, 15, -16]
REQUANT_HIDDEN_SUMS = [0, 1, -1, 3, -3, 1000, -1000, 2032, -2048]

# single-layer phases: score channel, weight channel, ReLU, operand sums of the patches
REQUANT_POOL = [
    ((467, 17, 1, 0), (1, 0, 1, 0), 0, [1900, 1901, 2032, -1955, -1956, -2048, 0]),
    ((INT32_MAX, 1, 65535, 33), (1, 0, 1, 0), 0, [0, -1, 1, 2032, -2048, -1000]),
    ((INT32_MIN, 1, 65535, 47), (1, 0, 1, 0), 0, [0, -1, 1, 2032, -2048]),
    ((0, 1, 1, 1), (1, 0, 1, 0), 0, [-1, -3, -5, -2047, 1, 3, -2, 0]),
    ((0, 1, 65535, 4), (0, 1, 1, 0), 1, [1, -1, 7, 8, 2032, -2048, 0, 300]),
]


def uniform_layer(descriptor, channels):
    return LayerSpec(descriptor,
                     [[multiplier] * descriptor.reduction for _, multiplier, _, _ in channels],
                     [bias for bias, _, _, _ in channels],
                     [scale for _, _, scale, _ in channels],
                     [shift for _, _, _, shift in channels])


def requant_hidden_network(relu):
    first = queue_descriptor(relu=relu, out_groups=2, weight_base=0, param_base=992)
    second = Descriptor(kernel=1, stride=1, to_pool=1, in_groups=2,
                        weight_base=32, param_base=1008)
    pool = LayerSpec(second, [REQUANT_COMBINE, [0] * 16], [0, 1], [1, 1], [0, 0])
    return [uniform_layer(first, REQUANT_HIDDEN), pool]


# layer 1 of the wide network: channels 0 to 3 sit 2^15 below a top byte, so the sign of
# the patch sum sets every bit from 24 up; channels 4 to 7 hold a top byte with bit 29 set
# and round up or down with the patch
WIDE_BIASES = [0x1FFF8000, 0x3FFF8000, 0x7FFF8000, 0xDFFF8000,
               0x3F7F0000, 0xA5810000, 0x7A7F0000, 0x2C800000]


def wide_network():
    """every layer 1 value moves the score, in the same direction, through positive weights"""
    first = queue_descriptor(out_width=8, out_height=8, weight_base=0, param_base=960)
    second = Descriptor(kernel=2, stride=2, in_width=8, in_height=8, out_width=4,
                        out_height=4, weight_base=16, param_base=968)
    third = Descriptor(kernel=4, stride=1, to_pool=1, in_width=4, in_height=4,
                       weight_base=48, param_base=976)
    weights = [[20 + (5 * channel + 7 * element) % 80 for element in range(16)]
               for channel in range(4)]
    weights += [[17 * ((3 * channel + 5 * element) % 15 - 7) or 9 for element in range(16)]
                for channel in range(4, 8)]
    biases = [wrap(bias, 32) for bias in WIDE_BIASES]
    scales = [1 << (channel % 3) for channel in range(8)]
    shifts = [24 + channel % 3 for channel in range(8)]
    hidden = LayerSpec(first, weights, biases, scales, shifts)
    # channel 0 adds the 32 inputs and divides by 32, so a step of 32 in any input moves it
    # by one; channel c adds the four pixels of input channel c and divides by 4
    rows = [[1] * 32] + [[int(element % 8 == channel) for element in range(32)]
                         for channel in range(1, 8)]
    middle = LayerSpec(second, rows, [0] * 8, [1] * 8, [5] + [2] * 7)
    pool = LayerSpec(third, [[1] * 128, [0] * 128], [0, 200], [1, 1], [0, 0])
    return [hidden, middle, pool]


def edge_network(source, calibration):
    """non-square maps whose right and bottom padding falls inside the activation memory"""
    first = queue_descriptor(relu=1, out_width=6, out_height=3, weight_base=100, param_base=900)
    second = Descriptor(kernel=3, stride=1, pad=1, relu=1, in_width=6, in_height=3,
                        out_width=6, out_height=3, weight_base=116, param_base=908)
    third = Descriptor(kernel=3, stride=2, pad=1, relu=1, in_width=6, in_height=3,
                       out_width=4, out_height=2, weight_base=188, param_base=916)
    fourth = Descriptor(kernel=4, stride=1, to_pool=1, in_width=4, in_height=2,
                        weight_base=260, param_base=924)
    layers = []
    inputs = calibration
    for descriptor in (first, second, third):
        weights = [[source.spread(30) for _ in range(descriptor.reduction)] for _ in range(8)]
        sums = pre_bias_sums(descriptor, weights, inputs)
        layers.append(LayerSpec(descriptor, weights, *hidden_parameters(source, sums)))
        inputs = [run_layer(table_of(layers[-1]), item) for item in inputs]
    rows = [[source.spread(40) for _ in range(fourth.reduction)] for _ in range(2)]
    layers.append(pool_layer(fourth, rows, inputs, 6000))
    return layers


def requant():
    source = Source(reference.SEED * 1000 + 3)
    frame = 3000
    phases = []
    for relu in (0, 1):
        patch_list = [with_block(source, block_for(total)) for total in REQUANT_HIDDEN_SUMS]
        phases.append(Phase(requant_hidden_network(relu), 1,
                            frames_of(frame, [[patch] for patch in patch_list])))
        frame += len(patch_list)
    for score_channel, weight_channel, relu, sums in REQUANT_POOL:
        descriptor = queue_descriptor(relu=relu, to_pool=1, weight_base=0, param_base=1016)
        layer = uniform_layer(descriptor, [score_channel, weight_channel])
        patch_list = [with_block(source, block_for(total)) for total in sums]
        phases.append(Phase([layer], 1, frames_of(frame, [[patch] for patch in patch_list])))
        frame += len(patch_list)

    patch_list = [flat(128), flat(0), flat(255)] + [natural(source, kind) for kind in
                                                    ("gradient", "edge", "texture", "blobs")]
    phases.append(Phase(wide_network(), 1, frames_of(frame, [[patch] for patch in patch_list])))
    frame += len(patch_list)

    layers = edge_network(source, calibration_set(source, 16))
    patch_list = [natural(source) for _ in range(6)]
    phases.append(Phase(layers, 1, frames_of(frame, [[patch] for patch in patch_list])))
    frame += len(patch_list)

    # window means at both ends of the score range, with weight sums in the thousands
    descriptor = queue_descriptor(to_pool=1, weight_base=0, param_base=1016)
    layer = uniform_layer(descriptor, [(0, 1, 65535, 0), (255, 0, 1, 0)])
    frame += 1000
    sums = [2032] * 9 + [-2048] * 18 + [1, -1, 2032]
    patch_list = [with_block(source, block_for(total)) for total in sums]
    phases.append(Phase([layer], 16, frames_of(frame, [[patch] for patch in patch_list])))
    return phases


def luma_network():
    first = queue_descriptor(out_width=8, out_height=8, weight_base=0, param_base=512)
    second = Descriptor(kernel=4, stride=4, in_width=8, in_height=8, out_width=2,
                        out_height=2, weight_base=16, param_base=520)
    third = Descriptor(kernel=2, stride=2, to_pool=1, in_width=2, in_height=2,
                       weight_base=144, param_base=528)

    # channel 0 is the mean of luma - 128, channel 1 half the mean luma
    hidden = LayerSpec(first, [[1] * 16, [1] * 16], [0, 128 * 16], [1, 1], [4, 5])

    def select(descriptor, channel):
        return [1 if element[3] == channel else 0 for element in descriptor.elements()]

    middle = LayerSpec(second, [select(second, 0), select(second, 1)], [0, 0], [1, 1], [4, 4])
    pool = LayerSpec(third, [select(third, 0), select(third, 1)], [0, 4], [64, 1], [0, 2])
    return [hidden, middle, pool]


def luma():
    source = Source(reference.SEED * 1000 + 4)
    halves = flat(0)
    for row in halves:
        row[:16] = [255] * 16
    stacked = [[0] * 32 if y < 16 else [255] * 32 for y in range(32)]
    checker = [[255 * ((x // 4 + y // 4) % 2) for x in range(32)] for y in range(32)]
    ramp = [[min(255, 8 * x + y // 4) for x in range(32)] for y in range(32)]
    corner = flat(128)
    corner[31][31] = 255
    groups = [[flat(127)], [flat(128)], [flat(255)], [flat(0)],
              [flat(127), flat(255)], [flat(0), flat(128)],
              [halves], [stacked], [checker], [ramp], [corner],
              [natural(source, "bright")]]
    return [Phase(luma_network(), 1, frames_of(4000, groups))]


def window_long():
    source = Source(reference.SEED * 1000 + 5)
    layers = tiny_network(source, 100, 1016, calibration_set(source))
    phases = []
    frame = 0xFFFFFFC0
    for window, count in ((200, 140), (5, 16), (66, 24)):
        patch_list = [natural(source) for _ in range(count)]
        groups = split(patch_list, random_sizes(source, count, 3))
        phases.append(Phase(layers, window, frames_of(frame, groups, source)))
        frame += len(groups)
    return phases


def zero_weight():
    source = Source(reference.SEED * 1000 + 6)
    calibration = calibration_set(source)
    descriptor = queue_descriptor(to_pool=1, weight_base=40, param_base=64)
    score_row = [source.spread(24) for _ in range(16)]
    # weight is (sum of luma - 1600) / 4: zero below a mean luma of 100, 255 from 164
    layer = pool_layer(descriptor, [score_row, [1] * 16], calibration, 6000)
    layer.biases[1] = 128 * 16 - 1600
    layer.scales[1] = 1
    layer.shifts[1] = 2
    layers = [layer]
    network = Network.from_layers(layers)

    def zero():
        return draw(source, network, ["dark"], lambda result: result[1] == 0)

    def normal():
        return draw(source, network, ["bright", "blobs", "texture", "gradient"],
                    lambda result: result[1] > 0)

    def full():
        return draw(source, network, ["bright"], lambda result: result[1] == 255)

    first = [[normal(), full()], [zero(), zero()], [zero()], [normal(), normal(), full()],
             [zero(), full()], [zero(), zero(), zero()], [normal()], [zero(), zero()],
             [zero(), zero()], [zero()], [normal(), zero()]]
    second = [[zero(), zero()], [normal()], [zero()], [zero(), normal()]]
    return [Phase(layers, 2, frames_of(8000, first)),
            Phase(layers, 1, frames_of(8000 + len(first), second))]


def malformed():
    source = Source(reference.SEED * 1000 + 7)
    layers = tiny_network(source, 0, 64, calibration_set(source))

    def good(frame, index, last):
        spare = source.next64() << 23 ^ source.next64()
        return packet(Header(frame, index, last, spare & ((1 << SPARE_BITS) - 1)),
                      natural(source))

    def ended_at(beats, length):
        beats = beats[:length] if length <= len(beats) else beats + beats[1:length - len(beats) + 1]
        return [(int(number == len(beats) - 1), data) for number, (_, data) in enumerate(beats)]

    def without_tlast(beats):
        return [(0, data) for _, data in beats]

    beats = []
    beats += good(5000, 0, 1)
    beats += good(5001, 0, 0)
    beats += ended_at(good(5001, 1, 0), 30)
    beats += good(5001, 2, 1)
    beats += ended_at(good(5002, 0, 1), 64)
    beats += good(5003, 0, 1)
    beats += ended_at(good(5004, 0, 1), 66)
    beats += good(5005, 0, 1)
    beats += without_tlast(good(5006, 0, 1))
    beats += good(5007, 0, 1)
    beats += good(5008, 0, 0)
    beats += ended_at(good(5008, 1, 0), 1)
    beats += good(5008, 1, 1)
    beats += good(5009, 0, 1)
    return [Phase(layers, 2, beats)]


def reprogram():
    source = Source(reference.SEED * 1000 + 8)
    calibration = calibration_set(source)
    first = tiny_network(source, 0, 16, calibration)
    second = two_layer_network(source, calibration)
    first_patches = [natural(source) for _ in range(4)]
    repeated = first_patches[-1]
    if Network.from_layers(first).score(repeated) == Network.from_layers(second).score(repeated):
        raise RuntimeError("reprogram: both networks give one result")
    second_patches = [repeated] + [natural(source) for _ in range(4)]
    return [Phase(first, 1, frames_of(6000, [[patch] for patch in first_patches])),
            Phase(second, 3, frames_of(6004, split(second_patches, [1, 2, 1, 1])))]


def reset_traffic():
    source = Source(reference.SEED * 1000 + 9)
    layers = tiny_network(source, 500, 600, calibration_set(source))
    network = Network.from_layers(layers)
    patch_list = [draw(source, network, sorted(patches.KINDS), lambda result: result[1] > 0)
                  for _ in range(20)]
    return [Phase(layers, 1, frames_of(7000, [[patch] for patch in patch_list]))]


def mean_network(weight_base, param_base):
    """one queue layer that sets score and weight from the top-left 4x4 block"""
    descriptor = queue_descriptor(to_pool=1, weight_base=weight_base, param_base=param_base)
    # score 64 x (elements 0 to 6) + (elements 7 to 14), weight the luma of element 15
    rows = [[64] * 7 + [1] * 8 + [0], [0] * 15 + [1]]
    return [LayerSpec(descriptor, rows, [0, 128], [1, 1], [0, 0])]


def operands_for(total, count):
    quotient, remainder = divmod(total, count)
    operands = [quotient + (1 if index < remainder else 0) for index in range(count)]
    assert all(-128 <= value <= 127 for value in operands)
    return operands


def mean_frames(source, layers, first_frame, groups):
    """beats of consecutive frames, each a list of (score, weight) of the mean network"""
    network = Network.from_layers(layers)
    patch_groups = []
    for group in groups:
        patch_list = []
        for score, weight in group:
            coarse = (score + 32) // 64
            operands = operands_for(coarse, 7) + operands_for(score - 64 * coarse, 8)
            operands.append(weight - 128)
            patch = with_block(source, [value + 128 for value in operands])
            assert network.score(patch) == (score, weight), (score, weight)
            patch_list.append(patch)
        patch_groups.append(patch_list)
    return frames_of(first_frame, patch_groups)


def unweighted(*scores):
    return [(score, 0) for score in scores]


def zero_mean():
    source = Source(reference.SEED * 1000 + 10)
    layers = mean_network(200, 400)

    # one frame a window, the first of them right after a reset
    single = [unweighted(256, 512, 768), unweighted(-1), unweighted(32767), unweighted(-32768),
              unweighted(3, 4), unweighted(-3, -4), unweighted(0, 1), unweighted(0, -1),
              unweighted(-1, -2), unweighted(-1, -1, 0), unweighted(-1, 0, 0), unweighted(1, 0, 0),
              unweighted(1, 1, 0), unweighted(-301, -300), unweighted(-257, -256, -256, -256),
              unweighted(-5, 6, -7, 8, -9), unweighted(32767, 32766), unweighted(-32768, -32767),
              unweighted(*[32767, -32768] * 4), [(1000, 0), (-1000, 2)],
              [(500, 0), (700, 0), (-90, 1)]]

    # zero-weight windows before and after weighted ones
    mixed = [[(1000, 10)], unweighted(-500), unweighted(300, 301), unweighted(-20),
             [(50, 1), (60, 0)], unweighted(7), unweighted(8), unweighted(-9, -10),
             [(-2000, 255)], unweighted(-2001, 4000), unweighted(12), unweighted(-11, 3, 5)]

    # frame numbers wrapping through 0
    across = [unweighted(-100, 101), unweighted(-300), unweighted(77, 78), unweighted(-1, -1)]

    frame = 16
    phases = [Phase(layers, 1, mean_frames(source, layers, frame, single))]
    frame += len(single)
    phases.append(Phase(layers, 3, mean_frames(source, layers, frame, mixed)))
    phases.append(Phase(layers, 2, mean_frames(source, layers, 0xFFFFFFFE, across)))
    return phases


def zero_wrap():
    source = Source(reference.SEED * 1000 + 11)
    layers = mean_network(600, 800)

    # the ring filled with the highest score, then overwritten a few entries at a time, so
    # every window from there on is cut to whole frames
    fill = [unweighted(32767) * 16 for _ in range(8)]
    cut = [unweighted(-32768), unweighted(-32768, -32768, -32768), unweighted(-1, 1),
           unweighted(*[100] * 5), unweighted(32767), unweighted(20000, -20000, 5),
           [(12345, 7), (-222, 0)], unweighted(321), unweighted(-4321, 99)]
    # one frame of 128 patches: nothing is kept once it has overwritten the whole ring
    whole = [[(source.between(-32768, 32767), 0) for _ in range(128)]]
    groups = fill + cut + whole
    frame = 100
    phases = [Phase(layers, 255, mean_frames(source, layers, frame, groups))]
    frame += len(groups)

    phases.append(Phase(layers, 1, mean_frames(source, layers, frame, [unweighted(-7, -8)])))
    frame += 1
    after = [unweighted(9), [(40, 3)], unweighted(1000), unweighted(-1000, 999), unweighted(2)]
    phases.append(Phase(layers, 3, mean_frames(source, layers, frame, after)))
    return phases


def zero_reference():
    source = Source(reference.SEED * 1000 + 12)
    filler = mean_network(880, 1000)
    fill = [unweighted(source.between(-32768, 32767)) for _ in range(124)]

    # the reference network with the saliency weight's scale at 0
    layers = reference.layers()
    last = layers[-1]
    layers[-1] = LayerSpec(last.descriptor, last.weights, last.biases, [last.scales[0], 0],
                           last.shifts)
    kinds = ["texture", "edge", "bright", "gradient", "blobs", "dark"]
    patch_list = [natural(source, kind) for kind in kinds]
    return [Phase(filler, 1, mean_frames(source, filler, 9000, fill)),
            Phase(layers, 255, frames_of(9000 + len(fill), [[patch] for patch in patch_list]))]


def weighted_only(build):
    """the same stimulus with CONTROL.WEIGHTED_ONLY set in every phase"""
    phases = build()
    for phase in phases:
        phase.weighted_only = 1
    return phases


def zero_mean_only():
    return weighted_only(zero_mean)


def zero_wrap_only():
    return weighted_only(zero_wrap)


def zero_reference_only():
    return weighted_only(zero_reference)


def weighted_switch():
    """one network throughout, so WINDOW and CONTROL change between windows with RUN set"""
    source = Source(reference.SEED * 1000 + 13)
    layers = mean_network(120, 160)
    plan = [
        (0, 2, [unweighted(100, 200), [(10, 1)], unweighted(-50), unweighted(7, 8)]),
        (1, 2, [unweighted(300), unweighted(-4, 5), [(20, 3), (30, 0)], unweighted(9)]),
        (0, 1, [unweighted(-77), unweighted(11, 12), [(-6, 4)], unweighted(31, -2)]),
        (1, 1, [unweighted(-1000, 997), [(500, 0), (-90, 1)], unweighted(64), unweighted(-3)]),
        (1, 1, [unweighted(2, 3), unweighted(-5)]),
        (0, 1, [unweighted(2, 3), unweighted(-5)]),
    ]
    phases = []
    frame = 0x7FFFFFF0
    for bit, window, groups in plan:
        phases.append(Phase(layers, window, mean_frames(source, layers, frame, groups), bit))
        frame += len(groups)
    return phases


# frames of one zero-weight patch with distinct means, for CONTROL writes swept across the
# cycle that reads WEIGHTED_ONLY
SWEEP_FRAMES = 200


def zero_sweep():
    source = Source(reference.SEED * 1000 + 14)
    layers = mean_network(700, 720)
    groups = [unweighted(37 * number - 2000 + (number % 3)) for number in range(SWEEP_FRAMES)]
    return [Phase(layers, 1, mean_frames(source, layers, 20000, groups))]


def zero_sweep_only():
    return weighted_only(zero_sweep)


SCENARIOS = {
    "workload": workload,
    "stalls": stalls,
    "requant": requant,
    "luma": luma,
    "window_long": window_long,
    "zero_weight": zero_weight,
    "malformed": malformed,
    "reprogram": reprogram,
    "reset_traffic": reset_traffic,
    "zero_mean": zero_mean,
    "zero_wrap": zero_wrap,
    "zero_reference": zero_reference,
    "zero_mean_only": zero_mean_only,
    "zero_wrap_only": zero_wrap_only,
    "zero_reference_only": zero_reference_only,
    "weighted_switch": weighted_switch,
    "zero_sweep": zero_sweep,
    "zero_sweep_only": zero_sweep_only,
}
