MASK64 = (1 << 64) - 1


class Source:
    """splitmix64, so every generated value is reproducible from its seed alone"""

    def __init__(self, seed):
        self.state = seed & MASK64

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
        return value ^ (value >> 31)

    def below(self, count):
        limit = ((1 << 64) // count) * count
        while True:
            value = self.next64()
            if value < limit:
                return value % count

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def spread(self, width):
        # sum of three uniform draws: a bell-shaped integer in -width..width
        return sum(self.between(-width, width) for _ in range(3)) // 3

    def choice(self, items):
        return items[self.below(len(items))]

    def fork(self):
        return Source(self.next64())
