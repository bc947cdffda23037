#!/usr/bin/env python3
"""Stand-alone hand-off constraints and their check"""

import argparse
import concurrent.futures
import functools
import glob
import hashlib
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SESSION_SCRIPT = os.path.join(HERE, "handoff_sdc.tcl")
BUDGETS_SCRIPT = os.path.join(HERE, "handoff_budgets.tcl")
PLATFORM_DIR = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7")
HELPER = "/opt/signoff/sdc.tcl"
GENERATOR = "scripts/handoff_sdc.py"
TOLERANCE_PS = 0.5
SESSION_SECONDS = 1800
THREADS = 4
PARALLEL = 2

INLINE_SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] ([^\[\]]+?)\]\s*$")
HELPER_SOURCE = re.compile(r"^\s*source\s+" + re.escape(HELPER) + r"\s*$")
REFERENCE_SET = re.compile(r"^\s*set (\w+) \[(at_mean_arrival|flat_port_reference) (\w+)\]\s*$")
HOOK_BRANCH = re.compile(r"^\s*if \{\[info commands flat_port_reference\] ne \"\"\} \{\s*$")
HELPER_WORDS = re.compile(r"at_mean_arrival|mean_clock_arrival|flat_port_reference|clock_arrival|clock_tree_built|/opt/signoff")
SOURCE_COMMAND = re.compile(r"(^\s*|[;\[{]\s*)source\s")
REFERENCE_WORDS = re.compile(r"-clock (\S+) -reference_pin \[get_pins \{([^{}]+)\}\]")

# Check names in sign-off's timing table, by path kind and side
SIGNOFF_CHECKS = {("input", "max"): "setup", ("input", "min"): "hold", ("internal", "max"): "setup",
                  ("internal", "min"): "hold", ("output", "max"): "output setup", ("output", "min"): "output hold"}


class HandoffError(Exception):
    pass


def say(text):
    print(f"handoff_sdc: {text}", flush=True)


@functools.lru_cache(maxsize=None)
def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


