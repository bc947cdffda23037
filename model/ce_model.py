#!/usr/bin/env python3
# Copy engine reference model

import argparse
import sys
from dataclasses import dataclass

LINE_BYTES = 128
BEAT_BYTES = 64
TILE_LINES = 32
TILE_BYTES = 4096
TILE_BEATS = 64
ADDRESS_MASK = (1 << 40) - 1
TILE_INDEX_LIMIT = 1 << 28
MAX_TILES = 4096
SLICES = 6
CACHE_ENTRIES = 256
SECTOR_ENTRIES = 8

# Size-table rules for a look-up that meets a cache write, and the cycles,
# relative to the look-up, in which a write that the size table takes meets it
TABLE_RULES = ("frozen", "eco")
MEETING_OFFSETS = (-1, 0)

# Line codes
ZERO = 0
REPEAT = 1
RAW = 8
BASE_DELTA = {2: (8, 1), 3: (4, 1), 4: (8, 2), 5: (2, 1), 6: (4, 2), 7: (8, 4)}
CODE_SIZES = (0, 8, 24, 36, 40, 66, 68, 72, 128)

# Opcodes and tile status
COMPRESS = 0
EXPAND = 1
DONE = 0
ILLEGAL_CODE = 1
READ_ERROR = 2
WRITE_ERROR = 3
OVERLAP = 4
BAD_DESCRIPTOR = 5

# Reserved descriptor bits 7:4, 31:29, 63:60 and 127:92
RESERVED_MASK = (0xF << 4) | (0x7 << 29) | (0xF << 60) | (((1 << 36) - 1) << 92)


# Line encoding

def split_words(line, size):
    return [int.from_bytes(line[k:k + size], "little") for k in range(0, len(line), size)]


def fits(line, code):
    if code == ZERO:
        return not any(line)
    if code == REPEAT:
        words = split_words(line, 8)
        return all(word == words[0] for word in words)
    if code == RAW:
        return True
    if code in BASE_DELTA:
        base_size, delta_size = BASE_DELTA[code]
        words = split_words(line, base_size)
        base = min(words)
        return all(word - base < 1 << (8 * delta_size) for word in words)
    return False


def line_code(line, mask=0xFF):
    if len(line) != LINE_BYTES:
        raise ValueError("a line is 128 bytes")
    for code in range(RAW):
        if mask >> code & 1 and fits(line, code):
            return code
    return RAW


def encode_line(line, code):
    if not fits(line, code):
        raise ValueError(f"line does not fit code {code}")
    if code == ZERO:
        return b""
    if code == REPEAT:
        return bytes(line[:8])
    if code == RAW:
        return bytes(line)
    base_size, delta_size = BASE_DELTA[code]
    words = split_words(line, base_size)
    base = min(words)
    deltas = b"".join((word - base).to_bytes(delta_size, "little") for word in words)
    return base.to_bytes(base_size, "little") + deltas


def decode_line(data, code):
    size = CODE_SIZES[code]
    if len(data) < size:
        raise ValueError(f"code {code} needs {size} bytes")
    data = bytes(data[:size])
    if code == ZERO:
        return bytes(LINE_BYTES)
    if code == REPEAT:
        return data * 16
    if code == RAW:
        return data
    base_size, delta_size = BASE_DELTA[code]
    base = int.from_bytes(data[:base_size], "little")
    deltas = split_words(data[base_size:], delta_size)

    # Wrap the sum at the word size, as the expander's adders do. Only data
    # that no encoder wrote (a stale or foreign table entry) can carry out.
    word_mask = (1 << (8 * base_size)) - 1
    return b"".join(((base + delta) & word_mask).to_bytes(base_size, "little") for delta in deltas)


# Tile packing and size table

def line_offsets(codes):
    offsets = []
    offset = 0
    for code in codes:
        offsets.append(offset)
        offset += CODE_SIZES[code]
    return offsets


def packed_length(codes):
    return sum(CODE_SIZES[code] for code in codes)


def packed_beats(length):
    return (length + BEAT_BYTES - 1) // BEAT_BYTES


def legal(codes):
    return all(code <= RAW for code in codes)


def compress_tile(tile, mask=0xFF):
    if len(tile) != TILE_BYTES:
        raise ValueError("a tile is 4096 bytes")
    codes = []
    packed = bytearray()
    for index in range(TILE_LINES):
        line = tile[index * LINE_BYTES:(index + 1) * LINE_BYTES]
        code = line_code(line, mask)
        codes.append(code)
        packed += encode_line(line, code)
    return codes, bytes(packed)


def expand_tile(packed, codes):
    if not legal(codes):
        raise ValueError("illegal code in entry")
    tile = bytearray()
    for code, offset in zip(codes, line_offsets(codes)):
        tile += decode_line(packed[offset:offset + CODE_SIZES[code]], code)
    return bytes(tile)


