"""Checks of the shaping model against the specification's counts, layouts and an independent unranking."""

import importlib.util
import math
import random
import sys
import tempfile
import unittest
from functools import lru_cache
from pathlib import Path

MODEL = Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL))

import shaping_model as model  # noqa: E402

CASES = MODEL.parent / "tests" / "cases"
VECTOR_FILES = (
    "table_load.hex",
    "tx_blocks.hex",
    "tx_amps.hex",
    "edge_blocks.hex",
    "edge_amps.hex",
    "rx_cases_amps.hex",
    "rx_cases_expect.hex",
)

# figures from the specification's shaping code
SEQUENCES_WITHIN_BOUND = 314_579_316_912_559
ROOT_PAIRS_AT_15 = 293_727_522_334_732

SEED = 0x5EED
RANDOM_INDICES = 3000


# independent counts and unranking

@lru_cache(maxsize=None)
def count_exact(length, energy):
    """Sequences of length levels 0..3 summing to energy, by inclusion and exclusion."""
    if energy < 0 or energy > 3 * length:
        return 0
    total = 0
    for k in range(energy // 4 + 1):
        total += (-1) ** k * math.comb(length, k) * math.comb(energy - 4 * k + length - 1, length - 1)
    return total


@lru_cache(maxsize=None)
def count_bounded(length, bound):
    return sum(count_exact(length, energy) for energy in range(bound + 1))


def count_pairs(length, kind, energy, x):
    half = length // 2
    second = count_exact if kind == "exact" else count_bounded
    return sum(count_exact(half, y) * second(half, energy - y) for y in range(x))


def unrank(length, kind, energy, index):
    """Levels of a node by a linear scan over the first half's energy."""
    if length == 1:
        return [energy] if kind == "exact" else [index]
    half = length // 2
    second = count_exact if kind == "exact" else count_bounded
    start = 0
    for x in range(3 * half + 1):
        second_total = second(half, energy - x)
        size = count_exact(half, x) * second_total
        if index < start + size:
            residual = index - start
            first_levels = unrank(half, "exact", x, residual // second_total)
            second_levels = unrank(half, kind, energy - x, residual % second_total)
            return first_levels + second_levels
        start += size
    raise ValueError(f"index {index} is outside the node")


def unrank_block(index):
    return unrank(32, "bounded", model.ENERGY_BOUND, index)


def root_start(x):
    return count_pairs(32, "bounded", model.ENERGY_BOUND, x)


# index sets

def edge_indices():
    indices = [0, model.INDEX_LIMIT - 1]
    for x in range(model.FIRST_HALF_LIMIT + 1):
        indices.append(root_start(x))
        indices.append(min(root_start(x + 1) - 1, model.INDEX_LIMIT - 1))
    return indices


def random_indices():
    rng = random.Random(SEED)
    return [rng.getrandbits(model.INDEX_BITS) for _ in range(RANDOM_INDICES)]


def index_failure(images, index):
    """Reason the matcher or dematcher fails on one index, or None."""
    try:
        levels = model.match_levels(images, index)
        rebuilt = model.dematch_levels(images, levels)
    except (ArithmeticError, IndexError, ValueError) as error:
        return f"index {index}: {type(error).__name__}"
    if sum(levels) > model.ENERGY_BOUND:
        return f"index {index}: energy {sum(levels)}"
    if levels != unrank_block(index):
        return f"index {index}: levels differ from the direct unranking"
    if rebuilt != index:
        return f"index {index}: rebuilt as {rebuilt}"
    return None


def first_failure(images, indices):
    for index in indices:
        failure = index_failure(images, index)
        if failure:
            return failure
    return None


def levels_with_halves(first_energy, second_energy):
    def spread(energy):
        levels = [0] * 16
        for position in range(energy):
            levels[position % 16] += 1
        return levels
    return spread(first_energy) + spread(second_energy)


def levels_at_root_index(index):
    """Levels of an index beyond 2^48, from the root split with first-half energy 14."""
    x = model.FIRST_HALF_LIMIT
    second_total = count_bounded(16, model.ENERGY_BOUND - x)
    residual = index - root_start(x)
    return unrank(16, "exact", x, residual // second_total) + unrank(16, "bounded", model.ENERGY_BOUND - x, residual % second_total)


def load_generator():
    specification = importlib.util.spec_from_file_location("make_vectors", CASES / "make_vectors.py")
    generator = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(generator)
    return generator


class CountTest(unittest.TestCase):

    def test_sequences_within_bound(self):
        self.assertEqual(sum(model.sequence_count(32, e) for e in range(model.ENERGY_BOUND + 1)), SEQUENCES_WITHIN_BOUND)
        self.assertEqual(count_bounded(32, model.ENERGY_BOUND), SEQUENCES_WITHIN_BOUND)

    def test_root_pairs_at_15(self):
        self.assertEqual(model.bounded_pairs(32, model.ENERGY_BOUND, 15), ROOT_PAIRS_AT_15)
        self.assertGreater(ROOT_PAIRS_AT_15, model.INDEX_LIMIT)
        self.assertLess(model.bounded_pairs(32, model.ENERGY_BOUND, 14), model.INDEX_LIMIT)

    def test_counts_agree(self):
        for length in (1, 2, 4, 8, 16, 32):
            for energy in range(3 * length + 2):
                self.assertEqual(model.sequence_count(length, energy), count_exact(length, energy))
                self.assertEqual(model.bounded_count(length, energy), count_bounded(length, energy))


class ImageTest(unittest.TestCase):

    def setUp(self):
        self.images = model.TableImages()

    def test_root_image(self):
        expected = [0] * 256
        for x in range(16):
            expected[x] = min(root_start(x), 1 << 48)
        for x in range(15):
            expected[16 + x] = count_bounded(16, 22 - x)
        self.assertEqual(self.images.root, expected)
        self.assertEqual(self.images.root[15], 1 << 48)
        self.assertTrue(all(word < 1 << 49 for word in self.images.root[:16]))
        self.assertTrue(all(word < 1 << 31 for word in self.images.root[16:31]))

    def test_exact_image(self):
        expected = [0] * 128
        for energy in range(15):
            for position in range(8):
                low = count_pairs(16, "exact", energy, 2 * position + 1)
                high = count_pairs(16, "exact", energy, 2 * position + 2)
                self.assertLess(max(low, high), 1 << 25)
                expected[8 * energy + position] = high << 32 | low
        self.assertEqual(self.images.exact, expected)

    def test_bounded_image(self):
        expected = [0] * 128
        entry = 0
        for bound in range(8, 23):
            for x in range(1, bound + 1):
                value = count_pairs(16, "bounded", bound, x)
                self.assertLess(value, 1 << 31)
                expected[entry // 2] |= value << (32 * (entry % 2))
                entry += 1
        self.assertEqual(entry, 225)
        self.assertEqual(self.images.bounded, expected)
        self.assertTrue(all(word == 0 for word in self.images.bounded[113:]))

    def test_flop_image(self):
        fields = ((0, count_exact, 8, 25, 13), (32, count_bounded, 8, 23, 16), (64, count_exact, 4, 13, 6),
                  (80, count_bounded, 4, 13, 9), (96, count_exact, 2, 7, 3), (104, count_bounded, 2, 7, 5))
        expected = {}
        for base, count, length, entries, width in fields:
            for argument in range(entries):
                value = count(length, argument)
                self.assertLess(value, 1 << width)
                expected[base + argument] = value
        self.assertEqual(self.images.flops, expected)


class ConfigurationTest(unittest.TestCase):

    def test_table_load_writes_the_images(self):
        images = model.TableImages()
        beats = model.table_load_beats(images)
        loaded = {target: {} for target in range(4)}
        commands = [(beat >> (80 * slot)) & ((1 << 80) - 1) for beat in beats for slot in range(4)]
        complete_seen = False
        for command in commands:
            opcode = command >> 76
            if opcode == 1:
                self.assertFalse(complete_seen)
                loaded[(command >> 72) & 15][(command >> 64) & 255] = command & ((1 << 64) - 1)
            elif opcode == 3:
                complete_seen = True
            else:
                self.assertEqual(command, 0)
        self.assertTrue(complete_seen)
        self.assertEqual(beats[-1], 3 << 76)
        self.assertEqual(loaded[0], {address: images.root[address] for address in range(31)})
        self.assertEqual(loaded[1], {address: images.exact[address] for address in range(120)})
        self.assertEqual(loaded[2], {address: images.bounded[address] for address in range(113)})
        self.assertEqual(loaded[3], images.flops)
        self.assertEqual(len(beats), 89)

    def test_engine_mask_command(self):
        beat = model.configuration_beat([0, model.engine_mask_command((1 << 40) - 1)])
        self.assertEqual(beat >> 80, (2 << 76) | ((1 << 40) - 1))
        self.assertEqual(beat & ((1 << 80) - 1), 0)


class MatcherTest(unittest.TestCase):

    def setUp(self):
        self.images = model.TableImages()

    def test_edge_indices(self):
        for index in edge_indices():
            self.assertIsNone(index_failure(self.images, index))

    def test_random_indices(self):
        self.assertIsNone(first_failure(self.images, random_indices()))

    def test_block_signs(self):
        rng = random.Random(SEED + 1)
        for _ in range(64):
            block = rng.getrandbits(80)
            amplitudes = model.match_block(self.images, block)
            for position in range(32):
                self.assertEqual((amplitudes >> (3 * position + 2)) & 1, (block >> (48 + position)) & 1)
            self.assertEqual(model.dematch_block(self.images, amplitudes), (False, block))


class DematcherFlagTest(unittest.TestCase):

    def setUp(self):
        self.images = model.TableImages()
        self.signs = 0xA5A5_F00F

    def assertFlagged(self, levels):
        amplitudes = model.pack_amplitudes(levels, self.signs)
        self.assertEqual(model.dematch_block(self.images, amplitudes), (True, 0))

    def test_energy_above_bound(self):
        for first, second in ((14, 9), (0, 23), (12, 12), (48, 48)):
            self.assertFlagged(levels_with_halves(first, second))

    def test_first_half_above_limit(self):
        for first, second in ((15, 0), (15, 7), (16, 6), (22, 0)):
            self.assertFlagged(levels_with_halves(first, second))

    def test_index_above_limit(self):
        top = root_start(15)
        for index in (1 << 48, (1 << 48) + 1, (top + (1 << 48)) // 2, top - 1):
            levels = levels_at_root_index(index)
            self.assertLessEqual(sum(levels), 22)
            self.assertEqual(sum(levels[:16]), 14)
            self.assertFlagged(levels)

    def test_legal_neighbours_pass(self):
        for index in (root_start(14), model.INDEX_LIMIT - 1):
            amplitudes = model.pack_amplitudes(unrank_block(index), self.signs)
            self.assertEqual(model.dematch_block(self.images, amplitudes), (False, self.signs << 48 | index))


class MutationTest(unittest.TestCase):
    """A wrong table entry must be caught by the agreement check."""

    def assertDetected(self, images):
        indices = edge_indices() + random_indices()
        self.assertIsNotNone(first_failure(images, indices))

    def test_root_entry(self):
        images = model.TableImages()
        images.root[12] += 1
        self.assertDetected(images)

    def test_root_divisor(self):
        images = model.TableImages()
        images.root[16 + 11] -= 1
        self.assertDetected(images)

    def test_exact_entry(self):
        images = model.TableImages()
        images.exact[8 * 12 + 2] += 1 << 32
        self.assertDetected(images)

    def test_bounded_entry(self):
        images = model.TableImages()
        entry = model.bounded_entry(10, 5)
        images.bounded[entry // 2] += 1 << (32 * (entry % 2))
        self.assertDetected(images)

    def test_flop_entry(self):
        images = model.TableImages()
        images.flops[64 + 6] += 1
        self.assertDetected(images)


class VectorFileTest(unittest.TestCase):

    def test_committed_vectors_are_fresh(self):
        generator = load_generator()
        with tempfile.TemporaryDirectory() as directory:
            generator.write_vectors(directory)
            for name in VECTOR_FILES:
                with self.subTest(file=name):
                    committed = CASES / name
                    self.assertTrue(committed.exists(), f"{name} is missing")
                    self.assertEqual(committed.read_text(), (Path(directory) / name).read_text(), f"{name} is stale")

    def test_vector_shapes(self):
        widths = {"table_load.hex": 80, "tx_blocks.hex": 20, "tx_amps.hex": 24, "edge_blocks.hex": 20,
                  "edge_amps.hex": 24, "rx_cases_amps.hex": 24, "rx_cases_expect.hex": 21}
        counts = {}
        for name, width in widths.items():
            lines = (CASES / name).read_text().splitlines()
            self.assertTrue(lines[0].startswith("// generated by"))
            self.assertTrue(all(len(line) == width for line in lines[1:]), name)
            counts[name] = len(lines) - 1
        self.assertEqual(counts["tx_blocks.hex"], 4096)
        self.assertEqual(counts["tx_amps.hex"], 4096)
        self.assertEqual(counts["edge_blocks.hex"] % 4, 0)
        self.assertEqual(counts["edge_blocks.hex"], counts["edge_amps.hex"])
        self.assertEqual(counts["rx_cases_amps.hex"], counts["rx_cases_expect.hex"])
        self.assertEqual(counts["rx_cases_amps.hex"] % 4, 0)
        self.assertGreaterEqual(counts["rx_cases_amps.hex"], 64)

    def test_tx_vectors_agree_with_unranking(self):
        blocks = (CASES / "tx_blocks.hex").read_text().splitlines()[1:]
        amplitudes = (CASES / "tx_amps.hex").read_text().splitlines()[1:]
        for block_text, amplitude_text in list(zip(blocks, amplitudes))[:256]:
            block = int(block_text, 16)
            levels, signs = model.unpack_amplitudes(int(amplitude_text, 16))
            self.assertEqual(levels, unrank_block(block & ((1 << 48) - 1)))
            self.assertEqual(signs, block >> 48)


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2, stream=sys.stdout).run(suite)
    failed = len(result.failures) + len(result.errors) + len(result.skipped) + len(result.unexpectedSuccesses)
    passed = result.testsRun - failed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
