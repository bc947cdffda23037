# Reference model tests

import random
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ce_model as m

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "tiles.memh"
GENERATOR = ROOT / "tests" / "gen_cases.py"


def words_line(values, size):
    return b"".join(value.to_bytes(size, "little") for value in values)


def tile_of(lines):
    return b"".join(lines)


def fill(engine, tile_index, data):
    for beat in range(m.TILE_BEATS):
        engine.memory[(tile_index << 12) + beat * 64] = data[beat * 64:(beat + 1) * 64]


def tile_at(engine, tile_index):
    return engine.read(tile_index << 12, m.TILE_BYTES)[0]


def mixed_tile(rng):
    return tile_of(m.line_for_code(rng, rng.randrange(9)) for _ in range(m.TILE_LINES))


# Fit boundaries

@pytest.mark.parametrize("code", sorted(m.BASE_DELTA))
def test_delta_boundary(code):
    base_size, delta_size = m.BASE_DELTA[code]
    count = m.LINE_BYTES // base_size
    base = 0x5A << (8 * base_size - 8)
    top = 1 << (8 * delta_size)
    inside = words_line([base] * (count - 1) + [base + top - 1], base_size)
    outside = words_line([base] * (count - 1) + [base + top], base_size)
    assert m.fits(inside, code)
    assert not m.fits(outside, code)


def test_delta_boundary_unsigned_minimum():
    high = (1 << 64) - 1
    assert m.fits(words_line([high - 255] + [high] * 15, 8), 2)
    assert not m.fits(words_line([high - 256] + [high] * 15, 8), 2)


def test_code_two_limits():
    base = 0x8000_0000_0000_0000
    assert m.line_code(words_line([base] * 15 + [base + 255], 8)) == 2
    assert m.line_code(words_line([base] * 15 + [base + 256], 8)) == 4
    assert m.line_code(words_line([base] * 15 + [base + 65536], 8)) == 7
    assert m.line_code(words_line([base] * 15 + [base + (1 << 32)], 8)) == 8


def test_zero_and_repeat_limits():
    line = bytearray(m.LINE_BYTES)
    assert m.line_code(bytes(line)) == 0
    line[77] = 0x10
    assert m.line_code(bytes(line)) != 0
    repeat = (0x0123_4567_89AB_CDEF).to_bytes(8, "little") * 16
    assert m.line_code(repeat) == 1
    assert not m.fits(repeat[:-1] + b"\x02", 1)


@pytest.mark.parametrize("code", range(9))
def test_code_size(code):
    line = m.line_for_code(random.Random(code), code)
    assert len(m.encode_line(line, code)) == m.CODE_SIZES[code]


# Masks

def test_mask_picks_next_allowed_code():
    zero = bytes(m.LINE_BYTES)
    assert m.line_code(zero, 0xFE) == 1
    assert m.line_code(zero, 0xFC) == 2
    assert m.line_code(zero, 0x80) == 7
    assert m.line_code(zero, 0x00) == 8


def test_code_eight_always_allowed():
    rng = random.Random(8)
    for code in range(9):
        assert m.line_code(m.line_for_code(rng, code), 0x00) == 8


@pytest.mark.parametrize("mask", [0xFF, 0x00, 0x01, 0x7F, 0xAA, 0x55, 0x84])
def test_mask_lowest_allowed(mask):
    rng = random.Random(mask)
    for code in range(9):
        line = m.line_for_code(rng, code)
        chosen = m.line_code(line, mask)
        assert chosen == m.RAW or mask >> chosen & 1
        assert m.fits(line, chosen)
        assert not any(mask >> lower & 1 and m.fits(line, lower) for lower in range(chosen))


# Round trip

@pytest.mark.parametrize("code", range(9))
def test_round_trip(code):
    rng = random.Random(100 + code)
    for _ in range(150):
        line = m.random_line(rng, code)
        mask = rng.choice([0xFF, rng.getrandbits(8)])
        chosen = m.line_code(line, mask)
        encoded = m.encode_line(line, chosen)
        assert len(encoded) == m.CODE_SIZES[chosen]
        assert m.decode_line(encoded, chosen) == line