def pack_entry(codes):
    value = 0
    for index, code in enumerate(codes):
        value |= (code & 0xF) << (4 * index)
    return value.to_bytes(16, "little")


def unpack_entry(entry):
    value = int.from_bytes(entry, "little")
    return [value >> (4 * index) & 0xF for index in range(TILE_LINES)]


def table_address(table_base, tile_index):
    return (table_base + 16 * tile_index) & ADDRESS_MASK


# Descriptor and completion

@dataclass
class Descriptor:
    opcode: int
    tag: int
    count: int
    source: int
    destination: int
    fence: bool = False
    invalidate: bool = False
    reserved: int = 0

    @classmethod
    def from_bits(cls, bits):
        return cls(opcode=bits & 0x3,
                   fence=bool(bits >> 2 & 1),
                   invalidate=bool(bits >> 3 & 1),
                   tag=bits >> 8 & 0xFF,
                   count=bits >> 16 & 0x1FFF,
                   source=bits >> 32 & 0xFFFFFFF,
                   destination=bits >> 64 & 0xFFFFFFF,
                   reserved=bits & RESERVED_MASK)

    def to_bits(self):
        if self.reserved & ~RESERVED_MASK or self.count >> 13 or self.opcode >> 2:
            raise ValueError("field out of range")
        return (self.opcode
                | int(self.fence) << 2
                | int(self.invalidate) << 3
                | (self.tag & 0xFF) << 8
                | self.count << 16
                | (self.source & 0xFFFFFFF) << 32
                | (self.destination & 0xFFFFFFF) << 64
                | self.reserved)

    def check(self):
        if self.opcode > EXPAND or self.reserved:
            return BAD_DESCRIPTOR
        if self.count == 0 or self.count > MAX_TILES:
            return BAD_DESCRIPTOR
        if self.source + self.count > TILE_INDEX_LIMIT:
            return BAD_DESCRIPTOR
        if self.destination + self.count > TILE_INDEX_LIMIT:
            return BAD_DESCRIPTOR
        in_place = self.opcode == COMPRESS and self.source == self.destination
        overlap = (self.source < self.destination + self.count
                   and self.destination < self.source + self.count)
        if overlap and not in_place:
            return OVERLAP
        return DONE


@dataclass
class Completion:
    tag: int
    status: int
    beats: int
    opcode_bit: int

    # False when the outcome rests on undefined memory, after an earlier
    # failed tile; the testbench then checks nothing of this descriptor
    defined: bool = True

    def to_bits(self):
        return self.tag | self.status << 8 | self.beats << 12 | self.opcode_bit << 31

    @classmethod
    def from_bits(cls, bits):
        return cls(tag=bits & 0xFF, status=bits >> 8 & 0xF,
                   beats=bits >> 12 & 0x7FFFF, opcode_bit=bits >> 31 & 1)

    def same(self, other):
        return self.to_bits() == other.to_bits()


# Size-table cache of one slice

@dataclass
class CacheWrite:
    local: int
    codes: object
    offset: int = 0


