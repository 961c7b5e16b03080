#!/usr/bin/env python3
"""Generates the images that tests/core_reset_tb.sv sends after each core reset.

usage: tests/core_reset_images.py OUTDIR

Each image set is written to OUTDIR/setN in the format of tests/cases: one
image on every segment, with the model's packets for it, the code tables and
the configuration that the bench writes. OUTDIR/sets.hex gives the number of
sets.
"""
import random
import sys
from itertools import zip_longest
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "model"))

from code_set import build_code_set, table_image  # noqa: E402
from hec_model import TABLE0, TABLE1, Config, check_case, run_lane, sample_word  # noqa: E402

SEED = 2401

# The configuration after a core reset is Nz 1 with 32-word packets. Sets with
# 4-word packets make the bench write PACKET before it sends them.
SETS = [
    (Config(), "mixed", 8),
    (Config(packet_words=4), "mixed", 8),
    (Config(), "low", 24),
    (Config(packet_words=4), "low", 24),
    (Config(), "busy", 40),
    (Config(packet_words=4), "busy", 40),
]


def index(rng, kind):
    if kind == "busy":
        return 65535 if rng.random() < 0.9 else rng.randrange(65536)
    if kind == "low":
        return 0 if rng.random() < 0.7 else rng.randrange(3)
    return rng.choice((rng.randrange(4), rng.randrange(256), rng.randrange(65536)))


def lane_samples(images):
    merged = []
    for pair in zip_longest(*images):
        merged.extend(sample for sample in pair if sample is not None)
    return merged


def write_lines(path, values, digits):
    values = values or [0]
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def generate(folder, config, kind, length, rng, codes, table):
    folder.mkdir(parents=True, exist_ok=True)
    lanes = []
    for lane in range(2):
        images = []
        for local in range(2):
            indices = [index(rng, kind) for _ in range(length)]
            images.append([(int(position == length - 1), local, 0, value) for position, value in enumerate(indices)])
        lanes.append(lane_samples(images))

    expected = {}
    for lane, samples in enumerate(lanes):
        expected.update(run_lane(config, lane, samples, codes))

    writes = [(TABLE0 + address, word) for address, word in enumerate(table)]
    writes += [(TABLE1 + address, word) for address, word in enumerate(table)]
    writes += config.registers()
    registers = [1 << 44 | address << 32 | data for address, data in writes]

    counts = [len(registers), len(lanes[0]), len(lanes[1])] + [len(expected[segment]) for segment in range(4)] + [0]
    write_lines(folder / "counts.hex", counts, 8)
    write_lines(folder / "registers.hex", registers, 12)
    for lane in range(2):
        write_lines(folder / f"lane{lane}.hex", [sample_word(*sample) for sample in lanes[lane]], 8)
    for segment in range(4):
        write_lines(folder / f"segment{segment}.hex", expected[segment], 16)
    write_lines(folder / "table.hex", table, 8)

    failures = check_case(folder)
    if failures:
        raise SystemExit(f"{folder}: " + "; ".join(failures))
    return counts


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    out = Path(sys.argv[1])
    rng = random.Random(SEED)
    codes = build_code_set()
    table, _ = table_image(codes)
    for number, (config, kind, length) in enumerate(SETS):
        counts = generate(out / f"set{number}", config, kind, length, rng, codes, table)
        print(f"set{number}: {kind} images of {length} samples, PACKET_WORDS {config.packet_words}, "
              f"words {counts[3:7]}")
    write_lines(out / "sets.hex", [len(SETS)], 8)


if __name__ == "__main__":
    main()
