#!/usr/bin/env python3
"""Static IR drop of the slice and the top added per rail, held against the limit."""

import argparse
import json
import re


class ReportError(Exception):
    pass


def fail(message):
    print(f"ir_sum: FAIL: {message}")
    raise SystemExit(1)


def rail_drops(path, design):
    """Worst drop of each supply net in percent, from the ir check of a sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ReportError(f"{path} cannot be read: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not a sign-off report: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise ReportError(f"{path} has no checks")
    if report.get("name") != design:
        raise ReportError(f"{path} is the report of {report.get('name')}, not of {design}")
    check = report["checks"].get("ir")
    if check is None or "ir" in report.get("not_run", []):
        raise ReportError(f"{path} has no ir check: the run left it out")

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r'\s*(\d+(?:\.\d+)?)\s*%', item.get("text", ""))
        if not match:
            raise ReportError(f"{path}: cannot read the drop of {name} from '{item.get('text', '')}'")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    if not drops:
        raise ReportError(f"{path}: the ir check ({check.get('status')}) reports no drop of any rail")

    # The figure is the worst rail, so it must agree with the items
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise ReportError(f"{path} has no ir_drop_pct figure")
    if abs(figure - max(drops.values())) > 0.001:
        raise ReportError(f"{path}: ir_drop_pct {figure:.4f} is not the worst rail's {max(drops.values()):.4f}")
    return drops, check.get("status")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", dest="slice_report", default="build/signoff/ce_slice/report.json",
                        help="report.json of the slice's whole sign-off run")
    parser.add_argument("--top", dest="top_report", default="build/signoff/ce_top/report.json",
                        help="report.json of the top's whole sign-off run")
    parser.add_argument("--slice-name", default="ce_slice", help="name of the slice's sign-off configuration")
    parser.add_argument("--top-name", default="ce_top", help="name of the top's sign-off configuration")
    parser.add_argument("--max", type=float, default=3.0, help="largest sum per rail, in percent of the supply")
    args = parser.parse_args()

    levels = {}
    for level, design, path in (("slice", args.slice_name, args.slice_report), ("top", args.top_name, args.top_report)):
        print(f"ir_sum: reading {path}")
        try:
            levels[level], status = rail_drops(path, design)
        except ReportError as error:
            fail(str(error))
        for rail, drop in sorted(levels[level].items()):
            print(f"ir_sum: {level} {rail} {drop:.3f}% (its own ir check: {status})")

    rails = set(levels["slice"]) | set(levels["top"])
    failed = False
    for rail in sorted(rails):
        if rail not in levels["slice"] or rail not in levels["top"]:
            print(f"ir_sum: {rail} is reported at one level only")
            failed = True
            continue
        total = levels["slice"][rail] + levels["top"][rail]
        verdict = "pass" if total <= args.max else "fail"
        failed |= verdict == "fail"
        print(f"ir_sum: {rail} slice {levels['slice'][rail]:.3f}% + top {levels['top'][rail]:.3f}% = "
              f"{total:.3f}%, limit {args.max:.1f}%: {verdict}")
    if failed:
        fail("the summed drop misses the limit")
    print("ir_sum: pass")


if __name__ == "__main__":
    main()
