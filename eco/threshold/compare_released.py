"""Compares the ECO's vectors of the released bench runs with the released ones."""

import argparse
import os
import sys

# picks its frames from the half-written thresholds, which the ECO's byte split changes
REGENERATED = {"settings"}


def words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def compare_run(released, eco, run):
    problems = []
    names = sorted(name for name in os.listdir(released) if name.startswith(run + "_") and name.endswith(".hex"))
    for name in names:
        eco_path = os.path.join(eco, name)
        if not os.path.exists(eco_path):
            problems.append("%s: missing" % name)
            continue
        if name == run + "_settings.hex":
            old = words(os.path.join(released, name))
            new = words(eco_path)
            if len(old) != len(new):
                problems.append("%s: %d settings words, released %d" % (name, len(new), len(old)))
            for index, (before, after) in enumerate(zip(old, new)):
                threshold = min(4 * (before & 0xFFFF), 0xFFFF)
                if after != (before & ~0xFFFF) | threshold:
                    problems.append("%s: word %d is %08x, four times the released threshold gives %08x"
                                    % (name, index, after, (before & ~0xFFFF) | threshold))
        else:
            with open(os.path.join(released, name), "rb") as handle:
                before = handle.read()
            with open(eco_path, "rb") as handle:
                after = handle.read()
            if before != after:
                problems.append("%s: differs from the released file" % name)
    return names, problems


def main():
    parser = argparse.ArgumentParser(description="Compare the ECO's vectors of the released runs with the released ones.")
    parser.add_argument("released", help="the released tests/cases")
    parser.add_argument("eco", help="tests/cases of the patched copy")
    arguments = parser.parse_args()

    runs = sorted(name[:-len("_settings.hex")] for name in os.listdir(arguments.released) if name.endswith("_settings.hex"))
    if not runs:
        print("compare_released: no runs in %s" % arguments.released)
        return 1
    failures = 0
    for run in runs:
        if run in REGENERATED:
            print("compare_released: run %s regenerated, not compared" % run)
            continue
        names, problems = compare_run(arguments.released, arguments.eco, run)
        for problem in problems:
            print("compare_released: " + problem)
        if problems:
            failures += 1
        else:
            print("compare_released: run %s, %d files, estimates bit-identical, thresholds times 4" % (run, len(names)))
    if failures:
        print("compare_released: %d of %d released runs differ" % (failures, len(runs) - len(REGENERATED & set(runs))))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
