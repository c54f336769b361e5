"""Bit-exact reference model of the hamartia-fbc tile compressor."""

from dataclasses import dataclass, field

TILE_BITS = 4096
WORD_BITS = 128
TILE_WORDS = TILE_BITS // WORD_BITS
HEADER_BITS = 4
BEATS_PER_TILE = 64
BLOCKS_PER_TILE = 8
GROUPS_PER_BLOCK = 10
GROUPS_PER_TILE = BLOCKS_PER_TILE * GROUPS_PER_BLOCK
MEAN_BITS = 6
ESCAPE_PREFIX = 5
ESCAPE_BITS = 10
MAX_GROUP_BITS = 127
MIN_STEPS = 2
MAX_STEPS = 6

LUMA, ALPHA, CHROMA = 0, 1, 2
GROUP_CLASS = (LUMA, ALPHA, LUMA, ALPHA, LUMA, ALPHA, LUMA, ALPHA, CHROMA, CHROMA)
SCALE_SHIFT = {LUMA: 4, ALPHA: 4, CHROMA: 7}
RESIDUAL_RANGE = {LUMA: (-254, 253), ALPHA: (-254, 253), CHROMA: (-2028, 2028)}


# step table

@dataclass(frozen=True)
class Step:
    scale: int
    k_luma: int
    k_alpha: int
    k_chroma: int

    def __post_init__(self):
        assert 0 <= self.scale <= 255
        assert all(0 <= k <= 7 for k in (self.k_luma, self.k_alpha, self.k_chroma))

    def k(self, cls):
        return (self.k_luma, self.k_alpha, self.k_chroma)[cls]

    def register(self):
        return self.scale | self.k_luma << 8 | self.k_alpha << 12 | self.k_chroma << 16

    @classmethod
    def from_register(cls, value):
        return cls(value & 0xFF, (value >> 8) & 7, (value >> 12) & 7, (value >> 16) & 7)


COARSEST = Step(1, 0, 0, 0)
DEFAULT_PROGRAMMED = (
    Step(128, 3, 2, 3),
    Step(64, 2, 1, 2),
    Step(32, 1, 1, 1),
    Step(16, 1, 0, 1),
    Step(8, 0, 0, 0),
)


def step_table(programmed):
    """Full table: the programmed entries, finest first, then the constant coarsest entry."""
    table = list(programmed) + [COARSEST]
    assert MIN_STEPS <= len(table) <= MAX_STEPS
    return table


def default_table(num_steps):
    assert MIN_STEPS <= num_steps <= MAX_STEPS
    return step_table(DEFAULT_PROGRAMMED[:num_steps - 1])


# color transform

def unpack_beat(data):
    """Pixels (R, G, B, A) of one quad: top left, top right, bottom left, bottom right."""
    pixels = []
    for p in range(4):
        word = (data >> (32 * p)) & 0xFFFFFFFF
        pixels.append(tuple((word >> (8 * c)) & 0xFF for c in range(4)))
    return pixels


def pack_beat(pixels):
    data = 0
    for p, (r, g, b, a) in enumerate(pixels):
        data |= (r | g << 8 | b << 16 | a << 24) << (32 * p)
    return data


def ycocg(r, g, b):
    co = r - b
    t = b + (co >> 1)
    cg = g - t
    y = t + (cg >> 1)
    return y, co, cg


def quad_samples(data):
    """Luma and alpha of the four pixels, and the quad's Co and Cg sums."""
    luma, alpha = [], []
    co_sum = cg_sum = 0
    for r, g, b, a in unpack_beat(data):
        y, co, cg = ycocg(r, g, b)
        luma.append(y)
        alpha.append(a)
        co_sum += co
        cg_sum += cg
    return luma, alpha, co_sum, cg_sum


# group split

@dataclass(frozen=True)
class Group:
    cls: int
    samples: tuple


def tile_groups(beats):
    assert len(beats) == BEATS_PER_TILE
    groups = []
    for b in range(BLOCKS_PER_TILE):
        quads = [quad_samples(beats[8 * b + q]) for q in range(8)]
        for j in range(4):
            left, right = quads[2 * j], quads[2 * j + 1]
            for cls, comp in ((LUMA, 0), (ALPHA, 1)):
                top = left[comp][0:2] + right[comp][0:2]
                bottom = left[comp][2:4] + right[comp][2:4]
                groups.append(Group(cls, tuple(top + bottom)))
        groups.append(Group(CHROMA, tuple(q[2] for q in quads)))
        groups.append(Group(CHROMA, tuple(q[3] for q in quads)))
    return groups


# mean, residual and scaling

