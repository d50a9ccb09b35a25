"""Writes the engine bench's table writes, TX blocks and RX blocks from the reference model."""

import argparse
import random
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))

import shaping_model as model  # noqa: E402

SEED = 0x3E61E
RANDOM_BLOCKS = 3000
RANDOM_RX_BLOCKS = 200


def edge_indices(images):
    """Index 0, 2^48 - 1, and the first and last index of every root interval."""
    indices = {0, model.INDEX_LIMIT - 1}
    for x in range(model.FIRST_HALF_LIMIT + 1):
        first = model.root_cumulative(images, x)
        after = min(model.root_cumulative(images, x + 1), model.INDEX_LIMIT)
        indices.add(first)
        indices.add(after - 1)
        indices.add(first + 1)
    return sorted(indices)


def level2_edge_indices(images, generator):
    """Indices at the first and last entry of a few level-2 intervals of each root interval."""
    indices = []
    for x in range(model.FIRST_HALF_LIMIT + 1):
        base = model.root_cumulative(images, x)
        divisor = model.root_divisor(images, x)
        total = model.sequence_count(16, x)
        for quotient in (0, total - 1, generator.randrange(total)):
            for remainder in (0, divisor - 1, generator.randrange(divisor)):
                index = base + quotient * divisor + remainder
                if index < model.INDEX_LIMIT:
                    indices.append(index)
    return indices


def corrupt(images, name):
    """Table images with one word changed, for the bench's own failure check."""
    bad = images.copy()
    if name == "root":
        bad.root[8] ^= 1 << 20
    elif name == "flops":
        bad.flops[model.FLOP_N4 + 5] ^= 1
    else:
        raise ValueError(f"unknown corruption {name}")
    return bad


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--corrupt", choices=("root", "flops"), help="load a corrupted table word")
    parser.add_argument("--blocks", type=int, default=RANDOM_BLOCKS)
    arguments = parser.parse_args()
    arguments.folder.mkdir(parents=True, exist_ok=True)

    generator = random.Random(SEED)
    images = model.TableImages()
    loaded = corrupt(images, arguments.corrupt) if arguments.corrupt else images

    # Every line begins with a 1, so that the bench finds the end of a file in two-state simulators
    # too. Table writes: target, address, word.
    with open(arguments.folder / "table_writes.hex", "w") as out:
        for command in model.table_write_commands(loaded):
            target = (command >> 72) & 0xF
            address = (command >> 64) & 0xFF
            data = command & ((1 << 64) - 1)
            out.write(f"1{target:01x}{address:02x}{data:016x}\n")

    # TX blocks and their amplitudes
    indices = edge_indices(images) + level2_edge_indices(images, generator)
    indices += [generator.randrange(model.INDEX_LIMIT) for _ in range(arguments.blocks)]
    amplitude_blocks = []
    with open(arguments.folder / "tx_vectors.hex", "w") as out:
        for index in indices:
            block = (generator.getrandbits(32) << model.INDEX_BITS) | index
            amplitudes = model.match_block(images, block)
            amplitude_blocks.append(amplitudes)
            out.write(f"1{block:020x}{amplitudes:024x}\n")

    # RX blocks: matched ones, and illegal ones mixed in
    rx_blocks = amplitude_blocks[:RANDOM_RX_BLOCKS]
    for _ in range(RANDOM_RX_BLOCKS // 4):
        rx_blocks.append(generator.getrandbits(96))
    generator.shuffle(rx_blocks)
    with open(arguments.folder / "rx_vectors.hex", "w") as out:
        for amplitudes in rx_blocks:
            error, block = model.dematch_block(images, amplitudes)
            out.write(f"1{amplitudes:024x}{int(error):01x}{block:020x}\n")

    print(f"{len(indices)} TX blocks, {len(rx_blocks)} RX blocks, corruption {arguments.corrupt or 'none'}")


if __name__ == "__main__":
    main()
