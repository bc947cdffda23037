#!/usr/bin/env python3
"""Sums of the final layouts, so that two clean runs can be compared."""

import hashlib
import os
import sys


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 2:
        print("usage: layout_sums.py DEF ...", file=sys.stderr)
        return 2
    status = 0
    for path in sys.argv[1:]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"layout-sums: {path} is missing or empty")
            status = 1
            continue
        print(f"layout-sums: {md5(path)}  {path}")
    return status


if __name__ == "__main__":
    sys.exit(main())