def group_mean(cls, samples):
    total = sum(samples)
    if cls == CHROMA:
        m = total >> 8
        base = 32 * m + 16
    else:
        m = total >> 5
        base = 4 * m + 2
    return m, [s - base for s in samples]


def group_base(cls, m):
    return 32 * m + 16 if cls == CHROMA else 4 * m + 2


def scale_residuals(cls, residuals, scale):
    return [(r * scale) >> SCALE_SHIFT[cls] for r in residuals]


# nearest E8 point, y in units of 1/16

def round_coset(y, coset):
    """Nearest point of one coset as (n, squared distance); coset 1 points are n + 1/2."""
    if coset == 0:
        n = [(v + 8) >> 4 for v in y]
        e = [v - 16 * ni for v, ni in zip(y, n)]
    else:
        n = [v >> 4 for v in y]
        e = [v - 8 - 16 * ni for v, ni in zip(y, n)]

    if sum(n) & 1:
        worst = 0
        for i in range(1, 8):
            if abs(e[i]) > abs(e[worst]):
                worst = i
        if e[worst] >= 0:
            n[worst] += 1
            e[worst] -= 16
        else:
            n[worst] -= 1
            e[worst] += 16

    return n, sum(x * x for x in e)


def nearest_e8(y):
    n0, d0 = round_coset(y, 0)
    n1, d1 = round_coset(y, 1)
    if d1 < d0:
        return 1, n1
    return 0, n0


# group code

def coded_values(n):
    return list(n[:7]) + [n[7] >> 1]


def zigzag(v):
    return 2 * v if v >= 0 else -2 * v - 1


def unzigzag(u):
    return u >> 1 if u & 1 == 0 else -((u + 1) >> 1)


def rice_length(u, k):
    q = u >> k
    if q < ESCAPE_PREFIX:
        return q + 1 + k
    return ESCAPE_PREFIX + ESCAPE_BITS


def group_length(n, k):
    return MEAN_BITS + 1 + sum(rice_length(zigzag(v), k) for v in coded_values(n))


@dataclass(frozen=True)
class QuantGroup:
    cls: int
    m: int
    coset: int
    n: tuple
    length: int


def quantize_group(group, step):
    m, residuals = group_mean(group.cls, group.samples)
    y = scale_residuals(group.cls, residuals, step.scale)
    coset, n = nearest_e8(y)
    return QuantGroup(group.cls, m, coset, tuple(n), group_length(n, step.k(group.cls)))


class BitWriter:
    """Bit stream, LSB first: bit p of the stream is bit p of value."""

    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, width):
        assert 0 <= value < (1 << width), (value, width)
        self.value |= value << self.length
        self.length += width

    def put_rice(self, u, k):
        q = u >> k
        if q < ESCAPE_PREFIX:
            self.put((1 << q) - 1, q + 1)
            self.put(u & ((1 << k) - 1), k)
        else:
            self.put((1 << ESCAPE_PREFIX) - 1, ESCAPE_PREFIX)
            self.put(u, ESCAPE_BITS)

    def pad_to(self, position):
        self.length = max(self.length, position)

    def words(self, count):
        assert self.length <= count * WORD_BITS
        mask = (1 << WORD_BITS) - 1
        return [(self.value >> (WORD_BITS * w)) & mask for w in range(count)]


def write_group(writer, quant, k):
    start = writer.length
    writer.put(quant.m & ((1 << MEAN_BITS) - 1), MEAN_BITS)
    writer.put(quant.coset, 1)
    for v in coded_values(quant.n):
        writer.put_rice(zigzag(v), k)
    assert writer.length - start == quant.length
    assert quant.length <= MAX_GROUP_BITS


def group_bits(quant, k):
    """Code of one group as a list of bits in stream order."""
    writer = BitWriter()
    write_group(writer, quant, k)
    return [(writer.value >> i) & 1 for i in range(writer.length)]


# tile length and step decision

def tile_length(lengths):
    assert len(lengths) == GROUPS_PER_TILE
    head = HEADER_BITS + lengths[0] + lengths[1] + lengths[2]
    return max(head, WORD_BITS) + sum(lengths[3:])


def trial_lengths(groups, table):
    return [tile_length([quantize_group(g, step).length for g in groups]) for step in table]


def choose_step(lengths):
    for index, length in enumerate(lengths):
        if length <= TILE_BITS:
            return index
    raise AssertionError(f"no step fits: {lengths}")


# tile packing

def pack_tile(step_index, quantized, table):
    """32 words of the compressed tile and the code length in bits."""
    step = table[step_index]
    writer = BitWriter()
    writer.put(step_index, HEADER_BITS)
    for g, quant in enumerate(quantized):
        write_group(writer, quant, step.k(quant.cls))
        if g == 2:
            writer.pad_to(WORD_BITS)
    assert writer.length <= TILE_BITS
    return writer.words(TILE_WORDS), writer.length


