#!/usr/bin/env python3
# Scan shift through a layout netlist

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

from gate_netlist import prepare as prepare_netlists

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
STAGES = ["6_eco", "6_final", "5_route", "4_cts", "3_place"]


def say(message):
    print(f"scan-shift: {message}", flush=True)


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_flop(cell):
    return cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC"))


def trace_chains(netlist, blocks=None):
    """Follow every chain from scan_in[i] to scan_out[i] through the netlist.

    blocks maps a hardened block's module name to its own traced chains. A
    chain passes a block from its scan_in[i] pin to its scan_out[i] pin.
    """
    blocks = blocks or {}
    loads = netlist.loads()
    owner = {}
    chains = {}
    problems = []

    def next_stages(net):
        stack = [(net, 0)]
        seen = set()
        ends = []
        while stack:
            bit, inverted = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            port = re.fullmatch(r"scan_out\[(\d+)\]", bit)
            if port:
                ends.append(("port", int(port.group(1)), inverted))
            for number, pin, position in loads.get(bit, []):
                cell, name, pins = netlist.instances[number]
                if (is_buffer(cell) or is_inverter(cell)) and pin == "A" and "Y" in pins:
                    stack.append((pins["Y"][0], inverted ^ is_inverter(cell)))
                elif is_scan_flop(cell) and pin == "SI":
                    ends.append(("flop", number, inverted))
                elif cell in blocks and pin == "scan_in":
                    ends.append(("block", (number, position), inverted))
        return ends

    def describe(end):
        kind, what, _ = end
        if kind == "flop":
            return netlist.instances[what][1]
        if kind == "block":
            return f"{netlist.instances[what[0]][1]}/scan_in[{what[1]}]"
        return f"scan_out[{what}]"

    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        own = 0
        total = 0
        parity = 0
        passed = []
        route = []
        first = last = None
        chains[chain] = None
        while True:
            ends = next_stages(net)
            if not ends:
                problems.append(f"chain {chain} stops at net {net} after {total} flops")
                break
            if len(ends) > 1:
                problems.append(f"chain {chain} forks at net {net} into {', '.join(describe(end) for end in ends[:4])}")
                break
            kind, what, inverted = ends[0]
            parity ^= inverted
            if kind == "flop":
                name = netlist.instances[what][1]
                if what in owner:
                    problems.append(f"chain {chain} enters {name}, which chain {owner[what]} holds already")
                    break
                owner[what] = chain
                if not route or not isinstance(route[-1], int):
                    route.append(0)
                route[-1] += 1
                own += 1
                total += 1
                parity ^= 1
                first = first or name
                last = name
                net = netlist.instances[what][2]["QN"][0]
            elif kind == "block":
                number, position = what
                cell, name, pins = netlist.instances[number]
                inner = blocks[cell][chain]
                if position != chain:
                    problems.append(f"chain {chain} enters {name} at scan_in[{position}]")
                    break
                if inner is None:
                    problems.append(f"chain {chain} passes {name}, whose own chain {chain} is broken")
                    break
                total += inner["total"]
                parity ^= inner["parity"]
                passed.append(name)
                route.append(name)
                net = list(reversed(pins["scan_out"]))[chain]
            else:
                if what != chain:
                    problems.append(f"chain {chain} leaves at scan_out[{what}]")
                    break
                chains[chain] = {"chain": chain, "own": own, "total": total, "parity": parity,
                                 "blocks": passed, "route": route, "first": first, "last": last}
                break

    scan_flops = [number for number, (cell, _, _) in enumerate(netlist.instances) if is_scan_flop(cell)]
    outside = [netlist.instances[number][1] for number in scan_flops if number not in owner]
    if outside:
        problems.append(f"{len(outside)} scan flops lie in no chain, such as {', '.join(outside[:3])}")
    plain = [name for cell, name, _ in netlist.instances if is_flop(cell) and not is_scan_flop(cell)]
    if plain:
        problems.append(f"{len(plain)} flops have no scan input, such as {', '.join(plain[:3])}")
    return chains, problems, len(scan_flops)


def read_chain_list(path):
    listed = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        listed[int(fields[0])] = {"domain": fields[1], "length": int(fields[2]),
                                  "blocks": fields[6].split(",") if len(fields) > 6 else []}
    return listed


