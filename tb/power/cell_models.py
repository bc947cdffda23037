#!/usr/bin/env python3
"""Zero-delay Verilog models of the kit's cells, from their Liberty functions."""

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'\s*(?:(\()|(\))|(!)|(\')|([*&])|([+|])|(\^)|([A-Za-z_][A-Za-z0-9_]*)|([01]))')


def fail(message):
    print(f"cell_models: {message}", file=sys.stderr)
    raise SystemExit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_groups(text):
    """Yield the name and body of every cell group in a Liberty file."""
    for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_close < 0:
                fail(f"cell {match.group(1)} is not closed")
            if 0 <= next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        yield match.group(1), text[match.end():position - 1]


def subgroups(body, kind):
    """Yield the arguments and body of each direct subgroup of a kind."""
    for match in re.finditer(r'\b' + kind + r'\s*\(([^)]*)\)\s*\{', body):
        depth = 1
        position = match.end()
        while depth:
            next_open = body.find("{", position)
            next_close = body.find("}", position)
            if 0 <= next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        yield match.group(1).replace('"', "").strip(), body[match.end():position - 1]


def attribute(body, name):
    # Only the group's own attributes, not those of nested groups
    flat = re.sub(r'\{[^{}]*\}', "", body)
    while re.search(r'\{[^{}]*\}', flat):
        flat = re.sub(r'\{[^{}]*\}', "", flat)
    match = re.search(r'\b' + name + r'\s*:\s*"?([^";]*)"?\s*;', flat)
    return match.group(1).strip() if match else None


def to_verilog(function):
    """Translate a Liberty Boolean function into a Verilog expression."""
    tokens = []
    position = 0
    function = function.strip()
    while position < len(function):
        match = TOKEN.match(function, position)
        if not match or match.end() == position:
            fail(f"cannot read the function '{function}'")
        position = match.end()
        kind = match.lastindex
        tokens.append((kind, match.group(kind)))

    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def primary():
        nonlocal index
        kind, value = peek()
        if kind == 3:
            index += 1
            return f"(~{primary()})"
        if kind == 1:
            index += 1
            inner = disjunction()
            if peek()[0] != 2:
                fail(f"unbalanced parentheses in '{function}'")
            index += 1
            term = f"({inner})"
        elif kind in (8, 9):
            index += 1
            term = value if kind == 8 else f"1'b{value}"
        else:
            fail(f"unexpected token in '{function}'")
        while peek()[0] == 4:
            index += 1
            term = f"(~{term})"
        return term

    def conjunction():
        nonlocal index
        terms = [primary()]
        while True:
            kind = peek()[0]
            if kind == 5:
                index += 1
                terms.append(primary())
            elif kind in (1, 3, 8, 9):
                terms.append(primary())
            else:
                break
        return " & ".join(terms)

    def exclusive():
        nonlocal index
        terms = [conjunction()]
        while peek()[0] == 7:
            index += 1
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    def disjunction():
        nonlocal index
        terms = [exclusive()]
        while peek()[0] == 6:
            index += 1
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    expression = disjunction()
    if index != len(tokens):
        fail(f"trailing tokens in '{function}'")
    return expression


def model(name, body):
    pins = []
    for pin_name, pin_body in subgroups(body, "pin"):
        pins.append((pin_name, attribute(pin_body, "direction"), attribute(pin_body, "function"),
                     attribute(pin_body, "state_function")))
    inputs = [pin for pin, direction, _, _ in pins if direction == "input"]
    outputs = [(pin, function) for pin, direction, function, _ in pins if direction == "output"]
    ports = [pin for pin, direction, _, _ in pins if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    if outputs:
        lines.append(f"  output {', '.join(pin for pin, _ in outputs)};")

    # Integrated clock gate: a latch open while the clock is low
    gating = attribute(body, "clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            fail(f"{name}: clock gate of kind {gating} with inputs {inputs}")
        lines += ["  reg enabled;",
                  "  always_latch if (!CLK) enabled = ENA | SE;",
                  f"  assign {outputs[0][0]} = CLK & enabled;",
                  "endmodule"]
        return "\n".join(lines)

    flops = list(subgroups(body, "ff"))
    latches = list(subgroups(body, "latch"))
    for group, edge_key, data_key in [(flops, "clocked_on", "next_state"), (latches, "enable", "data_in")]:
        for names, group_body in group:
            state, state_inverted = [item.strip() for item in names.split(",")]
            if attribute(group_body, "clear") or attribute(group_body, "preset"):
                fail(f"{name}: a register with a clear or preset is not modelled")
            trigger = to_verilog(attribute(group_body, edge_key))
            data = to_verilog(attribute(group_body, data_key))
            lines.append(f"  reg {state};")
            lines.append(f"  wire {state_inverted} = ~{state};")
            if group is flops:
                clock = attribute(group_body, edge_key).strip()
                edge = "negedge" if clock.startswith("!") or clock.endswith("'") else "posedge"
                lines.append(f"  always @({edge} {clock.strip('!').rstrip(chr(39))}) {state} <= {data};")
            else:
                lines.append(f"  always_latch if ({trigger}) {state} = {data};")

    for pin, function in outputs:
        if function is None:
            fail(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+", help="Liberty files of the kit's cells")
    parser.add_argument("--cells", required=True, help="file of the cell names that the netlists use")
    parser.add_argument("-o", "--output", required=True, help="Verilog file to write")
    args = parser.parse_args()

    with open(args.cells) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    modules = {}
    for path in args.liberty:
        print(f"cell_models: reading {path}")
        for name, body in cell_groups(read_text(path)):
            if name in wanted and name not in modules:
                modules[name] = model(name, body)

    # Physical-only cells have no Liberty view and no function
    for name in sorted(wanted - set(modules)):
        if re.match(r'(TAPCELL|FILLER|DECAP)', name):
            modules[name] = f"module {name};\nendmodule"

    missing = sorted(wanted - set(modules))
    if missing:
        fail(f"no Liberty function for {', '.join(missing)}")
    with open(args.output, "w") as handle:
        handle.write("// Cell models for activity simulation\n\n")
        for name in sorted(modules):
            handle.write(modules[name] + "\n\n")
    print(f"cell_models: {len(modules)} cells written to {args.output}")


if __name__ == "__main__":
    main()
