#!/usr/bin/env python3
"""Verdicts of the ECO's test runs"""

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"table_bypass: (?P<case>.+), write at (?P<point>L0(?:[+-]\d+)?), (?P<rule>eco|frozen) rule: "
                   r"table reads of the looked-up tiles(?P<seen>(?: \d+)+), model(?P<model>(?: \d+)+): "
                   r"(?P<verdict>pass|FAIL)")
SWEEP = re.compile(r"table_bypass: (?P<case>.+) verdicts:(?P<points>(?: L0(?:[+-]\d+)? (?:pass|FAIL))+)")
SUMMARY = re.compile(r"table_bypass verdict: (?P<case>.+?): (?P<points>.+)")
RULE_NOTE = re.compile(r"\[[^]]*\] table_bypass: (?P<rule>eco|frozen) rule")
COMPARE = re.compile(r"compare round \d+, index XOR(?P<masks>(?: [0-9a-f]{7}){6})")
BENCH_END = re.compile(r"BENCH (?:PASS|FAIL \d+ errors|FAIL too many errors)")
BENCH_ERROR = re.compile(r"BENCH FAIL (?P<text>.+)")
TIMED_OUT = 124

SWEEP_POINTS = ["L0-4", "L0-3", "L0-2", "L0-1", "L0", "L0+1", "L0+2", "L0+3"]
WINDOW = ["L0-1", "L0"]
TAG_BITS = range(8, 26)

# Set-ups of the directed test, as it names them, and whether the two rules tell them apart in the
# window. A compare round is judged slice by slice from its masks.
SWEEPS = {
    "C2, expand of 60 cached, allocation of 1596": True,
    "C3, expand of 48 cached, allocation of 1596": True,
    "C4, second expand of 60, fill of the first, 1596 cached": True,
    "C4, the first table read answered SLVERR": False,
    "C5, expand of 60 cached, fill of 1596": True,
    "C6, expand of 48 cached, fill of 1596": True,
    "C7, expand of 48 cached, fill of 60": False,
    "C7, expand of 120 cached, fill of 1596": False,
}
OTHERS = {
    "C1, compress then expand of 60": [str(delay) for delay in range(9)],
    "C1 with bunched fills": ["0", "4"],
    "C8 and reset, expand of 60 that must miss": ["invalidate behind a fill", "invalidate behind a compress",
                                                  "core reset"],
}
COMPARE_MASKS = [1 << bit for bit in range(26)] + [(1 << bit) | (1 << (bit + 8)) for bit in range(3, 8)]


class Run:
    """Log, exit status and failed assertions of one simulation"""

    def __init__(self, folder):
        self.folder = Path(folder)
        self.lines = (self.folder / "sim.log").read_text(errors="replace").splitlines()
        status = (self.folder / "status").read_text().strip()
        self.status = int(status) if status.isdigit() else -1
        path = self.folder / "assertions"
        self.assertions = [line.strip().rsplit(".", 1)[-1]
                           for line in (path.read_text().splitlines() if path.exists() else []) if line.strip()]
        self.end = next((line for line in reversed(self.lines) if BENCH_END.fullmatch(line)), None)
        self.errors = [match["text"] for line in self.lines if (match := BENCH_ERROR.fullmatch(line))
                       and not BENCH_END.fullmatch(line)]
        time_path = self.folder / "sim.time"
        times = [line for line in time_path.read_text().splitlines() if "wall" in line] if time_path.exists() else []
        self.time = times[0].split(",")[0] if times else "no time"

    def outcome(self):
        """pass, fail, timeout or crash"""
        if self.status == TIMED_OUT:
            return "timeout"
        if self.end is None or self.status not in (0, 1):
            return "crash"
        if self.status == 0 and self.end == "BENCH PASS" and not self.assertions:
            return "pass"
        if self.status == 1 and (self.end != "BENCH PASS" or self.assertions):
            return "fail"
        return "crash"

    def describe(self):
        return {"timeout": "timed out", "crash": f"crashed (exit {self.status}, "
                f"{'no end of bench' if self.end is None else self.end})"}.get(self.outcome(), self.outcome())


def split_points(text):
    """'L0-4 pass L0-3 FAIL' or 'a fill pass, core reset pass' into (point, verdict) pairs"""
    pairs = []
    words = []
    for word in text.split():
        bare = word.rstrip(",")
        if bare in ("pass", "FAIL"):
            if not words:
                return None
            pairs.append((" ".join(words), bare))
            words = []
        else:
            words.append(word)
    return pairs if not words and pairs else None


def compare_masks(case):
    match = COMPARE.fullmatch(case)
    return [int(mask, 16) for mask in match["masks"].split()] if match else None


def tag_bit(mask):
    return mask.bit_count() == 1 and mask.bit_length() - 1 in TAG_BITS


