#!/usr/bin/env python3
"""Copy the top's bump plan from its floorplan log into the sign-off power sources."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log", help="floorplan log that prints sources.NET lines")
parser.add_argument("toml", help="sign-off configuration to rewrite")
parser.add_argument("--per-line", type=int, default=15, help="points on each line")
args = parser.parse_args()

# Read the points that the floorplan printed
log = open(args.log).read()
points = {}
for net in ("VDD", "VSS"):
    found = re.findall(r"^sources\.%s = \[(.*)\]$" % net, log, re.M)
    if len(found) != 1:
        sys.exit(f"bump-sources: {len(found)} sources.{net} lines in {args.log}, expected one")
    points[net] = re.findall(r'\["M9", -?[\d.]+, -?[\d.]+\]', found[0])
    if not points[net]:
        sys.exit(f"bump-sources: no M9 points for {net} in {args.log}")
    if len(points[net]) != found[0].count("["):
        sys.exit(f"bump-sources: unparsed point in the sources.{net} line")

# Replace each net's block in the configuration
text = open(args.toml).read()
for net, items in points.items():
    lines = [", ".join(items[i:i + args.per_line]) for i in range(0, len(items), args.per_line)]
    block = f"sources.{net} = [\n" + ",\n".join("  " + line for line in lines) + ",\n]"
    text, count = re.subn(r"^sources\.%s = \[\n.*?^\]" % net, lambda m: block, text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"bump-sources: {count} sources.{net} blocks in {args.toml}, expected one")
    print(f"bump-sources: {net} {len(items)} points")

open(args.toml, "w").write(text)
