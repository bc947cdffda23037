#!/usr/bin/env python3
"""Classes of the failing paths of scripts/grade_margins.tcl."""

import argparse
import collections
import csv
import os
import re
import statistics
import sys

# The constraints' clock derate, 5% early and late
DERATE = 0.05

# Hold margin that a hold buffer must leave when it is taken out, the
# layout flow's own at routing and in the ECO stage
HOLD_MARGIN = 4.0

ENDPOINT_COLUMNS = ["slack", "start", "end", "start_cell", "end_cell", "launch_clock", "capture_clock"]
PATH_COLUMNS = ["slack", "start", "end", "start_cell", "end_cell", "launch_clock", "capture_clock", "data",
                "launch", "capture", "crpr", "hold_buffers", "hold_delay", "hold_cells", "stages", "logic",
                "wire", "max_wire", "max_wire_pin", "max_slew", "max_slew_pin", "shared_launch", "shared_capture",
                "buffers"]
PATH_NUMBERS = {"slack", "data", "launch", "capture", "crpr", "hold_buffers", "hold_delay", "stages", "logic",
                "wire", "max_wire", "max_slew", "shared_launch", "shared_capture", "buffers"}
SLACK_COLUMNS = ["endpoint", "setup", "hold"]
BUFFER_COLUMNS = ["instance", "cell", "early", "late"]


class Failure(Exception):
    pass


def read_table(path, columns, numbers=frozenset(), optional=frozenset()):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows:
        raise Failure(f"{path} is empty, without even its header")
    if rows[0] != columns:
        raise Failure(f"{path}: the header is {rows[0]}, not {columns}")
    table = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(columns):
            raise Failure(f"{path}:{number}: {len(row)} fields where {len(columns)} belong")
        entry = dict(zip(columns, row))
        for key in numbers:
            if entry[key] == "" and key in optional:
                entry[key] = None
                continue
            try:
                entry[key] = float(entry[key])
            except ValueError:
                raise Failure(f"{path}:{number}: {key} '{entry[key]}' is not a number")
        table.append(entry)
    return table


def read_summary(folder):
    path = os.path.join(folder, "summary.tsv")
    table = read_table(path, ["key", "value"])
    summary = {row["key"]: row["value"] for row in table}
    for key in ["level", "mode", "corner", "period", "setup_wns", "setup_tns", "setup_failing",
                "hold_wns", "hold_tns", "hold_failing", "tables"]:
        if key not in summary:
            raise Failure(f"{path} has no {key}")
    try:
        for key in ["period", "setup_wns", "setup_tns", "hold_wns", "hold_tns"]:
            summary[key] = float(summary[key])
        for key in ["setup_failing", "hold_failing", "tables"]:
            summary[key] = int(summary[key])
    except ValueError as error:
        raise Failure(f"{path}: {error}")
    summary["folder"] = folder
    return summary


def read_session(folder):
    session = read_summary(folder)
    if not session["tables"]:
        return session
    for check in ["setup", "hold"]:
        endpoints = read_table(os.path.join(folder, f"{check}_endpoints.tsv"), ENDPOINT_COLUMNS, {"slack"})
        paths = read_table(os.path.join(folder, f"{check}_paths.tsv"), PATH_COLUMNS, PATH_NUMBERS,
                           {"launch", "capture", "shared_launch", "shared_capture"})
        if len(endpoints) != session[f"{check}_failing"]:
            raise Failure(f"{folder}: {len(endpoints)} failing {check} endpoints listed against "
                          f"{session[check + '_failing']} in the summary")
        if session[f"{check}_failing"] and not paths:
            raise Failure(f"{folder}: {check} has failing endpoints but no path in detail")
        slack_of = {row["end"]: row["slack"] for row in endpoints}
        for path in paths:
            if path["end"] not in slack_of:
                raise Failure(f"{folder}: the {check} path to {path['end']} ends at no failing endpoint")
            if abs(slack_of[path["end"]] - path["slack"]) > 0.01 + 1e-3 * abs(path["slack"]):
                raise Failure(f"{folder}: the {check} path to {path['end']} has a slack of {path['slack']} "
                              f"against {slack_of[path['end']]}")
        session[check] = {"endpoints": endpoints, "paths": paths}
    slacks = read_table(os.path.join(folder, "slacks.tsv"), SLACK_COLUMNS, {"setup", "hold"}, {"setup", "hold"})
    if not slacks:
        raise Failure(f"{folder}/slacks.tsv lists no endpoint")
    session["slacks"] = {row["endpoint"]: row for row in slacks}
    session["buffers"] = read_table(os.path.join(folder, "hold_buffers.tsv"), BUFFER_COLUMNS, {"early", "late"})
    if not session["buffers"]:
        raise Failure(f"{folder}/hold_buffers.tsv lists no hold buffer")
    session["buffer_delay"] = {row["instance"]: row for row in session["buffers"]}
    return session


