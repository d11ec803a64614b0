import random

TILES = 4
SPINS_PER_TILE = 64
SPINS = TILES * SPINS_PER_TILE
SLOTS = 256
ROWS = SPINS + SLOTS
GROUPS = SPINS_PER_TILE // 16
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def noise_step(x):
    x ^= (x << 13) & MASK64
    x ^= x >> 7
    x ^= (x << 17) & MASK64
    return x


def pick_step(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def sign(bit):
    return 1 if bit else -1


class Problem:
    """Couplings as the tiles hold them: coupling[tile][row][spin], 4-bit signed."""

    def __init__(self):
        self.coupling = [[[0] * SPINS_PER_TILE for _ in range(ROWS)] for _ in range(TILES)]

    def get(self, destination, row):
        return self.coupling[destination // SPINS_PER_TILE][row][destination % SPINS_PER_TILE]

    def set(self, destination, row, value):
        assert -8 <= value <= 7
        self.coupling[destination // SPINS_PER_TILE][row][destination % SPINS_PER_TILE] = value

    def words(self):
        """AXI coupling words in address order: tile, row, word."""
        out = []
        for tile in range(TILES):
            for row in range(ROWS):
                for word in range(SPINS_PER_TILE // 8):
                    value = 0
                    for k in range(8):
                        value |= (self.coupling[tile][row][8 * word + k] & 0xF) << (4 * k)
                    out.append(value)
        return out


class Setup:
    def __init__(self):
        self.bias = [0] * SPINS
        self.spins = [0] * SPINS
        self.boundary = [0] * SLOTS
        self.noise_seed = [0] * TILES
        self.pick_seed = [0] * TILES
        self.top_seed = 0
        self.schedule = [(0, 0)] * 16
        self.step_count = 0
        self.initial_energy = 0
        self.capture_mode = 0
        self.die_number = 0
        self.control = 0


class Trial:
    __slots__ = ("flip", "spin", "value", "delta", "running", "best", "captured", "candidates")

    def __init__(self):
        self.flip = False
        self.spin = 0
        self.value = 0
        self.delta = 0
        self.running = 0
        self.best = 0
        self.captured = False
        self.candidates = 0


class Die:
    """One die with its link disabled, or with corrections given per trial."""

    def __init__(self, problem, setup, top_advance_always=False):
        self.problem = problem
        self.setup = setup
        self.top_advance_always = top_advance_always
        self.field = [wrap(b, 20) for b in setup.bias]
        self.spins = list(setup.spins)
        self.boundary = list(setup.boundary)
        self.noise = list(setup.noise_seed)
        self.pick = list(setup.pick_seed)
        self.top = setup.top_seed
        self.running = wrap(setup.initial_energy, 32)
        self.best = self.running
        self.best_spins = list(self.spins)
        self.trials = []
        self.flip_count = 0
        self.correction_count = 0
        self.threshold = [[0] * SPINS_PER_TILE for _ in range(TILES)]
        self.tie = [[0] * SPINS_PER_TILE for _ in range(TILES)]
        self.sweep_fields = None

    # TEMPERATURES
    def temperatures(self):
        out = []
        last_of_step = []
        for trials, temperature in self.setup.schedule[: self.setup.step_count]:
            for n in range(trials):
                out.append(temperature)
                last_of_step.append(n == trials - 1)
        return out, last_of_step

    # FIELD UPDATES
    def add_row(self, row, factor):
        for destination in range(SPINS):
            j = self.problem.get(destination, row)
            if j:
                self.field[destination] = wrap(self.field[destination] + factor * j, 20)

    def source_bit(self, row):
        return self.spins[row] if row < SPINS else self.boundary[row - SPINS]

    def correct(self, slot, value):
        if self.boundary[slot] == value:
            return
        self.boundary[slot] = value
        self.add_row(SPINS + slot, 2 * sign(value))
        self.correction_count += 1

    # THRESHOLD FILL
    def fill(self, temperature):
        for tile in range(TILES):
            x = self.noise[tile]
            for j in range(8):
                x = noise_step(x)
                for m in range(8):
                    r = (x >> (8 * m)) & 0xFF
                    self.threshold[tile][8 * j + m] = (temperature * r) >> 8
                    self.tie[tile][8 * j + m] = r & 1
            self.noise[tile] = x

    # ACCEPT AND SELECT
    def tile_candidate(self, tile):
        self.pick[tile] = pick_step(self.pick[tile])
        state = self.pick[tile]
        accepted = []
        for i in range(SPINS_PER_TILE):
            g = tile * SPINS_PER_TILE + i
            e = 2 * sign(self.spins[g]) * self.field[g]
            t = self.threshold[tile][i]
            accepted.append(e < t or (e == 0 and self.tie[tile][i] == 1))
        winners = []
        for group in range(GROUPS):
            offset = (state >> (4 * group)) & 0xF
            winner = None
            for j in range(16):
                index = 16 * group + (offset + j) % 16
                if accepted[index]:
                    winner = index
                    break
            winners.append(winner)
        p = (state >> 16) & 3
        for j in range(GROUPS):
            winner = winners[(p + j) % GROUPS]
            if winner is not None:
                return winner
        return None

    def top_pick(self, candidates):
        if any(c is not None for c in candidates) or self.top_advance_always:
            self.top = pick_step(self.top)
        if all(c is None for c in candidates):
            return None
        q = self.top & 3
        for j in range(TILES):
            tile = (q + j) % TILES
            if candidates[tile] is not None:
                return tile * SPINS_PER_TILE + candidates[tile]
        return None

    # FLIP AND CAPTURE
    def flip(self, spin):
        delta = 2 * sign(self.spins[spin]) * self.field[spin]
        self.spins[spin] ^= 1
        self.add_row(spin, 2 * sign(self.spins[spin]))
        self.running = wrap(self.running + delta, 32)
        self.flip_count += 1
        return delta

    def capture(self):
        self.best = self.running
        self.best_spins = list(self.spins)

    # RUN
    def run(self, corrections=None):
        """corrections maps a trial index to (slot, value) pairs applied before its accept stage."""
        corrections = corrections or {}
        temperatures, last_of_step = self.temperatures()
        for row in range(ROWS):
            self.add_row(row, sign(self.source_bit(row)))
            if row == 0:
                self.fill(temperatures[0] if temperatures else 0)
        self.sweep_fields = list(self.field)

        for n, temperature in enumerate(temperatures):
            for slot, value in corrections.get(n, ()):
                self.correct(slot, value)
            record = Trial()
            candidates = [self.tile_candidate(tile) for tile in range(TILES)]
            record.candidates = sum(c is not None for c in candidates)
            picked = self.top_pick(candidates)
            following = temperatures[n + 1] if n + 1 < len(temperatures) else temperature
            self.fill(following)
            if picked is not None:
                record.flip = True
                record.spin = picked
                record.delta = self.flip(picked)
                record.value = self.spins[picked]
                if self.setup.capture_mode == 0 and self.running < self.best:
                    self.capture()
                    record.captured = True
            if self.setup.capture_mode == 1 and last_of_step[n]:
                self.capture()
                record.captured = True
            record.running = self.running
            record.best = self.best
            self.trials.append(record)
        return self


def energy(problem, bias, spins, boundary):
    """Energy of one die with the boundary spins held fixed; couplings must be symmetric."""
    total = 0
    for a in range(SPINS):
        external = bias[a]
        for k in range(SLOTS):
            external += problem.get(a, SPINS + k) * sign(boundary[k])
        total -= external * sign(spins[a])
        for b in range(a + 1, SPINS):
            total -= problem.get(a, b) * sign(spins[a]) * sign(spins[b])
    return total


def fields(problem, bias, spins, boundary):
    out = []
    for destination in range(SPINS):
        h = bias[destination]
        for row in range(ROWS):
            source = spins[row] if row < SPINS else boundary[row - SPINS]
            h += problem.get(destination, row) * sign(source)
        out.append(wrap(h, 20))
    return out


def local_minimum(problem, bias, spins, boundary):
    spins = list(spins)
    while True:
        h = fields(problem, bias, spins, boundary)
        unhappy = [i for i in range(SPINS) if 2 * sign(spins[i]) * h[i] < 0]
        if not unhappy:
            return spins
        spins[unhappy[0]] ^= 1


def random_problem(seed, degree=6, boundary_degree=2, magnitude=7):
    rng = random.Random(seed)
    problem = Problem()
    for a in range(SPINS):
        while sum(1 for b in range(SPINS) if problem.get(a, b)) < degree:
            b = rng.randrange(SPINS)
            if b == a or problem.get(a, b):
                continue
            j = rng.choice([v for v in range(-magnitude, magnitude + 1) if v])
            problem.set(a, b, j)
            problem.set(b, a, j)
        for _ in range(boundary_degree):
            slot = rng.randrange(SLOTS)
            problem.set(a, SPINS + slot, rng.choice([v for v in range(-magnitude, magnitude + 1) if v]))
    return problem