@dataclass
class EncodedTile:
    step: int
    length: int
    words: list
    trial: list
    quantized: list


def encode_tile(beats, table):
    groups = tile_groups(beats)
    trial = trial_lengths(groups, table)
    index = choose_step(trial)
    quantized = [quantize_group(g, table[index]) for g in groups]
    words, length = pack_tile(index, quantized, table)
    assert length == trial[index]
    return EncodedTile(index, length, words, trial, quantized)


# decoder, for the round trip only

class BitReader:
    def __init__(self, words):
        self.value = 0
        for w, word in enumerate(words):
            self.value |= word << (WORD_BITS * w)
        self.position = 0

    def get(self, width):
        bits = (self.value >> self.position) & ((1 << width) - 1)
        self.position += width
        return bits

    def get_rice(self, k):
        q = 0
        while q < ESCAPE_PREFIX and self.get(1):
            q += 1
        if q == ESCAPE_PREFIX:
            return self.get(ESCAPE_BITS)
        return (q << k) | self.get(k)


@dataclass
class DecodedTile:
    step: int
    groups: list = field(default_factory=list)
    length: int = 0


def decode_group(reader, cls, k):
    m = reader.get(MEAN_BITS)
    if cls == CHROMA and m >= 1 << (MEAN_BITS - 1):
        m -= 1 << MEAN_BITS
    coset = reader.get(1)
    values = [unzigzag(reader.get_rice(k)) for _ in range(8)]
    n = values[:7] + [2 * values[7] + (sum(values[:7]) & 1)]
    return m, coset, tuple(n)


def decode_tile(words, table):
    reader = BitReader(words)
    tile = DecodedTile(reader.get(HEADER_BITS))
    step = table[tile.step]
    for g in range(GROUPS_PER_TILE):
        cls = GROUP_CLASS[g % GROUPS_PER_BLOCK]
        tile.groups.append(decode_group(reader, cls, step.k(cls)))
        if g == 2 and reader.position < WORD_BITS:
            reader.position = WORD_BITS
    tile.length = reader.position
    assert reader.value >> tile.length == 0, "bits after the end of the code"
    return tile


def point_value(coset, n):
    """Decoded lattice point in units of 1/16."""
    return [16 * ni + 8 * coset for ni in n]


# counters

COUNT_MAX = 0xFFFFFFFF


def count_wrapping(count, events=1):
    """TILES_IN, TILES_OUT, the stall counters and STEP_COUNT after events: they wrap at 2^32."""
    return (count + events) & COUNT_MAX


def count_saturating(count, events=1):
    """PIX_ERRORS and LOCKED_WRITES after events: they stop at 0xFFFFFFFF."""
    return min(count + events, COUNT_MAX)


# block level

@dataclass
class OutputTile:
    tag: int
    step: int
    length: int
    words: list


@dataclass
class BlockResult:
    tiles: list
    tiles_in: int
    pix_last_errors: int
    step_counts: list
    pix_last_error: bool = False


def pix_last_error_next(bit, error, clear):
    """STATUS.PIX_LAST_ERROR after one step: an error wins over a clear from the ring in the same step."""
    return error or (bit and not clear)


def run_block(beats, table, clears=(), start=None):
    """Tiles that leave the block for a stream of (data, tag, last) beats. A posted clear of PIX_LAST_ERROR
    (see status_write) lands in the step of each beat index in clears, and index len(beats) clears after the
    stream. The counters and
    PIX_LAST_ERROR go on from start, a BlockResult such as a preload leaves, or from zero as after a core reset."""
    result = BlockResult([], 0, 0, [0] * len(table))
    if start is not None:
        result = BlockResult([], start.tiles_in, start.pix_last_errors, list(start.step_counts), start.pix_last_error)
    current = []
    tag = 0
    dropping = False
    error_steps = set()

    for index, (data, beat_tag, last) in enumerate(beats):
        if dropping:
            dropping = not last
            continue

        if not current:
            tag = beat_tag
        current.append(data)

        if len(current) == BEATS_PER_TILE:
            if last:
                tile = encode_tile(current, table)
                result.tiles.append(OutputTile(tag, tile.step, tile.length, tile.words))
                result.tiles_in = count_wrapping(result.tiles_in)
                result.step_counts[tile.step] = count_wrapping(result.step_counts[tile.step])
            else:
                result.pix_last_errors = count_saturating(result.pix_last_errors)
                error_steps.add(index)
                dropping = True
            current = []
        elif last:
            result.pix_last_errors = count_saturating(result.pix_last_errors)
            error_steps.add(index)
            current = []

    for index in range(len(beats) + 1):
        result.pix_last_error = pix_last_error_next(result.pix_last_error, index in error_steps, index in clears)
    return result


