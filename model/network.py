from dataclasses import dataclass, field
from operator import mul

WEIGHT_WORDS = 1024
DESCRIPTOR_SLOTS = 8
MAXIMUM_SHIFT = 48
QUEUE_SIZE = 32
MASK32 = (1 << 32) - 1


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


def requantize(accumulator, scale, shift, relu):
    assert -(1 << 31) <= accumulator < (1 << 31)
    assert 0 <= scale < (1 << 16)
    shift = min(shift, MAXIMUM_SHIFT)
    product = accumulator * scale
    rounded = product + ((1 << shift) >> 1)
    assert -(1 << 48) <= rounded < (1 << 48)
    result = rounded >> shift
    if relu:
        result = max(result, 0)
    return result


def queue_operand(luma):
    return wrap(luma ^ 0x80, 8)


@dataclass
class Descriptor:
    kernel: int = 1
    stride: int = 1
    pad: int = 0
    relu: int = 0
    from_queue: int = 0
    to_pool: int = 0
    in_width: int = 1
    in_height: int = 1
    out_width: int = 1
    out_height: int = 1
    in_groups: int = 1
    out_groups: int = 1
    weight_base: int = 0
    param_base: int = 0

    def words(self):
        return [
            self.kernel | self.stride << 4 | self.pad << 8 | self.relu << 9
            | self.from_queue << 10 | self.to_pool << 11,
            self.in_width | self.in_height << 8 | self.out_width << 16 | self.out_height << 24,
            self.in_groups | self.out_groups << 8,
            self.weight_base | self.param_base << 16,
        ]

    @classmethod
    def decode(cls, words):
        return cls(
            kernel=words[0] & 0xF,
            stride=words[0] >> 4 & 0xF,
            pad=words[0] >> 8 & 1,
            relu=words[0] >> 9 & 1,
            from_queue=words[0] >> 10 & 1,
            to_pool=words[0] >> 11 & 1,
            in_width=words[1] & 0x3F,
            in_height=words[1] >> 8 & 0x3F,
            out_width=words[1] >> 16 & 0x3F,
            out_height=words[1] >> 24 & 0x3F,
            in_groups=words[2] & 0x1F,
            out_groups=words[2] >> 8 & 0x1F,
            weight_base=words[3] & 0x3FF,
            param_base=words[3] >> 16 & 0x3FF,
        )

    @property
    def input_channels(self):
        return 1 if self.from_queue else 8 * self.in_groups

    @property
    def reduction(self):
        return self.kernel * self.kernel * self.input_channels

    def elements(self):
        groups = 1 if self.from_queue else self.in_groups
        channels = 1 if self.from_queue else 8
        return [(ky, kx, group, channel)
                for ky in range(self.kernel)
                for kx in range(self.kernel)
                for group in range(groups)
                for channel in range(channels)]


def validate(descriptors):
    """raise ValueError where a network lies outside the specified ranges"""
    if not 1 <= len(descriptors) <= DESCRIPTOR_SLOTS:
        raise ValueError("LAYERS must be 1 to 8")
    for number, descriptor in enumerate(descriptors, 1):
        where = "layer %d: " % number
        if not 1 <= descriptor.kernel <= 4:
            raise ValueError(where + "KERNEL out of range")
        if not 1 <= descriptor.stride <= 4:
            raise ValueError(where + "STRIDE out of range")
        if not (1 <= descriptor.out_width <= 8 and 1 <= descriptor.out_height <= 8):
            raise ValueError(where + "output size out of range")
        if not 1 <= descriptor.out_groups <= 16:
            raise ValueError(where + "OUT_GROUPS out of range")
        if descriptor.from_queue:
            if (descriptor.in_width, descriptor.in_height) != (QUEUE_SIZE, QUEUE_SIZE):
                raise ValueError(where + "a queue layer must give a 32x32 input")
        else:
            if not (1 <= descriptor.in_width <= 8 and 1 <= descriptor.in_height <= 8):
                raise ValueError(where + "input size out of range")
            if not 1 <= descriptor.in_groups <= 16:
                raise ValueError(where + "IN_GROUPS out of range")
            if number == 1:
                raise ValueError(where + "the first layer must read the queue")
            previous = descriptors[number - 2]
            if (descriptor.in_width, descriptor.in_height, descriptor.in_groups) != (
                    previous.out_width, previous.out_height, previous.out_groups):
                raise ValueError(where + "input does not match the previous layer's output")
        if bool(descriptor.to_pool) != (number == len(descriptors)):
            raise ValueError(where + "TO_POOL must be set on the last layer only")
        last_weight = descriptor.weight_base + descriptor.out_groups * descriptor.reduction
        if last_weight > WEIGHT_WORDS:
            raise ValueError(where + "weights run past the weight memory")
        if descriptor.param_base + 8 * descriptor.out_groups > WEIGHT_WORDS:
            raise ValueError(where + "parameter blocks run past the weight memory")


