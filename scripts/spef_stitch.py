#!/usr/bin/env python3
"""Stitch the slice's port nets into the top's parasitics for flat timing.

Flat timing links six copies of the slice into the top and reads the slice's
SPEF once for each copy (read_spef -path u_sliceN). The timer keeps only the
nets that lie wholly inside a copy: a slice port net is one flat net with the
top net outside it, so the wire from the slice's port buffer to its pin is
dropped, and the top net's own parasitics end at the slice pin. Without this
step the flat run reports the drivers of those nets as unannotated.

This script writes a copy of the top's SPEF in which each top net that
reaches a slice pin also carries that slice's port net: its pins (named
through the copy's instance), its resistors and its capacitors. The slice
pin becomes an internal node of the joined net, and coupling capacitors of
the slice's part are grounded on their own node, as read_spef -reduce does
for every net. The slices' SPEFs are still read with -path for their inner
nets.

It fails on any line that it cannot parse, on a slice pin that is no port of
the slice SPEF, on a slice port net that reaches more than one port, and on a
copy that no top net reaches. A port that the slice SPEF lists without a net
is taken as unconnected inside the slice; should anything inside hang on it,
the flat session's annotation check fails on that driver or load.
"""

import argparse
import re
import sys

SECTIONS = ("*CONN", "*CAP", "*RES", "*INDUC")


def fail(message):
    print(f"spef_stitch: {message}", file=sys.stderr)
    sys.exit(1)


class Spef:
    """The header, name map and ports of one SPEF file, read line by line."""

    def __init__(self, path):
        self.path = path
        self.names = {}
        self.ports = set()
        self.header = []
        self.after_map = []

    def name(self, token):
        return self.names.get(token, token) if token.startswith("*") else token


def split_node(text):
    """A node 'PREFIX:SUFFIX' as (prefix, suffix); a port has no suffix."""
    if ":" in text:
        prefix, suffix = text.rsplit(":", 1)
        return prefix, suffix
    return text, None


def read_nets(path, wanted=None):
    """The Spef with its header, name map and ports, and a dict of nets.

    Each net is a dict with the D_NET line's name and total and its
    sections as lists of lines. With wanted, only nets whose *CONN has a *P
    line are kept.
    """
    spef = Spef(path)
    nets = {}
    section = None
    net = None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            text = line.strip()
            if net is None:
                if text.startswith("*D_NET"):
                    fields = text.split()
                    if len(fields) != 3:
                        fail(f"{path}:{number}: cannot read '{text}'")
                    net = {"name": fields[1], "total": float(fields[2]), "conn": [], "cap": [], "res": []}
                    section = None
                    continue
                if section == "map":
                    fields = text.split()
                    if len(fields) == 2 and fields[0].startswith("*"):
                        spef.names[fields[0]] = fields[1]
                        continue
                    if not text:
                        continue
                    section = None
                if section == "ports":
                    fields = text.split()
                    if len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                        spef.ports.add(spef.name(fields[0]))
                    elif text:
                        section = None
                if text == "*NAME_MAP":
                    section = "map"
                    continue
                if text == "*PORTS":
                    section = "ports"
                if text == "*NAME_MAP" or not text:
                    continue
                (spef.after_map if spef.names else spef.header).append(line)
                continue
            if text == "*END":
                if wanted is None or any(entry.startswith("*P ") for entry in net["conn"]):
                    nets[net["name"]] = net
                net = None
                continue
            if text in SECTIONS:
                section = text
                continue
            if not text:
                continue
            if section == "*CONN":
                net["conn"].append(text)
            elif section == "*CAP":
                net["cap"].append(text)
            elif section == "*RES":
                net["res"].append(text)
            else:
                fail(f"{path}:{number}: line outside a section of net {net['name']}: '{text}'")
    if net is not None:
        fail(f"{path}: net {net['name']} has no *END")
    return spef, nets