def test_random_lines_reach_every_code():
    rng = random.Random(7)
    for code in range(9):
        assert m.line_code(m.line_for_code(rng, code)) == code


# Packing

def test_packing_offsets():
    rng = random.Random(11)
    codes = [rng.randrange(9) for _ in range(m.TILE_LINES)]
    lines = [m.line_for_code(rng, code) for code in codes]
    found, packed = m.compress_tile(tile_of(lines))
    assert found == codes
    offset = 0
    for line, code in zip(lines, codes):
        size = m.CODE_SIZES[code]
        assert packed[offset:offset + size] == m.encode_line(line, code)
        offset += size
    assert len(packed) == offset == m.packed_length(codes)
    assert m.line_offsets(codes)[5] == sum(m.CODE_SIZES[code] for code in codes[:5])
    assert m.expand_tile(packed, codes) == tile_of(lines)


def test_entry_layout():
    codes = [index % 9 for index in range(m.TILE_LINES)]
    entry = m.pack_entry(codes)
    value = int.from_bytes(entry, "little")
    assert len(entry) == 16
    assert value >> 4 & 0xF == 1
    assert value >> (4 * 17) & 0xF == 8
    assert m.unpack_entry(entry) == codes


def test_packed_beats():
    assert m.packed_beats(0) == 0
    assert m.packed_beats(1) == 1
    assert m.packed_beats(64) == 1
    assert m.packed_beats(66) == 2
    assert m.packed_beats(4032) == 63
    assert m.packed_beats(4096) == 64


def test_all_zero_tile():
    engine = m.Engine(table_base=0x10_0000_0000)
    pattern = bytes([0xA5]) * 64
    for beat in range(m.TILE_BEATS):
        engine.memory[(40 << 12) + beat * 64] = pattern
    fill(engine, 7, bytes(m.TILE_BYTES))
    completion = engine.submit(m.Descriptor(opcode=m.COMPRESS, tag=3, count=1, source=7, destination=40))
    assert (completion.status, completion.beats) == (m.DONE, 0)
    assert tile_at(engine, 40) == pattern * 64
    assert engine.read(m.table_address(engine.table_base, 40), 16)[0] == bytes(16)

    completion = engine.submit(m.Descriptor(opcode=m.EXPAND, tag=4, count=1, source=40, destination=90))
    assert (completion.status, completion.beats) == (m.DONE, 0)
    assert tile_at(engine, 90) == bytes(m.TILE_BYTES)


def test_incompressible_tile():
    rng = random.Random(12)
    tile = rng.getrandbits(8 * m.TILE_BYTES).to_bytes(m.TILE_BYTES, "little")
    codes, packed = m.compress_tile(tile)
    assert codes == [m.RAW] * m.TILE_LINES
    assert len(packed) == 4096
    assert m.packed_beats(len(packed)) == 64
    engine = m.Engine()
    fill(engine, 1, tile)
    completion = engine.submit(m.Descriptor(opcode=m.COMPRESS, tag=9, count=1, source=1, destination=2))
    assert completion.beats == 64
    assert tile_at(engine, 2) == tile


def test_bytes_past_length_untouched():
    rng = random.Random(13)
    engine = m.Engine()
    lines = [m.line_for_code(rng, 2)] * 3 + [bytes(m.LINE_BYTES)] * 29
    fill(engine, 5, tile_of(lines))
    fill(engine, 6, bytes([0xEE]) * m.TILE_BYTES)
    completion = engine.submit(m.Descriptor(opcode=m.COMPRESS, tag=1, count=1, source=5, destination=6))
    assert completion.beats == 2
    after = tile_at(engine, 6)
    assert after[72:] == bytes([0xEE]) * (m.TILE_BYTES - 72)
    assert after[:72] == m.compress_tile(tile_of(lines))[1]


