#!/usr/bin/env python3
"""Cell count and area by module of a layout stage."""

import argparse
import collections

from layout_read import LayoutError, PHYSICAL_ONLY, fail, is_macro, master_sizes, module_of, read_def


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of a stage, such as build/ce_slice/3_place.def")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block, such as build/ce_slice/views/ce_slice.lef")
    parser.add_argument("--depth", type=int, default=1, help="levels of the instance path to group by")
    args = parser.parse_args()

    try:
        sizes = master_sizes(extra=args.lef)
        layout = read_def(args.def_file)
    except LayoutError as error:
        fail(str(error))

    print(f"reading {args.def_file}: {len(layout['components'])} instances")
    counts = collections.Counter()
    areas = collections.Counter()
    physical = 0
    macros = 0
    for name, master in layout["components"]:
        if master not in sizes:
            fail(f"{master} of {name} has no LEF size")
        if PHYSICAL_ONLY.match(master):
            physical += 1
            continue
        if is_macro(master, sizes):
            macros += 1
            continue
        module = module_of(name, args.depth)
        width, height = sizes[master]
        counts[module] += 1
        areas[module] += width * height

    print(f"{'module':40s} {'cells':>8s} {'area_um2':>10s}")
    for module, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{module:40s} {count:8d} {areas[module]:10.1f}")
    print(f"{'total':40s} {sum(counts.values()):8d} {sum(areas.values()):10.1f}")
    print(f"macros {macros}, taps and other physical cells {physical}")


if __name__ == "__main__":
    main()
