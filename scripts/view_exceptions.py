#!/usr/bin/env python3
"""Path exceptions of the slice's constraints against its Liberty views."""

import argparse
import os
import re
import subprocess
import sys
import time

TAG = "view_exceptions"
SDC_DIR = "constraints/ce_slice"
MODES = ("flow", "func", "scan_shift")
LAYOUTS = {"ce_slice": "6_eco", "ce_slice_eco": "7_bypass"}
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_clock_groups")
FLAGS = {"-ignore_clock_latency", "-setup", "-hold", "-rise", "-fall", "-start", "-end", "-reset_path",
         "-asynchronous", "-logically_exclusive", "-physically_exclusive", "-allow_paths"}
KEYED = {"-from", "-rise_from", "-fall_from", "-to", "-rise_to", "-fall_to", "-through", "-rise_through",
         "-fall_through", "-comment", "-group", "-name"}
LOST_KEYS = {"-to", "-rise_to", "-fall_to", "-through", "-rise_through", "-fall_through"}
AGREEMENT = 2.0


class Failure(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"{path} cannot be read: {error.strerror}")


# Constraints

def words(text, where):
    """Split a Tcl command into words, keeping bracketed and braced words whole."""
    found, word, depth = [], "", 0
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
            if depth < 0:
                raise Failure(f"{where}: unbalanced '{char}'")
        if char.isspace() and depth == 0:
            if word:
                found.append(word)
            word = ""
        else:
            word += char
    if depth:
        raise Failure(f"{where}: unbalanced brackets")
    if word:
        found.append(word)
    return found


def read_constraints(path):
    """Exceptions, variables set and files sourced, in the order of the file."""
    events, blocks = [], []
    for number, line in enumerate(read_text(path).split("\n"), 1):
        where = f"{path}:{number}"
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if text.endswith("\\"):
            raise Failure(f"{where}: continued line, which this script does not read")
        opening = re.match(r"if\s*\{(.*)\}\s*\{$", text)
        if opening:
            blocks.append(opening.group(1).strip())
            continue
        if text == "}":
            if not blocks:
                raise Failure(f"{where}: '}}' closes no block")
            blocks.pop()
            continue
        if text.endswith("{"):
            blocks.append(None)
            continue
        command = text.split()[0]
        if command in EXCEPTIONS:
            events.append(("exception", parse_exception(text, where, list(blocks))))
        elif any(re.search(rf"\b{name}\b", text) for name in EXCEPTIONS):
            raise Failure(f"{where}: exception inside another command: {text}")
        elif command == "set" and not blocks:
            events.append(("set", text.split()[1]))
        elif command == "source":
            sibling = re.match(r"source \[file join \[file dirname \[info script\]\] (\S+)\]$", text)
            if sibling:
                events.append(("source", os.path.join(os.path.dirname(path), sibling.group(1))))
            elif not text.startswith("source /opt/"):
                raise Failure(f"{where}: unread source line: {text}")
    if blocks:
        raise Failure(f"{path}: {len(blocks)} blocks left open")
    return events


def parse_exception(text, where, conditions):
    parts = words(text, where)
    record = {"where": where, "text": text, "command": parts[0], "flags": [], "options": {},
              "value": None, "conditions": conditions}
    index = 1
    while index < len(parts):
        part = parts[index]
        if part in FLAGS:
            record["flags"].append(part)
        elif part in KEYED and index + 1 < len(parts):
            record["options"][part] = parts[index + 1]
            index += 1
        elif re.fullmatch(r"-?\d+(\.\d+)?", part) and record["value"] is None:
            record["value"] = float(part)
        else:
            raise Failure(f"{where}: cannot read '{part}' in: {text}")
        index += 1
    record["lost"] = bool(LOST_KEYS & set(record["options"]))
    return record


def mode_exceptions(mode, defined=None, seen=()):
    """Exceptions that a mode's file holds, with the files it sources."""
    path = os.path.join(SDC_DIR, f"{mode}.sdc")
    defined = set() if defined is None else defined
    held = []
    for kind, value in read_constraints(path):
        if kind == "set":
            defined.add(value)
        elif kind == "source":
            if value in seen:
                raise Failure(f"{path} sources {value} twice")
            name = os.path.splitext(os.path.basename(value))[0]
            held += mode_exceptions(name, defined, seen + (value,))
        elif all(condition_holds(condition, defined, value["where"]) for condition in value["conditions"]):
            held.append(value)
    return held