def read_shift(log):
    inputs = []
    outputs = []
    for line in open(log):
        if line.startswith("shift "):
            _, _, applied, seen = line.split()
            inputs.append(applied[::-1])
            outputs.append(seen[::-1])
    return inputs, outputs


def judge(expected, inputs, outputs):
    """Compare each scan output with every scan input, delayed and inverted or not"""
    cycles = len(inputs)
    rows = []
    failed = False
    for chain in range(CHAINS):
        seen = [outputs[cycle][chain] for cycle in range(cycles)]
        known = [cycle for cycle in range(cycles) if seen[cycle] in "01"]
        row = {"chain": chain, "length": None, "parity": None, "source": None, "verdict": "FAIL", "note": ""}
        rows.append(row)
        if not known:
            row["note"] = f"scan_out[{chain}] stays unknown for {cycles} cycles"
            failed = True
            continue
        delay = known[0]
        unknown_later = sum(1 for cycle in range(delay, cycles) if seen[cycle] not in "01")
        matches = []
        for source in range(CHAINS):
            for parity in (0, 1):
                wrong = sum(1 for cycle in range(delay, cycles)
                            if seen[cycle] != str(int(inputs[cycle - delay][source]) ^ parity))
                if wrong == 0:
                    matches.append((source, parity))
        row["length"] = delay
        if len(matches) != 1:
            row["note"] = f"scan_out[{chain}] follows {'no scan input' if not matches else 'several scan inputs'}"
            if unknown_later:
                row["note"] += f", {unknown_later} unknown bits after the first known one"
            failed = True
            continue
        source, parity = matches[0]
        row["source"] = source
        row["parity"] = parity
        target = expected.get(chain)
        notes = []
        if target is None:
            notes.append("no whole chain in the netlist")
        if source != chain:
            notes.append(f"carries scan_in[{source}]")
        if target and delay != target["total"]:
            notes.append(f"{delay} flops where the netlist has {target['total']}")
        if target and parity != target["parity"]:
            notes.append("inverted against the netlist" if parity else "not inverted as the netlist is")
        if cycles - delay < 64:
            notes.append(f"only {cycles - delay} bits compared")
        if notes:
            row["note"] = ", ".join(notes)
            failed = True
        else:
            row["verdict"] = "pass"
    return rows, failed


def latest_top_netlist():
    for stage in STAGES:
        path = ROOT / f"build/ce_top/{stage}.v"
        if path.exists():
            return path
    raise SystemExit("scan-shift: build/ce_top has no layout netlist yet")


