#!/usr/bin/env python3
"""Compares the routing of clock nets between two DEF files, line for line.

usage: clock_wires.py START.def FINAL.def [DESIGN_TXT...]

A clock net is one with USE CLOCK in either DEF, or of kind clock in an
export's design part. Exit status 1 when a clock net's wires differ or a
clock net is missing, 2 when a file cannot be read.
"""
import sys


def read_nets(path):
    nets = {}
    use_clock = set()
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"clock_wires: {error}")
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        print(f"clock_wires: {path} has no NETS section", file=sys.stderr)
        sys.exit(2)
    name = None
    lines = []
    for line in text[start:end].splitlines()[2:]:
        stripped = line.strip()
        if name is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                print(f"clock_wires: {path}: unexpected line in NETS: {stripped[:80]}", file=sys.stderr)
                sys.exit(2)
            name = stripped.split()[1]
            lines = [stripped]
        else:
            lines.append(stripped)
        if stripped.endswith(";"):
            routing = []
            in_route = False
            for entry in lines:
                if entry.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")):
                    in_route = True
                elif entry.startswith("+ "):
                    in_route = False
                if entry.startswith("+ USE CLOCK"):
                    use_clock.add(name)
                if in_route:
                    routing.append(entry)
            nets[name] = routing
            name = None
    if name is not None:
        print(f"clock_wires: {path}: net {name} has no end", file=sys.stderr)
        sys.exit(2)
    return nets, use_clock


def export_clocks(path):
    clocks = set()
    try:
        for line in open(path):
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "net" and fields[2] == "clock":
                clocks.add(fields[1])
    except OSError as error:
        sys.exit(f"clock_wires: {error}")
    if not clocks:
        print(f"clock_wires: {path} names no clock net", file=sys.stderr)
        sys.exit(2)
    return clocks


def main():
    if len(sys.argv) < 3:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    start, start_clock = read_nets(sys.argv[1])
    final, final_clock = read_nets(sys.argv[2])
    clocks = start_clock | final_clock
    for path in sys.argv[3:]:
        clocks |= export_clocks(path)
    if not clocks:
        print("clock_wires: no clock net found", file=sys.stderr)
        sys.exit(2)

    differ = []
    for net in sorted(clocks):
        if net not in start or net not in final:
            differ.append((net, "missing in " + ("start" if net not in start else "final")))
            continue
        if not start[net]:
            differ.append((net, "no wires in the start"))
            continue
        if start[net] != final[net]:
            changed = sum(1 for a, b in zip(start[net], final[net]) if a != b) + abs(len(start[net]) - len(final[net]))
            differ.append((net, f"{changed} of {len(start[net])} lines differ"))
    wires = sum(len(start.get(net, [])) for net in clocks)
    print(f"clock nets {len(clocks)}, wire lines {wires}, nets that differ {len(differ)}")
    for net, why in differ:
        print(f"differ {net}: {why}")
    sys.exit(1 if differ else 0)


if __name__ == "__main__":
    main()
