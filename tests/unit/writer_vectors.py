#!/usr/bin/env python3
"""Write the burst writer unit test's random stream and its expected bursts.

Usage: writer_vectors.py OUTPUT_FOLDER [SEED]

stream.txt holds one symbol beat a line ("B data tuser last") and "R" where
the bench pulses rst_n. expected.txt gives the model's counts ("C runts
overruns fragments bursts") and then each accepted burst ("A tag carrier beats
overrun") followed by its kept beats ("D data").
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT))

from model.bursts import FIRST, accept_bursts, symbol_stream  # noqa: E402

BURSTS = 160
RESET_CHANCE = 1 / 500


def burst_length(rng):
    pick = rng.random()
    if pick < 0.08:
        return rng.randint(1, 3)
    if pick < 0.14:
        return rng.randint(257, 270)
    if pick < 0.24:
        return 256
    return rng.randint(4, 120)


def make_stream(rng):
    stream = []
    for index in range(BURSTS):
        words = [rng.getrandbits(64) for _ in range(burst_length(rng))]
        beats = symbol_stream(words, index, rng.getrandbits(8))

        # set FIRST on a few later beats, which must not split the burst
        if rng.random() < 0.1:
            beats = [(data, user | FIRST, last) if rng.random() < 0.3 else (data, user, last)
                     for data, user, last in beats]

        # lose the first beats of some bursts, as a front end after its own fault
        if rng.random() < 0.05 and len(beats) > 1:
            beats = beats[rng.randint(1, len(beats) - 1):]
        stream.extend(beats)

    # put resets anywhere, including inside bursts
    marked = []
    for beat in stream:
        if rng.random() < RESET_CHANCE:
            marked.append(None)
        marked.append(beat)
    return marked


def segments(marked):
    part = []
    for beat in marked:
        if beat is None:
            yield part
            part = []
        else:
            part.append(beat)
    yield part


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) == 3 else 1
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(seed)
    marked = make_stream(rng)

    # expected bursts, one intake a segment between resets
    bursts = []
    runts = overruns = fragments = 0
    for part in segments(marked):
        intake = accept_bursts(part)
        bursts.extend(intake.bursts)
        runts += intake.runts
        overruns += intake.overruns
        fragments += intake.fragments

    with open(folder / "stream.txt", "w") as out:
        for beat in marked:
            if beat is None:
                out.write("R\n")
            else:
                data, user, last = beat
                out.write(f"B {data:016x} {user:05x} {int(last)}\n")
    with open(folder / "expected.txt", "w") as out:
        out.write(f"C {runts} {overruns} {fragments} {len(bursts)}\n")
        for burst in bursts:
            out.write(f"A {burst.tag:02x} {burst.carrier:02x} {len(burst.beats)} {int(burst.overrun)}\n")
            for data in burst.beats:
                out.write(f"D {data:016x}\n")

    beats = sum(beat is not None for beat in marked)
    print(f"writer_vectors: {beats} beats, {len(marked) - beats} resets, {len(bursts)} bursts,"
          f" {runts} runts, {overruns} overruns, {fragments} fragments")


if __name__ == "__main__":
    main()
