#!/usr/bin/env python3
"""Drop-in check of a layout against release 1.0.1's"""

import argparse
import re
import sys


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and pins_section and components):
        raise ValueError(f"{path}: no UNITS, DIEAREA, PINS or COMPONENTS section")

    # Pins with their direction, layer shapes and places, in file order
    pins = {}
    order = []
    for entry in pins_section.group(1).split(";\n"):
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            continue
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        shapes = tuple(re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry))
        places = tuple(re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry))
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        if not shapes or not places:
            raise ValueError(f"{path}: pin {name.group(1)} has no layer shape or place")
        pins[name.group(1)] = (direction.group(1) if direction else "", shapes, places)
        order.append(name.group(1))

    # Places of the hardened blocks and macros
    macros = {}
    for entry in components.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+).*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            macros[match.group(1)] = match.group(2, 3, 4, 5)
    return {"units": units.group(1), "die": " ".join(die.group(1).split()), "pins": pins,
            "order": order, "macros": macros}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the layout to check")
    parser.add_argument("release", help="DEF of release 1.0.1's layout of the same level")
    parser.add_argument("--macros", default="", help="space-separated masters whose instances must stand where the release has them")
    args = parser.parse_args()

    try:
        layout = read_def(args.layout)
        release = read_def(args.release)
    except (OSError, ValueError) as error:
        print(f"dropin: {error}")
        return 1

    faults = []
    if layout["units"] != release["units"]:
        faults.append(f"units {layout['units']} against {release['units']}")
    if layout["die"] != release["die"]:
        faults.append(f"outline {layout['die']} against {release['die']}")

    # Pins: the same names, directions, shapes, places and order
    missing = sorted(set(release["pins"]) - set(layout["pins"]))
    extra = sorted(set(layout["pins"]) - set(release["pins"]))
    moved = [name for name in release["order"] if name in layout["pins"] and layout["pins"][name] != release["pins"][name]]
    for label, names in (("missing", missing), ("extra", extra), ("moved or reshaped", moved)):
        if names:
            faults.append(f"{len(names)} pins {label}, such as {' '.join(names[:5])}")
    if not faults and layout["order"] != release["order"]:
        faults.append("the pins stand in another order")

    # Hardened blocks and macros where the release has them
    masters = set(args.macros.split())
    wanted = {name: place for name, place in release["macros"].items() if place[0] in masters}
    if masters and not wanted:
        faults.append(f"the release has no instance of {' '.join(sorted(masters))}")
    shifted = [name for name, place in wanted.items() if layout["macros"].get(name) != place]
    if shifted:
        faults.append(f"{len(shifted)} of {len(wanted)} instances of {' '.join(sorted(masters))} stand elsewhere, such as {' '.join(sorted(shifted)[:5])}")

    print(f"dropin: {args.layout} against {args.release}: {len(release['pins'])} pins, "
          f"outline {release['die']}, {len(wanted)} placed instances compared")
    for fault in faults:
        print(f"dropin: FAIL {fault}")
    if faults:
        return 1
    print("dropin: pass, the same outline, pins, pin order and instance places")
    return 0


if __name__ == "__main__":
    sys.exit(main())