# Engine

def test_compress_expand_round_trip():
    rng = random.Random(14)
    engine = m.Engine(table_base=0x2_0000_0000)
    tiles = [mixed_tile(rng) for _ in range(8)]
    for index, tile in enumerate(tiles):
        fill(engine, 100 + index, tile)
    compress = engine.submit(m.Descriptor(opcode=m.COMPRESS, tag=1, count=8, source=100, destination=300))
    expand = engine.submit(m.Descriptor(opcode=m.EXPAND, tag=2, count=8, source=300, destination=500))
    expected = sum(m.packed_beats(len(m.compress_tile(tile)[1])) for tile in tiles)
    assert (compress.status, compress.beats, compress.opcode_bit) == (0, expected, 0)
    assert (expand.status, expand.beats, expand.opcode_bit) == (0, expected, 1)
    for index, tile in enumerate(tiles):
        assert tile_at(engine, 500 + index) == tile
        entry = engine.read(m.table_address(engine.table_base, 300 + index), 16)[0]
        assert m.unpack_entry(entry) == m.compress_tile(tile)[0]


def test_expand_after_miss():
    rng = random.Random(15)
    engine = m.Engine()
    tile = mixed_tile(rng)
    fill(engine, 3, tile)
    engine.submit(m.Descriptor(opcode=m.COMPRESS, tag=1, count=1, source=3, destination=20))
    engine.reset_core()
    completion = engine.submit(m.Descriptor(opcode=m.EXPAND, tag=2, count=1, source=20, destination=30))
    assert completion.status == m.DONE
    assert tile_at(engine, 30) == tile


def test_compress_in_place():
    rng = random.Random(16)
    engine = m.Engine()
    tiles = [mixed_tile(rng) for _ in range(3)]
    for index, tile in enumerate(tiles):
        fill(engine, 50 + index, tile)
    assert engine.submit(m.Descriptor(opcode=m.COMPRESS, tag=5, count=3, source=50, destination=50)).status == m.DONE
    assert engine.submit(m.Descriptor(opcode=m.EXPAND, tag=6, count=3, source=50, destination=60)).status == m.DONE
    for index, tile in enumerate(tiles):
        assert tile_at(engine, 60 + index) == tile


def test_descriptor_bits():
    descriptor = m.Descriptor(opcode=1, tag=0xC3, count=4096, source=0xABCDEF1,
                              destination=0x1234567, fence=True, invalidate=True)
    bits = descriptor.to_bits()
    assert bits & 0x3 == 1
    assert bits >> 2 & 1 and bits >> 3 & 1
    assert bits >> 16 & 0x1FFF == 4096
    assert bits >> 64 & 0xFFFFFFF == 0x1234567
    assert m.Descriptor.from_bits(bits) == descriptor
    completion = m.Completion(tag=0xC3, status=3, beats=262144, opcode_bit=1)
    assert m.Completion.from_bits(completion.to_bits()).same(completion)
    assert completion.to_bits() == 0xC3 | 3 << 8 | 262144 << 12 | 1 << 31


REJECTIONS = [
    (dict(opcode=2), m.BAD_DESCRIPTOR),
    (dict(opcode=3), m.BAD_DESCRIPTOR),
    (dict(reserved=1 << 4), m.BAD_DESCRIPTOR),
    (dict(reserved=1 << 30), m.BAD_DESCRIPTOR),
    (dict(reserved=1 << 63), m.BAD_DESCRIPTOR),
    (dict(reserved=1 << 127), m.BAD_DESCRIPTOR),
    (dict(count=0), m.BAD_DESCRIPTOR),
    (dict(count=4097), m.BAD_DESCRIPTOR),
    (dict(source=(1 << 28) - 3, count=4), m.BAD_DESCRIPTOR),
    (dict(destination=(1 << 28) - 1, count=2), m.BAD_DESCRIPTOR),
    (dict(opcode=1, source=100, destination=100), m.OVERLAP),
    (dict(opcode=1, source=100, destination=103), m.OVERLAP),
    (dict(opcode=0, source=100, destination=99), m.OVERLAP),
    (dict(opcode=0, source=102, destination=100), m.OVERLAP),
    (dict(opcode=2, source=100, destination=100), m.BAD_DESCRIPTOR),
]


