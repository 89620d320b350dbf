from dataclasses import dataclass, field

RING_ENTRIES = 128
MASK32 = (1 << 32) - 1
# sums, dividend, magnitude and the 16 division steps after the second walk's m + 4 cycles
SECOND_WALK_EXTRA = 23


def pack_entry(frame, index, score, weight):
    return (frame & MASK32) | (index & 0xFF) << 32 | (score & 0xFFFF) << 40 | (weight & 0xFF) << 56


def unpack_entry(entry):
    score = entry >> 40 & 0xFFFF
    if score & 0x8000:
        score -= 1 << 16
    return entry & MASK32, entry >> 32 & 0xFF, score, entry >> 56 & 0xFF


def pack_score(frame, score, frames, cut, zero):
    return ((frame & MASK32) | (score & 0xFFFF) << 32 | (frames & 0xFF) << 48
            | int(cut) << 56 | int(zero) << 57)


def unpack_score(word):
    score = word >> 32 & 0xFFFF
    if score & 0x8000:
        score -= 1 << 16
    return {"frame": word & MASK32, "score": score, "frames": word >> 48 & 0xFF,
            "cut": word >> 56 & 1, "zero": word >> 57 & 1}


@dataclass
class Pool:
    ring: list = field(default_factory=lambda: [0] * RING_ENTRIES)
    pointer: int = 0
    written: int = 0
    results: list = field(default_factory=list)
    scores: list = field(default_factory=list)
    delays: list = field(default_factory=list)

    def add(self, header, score, weight, window, weighted_only=0):
        entry = pack_entry(header.frame, header.index, score, weight)
        self.ring[self.pointer] = entry
        self.pointer = (self.pointer + 1) % RING_ENTRIES
        self.written += 1
        self.results.append(entry)
        if header.last:
            word, delay = self.window_score(header.frame, window, weighted_only)
            self.scores.append(word)
            self.delays.append(delay)

    def held(self):
        count = min(self.written, RING_ENTRIES)
        return [unpack_entry(self.ring[(self.pointer - 1 - age) % RING_ENTRIES])
                for age in range(count)]

    def window_score(self, frame, window, weighted_only=0):
        """score word, and the cycles by which a second walk delays it against release 1.1"""
        window = window & 0xFF or 1
        kept = []
        reached_oldest = True
        checked = 0
        for entry in self.held():
            checked += 1
            if (frame - entry[0]) & MASK32 < window:
                kept.append(entry)
            else:
                reached_oldest = False
                break

        cut = reached_oldest and self.written > RING_ENTRIES
        if cut:
            oldest = kept[-1][0]
            while kept and kept[-1][0] == oldest:
                kept.pop()

        frames = sum(1 for age, entry in enumerate(kept)
                     if age == 0 or entry[0] != kept[age - 1][0])
        if not kept:
            return pack_score(frame, 0, frames, cut, True), 0
        numerator = sum(score * weight for _, _, score, weight in kept)
        denominator = sum(weight for _, _, _, weight in kept)
        if denominator == 0 and weighted_only:
            # CONTROL.WEIGHTED_ONLY keeps release 1.1's word and timing
            return pack_score(frame, 0, frames, cut, True), 0
        if denominator == 0:
            # weights that sum to zero give the plain mean of the kept scores, still flagged
            count = len(kept)
            total = sum(score for _, _, score, _ in kept)
            return (pack_score(frame, (2 * total + count) // (2 * count), frames, cut, True),
                    SECOND_WALK_EXTRA + checked)
        mean = (2 * numerator + denominator) // (2 * denominator)
        return pack_score(frame, mean, frames, cut, False), 0
