"""Foulard-HDM datapath model"""

from dataclasses import dataclass, field

# lane words
LANES = 4
LANE_SAMPLES = 16
SAMPLE_BITS = 6
TRAINING_PERIOD = 8

# blocks and results
WORD_SYMBOLS = 8
BLOCK_WORDS = 64
BLOCK_STRIDE = 60
BLOCK_SYMBOLS = BLOCK_WORDS * WORD_SYMBOLS
FIRST_OUTPUT = 31
LAST_OUTPUT = 510
RESULT_WORDS = 60
TER_WORDS = 64

# engines as built, and the range the sequencer accepts
ENGINES = 4
MIN_ENGINES = 4
ENGINE_SLOTS = 8

# adaptation and estimator
LMS_DELAY = 8
ESTIMATOR_LAG = 12
RESET_FFE = (0, 0, 0, 256, 0, 0, 0)
CORDIC_ANGLES = (2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5, 3, 1)


@dataclass
class Registers:
    engine_en: int = 0x00FF
    lms_step: int = 1
    env_mid: int = 360
    ring_target: int = 216
    est_shift: int = 6
    est_hold: bool = False
    ofs: int = 0


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sgn(value):
    return 1 if value >= 0 else -1


# Lane words and training

def pack_lane(samples):
    word = 0
    for index, sample in enumerate(samples):
        word |= (sample & 0x3F) << (SAMPLE_BITS * index)
    return word


def unpack_lane(word):
    return [to_signed(word >> (SAMPLE_BITS * index), SAMPLE_BITS) for index in range(LANE_SAMPLES)]


MARKER = pack_lane([31] * LANE_SAMPLES)
FILLER = pack_lane([-32] * LANE_SAMPLES)


def training_words(periods):
    period = [(MARKER,) * LANES] + [(FILLER,) * LANES] * (TRAINING_PERIOD - 1)
    return period * periods


def is_training_word(word):
    return all(lane == MARKER for lane in word) or all(lane == FILLER for lane in word)


def adc_entry(word):
    entry = 0
    for lane, lane_word in enumerate(word):
        entry |= lane_word << (LANE_SAMPLES * SAMPLE_BITS * lane)
    return entry


def align_lanes(lanes):
    """Return the data words of four lane streams, as lane align delivers them."""
    heads = [0] * LANES

    # search for a common marker
    while True:
        if any(heads[lane] >= len(lanes[lane]) for lane in range(LANES)):
            return []
        markers = [lanes[lane][heads[lane]] == MARKER for lane in range(LANES)]
        if all(markers):
            heads = [head + 1 for head in heads]
            break
        for lane in range(LANES):
            if not markers[lane]:
                heads[lane] += 1

    # discard training words
    count = min(len(lanes[lane]) - heads[lane] for lane in range(LANES))
    words = [tuple(lanes[lane][heads[lane] + index] for lane in range(LANES)) for index in range(count)]
    start = 0
    while start < len(words) and is_training_word(words[start]):
        start += 1
    return words[start:]


# Downconverter

def polarization_samples(words, first_lane):
    samples = []
    for word in words:
        samples += unpack_lane(word[first_lane]) + unpack_lane(word[first_lane + 1])
    return samples


def mix(samples):
    signs = (1, -1, -1, 1)
    return [signs[n % 4] * sample for n, sample in enumerate(samples)]


