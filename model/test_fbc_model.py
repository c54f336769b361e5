"""Self-checks of the reference model."""

import itertools
import os
import random
import sys
import traceback

import fbc_model as fbc

results = {"passed": 0, "failed": 0}


def check(name, func):
    try:
        func()
    except AssertionError as error:
        results["failed"] += 1
        frame = traceback.extract_tb(error.__traceback__)[-1]
        print(f"FAIL {name} at {os.path.basename(frame.filename)}:{frame.lineno} {error}")
    else:
        results["passed"] += 1
        print(f"ok   {name}")


def image_beats(pixel):
    """64 beats of a tile from pixel(x, y) -> (R, G, B, A)."""
    beats = []
    for b in range(8):
        for q in range(8):
            x = 4 * (b % 4) + 2 * (q % 2)
            y = 8 * (b // 4) + 2 * (q // 2)
            quad = [pixel(x, y), pixel(x + 1, y), pixel(x, y + 1), pixel(x + 1, y + 1)]
            beats.append(fbc.pack_beat(quad))
    return beats


def brute_distance(y, coset):
    """Smallest squared distance to a coset, over every rounding of every coordinate."""
    offset = 8 * coset
    options = [((v - offset) // 16, (v - offset) // 16 + 1) for v in y]
    best = None
    for n in itertools.product(*options):
        if sum(n) & 1:
            continue
        d = sum((v - 16 * ni - offset) ** 2 for v, ni in zip(y, n))
        best = d if best is None else min(best, d)
    return best


def adversarial_tiles(rng):
    tiles = {
        "alternating columns": lambda x, y: (255, 0, 255, 0) if x & 1 else (0, 255, 0, 255),
        "alternating rows": lambda x, y: (255,) * 4 if y & 1 else (0,) * 4,
        "pixel checkerboard": lambda x, y: (255, 0, 255, 255) if (x + y) & 1 else (0, 255, 0, 0),
        "quad checkerboard": lambda x, y: (255, 255, 0, 255) if (x // 2 + y // 2) & 1 else (0, 0, 255, 0),
        "red blue checker": lambda x, y: (255, 0, 0, 255) if (x + y) & 1 else (0, 0, 255, 255),
        "single hot pixel": lambda x, y: (255,) * 4 if (x, y) in ((0, 0), (7, 9)) else (0,) * 4,
    }
    beats = {name: image_beats(pixel) for name, pixel in tiles.items()}
    for i in range(6):
        noise = [[tuple(rng.randrange(256) for _ in range(4)) for _ in range(16)] for _ in range(16)]
        beats[f"noise {i}"] = image_beats(lambda x, y: noise[y][x])
    for i in range(4):
        bits = [[tuple(rng.choice((0, 255)) for _ in range(4)) for _ in range(16)] for _ in range(16)]
        beats[f"binary noise {i}"] = image_beats(lambda x, y: bits[y][x])
    return beats


def test_worked_example():
    y = [24, 0, 0, 0, 0, 0, 0, 0]
    assert fbc.round_coset(y, 0) == ([2, 0, 0, 0, 0, 0, 0, 0], 64)
    assert fbc.round_coset(y, 1) == ([1, -1, 0, 0, 0, 0, 0, 0], 448)
    assert fbc.nearest_e8(y) == (0, [2, 0, 0, 0, 0, 0, 0, 0])


def test_tie_rules():
    # lowest index among equal errors
    assert fbc.round_coset([16, 4, 4, 0, 0, 0, 0, 0], 0)[0] == [1, 1, 0, 0, 0, 0, 0, 0]
    # zero error rounds up
    assert fbc.round_coset([16, 0, 0, 0, 0, 0, 0, 0], 0) == ([2, 0, 0, 0, 0, 0, 0, 0], 256)
    # negative error rounds down
    assert fbc.round_coset([-4, 16, 0, 0, 0, 0, 0, 0], 0) == ([-1, 1, 0, 0, 0, 0, 0, 0], 144)
    assert fbc.round_coset([-8, 0, 0, 0, 0, 0, 0, 0], 1)[0] == [-1, -1, 0, 0, 0, 0, 0, 0]
    # equal distances go to coset 0
    assert fbc.round_coset([4] * 8, 0)[1] == fbc.round_coset([4] * 8, 1)[1]
    assert fbc.nearest_e8([4] * 8) == (0, [0] * 8)


def test_nearest_is_nearest():
    rng = random.Random(11)
    for _ in range(3000):
        span = rng.choice((24, 64, 4096))
        y = [rng.randint(-span, span - 1) for _ in range(8)]
        for coset in (0, 1):
            n, d = fbc.round_coset(y, coset)
            assert sum(n) % 2 == 0
            assert d == brute_distance(y, coset), (y, coset)


def test_color_transform():
    for r, g, b in itertools.product(range(0, 256, 5), repeat=3):
        y, co, cg = fbc.ycocg(r, g, b)
        assert 0 <= y <= 255 and -255 <= co <= 255 and -255 <= cg <= 255
        t = y - (cg >> 1)
        assert (t - (co >> 1) + co, cg + t, t - (co >> 1)) == (r, g, b)


def test_rice_code():
    assert fbc.rice_length(4, 0) == 5 and fbc.rice_length(5, 0) == 15
    assert fbc.rice_length(0, 7) == 8 and fbc.rice_length(639, 7) == 12
    quant = fbc.QuantGroup(fbc.LUMA, 37, 1, (0, 0, 0, 0, 0, 0, -3, 3), 0)
    length = fbc.group_length(quant.n, 1)
    quant = fbc.QuantGroup(fbc.LUMA, 37, 1, quant.n, length)
    bits = fbc.group_bits(quant, 1)
    mean = [1, 0, 1, 0, 0, 1]
    zero = [0, 0]
    minus3 = [1, 1, 0, 1]
    v7 = [1, 0, 0]
    assert bits == mean + [1] + zero * 6 + minus3 + v7, bits
    escape = fbc.QuantGroup(fbc.CHROMA, -32, 0, (200, 0, 0, 0, 0, 0, 0, 0), 0)
    escape = fbc.QuantGroup(fbc.CHROMA, -32, 0, escape.n, fbc.group_length(escape.n, 0))
    bits = fbc.group_bits(escape, 0)
    assert bits[:7] == [0, 0, 0, 0, 0, 1, 0]
    assert bits[7:22] == [1] * 5 + [(400 >> i) & 1 for i in range(10)]


def test_round_trip_groups():
    rng = random.Random(23)
    for k in range(8):
        for _ in range(300):
            cls = rng.choice((fbc.LUMA, fbc.ALPHA, fbc.CHROMA))
            if cls == fbc.CHROMA:
                samples = tuple(rng.randint(-1020, 1020) for _ in range(8))
            else:
                samples = tuple(rng.randint(0, 255) for _ in range(8))
            step = fbc.Step(rng.randrange(256), k, k, k)
            quant = fbc.quantize_group(fbc.Group(cls, samples), step)
            bits = fbc.group_bits(quant, k)
            assert len(bits) == quant.length <= fbc.MAX_GROUP_BITS
            reader = fbc.BitReader([sum(bit << i for i, bit in enumerate(bits))])
            assert fbc.decode_group(reader, cls, k) == (quant.m, quant.coset, quant.n)
            assert reader.position == quant.length


def test_round_trip_tiles():
    rng = random.Random(31)
    tiles = list(adversarial_tiles(rng).values())
    for _ in range(10):
        level = rng.choice((4, 32, 256))
        start = [rng.randrange(256) for _ in range(4)]
        tiles.append(image_beats(
            lambda x, y: tuple(min(255, s + rng.randrange(level)) for s in start)))
    for beats in tiles:
        for num_steps in range(fbc.MIN_STEPS, fbc.MAX_STEPS + 1):
            programmed = [fbc.Step(rng.randrange(256), rng.randrange(8), rng.randrange(8),
                                   rng.randrange(8)) for _ in range(num_steps - 1)]
            for table in (fbc.default_table(num_steps), fbc.step_table(programmed)):
                tile = fbc.encode_tile(beats, table)
                decoded = fbc.decode_tile(tile.words, table)
                assert decoded.step == tile.step and decoded.length == tile.length
                expected = [(q.m, q.coset, q.n) for q in tile.quantized]
                assert decoded.groups == expected


def test_coarsest_bound():
    longest_group, longest_tile = fbc.coarsest_bound()
    assert longest_group <= 45 and longest_tile <= 3604 <= fbc.TILE_BITS
    rng = random.Random(41)
    for name, beats in adversarial_tiles(rng).items():
        groups = fbc.tile_groups(beats)
        lengths = [fbc.quantize_group(g, fbc.COARSEST).length for g in groups]
        assert max(lengths) <= longest_group, name
        assert fbc.tile_length(lengths) <= longest_tile, name


def test_chosen_step_fits():
    rng = random.Random(43)
    for name, beats in adversarial_tiles(rng).items():
        for num_steps in range(fbc.MIN_STEPS, fbc.MAX_STEPS + 1):
            table = fbc.default_table(num_steps)
            tile = fbc.encode_tile(beats, table)
            assert tile.length <= fbc.TILE_BITS, name
            assert all(length > fbc.TILE_BITS for length in tile.trial[:tile.step]), name
            assert all(q.length <= fbc.MAX_GROUP_BITS for q in tile.quantized), name
            tail = tile.words[(tile.length + 127) // 128:]
            assert not any(tail), name


def test_group_code_limit():
    largest_y, largest_u, longest_group = fbc.scale_bounds()
    assert largest_u < 1 << fbc.ESCAPE_BITS
    assert longest_group <= fbc.MAX_GROUP_BITS
    rng = random.Random(47)
    for _ in range(2000):
        samples = tuple(rng.choice((0, 255)) for _ in range(8))
        for cls in (fbc.LUMA, fbc.ALPHA):
            quant = fbc.quantize_group(fbc.Group(cls, samples), fbc.Step(255, 0, 0, 0))
            assert quant.length <= fbc.MAX_GROUP_BITS


def test_word0_pad():
    beats = [0] * fbc.BEATS_PER_TILE
    table = fbc.default_table(5)
    tile = fbc.encode_tile(beats, table)
    lengths = [q.length for q in tile.quantized]
    assert 4 + sum(lengths[:3]) < 128
    assert tile.length == 128 + sum(lengths[3:])
    assert tile.words[0] >> (4 + sum(lengths[:3])) == 0


def test_block_pix_last():
    table = fbc.default_table(5)
    rng = random.Random(53)
    good = [image_beats(lambda x, y: (rng.randrange(256), x * 16, y * 16, 255)) for _ in range(3)]

    def tile_beats(beats, tag, last_at=63):
        return [(data, tag if i == 0 else 0, i == last_at) for i, data in enumerate(beats)]

    stream = tile_beats(good[0], 0x000A01)
    stream += tile_beats(good[1], 0x000A02, last_at=20)[:21]
    stream += tile_beats(good[1], 0x000A03)
    stream += tile_beats(good[2], 0x000A04, last_at=None)
    stream += [(0, 0, False)] * 5 + [(0, 0, True)]
    stream += tile_beats(good[2], 0x000A05)
    stream += tile_beats(good[0], 0x000A06)[:30]

    result = fbc.run_block(stream, table)
    assert [t.tag for t in result.tiles] == [0x000A01, 0x000A03, 0x000A05]
    assert result.tiles_in == 3 and result.pix_last_errors == 2
    assert sum(result.step_counts) == 3
    for tile, beats in zip(result.tiles, (good[0], good[1], good[2])):
        assert tile.words == fbc.encode_tile(beats, table).words


def test_pix_last_error_clear():
    assert fbc.pix_last_error_next(False, True, True)
    assert fbc.pix_last_error_next(True, False, False)
    assert not fbc.pix_last_error_next(True, False, True)

    table = fbc.default_table(5)
    beats = image_beats(lambda x, y: (x * 16, y * 16, 0, 255))
    early = [(beats[0], 0x000B01, True)]
    kept = [(data, 0x000B02 if i == 0 else 0, i == 63) for i, data in enumerate(beats)]
    stream = early + kept + early

    assert fbc.run_block(stream, table).pix_last_error
    assert not fbc.run_block(early + kept, table, clears={30}).pix_last_error
    assert not fbc.run_block(stream, table, clears={len(stream)}).pix_last_error
    for clears in ({0}, {1}, {65}):
        result = fbc.run_block(stream, table, clears=clears)
        assert result.pix_last_error and result.pix_last_errors == 2 and result.tiles_in == 1
    assert fbc.run_block(early + kept, table, clears={0}).pix_last_error


def test_status_write():
    assert fbc.status_write(0x4, False, False) == (fbc.STATUS_OK, True)
    assert fbc.status_write(0x7, False, False) == (fbc.STATUS_OK, True)
    assert fbc.status_write(0x3, False, False) == (fbc.STATUS_OK, False)
    assert fbc.status_write(0x3, False, True) == (fbc.STATUS_OK, False)
    for data in (0x0, 0x4):
        assert fbc.status_write(data, True, False) == (fbc.STATUS_CORE_RESET, False)
        assert fbc.status_write(data, True, True) == (fbc.STATUS_CORE_RESET, False)

    # a clear refused while the previous handshake is open leaves an earlier error set
    table = fbc.default_table(6)
    early = [(0, 1, True)]
    refused_status, posted = fbc.status_write(0x4, False, True)
    assert refused_status == fbc.STATUS_CORE_RESET and not posted
    assert fbc.run_block(early, table, clears=set()).pix_last_error
    assert not fbc.run_block(early, table, clears={1}).pix_last_error


def test_counter_limits():
    assert fbc.count_wrapping(0x7FFFFFFF) == 0x80000000
    assert fbc.count_wrapping(fbc.COUNT_MAX) == 0
    assert fbc.count_saturating(0x7FFFFFFF) == 0x80000000
    assert fbc.count_saturating(0xFFFFFFFE) == fbc.COUNT_MAX
    assert fbc.count_saturating(fbc.COUNT_MAX) == fbc.COUNT_MAX
    assert fbc.count_saturating(0xFFFFFFFE, 3) == fbc.COUNT_MAX


def test_pix_errors_saturate():
    table = fbc.default_table(5)
    beats = image_beats(lambda x, y: (x * 16, y * 16, 0, 255))
    early = [(beats[0], 0x000C01, True)]
    kept = [(data, 0x000C02 if i == 0 else 0, i == 63) for i, data in enumerate(beats)]
    step = fbc.encode_tile(beats, table).step

    # across bit 31, every counter alike
    preload = fbc.BlockResult([], 0x7FFFFFFF, 0x7FFFFFFF, [0x7FFFFFFF] * len(table))
    result = fbc.run_block(early + kept, table, start=preload)
    assert result.tiles_in == 0x80000000 and result.pix_last_errors == 0x80000000
    assert result.step_counts[step] == 0x80000000

    # PIX_ERRORS stops at its maximum while TILES_IN and STEP_COUNT wrap
    preload = fbc.BlockResult([], fbc.COUNT_MAX, 0xFFFFFFFE, [fbc.COUNT_MAX] * len(table))
    first = fbc.run_block(early + kept, table, start=preload)
    assert first.pix_last_errors == fbc.COUNT_MAX and first.pix_last_error
    assert first.tiles_in == 0 and first.step_counts[step] == 0
    assert [tile.tag for tile in first.tiles] == [0x000C02]

    # a clear leaves the count, and another error sets PIX_LAST_ERROR and is discarded as before
    cleared = fbc.run_block([], table, clears={0}, start=first)
    assert not cleared.pix_last_error and cleared.pix_last_errors == fbc.COUNT_MAX
    second = fbc.run_block(early, table, start=cleared)
    assert second.pix_last_errors == fbc.COUNT_MAX and second.pix_last_error
    assert second.tiles == [] and second.tiles_in == 0

    # a core reset starts from zero
    assert fbc.run_block(early, table).pix_last_errors == 1


def test_locked_writes_saturate():
    value = fbc.Step(16, 1, 1, 1).register()
    ring = fbc.RingRegisters(locked_writes=0x7FFFFFFF)
    assert ring.write_step(0, value, locked=True) == fbc.STATUS_LOCKED
    assert ring.locked_writes == 0x80000000

    ring.locked_writes = 0xFFFFFFFE
    for _ in range(2):
        assert ring.write_step(0, value, locked=True) == fbc.STATUS_LOCKED
        assert ring.locked_writes == fbc.COUNT_MAX
    assert ring.programmed == list(fbc.DEFAULT_PROGRAMMED)

    ring.ring_reset()
    assert ring.locked_writes == 0
    assert ring.write_step(0, value, locked=False) == fbc.STATUS_OK
    assert ring.programmed[0] == fbc.Step(16, 1, 1, 1) and ring.locked_writes == 0


def test_registers():
    assert fbc.COARSEST.register() == 0x00000001
    assert fbc.DEFAULT_PROGRAMMED[0].register() == 0x00032380
    for step in fbc.DEFAULT_PROGRAMMED:
        assert fbc.Step.from_register(step.register()) == step
    assert len(fbc.default_table(2)) == 2 and fbc.default_table(2)[-1] == fbc.COARSEST
    assert fbc.default_table(6)[4] == fbc.Step(8, 0, 0, 0)


for name, func in list(globals().items()):
    if name.startswith("test_") and callable(func):
        check(name, func)

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
