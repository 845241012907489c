#!/usr/bin/env python3
"""Write the datapath unit test vectors from the reference model.

Usage: datapath_vectors.py OUTPUT_FOLDER
"""

import random
import sys
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT))

from model.bpe_model import pack_symbol_beat, run_burst, soft_symbols  # noqa: E402
from model.bursts import make_burst, random_decoder  # noqa: E402

BEAT_STRIDE = 256
PHASE_STRIDE = 64
SLOTS = 3


@dataclass
class BurstPlan:
    beats: int
    half_window: int
    passes: int
    shifts: list
    phase: float
    drift: float
    noise: float
    full_scale: bool = False


# bursts in acceptance order
PLANS = [
    BurstPlan(256, 7, 4, [8, 7, 8, 9], 0.7, 0.002, 6.0),
    BurstPlan(64, 0, 3, [8, 6, 10], -2.0, -0.004, 10.0),
    BurstPlan(4, 7, 2, [8, 5], 1.2, 0.0, 4.0),
    BurstPlan(7, 0, 1, [3], 2.5, 0.01, 8.0),
    BurstPlan(256, 0, 2, [9, 11], 0.3, 0.0, 0.0, full_scale=True),
    BurstPlan(7, 2, 6, [0, 4, 8, 12, 15, 8], -0.9, 0.02, 12.0),
    BurstPlan(64, 7, 1, [8], 3.0, -0.01, 6.0),
    BurstPlan(256, 7, 2, [8, 8], -1.6, 0.003, 0.0, full_scale=True),
    BurstPlan(100, 1, 3, [7, 8, 9], 0.1, 0.006, 9.0),
]


def soft_word(app_word):
    return pack_symbol_beat(soft_symbols(app_word))


def build_schedule(seed):
    """Run every burst through the model and order the passes as the sequencer would."""
    rng = random.Random(seed)
    bursts = []
    for number, plan in enumerate(PLANS):
        burst = make_burst(plan.beats, phase=plan.phase, drift=plan.drift, noise=plan.noise,
                           seed=seed + number, full_scale=plan.full_scale)
        result = run_burst(burst.beats, plan.half_window, plan.passes, plan.shifts,
                           decoder=random_decoder(seed + 100 + number))
        bursts.append((plan, burst, result))

    # three slots filled ahead, two bursts in flight, passes alternating
    waiting = list(range(len(bursts)))
    accepted = []
    free = list(range(SLOTS))
    next_pass = {}
    slot_of = {}
    order = []
    turn = 0
    while waiting or accepted:
        while free and waiting:
            number = waiting.pop(0)
            slot_of[number] = min(free)
            free.remove(slot_of[number])
            next_pass[number] = 0
            accepted.append(number)
        flight = accepted[:2]
        number = flight[turn % len(flight)]
        order.append((number, next_pass[number]))
        next_pass[number] += 1
        if next_pass[number] > bursts[number][0].passes:
            accepted.remove(number)
            free.append(slot_of[number])
            turn = 0 if flight[0] == number else 1
        else:
            turn += 1
    return bursts, slot_of, order, rng


def write_hex(path, values, width):
    digits = (width + 3) // 4
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    bursts, slot_of, order, rng = build_schedule(seed=11)

    commands = []
    reports = []
    symbols = []
    apps = []
    softs = []
    answers = []
    llrs = []
    trajectories = []
    for number, k in order:
        plan, burst, result = bursts[number]
        beats = plan.beats
        final = k == plan.passes
        residual = final and k >= 2
        shift = plan.shifts[k - 1] if k >= 1 else 0
        command = (slot_of[number] | k << 2 | int(residual) << 5 | int(final) << 6
                   | beats << 7 | plan.half_window << 16 | shift << 19 | 1 << 23)
        commands.append(command)
        reports.append(result.final_phase << 16 | result.residual if final else 0)

        # bank words, with random fill past the burst: the sweep's soft words
        # come from APP k - 1, and the APP answering the pass is APP k
        for b in range(BEAT_STRIDE):
            symbols.append(burst.beats[b] if b < beats else rng.getrandbits(64))
            app = result.app[k - 1][b] if residual and b < beats else rng.getrandbits(48)
            apps.append(app)
            softs.append(soft_word(app))
            answers.append(result.app[k][b] if k >= 1 and b < beats else 0)
            llrs.append(result.llr[k][b] if k >= 1 and b < beats else 0)

        # trajectory written by pass 0, or by the APP of the pass
        written = list(result.trajectories[k + 1])
        trajectories += written + [0] * (PHASE_STRIDE - len(written))

    write_hex(out / "datapath_commands.hex", commands, 32)
    write_hex(out / "datapath_reports.hex", reports, 32)
    write_hex(out / "datapath_symbols.hex", symbols, 64)
    write_hex(out / "datapath_app.hex", apps, 48)
    write_hex(out / "datapath_soft.hex", softs, 64)
    write_hex(out / "datapath_answer.hex", answers, 48)
    write_hex(out / "datapath_llr.hex", llrs, 48)
    write_hex(out / "datapath_trajectories.hex", trajectories, 16)
    write_hex(out / "datapath_count.hex", [len(order)], 32)

    llr_beats = sum(bursts[n][0].beats for n, k in order if k >= 1)
    print(f"vectors: {len(bursts)} bursts, {len(order)} passes, {llr_beats} LLR beats in {out}")


if __name__ == "__main__":
    main()