def prepare(args):
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    if args.netlist is None:
        args.netlist = ROOT / "build/ce_slice/6_eco.v" if args.block == "ce_slice" else latest_top_netlist()
    if args.block == "ce_top":
        sources = [("ce_slice", args.slice_netlist.resolve()), ("ce_top", args.netlist.resolve())]
    else:
        sources = [("ce_slice", args.netlist.resolve())]

    # Copy the netlists and their chain lists, and write the cell models
    for level, _ in sources:
        listing = ROOT / f"build/{level}/scan_chains.txt"
        (work / f"{level}.scan_chains.txt").unlink(missing_ok=True)
        if listing.exists():
            shutil.copyfile(listing, work / f"{level}.scan_chains.txt")
    _, netlists = prepare_netlists(work, sources)

    # Trace the chains in each netlist
    traced = {}
    problems = []
    for level, _ in sources:
        blocks = {"ce_slice": traced["ce_slice"]} if level == "ce_top" else {}
        chains, found, flop_count = trace_chains(netlists[level], blocks)
        traced[level] = chains
        problems += [f"{level}: {problem}" for problem in found]
        whole = [entry for entry in chains.values() if entry]
        say(f"{level}: {flop_count} scan flops, {sum(entry['own'] for entry in whole)} of them "
            f"in {len(whole)} whole chains")
        routes = sorted({" > ".join("own flops" if isinstance(step, int) else step for step in entry["route"])
                         for entry in whole})
        for route in routes:
            say(f"{level}: chains run scan_in > {route} > scan_out")

    # Compare with the chain lists of the layout
    lists = {}
    for level, _ in sources:
        listing = work / f"{level}.scan_chains.txt"
        if not listing.exists():
            problems.append(f"{level}: no chain list build/{level}/scan_chains.txt")
            continue
        listed = lists[level] = read_chain_list(listing)
        for chain in range(CHAINS):
            if chain not in listed:
                problems.append(f"{level}: chain {chain} is not in build/{level}/scan_chains.txt")
                continue
            entry = traced[level][chain]
            if entry is None:
                continue
            if entry["own"] != listed[chain]["length"]:
                problems.append(f"{level}: chain {chain} has {entry['own']} flops, "
                                f"build/{level}/scan_chains.txt lists {listed[chain]['length']}")
            if listed[chain]["blocks"] and entry["blocks"] != listed[chain]["blocks"]:
                problems.append(f"{level}: chain {chain} passes {','.join(entry['blocks'])}, "
                                f"build/{level}/scan_chains.txt lists {','.join(listed[chain]['blocks'])}")
    for problem in problems:
        say(f"netlist: {problem}")

    # Files and length of the shift
    expected = traced[args.block]
    listed_lengths = []
    for chain in range(CHAINS):
        own = lists.get(args.block, {}).get(chain)
        inner = lists.get("ce_slice", {}).get(chain) if args.block == "ce_top" else None
        if own:
            listed_lengths.append(own["length"] + (len(own["blocks"]) * inner["length"] if inner else 0))
    longest = max([entry["total"] for entry in expected.values() if entry] + listed_lengths)
    (work / "cycles").write_text(f"{longest + 100}\n")
    (work / "trace.json").write_text(json.dumps({
        "block": args.block, "problems": problems,
        "sources": {level: str(source) for level, source in sources},
        "expected": {str(chain): entry for chain, entry in expected.items()}}, indent=1))
    say(f"prepared in {work}: {longest + 100} shift cycles")
    return 0


def judge_run(args):
    work = args.work.resolve()
    state = json.loads((work / "trace.json").read_text())
    expected = {int(chain): entry for chain, entry in state["expected"].items()}
    problems = state["problems"]
    log = work / "shift.log"
    cycles = int((work / "cycles").read_text())
    inputs, outputs = read_shift(log)
    if len(inputs) != cycles:
        say(f"FAIL: {state['block']}, {len(inputs)} of {cycles} shift cycles in {log}")
        return 1
    rows, failed = judge(expected, inputs, outputs)

    # Table of chains
    with open(work / "chains.txt", "w") as writer:
        header = f"{'chain':>5} {'own':>6} {'traced':>7} {'shifted':>8} {'polarity':>9} {'result':>6}  note"
        writer.write(header + "\n")
        say(header)
        for row in rows:
            entry = expected.get(row["chain"])
            parity = {None: "-", 0: "direct", 1: "inverted"}[row["parity"]]
            length = row["length"] if row["length"] is not None else "-"
            line = (f"{row['chain']:>5} {entry['own'] if entry else '-':>6} {entry['total'] if entry else '-':>7} "
                    f"{length:>8} {parity:>9} {row['verdict']:>6}  {row['note']}")
            writer.write(line + "\n")
            say(line)
    sources = [row["source"] for row in rows if row["source"] is not None]
    if len(set(sources)) != len(sources):
        say("two scan outputs carry the same scan input")
        failed = True
    for problem in problems:
        say(f"netlist: {problem}")
    if failed or problems:
        say(f"FAIL: {state['block']}, {len(problems)} netlist problems, "
            f"{sum(row['verdict'] != 'pass' for row in rows)} chains failed the shift")
        return 1
    say(f"PASS: {state['block']}, {CHAINS} chains, {sum(row['length'] for row in rows)} flops shifted "
        f"and compared over {cycles} cycles")
    return 0


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a layout netlist")
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--block", choices=["ce_slice", "ce_top"])
    parser.add_argument("--netlist", type=Path, help="netlist of the block (default: its latest layout netlist)")
    parser.add_argument("--slice-netlist", type=Path, default=ROOT / "build/ce_slice/6_eco.v")
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    if args.step == "prepare":
        if args.block is None:
            parser.error("prepare needs --block")
        return prepare(args)
    return judge_run(args)


if __name__ == "__main__":
    sys.exit(main())
