#!/usr/bin/env python3
# Tile test vector generator

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ce_model as m

SEED = 0x5E55
WORDS_PER_CASE = 130


def words_line(values, size):
    return b"".join(value.to_bytes(size, "little") for value in values)


def tile_of(lines):
    return b"".join(lines)


def tile_for_codes(rng, codes):
    return tile_of(m.line_for_code(rng, code) for code in codes)


def boundary_line(rng, code, outside):
    base_size, delta_size = m.BASE_DELTA[code]
    count = m.LINE_BYTES // base_size
    top = 1 << (8 * delta_size)

    # Set the top byte of the base so that no narrower word size fits
    base = (0x80 | rng.getrandbits(6)) << (8 * base_size - 8)
    deltas = [rng.randrange(top) for _ in range(count)]
    deltas[rng.randrange(count)] = 0
    deltas[rng.randrange(count)] = top if outside else top - 1
    return words_line([base + delta for delta in deltas], base_size)


def codes_for_length(rng, length):
    sizes = m.CODE_SIZES

    # Find which lengths each suffix of lines can still reach
    reach = [set() for _ in range(m.TILE_LINES + 1)]
    reach[m.TILE_LINES].add(0)
    for index in range(m.TILE_LINES - 1, -1, -1):
        reach[index] = {size + rest for size in sizes for rest in reach[index + 1] if size + rest <= length}
    if length not in reach[0]:
        raise RuntimeError(f"no tile packs to {length} bytes")

    codes = []
    remaining = length
    for index in range(m.TILE_LINES):
        choices = [code for code, size in enumerate(sizes) if remaining - size in reach[index + 1]]
        code = rng.choice(choices)
        codes.append(code)
        remaining -= sizes[code]
    return codes


def straddling_codes(rng, missing):
    codes = []
    offset = 0
    for _ in range(m.TILE_LINES):
        phase = offset % 64
        if phase in missing:
            code = rng.choice([code for code, size in enumerate(m.CODE_SIZES) if phase + size > 64])
            missing.discard(phase)
        else:
            ahead = [code for code, size in enumerate(m.CODE_SIZES) if (offset + size) % 64 in missing]
            code = rng.choice(ahead) if ahead else rng.choice([2, 3, 5])
        codes.append(code)
        offset += m.CODE_SIZES[code]
    return codes


def straddles(codes):
    phases = set()
    for code, offset in zip(codes, m.line_offsets(codes)):
        if offset % 64 + m.CODE_SIZES[code] > 64:
            phases.add(offset % 64)
    return phases


def build_cases(rng):
    cases = []

    # Add each code alone
    for code in range(9):
        cases.append(("code %d alone" % code, tile_for_codes(rng, [code] * m.TILE_LINES), 0xFF))

    # Add delta boundaries on both sides
    for code in sorted(m.BASE_DELTA):
        for outside in (False, True):
            lines = [boundary_line(rng, code, outside) for _ in range(m.TILE_LINES)]
            side = "past" if outside else "at"
            cases.append((f"code {code} {side} delta limit", tile_of(lines), 0xFF))

    # Add zero and repeat boundaries
    lines = []
    for index in range(m.TILE_LINES):
        line = bytearray(m.LINE_BYTES)
        if index % 2:
            line[rng.randrange(m.LINE_BYTES)] = 1 << rng.randrange(8)
        lines.append(bytes(line))
    cases.append(("single set bit", tile_of(lines), 0xFF))
    lines = []
    for index in range(m.TILE_LINES):
        word = rng.getrandbits(64)
        words = [word] * 16
        if index % 2:
            words[rng.randrange(16)] ^= 1 << rng.randrange(64)
        lines.append(words_line(words, 8))
    cases.append(("repeat with one flipped bit", tile_of(lines), 0xFF))

    # Add masks that disable one code each
    every = [code for code in range(9) for _ in range(4)][:m.TILE_LINES - 4] + [0, 1, 2, 3]
    for code in range(8):
        rng.shuffle(every)
        cases.append((f"mask without code {code}", tile_for_codes(rng, every), 0xFF & ~(1 << code)))

    # Add masks that keep few codes
    for mask in (0x00, 0x01, 0x02, 0x80, 0x81, 0xAA, 0x55):
        rng.shuffle(every)
        cases.append((f"mask {mask:#04x}", tile_for_codes(rng, every), mask))
    for _ in range(3):
        mask = rng.getrandbits(8)
        rng.shuffle(every)
        cases.append((f"random mask {mask:#04x}", tile_for_codes(rng, every), mask))

    # Add all-zero and incompressible tiles
    zero = bytes(m.TILE_BYTES)
    cases.append(("all zero", zero, 0xFF))
    cases.append(("all zero without code 0", zero, 0xFE))
    cases.append(("all zero without codes 0 to 6", zero, 0x80))
    cases.append(("all zero raw", zero, 0x00))
    cases.append(("incompressible", rng.getrandbits(8 * m.TILE_BYTES).to_bytes(m.TILE_BYTES, "little"), 0xFF))

    # Add packed lengths at beat boundaries
    for length in (8, 64, 66, 4008, 4034, 4040):
        cases.append((f"packed length {length}", tile_for_codes(rng, codes_for_length(rng, length)), 0xFF))

    # Add mixed tiles
    for _ in range(9):
        codes = [rng.randrange(9) for _ in range(m.TILE_LINES)]
        cases.append(("mixed", tile_for_codes(rng, codes), 0xFF))

    # Add lines that straddle a beat at every even offset
    missing = set(range(0, 64, 2))
    while missing:
        codes = straddling_codes(rng, missing)
        cases.append(("straddling lines", tile_for_codes(rng, codes), 0xFF))
    return cases


def word_text(value):
    return f"{value:0128x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "tiles.memh"))
    arguments = parser.parse_args()

    rng = random.Random(SEED)
    cases = build_cases(rng)
    print(f"gen_cases: {len(cases)} cases")

    lines = ["// Generated by tests/gen_cases.py; do not edit, run the generator instead",
             word_text(len(cases))]
    phases = set()
    for number, (name, tile, mask) in enumerate(cases):
        codes, packed = m.compress_tile(tile, mask)

        # Check the case against the model's own expansion
        if m.expand_tile(packed, codes) != tile:
            raise RuntimeError(f"case {number} does not round-trip")
        phases |= straddles(codes)

        length = len(packed)
        beats = m.packed_beats(length)
        header = mask | length << 16 | beats << 32
        entry = int.from_bytes(m.pack_entry(codes), "little")
        image = packed + bytes(m.TILE_BYTES - length)
        for beat in range(m.TILE_BEATS):
            lines.append(word_text(int.from_bytes(tile[64 * beat:64 * (beat + 1)], "little")))
        lines.append(word_text(header))
        lines.append(word_text(entry))
        for beat in range(m.TILE_BEATS):
            lines.append(word_text(int.from_bytes(image[64 * beat:64 * (beat + 1)], "little")))
        print(f"gen_cases: case {number:2d} {name}: mask {mask:#04x}, {length} bytes, {beats} beats")

    if phases != set(range(0, 64, 2)):
        raise RuntimeError("some even beat offsets have no straddling line")
    if len(lines) != 2 + WORDS_PER_CASE * len(cases):
        raise RuntimeError("wrong word count")

    output = Path(arguments.out)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"gen_cases: wrote {len(lines) - 1} words to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
