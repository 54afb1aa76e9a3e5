#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gate_duty.py
# Open duty of every clock gate against its bound
# -----------------------------------------------------------------------------

import argparse
import csv
import re
import sys

TESTS = ("workload", "idle")


def read_bounds(path):
    rows = []
    with open(path, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.lstrip().startswith("#")]
    for row in csv.DictReader(lines):
        pattern = row["instance"].strip()
        regex = re.compile("^" + ".*".join(map(re.escape, pattern.split("*"))) + "$")
        rows.append((pattern, regex, {test: float(row[test]) for test in TESTS}))
    return rows


def read_log(path, test):
    gates = {}
    figures = {}
    passed = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "GATE" and len(words) == 10:
            # The bench and design instances lead every path
            name = words[1].split(".", 2)[2]
            gates[name] = {key: int(value) for key, value in zip(words[2::2], words[3::2])}
        elif words[0] == "FIGURE" and len(words) == 3:
            figures[words[1]] = float(words[2])
        elif words[0] == "WINDOW":
            figures["window_cycles"] = int(words[1])
        elif line.startswith("BENCH PASS"):
            passed = True
    problems = []
    if not passed:
        problems.append(f"{path}: the bench did not pass")
    if f"{test}_from_ns" not in figures:
        problems.append(f"{path}: no {test} window")
    if not gates:
        problems.append(f"{path}: no gate counted")
    return gates, figures, problems


def main():
    parser = argparse.ArgumentParser(description="Open duty of every clock gate against its bound.")
    parser.add_argument("--bounds", required=True, help="CSV of instance pattern and bounds in percent")
    parser.add_argument("--workload", required=True, help="log of the workload run")
    parser.add_argument("--idle", required=True, help="log of the idle run")
    args = parser.parse_args()

    bounds = read_bounds(args.bounds)
    failures = []
    runs = {}
    for test in TESTS:
        gates, figures, problems = read_log(getattr(args, test), test)
        failures += problems
        runs[test] = (gates, figures)

    # The counters must see the bench's own window
    for test, (gates, figures) in runs.items():
        expected = figures.get("window_cycles")
        for name, gate in gates.items():
            if gate["cycles"] == 0:
                failures.append(f"{name} {test}: no cycle counted in the window")
            elif expected is not None and gate["cycles"] != expected:
                failures.append(f"{name} {test}: {gate['cycles']} cycles counted against the bench's {expected}")
            if gate["scan"] == 0 and gate["pulses"] != gate["open"]:
                failures.append(f"{name} {test}: {gate['open']} open cycles but {gate['pulses']} clock pulses")

    names = sorted(set(runs["workload"][0]) | set(runs["idle"][0]),
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    print(f"{'Gate':<40} {'Workload %':>10} {'Bound':>6} {'Idle %':>8} {'Bound':>6}  Verdict")
    failed = 0
    used = set()
    for name in names:
        row = next((row for row in bounds if row[1].match(name)), None)
        cells = []
        verdict = []
        for test in TESTS:
            gate = runs[test][0].get(name)
            if gate is None:
                verdict.append(f"not counted in {test}")
                cells.append(f"{'-':>{10 if test == 'workload' else 8}} {'-':>6}")
                continue
            share = 100.0 * gate["open"] / gate["cycles"] if gate["cycles"] else float("nan")
            bound = row[2][test] if row else None
            cells.append(f"{share:{10 if test == 'workload' else 8}.2f} "
                         f"{'-' if bound is None else f'{bound:.1f}':>6}")
            if row is not None and not share <= bound:
                verdict.append(f"{test} open {share:.2f}% above its bound of {bound:g}%")
        if row is None:
            verdict.insert(0, "no bound")
        else:
            used.add(row[0])
        if verdict:
            failed += 1
            failures += [f"{name}: {text}" for text in verdict]
        print(f"{name:<40} {cells[0]} {cells[1]}  {'FAIL' if verdict else 'pass'}")

    for pattern, _, _ in bounds:
        if pattern not in used:
            print(f"note: the bound {pattern} matches no gate")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"gate duty: {len(names) - failed} passed, {failed} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