class Level:
    """One level of a release: its last layout, views, sign-off run, constraints and settings."""

    def __init__(self, name, layout, signoff, block_views=None, constraints=None, settings=None):
        self.name = name
        self.layout = layout
        self.signoff = signoff
        self.block_views = block_views
        self.constraints = constraints or os.path.join("constraints", name)
        self.settings = settings or os.path.join("flow", name)

    def sdc(self, mode):
        return os.path.join(self.constraints, f"{mode}.sdc")

    @property
    def netlist(self):
        return self.layout + ".v"

    def spef(self, corner):
        return os.path.join(self.signoff, "parasitics", f"{corner}.spef")

    def timing_table(self, mode, corner):
        return os.path.join(self.signoff, "timing", mode, corner, "sta.tsv")

    # A grade's settings read the level's own and change them, so a value
    # that the grade's file sets holds over the level's
    def flow_setting(self, name):
        files = [os.path.join("flow", self.name, "setup.tcl")]
        if os.path.normpath(self.settings) != os.path.normpath(os.path.join("flow", self.name)):
            files.append(os.path.join(self.settings, "setup.tcl"))
        found = None
        for path in files:
            with open(os.path.join(ROOT, path)) as handle:
                match = re.search(r"^set " + name + r" \{([^}]*)\}", handle.read(), re.M)
            if match:
                found = match.group(1)
        if found is None:
            raise HandoffError(f"{' and '.join(files)} set no {name}")
        return found.split()

    # Cell libraries as sign-off reads them at one corner
    # Sign-off times with its own copies of the SEQ libraries, whose clock
    # gates lose one condition on their clock arc, so those copies are read
    # from its run folder and the other groups from the kit.
    def liberty(self, corner):
        nldm = os.path.join(PLATFORM_DIR, "lib", "NLDM")
        files = []
        for flavor in self.flow_setting("vt_flavors"):
            for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
                pattern = os.path.join(nldm, f"asap7sc7p5t_{group}_{flavor}VT_{corner}_nldm_*.lib*")
                found = sorted(glob.glob(pattern))
                if len(found) != 1:
                    raise HandoffError(f"{len(found)} kit libraries match {pattern}")
                if group == "SEQ":
                    copy = os.path.join(self.signoff, "liberty", found[0].lstrip("/"))
                    copy = re.sub(r"\.gz$", "", copy)
                    if not os.path.isfile(copy):
                        raise HandoffError(f"sign-off's copy {copy} of {os.path.basename(found[0])} is missing")
                    found = [copy]
                files += found
        for macro in self.flow_setting("macros"):
            files.append(os.path.join(nldm, f"{macro}.lib"))
        if self.block_views:
            files.append(os.path.join(self.block_views, f"ce_slice_{corner}.lib"))
        return files

    # LEF of the layout, which gives openroad the macros that the helper leaves out
    def lef(self):
        lef_dir = os.path.join(PLATFORM_DIR, "lef")
        files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
        for flavor in self.flow_setting("vt_flavors"):
            files += sorted(glob.glob(os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_*.lef")))
        for macro in self.flow_setting("macros"):
            files.append(os.path.join(lef_dir, f"{macro}.lef"))
        if self.block_views:
            files.append(os.path.join(self.block_views, "ce_slice.lef"))
        return files


# Sign-off's timing table of one mode and corner: references and endpoint slacks
def signoff_table(level, mode, corner):
    path = level.timing_table(mode, corner)
    if not os.path.isfile(path):
        raise HandoffError(f"{path} is missing, so sign-off has not timed {level.name} in {mode} at {corner}")
    references = {}
    slacks = {}
    last = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            last = line
            if line.startswith("reference\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    raise HandoffError(f"{path}:{number}: cannot read the reference row '{line.strip()}'")
                references[fields[1]] = fields[2]
            elif line.startswith("slack\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    raise HandoffError(f"{path}:{number}: cannot read the slack row '{line.strip()}'")
                _, side, check, _, slack, endpoint, startpoint = fields
                slacks.setdefault((side, check, endpoint), []).append((float(slack) * 1000.0, startpoint))
    if last.strip() != "end":
        raise HandoffError(f"{path} ends before its end row, so sign-off has not finished writing it")
    if not references:
        raise HandoffError(f"{path} has no reference row")
    return references, slacks


# One timer session, and its result file read line by line
class Session:
    def __init__(self, kind, level, sdc, corner, folder, label):
        self.kind = kind
        self.level = level
        self.sdc = sdc
        self.corner = corner
        self.result = os.path.join(folder, f"{label}.{kind}.tsv")
        self.log = os.path.join(folder, f"{label}.{kind}.log")

    def command(self):
        if self.kind == "constraints":
            return ["openroad", "-threads", str(THREADS), "-no_splash", "-no_init", "-exit", SESSION_SCRIPT]
        return ["sta", "-threads", str(THREADS), "-no_splash", "-exit", SESSION_SCRIPT]

    def run(self):
        for path in (self.result, self.log):
            if os.path.exists(path):
                os.remove(path)
        environment = dict(os.environ, SESSION=self.kind, DESIGN=self.level.name, NETLIST=self.level.netlist,
                           SPEF=self.level.spef(self.corner), SDC=self.sdc, RESULT=self.result,
                           LIBERTY=" ".join(self.level.liberty(self.corner)), LEF=" ".join(self.level.lef()))
        with open(self.log, "w") as log:
            try:
                status = subprocess.run(self.command(), cwd=ROOT, env=environment, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
            except subprocess.TimeoutExpired:
                raise HandoffError(f"the {self.kind} session of {self.sdc} did not finish in {SESSION_SECONDS} s, "
                                   f"see {self.log}")
        if status:
            raise HandoffError(f"the {self.kind} session of {self.sdc} failed ({status}): {self.last_word()}, "
                               f"see {self.log}")
        return self.read()

    def last_word(self):
        with open(self.log, errors="replace") as handle:
            lines = [line.strip() for line in handle if line.startswith("handoff_sdc:") or "Error" in line]
        return lines[-1] if lines else "no message"

    def read(self):
        if not os.path.isfile(self.result):
            raise HandoffError(f"the {self.kind} session of {self.sdc} wrote no {self.result}")
        found = {"references": {}, "paths": {}, "internal": [], "warnings": None, "done": False}
        with open(self.result) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if found["done"]:
                    raise HandoffError(f"{self.result}:{number}: a line after the last")
                if fields[0] == "session" and len(fields) == 3:
                    continue
                if fields[0] == "warnings" and len(fields) == 2 and fields[1].isdigit():
                    found["warnings"] = int(fields[1])
                elif fields[0] == "reference" and len(fields) == 3:
                    if fields[1] in found["references"]:
                        raise HandoffError(f"{self.result}:{number}: {fields[1]} counts from two reference pins")
                    found["references"][fields[1]] = fields[2]
                elif fields[0] in ("input", "output", "internal") and len(fields) == 6 and fields[1] in ("max", "min"):
                    kind, side, clock, slack, endpoint, startpoint = fields
                    try:
                        path = (clock, float(slack), endpoint, startpoint)
                    except ValueError:
                        raise HandoffError(f"{self.result}:{number}: cannot read the slack '{slack}'")
                    if kind == "internal":
                        found["internal"].append((side,) + path)
                        continue
                    key = (kind, side, endpoint)
                    if key not in found["paths"] or path[1] < found["paths"][key][1]:
                        found["paths"][key] = path
                elif fields == ["done"]:
                    found["done"] = True
                else:
                    raise HandoffError(f"{self.result}:{number}: cannot read '{line.strip()}'")
        if not found["done"]:
            raise HandoffError(f"{self.result} ends before its last line, so the session did not finish")
        found["written"] = os.path.splitext(self.result)[0] + ".written.sdc"
        if found["warnings"] is None or not found["paths"]:
            raise HandoffError(f"{self.result} holds no warning count or no port path")
        return found


def run_sessions(sessions):
    """Run sessions two at a time; returns the results and the faults, both by session."""
    results = {}
    faults = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=PARALLEL) as pool:
        futures = {pool.submit(session.run): session for session in sessions}
        for future in concurrent.futures.as_completed(futures):
            session = futures[future]
            try:
                results[session] = future.result()
            except (HandoffError, OSError) as error:
                faults[session] = str(error)
    return results, faults


# References of one mode and corner, from a session with the helper, checked
# against the row that sign-off wrote
def check_references(level, mode, corner, found):
    expected, _ = signoff_table(level, mode, corner)
    if found != expected:
        raise HandoffError(f"{level.name} {mode} at {corner}: the session's references "
                           f"{describe(found)} differ from sign-off's {describe(expected)} "
                           f"in {level.timing_table(mode, corner)}")


def describe(references):
    return ", ".join(f"{clock} {pin}" for clock, pin in sorted(references.items())) or "none"


def resolve(jobs, folder):
    """References of each (level, mode, corner) in jobs; returns them and the faults."""
    os.makedirs(folder, exist_ok=True)
    sessions = {}
    for level, mode, corner in jobs:
        sdc = level.sdc(mode)
        sessions[Session("constraints", level, sdc, corner, folder, f"{level.name}_{mode}_{corner}")] = \
            (level, mode, corner)
    for session, (level, mode, corner) in sessions.items():
        say(f"finding the references of {level.name} {mode} at {corner}, log {session.log}")
    results, faults = run_sessions(list(sessions))
    references = {}
    errors = list(faults.values())
    for session, found in results.items():
        level, mode, corner = sessions[session]
        try:
            check_references(level, mode, corner, found["references"])
        except HandoffError as error:
            errors.append(str(error))
            continue
        references[(level.name, mode, corner)] = found["references"]
        say(f"{level.name} {mode} at {corner}: {describe(found['references'])}, as sign-off has them")
    return references, errors


# Constraints with the sourced files written in place
def inlined(sdc):
    lines = []
    with open(os.path.join(ROOT, sdc)) as handle:
        for line in handle:
            match = INLINE_SOURCE.match(line)
            if match:
                shared = os.path.normpath(os.path.join(os.path.dirname(sdc), *match.group(1).split()))
                lines.append(f"# From {shared}\n")
                lines += inlined(shared)
            else:
                lines.append(line)
    return lines


def header(level, what, mode, corner, source, script=GENERATOR):
    definition = level.layout + ".def"
    return [f"# {level.name} {what}, {mode} mode at {corner}\n",
            f"# Layout {level.layout}, DEF md5 {md5(definition)}\n",
            f"# Sign-off run {level.signoff}\n",
            f"# Generated by {script} from {source}\n",
            "\n"]


def reference_words(clock, references):
    pin = references.get(clock)
    if pin is None:
        raise HandoffError(f"no reference was found for {clock}")
    if re.search(r"[{}\\\s]", pin):
        raise HandoffError(f"the reference pin '{pin}' cannot be written in braces")
    return f"-clock {clock} -reference_pin [get_pins {{{pin}}}]"


# The mode's constraints with each use of the helper replaced by its result
def standalone_lines(sdc, corner, references):
    source_lines = inlined(sdc)
    clocks = {}
    lines = []
    index = 0
    while index < len(source_lines):
        line = source_lines[index]
        index += 1
        if HELPER_SOURCE.match(line):
            lines += [f"# At {corner} the reference of each clock is the register named in the delays\n",
                      "# below, and the clocks run on the layout's trees.\n",
                      "set_propagated_clock [all_clocks]\n"]
            continue
        if HOOK_BRANCH.match(line):
            block = [line]
            depth = line.count("{") - line.count("}")
            while depth > 0 and index < len(source_lines):
                block.append(source_lines[index])
                depth += source_lines[index].count("{") - source_lines[index].count("}")
                index += 1
            branches = [REFERENCE_SET.match(text) for text in block[1:-1] if not re.match(r"^\s*\}? ?(else \{)?\s*$", text)]
            if not branches or not all(branches):
                raise HandoffError(f"{sdc}: the flat_port_reference branch holds more than references")
            for match in branches:
                record(clocks, match.group(1), match.group(3), sdc)
            continue
        match = REFERENCE_SET.match(line)
        if match:
            record(clocks, match.group(1), match.group(3), sdc)
            continue
        for variable, clock in clocks.items():
            line = line.replace("{*}$" + variable, reference_words(clock, references))
        lines.append(line)

    # Nothing of the helper may be left in the commands
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        if HELPER_WORDS.search(line) or SOURCE_COMMAND.search(line):
            raise HandoffError(f"{sdc}: line {number} of the stand-alone text still needs the helper: {line.strip()}")
        for variable in clocks:
            if re.search(r"\$\{?" + variable + r"\b", line):
                raise HandoffError(f"{sdc}: line {number} uses ${variable} other than as {{*}}${variable}: {line.strip()}")
    unused = set(references) - set(clocks.values())
    if unused:
        raise HandoffError(f"{sdc} takes no reference for {', '.join(sorted(unused))}")
    return lines


def record(clocks, variable, clock, sdc):
    if clocks.get(variable, clock) != clock:
        raise HandoffError(f"{sdc}: ${variable} counts from {clocks[variable]} in one branch and {clock} in another")
    clocks[variable] = clock


def write_mode(level, mode, corner, references, target):
    sdc = level.sdc(mode)
    lines = header(level, "hand-off constraints", mode, corner, sdc) + standalone_lines(sdc, corner, references)
    with open(target, "w") as handle:
        handle.writelines(lines)


def write_budgets(level, corner, references, target):
    source = level.sdc("func")
    lines = header(level, "port budgets", "func", corner, source, "scripts/handoff_budgets.tcl")
    pairs = " ".join(f"{clock} {{{pin}}}" for clock, pin in sorted(references.items()))
    result = subprocess.run(["tclsh", BUDGETS_SCRIPT, source, target, pairs, "".join(lines)],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode:
        raise HandoffError(f"scripts/handoff_budgets.tcl failed on {source}: {result.stderr.strip()}")


def file_name(level, mode, corner):
    return f"{level}_{mode}_{corner}.sdc"


def budget_name(corner):
    return f"ce_slice_budgets_{corner}.sdc"


# Check of the stand-alone files against sign-off's constraints
class Check:
    def __init__(self, levels, folder, modes, corners, sessions, only=None):
        self.levels = levels
        self.folder = folder
        self.modes = modes
        self.corners = corners
        self.sessions = sessions
        self.only = only
        self.faults = []

    def fail(self, text):
        self.faults.append(text)
        say(f"FAILED {text}")

    def files(self):
        found = []
        for level in self.levels.values():
            for mode in self.modes:
                for corner in self.corners:
                    found.append((file_name(level.name, mode, corner), level, mode, corner))
        for corner in self.corners:
            found.append((budget_name(corner), self.levels["ce_slice"], None, corner))
        if self.only:
            found = [entry for entry in found if entry[0] in self.only]
            if len(found) != len(self.only):
                self.fail(f"{', '.join(sorted(set(self.only) - {entry[0] for entry in found}))} is no hand-off SDC")
        return found

    def run(self):
        os.makedirs(self.sessions, exist_ok=True)
        plan = {}
        for name, level, mode, corner in self.files():
            path = os.path.join(self.folder, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                self.fail(f"{path} is missing or empty")
                continue
            label = os.path.splitext(name)[0]
            standalone = Session("standalone", level, path, corner, self.sessions, label)
            signoff = None
            if mode is not None:
                sdc = level.sdc(mode)
                signoff = Session("constraints", level, sdc, corner, self.sessions, label)
            plan[name] = (level, mode, corner, standalone, signoff)
        sessions = [session for entry in plan.values() for session in entry[3:] if session]
        say(f"{len(plan)} files, {len(sessions)} timer sessions, {PARALLEL} at a time, logs in {self.sessions}")
        results, faults = run_sessions(sessions)
        for name, (level, mode, corner, standalone, signoff) in plan.items():
            broken = [faults[session] for session in (standalone, signoff) if session in faults]
            if broken:
                for text in broken:
                    self.fail(f"{name}: {text}")
                continue
            if mode is None:
                self.budgets(name, corner, results[standalone], plan, results)
            else:
                self.compare(name, level, mode, corner, results[standalone], results[signoff])
        return not self.faults

    def compare(self, name, level, mode, corner, alone, signoff):
        try:
            _, table = signoff_table(level, mode, corner)
        except HandoffError as error:
            self.fail(f"{name}: {error}")
            return
        faults = []
        if alone["references"] != signoff["references"]:
            faults.append(f"references {describe(alone['references'])} against {describe(signoff['references'])}")
        if alone["warnings"] != signoff["warnings"]:
            faults.append(f"{alone['warnings']} warnings while reading, against {signoff['warnings']}")
        missing = set(signoff["paths"]) ^ set(alone["paths"])
        if missing:
            example = sorted(missing)[0]
            faults.append(f"{len(missing)} port path endpoints are timed in one session only, such as {' '.join(example)}")

        # Port paths, endpoint by endpoint
        largest = 0.0
        largest_at = None
        for key in set(signoff["paths"]) & set(alone["paths"]):
            difference = abs(alone["paths"][key][1] - signoff["paths"][key][1])
            if difference > largest:
                largest, largest_at = difference, key
        if largest > TOLERANCE_PS:
            kind, side, endpoint = largest_at
            faults.append(f"the {kind} path to {endpoint} ({side}) has {alone['paths'][largest_at][1]:.2f} ps "
                          f"against {signoff['paths'][largest_at][1]:.2f} ps")

        # The same endpoints in sign-off's own table, where its worst path starts at the same point
        compared = 0
        table_largest = 0.0
        table_fault = None
        entries = [(kind, side) + path for (kind, side, _), path in alone["paths"].items()]
        entries += [("internal",) + path for path in alone["internal"]]
        for kind, side, clock, slack, endpoint, startpoint in entries:
            row = table_row(table, side, SIGNOFF_CHECKS[(kind, side)], endpoint, startpoint)
            if row is None:
                continue
            compared += 1
            difference = abs(slack - row[0])
            if difference > table_largest:
                table_largest = difference
                if difference > TOLERANCE_PS:
                    table_fault = f"{kind} path to {endpoint} ({side}) has {slack:.2f} ps, sign-off's table {row[0]:.2f} ps"
        if table_fault:
            faults.append(table_fault)
        if not compared:
            faults.append("no endpoint could be compared with sign-off's table")

        # Worst setup path between registers, against sign-off's table
        registers = "registers not in sign-off's table"
        internal = [path for path in alone["internal"] if path[0] == "max"]
        row = None
        if internal:
            side, clock, slack, endpoint, startpoint = min(internal, key=lambda path: path[2])
            row = table_row(table, side, "setup", endpoint, startpoint)
        if row:
            registers = f"registers setup {slack:.2f} / {row[0]:.2f} ps"
        else:
            faults.append("the worst setup path between registers is not in sign-off's table")

        setup = [worst(result, "max") for result in (alone, signoff)]
        hold = [worst(result, "min") for result in (alone, signoff)]
        verdict = "FAIL" if faults else "pass"
        say(f"{name}: ports setup {setup[0]:.2f} / {setup[1]:.2f} ps, hold {hold[0]:.2f} / {hold[1]:.2f} ps "
            f"(stand-alone / with the helper), largest difference {largest:.2f} ps over {len(alone['paths'])} "
            f"endpoints; sign-off's table {table_largest:.2f} ps over {compared} endpoints, {registers}; "
            f"{written_difference(alone, signoff)}: {verdict}")
        for fault in faults:
            self.fail(f"{name}: {fault}")

    def budgets(self, name, corner, alone, plan, results):
        func = plan.get(file_name("ce_slice", "func", corner))
        if func is None or func[4] not in results:
            self.fail(f"{name}: the slice's func constraints at {corner} were not timed, so its references are unknown")
            return
        expected = results[func[4]]["references"]
        verdict = "pass" if alone["references"] == expected else "FAIL"
        say(f"{name}: read without the helper, references {describe(alone['references'])} as in "
            f"{file_name('ce_slice', 'func', corner)}: {verdict}")
        if verdict != "pass":
            self.fail(f"{name}: references {describe(alone['references'])}, where the func constraints take "
                      f"{describe(expected)}")


# Constraints as each timer writes them back, which tell where a difference comes from
def written_difference(alone, signoff):
    texts = []
    for result in (alone, signoff):
        with open(result["written"]) as handle:
            texts.append(set(handle.read().splitlines()))
    count = len(texts[0] ^ texts[1])
    return "same constraints in the timer" if not count else f"{count} lines differ in the timer's constraints"


def worst(result, side):
    return min(path[1] for (kind, path_side, _), path in result["paths"].items() if path_side == side)


# Sign-off's row of an endpoint whose worst path starts where the session's does
def table_row(table, side, check, endpoint, startpoint):
    for row in table.get((side, check, endpoint), []):
        if row[1] == startpoint:
            return row
    return None


# Reference pins of each hand-off file, for the integration notes
def table(folders, out, goal="make handoff", caption="Reference pins of the hand-off SDCs"):
    rows = []
    order = {word: index for index, word in enumerate(("ce_top", "ce_slice", "func", "scan_shift", "budgets", "SS", "TT", "FF"))}
    for release, folder in folders:
        found = []
        for path in glob.glob(os.path.join(folder, "*.sdc")):
            match = re.match(r"^(ce_top|ce_slice)_(func|scan_shift|budgets)_(SS|TT|FF)\.sdc$", os.path.basename(path))
            if match:
                found.append((tuple(order[word] for word in match.groups()), path, match))
        for _, path, match in sorted(found):
            name = os.path.basename(path)
            with open(path) as handle:
                text = handle.read()
            pins = {}
            for clock, pin in REFERENCE_WORDS.findall(text):
                if pins.get(clock, pin) != pin:
                    raise HandoffError(f"{path} counts {clock} from two pins")
                pins[clock] = pin
            mode = "func" if match.group(2) == "budgets" else match.group(2)
            rows.append((release, name, mode, match.group(3), pins))
    if not rows:
        raise HandoffError(f"no hand-off SDC in {', '.join(folder for _, folder in folders)}")
    lines = [f".. Generated by scripts/handoff_sdc.py table from the stand-alone SDCs; {goal} writes it again.\n", "\n",
             f".. list-table:: {caption}\n", "   :header-rows: 1\n", "\n",
             "   * - Release\n", "     - File\n", "     - Mode\n", "     - Corner\n", "     - Reference pin of each clock\n"]
    for release, name, mode, corner, pins in rows:
        lines += [f"   * - {release}\n", f"     - ``{name}``\n", f"     - {mode}\n", f"     - {corner}\n"]
        described = [f"``{clock}``: ``{pin}``" for clock, pin in sorted(pins.items())]
        lines.append("     - " + ",\n       ".join(described) + "\n")
    with open(out, "w") as handle:
        handle.writelines(lines)
    say(f"wrote {out}, {len(rows)} files")


def levels_of(args):
    return {"ce_top": Level("ce_top", args.top, args.top_signoff, args.slice_views, args.top_constraints, args.top_settings),
            "ce_slice": Level("ce_slice", args.slice, args.slice_signoff, None, args.slice_constraints, args.slice_settings)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("write", "check"):
        command = commands.add_parser(name)
        command.add_argument("--top", required=True, help="last layout of the top, such as build/ce_top/6_eco")
        command.add_argument("--slice", required=True, help="last layout of the slice")
        command.add_argument("--slice-views", required=True, help="the slice's views, which the top reads")
        command.add_argument("--top-signoff", required=True, help="sign-off folder of the top")
        command.add_argument("--slice-signoff", required=True)
        command.add_argument("--top-constraints", help="folder of the top's mode SDCs (default constraints/ce_top)")
        command.add_argument("--slice-constraints", help="folder of the slice's mode SDCs (default constraints/ce_slice)")
        command.add_argument("--top-settings", help="folder of the top's layout settings (default flow/ce_top)")
        command.add_argument("--slice-settings", help="folder of the slice's layout settings (default flow/ce_slice)")
        command.add_argument("--folder", required=True, help="folder of the hand-off SDCs")
        command.add_argument("--sessions", required=True, help="folder of the timer sessions' logs")
        command.add_argument("--corners", default="SS TT FF")
        command.add_argument("--modes", default="func scan_shift")
        command.add_argument("--only", nargs="*", help="these files alone")
    command = commands.add_parser("table")
    command.add_argument("--release", action="append", required=True, help="NAME=FOLDER of a release's hand-off")
    command.add_argument("--out", required=True)
    command.add_argument("--goal", default="make handoff", help="make goal named in the table's header")
    command.add_argument("--caption", default="Reference pins of the hand-off SDCs")
    args = parser.parse_args()

    try:
        if args.command == "table":
            table([entry.split("=", 1) for entry in args.release], args.out, args.goal, args.caption)
            return
        levels = levels_of(args)
        modes, corners = args.modes.split(), args.corners.split()
        if args.command == "check":
            check = Check(levels, args.folder, modes, corners, args.sessions, args.only)
            if not check.run():
                say(f"FAILED, {len(check.faults)} faults")
                sys.exit(1)
            say(f"pass, the stand-alone SDCs in {args.folder} time the ports as sign-off's constraints do")
            return
        os.makedirs(args.folder, exist_ok=True)
        jobs = [(level, mode, corner) for level in levels.values() for mode in modes for corner in corners]
        if args.only:
            jobs = [job for job in jobs if file_name(job[0].name, job[1], job[2]) in args.only]
        references, errors = resolve(jobs, args.sessions)
        for level, mode, corner in jobs:
            found = references.get((level.name, mode, corner))
            if found is None:
                continue
            try:
                write_mode(level, mode, corner, found, os.path.join(args.folder, file_name(level.name, mode, corner)))
                if level.name == "ce_slice" and mode == "func":
                    write_budgets(level, corner, found, os.path.join(args.folder, budget_name(corner)))
            except HandoffError as error:
                errors.append(str(error))
        for error in errors:
            say(f"FAILED {error}")
        if errors:
            sys.exit(1)
        say(f"wrote the stand-alone SDCs in {args.folder}")
    except HandoffError as error:
        say(f"FAILED {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