def condition_holds(condition, defined, where):
    if condition is None:
        return True
    match = re.fullmatch(r"!\[info exists (\w+)\]", condition)
    if not match:
        raise Failure(f"{where}: cannot judge the condition {{{condition}}}")
    return match.group(1) not in defined


def exception_key(record):
    options = tuple(sorted((key, re.sub(r"[{}\s]+", " ", value).replace(" ]", "]").replace("[ ", "["))
                           for key, value in record["options"].items()))
    return record["command"], tuple(sorted(record["flags"])), options, record["value"]


def drop_drivers(folder, views):
    """Copies of the constraints without their driving cells, as the views session writes them."""
    os.makedirs(folder, exist_ok=True)
    dropped = {}
    for mode in MODES:
        lines = read_text(os.path.join(SDC_DIR, f"{mode}.sdc")).split("\n")
        kept = [line for line in lines if not re.match(r"\s*set_driving_cell\b", line)]
        dropped[mode] = len(lines) - len(kept)
        with open(os.path.join(folder, f"{mode}.sdc"), "w") as handle:
            handle.write("".join(line + "\n" for line in kept))
    written = os.path.join(views, "ce_slice.nodrive.sdc")
    if read_text(written) != read_text(os.path.join(folder, "flow.sdc")):
        raise Failure(f"{written} differs from {SDC_DIR}/flow.sdc without its driving cells")
    if not dropped["flow"] or not dropped["scan_shift"]:
        raise Failure(f"no set_driving_cell line to leave out ({dropped})")
    return dropped


# Liberty

TOKEN = re.compile(r'(?P<space>\s+|\\\n)|(?P<comment>/\*.*?\*/)|(?P<string>"(?:[^"\\\n]|\\.)*")'
                   r"|(?P<punct>[(){}:;,])|(?P<word>[A-Za-z0-9_.+\-!'$\[\]]+)", re.S)


def liberty_tokens(path):
    text = read_text(path)
    position, line = 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"{path}:{line}: cannot read '{text[position:position + 20].splitlines()[0]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            value = match.group()
            yield kind, value[1:-1] if kind == "string" else value, line
        line += match.group().count("\n")
        position = match.end()


