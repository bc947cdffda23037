#!/usr/bin/env python3
"""Outline and utilization of a layout stage: cells, taps and macros over the die."""

import argparse

from layout_read import FILL, LayoutError, PHYSICAL_ONLY, fail, is_macro, master_sizes, read_def


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of a stage, such as build/ce_slice/3_place.def")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block, such as build/ce_slice/views/ce_slice.lef")
    parser.add_argument("--target", type=float, help="planned utilization in percent")
    parser.add_argument("--tolerance", type=float, default=3.0, help="allowed distance from the target in points")
    args = parser.parse_args()

    try:
        sizes = master_sizes(extra=args.lef)
        layout = read_def(args.def_file)
    except LayoutError as error:
        fail(str(error))

    print(f"reading {args.def_file}")
    units = layout["units"]
    if not layout["rows"]:
        fail("no rows, so no core")
    left = min(row[0] for row in layout["rows"]) / units
    bottom = min(row[1] for row in layout["rows"]) / units
    right = max(row[0] + row[2] * row[4] for row in layout["rows"]) / units
    top = max(row[1] for row in layout["rows"]) / units
    site_height = 0.27
    top += site_height
    core_area = (right - left) * (top - bottom)
    die = [value / units for value in layout["die"]]

    cells = taps = macros = 0.0
    for name, master in layout["components"]:
        width, height = sizes.get(master, (None, None))
        if width is None:
            fail(f"{master} of {name} has no LEF size")
        area = width * height
        if FILL.match(master):
            continue
        if is_macro(master, sizes):
            macros += area
        elif PHYSICAL_ONLY.match(master):
            taps += area
        else:
            cells += area
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    utilization = 100.0 * (cells + taps + macros) / die_area

    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um = {die_area:.0f} um2, "
          f"core {right - left:.2f} x {top - bottom:.2f} um = {core_area:.0f} um2")
    print(f"cells {cells:.0f} um2, taps {taps:.0f} um2, macros {macros:.0f} um2")
    print(f"utilization {utilization:.1f}% of the die ({100.0 * (cells + taps + macros) / core_area:.1f}% of the core)")
    if args.target is not None:
        verdict = "pass" if abs(utilization - args.target) <= args.tolerance else "fail"
        print(f"target {args.target:.0f}% within {args.tolerance:.0f} points: {verdict}")
        if verdict == "fail":
            raise SystemExit(1)


if __name__ == "__main__":
    main()