@pytest.mark.parametrize("fields,status", REJECTIONS)
def test_rejection(fields, status):
    rng = random.Random(17)
    engine = m.Engine()
    fill(engine, 100, mixed_tile(rng))
    before = dict(engine.memory)
    values = dict(opcode=0, tag=0x42, count=4, source=100, destination=200)
    values.update(fields)
    completion = engine.submit(m.Descriptor(**values))
    assert completion.status == status
    assert completion.beats == 0
    assert completion.tag == 0x42
    assert completion.opcode_bit == values["opcode"] & 1
    assert engine.memory == before


@pytest.mark.parametrize("fields", [
    dict(count=4096, source=(1 << 28) - 4096, destination=0),
    dict(opcode=0, source=100, destination=100),
    dict(opcode=1, source=100, destination=104),
    dict(opcode=0, source=104, destination=100),
])
def test_accepted_limits(fields):
    values = dict(opcode=0, tag=1, count=4, source=100, destination=200)
    values.update(fields)
    assert m.Descriptor(**values).check() == m.DONE


def test_completion_order_and_sums():
    rng = random.Random(18)
    engine = m.Engine(table_base=0x40_0000)
    tiles = [mixed_tile(rng) for _ in range(12)]
    for index, tile in enumerate(tiles):
        fill(engine, 1000 + index, tile)
    beats = [m.packed_beats(len(m.compress_tile(tile)[1])) for tile in tiles]
    descriptors = [
        m.Descriptor(opcode=0, tag=10, count=5, source=1000, destination=2000),
        m.Descriptor(opcode=2, tag=11, count=1, source=0, destination=9),
        m.Descriptor(opcode=0, tag=12, count=7, source=1005, destination=2005, fence=True),
        m.Descriptor(opcode=1, tag=13, count=12, source=2000, destination=3000, invalidate=True),
        m.Descriptor(opcode=1, tag=14, count=3, source=2000, destination=2001),
    ]
    completions = engine.run(descriptors)
    assert [completion.tag for completion in completions] == [10, 11, 12, 13, 14]
    assert [completion.status for completion in completions] == [0, 5, 0, 0, 4]
    assert [completion.beats for completion in completions] == [sum(beats[:5]), 0, sum(beats[5:]), sum(beats), 0]
    assert [completion.opcode_bit for completion in completions] == [0, 0, 0, 1, 1]
    assert engine.desc_done == 5
    assert sum(engine.tiles_compressed) == 12
    assert sum(engine.tiles_expanded) == 12


def test_illegal_code():
    rng = random.Random(19)
    engine = m.Engine(table_base=0x8000)
    tiles = [mixed_tile(rng) for _ in range(3)]
    for index, tile in enumerate(tiles):
        fill(engine, 10 + index, tile)
    engine.submit(m.Descriptor(opcode=0, tag=1, count=3, source=10, destination=20))
    codes = m.compress_tile(tiles[1])[0]
    codes[9] = 9
    engine.write(m.table_address(0x8000, 21), m.pack_entry(codes))
    engine.reset_core()
    fill(engine, 41, bytes([0x3C]) * m.TILE_BYTES)
    completion = engine.submit(m.Descriptor(opcode=1, tag=2, count=3, source=20, destination=40))
    assert completion.status == m.ILLEGAL_CODE
    good = [m.packed_beats(len(m.compress_tile(tiles[index])[1])) for index in (0, 2)]
    assert completion.beats == sum(good)
    assert tile_at(engine, 41) == bytes([0x3C]) * m.TILE_BYTES
    assert tile_at(engine, 40) == tiles[0]
    assert engine.err_status[21 % 6] == 1


