#!/usr/bin/env python3
"""Idle standard-cell power of the engine against its full-load power."""

import argparse
import json
import os
import re
import subprocess
import sys

FLOP = re.compile(r'^(SDF[HL]|DFF[HL]Q)')
KIT_CELL = re.compile(r'_ASAP7_75t_[A-Z]+$')
CELL_OUTPUTS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(')


def fail(message):
    print(f"idle_power: FAIL: {message}")
    raise SystemExit(1)


def run(step, command, log):
    print(f"idle_power: {step}, log {log}")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status:
        with open(log) as handle:
            print("".join(handle.readlines()[-20:]), end="")
        fail(f"{command[0]} exited with {status}, see {log}")
    with open(log) as handle:
        return handle.read()


def read_modules(path):
    """Instances of each module of a netlist: {module: [(cell, name)]}."""
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0]
                modules[current] = []
            elif line.startswith("endmodule"):
                current = None
            elif current is not None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "module"):
                    modules[current].append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def flat_instances(top_netlist, slice_netlist, slice_count):
    """Every leaf instance of the flat design: {path: cell}, slices as u_sliceN/NAME."""
    top_modules = read_modules(top_netlist)
    slice_modules = read_modules(slice_netlist)
    if "ce_top" not in top_modules or "ce_slice" not in slice_modules:
        fail("the netlists do not hold ce_top and ce_slice")
    cells = {}
    slices = 0
    for cell, name in top_modules["ce_top"]:
        if cell == "ce_slice":
            slices += 1
            for inner_cell, inner_name in slice_modules["ce_slice"]:
                cells[f"{name}/{inner_name}"] = inner_cell
        else:
            cells[name] = cell
    if slices != slice_count:
        fail(f"the top holds {slices} slices, not {slice_count}")
    return cells


def register_key(instance):
    """Register name of a flop instance, without the suffix that synthesis adds."""
    return instance.split("$", 1)[0]


class Activity:
    """Toggle count and time at 1 of every bit of a VCD over its whole span."""

    def __init__(self, path, scope):
        self.path = path
        self.scope = scope.split(".")
        self.variables = []
        self.width = {}
        self.value = {}
        self.since = {}
        self.toggles = {}
        self.high = {}
        self.start = None
        self.end = None

    def read(self):
        scopes = []
        time = 0
        with open(self.path) as handle:
            for line in handle:
                if line.startswith("$enddefinitions"):
                    break
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    scopes.append(words[2])
                elif words[0] == "$upscope":
                    scopes.pop()
                elif words[0] == "$var" and words[1] != "real":
                    if scopes[:len(self.scope)] != self.scope:
                        continue
                    width, code, name = int(words[2]), words[3], words[4]
                    low = 0
                    if len(words) > 6 and words[5].startswith("["):
                        bounds = words[5].strip("[]").split(":")
                        low = int(bounds[-1])
                    self.variables.append((scopes[len(self.scope):], name, width, low, code))
                    self.width[code] = width
            wanted = self.width
            for line in handle:
                first = line[0] if line else ""
                if first == "#":
                    time = int(line[1:])
                    if self.start is None:
                        self.start = time
                    continue
                if first in "01xzXZ":
                    code = line[1:].strip()
                    if code in wanted:
                        self.change(code, "1" if first == "1" else "0", time)
                elif first == "b":
                    bits, code = line[1:].split()
                    if code in wanted:
                        self.change(code, bits.replace("x", "0").replace("z", "0"), time)
        self.end = time
        if self.start is None or self.end <= self.start:
            fail(f"{self.path} spans no time")
        for code, value in self.value.items():
            number = value
            bit = 0
            while number:
                if number & 1:
                    self.high[code][bit] += self.end - self.since[code][bit]
                number >>= 1
                bit += 1

    def change(self, code, bits, time):
        new = int(bits, 2)
        if code not in self.value:
            width = self.width[code]
            self.value[code] = new
            self.since[code] = [time] * width
            self.toggles[code] = [0] * width
            self.high[code] = [0] * width
            return
        old = self.value[code]
        diff = old ^ new
        toggles = self.toggles[code]
        since = self.since[code]
        high = self.high[code]
        while diff:
            lowest = diff & -diff
            bit = lowest.bit_length() - 1
            toggles[bit] += 1
            if old & lowest:
                high[bit] += time - since[bit]
            else:
                since[bit] = time
            diff ^= lowest
        self.value[code] = new

    def bits(self):
        """Yield (scope list, bit name, density per second, duty) for every bit."""
        span_ps = self.end - self.start
        for scopes, name, width, low, code in self.variables:
            if code not in self.toggles:
                continue
            for bit in range(width):
                label = f"{name}[{low + bit}]" if width > 1 else name
                density = self.toggles[code][bit] / (span_ps * 1e-12)
                duty = self.high[code][bit] / span_ps
                yield scopes, label, density, duty


