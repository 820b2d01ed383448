#!/usr/bin/env python3
"""Compares the supply source points of a sign-off configuration with those that flow/top/bumps.tcl
printed for a grid database.

usage: check_bumps.py CONFIG.toml BUMPS_OUTPUT

Exit status 0 when both give the same points for each rail in the same order, 1 when they differ, and 2
when either file cannot be read or holds no points.
"""
import re
import sys
import tomllib

POINT = re.compile(r'^\s*\["(\w+)", (-?[0-9.]+), (-?[0-9.]+)\],$')


def printed_points(path):
    points = {}
    net = None
    with open(path) as text:
        for line in text:
            line = line.rstrip("\n")
            start = re.match(r"^sources\.(\w+) = \[$", line)
            if start:
                net = start.group(1)
                points[net] = []
            elif line == "]":
                net = None
            elif net is not None:
                match = POINT.match(line)
                if not match:
                    raise ValueError(f"{path}: unparsed line in sources.{net}: {line!r}")
                points[net].append((match.group(1), float(match.group(2)), float(match.group(3))))
    return points


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        with open(sys.argv[1], "rb") as config:
            sources = tomllib.load(config)["power"]["sources"]
        configured = {net: [(p[0], float(p[1]), float(p[2])) for p in pts] for net, pts in sources.items()}
        printed = printed_points(sys.argv[2])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"check_bumps: cannot read: {error}", file=sys.stderr)
        return 2
    if not printed or not all(printed.values()) or not configured:
        print("check_bumps: no source points to compare", file=sys.stderr)
        return 2
    status = 0
    for net in sorted(set(configured) | set(printed)):
        ours = configured.get(net, [])
        theirs = printed.get(net, [])
        if ours != theirs:
            differ = next((i for i, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
            print(f"check_bumps: {net}: {len(ours)} points configured, {len(theirs)} printed; first difference at point {differ}")
            status = 1
        else:
            print(f"check_bumps: {net}: {len(ours)} points, the same")
    return status


if __name__ == "__main__":
    sys.exit(main())
