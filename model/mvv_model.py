"""Bit-exact reference model of the MVV vector validator."""

from dataclasses import dataclass

ROWS = 8
LANES = 16
POSITIONS = ROWS * LANES

OFFSETS = (
    (0, 1), (0, 2), (1, 0), (0, 3), (0, 4), (2, 0), (0, 5), (0, 6),
    (3, 0), (0, 7), (0, 8), (4, 0), (1, 1), (1, -1), (2, 2), (2, -2),
)
DEFAULT_OFFSETS = 8

COST_LIMIT = 0xFFFF
EMPTY_ENTRY = 0xFFFF_FFFF
EMPTY_WORD = 0xFFFF_FFFF_FFFF_FFFF
WORDS_PER_DIRECTION = 512


# bit fields
def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


@dataclass(frozen=True)
class Config:
    per_thresh: int = 32
    margin: int = 256
    min_count: int = 2
    lambda_: int = 4
    width: int = 960
    height: int = 540


@dataclass(frozen=True)
class Header:
    x: int
    y: int
    direction: int
    cx: int
    cy: int
    tx: int = 0
    ty: int = 0
    temporal_valid: int = 0


@dataclass(frozen=True)
class Vector:
    vx: int
    vy: int
    confidence: int
    periodic: int
    period_dx: int
    period_dy: int
    x: int
    y: int
    direction: int


# header and vector words
def pack_header(header):
    return (wrap(header.x, 10)
            | wrap(header.y, 10) << 10
            | wrap(header.direction, 1) << 20
            | wrap(header.cx, 10) << 21
            | wrap(header.cy, 10) << 31
            | wrap(header.tx, 11) << 41
            | wrap(header.ty, 11) << 52
            | wrap(header.temporal_valid, 1) << 63)


def unpack_header(word):
    return Header(
        x=field(word, 0, 10),
        y=field(word, 10, 10),
        direction=field(word, 20, 1),
        cx=signed(field(word, 21, 10), 10),
        cy=signed(field(word, 31, 10), 10),
        tx=signed(field(word, 41, 11), 11),
        ty=signed(field(word, 52, 11), 11),
        temporal_valid=field(word, 63, 1),
    )


def pack_vector(vector):
    return (wrap(vector.vx, 11)
            | wrap(vector.vy, 11) << 11
            | wrap(vector.confidence, 8) << 22
            | wrap(vector.periodic, 1) << 30
            | wrap(vector.period_dx, 5) << 32
            | wrap(vector.period_dy, 3) << 37
            | wrap(vector.x, 10) << 40
            | wrap(vector.y, 10) << 50
            | wrap(vector.direction, 1) << 60)


def unpack_vector(word):
    return Vector(
        vx=signed(field(word, 0, 11), 11),
        vy=signed(field(word, 11, 11), 11),
        confidence=field(word, 22, 8),
        periodic=field(word, 30, 1),
        period_dx=signed(field(word, 32, 5), 5),
        period_dy=field(word, 37, 3),
        x=field(word, 40, 10),
        y=field(word, 50, 10),
        direction=field(word, 60, 1),
    )


# surface rows on sp_data
def pack_row(lanes):
    word = 0
    for lane, sad in enumerate(lanes):
        word |= wrap(sad, 16) << (16 * lane)
    return word


def unpack_row(word):
    return [field(word, 16 * lane, 16) for lane in range(LANES)]


def surface_sads(rows):
    """Flatten eight rows (256-bit words or lists of 16 SADs) into raster order."""
    sads = []
    for row in rows:
        lanes = unpack_row(row) if isinstance(row, int) else list(row)
        sads.extend(lanes)
    assert len(sads) == POSITIONS
    return sads


def position(index):
    return index // LANES, index % LANES