def half_band(mixed):
    def u(n):
        return mixed[n] if n >= 0 else 0

    in_phase = []
    quadrature = []
    for m in range(len(mixed) // 2):
        n = 2 * m
        in_phase.append(sat((-u(n) + 9 * u(n - 2) + 9 * u(n - 4) - u(n - 6) + 8) >> 4, 6))
        quadrature.append(sat(u(n - 3), 6))
    return in_phase, quadrature


def downconvert(words):
    """Return the complex samples (I, Q) of polarizations X and Y."""
    x_samples = half_band(mix(polarization_samples(words, 0)))
    y_samples = half_band(mix(polarization_samples(words, 2)))
    return x_samples, y_samples


def pack_symbol(fields):
    symbol = 0
    for index, value in enumerate(fields):
        symbol |= (value & 0x3F) << (SAMPLE_BITS * index)
    return symbol


def bus_words(x_samples, y_samples):
    (xi, xq), (yi, yq) = x_samples, y_samples
    words = []
    for first in range(0, len(xi) // 2, WORD_SYMBOLS):
        word = 0
        for j in range(WORD_SYMBOLS):
            m = 2 * (first + j)
            fields = (xi[m], xq[m], xi[m + 1], xq[m + 1], yi[m], yq[m], yi[m + 1], yq[m + 1])
            word |= pack_symbol(fields) << (48 * j)
        words.append(word)
    return words


def unpack_bus_word(word):
    """Return the 16 half-symbol samples of a bus word as (IX, QX, IY, QY)."""
    samples = []
    for j in range(WORD_SYMBOLS):
        fields = [to_signed(word >> (48 * j + SAMPLE_BITS * index), SAMPLE_BITS) for index in range(8)]
        samples.append((fields[0], fields[1], fields[4], fields[5]))
        samples.append((fields[2], fields[3], fields[6], fields[7]))
    return samples


# Timing-error word

def gardner(x_samples, y_samples):
    def at(values, m):
        return values[m] if m >= 0 else 0

    errors = []
    for k in range(len(x_samples[0]) // 2):
        total = 0
        for values in (*x_samples, *y_samples):
            total += (at(values, 2 * k - 2) - values[2 * k]) * at(values, 2 * k - 1)
        errors.append(total)
    return errors


def timing_error_words(x_samples, y_samples):
    errors = gardner(x_samples, y_samples)
    group = TER_WORDS * WORD_SYMBOLS
    return [sat(sum(errors[start:start + group]) >> 6, 16)
            for start in range(0, len(errors) - group + 1, group)]


# Angle, slicer and LLR map

def cordic_angle(re, im):
    """Angle of (re, im) in 1/1024 of a turn."""
    if re < 0:
        x, y, base = -4 * re, -4 * im, 8192
    else:
        x, y, base = 4 * re, 4 * im, 0
    z = 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        assert -(1 << 17) <= x < (1 << 17) and -(1 << 17) <= y < (1 << 17)
    return ((((base + z) % 16384) + 8) >> 4) % 1024


def offset_phase(ofs):
    return ((ofs + 32) >> 6) % 1024


def triangle(phase):
    wrapped = ((phase + 512) % 1024) - 512
    return 256 - abs(wrapped)


def soft_symbol(phi, y):
    llr0 = sat(triangle((phi + 128) % 1024) >> 5, 3)
    llr1 = sat(triangle((phi - 128) % 1024) >> 5, 3)
    llr2 = sat((-y - 1) >> 7, 2)
    return ((llr2 & 3) << 6) | ((llr1 & 7) << 3) | (llr0 & 7)


def residual(phi):
    return ((phi + 128) % 256) - 128


# Engine

@dataclass
class SymbolTrace:
    k: int
    z: int
    y: int
    outer: bool
    re: int
    im: int
    theta: int
    phi: int
    ffe: tuple
    dfe: tuple


@dataclass
class BlockResult:
    soft: list
    residual_sum: int


@dataclass
class Engine:
    ffe: list = field(default_factory=lambda: list(RESET_FFE))
    dfe: list = field(default_factory=lambda: [0, 0])

    def run_block(self, words, ofs, registers, trace=None):
        samples = [sample for word in words for sample in unpack_bus_word(word)]
        envelope = [sat(sum(value * value for value in sample) - registers.env_mid, 10) for sample in samples]
        mu = registers.lms_step
        rotation = offset_phase(ofs)

        # Samples before S0 reach the FFE as v = 0, not as -ENV_MID.
        def v(t):
            return envelope[t] if t >= 0 else 0

        def ring(k):
            return 1 if k >= 0 and decisions[k] else -1

        decisions = []
        pending = {}
        soft = []
        residual_sum = 0
        for k in range(LAST_OUTPUT + 1):

            # apply the update from eight symbols back
            update = pending.pop(k - LMS_DELAY, None)
            if update is not None:
                error_sign, input_signs, past = update
                self.ffe = [sat(tap - mu * error_sign * sign, 10) for tap, sign in zip(self.ffe, input_signs)]
                self.dfe = [sat(tap + mu * error_sign * decision, 12) for tap, decision in zip(self.dfe, past)]

            # equalize and decide the ring
            z = sat(sum(tap * v(2 * k - 3 + i) for i, tap in enumerate(self.ffe)) >> 8, 12)
            past = (ring(k - 1), ring(k - 2))
            y = z - self.dfe[0] * past[0] - self.dfe[1] * past[1]
            assert -(1 << 13) <= y < (1 << 13)
            outer = y >= 0
            decisions.append(outer)

            # measure the phase step
            now = samples[2 * k]
            before = samples[2 * k - 2] if k >= 1 else (0, 0, 0, 0)
            re = now[0] * before[0] + now[1] * before[1] + now[2] * before[2] + now[3] * before[3]
            im = now[1] * before[0] - now[0] * before[1] + now[3] * before[2] - now[2] * before[3]
            theta = cordic_angle(re, im)
            phi = (theta - rotation) % 1024
            if trace is not None:
                trace.append(SymbolTrace(k, z, y, outer, re, im, theta, phi, tuple(self.ffe), tuple(self.dfe)))

            if k < FIRST_OUTPUT:
                continue

            # emit and queue the update
            soft.append(soft_symbol(phi, y))
            residual_sum += residual(phi)
            error = y - registers.ring_target if outer else y + registers.ring_target
            input_signs = [sgn(v(2 * k - 3 + i)) for i in range(7)]
            pending[k] = (sgn(error), input_signs, past)

        return BlockResult(soft, residual_sum)


# Offset estimator

@dataclass
class OffsetEstimator:
    ofs: int = 0
    pending: list = field(default_factory=list)

    def publish(self, block, registers):
        due = [total for source, total in self.pending if source <= block - ESTIMATOR_LAG]
        self.pending = [(source, total) for source, total in self.pending if source > block - ESTIMATOR_LAG]
        if not registers.est_hold:
            for total in due:
                self.ofs = (self.ofs + (total >> registers.est_shift)) % 65536
        return self.ofs

    def report(self, block, total):
        self.pending.append((block, total))

    def write(self, value):
        # A register write replaces the estimate and leaves the pending updates queued.
        self.ofs = value % 65536


# Block sequencer and merger

def block_count(data_words):
    return max(0, (data_words - (BLOCK_WORDS - BLOCK_STRIDE)) // BLOCK_STRIDE)


def next_engine(previous, engine_en):
    for step in range(1, ENGINE_SLOTS + 1):
        engine = (previous + step) % ENGINE_SLOTS
        if engine_en >> engine & 1:
            return engine
    return None


def reference_engines(engine_en):
    return [engine for engine in range(ENGINE_SLOTS) if engine_en >> engine & 1][:2]


def result_words(soft):
    words = []
    for first in range(0, len(soft), WORD_SYMBOLS):
        word = 0
        for j, symbol in enumerate(soft[first:first + WORD_SYMBOLS]):
            word |= symbol << (8 * j)
        words.append(word)
    return words


@dataclass
class BlockRecord:
    index: int
    engine: object
    dropped: bool
    reference: bool
    ofs: int
    residual_sum: object = None
    words: list = field(default_factory=list)


@dataclass
class StreamResult:
    blocks: list
    ter: list

    @property
    def fec(self):
        return [word for block in self.blocks if not block.dropped for word in block.words]


def run_stream(data_words, registers=None, engines=ENGINES, unavailable=frozenset()):
    """Model one stream of data words from reset.

    Blocks in ``unavailable`` found their engine's next bank or result slot
    still busy. That depends on cycle timing, so the caller states it.
    """
    if not MIN_ENGINES <= engines <= ENGINE_SLOTS:
        raise ValueError(f"engine count {engines} outside {MIN_ENGINES} to {ENGINE_SLOTS}")
    registers = registers or Registers()
    engine_en = registers.engine_en & ((1 << engines) - 1)
    x_samples, y_samples = downconvert(data_words)
    bus = bus_words(x_samples, y_samples)
    ter = timing_error_words(x_samples, y_samples)

    units = [Engine() for _ in range(engines)]
    estimator = OffsetEstimator(registers.ofs)
    references = reference_engines(engine_en)
    previous = ENGINE_SLOTS - 1
    filling = None
    blocks = []
    for n in range(block_count(len(bus))):
        ofs = estimator.publish(n, registers)
        engine = next_engine(previous, engine_en)
        if engine is None:
            blocks.append(BlockRecord(n, None, True, False, ofs))
            continue
        previous = engine

        # drop when the engine is busy
        if engine == filling or n in unavailable:
            blocks.append(BlockRecord(n, engine, True, False, ofs))
            filling = None
            continue
        filling = engine

        reference = engine in references
        result = units[engine].run_block(bus[BLOCK_STRIDE * n:BLOCK_STRIDE * n + BLOCK_WORDS], ofs, registers)
        if reference:
            estimator.report(n, result.residual_sum)
        blocks.append(BlockRecord(n, engine, False, reference, ofs, result.residual_sum,
                                  result_words(result.soft)))
    return StreamResult(blocks, ter)
