#!/usr/bin/env python3
"""Table of the failing setup paths in a stage's timing report."""

import argparse
import collections
import re
import sys


def parse(path):
    with open(path) as report:
        text = report.read()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.?\d*)\s+slack \((VIOLATED|MET)\)", block, re.M)
        if not (start and end and slack):
            continue
        arrival = block.split("data arrival time")[0]
        launch = arrival.find(start.group(1) + "/")
        if launch >= 0:
            arrival = arrival[launch:]
        outputs = re.findall(r"[v^] (\S+)/(?:Y|QN|Q|CON|SN|GCLK|rd_out\S*) \((\S+)\)", arrival)
        paths.append({
            "start": start.group(1),
            "end": end.group(1),
            "slack": float(slack.group(1)),
            "stages": max(len(outputs) - 1, 0),
            "cells": collections.Counter(cell for _, cell in outputs[1:]),
        })
    return paths


def module(name):
    parts = re.split(r"(?<!\\)[./]", name)
    return "/".join(parts[:-1]) if len(parts) > 1 else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="full setup report, such as build/ce_slice/reports/3_place.setup.rpt")
    parser.add_argument("--all", action="store_true", help="list met paths too")
    args = parser.parse_args()

    try:
        paths = parse(args.report)
    except OSError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    if not paths:
        print(f"error: {args.report} holds no timed path", file=sys.stderr)
        return 1
    print(f"reading {args.report}: {len(paths)} paths")
    shown = [path for path in paths if args.all or path["slack"] < 0]
    print(f"{'slack_ps':>9s} {'stages':>6s}  start -> end")
    for path in shown:
        print(f"{path['slack']:9.1f} {path['stages']:6d}  {path['start']} -> {path['end']}")
        common = ", ".join(f"{cell} x{count}" for cell, count in path["cells"].most_common(4))
        print(f"{'':17s}from {module(path['start'])} to {module(path['end'])}; cells {common}")
    print(f"{len([path for path in paths if path['slack'] < 0])} of {len(paths)} listed paths fail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
