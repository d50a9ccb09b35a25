"""Bit-exact reference model of the Kpalime-DM shaping code, its table images and configuration beats."""

from dataclasses import dataclass, field
from functools import lru_cache

BLOCK_LEVELS = 32
ENERGY_BOUND = 22
FIRST_HALF_LIMIT = 14
INDEX_BITS = 48
INDEX_LIMIT = 1 << INDEX_BITS
LEVEL_MAX = 3

# table sizes
ROOT_WORDS = 256
EXACT_WORDS = 128
BOUNDED_WORDS = 128
ROOT_DIVISOR_BASE = 16
EXACT_ENERGY_MAX = 14
BOUNDED_MIN = 8

# flop-table addresses, entry counts and widths
FLOP_N8 = 0
FLOP_M8 = 32
FLOP_N4 = 64
FLOP_M4 = 80
FLOP_N2 = 96
FLOP_M2 = 104
FLOP_FIELDS = (
    (FLOP_N8, "exact", 8, 25, 13),
    (FLOP_M8, "bounded", 8, 23, 16),
    (FLOP_N4, "exact", 4, 13, 6),
    (FLOP_M4, "bounded", 4, 13, 9),
    (FLOP_N2, "exact", 2, 7, 3),
    (FLOP_M2, "bounded", 2, 7, 5),
)

# binary-search steps by node size and kind
SEARCH_STEPS = {
    (32, "bounded"): 4,
    (16, "exact"): 4,
    (16, "bounded"): 5,
    (8, "exact"): 4,
    (8, "bounded"): 4,
    (4, "exact"): 3,
    (4, "bounded"): 3,
    (2, "exact"): 2,
    (2, "bounded"): 2,
}

# A probe past the stored positions of SRAM B compares as larger than any index.
ABOVE_TABLE = 1 << 64

# configuration commands
OPCODE_NOP = 0
OPCODE_TABLE_WRITE = 1
OPCODE_ENGINE_MASK = 2
OPCODE_TABLES_COMPLETE = 3
TARGET_ROOT = 0
TARGET_EXACT = 1
TARGET_BOUNDED = 2
TARGET_FLOPS = 3
SLOT_BITS = 80
SLOTS_PER_BEAT = 4
ENGINE_COUNT = 40


# counts

@lru_cache(maxsize=None)
def sequence_count(length, energy):
    """N_n(e)."""
    if energy < 0:
        return 0
    if length == 1:
        return 1 if energy <= LEVEL_MAX else 0
    half = length // 2
    return sum(sequence_count(half, y) * sequence_count(length - half, energy - y) for y in range(energy + 1))


@lru_cache(maxsize=None)
def bounded_count(length, bound):
    """M_n(b)."""
    return sum(sequence_count(length, e) for e in range(bound + 1))


def exact_pairs(length, energy, x):
    """C_n(E, x)."""
    half = length // 2
    return sum(sequence_count(half, y) * sequence_count(half, energy - y) for y in range(x))


def bounded_pairs(length, bound, x):
    """D_n(B, x)."""
    half = length // 2
    return sum(sequence_count(half, y) * bounded_count(half, bound - y) for y in range(x))


# table images

def bounded_entry(bound, x):
    """Entry k(B, x) of SRAM B."""
    start = sum(range(BOUNDED_MIN, bound))
    return start + x - 1


def root_image():
    words = [0] * ROOT_WORDS
    for x in range(16):
        words[x] = min(bounded_pairs(32, ENERGY_BOUND, x), INDEX_LIMIT)
    for x in range(FIRST_HALF_LIMIT + 1):
        words[ROOT_DIVISOR_BASE + x] = bounded_count(16, ENERGY_BOUND - x)
    return words


def exact_image():
    words = [0] * EXACT_WORDS
    for energy in range(EXACT_ENERGY_MAX + 1):
        for position in range(8):
            low = exact_pairs(16, energy, 2 * position + 1)
            high = exact_pairs(16, energy, 2 * position + 2)
            words[8 * energy + position] = (high << 32) | low
    return words