def slice_port_nets(path):
    """The slice's port nets by port name, in the slice's own names."""
    spef, nets = read_nets(path, wanted="ports")
    ports = {}
    if not spef.ports:
        fail(f"{path} has no *PORTS section")
    for token, net in nets.items():
        port_lines = [entry for entry in net["conn"] if entry.startswith("*P ")]
        if len(port_lines) != 1:
            fail(f"{path}: net {spef.name(token)} reaches {len(port_lines)} ports")
        port = spef.name(port_lines[0].split()[1])
        ports[port] = (spef, token, net)
    return spef, ports


def rename_slice_node(spef, net_token, node, instance, port, junction, top_net, offset):
    """A node of the slice's port net, in the top's name space."""
    if node == port or spef.name(node) == port:
        return junction
    prefix, suffix = split_node(node)
    if suffix is None:
        fail(f"{spef.path}: node {node} of port net {port} is neither a pin nor the port")
    if prefix == net_token:
        if not suffix.isdigit():
            fail(f"{spef.path}: internal node {node} of port net {port} is not numbered")
        return f"{top_net}:{offset + int(suffix)}"
    return f"{instance}/{spef.name(prefix)}:{suffix}"


def stitch_net(net, top_spef, slice_spef, slice_ports, instances, counts):
    """Join the slice port nets that the top net reaches into it."""
    top_token = net["name"]
    joins = []
    kept_conn = []
    for entry in net["conn"]:
        fields = entry.split()
        if fields[0] == "*I":
            prefix, suffix = split_node(fields[1])
            instance = top_spef.name(prefix)
            if suffix is not None and instance in instances:
                if (instance, suffix) == counts["left_out"]:
                    counts["left_out_seen"] += 1
                    kept_conn.append(entry)
                    continue
                if suffix not in slice_ports:
                    if suffix not in slice_spef.ports:
                        fail(f"{top_spef.path}: {instance}:{suffix} is no port of the slice SPEF")
                    # A port that nothing inside the slice reads or drives
                    counts["empty"].add(suffix)
                    continue
                joins.append((fields[1], instance, suffix))
                continue
        kept_conn.append(entry)
    if not joins:
        return net
    conn = list(kept_conn)
    cap = []
    res = []
    total = net["total"]
    junctions = {}
    for index, (top_node, instance, port) in enumerate(joins):
        junction = f"{top_token}:{900000000 + index}"
        junctions[top_node] = junction
        spef, slice_token, slice_net = slice_ports[port]
        offset = 1000000 * (index + 1)

        def node(text, _spef=spef, _token=slice_token, _instance=instance, _port=port,
                 _junction=junction, _offset=offset):
            return rename_slice_node(_spef, _token, text, _instance, _port, _junction, top_token, _offset)

        for entry in slice_net["conn"]:
            fields = entry.split()
            if fields[0] == "*P":
                continue
            if fields[0] != "*I" or len(fields) < 3:
                fail(f"{spef.path}: cannot read '{entry}' of port net {port}")
            prefix, suffix = split_node(fields[1])
            pin = f"{instance}/{spef.name(prefix)}:{suffix}"
            conn.append(" ".join([fields[0], pin, fields[2]] + fields[3:]))
        own_nodes = {port}
        for entry in slice_net["conn"]:
            own_nodes.add(entry.split()[1])
        for entry in slice_net["res"]:
            own_nodes.update(entry.split()[1:3])
        for entry in slice_net["cap"]:
            fields = entry.split()
            if len(fields) == 3:
                cap.append((node(fields[1]), float(fields[2])))
            elif len(fields) == 4:
                # A coupling capacitor: ground it on the node of this net
                first, second = fields[1], fields[2]
                if first in own_nodes or split_node(first)[0] == slice_token:
                    own = first
                elif second in own_nodes or split_node(second)[0] == slice_token:
                    own = second
                else:
                    fail(f"{spef.path}: capacitor '{entry}' of port net {port} touches none of its nodes")
                cap.append((node(own), float(fields[3])))
            else:
                fail(f"{spef.path}: cannot read capacitor '{entry}' of port net {port}")
        for entry in slice_net["res"]:
            fields = entry.split()
            if len(fields) != 4:
                fail(f"{spef.path}: cannot read resistor '{entry}' of port net {port}")
            res.append((node(fields[1]), node(fields[2]), float(fields[3])))
        total += slice_net["total"]
        counts["joined"] += 1

    def top_node(text):
        return junctions.get(text, text)

    old_cap = []
    for entry in net["cap"]:
        fields = entry.split()
        if len(fields) == 3:
            old_cap.append(f"{top_node(fields[1])} {fields[2]}")
        elif len(fields) == 4:
            old_cap.append(f"{top_node(fields[1])} {top_node(fields[2])} {fields[3]}")
        else:
            fail(f"{top_spef.path}: cannot read capacitor '{entry}' of net {top_spef.name(top_token)}")
    old_res = []
    for entry in net["res"]:
        fields = entry.split()
        if len(fields) != 4:
            fail(f"{top_spef.path}: cannot read resistor '{entry}' of net {top_spef.name(top_token)}")
        old_res.append(f"{top_node(fields[1])} {top_node(fields[2])} {fields[3]}")
    caps = old_cap + [f"{name} {value:.6g}" for name, value in cap]
    resistors = old_res + [f"{first} {second} {value:.6g}" for first, second, value in res]
    return {"name": top_token, "total": total, "conn": conn,
            "cap": [f"{index} {text}" for index, text in enumerate(caps, 1)],
            "res": [f"{index} {text}" for index, text in enumerate(resistors, 1)]}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--slice", required=True, help="the slice's SPEF")
    parser.add_argument("--instances", required=True, help="the slice copies, space separated")
    parser.add_argument("--out", required=True, help="the stitched top SPEF")
    parser.add_argument("--leave-out", metavar="INSTANCE:PORT",
                        help="leave this one slice port net unjoined, for the negative test of the flat session")
    args = parser.parse_args()

    instances = set(args.instances.split())
    slice_spef, slice_ports = slice_port_nets(args.slice)
    top_spef, nets = read_nets(args.top)
    counts = {"joined": 0, "empty": set(), "left_out": None, "left_out_seen": 0}
    if args.leave_out:
        instance, _, port = args.leave_out.partition(":")
        if instance not in instances or not port:
            fail(f"--leave-out {args.leave_out} names no slice copy and port")
        counts["left_out"] = (instance, port)
    seen = {instance: 0 for instance in instances}
    with open(args.out, "w") as channel:
        for line in top_spef.header:
            channel.write(line)
        channel.write("\n*NAME_MAP\n")
        for token, name in top_spef.names.items():
            channel.write(f"{token} {name}\n")
        channel.write("\n")
        for line in top_spef.after_map:
            channel.write(line)
        channel.write("\n")
        for token, net in nets.items():
            for entry in net["conn"]:
                fields = entry.split()
                if fields[0] == "*I":
                    instance = top_spef.name(split_node(fields[1])[0])
                    if instance in seen:
                        seen[instance] += 1
            joined = stitch_net(net, top_spef, slice_spef, slice_ports, instances, counts)
            channel.write(f"*D_NET {joined['name']} {joined['total']:.6g}\n*CONN\n")
            for entry in joined["conn"]:
                channel.write(entry + "\n")
            channel.write("*CAP\n")
            for entry in joined["cap"]:
                channel.write(entry + "\n")
            channel.write("*RES\n")
            for entry in joined["res"]:
                channel.write(entry + "\n")
            channel.write("*END\n\n")
    if counts["left_out"] and counts["left_out_seen"] != 1:
        fail(f"--leave-out {args.leave_out} matched {counts['left_out_seen']} slice pins, where one was expected")
    if counts["left_out"]:
        print(f"spef_stitch: left {args.leave_out} unjoined")
    missing = sorted(instance for instance, count in seen.items() if count == 0)
    if missing:
        fail(f"no top net reaches {', '.join(missing)}")
    print(f"spef_stitch: {counts['joined']} slice port nets joined into {args.out}, "
          f"{len(slice_ports)} port nets in the slice, {len(counts['empty'])} slice ports without a net "
          f"({' '.join(sorted(counts['empty']))}), pins per copy "
          + ", ".join(f"{instance} {seen[instance]}" for instance in sorted(seen)))


if __name__ == "__main__":
    main()