# Names
def bare(name):
    return re.sub(r"\$_\w+$", "", name)


def general(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


# AXI read data goes by slice, and the AXI handshakes and responses of all
# slices form one group each way
def interface_group(name, role):
    group = port_group(name)
    if re.fullmatch(r"axi\d?_rdata", group):
        return group
    if re.fullmatch(r"axi\d?_\w+", group):
        return "AXI controls" if role == "start" else "AXI outputs"
    return group


def register_parts(pin):
    instance = bare(pin.rsplit("/", 1)[0])
    parts = instance.split(".")
    module = general(".".join(parts[:-1])) if len(parts) > 1 else "(top)"
    return module, re.sub(r"(\[\d+\])+$", "", parts[-1])


def side(pin, cell, role):
    """Kind and name of a start or end point, by its cell."""
    if cell == "port":
        return ("input" if role == "start" else "output"), interface_group(pin, role)
    instance = pin.rsplit("/", 1)[0]
    if cell.startswith("fakeram"):
        return "SRAM", general(instance)
    if cell == "ce_slice":
        return "slice", interface_group(pin.rsplit("/", 1)[1], "end" if role == "start" else "start")
    module = register_parts(pin)[0]
    if cell.startswith("ICG"):
        return "gate", module
    return "register", module


def class_of(level, row):
    start_kind, start = side(row["start"], row["start_cell"], "start")
    end_kind, end = side(row["end"], row["end_cell"], "end")

    # Input ports into slice pins go by port group alone, the slice being the
    # one that the port serves
    if level == "ce_top" and start_kind == "input" and end_kind == "slice":
        return "input to slice", f"{start} to the slice pins"
    if start_kind == "input":
        return "input port", f"{start} to {end_kind} {end}"
    if end_kind == "output":
        return "output port", f"{start_kind} {start} to {end}"
    if start_kind == "SRAM":
        return "SRAM read", f"{start} to {end_kind} {end}"
    if end_kind == "SRAM":
        return "SRAM write", f"{start_kind} {start} to {end}"
    if start_kind == "slice" or end_kind == "slice":
        return "slice pins", f"{start_kind} {start} to {end_kind} {end}"
    return "register", f"{start} to {end}" if end_kind != "gate" else f"{start} to gate {end}"


# Cost of the clock derate on the latency below the last clock pin that
# launch and capture share. A port's path counts from a reference pin and
# earns no credit, so the whole of both latencies counts.
def derate_cost(path, check):
    if path["launch"] is None or path["capture"] is None:
        return None
    launch = path["launch"] - (path["shared_launch"] or 0.0)
    capture = path["capture"] - (path["shared_capture"] or 0.0)
    late, early = (launch, capture) if check == "setup" else (capture, launch)
    return late * DERATE / (1 + DERATE) + early * DERATE / (1 - DERATE)


# Delay of each kind of hold buffer, early at FF and late at SS, averaged
# over the layout
def buffer_delays(slow, fast):
    delays = {}
    for session, key in [(slow, "late"), (fast, "early")]:
        by_cell = collections.defaultdict(list)
        for row in session["buffers"]:
            by_cell[re.sub(r"_ASAP7_75t", "", row["cell"])].append(row[key])
        for cell, values in by_cell.items():
            delays.setdefault(cell, {})[key] = statistics.mean(values)
    return delays


def hold_buffers(path):
    """The path's hold buffers as (instance, cell, placed by the hold repair)."""
    found = []
    for item in filter(None, path["hold_cells"].split("+")):
        instance, _, cell = item.rpartition("=")
        if not instance:
            raise Failure(f"cannot read the hold buffer '{item}' on the path to {path['end']}")
        found.append((instance, cell, re.fullmatch(r"hold_?\d+", instance.split(".")[-1]) is not None))
    return found


# Setup delay at SS that taking the hold repair's buffers out of a path would
# give back, the slowest first, while the endpoint keeps its hold margin at
# FF. Each buffer's own delays are read from both sessions.
def buffer_gain(path, hold_slack, slow, fast):
    if hold_slack is None:
        return 0.0
    spare = hold_slack - HOLD_MARGIN
    gain = 0.0
    buffers = []
    for instance, cell, repair in hold_buffers(path):
        if not repair:
            continue
        if instance not in slow["buffer_delay"] or instance not in fast["buffer_delay"]:
            raise Failure(f"no delay of the hold buffer {instance} at both corners")
        buffers.append((slow["buffer_delay"][instance]["late"], fast["buffer_delay"][instance]["early"]))
    for late, early in sorted(buffers, reverse=True):
        if early > spare:
            continue
        spare -= early
        gain += late
    return min(gain, path["hold_delay"])


def causes(path, check, hold_slack, slow, fast):
    deficit = -path["slack"]
    derate = derate_cost(path, check)
    found = []
    if check == "setup":
        gain = buffer_gain(path, hold_slack, slow, fast)
        if gain > 0:
            found.append((gain, f"hold buffers with hold slack to spare ({gain:.0f} ps)"))
    if derate is not None and derate > 0.25 * deficit:
        where = "without common-path credit" if path["shared_launch"] is None else "on unshared latency"
        found.append((derate, f"clock derate {where} ({derate:.0f} ps)"))
    if path["max_wire"] >= 15.0:
        found.append((path["max_wire"], f"a long wire ({path['max_wire']:.0f} ps)"))
    if path["max_slew"] >= 80.0:
        found.append((path["max_slew"] / 4, f"fanout/slew ({path['max_slew']:.0f} ps)"))
    if not found or check == "setup" and sum(weight for weight, _ in found) < deficit:
        logic = path["stages"] - path["hold_buffers"]
        if path["buffers"] > logic / 2:
            found.append((0.0, f"fanout, {path['buffers']:.0f} of {logic:.0f} cells buffers or inverters ({path['logic']:.0f} ps)"))
        else:
            found.append((0.0, f"logic depth ({logic:.0f} cells, {path['logic']:.0f} ps)"))
    return "; ".join(text for _, text in sorted(found, key=lambda item: -item[0]))


def classes(level, check, run, hold_runs, slow, fast):
    endpoints = run[check]["endpoints"]
    paths = {row["end"]: row for row in run[check]["paths"]}
    grouped = collections.defaultdict(list)
    for row in endpoints:
        grouped[class_of(level, row)].append(row)
    result = []
    for (kind, name), rows in grouped.items():
        worst = min(rows, key=lambda row: row["slack"])
        detailed = [paths[row["end"]] for row in rows if row["end"] in paths]
        entry = {"level": level, "check": check, "kind": kind, "name": name, "count": len(rows),
                 "worst": worst["slack"], "total": sum(row["slack"] for row in rows),
                 "worst_start": worst["start"], "worst_end": worst["end"], "detailed": len(detailed)}

        # Most frequent pair of register names, for classes between registers
        if kind == "register":
            pairs = collections.Counter((register_parts(row["start"])[1], register_parts(row["end"])[1]) for row in rows)
            (start, end), count = pairs.most_common(1)[0]
            entry["registers"] = f"{start} to {end} ({count} of {len(rows)})"
        for label, hold_run in hold_runs.items():
            holds = [hold_run["slacks"].get(row["end"], {}).get("hold") for row in rows]
            holds = [value for value in holds if value is not None]
            entry[f"hold_{label}"] = min(holds) if holds else None

        # Setup at SS and hold at FF of one endpoint together: below zero, no
        # change of the data path alone can meet both
        if check == "setup":
            windows = [row["slack"] + hold_runs["fast"]["slacks"][row["end"]]["hold"] for row in rows
                       if hold_runs["fast"]["slacks"].get(row["end"], {}).get("hold") is not None]
            entry["window"] = min(windows) if windows else None
        if detailed:
            path = min(detailed, key=lambda row: row["slack"])
            hold_slack = None
            if "fast" in hold_runs:
                hold_slack = hold_runs["fast"]["slacks"].get(path["end"], {}).get("hold")
            derates = [derate_cost(row, check) for row in detailed]
            derates = [value for value in derates if value is not None]

            # Paths that one remedy alone would bring to zero: hold buffers
            # out where FF allows, or no derate on the latency counted above
            by_buffers = by_derate = 0
            if check == "setup":
                for row in detailed:
                    hold = hold_runs["fast"]["slacks"].get(row["end"], {}).get("hold")
                    by_buffers += buffer_gain(row, hold, slow, fast) >= -row["slack"]
                    derate = derate_cost(row, check)
                    by_derate += derate is not None and derate >= -row["slack"]
            entry.update({
                "data": path["data"], "launch": path["launch"], "capture": path["capture"], "crpr": path["crpr"],
                "derate": derate_cost(path, check), "hold_buffers": path["hold_buffers"],
                "hold_delay": path["hold_delay"], "logic": path["logic"], "wire": path["wire"],
                "stages": path["stages"], "max_slew": path["max_slew"], "path_hold": hold_slack,
                "buffer_gain": buffer_gain(path, hold_slack, slow, fast) if check == "setup" else 0.0,
                "derate_median": statistics.median(derates) if derates else None,
                "hold_delay_median": statistics.median(row["hold_delay"] for row in detailed),
                "logic_median": statistics.median(row["logic"] for row in detailed),
                "cause": causes(path, check, hold_slack, slow, fast),
                "met_by_buffers": by_buffers, "met_without_derate": by_derate,
            })
        result.append(entry)
    return sorted(result, key=lambda entry: entry["worst"])


def figure(value, digits=1):
    return "" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder of scripts/grade_margins.tcl, one subfolder a session")
    parser.add_argument("--period", type=float, default=690.0, help="the grade's core period in ps")
    parser.add_argument("--reference-period", type=float, default=740.0,
                        help="the release's period, whose FF sessions confirm the hold figures")
    parser.add_argument("--levels", nargs="+", default=["ce_slice", "ce_top"])
    parser.add_argument("--out", help="write the class table here as well, tab-separated")
    args = parser.parse_args()

    try:
        sessions = []
        for entry in sorted(os.listdir(args.folder)):
            folder = os.path.join(args.folder, entry)
            if os.path.isfile(os.path.join(folder, "summary.tsv")):
                print(f"grade_classes: reading {folder}")
                sessions.append(read_session(folder))

        def find(level, mode, corner, period, needed=True):
            for session in sessions:
                if (session["level"], session["mode"], session["corner"], session["period"]) == (level, mode, corner, period):
                    return session
            if needed:
                raise Failure(f"no session of {level} {mode} {corner} at {period:g} ps in {args.folder}")
            return None

        table = []
        print()
        print("Sessions (ps)")
        for session in sorted(sessions, key=lambda s: (s["level"], s["mode"], s["corner"], s["period"])):
            print(f"  {session['level']:9} {session['mode']:10} {session['corner']} {session['period']:5.0f}  "
                  f"setup WNS {session['setup_wns']:8.2f} TNS {session['setup_tns']:10.1f} failing {session['setup_failing']:6d}  "
                  f"hold WNS {session['hold_wns']:7.2f} TNS {session['hold_tns']:8.1f} failing {session['hold_failing']:5d}")

        for level in args.levels:
            slow = find(level, "func", "SS", args.period)
            fast = find(level, "func", "FF", args.period)
            for run in (slow, fast):
                if not run["tables"]:
                    raise Failure(f"{run['folder']} holds a summary only")
            hold_runs = {"fast": fast}
            reference = find(level, "func", "FF", args.reference_period, needed=False)
            if reference is not None:
                if not reference["tables"]:
                    raise Failure(f"{reference['folder']} holds a summary only")
                hold_runs["reference"] = reference
                shifts = [abs(row["hold"] - reference["slacks"][name]["hold"])
                          for name, row in fast["slacks"].items()
                          if row["hold"] is not None and name in reference["slacks"]
                          and reference["slacks"][name]["hold"] is not None]
                if not shifts:
                    raise Failure(f"{level}: no endpoint has a hold slack at FF at both periods")
                print(f"\n{level}: hold at FF, {len(shifts)} endpoints at {args.period:g} and {args.reference_period:g} ps, "
                      f"largest difference {max(shifts):.2f} ps, WNS {fast['hold_wns']:.2f} and {reference['hold_wns']:.2f} ps")
            delays = buffer_delays(slow, fast)
            print(f"\n{level}: hold buffers, mean delay early at FF and late at SS (ps)")
            for cell, values in sorted(delays.items()):
                print(f"  {cell:14} {figure(values.get('early'))} {figure(values.get('late'))}")
            for check, run in [("setup", slow), ("hold", fast)]:
                table.extend(classes(level, check, run, hold_runs, slow, fast))

        print()
        for check in ["setup", "hold"]:
            print(f"Classes of failing {check} endpoints, {'SS' if check == 'setup' else 'FF'} at {args.period:g} ps (ps)")
            for entry in (e for e in table if e["check"] == check):
                print(f"  {entry['level']:9} {entry['kind']:15} {entry['name']}")
                print(f"      count {entry['count']}, worst {entry['worst']:.2f}, total {entry['total']:.1f}, "
                      f"worst hold at FF {figure(entry.get('hold_fast'))}, window {figure(entry.get('window'))}"
                      + (f" ({figure(entry.get('hold_reference'))} at {args.reference_period:g})" if "hold_reference" in entry else ""))
                print(f"      worst {entry['worst_start']} to {entry['worst_end']}")
                if "registers" in entry:
                    print(f"      registers {entry['registers']}")
                if "data" in entry:
                    print(f"      data {entry['data']:.1f} (hold buffers {entry['hold_buffers']:.0f}, {entry['hold_delay']:.1f}; "
                          f"logic {entry['logic']:.1f} in {entry['stages']:.0f} cells; wire {entry['wire']:.1f}), "
                          f"launch {figure(entry['launch'])}, capture {figure(entry['capture'])}, CRPR {entry['crpr']:.1f}, "
                          f"derate {figure(entry['derate'])}, hold at FF {figure(entry['path_hold'])}, "
                          f"buffer gain {entry['buffer_gain']:.1f}, max slew {entry['max_slew']:.1f}")
                    print(f"      medians over {entry['detailed']} paths: derate {figure(entry['derate_median'])}, "
                          f"hold buffers {entry['hold_delay_median']:.1f}, logic {entry['logic_median']:.1f}; "
                          f"met by taking hold buffers out {entry['met_by_buffers']}, without that derate {entry['met_without_derate']}")
                    print(f"      cause: {entry['cause']}")
            print()

        if args.out:
            columns = ["level", "check", "kind", "name", "registers", "count", "worst", "total", "hold_fast",
                       "hold_reference", "window",
                       "worst_start", "worst_end", "detailed", "data", "launch", "capture", "crpr", "derate",
                       "hold_buffers", "hold_delay", "path_hold", "buffer_gain", "logic", "wire", "stages",
                       "max_slew", "derate_median", "hold_delay_median", "logic_median", "met_by_buffers",
                       "met_without_derate", "cause"]
            with open(args.out, "w", newline="") as handle:
                writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
                writer.writerow(columns)
                for entry in table:
                    writer.writerow([figure(entry[key], 2) if isinstance(entry.get(key), float) else entry.get(key, "")
                                     for key in columns])
            print(f"grade_classes: {len(table)} classes written to {args.out}")
    except (Failure, OSError) as error:
        print(f"grade_classes: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