class SizeCache:

    def __init__(self, rule="frozen"):
        if rule not in TABLE_RULES:
            raise ValueError(f"unknown table rule {rule}")
        self.rule = rule
        self.tags = [0] * (CACHE_ENTRIES // SECTOR_ENTRIES)
        self.valid = [False] * CACHE_ENTRIES
        self.codes = [None] * CACHE_ENTRIES

    def lookup(self, local):
        entry = local % CACHE_ENTRIES
        if self.valid[entry] and self.tags[entry // SECTOR_ENTRIES] == local // CACHE_ENTRIES:
            return True, self.codes[entry]
        return False, None

    def allocate(self, local, codes):
        entry = local % CACHE_ENTRIES
        sector = entry // SECTOR_ENTRIES
        tag = local // CACHE_ENTRIES

        # Retag the sector, dropping its other seven entries
        if self.tags[sector] != tag:
            self.tags[sector] = tag
            for other in range(sector * SECTOR_ENTRIES, (sector + 1) * SECTOR_ENTRIES):
                self.valid[other] = False

        self.valid[entry] = True
        self.codes[entry] = None if codes is None else tuple(codes)

    def invalidate(self):
        self.valid = [False] * CACHE_ENTRIES

    # A write taken two or more cycles before the look-up is seen and one taken
    # after it is not. Under the frozen rule a meeting write lands after the
    # look-up, under the eco rule before it.
    def lookup_beside(self, local, write):
        seen = write.offset < MEETING_OFFSETS[0]
        if write.offset in MEETING_OFFSETS:
            seen = self.rule == "eco"
        if seen:
            self.allocate(write.local, write.codes)
            return self.lookup(local)
        result = self.lookup(local)
        self.allocate(write.local, write.codes)
        return result


# Engine

class Engine:

    def __init__(self, memory=None, enable=0xFF, table_base=0, table_rule="frozen"):
        if table_rule not in TABLE_RULES:
            raise ValueError(f"unknown table rule {table_rule}")
        self.table_rule = table_rule
        self.memory = {} if memory is None else memory
        self.enable = enable
        self.table_base = table_base
        self.read_errors = set()
        self.write_errors = set()
        self.undefined = {}
        self.reset_core()

    def reset_core(self):
        self.caches = [SizeCache(self.table_rule) for _ in range(SLICES)]
        self.table_reads = [0] * SLICES
        self.held_fill = None
        self.err_status = [0] * SLICES
        self.tiles_compressed = [0] * SLICES
        self.tiles_expanded = [0] * SLICES
        self.desc_done = 0

    # Memory access

    def word_addresses(self, address, length):
        first = address // BEAT_BYTES * BEAT_BYTES
        return range(first, address + length, BEAT_BYTES)

    def read(self, address, length):
        data = bytearray()
        error = False
        unknown = False
        for word_address in self.word_addresses(address, length):
            word = self.memory.get(word_address, bytes(BEAT_BYTES))
            low = max(address, word_address) - word_address
            high = min(address + length, word_address + BEAT_BYTES) - word_address
            data += word[low:high]
            error |= word_address in self.read_errors
            byte_mask = ((1 << high) - 1) ^ ((1 << low) - 1)
            unknown |= bool(self.undefined.get(word_address, 0) & byte_mask)
        return bytes(data), error, unknown

    def write(self, address, data, unknown=False):
        error = False
        for word_address in self.word_addresses(address, len(data)):
            word = bytearray(self.memory.get(word_address, bytes(BEAT_BYTES)))
            low = max(address, word_address) - word_address
            high = min(address + len(data), word_address + BEAT_BYTES) - word_address
            start = word_address + low - address
            word[low:high] = data[start:start + high - low]
            self.memory[word_address] = bytes(word)
            byte_mask = ((1 << high) - 1) ^ ((1 << low) - 1)

            # A beat that was answered with an error may or may not have landed
            failed = word_address in self.write_errors
            error |= failed
            if unknown or failed:
                self.undefined[word_address] = self.undefined.get(word_address, 0) | byte_mask
            elif word_address in self.undefined:
                self.undefined[word_address] &= ~byte_mask
                if not self.undefined[word_address]:
                    del self.undefined[word_address]
        return error

    def mark_undefined(self, address, length):
        self.write(address, bytes(length), unknown=True)

    # Tiles

    def compress(self, source, destination, mask, table_base):
        tile_index = destination
        slice_index = tile_index % SLICES
        local = tile_index // SLICES
        table = table_address(table_base, tile_index)
        data, read_error, unknown = self.read(source << 12, TILE_BYTES)

        # Read failed: the burst length, data and codes written are unknown
        if read_error or unknown:
            write_error = self.write_errors.intersection(self.word_addresses(destination << 12, TILE_BYTES))
            self.mark_undefined(destination << 12, TILE_BYTES)
            table_error = self.write(table, bytes(16), unknown=True)
            self.caches[slice_index].allocate(local, None)
            self.tiles_compressed[slice_index] += 1
            status = DONE
            if read_error:
                status = READ_ERROR
                self.err_status[slice_index] |= 2
            if table_error:
                status = WRITE_ERROR
                self.err_status[slice_index] |= 4
            return status, 0, not write_error and not unknown

        codes, packed = compress_tile(data, mask)
        write_error = self.write(destination << 12, packed)
        write_error |= self.write(table, pack_entry(codes))
        self.caches[slice_index].allocate(local, codes)
        self.tiles_compressed[slice_index] += 1
        if write_error:
            self.err_status[slice_index] |= 4
            return WRITE_ERROR, 0, True
        return DONE, packed_beats(len(packed)), True

    # A meeting is a cache write of the same slice (CacheWrite) that the size
    # table takes beside this tile's look-up. With hold_fill the fill of a miss
    # is kept in held_fill instead of the cache, for a later look-up to meet.
    # A table read that fails leaves no fill.
    def expand(self, source, destination, table_base, meeting=None, hold_fill=False):
        tile_index = source
        slice_index = tile_index % SLICES
        local = tile_index // SLICES
        cache = self.caches[slice_index]
        self.tiles_expanded[slice_index] += 1

        # Look up, or fill on a miss
        if meeting is None:
            hit, codes = cache.lookup(local)
        else:
            hit, codes = cache.lookup_beside(local, meeting)
        defined = True
        status = DONE
        if hold_fill:
            self.held_fill = None
        if hit and codes is None:
            defined = False
        elif not hit:
            self.table_reads[slice_index] += 1
            entry, read_error, unknown = self.read(table_address(table_base, tile_index), 16)
            if read_error:
                status = READ_ERROR
            elif unknown:
                defined = False
            else:
                codes = unpack_entry(entry)
                if hold_fill:
                    self.held_fill = CacheWrite(local, tuple(codes))
                else:
                    cache.allocate(local, codes)

        if defined and status == DONE and not legal(codes):
            self.err_status[slice_index] |= 1
            return ILLEGAL_CODE, 0, True

        packed = b""
        if defined and status == DONE:
            packed, read_error, unknown = self.read(source << 12, packed_length(codes))
            if read_error:
                status = READ_ERROR
            defined = not unknown

        if status == DONE and defined:
            write_error = self.write(destination << 12, expand_tile(packed, codes))
        else:
            write_error = bool(self.write_errors.intersection(self.word_addresses(destination << 12, TILE_BYTES)))
            self.mark_undefined(destination << 12, TILE_BYTES)
        if status == READ_ERROR:
            self.err_status[slice_index] |= 2
        if write_error:
            status = WRITE_ERROR
            self.err_status[slice_index] |= 4
        beats = packed_beats(len(packed)) if status == DONE else 0
        return status, beats, defined

    # Descriptors

    def submit(self, descriptor):
        if isinstance(descriptor, int):
            descriptor = Descriptor.from_bits(descriptor)
        status = descriptor.check()
        beats = 0
        defined = True

        # Each descriptor runs with the ENABLE and TABLE_BASE it took at decode
        mask = self.enable & 0xFF
        table_base = self.table_base & ADDRESS_MASK & ~0xF

        if status == DONE and descriptor.invalidate:
            for cache in self.caches:
                cache.invalidate()

        # Tiles run here one at a time in descriptor order. The engine runs the
        # tiles of a descriptor in six slices at once, and tiles of later
        # descriptors overlap them, so two descriptors that touch the same
        # memory are unordered unless the later one is fenced. Within a slice
        # the order is kept, and an expand sees an earlier compress of its
        # tile. The cache follows this order too, so a test that changes a
        # table behind the engine should do it while the engine is idle.
        if status == DONE:
            for index in range(descriptor.count):
                source = descriptor.source + index
                destination = descriptor.destination + index
                if descriptor.opcode == COMPRESS:
                    tile_status, tile_beats, tile_defined = self.compress(source, destination, mask, table_base)
                else:
                    tile_status, tile_beats, tile_defined = self.expand(source, destination, table_base)
                status = max(status, tile_status)
                beats += tile_beats
                defined &= tile_defined

        self.desc_done = (self.desc_done + 1) & 0xFFFFFFFF
        return Completion(tag=descriptor.tag, status=status, beats=beats,
                          opcode_bit=descriptor.opcode & 1, defined=defined)

    def run(self, descriptors):
        return [self.submit(descriptor) for descriptor in descriptors]


# Test data

def random_line(rng, code):
    if code == ZERO:
        return bytes(LINE_BYTES)
    if code == REPEAT:
        return rng.getrandbits(64).to_bytes(8, "little") * 16
    if code == RAW:
        return rng.getrandbits(8 * LINE_BYTES).to_bytes(LINE_BYTES, "little")
    base_size, delta_size = BASE_DELTA[code]
    delta_limit = 1 << (8 * delta_size)
    base = rng.randrange((1 << (8 * base_size)) - delta_limit + 1)
    deltas = []
    for _ in range(LINE_BYTES // base_size):
        pick = rng.random()
        if pick < 0.15:
            deltas.append(0)
        elif pick < 0.3:
            deltas.append(delta_limit - 1)
        else:
            deltas.append(rng.randrange(delta_limit))
    return b"".join((base + delta).to_bytes(base_size, "little") for delta in deltas)


def line_for_code(rng, code, tries=200):
    for _ in range(tries):
        line = random_line(rng, code)
        if line_code(line) == code:
            return line
    raise RuntimeError(f"no line found for code {code}")


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(prog="ce_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    encode = commands.add_parser("encode", help="encode one line, given as 256 hex digits, byte 0 first")
    encode.add_argument("line")
    encode.add_argument("--mask", type=lambda text: int(text, 0), default=0xFF)
    decode = commands.add_parser("decode", help="decode one encoded line, given byte 0 first")
    decode.add_argument("code", type=int)
    decode.add_argument("data", nargs="?", default="")
    arguments = parser.parse_args(argv)

    if arguments.command == "encode":
        line = bytes.fromhex(arguments.line)
        code = line_code(line, arguments.mask)
        print(f"code {code} size {CODE_SIZES[code]} data {encode_line(line, code).hex()}")
    else:
        print(decode_line(bytes.fromhex(arguments.data), arguments.code).hex())
    return 0


if __name__ == "__main__":
    sys.exit(main())