def test_stale_entry_and_invalidate():
    rng = random.Random(20)
    engine = m.Engine()
    first = mixed_tile(rng)
    second = mixed_tile(rng)
    fill(engine, 1, first)
    fill(engine, 2, second)
    engine.submit(m.Descriptor(opcode=0, tag=1, count=1, source=1, destination=60))

    # Another agent packs a different tile into slot 60 behind the engine
    codes, packed = m.compress_tile(second)
    engine.write(60 << 12, packed)
    engine.write(m.table_address(0, 60), m.pack_entry(codes))

    engine.submit(m.Descriptor(opcode=1, tag=2, count=1, source=60, destination=70))
    stale_codes = m.compress_tile(first)[0]
    stale = m.expand_tile(engine.read(60 << 12, m.packed_length(stale_codes))[0], stale_codes)
    assert tile_at(engine, 70) == stale

    engine.submit(m.Descriptor(opcode=1, tag=3, count=1, source=60, destination=71, invalidate=True))
    assert tile_at(engine, 71) == second


def test_shared_entry():
    rng = random.Random(21)
    engine = m.Engine()
    near = 60
    far = near + 6 * m.CACHE_ENTRIES
    tiles = [mixed_tile(rng), mixed_tile(rng)]
    fill(engine, 1, tiles[0])
    fill(engine, 2, tiles[1])
    engine.submit(m.Descriptor(opcode=0, tag=1, count=1, source=1, destination=near))
    engine.submit(m.Descriptor(opcode=0, tag=2, count=1, source=2, destination=far))
    engine.submit(m.Descriptor(opcode=1, tag=3, count=1, source=near, destination=10))
    engine.submit(m.Descriptor(opcode=1, tag=4, count=1, source=far, destination=11))
    assert tile_at(engine, 10) == tiles[0]
    assert tile_at(engine, 11) == tiles[1]


def test_sector_retag():
    cache = m.SizeCache()
    cache.allocate(8, [1] * 32)
    cache.allocate(9, [2] * 32)
    assert cache.lookup(8) == (True, (1,) * 32)
    cache.allocate(9 + m.CACHE_ENTRIES, [3] * 32)
    assert cache.lookup(8) == (False, None)
    assert cache.lookup(9) == (False, None)
    assert cache.lookup(9 + m.CACHE_ENTRIES) == (True, (3,) * 32)
    cache.invalidate()
    assert cache.lookup(9 + m.CACHE_ENTRIES) == (False, None)


def test_enable_and_table_base_per_descriptor():
    rng = random.Random(22)
    engine = m.Engine(enable=0x00, table_base=0x10_0000)
    tile = tile_of(m.line_for_code(rng, 2) for _ in range(m.TILE_LINES))
    fill(engine, 1, tile)
    first = engine.submit(m.Descriptor(opcode=0, tag=1, count=1, source=1, destination=12))
    engine.enable = 0xFF
    engine.table_base = 0x20_0000
    second = engine.submit(m.Descriptor(opcode=0, tag=2, count=1, source=1, destination=13))
    assert first.beats == 64
    assert second.beats == 12
    assert m.unpack_entry(engine.read(0x10_0000 + 16 * 12, 16)[0]) == [8] * 32
    assert m.unpack_entry(engine.read(0x20_0000 + 16 * 13, 16)[0]) == [2] * 32


def test_read_and_write_errors():
    rng = random.Random(23)
    engine = m.Engine()
    fill(engine, 1, mixed_tile(rng))
    fill(engine, 2, tile_of([m.line_for_code(rng, 8)] * m.TILE_LINES))
    engine.read_errors.add((1 << 12) + 128)
    engine.write_errors.add((31 << 12) + 4032)
    completion = engine.submit(m.Descriptor(opcode=0, tag=1, count=2, source=1, destination=30))
    assert (completion.status, completion.beats) == (m.WRITE_ERROR, 0)
    assert completion.defined
    assert engine.err_status[30 % 6] == 2
    assert engine.err_status[31 % 6] == 4
    assert (30 << 12) in engine.undefined

    completion = engine.submit(m.Descriptor(opcode=1, tag=2, count=1, source=30, destination=40))
    assert not completion.defined