def read_liberty(path):
    """Groups as [name, args, attributes, children], strict on every statement."""
    root = ["root", [], {}, []]
    stack = [root]
    tokens = list(liberty_tokens(path))
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != value:
            got = tokens[index] if index < len(tokens) else ("end", "end of file", tokens[-1][2])
            raise Failure(f"{path}:{got[2]}: expected '{value}', found '{got[1]}'")
        index += 1

    while index < len(tokens):
        kind, value, line = tokens[index]
        if value == "}":
            if len(stack) == 1:
                raise Failure(f"{path}:{line}: '}}' closes no group")
            stack.pop()
            index += 1
            continue
        if kind != "word":
            raise Failure(f"{path}:{line}: statement begins with '{value}'")
        name = value
        index += 1
        if index < len(tokens) and tokens[index][1] == ":":
            index += 1
            if index >= len(tokens) or tokens[index][0] not in ("word", "string"):
                raise Failure(f"{path}:{line}: attribute {name} has no value")
            stack[-1][2].setdefault(name, []).append(tokens[index][1])
            index += 1
            expect(";")
            continue
        expect("(")
        args = []
        while index < len(tokens) and tokens[index][1] != ")":
            if tokens[index][1] != ",":
                if tokens[index][0] not in ("word", "string"):
                    raise Failure(f"{path}:{tokens[index][2]}: '{tokens[index][1]}' in the arguments of {name}")
                args.append(tokens[index][1])
            index += 1
        expect(")")
        if index < len(tokens) and tokens[index][1] == "{":
            group = [name, args, {}, []]
            stack[-1][3].append(group)
            stack.append(group)
            index += 1
        else:
            expect(";")
            stack[-1][2].setdefault(name, []).append(args)
    if len(stack) != 1:
        raise Failure(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(text, where):
    try:
        return [float(item) for item in text.split(",")]
    except ValueError:
        raise Failure(f"{where}: cannot read the numbers '{text}'")


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = next((i for i in range(1, len(axis)) if point <= axis[i]), len(axis) - 1)
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


class View:
    """Timing groups of the block's pins in one Liberty view."""

    def __init__(self, path):
        self.path = path
        library = read_liberty(path)
        libraries = [group for group in library[3] if group[0] == "library"]
        if len(libraries) != 1:
            raise Failure(f"{path} holds {len(libraries)} libraries")
        library = libraries[0]
        self.templates = {}
        for group in library[3]:
            if group[0] == "lu_table_template":
                self.templates[group[1][0]] = group[2]
        cells = [group for group in library[3] if group[0] == "cell"]
        if len(cells) != 1:
            raise Failure(f"{path} holds {len(cells)} cells")
        self.pins = {}
        for group in cells[0][3]:
            pins = [group] if group[0] == "pin" else [item for item in group[3] if item[0] == "pin"]
            for pin in pins:
                self.pins[pin[1][0]] = pin

    def arcs(self, pin, related, types):
        if pin not in self.pins:
            raise Failure(f"{self.path} has no pin {pin}")
        found = []
        for group in self.pins[pin][3]:
            if group[0] != "timing":
                continue
            attributes = group[2]
            if attributes.get("related_pin", [None])[0] == related and attributes.get("timing_type", [None])[0] in types:
                found.append(group)
        return found

    def capacitance(self, pin):
        return float(self.pins[pin][2]["capacitance"][0])

    def lookup(self, group, table, point):
        tables = [item for item in group[3] if item[0] == table]
        if len(tables) != 1:
            raise Failure(f"{self.path}: {len(tables)} {table} tables in one timing group")
        name, args, attributes, _ = tables[0]
        where = f"{self.path} {table}({args[0]})"
        rows = [numbers(row, where) for row in attributes["values"][0]]
        if args[0] == "scalar":
            return rows[0][0]
        template = self.templates.get(args[0])
        if template is None:
            raise Failure(f"{where}: no such template")
        axes = []
        for number in (1, 2):
            variable = template.get(f"variable_{number}")
            if variable is None:
                continue
            index = attributes.get(f"index_{number}", template.get(f"index_{number}"))
            if variable[0] not in point:
                raise Failure(f"{where}: no value for {variable[0]}")
            axes.append((numbers(index[0][0], where), point[variable[0]]))
        if len(axes) == 1:
            values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
            return interpolate(axes[0][0], values, axes[0][1])
        first, second = axes
        if len(rows) != len(first[0]) or any(len(row) != len(second[0]) for row in rows):
            raise Failure(f"{where}: table size does not match its indexes")
        column = [interpolate(second[0], row, second[1]) for row in rows]
        return interpolate(first[0], column, first[1])


# Timer sessions

def run_sessions(jobs, work, args, platform):
    pending, running = list(jobs), []
    while pending or running:
        while pending and len(running) < args.jobs:
            mode, corner = pending.pop(0)
            out = os.path.join(work, f"{mode}_{corner}")
            os.makedirs(out, exist_ok=True)
            log = os.path.join(out, "session.log")
            environment = dict(os.environ, CORNER=corner, PLATFORM_DIR=platform, NETLIST=args.netlist,
                               SPEF=args.spef, MODE_SDC=os.path.join(work, "sdc", f"{mode}.sdc"), OUT_DIR=out)
            handle = open(log, "w")
            process = subprocess.Popen(["sta", "-threads", str(args.threads), "-no_splash", "-exit",
                                        "scripts/view_exceptions.tcl"], stdout=handle, stderr=subprocess.STDOUT,
                                       env=environment)
            print(f"{TAG}: {mode} at {corner} started, log {log}", flush=True)
            running.append((process, handle, mode, corner, log, time.time()))
        time.sleep(5)
        for entry in list(running):
            process, handle, mode, corner, log, started = entry
            if process.poll() is None:
                continue
            handle.close()
            running.remove(entry)
            text = read_text(log)
            if process.returncode or f"{TAG}: done" not in text:
                lines = [line for line in text.splitlines() if line.startswith(TAG) or "Error" in line]
                raise Failure(f"{mode} at {corner} stopped ({process.returncode}): {lines[-1] if lines else log}")
            print(f"{TAG}: {mode} at {corner} done in {time.time() - started:.0f} s", flush=True)


def tcl_fields(line):
    return [braced if braced else bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", line)]


def read_paths(path):
    arcs, current = {}, None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        where = f"{path}:{number}"
        fields = tcl_fields(line) or [""]
        if fields[0] == "arc" and len(fields) == 5:
            current = (int(fields[1]), fields[2], fields[3])
            arcs[current] = {"count": int(fields[4]), "paths": []}
        elif fields[0] == "path" and len(fields) == 10 and current:
            try:
                kind, slack, margin, arrival, latency = fields[1], *map(float, fields[2:6])
                start_arrival, end_arrival = float(fields[7]), float(fields[9])
            except ValueError:
                raise Failure(f"{where}: cannot read the path line")
            arcs[current]["paths"].append({"kind": kind, "slack": slack, "margin": margin, "arrival": arrival,
                                           "latency": latency, "start": start_arrival, "end": end_arrival})
        else:
            raise Failure(f"{where}: cannot read '{line[:60]}'")
    for key, arc in arcs.items():
        if arc["count"] != len(arc["paths"]):
            raise Failure(f"{path}: arc {key} lists {len(arc['paths'])} of its {arc['count']} paths")
    return arcs


def figures(side, delay, paths):
    """The arc as the timer finds it, and as the constraints bound it."""
    if not paths:
        return None
    kinds = sorted({path["kind"] for path in paths})
    slack = min(path["slack"] for path in paths)
    if side == "input" and delay == "max":
        model = max(path["end"] - path["start"] + path["margin"] - path["latency"] for path in paths)
        bound = max(path["end"] - path["start"] + path["margin"] for path in paths)
    elif side == "input":
        model = max(path["latency"] + path["margin"] - (path["end"] - path["start"]) for path in paths)
        bound = None
    elif delay == "max":
        model = max(path["end"] for path in paths)
        bound = max(path["arrival"] for path in paths)
    else:
        model = min(path["end"] for path in paths)
        bound = None
    return {"kinds": kinds, "slack": slack, "model": model, "bound": bound, "count": len(paths)}


def signature(figure):
    return None if figure is None else (tuple(figure["kinds"]), figure["count"], round(figure["slack"], 2))


def derates(folder):
    """Global early and late derates, which the level above puts on the view's delay arcs."""
    found = {}
    for line in read_text(os.path.join(folder, "held.sdc")).splitlines():
        match = re.fullmatch(r"set_timing_derate -(early|late) (\S+)", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"early", "late"}:
        raise Failure(f"{folder}/held.sdc sets no global early and late derate")
    return found


def view_figure(view, item, edge, delay, derate):
    """The view's arc at zero slew, and at the port's own load for an output. A
    clock-to-output arc is written without the derate and counts here with it."""
    if item["side"] == "input":
        types = ("setup_rising", "setup_falling") if delay == "max" else ("hold_rising", "hold_falling")
        groups = view.arcs(item["port"], item["capture_port"], types)
        if len(groups) > 1:
            raise Failure(f"{view.path}: {len(groups)} {types[0]} groups on {item['port']}")
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
        return view.lookup(groups[0], f"{edge}_constraint", point) if groups else None
    groups = view.arcs(item["port"], item["launch_port"], ("rising_edge", "falling_edge"))
    early = [group for group in groups if "sdf_cond" in group[2]]
    late = [group for group in groups if "sdf_cond" not in group[2]]
    chosen = late if delay == "max" else early
    if len(chosen) > 1:
        raise Failure(f"{view.path}: {len(chosen)} clock-to-output groups on {item['port']}")
    load = view.capacitance(item["port"]) + item["load"]
    point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
    if not chosen:
        return None
    return view.lookup(chosen[0], f"cell_{edge}", point) * derate["late" if delay == "max" else "early"]


def judge(exception, item, delay, timer, view):
    """Effect of leaving the exception out of the view: verdict, its size in ps and the constraint's figure."""
    if timer is None:
        return "none", None, None
    if "-hold" in exception["flags"] and exception["command"] == "set_false_path":
        if view is None:
            return "exact", None, None
        return ("TIGHTER" if item["side"] == "input" else "no check"), view, None
    if view is None:
        return "LOOSER", None, timer["bound"]
    if exception["command"] == "set_max_delay" and delay == "max":
        if "-ignore_clock_latency" not in exception["flags"]:
            check = timer["model"] - view
            return ("exact" if abs(check) <= AGREEMENT else "differs"), check, timer["model"]
        gap = timer["bound"] - view if item["side"] == "input" else view - timer["bound"]
        if abs(gap) <= AGREEMENT:
            return "exact", gap, timer["bound"]
        if item["side"] == "input":
            return ("LOOSER" if gap > 0 else "TIGHTER"), abs(gap), timer["bound"]
        return ("TIGHTER" if gap > 0 else "LOOSER"), abs(gap), timer["bound"]
    return "unjudged", None, None


def read_items(folder):
    items = []
    for number, line in enumerate(read_text(os.path.join(folder, "items.txt")).splitlines(), 1):
        fields = line.split()
        if len(fields) != 8:
            raise Failure(f"{folder}/items.txt:{number}: cannot read '{line}'")
        index, side, port, launch, capture, launch_port, capture_port, load = fields
        items.append({"index": int(index), "side": side, "port": port, "launch": launch, "capture": capture,
                      "launch_port": launch_port, "capture_port": capture_port, "load": float(load)})
    return items


def arc_name(item, delay):
    if item["side"] == "input":
        return f"{item['port']} {'setup' if delay == 'max' else 'hold'} to {item['capture_port']}"
    return f"{item['launch_port']} to {item['port']} {'late' if delay == 'max' else 'early'}"


def compare(folder, mode, corner, view, expected):
    """Rows of (exception, arc) affected, and the method check on unexcepted arcs."""
    items = read_items(folder)
    derate = derates(folder)
    held, matched = [], []
    keys = [exception_key(record) for record in expected]
    for number, line in enumerate(read_text(os.path.join(folder, "exceptions.txt")).splitlines(), 1):
        state, text = line.split(" ", 1)
        key = exception_key(parse_exception(text, f"{folder}/exceptions.txt:{number}", []))
        if key not in keys or keys.index(key) in matched:
            raise Failure(f"{mode} at {corner}: the timer holds '{text}', which the constraints don't give")
        matched.append(keys.index(key))
        held.append((state, text))
    if len(held) != len(expected):
        raise Failure(f"{mode} at {corner}: the timer holds {len(held)} exceptions, the constraints {len(expected)}")
    states = {"all": read_paths(os.path.join(folder, "all.paths"))}
    for state, _ in held:
        states[state] = read_paths(os.path.join(folder, f"{state}.paths"))

    rows, checks = [], []
    for item in items:
        for edge in ("rise", "fall"):
            for delay in ("max", "min"):
                key = (item["index"], edge, delay)
                for state in states.values():
                    if key not in state:
                        raise Failure(f"{mode} at {corner}: no paths listed for arc {key}")
                found = {state: figures(item["side"], delay, arcs[key]["paths"]) for state, arcs in states.items()}
                view_value = view_figure(view, item, edge, delay, derate)
                affected = [number for number, (state, _) in enumerate(held)
                            if signature(found[state]) != signature(found["all"])]
                free = [found[held[number][0]] for number in affected if found[held[number][0]]]
                timer = found["all"] or (free[0] if free else None)
                model = free[0]["model"] if free else (timer["model"] if timer else None)
                if model is not None and view_value is not None:
                    checks.append((arc_name(item, delay), edge, model, view_value))
                for number in affected:
                    exception = expected[matched[number]]
                    verdict, amount, bound = judge(exception, item, delay,
                                                   found["all"] or found[held[number][0]], view_value)
                    rows.append({"mode": mode, "corner": corner, "exception": exception, "arc": arc_name(item, delay),
                                 "edge": edge, "verdict": verdict, "amount": amount, "bound": bound,
                                 "view": view_value})
    return rows, checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LAYOUTS), default="ce_slice")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--views", help="folder of the Liberty views (build/LEVEL/views)")
    parser.add_argument("--netlist", help="layout netlist (build/LEVEL/STAGE.v)")
    parser.add_argument("--spef", help="layout parasitics (build/LEVEL/STAGE.spef)")
    parser.add_argument("--work", required=True, help="scratch folder for the sessions")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--reuse", action="store_true", help="read the sessions of an earlier run")
    args = parser.parse_args()
    stage = LAYOUTS[args.level]
    args.views = args.views or f"build/{args.level}/views"
    args.netlist = args.netlist or f"build/{args.level}/{stage}.v"
    args.spef = args.spef or f"build/{args.level}/{stage}.spef"
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7")
    work = os.path.join(args.work, args.level)

    try:
        if not os.path.exists("scripts/view_exceptions.tcl"):
            raise Failure("run this from the top of the repository")
        views = {corner: os.path.join(args.views, f"ce_slice_{corner}.lib") for corner in args.corners}
        for path in [args.netlist, args.spef, platform, *views.values()]:
            if not os.path.exists(path):
                raise Failure(f"{path} is missing")

        # Exceptions of each mode, and the copies without driving cells
        held = {mode: mode_exceptions(mode) for mode in MODES}
        for mode in MODES:
            for exception in held[mode]:
                status = "lost" if exception["lost"] else "kept"
                print(f"{TAG}: {mode}: {status}: {exception['text']} ({exception['where']})")
        dropped = drop_drivers(os.path.join(work, "sdc"), args.views)
        print(f"{TAG}: set_driving_cell lines left out: {dropped}; flow.sdc so matches the views' copy")

        # Timer sessions, a few at a time
        jobs = [(mode, corner) for mode in args.modes for corner in args.corners]
        if not args.reuse:
            run_sessions(jobs, work, args, platform)

        rows, report = [], []
        for corner in args.corners:
            print(f"{TAG}: reading {views[corner]}", flush=True)
            view = View(views[corner])
            for mode in args.modes:
                folder = os.path.join(work, f"{mode}_{corner}")
                found, checks = compare(folder, mode, corner, view, held[mode])
                rows += found
                reach = read_text(os.path.join(folder, "reach.txt")).strip().splitlines()
                for line in reach:
                    if not re.fullmatch(r"(input|output) \S+ \S+ \S+|endpoints \S+ \S+ \d+ \d+|combinational \d+", line):
                        raise Failure(f"{folder}/reach.txt: cannot read '{line}'")
                report.append(f"{mode} {corner}: " + "; ".join(reach))
                for name, edge, model, value in checks:
                    flag = ""
                    if abs(model - value) > AGREEMENT:
                        flag = "  DIFFERS" if mode == "flow" else f"  differs in this mode by {value - model:+.1f}"
                    report.append(f"  check {mode} {corner} {name} {edge}: timer {model:.1f}, view {value:.1f}{flag}")
    except Failure as error:
        print(f"{TAG}: FAIL: {error}")
        return 1

    # Table, one line for each exception and arc, with both edges at each corner
    table = {}
    for row in rows:
        key = (row["mode"], row["exception"]["where"], row["arc"])
        table.setdefault(key, {"exception": row["exception"], "cells": {}})
        table[key]["cells"][(row["corner"], row["edge"])] = row
    lines = [*report, ""]
    for (mode, _, arc), entry in table.items():
        exception = entry["exception"]
        lines.append(f"{mode}: {'lost' if exception['lost'] else 'kept'}: {exception['text']}: {arc}")
        for corner in args.corners:
            for edge in ("rise", "fall"):
                row = entry["cells"].get((corner, edge))
                if row is None:
                    lines.append(f"    {corner} {edge}: no path")
                    continue
                parts = [row["verdict"]]
                if row["amount"] is not None:
                    parts.append(f"{row['amount']:.1f} ps")
                if row["bound"] is not None:
                    basis = "constraints" if row["exception"]["lost"] else "timer"
                    parts.append(f"{basis} {row['bound']:.1f} ps")
                if row["view"] is not None:
                    parts.append(f"view {row['view']:.1f} ps")
                lines.append(f"    {corner} {edge}: {', '.join(parts)}")
    disagreeing = [line for line in report if line.endswith("DIFFERS")]
    lines += ["", "Arcs where the view differs from the timer on the views' own constraints:", *disagreeing]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(work, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    unjudged = [row for row in rows if row["verdict"] == "unjudged"]
    print(f"{TAG}: {len(table)} exception arcs, {len(disagreeing)} arcs where the view and the timer differ by more "
          f"than {AGREEMENT:.0f} ps, {len(unjudged)} unjudged; summary in {work}/summary.txt")
    return 1 if unjudged else 0


if __name__ == "__main__":
    sys.exit(main())
