#!/usr/bin/env python3
"""Source copies for the ECO's test runs"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ("rtl", "tb", "models", "model")
DESIGN_COPY = "build/eco/src/"


def fail(text):
    print(f"eco-sources: {text}", file=sys.stderr)
    sys.exit(1)


def strip_level(patch):
    for line in patch.read_text().splitlines():
        if line.startswith("--- "):
            return 1 if line[4:].startswith("a/") else 0
    fail(f"{patch} holds no file header")


def apply_patch(patch, root):
    level = strip_level(patch)
    result = subprocess.run(["patch", f"-p{level}", "--batch", "--forward", "--fuzz=0",
                             "--no-backup-if-mismatch", "-d", str(root), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr, file=sys.stderr)
        fail(f"{patch} does not apply")


def copy(args):
    source = Path(args.source)
    target = Path(args.target)
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(source / folder, target / folder,
                        ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
    for patch in args.patch:
        apply_patch(Path(patch), target)
        print(f"eco-sources: {patch} applied to {target}")


# Mutant table
# A block starts with "mutant NAME" and holds one or more edits of a file. The
# "-" line must match exactly one line of the file, leading blanks aside.
def read_mutants(path):
    mutants = {}
    name = None
    file = None
    removed = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        word, _, rest = line.partition(" ")
        rest = rest.strip()
        if word == "mutant":
            if removed is not None:
                fail(f"{path}:{number}: the edit before mutant {rest} has no + line")
            if rest in mutants:
                fail(f"{path}:{number}: mutant {rest} is listed twice")
            name = rest
            file = None
            mutants[name] = []
        elif word == "file" and name:
            file = rest
        elif word == "-" and name and file and removed is None:
            removed = rest
        elif word == "+" and removed is not None:
            mutants[name].append((file, removed, rest))
            removed = None
        else:
            fail(f"{path}:{number}: cannot read {raw!r}")
    if removed is not None:
        fail(f"{path}: the last edit has no + line")
    for name, edits in mutants.items():
        if not edits:
            fail(f"{path}: mutant {name} has no edit")
    return mutants


def list_mutants(args):
    print(" ".join(read_mutants(args.table)))


def mutate(args):
    mutants = read_mutants(args.table)
    if args.name not in mutants:
        fail(f"no mutant {args.name} in {args.table}")
    root = Path(args.root)
    for file, removed, added in mutants[args.name]:
        path = root / file
        lines = path.read_text().splitlines(keepends=True)
        found = [i for i, line in enumerate(lines) if line.strip() == removed]
        if len(found) != 1:
            fail(f"mutant {args.name}: {len(found)} lines of {file} read {removed!r}, one is needed")
        line = lines[found[0]]
        indent = line[:len(line) - len(line.lstrip())]
        lines[found[0]] = indent + added + "\n"
        path.write_text("".join(lines))
    print(f"eco-sources: mutant {args.name}, {len(mutants[args.name])} edits applied to {root}")


# File list of the bench, in the order of the design file, with the copy's own sources
def files(args):
    design = json.loads(Path(args.design).read_text())
    root = Path(args.root).resolve()
    names = design["files"] + args.extra + design["bench"]["files"]
    for name in names:
        if name.startswith(DESIGN_COPY):
            name = name[len(DESIGN_COPY):]
        if re.match(r"[/$]", name):
            print(name)
        else:
            path = root / name
            if not path.is_file():
                fail(f"{path} is missing")
            print(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("copy", help="copy the sources and apply patches")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--patch", action="append", default=[])
    command.set_defaults(run=copy)

    command = commands.add_parser("mutants", help="list the mutants of a table")
    command.add_argument("table")
    command.set_defaults(run=list_mutants)

    command = commands.add_parser("mutate", help="apply one mutant to a copy")
    command.add_argument("table")
    command.add_argument("name")
    command.add_argument("root")
    command.set_defaults(run=mutate)

    command = commands.add_parser("files", help="write the bench's file list for a copy")
    command.add_argument("design")
    command.add_argument("root")
    command.add_argument("extra", nargs="*")
    command.set_defaults(run=files)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