# Vectors

def read_memh(path):
    words = []
    for text in Path(path).read_text().splitlines():
        text = text.split("//")[0].strip()
        if text:
            assert len(text) == 128
            words.append(int(text, 16))
    return words


def test_vectors_match_model():
    words = read_memh(CASES)
    count = words[0] & 0xFFFF
    assert len(words) == 1 + 130 * count
    assert 48 <= count <= 80
    offsets = set()
    for case in range(count):
        block = words[1 + 130 * case:1 + 130 * (case + 1)]
        tile = b"".join(word.to_bytes(64, "little") for word in block[:64])
        header = block[64]
        mask = header & 0xFF
        length = header >> 16 & 0x1FFF
        beats = header >> 32 & 0x7F
        codes = m.unpack_entry((block[65] & ((1 << 128) - 1)).to_bytes(16, "little"))
        image = b"".join(word.to_bytes(64, "little") for word in block[66:])
        expected_codes, packed = m.compress_tile(tile, mask)
        assert codes == expected_codes
        assert length == len(packed)
        assert beats == m.packed_beats(length)
        assert image == packed + bytes(m.TILE_BYTES - length)
        assert m.expand_tile(packed, codes) == tile
        for code, offset in zip(codes, m.line_offsets(codes)):
            if offset % 64 + m.CODE_SIZES[code] > 64:
                offsets.add(offset % 64)
    assert offsets == set(range(0, 64, 2))


def test_vectors_regenerate(tmp_path):
    output = tmp_path / "tiles.memh"
    subprocess.run([sys.executable, str(GENERATOR), "--out", str(output)], check=True, capture_output=True)
    assert output.read_bytes() == CASES.read_bytes()


# Size-table writes that meet a look-up
#
# Slice 0 examples: tile 60 is local index 10, tile 1596 is 266 (entry 10, tag
# 1), tile 48 is 8 and tile 120 is 20. Codes 7/8 against 8/7 make every one of
# the 128 entry bits differ.

OLD_CODES = tuple(7 if line % 2 == 0 else 8 for line in range(m.TILE_LINES))
NEW_CODES = tuple(8 if line % 2 == 0 else 7 for line in range(m.TILE_LINES))
OFFSETS = range(-4, 4)


def table_case(cached, write_local, rule):
    cache = m.SizeCache(rule)
    for local in cached:
        cache.allocate(local, OLD_CODES)
    return cache, m.CacheWrite(write_local, NEW_CODES)


# Case, tiles cached before, local index written, local index looked up, and
# the outcome of each rule at a meeting: None for a miss, else the codes
TABLE_CASES = [
    ("C2", [10], 266, 10, OLD_CODES, None),
    ("C3", [8], 266, 8, OLD_CODES, None),
    ("C4", [266], 10, 10, None, NEW_CODES),
    ("C5", [10], 266, 10, OLD_CODES, None),
    ("C6", [8], 266, 8, OLD_CODES, None),
    ("C7 same tag", [8], 10, 8, OLD_CODES, OLD_CODES),
    ("C7 other sector", [20], 266, 20, OLD_CODES, OLD_CODES),
]


@pytest.mark.parametrize("rule", m.TABLE_RULES)
@pytest.mark.parametrize("offset", OFFSETS)
@pytest.mark.parametrize("name,cached,write_local,look_local,frozen,eco", TABLE_CASES,
                         ids=[case[0] for case in TABLE_CASES])