# Rule combinations
def judge_rules(args):
    run = Run(args.run)
    differs = args.expect == "differs"
    problems = []
    print(f"eco-rules: {args.label}, {args.rule} rule, expected {'to differ in the window' if differs else 'to pass'}, "
          f"{run.time}")

    if run.outcome() not in ("pass", "fail"):
        problems.append(f"the run {run.describe()}")
    if run.assertions:
        problems.append(f"assertions failed: {' '.join(sorted(set(run.assertions)))}")
    notes = [match["rule"] for line in run.lines if (match := RULE_NOTE.fullmatch(line))]
    if notes != [args.rule]:
        problems.append(f"the test names the rules {notes}, not {args.rule}")

    # Read every verdict line
    points = {}
    sweeps = {}
    summaries = {}
    for number, line in enumerate(run.lines, 1):
        if not line.startswith("table_bypass"):
            continue
        if match := POINT.fullmatch(line):
            key = (match["case"], match["point"])
            if key in points:
                problems.append(f"line {number}: a second verdict for {key[0]} at {key[1]}")
            points[key] = match
            if match["rule"] != args.rule:
                problems.append(f"line {number}: {match['rule']} rule, not {args.rule}")
        elif match := SWEEP.fullmatch(line):
            sweeps[match["case"]] = split_points(match["points"])
        elif (match := SUMMARY.fullmatch(line)) and split_points(match["points"]) is not None:
            if match["case"] in summaries:
                problems.append(f"line {number}: a second summary of {match['case']}")
            summaries[match["case"]] = split_points(match["points"])
        else:
            problems.append(f"line {number}: unparsed verdict line: {line}")

    # Every set-up and every point of it
    expected_errors = []
    masks_seen = []
    failing_masks = []
    for case, pairs in summaries.items():
        masks = compare_masks(case)
        if case in SWEEPS:
            wanted_points = SWEEP_POINTS
        elif masks:
            wanted_points = WINDOW
            masks_seen += masks
        elif case in OTHERS:
            wanted_points = OTHERS[case]
        else:
            problems.append(f"unknown set-up {case}")
            continue
        if [point for point, _ in pairs] != wanted_points:
            problems.append(f"{case}: points {[point for point, _ in pairs]}, wanted {wanted_points}")
        if case in OTHERS:
            wrong = [point for point, verdict in pairs if verdict != "pass"]
            if wrong:
                problems.append(f"{case}: fails at {', '.join(wrong)}")
            continue
        if sweeps.get(case) != pairs:
            problems.append(f"{case}: the sweep line and the summary disagree")
        case_differs = differs and (SWEEPS[case] if case in SWEEPS else any(tag_bit(mask) for mask in masks))
        for point, verdict in pairs:
            wanted = "FAIL" if case_differs and point in WINDOW else "pass"
            if verdict != wanted:
                problems.append(f"{case} at {point}: {verdict}, wanted {wanted}")
            match = points.pop((case, point), None)
            if match is None:
                problems.append(f"{case} at {point}: no verdict line")
                continue
            if match["verdict"] != verdict:
                problems.append(f"{case} at {point}: the point line and the summary disagree")
            seen = match["seen"].split()
            model = match["model"].split()
            slices = [s for s in range(6) if seen[s] != model[s]] if len(seen) == len(model) == 6 else None
            if slices is None:
                problems.append(f"{case} at {point}: {len(seen)} and {len(model)} slices of table reads")
                continue
            if masks:
                wanted_slices = [s for s in range(6) if differs and point in WINDOW and tag_bit(masks[s])]
                failing_masks += [masks[s] for s in slices]
            else:
                wanted_slices = list(range(6)) if wanted == "FAIL" else []
            if slices != wanted_slices:
                problems.append(f"{case} at {point}: table reads differ from the model in slices {slices}, "
                                f"wanted {wanted_slices}")
        if case_differs:
            expected_errors.append(f"table_bypass: {case} differs from the {args.rule} rule at {' '.join(WINDOW)}")

    for case in list(SWEEPS) + list(OTHERS):
        if case not in summaries:
            problems.append(f"no verdict for {case}")
    missing_masks = [f"{mask:07x}" for mask in COMPARE_MASKS if mask not in masks_seen]
    if missing_masks:
        problems.append(f"no compare round for the masks {' '.join(missing_masks)}")
    for case, point in points:
        problems.append(f"{case} at {point}: a point line outside every summary")

    # Bench errors are the differing set-ups alone
    if sorted(run.errors) != sorted(expected_errors):
        for text in sorted(set(run.errors) - set(expected_errors)):
            problems.append(f"unexpected bench error: {text}")
        for text in sorted(set(expected_errors) - set(run.errors)):
            problems.append(f"missing bench error: {text}")
    wanted_end = f"BENCH FAIL {len(expected_errors)} errors" if expected_errors else "BENCH PASS"
    if run.end != wanted_end:
        problems.append(f"the bench ended with {run.end}, wanted {wanted_end}")

    failing = sorted(set(f"{mask:07x}" for mask in failing_masks))
    print(f"eco-rules: {args.label}, {len(summaries)} set-ups, {sum(len(pairs) for pairs in summaries.values())} "
          f"verdicts, {len(run.errors)} set-ups differ from the rule"
          + (f", compare masks that differ: {' '.join(failing)}" if failing else ""))
    for problem in problems:
        print(f"eco-rules: {args.label}: {problem}")
    print(f"eco-rules: {args.label} {'as required' if not problems else 'NOT as required'}")
    (Path(args.run) / "verdict").write_text("good\n" if not problems else "bad\n")


