#!/usr/bin/env python3
"""Closed-loop study of the tracker against the decoder's delay, on the reference model's numerics."""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import mdet_model as model  # noqa: E402
from channel import Channel  # noqa: E402
import tracker  # noqa: E402
from tracker import limited_step  # noqa: E402

CODEWORD = 64
# one LSB of the active Q
DRIFT_BOUND = 2.0 ** -8
# a codeword fails when more than this share of its symbols is wrong
DECODER_LIMIT = 0.05
# the turn is judged on its average over this many codewords
SMOOTHING = 8


def load_working(q, r):
    working = model.WorkingCopy()
    for i in range(4):
        for k in range(4):
            working.q[i][k] = (q[i][k][0] << 6, q[i][k][1] << 6)
    for k in range(4):
        for j in range(k, 4):
            working.r[k][j] = (r[k][j][0] << 4, 0 if j == k else r[k][j][1] << 4)
    return working


def gram_error(q):
    worst = 0.0
    for a in range(4):
        for b in range(4):
            value = sum(q[i][a].conjugate() * q[i][b] for i in range(4))
            worst = max(worst, abs(value - (1 if a == b else 0)))
    return worst


def working_q(working):
    return [[complex(*working.q[i][k]) / (1 << 14) for k in range(4)] for i in range(4)]


def active_q(factors):
    return [[complex(*factors.q[i][k]) / 256 for k in range(4)] for i in range(4)]


def turn_of(q, reference):
    """Common phase of q against the reference Q, in degrees."""
    total = sum(reference[i][k].conjugate() * q[i][k] for i in range(4) for k in range(4))
    return math.degrees(cmath.phase(total))


def phase_step(step, delay, phase, seed, before=60, after=400):
    """Follows the active Q's turn around a phase step of the channel, one value per codeword."""
    rng = random.Random(seed)
    channel = Channel(rng)
    q, r = channel.factors()
    working = load_working(q, r)
    active = working.shadow()
    history = []
    updates = []
    turns = []
    failed = 0
    for codeword in range(before + after):
        if codeword == before:
            channel.turn = cmath.exp(1j * math.radians(phase))
        errors = 0
        candidate = None
        for index in range(CODEWORD):
            data, sent = channel.transmit()
            y, decisions, _ = model.decide(data, active)
            errors += sum(int(decisions[k][part] != sent[k][part]) for k in range(4) for part in (0, 1))
            if index == CODEWORD - 1:
                candidate = (y, decisions)
        passed = errors <= DECODER_LIMIT * 8 * CODEWORD
        failed += int(not passed and codeword >= before)
        history.append((candidate, passed))

        # The verdict on an earlier codeword arrives, and its update is copied into the shadow
        # and swapped in at the next boundary. The updates copied since that codeword began are
        # the ones in flight, as the tracker counts them.
        if codeword >= delay and history[codeword - delay][1]:
            y, decisions = history[codeword - delay][0]
            in_flight = sum(1 for update in updates if update >= codeword - delay)
            working.update(y, decisions, limited_step(step, in_flight))
            updates.append(codeword)
            active = working.shadow()
        turns.append(turn_of(active_q(active), channel.q))
    return turns, before, failed


def smooth(values, width=SMOOTHING):
    return [sum(values[max(0, index - width + 1):index + 1]) / len(values[max(0, index - width + 1):index + 1])
            for index in range(len(values))]