def annotate(activity, cells, top_ports, output):
    """Write set_power_activity lines for the flops, ports, macros and kit cells that the VCD names."""
    flops = {}
    for instance, cell in cells.items():
        if FLOP.match(cell):
            slice_prefix, _, local = instance.rpartition("/")
            flops[(slice_prefix, register_key(local))] = instance
    counts = {"flops": 0, "ports": 0, "cell outputs": 0}
    seen = set()
    with open(output, "w") as handle:
        handle.write("# Activity from the simulation, in transitions per second\n\n")
        handle.write("set time_unit [sta::time_ui_sta 1.0]\n")
        handle.write("proc activity {pin density duty} {\n")
        handle.write("  set_power_activity -pins [get_pins $pin] -density [expr {$density * $::time_unit}] -duty $duty\n")
        handle.write("}\n")
        handle.write("proc port_activity {port density duty} {\n")
        handle.write("  set_power_activity -input_ports [get_ports $port] -density [expr {$density * $::time_unit}] -duty $duty\n")
        handle.write("}\n\n")
        for scopes, label, density, duty in activity.bits():
            if not scopes:
                if label in top_ports:
                    handle.write(f"port_activity {{{label}}} {density:.6g} {duty:.6f}\n")
                    counts["ports"] += 1
                continue
            if re.fullmatch(r'u_slice\d+', scopes[0]):
                slice_prefix, local_scopes = scopes[0], scopes[1:]
            else:
                slice_prefix, local_scopes = "", scopes
            local = ".".join(local_scopes + [label])

            # A register: its flop drives QN, the complement
            instance = flops.get((slice_prefix, local))
            if instance and instance not in seen:
                seen.add(instance)
                handle.write(f"activity {{{instance}/QN}} {density:.6g} {1.0 - duty:.6f}\n")
                counts["flops"] += 1
                continue

            # An output of a macro or of a kit cell that the RTL instantiates by name
            owner = ".".join(local_scopes)
            path = f"{slice_prefix}/{owner}" if slice_prefix else owner
            cell = cells.get(path, "")
            pin_name = label.split("[")[0]
            is_output = (cell.startswith("fakeram") and pin_name == "rd_out") or \
                        (KIT_CELL.search(cell) and pin_name in CELL_OUTPUTS)
            pin = f"{path}/{label}"
            if is_output and pin not in seen:
                seen.add(pin)
                handle.write(f"activity {{{pin}}} {density:.6g} {duty:.6f}\n")
                counts["cell outputs"] += 1
    return counts, len(flops)


