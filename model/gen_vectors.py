#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

from lrc_model import LANES, Beat, LrcUpdater, Profile, flush, update

SEED = 1125
ENGINES = 4
OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "model"

# profile number and engine mask
PROFILE_SET = [(0, 0xF), (9, 0xF), (30, 0x7), (47, 0xB)]

# updates as window, profile, pass, first offset and beats; flushes name a window
PLAN = [
    (0, 0, 0, 0, 8),
    (1, 9, 1, 64, 5),
    (0, 9, 0, 5, 6),
    (0, 0, 0, 120, 16),
    (1, 30, 1, 66, 1),
    (1, 30, 1, 66, 1),
    (0, 47, 0, 7, 1),
    ("flush", 0),
    (0, 30, 2, 4, 3),
    (1, 47, 1, 250, 6),
    (0, 30, 2, 4, 3),
    (0, 9, 2, 127, 2),
    (1, 0, 1, 0, 1),
    ("flush", 1),
    (1, 9, 0, 200, 12),
    (0, 0, 2, 255, 1),
    (1, 47, 0, 203, 4),
    ("flush", 0),
    (0, 47, 3, 31, 9),
    (1, 0, 0, 16, 20),
    (0, 47, 3, 36, 2),
    (1, 30, 0, 100, 7),
    ("flush", 1),
    (0, 9, 3, 128, 8),
    (1, 9, 2, 140, 3),
    (0, 0, 3, 130, 1),
    (1, 0, 2, 140, 5),
    ("flush", 0),
    ("flush", 1),
    ("flush", 1),
]


def make_profile(rng, engine_mask):
    coefficients = [[rng.randrange(1, 256) for _ in range(LANES)] for _ in range(4)]
    member = [rng.random() < 0.85 for _ in range(LANES)]
    group = [rng.randrange(4) for _ in range(LANES)]
    return Profile(coefficients, member, group, engine_mask)


def lane_mask(rng):
    choice = rng.random()
    if choice < 0.1:
        return 0xFFFF
    if choice < 0.95:
        return sum(1 << lane for lane in range(LANES) if rng.random() < 0.15)
    return 0


def make_beat(rng, last, full_encode):
    new = [rng.randrange(0x10000) for _ in range(LANES)]
    if full_encode:
        old = [0] * LANES
    else:
        old = [rng.randrange(0x10000) for _ in range(LANES)]
    return Beat(new, old, lane_mask(rng), last)


def build():
    rng = random.Random(SEED)
    model = LrcUpdater(engines=ENGINES)

    profile_words = []
    for number, engine_mask in PROFILE_SET:
        profile = make_profile(rng, engine_mask)
        model.load_profile(number, profile)
        for index, word in enumerate(profile.words()):
            profile_words.append((5 * number + index, word))

    descriptors = []
    beats = []
    egress = []
    for step in PLAN:
        if step[0] == "flush":
            descriptor = flush(step[1])
            descriptors.append(descriptor)
            egress.extend(model.descriptor(descriptor))
            continue
        window, profile, pass_number, offset, count = step
        descriptor = update(window, profile, pass_number, offset, count)
        full_encode = rng.random() < 0.25
        taken = [make_beat(rng, index == count - 1, full_encode) for index in range(count)]
        descriptors.append(descriptor)
        beats.extend(taken)
        model.descriptor(descriptor, taken)

    if model.errors:
        raise RuntimeError(f"vector plan raised error flags {model.errors:#x}")
    for window in model.windows:
        if any(window.dirty) or window.latch is not None:
            raise RuntimeError("vector plan leaves a window unflushed")

    return {
        "count.hex": [
            f"{len(descriptors):08x}",
            f"{len(beats):08x}",
            f"{len(egress):08x}",
            f"{len(profile_words):08x}",
        ],
        "dsc.hex": [f"{descriptor.encode():016x}" for descriptor in descriptors],
        "ing.hex": [f"{int(beat.last):01x}{beat.lane_mask:04x}{beat.tdata:0128x}" for beat in beats],
        "egr.hex": [f"{int(row.tlast):01x}{row.tuser:08x}{row.tdata:032x}" for row in egress],
        "profile.hex": [f"{address:02x}{word:032x}" for address, word in profile_words],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=OUTPUT)
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    arguments = parser.parse_args()

    files = build()
    stale = []
    for name, lines in files.items():
        path = arguments.output / name
        text = "\n".join(lines) + "\n"
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    if stale:
        print("out of date: " + " ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