# periodicity
def offset_means(sads, n_offsets=DEFAULT_OFFSETS):
    levels = [sad >> 4 for sad in sads]
    means = []
    for dy, dx in OFFSETS[:n_offsets]:
        total = 0
        for r in range(dy, ROWS):
            for c in range(max(0, dx), LANES + min(0, dx)):
                total += abs(levels[r * LANES + c] - levels[(r - dy) * LANES + c - dx])
        means.append(total // ((ROWS - dy) * (LANES - abs(dx))))
    return means


def best_offset(means):
    best = 0
    for k, mean in enumerate(means):
        if mean < means[best]:
            best = k
    return best, means[best]


# minima
def global_minimum(sads):
    best = 0
    for i, sad in enumerate(sads):
        if sad < sads[best]:
            best = i
    return best, sads[best]


def chebyshev(a, b):
    ra, ca = position(a)
    rb, cb = position(b)
    return max(abs(ra - rb), abs(ca - cb))


def ring_minimum(sads, g):
    return min(sad for i, sad in enumerate(sads) if chebyshev(i, g) >= 2)


def neighbours(index):
    r, c = position(index)
    for dr in (-1, 0, 1):
        for dc in (-1, 0, 1):
            if (dr or dc) and 0 <= r + dr < ROWS and 0 <= c + dc < LANES:
                yield (r + dr) * LANES + c + dc


def local_minimum_count(sads):
    return sum(1 for i, sad in enumerate(sads)
               if all(sad < sads[j] for j in neighbours(i)))


# resolver
def candidate(header, index):
    r, c = position(index)
    return (signed(header.cx + c - 8, 11), signed(header.cy + r - 4, 11))


def l1_distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def prediction_distance(vector, predictions):
    present = [p for p in predictions if p is not None]
    if not present:
        return 0
    return min(l1_distance(vector, p) for p in present)


def candidate_cost(sad, distance, lambda_):
    return min(sad + ((lambda_ * distance) >> 2), COST_LIMIT)


def resolve(sads, header, predictions, lambda_):
    best = None
    best_cost = None
    for i, sad in enumerate(sads):
        distance = prediction_distance(candidate(header, i), predictions)
        cost = candidate_cost(sad, distance, lambda_)
        if best is None or cost < best_cost:
            best, best_cost = i, cost
    return best


# decision
def is_periodic(mean, global_min, ring_min, count, config):
    return (mean <= config.per_thresh
            and ring_min - global_min <= config.margin
            and count >= config.min_count)


# line buffer
def make_entry(vector, y):
    return wrap(vector[0], 11) | wrap(vector[1], 11) << 11 | wrap(y, 10) << 22


def entry_vector(entry):
    return (signed(field(entry, 0, 11), 11), signed(field(entry, 11, 11), 11))


def entry_row(entry):
    return field(entry, 22, 10)


class LineBuffer:
    """Both directions' entries of the block row above, two columns to a word."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.words = [[EMPTY_WORD] * WORDS_PER_DIRECTION for _ in range(2)]
        self.pending = [None, None]
        self.writer = [[None] * WORDS_PER_DIRECTION for _ in range(2)]

    def entry(self, direction, x):
        return field(self.words[direction][x >> 1], 32 * (x & 1), 32)

    def prediction(self, direction, x, y):
        if y < 1:
            return None
        entry = self.entry(direction, x)
        if entry_row(entry) != y - 1:
            return None
        return entry_vector(entry)

    def read(self, direction, x, y, width):
        above = self.prediction(direction, x, y)
        above_right = None
        if x + 1 < width:
            above_right = self.prediction(direction, x + 1, y)
        return above, above_right

    def write(self, direction, word, even, odd, sequence):
        self.words[direction][word] = even | odd << 32
        self.writer[direction][word] = sequence

    def record(self, direction, x, y, vector, width, sequence):
        entry = make_entry(vector, y)
        word = x >> 1
        pending = self.pending[direction]

        # flush an even column left behind
        if pending is not None and (pending[0] >> 1 != word or pending[1] != y):
            self.write(direction, pending[0] >> 1, pending[2], EMPTY_ENTRY, sequence)
            pending = None

        if x & 1:
            even = pending[2] if pending is not None else EMPTY_ENTRY
            self.write(direction, word, even, entry, sequence)
            pending = None
        elif x == width - 1:
            self.write(direction, word, entry, EMPTY_ENTRY, sequence)
            pending = None
        else:
            pending = (x, y, entry)
        self.pending[direction] = pending


@dataclass(frozen=True)
class Outcome:
    means: tuple
    offset: int
    mean: int
    g: int
    global_min: int
    ring_min: int
    count: int
    predictions: tuple
    choice: int
    periodic: bool
    word: int


class Validator:
    """State of the block across surfaces: line buffer and last finished surface per direction."""

    def __init__(self, n_offsets=DEFAULT_OFFSETS):
        assert 8 <= n_offsets <= 16
        self.n_offsets = n_offsets
        self.line_buffer = LineBuffer()
        self.reset()

    def reset(self):
        self.line_buffer.reset()
        self.last_finished = [None, None]
        self.sequence = 0
        self.last = None

    def left_prediction(self, header):
        last = self.last_finished[header.direction]
        if last is None or last[0] + 1 != header.x or last[1] != header.y:
            return None
        return last[2]

    def process(self, header, rows, config=Config()):
        if isinstance(header, int):
            header = unpack_header(header)
        sads = surface_sads(rows)

        # first pass
        means = offset_means(sads, self.n_offsets)
        k, mean = best_offset(means)
        g, global_min = global_minimum(sads)
        count = local_minimum_count(sads)
        raw_best = candidate(header, g)

        # predictions
        above, above_right = self.line_buffer.read(header.direction, header.x, header.y,
                                                   config.width)
        temporal = (header.tx, header.ty) if header.temporal_valid else None
        left = self.left_prediction(header)
        self.last_finished[header.direction] = (header.x, header.y, raw_best)
        predictions = (above, above_right, temporal, left)

        # second pass
        ring_min = ring_minimum(sads, g)
        choice = resolve(sads, header, predictions, config.lambda_)

        # decision
        periodic = is_periodic(mean, global_min, ring_min, count, config)
        if periodic:
            vector = candidate(header, choice)
            period_dy, period_dx = OFFSETS[k]
        else:
            vector = raw_best
            period_dy, period_dx = 0, 0
        word = pack_vector(Vector(
            vx=vector[0], vy=vector[1],
            confidence=min(ring_min - global_min, 255),
            periodic=int(periodic),
            period_dx=period_dx, period_dy=period_dy,
            x=header.x, y=header.y, direction=header.direction,
        ))
        self.line_buffer.record(header.direction, header.x, header.y, vector, config.width,
                                self.sequence)

        self.sequence += 1
        self.last = Outcome(tuple(means), k, mean, g, global_min, ring_min, count,
                            predictions, choice, periodic, word)
        return word
