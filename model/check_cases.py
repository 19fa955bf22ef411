#!/usr/bin/env python3
"""Checks the bench cases against the reference model, and the generator against itself."""

import argparse
import filecmp
import os
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import case_format as cf  # noqa: E402
import mdet_model as model  # noqa: E402
from gen_cases import CASES, HEADER, case_folder  # noqa: E402

GENERATOR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gen_cases.py")

# The model lands a core register access a fixed number of edges after its event, while the
# real handshake takes longer or shorter with the phase of the clocks. Every case must give the
# same outputs and answers for delays around the model's own.
HANDSHAKE_DELAYS = (model.ACCESS_DELAY - 3, model.ACCESS_DELAY + 3)


def compare(folder, run, num_cmul):
    """Differences between one case folder and the model run on its stimulus."""
    problems = []
    stim_path = os.path.join(folder, "stim.hex")
    expect_path = os.path.join(folder, "expect.hex")
    if not (os.path.exists(stim_path) and os.path.exists(expect_path)):
        return [f"{folder}: stim.hex or expect.hex missing"]

    header = HEADER.format(num_cmul=num_cmul, run=run)
    for path in (stim_path, expect_path):
        with open(path) as handle:
            if handle.readline().rstrip("\n") != header:
                problems.append(f"{path}: first line is not '{header}'")

    events = cf.read_stimulus(stim_path)
    result = model.run_events(events, num_cmul=num_cmul)
    produced = [cf.encode_output(output) for output in result.outputs]
    written = cf.data_lines(expect_path)
    if len(produced) != len(written):
        problems.append(f"{folder}: {len(written)} expected outputs, the model gives {len(produced)}")
    for line, (ours, theirs) in enumerate(zip(produced, written), start=1):
        if ours != theirs:
            problems.append(f"{folder}: expect.hex output {line} is {theirs}, the model gives {ours}")
            break

    for event, response in zip(events, result.responses):
        if response is None:
            continue
        where = f"{folder}: {cf.KIND_NAMES[event.kind]} 0x{event.address:03x} at edge {event.cycle}"
        if not event.race and event.expect_error != response.error:
            problems.append(f"{where} expects {'ERROR' if event.expect_error else 'OKAY'}, the model disagrees")
        checked = event.kind == cf.READ and not event.unchecked and not (event.race and event.expect_error)
        if checked and not response.error and event.choices:
            if response.data not in event.choices:
                choices = ", ".join(f"0x{choice:02x}" for choice in event.choices)
                problems.append(f"{where} expects one of {choices}, the model reads 0x{response.data:08x}")
        elif checked and not response.error and event.data != response.data:
            problems.append(f"{where} expects 0x{event.data:08x}, the model reads 0x{response.data:08x}")
    return problems


def compare_with_delay(folder, run, num_cmul, delay):
    saved = model.ACCESS_DELAY
    model.ACCESS_DELAY = delay
    try:
        return compare(folder, run, num_cmul)
    finally:
        model.ACCESS_DELAY = saved


def generate(folder):
    subprocess.run([sys.executable, GENERATOR, "--out", folder], check=True, stdout=subprocess.DEVNULL)


def plant_fault(source, target):
    """Copies a case and changes one output word and one expected read value."""
    shutil.copytree(source, target)
    expect_path = os.path.join(target, "expect.hex")
    lines = open(expect_path).read().splitlines()
    index = next(i for i, line in enumerate(lines) if not line.startswith("//"))
    word = int(lines[index], 16) ^ 1
    lines[index] = f"{word:028x}"
    open(expect_path, "w").write("\n".join(lines) + "\n")

    stim_path = os.path.join(target, "stim.hex")
    lines = open(stim_path).read().splitlines()
    for i, line in enumerate(lines):
        if line.startswith("//"):
            continue
        event = cf.decode_event(line)
        if event.kind == cf.READ and not event.unchecked and not event.race and not event.expect_error:
            event.data ^= 0x10
            lines[i] = cf.encode_event(event)
            break
    open(stim_path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=os.path.join("tests", "cases"))
    parser.add_argument("--quick", action="store_true",
                        help="only compare the cases with the model, without the other handshake delays, "
                             "the generator runs and the planted fault")
    arguments = parser.parse_args()
    passed = failed = 0

    def report(name, problems):
        nonlocal passed, failed
        if problems:
            failed += 1
            print(f"FAIL {name}")
            for problem in problems[:10]:
                print(f"  {problem}")
        else:
            passed += 1
            print(f"PASS {name}")

    for run, num_cmul in CASES:
        name = case_folder(run, num_cmul)
        report(f"case {name} matches the model at NUM_CMUL {num_cmul}",
               compare(os.path.join(arguments.cases, name), run, num_cmul))

    if not arguments.quick:
        for run, num_cmul in CASES:
            name = case_folder(run, num_cmul)
            folder = os.path.join(arguments.cases, name)
            problems = [problem for delay in HANDSHAKE_DELAYS
                        for problem in compare_with_delay(folder, run, num_cmul, delay)]
            report(f"case {name} holds for handshake delays of {HANDSHAKE_DELAYS[0]} to {HANDSHAKE_DELAYS[1]} edges",
                   problems)

        scratch = tempfile.mkdtemp(prefix="mdet-cases-")
        try:
            first = os.path.join(scratch, "first")
            second = os.path.join(scratch, "second")
            generate(first)
            generate(second)
            differences = []
            for run, num_cmul in CASES:
                folder = case_folder(run, num_cmul)
                for name in ("stim.hex", "expect.hex"):
                    if not filecmp.cmp(os.path.join(first, folder, name), os.path.join(second, folder, name),
                                       shallow=False):
                        differences.append(f"{folder}/{name} differs between two generator runs")
            report("generator is deterministic", differences)

            broken = os.path.join(scratch, "broken")
            plant_fault(os.path.join(first, "order"), broken)
            found = compare(broken, "order", 4)
            kinds = {"output": any("expect.hex" in problem for problem in found),
                     "read": any("the model reads" in problem for problem in found)}
            report("planted faults are found", [f"planted {kind} fault not found" for kind, seen in kinds.items()
                                                if not seen])
            for problem in found:
                print(f"  found: {problem}")

            # The gaps case drives vectors closer than a slot, so the other setting's acceptance
            # rule must disagree with it.
            found = [problem for problem in compare(os.path.join(first, "gaps"), "gaps", 8)
                     if "first line" not in problem]
            report("gaps case judged at NUM_CMUL 8 is found wrong", [] if found else ["no difference found"])
            for problem in found:
                print(f"  found: {problem}")
        finally:
            shutil.rmtree(scratch)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
