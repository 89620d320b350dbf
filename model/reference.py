from functools import lru_cache
from operator import mul

from network import Descriptor, LayerSpec, LayerTable, gather, run_layer, saturate
from patches import natural
from source import Source

SEED = 20261225
CALIBRATION_PATCHES = 48
# requantization maps this quantile of a channel's positive accumulators to ACTIVATION_TARGET
ACTIVATION_QUANTILE = 0.98
ACTIVATION_TARGET = 110
SCORE_TARGET = 5000
WEIGHT_LOW = 16
WEIGHT_HIGH = 224

DESCRIPTORS = [
    Descriptor(kernel=4, stride=4, relu=1, from_queue=1, in_width=32, in_height=32,
               out_width=8, out_height=8, in_groups=1, out_groups=2,
               weight_base=0, param_base=808),
    Descriptor(kernel=3, stride=1, pad=1, relu=1, in_width=8, in_height=8,
               out_width=8, out_height=8, in_groups=2, out_groups=3,
               weight_base=32, param_base=824),
    Descriptor(kernel=3, stride=2, pad=1, relu=1, in_width=8, in_height=8,
               out_width=4, out_height=4, in_groups=3, out_groups=1,
               weight_base=464, param_base=848),
    Descriptor(kernel=4, stride=1, to_pool=1, in_width=4, in_height=4,
               out_width=1, out_height=1, in_groups=1, out_groups=1,
               weight_base=680, param_base=856),
]

CHANNELS = [16, 24, 8, 2]


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[int(fraction * (len(ordered) - 1))]


def choose_scale(magnitude, target):
    """smallest shift whose 16-bit scale keeps 15 bits of precision"""
    magnitude = max(magnitude, 1)
    for shift in range(0, 49):
        scale = (2 * target * (1 << shift) + magnitude) // (2 * magnitude)
        if scale >= 1 << 14:
            return min(scale, 0xFFFF), shift
    return 0xFFFF, 48


def clip_weight(value):
    return saturate(value, -127, 127)


def layer1_weights(source):
    weights = []
    for channel in range(CHANNELS[0]):
        kind = channel % 4
        sign = source.choice([-1, 1])
        magnitude = source.between(8, 30)
        row = []
        for element in range(16):
            ky, kx = divmod(element, 4)
            if kind == 0:
                value = source.between(2, 12) + source.spread(3)
            elif kind == 1:
                value = sign * magnitude * (1 if ky < 2 else -1) + source.spread(4)
            elif kind == 2:
                value = sign * magnitude * (1 if kx < 2 else -1) + source.spread(4)
            else:
                value = source.spread(40)
            row.append(clip_weight(value))
        weights.append(row)
    return weights


def dense_weights(source, channels, reduction, width):
    return [[clip_weight(source.spread(width)) for _ in range(reduction)]
            for _ in range(channels)]


def pre_bias_sums(descriptor, weights, inputs):
    """dot products without bias over every output pixel of every calibration input"""
    sums = [[] for _ in weights]
    for source in inputs:
        for out_y in range(descriptor.out_height):
            for out_x in range(descriptor.out_width):
                vector = gather(descriptor, source, out_y, out_x)
                for channel, row in enumerate(weights):
                    sums[channel].append(sum(map(mul, row, vector)))
    return sums


def hidden_parameters(source, sums):
    biases = []
    scales = []
    shifts = []
    for channel_sums in sums:
        passing = source.between(35, 70)
        bias = -quantile(channel_sums, 1 - passing / 100)
        positive = [value + bias for value in channel_sums if value + bias > 0]
        magnitude = quantile(positive, ACTIVATION_QUANTILE) if positive else 1
        scale, shift = choose_scale(magnitude, ACTIVATION_TARGET)
        biases.append(bias)
        scales.append(scale)
        shifts.append(shift)
    return biases, scales, shifts


def pool_layer(descriptor, weights, inputs, score_target=SCORE_TARGET):
    """score centred on the median, saliency weight spread over WEIGHT_LOW..WEIGHT_HIGH"""
    score_sums, weight_sums = pre_bias_sums(descriptor, weights, inputs)
    middle = quantile(score_sums, 0.5)
    spread = quantile([abs(value - middle) for value in score_sums], 0.9)
    score_scale, score_shift = choose_scale(spread, score_target)
    low = quantile(weight_sums, 0.1)
    high = max(quantile(weight_sums, 0.9), low + 1)
    weight_scale, weight_shift = choose_scale(high - low, WEIGHT_HIGH - WEIGHT_LOW)
    weight_bias = (WEIGHT_LOW * (high - low) + (WEIGHT_HIGH - WEIGHT_LOW) // 2) \
        // (WEIGHT_HIGH - WEIGHT_LOW) - low
    return LayerSpec(descriptor, weights, [-middle, weight_bias],
                     [score_scale, weight_scale], [score_shift, weight_shift])


def table_of(spec):
    reduction = spec.descriptor.reduction
    weights = [row if row else [0] * reduction for row in spec.padded(spec.weights)]
    return LayerTable(spec.descriptor, weights,
                      spec.padded(spec.biases), spec.padded(spec.scales), spec.padded(spec.shifts))


@lru_cache(maxsize=None)
def generate():
    """reference network from the seed; returns the layer specs and layer 1's luma-domain biases"""
    source = Source(SEED)
    calibration = [natural(source) for _ in range(CALIBRATION_PATCHES)]
    layers = []

    descriptor = DESCRIPTORS[0]
    weights = layer1_weights(source)
    sums = pre_bias_sums(descriptor, weights, calibration)
    # the array sees luma - 128, so the luma-domain sum is the signed one plus 128 x the weight sum
    luma_sums = [[value + 128 * sum(row) for value in channel_sums]
                 for row, channel_sums in zip(weights, sums)]
    luma_biases, scales, shifts = hidden_parameters(source, luma_sums)
    biases = [bias + 128 * sum(row) for bias, row in zip(luma_biases, weights)]
    layers.append(LayerSpec(descriptor, weights, biases, scales, shifts))
    inputs = [run_layer(table_of(layers[-1]), patch) for patch in calibration]

    for number in (1, 2):
        descriptor = DESCRIPTORS[number]
        weights = dense_weights(source, CHANNELS[number], descriptor.reduction, 30)
        sums = pre_bias_sums(descriptor, weights, inputs)
        biases, scales, shifts = hidden_parameters(source, sums)
        layers.append(LayerSpec(descriptor, weights, biases, scales, shifts))
        inputs = [run_layer(table_of(layers[-1]), source_map) for source_map in inputs]

    descriptor = DESCRIPTORS[3]
    weights = dense_weights(source, CHANNELS[3], descriptor.reduction, 40)
    layers.append(pool_layer(descriptor, weights, inputs))
    return tuple(layers), tuple(luma_biases)


def layers():
    return list(generate()[0])


def luma_biases():
    return list(generate()[1])