@dataclass
class LayerSpec:
    descriptor: Descriptor
    weights: list
    biases: list
    scales: list
    shifts: list

    def padded(self, values):
        return list(values) + [0] * (8 * self.descriptor.out_groups - len(values))

    def store(self, memory):
        descriptor = self.descriptor
        reduction = descriptor.reduction
        weights = self.padded(self.weights)
        weights = [row if row else [0] * reduction for row in weights]
        biases = self.padded(self.biases)
        scales = self.padded(self.scales)
        shifts = self.padded(self.shifts)
        written = []
        for group in range(descriptor.out_groups):
            for element in range(reduction):
                word = 0
                for row in range(8):
                    word |= (weights[8 * group + row][element] & 0xFF) << (8 * row)
                written.append((descriptor.weight_base + group * reduction + element, word))
            block = [0] * 8
            for row in range(8):
                channel = 8 * group + row
                block[row // 2] |= (biases[channel] & MASK32) << (32 * (row % 2))
                block[4 + row // 4] |= (scales[channel] & 0xFFFF) << (16 * (row % 4))
                block[6] |= (shifts[channel] & 0x3F) << (8 * row)
            for offset, word in enumerate(block):
                written.append((descriptor.param_base + 8 * group + offset, word))
        for address, word in written:
            if memory[address] is not None:
                raise ValueError("weight word %d written twice" % address)
            memory[address] = word


def memory_image(layers):
    memory = [None] * WEIGHT_WORDS
    for layer in layers:
        layer.store(memory)
    return [0 if word is None else word for word in memory]


@dataclass
class LayerTable:
    descriptor: Descriptor
    weights: list = field(default_factory=list)
    biases: list = field(default_factory=list)
    scales: list = field(default_factory=list)
    shifts: list = field(default_factory=list)

    @classmethod
    def load(cls, memory, descriptor):
        table = cls(descriptor)
        reduction = descriptor.reduction
        for group in range(descriptor.out_groups):
            words = [memory[descriptor.weight_base + group * reduction + element]
                     for element in range(reduction)]
            block = memory[descriptor.param_base + 8 * group:descriptor.param_base + 8 * group + 8]
            for row in range(8):
                table.weights.append([wrap(word >> (8 * row), 8) for word in words])
                table.biases.append(wrap(block[row // 2] >> (32 * (row % 2)), 32))
                table.scales.append(block[4 + row // 4] >> (16 * (row % 4)) & 0xFFFF)
                table.shifts.append(block[6] >> (8 * row) & 0x3F)
        return table


class Network:
    def __init__(self, memory, descriptor_words, layers):
        self.descriptors = [Descriptor.decode(descriptor_words[4 * n:4 * n + 4])
                            for n in range(layers)]
        validate(self.descriptors)
        self.tables = [LayerTable.load(memory, descriptor) for descriptor in self.descriptors]

    @classmethod
    def from_layers(cls, layers):
        words = []
        for layer in layers:
            words += layer.descriptor.words()
        words += [0] * (4 * DESCRIPTOR_SLOTS - len(words))
        return cls(memory_image(layers), words, len(layers))

    def score(self, patch, trace=None):
        source = patch
        for table in self.tables:
            source = run_layer(table, source)
            if trace is not None:
                trace.append(source)
        return source


def gather(descriptor, source, out_y, out_x):
    vector = []
    for ky, kx, group, channel in descriptor.elements():
        in_y = out_y * descriptor.stride + ky - descriptor.pad
        in_x = out_x * descriptor.stride + kx - descriptor.pad
        if not (0 <= in_y < descriptor.in_height and 0 <= in_x < descriptor.in_width):
            vector.append(0)
        elif descriptor.from_queue:
            vector.append(queue_operand(source[in_y][in_x]))
        else:
            vector.append(source[in_y][in_x][8 * group + channel])
    return vector


def accumulate(table, channel, vector):
    return wrap(table.biases[channel] + sum(map(mul, table.weights[channel], vector)), 32)


def run_layer(table, source):
    descriptor = table.descriptor
    if descriptor.to_pool:
        vector = gather(descriptor, source, 0, 0)
        score, weight = (requantize(accumulate(table, channel, vector), table.scales[channel],
                                    table.shifts[channel], descriptor.relu)
                         for channel in (0, 1))
        return saturate(score, -32768, 32767), saturate(weight, 0, 255)
    output = []
    for out_y in range(descriptor.out_height):
        row = []
        for out_x in range(descriptor.out_width):
            vector = gather(descriptor, source, out_y, out_x)
            row.append([saturate(requantize(accumulate(table, channel, vector),
                                            table.scales[channel], table.shifts[channel],
                                            descriptor.relu), -128, 127)
                        for channel in range(8 * descriptor.out_groups)])
        output.append(row)
    return output


def activation_words(output, out_groups):
    """layer output as activation memory words, address {g, y, x}"""
    words = {}
    for y, row in enumerate(output):
        for x, channels in enumerate(row):
            for group in range(out_groups):
                word = 0
                for lane in range(8):
                    word |= (channels[8 * group + lane] & 0xFF) << (8 * lane)
                words[group << 6 | y << 3 | x] = word
    return words
