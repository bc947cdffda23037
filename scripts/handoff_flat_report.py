#!/usr/bin/env python3
"""Worst flat-timing paths of each mode and corner."""

import argparse
import glob
import os
import re
import sys


def paths_of(report):
    with open(report) as handle:
        text = handle.read()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.?\d*)\s+slack \((VIOLATED|MET)\)", block, re.M)
        if start and end and slack:
            paths.append((float(slack.group(1)), group.group(1).strip() if group else "", start.group(1), end.group(1)))
    return paths


def figures_of(log):
    # The log repeats the figures of the last pass, so each line is kept once
    lines = []
    with open(log) as handle:
        for line in handle:
            line = line.rstrip()
            if not line.startswith("flat_timing:") or " pass " in line or "parasitics of" in line:
                continue
            if line not in lines:
                lines.append(line)
    return lines


def section(folder, mode, corner, count):
    name = f"{mode}_{corner}"
    log = os.path.join(folder, f"{name}.log")
    summary = os.path.join(folder, f"{name}.summary")
    for needed in (log, summary):
        if not os.path.isfile(needed):
            raise FileNotFoundError(f"{needed} is missing")
    title = f"{mode} at {corner}"
    lines = [title, "-" * len(title), ""]
    lines += figures_of(log)
    with open(summary) as handle:
        lines += [line.rstrip() for line in handle if line.strip() and line.rstrip() not in lines]

    for check in ("setup", "hold"):
        reports = sorted(glob.glob(os.path.join(folder, f"{name}.pass*.{check}.rpt")))
        if not reports:
            raise FileNotFoundError(f"no {check} report {name}.pass*.{check}.rpt in {folder}")
        paths = sorted(path for report in reports for path in paths_of(report))
        if not paths:
            raise ValueError(f"no {check} path in {', '.join(reports)}")
        lines += ["", f"Worst {min(count, len(paths))} {check} paths of {len(paths)} reported in {len(reports)} passes", ""]
        lines.append(f"{'slack (ps)':>10}  {'path group':<12}  startpoint -> endpoint")
        for slack, group, start, end in paths[:count]:
            lines.append(f"{slack:>10.1f}  {group:<12}  {start} -> {end}")
    return lines


def flat_report(folder, modes, corners, count, design):
    lines = [f"Flat timing of ce_top with its six slices, {design}", f"Taken from {folder}", ""]
    for mode in modes:
        for corner in corners:
            lines += section(folder, mode, corner, count) + [""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="flat-timing folder, such as build/measure/flat_timing")
    parser.add_argument("--modes", default="func scan_shift")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--count", type=int, default=20, help="paths for each check")
    parser.add_argument("--design", default="frozen design")
    parser.add_argument("-o", "--out", help="report file (standard output without)")
    args = parser.parse_args()

    try:
        text = flat_report(args.folder, args.modes.split(), args.corners.split(), args.count, args.design)
    except (OSError, ValueError) as error:
        sys.exit(f"handoff_flat_report: {error}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"handoff_flat_report: wrote {args.out}")
    else:
        print(text, end="")


if __name__ == "__main__":
    main()
