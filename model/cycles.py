from math import ceil

# array timing: a tile's period is its reduction length plus this
TILE_EXTRA = 8
# weight and bias word turn between tiles
TILE_OVERHEAD = 1
# flush length is this plus COLUMNS
FLUSH_BASE = 8
PRELOAD_WAVE = 1
DRAIN_LATENCY = 7
# last write of a layer to the next layer's first operand at the ports,
# after the wave has crossed all COLUMNS: one write cycle, one read, two of read latency
LAYER_OVERHEAD = 11
# a queue layer fills its four-row buffer before each output row, one image row a cycle
QUEUE_READ_LATENCY = 2
# slot hand-off and pool write
PATCH_OVERHEAD = 4

COLUMN_RANGE = range(3, 11)


def required(columns):
    return 65536 // columns


def tiles(descriptor, columns):
    return descriptor.out_height * ceil(descriptor.out_width / columns) * descriptor.out_groups


def layer_cycles(descriptor, columns):
    period = descriptor.reduction + TILE_EXTRA + TILE_OVERHEAD
    cycles = tiles(descriptor, columns) * period
    if descriptor.from_queue:
        cycles += descriptor.out_height * (descriptor.kernel + QUEUE_READ_LATENCY)
    else:
        cycles += LAYER_OVERHEAD + columns
    return cycles


def patch_cycles(descriptors, columns):
    cycles = FLUSH_BASE + columns + PRELOAD_WAVE + PATCH_OVERHEAD
    cycles += sum(layer_cycles(descriptor, columns) for descriptor in descriptors)
    cycles += columns + 1 + DRAIN_LATENCY
    return cycles


def table(descriptors):
    lines = ["columns  tiles  estimate  required  share"]
    for columns in COLUMN_RANGE:
        count = sum(tiles(descriptor, columns) for descriptor in descriptors)
        estimate = patch_cycles(descriptors, columns)
        limit = required(columns)
        lines.append("%7d  %5d  %8d  %8d  %4d%%" % (columns, count, estimate, limit,
                                                  round(100 * estimate / limit)))
    return "\n".join(lines)
