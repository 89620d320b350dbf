SIZE = 32


def clamp_luma(value):
    return max(0, min(255, value))


def blank(value=0):
    return [[value] * SIZE for _ in range(SIZE)]


def triangle(phase, period):
    position = phase % period
    return abs(2 * position - period) * 256 // period - 128


def gradient(source):
    base = source.between(40, 215)
    slope_x = source.between(-28, 28)
    slope_y = source.between(-28, 28)
    noise = source.between(1, 4)
    return [[clamp_luma(base + (slope_x * (2 * x - 31) + slope_y * (2 * y - 31)) // 16
                        + source.between(-noise, noise))
             for x in range(SIZE)] for y in range(SIZE)]


def edge(source):
    while True:
        direction_x = source.between(-8, 8)
        direction_y = source.between(-8, 8)
        if direction_x or direction_y:
            break
    length = abs(direction_x) + abs(direction_y)
    offset = source.between(-12, 12) * length
    width = length * source.between(1, 5)
    dark = source.between(10, 120)
    light = source.between(dark + 40, 250)
    noise = source.between(1, 5)
    patch = blank()
    for y in range(SIZE):
        for x in range(SIZE):
            distance = direction_x * (2 * x - 31) + direction_y * (2 * y - 31) - offset
            ramp = max(0, min(256, (distance + width) * 128 // width))
            patch[y][x] = clamp_luma(dark + (light - dark) * ramp // 256
                                     + source.between(-noise, noise))
    return patch


def texture(source):
    base = source.between(60, 190)
    waves = []
    for _ in range(2):
        waves.append((source.between(-5, 5), source.between(-5, 5),
                      source.between(6, 24), source.between(10, 55)))
    noise = source.between(3, 10)
    patch = blank()
    for y in range(SIZE):
        for x in range(SIZE):
            value = base + source.between(-noise, noise)
            for step_x, step_y, period, amplitude in waves:
                value += amplitude * triangle(step_x * x + step_y * y + 97, period) // 128
            patch[y][x] = clamp_luma(value)
    return patch


def blobs(source):
    background = source.between(20, 120)
    spots = []
    for _ in range(source.between(2, 4)):
        spots.append((source.between(0, 31), source.between(0, 31),
                      source.between(3, 9) ** 2, source.between(60, 160)))
    noise = source.between(1, 4)
    patch = blank()
    for y in range(SIZE):
        for x in range(SIZE):
            value = background + source.between(-noise, noise)
            for centre_x, centre_y, radius_squared, amplitude in spots:
                distance = (x - centre_x) ** 2 + (y - centre_y) ** 2
                value += amplitude * max(0, radius_squared - distance) // radius_squared
            patch[y][x] = clamp_luma(value)
    return patch


def bright(source):
    base = source.between(180, 240)
    slope = source.between(-12, 12)
    period = source.between(5, 16)
    amplitude = source.between(8, 30)
    patch = blank()
    for y in range(SIZE):
        for x in range(SIZE):
            value = (base + slope * (2 * y - 31) // 16
                     + amplitude * triangle(x + 2 * y, period) // 128 + source.between(-3, 3))
            patch[y][x] = clamp_luma(value)
    return patch


def dark(source):
    base = source.between(8, 50)
    noise = source.between(2, 8)
    return [[clamp_luma(base + source.between(-noise, noise)) for _ in range(SIZE)]
            for _ in range(SIZE)]


KINDS = {
    "gradient": gradient,
    "edge": edge,
    "texture": texture,
    "blobs": blobs,
    "bright": bright,
    "dark": dark,
}


def natural(source, kind=None):
    if kind is None:
        kind = source.choice(sorted(KINDS))
    return KINDS[kind](source)


def flat(value):
    return blank(value)


def with_block(source, block, filler="texture"):
    """natural patch whose top-left 4x4 block is replaced by the given 16 values"""
    patch = natural(source, filler)
    for index, value in enumerate(block):
        patch[index // 4][index % 4] = value
    return patch