def figures(log):
    found = {}
    for name, value in re.findall(r'^FIGURE (\S+) (\S+)$', log, re.M):
        found[name] = float(value)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default="build/ce_top/6_final.v")
    parser.add_argument("--top-spef", default="build/ce_top/6_final.spef")
    parser.add_argument("--slice-netlist", default="build/ce_slice/6_final.v")
    parser.add_argument("--slice-spef", default="build/ce_slice/6_final.spef")
    parser.add_argument("--out", default="build/measure/idle_power", help="folder for the simulation and reports")
    parser.add_argument("--design", default="designs/ce_top.json", help="design file with the RTL and the bench")
    parser.add_argument("--config", default="signoff/ce_top.toml", help="sign-off configuration with the macro models")
    parser.add_argument("--corner", default="TT", help="corner of the power analysis")
    parser.add_argument("--limit", type=float, default=0.15, help="largest idle share of full-load power")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timer", default="sta", help="OpenSTA command for the power analysis")
    args = parser.parse_args()

    for path in (args.top_netlist, args.top_spef, args.slice_netlist, args.slice_spef, args.design, args.config):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    platform_dir = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))

    # Instances of the flat design
    cells = flat_instances(args.top_netlist, args.slice_netlist, 6)
    kit_cells = sorted({cell for cell in cells.values() if KIT_CELL.search(cell)})
    with open(os.path.join(out, "cells.txt"), "w") as handle:
        handle.write("\n".join(kit_cells) + "\n")
    print(f"idle_power: {len(cells)} leaf instances of {len(kit_cells)} kit cells")

    # Models of the kit cells that the RTL instantiates, from Liberty
    liberty = []
    for name in sorted(os.listdir(os.path.join(platform_dir, "lib/NLDM"))):
        if re.match(r'asap7sc7p5t_\w+_(LVT|SLVT)_TT_nldm_\d+\.lib', name):
            liberty.append(os.path.join(platform_dir, "lib/NLDM", name))
    run("cell models from Liberty", [sys.executable, "tb/power/cell_models.py", *liberty, "--cells", os.path.join(out, "cells.txt"),
         "-o", os.path.join(out, "cells.v")], os.path.join(out, "cell_models.log"))

    # Bench of the RTL with the window harness
    with open(args.design) as handle:
        design = json.load(handle)
    with open(args.config) as handle:
        models = re.findall(r'^model\s*=\s*\["([^"]+)"\]', handle.read(), re.M)
    sources = [os.path.join(out, "cells.v"), *design["files"], *models, *design["bench"]["files"], "tb/power/power_tb.sv"]
    # Trace arrays of up to 63 entries only. The larger ones are the SRAM models'
    # contents, which cost most of the build and the dump and have no cell.
    run("simulator build", ["verilator", "--binary", "--timing", "--trace", "--trace-max-width", "0", "--trace-max-array", "63",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "power_tb", "-j", str(args.threads),
         "--Mdir", os.path.join(out, "obj"), "-o", "power_tb", *sources], os.path.join(out, "build.log"))
    binary = os.path.join(out, "obj", "power_tb")
    period = design["clocks"][0]["period_ns"]
    plusargs = ["+test=workload", f"+period_ns={period}"]

    # Workload windows
    log = run("workload run", [binary, *plusargs], os.path.join(out, "workload.log"))
    if "BENCH PASS" not in log:
        fail("the workload run did not pass")
    found = figures(log)
    windows = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
    for start, end in windows.values():
        if start not in found or end not in found:
            fail(f"the workload run printed no {start} or {end}")
    # Input ports of the top, which take the bench's own activity
    top_ports = set()
    for line in open(args.top_netlist):
        if line.lstrip().startswith("input "):
            match = re.match(r'\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)', line)
            if match and match.group(1):
                high, low = int(match.group(1)), int(match.group(2))
                top_ports.update(f"{match.group(3)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            elif match:
                top_ports.add(match.group(3))

    # One dump for each window, then its activity as constraints
    activity_files = {}
    for window, (start, end) in windows.items():
        vcd = os.path.join(out, f"{window}.vcd")
        run(f"{window} window run", [binary, *plusargs, f"+vcd={vcd}", f"+window_start_ns={found[start]}", f"+window_end_ns={found[end]}"],
            os.path.join(out, f"{window}_run.log"))
        activity = Activity(vcd, "power_tb.u_bench.dut")
        activity.read()
        activity_files[window] = os.path.join(out, f"{window}_activity.tcl")
        counts, flop_total = annotate(activity, cells, top_ports, activity_files[window])
        print(f"idle_power: {window} window {found[start]:.1f} to {found[end]:.1f} ns: "
              f"{counts['flops']} of {flop_total} flops, {counts['ports']} port bits and "
              f"{counts['cell outputs']} macro and kit cell outputs take the simulated activity")
        # A netlist from other RTL would leave most flops to propagation
        if counts["flops"] < 0.9 * flop_total:
            fail(f"only {counts['flops']} of {flop_total} flops match a register of the simulation")

    # Power of each window on the flat netlist
    environment = dict(os.environ, CORNER=args.corner, TOP_NETLIST=args.top_netlist, TOP_SPEF=args.top_spef,
                       SLICE_NETLIST=args.slice_netlist, SLICE_SPEF=args.slice_spef, REPORT_DIR=out,
                       LOAD_ACTIVITY=activity_files["load"], IDLE_ACTIVITY=activity_files["idle"])
    log_path = os.path.join(out, "power.log")
    print(f"idle_power: power of both windows on the flat netlist at {args.corner}, log {log_path}")
    with open(log_path, "w") as handle:
        status = subprocess.run([args.timer, "-threads", str(args.threads), "-no_splash", "-exit", "scripts/idle_power.tcl"],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    text = open(log_path).read()
    power = dict((window, float(value)) for window, value in
                 re.findall(r'^idle_power: (load|idle) standard cells (\S+) mW', text, re.M))
    if status or set(power) != {"load", "idle"}:
        print("".join(text.splitlines(True)[-20:]), end="")
        fail(f"the power analysis did not report both windows, see {log_path}")
    for line in re.findall(r'^idle_power: .*$', text, re.M):
        print(line)

    # Verdict
    share = power["idle"] / power["load"]
    verdict = "pass" if share <= args.limit else "fail"
    print(f"idle_power: idle {power['idle']:.3f} mW against full load {power['load']:.3f} mW, "
          f"{share:.1%}, limit {args.limit:.0%}: {verdict}")
    if verdict == "fail":
        raise SystemExit(1)


if __name__ == "__main__":
    main()