# Mutants
def first_failure(run):
    failed = []
    for line in run.lines:
        match = SUMMARY.fullmatch(line)
        pairs = split_points(match["points"]) if match else None
        failed += [f"{match['case']} at {point}" for point, verdict in pairs or [] if verdict == "FAIL"]
    if not failed:
        failed = [f"{match['case']} at {match['point']}" for line in run.lines
                  if (match := POINT.fullmatch(line)) and match["verdict"] == "FAIL"]
    if failed:
        return f"{failed[0]}, {len(failed)} failing points"
    if run.errors:
        return run.errors[0][:120]
    if run.assertions:
        return f"assertion {run.assertions[0]}"
    return "none"


def judge_mutant(args):
    folder = Path(args.run)
    if not (folder / "status").exists():
        verdict = "not applied"
        detail = (folder / "mutate.log").read_text().strip().splitlines()[-1:] if (folder / "mutate.log").exists() else []
        detail = detail[0] if detail else "no run"
    else:
        run = Run(folder)
        outcome = run.outcome()
        verdict = {"fail": "killed", "pass": "SURVIVED", "timeout": "TIMED OUT"}.get(outcome, "CRASHED")
        detail = f"first failure: {first_failure(run)}" if outcome == "fail" else run.describe()
        detail += f", {run.time}"
    (folder / "verdict").write_text(f"{verdict}\n")
    print(f"eco-mutants: {args.name:32} {verdict}, {detail}")


def summarize_mutants(args):
    counts = {}
    bad = []
    for name in args.names:
        path = Path(args.folder) / name / "verdict"
        verdict = path.read_text().strip() if path.exists() else "no verdict"
        counts[verdict] = counts.get(verdict, 0) + 1
        if verdict != "killed":
            bad.append(f"{name} {verdict}")
    print(f"eco-mutants: {len(args.names)} mutants, "
          + ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items())))
    for line in bad:
        print(f"eco-mutants: {line}")
    if not args.names:
        print("eco-mutants: the table lists no mutant")
    sys.exit(1 if bad or not args.names else 0)


# Assertions
def judge_assertion(args):
    run = Run(args.run)
    outcome = run.outcome()
    fired = {}
    for name in run.assertions:
        fired[name] = fired.get(name, 0) + 1
    listed = ", ".join(f"{name} {count} times" for name, count in fired.items()) or "no assertion"
    if args.expect == "none":
        good = outcome == "pass"
        detail = f"{run.describe()}, {listed}"
    else:
        good = outcome == "fail" and bool(run.assertions) and run.assertions[0] == args.expect
        first = run.assertions[0] if run.assertions else "none"
        detail = (f"{run.describe()}, first assertion {first}, {listed}, "
                  f"{len(run.errors)} bench errors")
    wanted = "a pass without assertions" if args.expect == "none" else f"a failure of {args.expect}"
    print(f"eco-assertions: {args.label}: {'as required' if good else 'NOT as required'}, wanted {wanted}: "
          f"{detail}, {run.time}")
    (Path(args.run) / "verdict").write_text("good\n" if good else "bad\n")


# Runs of a target, each judged good or bad
def summarize(args):
    bad = []
    for label in args.labels:
        path = Path(args.folder) / label / "verdict"
        if not path.exists() or path.read_text().strip() != "good":
            bad.append(label)
    print(f"{args.target}: {len(args.labels) - len(bad)} of {len(args.labels)} runs as required")
    for label in bad:
        print(f"{args.target}: {label} not as required")
    sys.exit(1 if bad else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("rules", help="judge a run of one RTL and one rule")
    command.add_argument("run")
    command.add_argument("--label", required=True)
    command.add_argument("--rule", choices=["eco", "frozen"], required=True)
    command.add_argument("--expect", choices=["same", "differs"], required=True)
    command.set_defaults(run_command=judge_rules)

    command = commands.add_parser("mutant", help="judge the run of one mutant")
    command.add_argument("run")
    command.add_argument("name")
    command.set_defaults(run_command=judge_mutant)

    command = commands.add_parser("mutants", help="sum up the mutants")
    command.add_argument("folder")
    command.add_argument("names", nargs="*")
    command.set_defaults(run_command=summarize_mutants)

    command = commands.add_parser("assertion", help="judge a run that must trip one assertion or none")
    command.add_argument("run")
    command.add_argument("--label", required=True)
    command.add_argument("--expect", required=True, help="assertion name, or none")
    command.set_defaults(run_command=judge_assertion)

    command = commands.add_parser("summary", help="sum up the runs of a target")
    command.add_argument("target")
    command.add_argument("folder")
    command.add_argument("labels", nargs="+")
    command.set_defaults(run_command=summarize)

    args = parser.parse_args()
    args.run_command(args)


if __name__ == "__main__":
    main()