def test_meeting_cases(name, cached, write_local, look_local, frozen, eco, offset, rule):
    cache, write = table_case(cached, write_local, rule)
    write.offset = offset
    before = m.SizeCache()
    for local in cached:
        before.allocate(local, OLD_CODES)
    after = m.SizeCache()
    for local in cached:
        after.allocate(local, OLD_CODES)
    after.allocate(write_local, NEW_CODES)

    if offset < -1:
        wanted = after.lookup(look_local)
    elif offset > 0:
        wanted = before.lookup(look_local)
    else:
        codes = frozen if rule == "frozen" else eco
        wanted = (codes is not None, codes)
    assert cache.lookup_beside(look_local, write) == wanted

    # The write lands in every case
    assert cache.lookup(write_local) == (True, NEW_CODES)


def test_meeting_outcomes_differ_only_at_the_meeting():
    for name, cached, write_local, look_local, frozen, eco in TABLE_CASES:
        for offset in OFFSETS:
            results = []
            for rule in m.TABLE_RULES:
                cache, write = table_case(cached, write_local, rule)
                write.offset = offset
                results.append(cache.lookup_beside(look_local, write))
            assert (results[0] != results[1]) == (offset in m.MEETING_OFFSETS and frozen != eco), name


def test_own_compress_seen_in_both_rules():
    # C1: the look-up waits for the compress to retire, so the allocation is
    # taken two or more cycles before it
    for rule in m.TABLE_RULES:
        cache = m.SizeCache(rule)
        cache.allocate(10, OLD_CODES)
        assert cache.lookup_beside(10, m.CacheWrite(10, NEW_CODES, -2)) == (True, NEW_CODES)


@pytest.mark.parametrize("rule", m.TABLE_RULES)
def test_meeting_same_index_forwards_under_eco(rule):
    cache = m.SizeCache(rule)
    cache.allocate(10, OLD_CODES)
    hit, codes = cache.lookup_beside(10, m.CacheWrite(10, NEW_CODES, 0))
    assert hit
    assert codes == (NEW_CODES if rule == "eco" else OLD_CODES)


@pytest.mark.parametrize("rule", m.TABLE_RULES)
def test_lookup_after_invalidate_misses(rule):
    # C8: 60 is the last write before the invalidate, and no write can meet
    # the look-up that follows it
    cache = m.SizeCache(rule)
    cache.allocate(8, OLD_CODES)
    cache.allocate(10, OLD_CODES)
    cache.invalidate()
    assert cache.lookup(10) == (False, None)
    engine = m.Engine(table_rule=rule)
    engine.caches[0].allocate(10, OLD_CODES)
    engine.reset_core()
    assert engine.caches[0].lookup(10) == (False, None)


@pytest.mark.parametrize("rule", m.TABLE_RULES)
@pytest.mark.parametrize("bit", range(26))
def test_compare_bit_sweep(rule, bit):
    look_local = 10
    write_local = look_local ^ (1 << bit)
    assert write_local * m.SLICES < m.TILE_INDEX_LIMIT
    for offset in m.MEETING_OFFSETS:
        cache, write = table_case([look_local], write_local, rule)
        write.offset = offset
        retagged = bit >= 8
        if rule == "eco" and retagged:
            assert cache.lookup_beside(look_local, write) == (False, None)
        else:
            assert cache.lookup_beside(look_local, write) == (True, OLD_CODES)


@pytest.mark.parametrize("rule", m.TABLE_RULES)
@pytest.mark.parametrize("bit", range(3, 8))
def test_other_sector_with_other_tag_keeps_entry(rule, bit):
    # A write to another sector never retags the looked-up one, whatever its tag
    look_local = 10
    write_local = look_local ^ (1 << bit) ^ (1 << (bit + 8))
    for offset in m.MEETING_OFFSETS:
        cache, write = table_case([look_local], write_local, rule)
        write.offset = offset
        assert cache.lookup_beside(look_local, write) == (True, OLD_CODES)


def test_unknown_rule_refused():
    with pytest.raises(ValueError):
        m.SizeCache("bypass")
    with pytest.raises(ValueError):
        m.Engine(table_rule="new")


