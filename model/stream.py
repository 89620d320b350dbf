from dataclasses import dataclass

PACKET_BEATS = 65
MASK32 = (1 << 32) - 1


@dataclass
class Header:
    frame: int
    index: int
    last: int
    spare: int = 0

    def beat(self):
        return (self.spare << 41 | self.last << 40 | (self.index & 0xFF) << 32
                | (self.frame & MASK32)) & ((1 << 128) - 1)

    @classmethod
    def decode(cls, data):
        return cls(data & MASK32, data >> 32 & 0xFF, data >> 40 & 1, data >> 41)


def pixel_beats(patch):
    beats = []
    for number in range(64):
        row = patch[number // 2]
        half = number % 2
        data = 0
        for lane in range(16):
            data |= (row[16 * half + lane] & 0xFF) << (8 * lane)
        beats.append(data)
    return beats


def packet(header, patch):
    data = [header.beat()] + pixel_beats(patch)
    return [(int(number == len(data) - 1), word) for number, word in enumerate(data)]


def unpack(beats):
    patch = [[0] * 32 for _ in range(32)]
    for number, data in enumerate(beats):
        for lane in range(16):
            patch[number // 2][16 * (number % 2) + lane] = data >> (8 * lane) & 0xFF
    return patch


@dataclass
class Parsed:
    packets: list
    drops: int
    pending: int


def parse(beats):
    """split a stream at tlast; only a run of exactly 65 beats is a packet"""
    packets = []
    drops = 0
    run = []
    for last, data in beats:
        run.append(data)
        if last:
            if len(run) == PACKET_BEATS:
                packets.append((Header.decode(run[0]), unpack(run[1:])))
            else:
                drops += 1
            run = []
    return Parsed(packets, drops, len(run))
