#!/usr/bin/env python3
"""Clock arrival at the AXI port registers, as a table of the integration notes."""

import argparse
import csv
import os
import sys

CORNERS = ("SS", "TT", "FF")
SLICES = 6


def read(folder, mode, corner):
    path = os.path.join(folder, f"{mode}_{corner}.tsv")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    axi = {}
    top = None
    for row in rows:
        if row["slice"] == "top" and row["boundary"] == "all":
            top = float(row["mean_ps"])
        elif row["boundary"] == "axi" and row["side"] == "slice":
            if int(row["unclocked"]):
                raise ValueError(f"{path}: {row['unclocked']} AXI port registers of {row['slice']} see no clock")
            axi[row["slice"]] = (float(row["mean_ps"]), float(row["min_ps"]), float(row["max_ps"]))
    wanted = [f"u_slice{index}" for index in range(SLICES)]
    missing = [name for name in wanted if name not in axi]
    if top is None or missing:
        raise ValueError(f"{path}: no row for {', '.join(missing or ['the top'])}")
    return top, [axi[name] for name in wanted]


def table(folder, mode, run, design):
    figures = {corner: read(folder, mode, corner) for corner in CORNERS}
    caption = "Clock arrival at the AXI port registers" + (f" of the {design}" if design else "")
    lines = [
        f".. list-table:: {caption}, mean over each slice's port registers",
        "   :header-rows: 1",
        "",
        "   * - Slice",
    ]
    lines += [f"     - {corner} (ps)" for corner in CORNERS]
    for index in range(SLICES):
        lines.append(f"   * - {index}")
        lines += [f"     - {figures[corner][1][index][0]:.1f}" for corner in CORNERS]

    top = [f"{figures[corner][0]:.1f}" for corner in CORNERS]
    slow = figures["SS"][1]
    means = [mean for mean, _, _ in slow]
    spread = max(high - low for _, low, high in slow)
    lines += [
        "",
        f"The figures are the midpoint of early and late arrival in {mode} mode, measured by",
        "``scripts/boundary_clock.tcl`` on the routed top with its slices and sign-off's",
        f"parasitics{f' (run {run})' if run else ''}. The top's own registers average {top[0]}, {top[1]} and {top[2]} ps",
        f"at SS, TT and FF. The slices' means lie within {max(means) - min(means):.1f} ps of each other at SS,",
        f"and the registers of one slice's AXI port spread over at most {spread:.1f} ps.",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="boundary-clock folder, such as build/measure_eco/boundary_clock")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--run", help="name of the run that measured the figures")
    parser.add_argument("--design", help="design named in the caption, such as \"ECO'd design\"")
    args = parser.parse_args()

    try:
        text = table(args.folder, args.mode, args.run, args.design)
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"handoff_clock_table: {error}")
    print(text, end="")


if __name__ == "__main__":
    main()
