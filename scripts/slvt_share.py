#!/usr/bin/env python3
"""Share of SLVT cells in a layout stage, held against a limit."""

import argparse
import collections

from layout_read import LayoutError, PHYSICAL_ONLY, fail, is_macro, master_sizes, read_def


def flavor(master):
    suffix = master.rsplit("_", 1)[-1]
    return {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}.get(suffix, "other")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of a stage, such as build/ce_slice/3_place.def")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block, such as build/ce_slice/views/ce_slice.lef")
    parser.add_argument("--max", type=float, default=0.25, help="largest SLVT share of the cells")
    args = parser.parse_args()

    try:
        sizes = master_sizes(extra=args.lef)
        layout = read_def(args.def_file)
    except LayoutError as error:
        fail(str(error))

    print(f"reading {args.def_file}")
    counts = collections.Counter()
    for name, master in layout["components"]:
        if PHYSICAL_ONLY.match(master) or is_macro(master, sizes):
            continue
        counts[flavor(master)] += 1
    total = sum(counts.values())
    if total == 0:
        fail("no standard cells")
    for kind, count in sorted(counts.items()):
        print(f"{kind:6s} {count:8d} {count / total:7.1%}")
    share = counts["SLVT"] / total
    verdict = "pass" if share <= args.max else "fail"
    print(f"SLVT share {share:.1%} of {total} cells, limit {args.max:.0%}: {verdict}")
    if verdict == "fail":
        raise SystemExit(1)


if __name__ == "__main__":
    main()