def judge(turns, before, phase, failed):
    """Rise, overshoot, crossings, final error and the verdict of one step response."""
    quiet = turns[before // 2:before]
    mean = sum(quiet) / len(quiet)
    noise = math.sqrt(sum((value - mean) ** 2 for value in quiet) / len(quiet))
    tolerance = max(0.1 * phase, 3 * noise / math.sqrt(SMOOTHING))
    error = [value - phase for value in smooth(turns)[before:]]
    overshoot = max(error) / phase
    crossings = 0
    side = -1
    for value in error:
        if side < 0 and value > tolerance:
            side = 1
            crossings += 1
        elif side > 0 and value < -tolerance:
            side = -1
            crossings += 1
    final = max(abs(value) for value in error[-100:])
    rise = next((index for index, value in enumerate(error) if value >= -0.1 * phase), None)
    if failed > len(error) // 2 or final > abs(phase):
        verdict = "diverges"
    elif overshoot > 0.25 or crossings >= 3:
        verdict = "oscillates"
    elif final > tolerance:
        verdict = "does not settle"
    else:
        verdict = "converges"
    return rise, overshoot, crossings, final, tolerance, verdict


def drift(step, runs, seed):
    """Orthonormality of the working and active Q over updates on a still channel."""
    rng = random.Random(seed)
    channel = Channel(rng)
    q, r = channel.factors()
    working = load_working(q, r)
    active = working.shadow()
    marks = sorted({100, 1000, 3000, 10000, runs} & set(range(1, runs + 1)))
    figures = [(0, gram_error(working_q(working)), gram_error(active_q(active)))]
    for run in range(1, runs + 1):
        data, _ = channel.transmit()
        y, decisions, _ = model.decide(data, active)
        working.update(y, decisions, step)
        active = working.shadow()
        if run in marks:
            figures.append((run, gram_error(working_q(working)), gram_error(active_q(active))))
    return figures


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exits with 1 when the loop oscillates or diverges at the given delay for any STEP value, "
               "or when the working Q drifts from orthonormality beyond one LSB of the active Q (2^-8).")
    parser.add_argument("--steps", default="2000,8000,20000", help="STEP values, comma separated")
    parser.add_argument("--delay", type=int, default=15, help="decoder delay in codewords, judged")
    parser.add_argument("--study-delays", default="1,2,4", help="further delays, reported but not judged")
    parser.add_argument("--phase", type=float, default=2.0, help="channel phase step in degrees")
    parser.add_argument("--runs", type=int, default=100000, help="updates in the drift study")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-norm-correction", action="store_true",
                        help="run the model without the norm correction of Q, as the block was before it")
    arguments = parser.parse_args()
    if arguments.no_norm_correction:
        tracker.NORM_CORRECTION = False
        print("Model without the norm correction of Q between the sweeps (not the RTL)")
    steps = [int(value) for value in arguments.steps.split(",")]
    delays = sorted({int(value) for value in arguments.study_delays.split(",")} | {arguments.delay})
    ok = True

    print(f"Channel phase step of {arguments.phase} degrees, one update per codeword")
    print(f"{'STEP':>6} {'delay':>6} {'rise':>6} {'overshoot':>10} {'crossings':>10} {'final':>8} "
          f"{'tolerance':>10} {'failed':>7}  result")
    for step in steps:
        for delay in delays:
            turns, before, failed = phase_step(step, delay, arguments.phase, arguments.seed)
            rise, overshoot, crossings, final, tolerance, verdict = judge(turns, before, arguments.phase, failed)
            rise_text = "-" if rise is None else str(rise)
            print(f"{step:6d} {delay:6d} {rise_text:>6} {overshoot:10.2f} {crossings:10d} {final:7.2f}d "
                  f"{tolerance:9.2f}d {failed:7d}  {verdict}")
            if delay == arguments.delay and verdict in ("oscillates", "diverges"):
                ok = False
    print("Rise is in codewords after the step until the turn of Q is within 10% of it. Final is the worst")
    print("error of the 8-codeword average over the last 100 codewords. Failed counts failed codewords.")

    print()
    step = steps[0]
    print(f"Drift from orthonormality, max |Q^H Q - I|, on a still channel at STEP {step}")
    print(f"{'runs':>6} {'working Q':>10} {'active Q':>10}")
    figures = drift(step, arguments.runs, arguments.seed)
    for run, working, active in figures:
        print(f"{run:6d} {working:10.2e} {active:10.2e}")
    if figures[-1][1] > DRIFT_BOUND:
        ok = False
        print(f"The working Q drifts to {figures[-1][1]:.2e} after {arguments.runs} runs, above {DRIFT_BOUND:.2e}.")

    print("TRACKING LOOP PASS" if ok else "TRACKING LOOP FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
