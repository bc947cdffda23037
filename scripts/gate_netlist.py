#!/usr/bin/env python3
# Netlist copies and kit cell models for gate-level simulation

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

LIBERTY_GROUPS = ["SIMPLE", "AO", "OA", "INVBUF", "SEQ"]
LIBERTY_FLAVORS = ["LVT", "SLVT"]
MACROS = {"fakeram7_64x256", "fakeram_256x64"}
PHYSICAL = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    """One flat module: its ports, vectors and cell instances"""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.parse(path.read_text())

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        self.tokens = tokens
        self.position = 0
        self.expect("module")
        self.name = self.take()
        self.skip_to(";")
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            else:
                self.instance(word)
        del self.tokens

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.take()
        if found != token:
            raise ValueError(f"{self.path}: expected {token}, found {found} at token {self.position}")

    def skip_to(self, token):
        while self.take() != token:
            pass

    def declaration(self, kind):
        bounds = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.expect(":")
            lsb = int(self.take())
            self.expect("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds:
                self.ranges[name] = bounds
            if kind != "wire":
                self.ports[name] = (kind, bounds)
            if self.take() == ";":
                break

    def bits(self, name, bounds=None):
        if bounds is None:
            bounds = self.ranges.get(name)
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if token == ")":
            self.position -= 1
            return []
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            digits = digits.zfill(int(width))[-int(width):]
            return [f"1'b{digit}" for digit in digits]
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.expect("]")
                return self.bits(token, (msb, lsb))
            self.expect("]")
            return [f"{token}[{msb}]"]
        return self.bits(token)

    def instance(self, cell):
        name = self.take()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            pins[pin] = self.expression()
            self.expect(")")
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.instances.append((cell, name, pins))

    def loads(self):
        """Net bit to the (instance, pin, bit) that it reaches, bit counted from the LSB"""
        reached = {}
        for number, (cell, name, pins) in enumerate(self.instances):
            for pin, bits in pins.items():
                for position, bit in enumerate(reversed(bits)):
                    reached.setdefault(bit, []).append((number, pin, position))
        return reached


def copy_netlist(source, target):
    """Copy a netlist without its fill, decap and tap cells, which have no pins"""
    dropped = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if PHYSICAL.match(line):
                dropped += 1
                continue
            writer.write(line)
    return dropped


def cell_models(work, used):
    """Write the kit cells' models from the Liberty files, and clock gate aliases"""
    platform = Path(os.environ.get("PLATFORM_DIR") or Path(os.environ["FLOW_HOME"]) / "platforms/asap7")
    liberty_dir = work / "liberty"
    liberty_dir.mkdir(exist_ok=True)
    files = []
    for group in LIBERTY_GROUPS:
        for flavor in LIBERTY_FLAVORS:
            found = sorted((platform / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*"))
            if not found:
                raise SystemExit(f"netlist: no {group} {flavor} Liberty in {platform}/lib/NLDM")
            source = found[-1]
            target = liberty_dir / source.name.replace(".gz", "")
            if not target.exists():
                opener = gzip.open if source.suffix == ".gz" else open
                with opener(source, "rt") as reader:
                    target.write_text(reader.read())
            files.append(str(target))
    models = work / "cells.v"
    script = f"read_liberty -ignore_miss_func {' '.join(files)}; write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"netlist: yosys could not read the Liberty files:\n{result.stderr[-2000:]}")
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", models.read_text(), flags=re.M))

    gates = sorted(cell for cell in used if cell.startswith("ICG"))
    with open(work / "clock_gates.v", "w") as writer:
        for cell in gates:
            writer.write(f"module {cell} (output GCLK, input ENA, input SE, input CLK);\n"
                         f"  asap7_icg u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                         f"endmodule\n\n")
    return models, work / "clock_gates.v", defined | set(gates)


def prepare(work, sources):
    """Copy each (module, netlist) pair into work and write the models of their cells"""
    copies = {}
    netlists = {}
    for level, source in sources:
        if not source.exists():
            raise SystemExit(f"netlist: no netlist {source}")
        copies[level] = work / f"{level}.v"
        dropped = copy_netlist(source, copies[level])
        print(f"netlist: {level} from {source}, without {dropped} fill, decap and tap cells", flush=True)
        netlists[level] = Netlist(copies[level])
    used = {cell for netlist in netlists.values() for cell, _, _ in netlist.instances}
    models, gates, defined = cell_models(work, used)
    missing = sorted(used - defined - set(netlists) - MACROS)
    if missing:
        raise SystemExit(f"netlist: no model for {', '.join(missing[:10])}")
    print(f"netlist: {len(used)} cell types, models from Liberty in {models}", flush=True)
    (work / "files.f").write_text("".join(f"{path}\n" for path in [models, gates, *copies.values()]))
    return copies, netlists


def main():
    parser = argparse.ArgumentParser(description="copy netlists and write the models of their cells")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("netlists", nargs="+", metavar="MODULE=NETLIST")
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    sources = []
    for item in args.netlists:
        level, _, path = item.partition("=")
        sources.append((level, Path(path).resolve()))
    prepare(work, sources)
    return 0


if __name__ == "__main__":
    sys.exit(main())