def test_frozen_rule_is_default():
    assert m.SizeCache().rule == "frozen"
    assert m.Engine().table_rule == "frozen"
    assert all(cache.rule == "frozen" for cache in m.Engine().caches)


def codes_tile(rng, codes):
    return tile_of(m.line_for_code(rng, code) for code in codes)


def engine_with_tiles(rule, tiles):
    engine = m.Engine(table_rule=rule, table_base=0x40_0000_0000)
    for source, (destination, data) in enumerate(tiles.items(), start=1):
        fill(engine, 100 + source, data)
        engine.submit(m.Descriptor(opcode=m.COMPRESS, tag=source, count=1, source=100 + source,
                                   destination=destination))
    return engine


@pytest.mark.parametrize("rule", m.TABLE_RULES)
@pytest.mark.parametrize("offset", OFFSETS)
def test_engine_allocation_meets_cached_tile(rule, offset):
    # C2 at the engine: the compress of 1596 retags the sector of 60
    rng = random.Random(30)
    near = codes_tile(rng, OLD_CODES)
    far = codes_tile(rng, NEW_CODES)
    engine = engine_with_tiles(rule, {60: near})
    fill(engine, 200, far)
    engine.compress(200, 1596, 0xFF, engine.table_base)
    engine.caches[0] = m.SizeCache(rule)
    engine.caches[0].allocate(10, OLD_CODES)
    status, beats, defined = engine.expand(60, 300, engine.table_base,
                                           meeting=m.CacheWrite(266, NEW_CODES, offset))
    missed = offset < -1 or (offset in m.MEETING_OFFSETS and rule == "eco")
    assert (status, defined) == (m.DONE, True)
    assert engine.table_reads[0] == int(missed)
    assert tile_at(engine, 300) == near


@pytest.mark.parametrize("rule", m.TABLE_RULES)
@pytest.mark.parametrize("offset", OFFSETS)
def test_engine_fill_meets_second_expand(rule, offset):
    # C4 at the engine: the first expand of 60 misses and its fill meets the
    # look-up of a second expand of 60, while entry 10 holds 1596's codes
    rng = random.Random(31)
    near = codes_tile(rng, OLD_CODES)
    far = codes_tile(rng, NEW_CODES)
    engine = engine_with_tiles(rule, {60: near, 1596: far})
    assert engine.caches[0].lookup(266) == (True, NEW_CODES)
    engine.expand(60, 300, engine.table_base, hold_fill=True)
    assert engine.held_fill == m.CacheWrite(10, OLD_CODES)
    engine.held_fill.offset = offset
    engine.expand(60, 301, engine.table_base, meeting=engine.held_fill)
    seen = offset < -1 or (offset in m.MEETING_OFFSETS and rule == "eco")
    assert engine.table_reads[0] == (1 if seen else 2)
    assert tile_at(engine, 300) == near
    assert tile_at(engine, 301) == near
    assert engine.caches[0].lookup(10) == (True, OLD_CODES)


@pytest.mark.parametrize("rule", m.TABLE_RULES)
def test_errored_fill_meets_nothing(rule):
    # A table read answered with an error leaves no fill, so the second expand
    # misses at every point
    rng = random.Random(32)
    near = codes_tile(rng, OLD_CODES)
    far = codes_tile(rng, NEW_CODES)
    engine = engine_with_tiles(rule, {60: near, 1596: far})
    entry = m.table_address(engine.table_base, 60)
    engine.read_errors.add(entry // m.BEAT_BYTES * m.BEAT_BYTES)
    status, beats, defined = engine.expand(60, 300, engine.table_base, hold_fill=True)
    assert status == m.READ_ERROR
    assert engine.held_fill is None
    engine.read_errors.clear()
    engine.expand(60, 301, engine.table_base)
    assert engine.table_reads[0] == 2
    assert tile_at(engine, 301) == near