# ring side

STATUS_OK = 0x01
STATUS_CORE_RESET = 0x02
STATUS_LOCKED = 0x03


def status_write(data, core_in_reset, clear_open):
    """Status of a ring write to STATUS, and whether it posts a clear of PIX_LAST_ERROR, at its commit edge. A write
    that finds the core in reset is dropped with 0x02, and so is a clear (data bit 2) that finds the previous
    clear's handshake still open, which only a stopped core_clk or a core reset can hold past the next packet."""
    clear = bool(data & 0x4)
    if core_in_reset or (clear and clear_open):
        return STATUS_CORE_RESET, False
    return STATUS_OK, clear


@dataclass
class RingRegisters:
    """The step table and LOCKED_WRITES, which only a ring reset restores."""
    programmed: list = field(default_factory=lambda: list(DEFAULT_PROGRAMMED))
    locked_writes: int = 0

    def write_step(self, index, value, locked):
        """Status of a write to STEP[index]. While the table is locked (ENABLE set, or the core not idle) the write
        is dropped and counted in LOCKED_WRITES."""
        if locked:
            self.locked_writes = count_saturating(self.locked_writes)
            return STATUS_LOCKED
        self.programmed[index] = Step.from_register(value)
        return STATUS_OK

    def ring_reset(self):
        self.programmed = list(DEFAULT_PROGRAMMED[:len(self.programmed)])
        self.locked_writes = 0


# bound checks

def coordinate_candidates(y):
    """Every n that either coset can give one coordinate, before and after the parity fix."""
    found = set()
    for coset in (0, 1):
        n = (y + 8) >> 4 if coset == 0 else y >> 4
        e = y - 16 * n if coset == 0 else y - 8 - 16 * n
        found.add(n)
        found.add(n + 1 if e >= 0 else n - 1)
    return found


def coordinate_worst(ys, k):
    """Longest Rice code of a coordinate 0 to 6 and of coordinate 7 over the values ys."""
    worst = worst_last = 0
    largest_u = 0
    for y in ys:
        for n in coordinate_candidates(y):
            u = zigzag(n)
            largest_u = max(largest_u, u)
            worst = max(worst, rice_length(u, k))
            worst_last = max(worst_last, rice_length(zigzag(n >> 1), k))
    return worst, worst_last, largest_u


def coarsest_bound():
    """Longest group and tile at the coarsest entry, exhaustive over each class's residual range."""
    longest_group = 0
    for cls, (low, high) in RESIDUAL_RANGE.items():
        ys = {(r * COARSEST.scale) >> SCALE_SHIFT[cls] for r in range(low, high + 1)}
        assert min(ys) >= -16 and max(ys) <= 15
        worst, worst_last, _ = coordinate_worst(ys, COARSEST.k(cls))
        longest_group = max(longest_group, MEAN_BITS + 1 + 7 * worst + worst_last)
    longest_tile = tile_length([longest_group] * GROUPS_PER_TILE)
    return longest_group, longest_tile


def scaled_range(cls, residual_range=None):
    low, high = residual_range or RESIDUAL_RANGE[cls]
    shift = SCALE_SHIFT[cls]
    ys = set()
    for c in range(256):
        ys.update((r * c) >> shift for r in range(low, high + 1))
    return ys


def reachable_residual_range(cls):
    """Residual range over all groups the color transform can produce."""
    if cls == CHROMA:
        sample_low, sample_high = -1020, 1020
    else:
        sample_low, sample_high = 0, 255
    low = high = 0
    for s in range(sample_low, sample_high + 1):
        m_low, _ = group_mean(cls, [s] + [sample_low] * 7)
        m_high, _ = group_mean(cls, [s] + [sample_high] * 7)
        high = max(high, s - group_base(cls, m_low))
        low = min(low, s - group_base(cls, m_high))
    return low, high


def scale_bounds(residual_range=None):
    """Largest |y|, largest u and longest group code over every scale and class."""
    largest_y = largest_u = longest_group = 0
    for cls in (LUMA, CHROMA):
        ys = scaled_range(cls, residual_range and residual_range[cls])
        largest_y = max(largest_y, max(abs(v) for v in ys))
        for k in range(8):
            worst, worst_last, u = coordinate_worst(ys, k)
            largest_u = max(largest_u, u)
            longest_group = max(longest_group, MEAN_BITS + 1 + 7 * worst + worst_last)
    return largest_y, largest_u, longest_group