def bounded_image():
    words = [0] * BOUNDED_WORDS
    for bound in range(BOUNDED_MIN, ENERGY_BOUND + 1):
        for x in range(1, bound + 1):
            entry = bounded_entry(bound, x)
            words[entry // 2] |= bounded_pairs(16, bound, x) << (32 * (entry % 2))
    return words


def flop_image():
    """Flop tables by address."""
    entries = {}
    for base, kind, length, count, _width in FLOP_FIELDS:
        for argument in range(count):
            if kind == "exact":
                entries[base + argument] = sequence_count(length, argument)
            else:
                entries[base + argument] = bounded_count(length, argument)
    return entries


@dataclass
class TableImages:
    root: list = field(default_factory=root_image)
    exact: list = field(default_factory=exact_image)
    bounded: list = field(default_factory=bounded_image)
    flops: dict = field(default_factory=flop_image)

    def copy(self):
        return TableImages(list(self.root), list(self.exact), list(self.bounded), dict(self.flops))


# table reads as the engine sees them

def root_cumulative(images, x):
    return images.root[x] & ((1 << 49) - 1)


def root_divisor(images, x):
    return images.root[ROOT_DIVISOR_BASE + x] & ((1 << 31) - 1)


def exact_cumulative(images, energy, x):
    if x == 0:
        return 0
    word = images.exact[8 * energy + (x - 1) // 2]
    if x % 2:
        return word & ((1 << 25) - 1)
    return (word >> 32) & ((1 << 25) - 1)


def bounded_cumulative(images, bound, x):
    if x == 0:
        return 0
    if x > bound:
        return ABOVE_TABLE
    entry = bounded_entry(bound, x)
    return (images.bounded[entry // 2] >> (32 * (entry % 2))) & ((1 << 31) - 1)


def flop_count(images, length, kind, argument):
    """N or M of a half of 8, 4, 2 or 1 levels, read from the flop tables (1 is fixed)."""
    if argument < 0:
        return 0
    if length == 1:
        if kind == "exact":
            return 1 if argument <= LEVEL_MAX else 0
        return min(argument, LEVEL_MAX) + 1
    for base, field_kind, field_length, count, width in FLOP_FIELDS:
        if field_kind == kind and field_length == length:
            if argument >= count:
                if kind == "exact":
                    return 0
                argument = count - 1
            return images.flops.get(base + argument, 0) & ((1 << width) - 1)
    raise ValueError(f"no flop table for {kind} halves of {length}")


def node_cumulative(images, length, kind, energy, x):
    """T(x) of a node: read from an SRAM at levels 1 and 2, computed from the flop tables below."""
    if length == 32:
        return root_cumulative(images, x)
    if length == 16 and kind == "exact":
        return exact_cumulative(images, energy, x)
    if length == 16:
        return bounded_cumulative(images, energy, x)
    half = length // 2
    return sum(flop_count(images, half, "exact", y) * flop_count(images, half, kind, energy - y) for y in range(x))


def second_count(images, length, kind, energy, x):
    """Count c of the second half for first-half energy x."""
    if length == 32:
        return root_divisor(images, x)
    return flop_count(images, length // 2, kind, energy - x)


def search(images, length, kind, energy, index):
    """Largest x with T(x) <= index, by the fixed-step binary search."""
    x = 0
    for step in reversed(range(SEARCH_STEPS[(length, kind)])):
        probe = x + (1 << step)
        if node_cumulative(images, length, kind, energy, probe) <= index:
            x = probe
    return x


# matcher

def match_node(images, length, kind, energy, index):
    """Levels of a node that is exact with energy E or bounded by B (energy), at the given index."""
    if length == 1:
        return [energy] if kind == "exact" else [index]
    x = search(images, length, kind, energy, index)
    residual = index - node_cumulative(images, length, kind, energy, x)
    count = second_count(images, length, kind, energy, x)
    return match_halves(images, length, kind, energy, x, residual // count, residual % count)


def match_halves(images, length, kind, energy, x, first_index, second_index):
    half = length // 2
    first = match_node(images, half, "exact", x, first_index)
    second = match_node(images, half, kind, energy - x, second_index)
    return first + second


def match_levels(images, index):
    return match_node(images, BLOCK_LEVELS, "bounded", ENERGY_BOUND, index)


def match_block(images, block):
    """96-bit amplitude block of an 80-bit TX block."""
    index = block & (INDEX_LIMIT - 1)
    signs = block >> INDEX_BITS
    return pack_amplitudes(match_levels(images, index), signs)


# dematcher

def rebuild_node(images, length, kind, energy, levels):
    """Index of a node from its levels, with energy E (exact) or bound B (bounded)."""
    if length == 1:
        return 0 if kind == "exact" else levels[0]
    half = length // 2
    x = sum(levels[:half])
    first_index = rebuild_node(images, half, "exact", x, levels[:half])
    second_index = rebuild_node(images, half, kind, energy - x, levels[half:])
    cumulative = node_cumulative(images, length, kind, energy, x)
    count = second_count(images, length, kind, energy, x)
    return cumulative + first_index * count + second_index


def dematch_levels(images, levels):
    """Rebuilt index of 32 levels, or None when the block is flagged."""
    if sum(levels) > ENERGY_BOUND:
        return None
    if sum(levels[:16]) > FIRST_HALF_LIMIT:
        return None
    index = rebuild_node(images, BLOCK_LEVELS, "bounded", ENERGY_BOUND, levels)
    if index >= INDEX_LIMIT:
        return None
    return index


def dematch_block(images, amplitudes):
    """(error, 80-bit RX block) of a 96-bit amplitude block."""
    levels, signs = unpack_amplitudes(amplitudes)
    index = dematch_levels(images, levels)
    if index is None:
        return True, 0
    return False, (signs << INDEX_BITS) | index


# amplitude blocks

def pack_amplitudes(levels, signs):
    amplitudes = 0
    for position, level in enumerate(levels):
        sign = (signs >> position) & 1
        amplitudes |= ((sign << 2) | level) << (3 * position)
    return amplitudes


def unpack_amplitudes(amplitudes):
    levels = [(amplitudes >> (3 * position)) & 3 for position in range(BLOCK_LEVELS)]
    signs = 0
    for position in range(BLOCK_LEVELS):
        signs |= ((amplitudes >> (3 * position + 2)) & 1) << position
    return levels, signs


# configuration beats

def table_write_command(target, address, data):
    return (OPCODE_TABLE_WRITE << 76) | (target << 72) | (address << 64) | data


def engine_mask_command(mask):
    return (OPCODE_ENGINE_MASK << 76) | (mask & ((1 << ENGINE_COUNT) - 1))


def tables_complete_command():
    return OPCODE_TABLES_COMPLETE << 76


def configuration_beat(commands):
    """320-bit beat of up to four commands, slot 0 first; empty slots are no-operations."""
    if len(commands) > SLOTS_PER_BEAT:
        raise ValueError("a beat holds four commands")
    beat = 0
    for slot, command in enumerate(commands):
        beat |= command << (SLOT_BITS * slot)
    return beat


def table_write_commands(images):
    commands = []
    for address in range(ROOT_DIVISOR_BASE + FIRST_HALF_LIMIT + 1):
        commands.append(table_write_command(TARGET_ROOT, address, images.root[address]))
    for address in range(8 * (EXACT_ENERGY_MAX + 1)):
        commands.append(table_write_command(TARGET_EXACT, address, images.exact[address]))
    for address in range(sum(range(BOUNDED_MIN, ENERGY_BOUND + 1)) // 2 + 1):
        commands.append(table_write_command(TARGET_BOUNDED, address, images.bounded[address]))
    for address in sorted(images.flops):
        commands.append(table_write_command(TARGET_FLOPS, address, images.flops[address]))
    return commands


def table_load_beats(images):
    """Beats that write every table and then send tables complete."""
    commands = table_write_commands(images)
    beats = [configuration_beat(commands[start:start + SLOTS_PER_BEAT]) for start in range(0, len(commands), SLOTS_PER_BEAT)]
    beats.append(configuration_beat([tables_complete_command()]))
    return beats
