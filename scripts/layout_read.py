"""Readers for the DEF and LEF files of a layout stage."""

import glob
import os
import re
import sys

PLATFORM_DIR = os.environ.get(
    "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")


class LayoutError(Exception):
    pass


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def master_sizes(lef_files=None, extra=()):
    """Width and height in um of every LEF macro, the kit's and those of extra files."""
    if lef_files is None:
        lef_files = sorted(glob.glob(os.path.join(PLATFORM_DIR, "lef", "*.lef")))
    lef_files = list(lef_files) + list(extra)
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                    name = None
    if not sizes:
        raise LayoutError("no LEF macro sizes found")
    return sizes


def read_def(path):
    """Components, rows and die of a DEF file."""
    if not os.path.isfile(path):
        raise LayoutError(f"{path}: no such file")
    units = None
    die = None
    rows = []
    components = []
    in_components = False
    with open(path) as source:
        statements = []
        pending = []
        for line in source:
            words = line.split()
            if not words:
                continue
            if not pending and words[0] == "END":
                statements.append(words)
                continue
            pending.extend(words)
            if pending[-1].endswith(";"):
                pending[-1] = pending[-1][:-1]
                statements.append([word for word in pending if word])
                pending = []
    for words in statements:
        if not words:
            continue
        if words[0] == "UNITS" and len(words) >= 4:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            x, y = float(words[3]), float(words[4])
            count_x = int(words[words.index("DO") + 1])
            count_y = int(words[words.index("BY") + 1])
            step_x = float(words[words.index("STEP") + 1])
            step_y = float(words[words.index("STEP") + 2])
            rows.append((x, y, count_x, count_y, step_x, step_y, words[2]))
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[0] == "END":
            in_components = False
        elif in_components and words[0] == "-":
            components.append((words[1], words[2]))
    if units is None or die is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA, not a DEF file")
    if not components:
        raise LayoutError(f"{path}: no COMPONENTS")
    return {"units": units, "die": die, "rows": rows, "components": components}


def module_of(name, depth):
    """Instance path of a flat name, cut to the given depth."""
    parts = re.split(r"(?<!\\)\.", name)
    if len(parts) == 1:
        return "(top)"
    return ".".join(parts[:min(depth, len(parts) - 1)]).replace("\\", "")


def is_macro(master, sizes):
    return master.startswith("fakeram") or sizes.get(master, (0, 0))[1] > 1.0
