#!/usr/bin/env python3
"""Writes a Yosys JSON netlist of generic gates as Verilog, with a random delay on every instance.

usage: skew_netlist.py NETLIST.json TOP OUT.v SEED [MIN_PS MAX_PS]

Delays are drawn per gate and per flop from MIN_PS to MAX_PS (5 to 40 by default), so that
paths from one source reach their flops at different times. Clock nets have no delay beyond
their gates, flops start at random values, and blackbox cells are left for a behavioural model.
"""

import json
import random
import sys

GATES = {
    "$_BUF_": "{A}",
    "$_NOT_": "~{A}",
    "$_AND_": "{A} & {B}",
    "$_NAND_": "~({A} & {B})",
    "$_OR_": "{A} | {B}",
    "$_NOR_": "~({A} | {B})",
    "$_XOR_": "{A} ^ {B}",
    "$_XNOR_": "~({A} ^ {B})",
    "$_ANDNOT_": "{A} & ~{B}",
    "$_ORNOT_": "{A} | ~{B}",
    "$_MUX_": "{S} ? {B} : {A}",
    "$_NMUX_": "~({S} ? {B} : {A})",
    "$_AOI3_": "~(({A} & {B}) | {C})",
    "$_OAI3_": "~(({A} | {B}) & {C})",
    "$_AOI4_": "~(({A} & {B}) | ({C} & {D}))",
    "$_OAI4_": "~(({A} | {B}) & ({C} | {D}))",
}


def main():
    if len(sys.argv) not in (5, 7):
        sys.exit(__doc__)
    source, top, target, seed = sys.argv[1:5]
    low, high = (int(sys.argv[5]), int(sys.argv[6])) if len(sys.argv) == 7 else (5, 40)
    design = json.load(open(source))["modules"]
    if top not in design:
        sys.exit(f"skew_netlist: no module {top} in {source}")
    module = design[top]
    draw = random.Random(int(seed))

    def delay():
        return f"#{draw.randint(low, high) / 1000:.3f}"

    def net(bit):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        if bit in ("x", "z"):
            return "1'b0"
        return f"n{bit}"

    def bus(bits):
        return net(bits[0]) if len(bits) == 1 else "{" + ", ".join(net(b) for b in reversed(bits)) + "}"

    lines = ["`timescale 1ns / 1ps", ""]
    ports = module["ports"]
    lines.append(f"module {top} (" + ", ".join(ports) + ");")
    for name, port in ports.items():
        width = len(port["bits"])
        lines.append(f"  {port['direction']} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")

    bits = set()
    for port in ports.values():
        bits.update(b for b in port["bits"] if isinstance(b, int))
    for cell in module["cells"].values():
        for value in cell["connections"].values():
            bits.update(b for b in value if isinstance(b, int))
    lines += [f"  wire n{b};" for b in sorted(bits)]

    # ports
    driven = set()
    for name, port in ports.items():
        for i, b in enumerate(port["bits"]):
            index = f"[{i}]" if len(port["bits"]) > 1 else ""
            if port["direction"] == "input":
                lines.append(f"  assign n{b} = {name}{index};")
                driven.add(b)
    for name, port in ports.items():
        for i, b in enumerate(port["bits"]):
            index = f"[{i}]" if len(port["bits"]) > 1 else ""
            if port["direction"] == "output":
                lines.append(f"  assign {name}{index} = {net(b)};")

    # cells
    unknown = set()
    for number, (name, cell) in enumerate(sorted(module["cells"].items())):
        kind, pins = cell["type"], cell["connections"]
        one = {pin: net(value[0]) for pin, value in pins.items() if len(value) == 1}
        if kind in GATES:
            lines.append(f"  assign {delay()} {one['Y']} = {GATES[kind].format(**one)};")
        elif kind.startswith("$_DFF_") or kind.startswith("$_DFFSR_") or kind.startswith("$_DLATCH_"):
            flags = kind.split("_")[-2]
            state = f"s{number}"
            # the state changes at once and the pin follows it through an inertial delay, so
            # that a reset just after an edge wins over the value that the edge loaded
            lines.append(f"  reg {state} = 1'b{draw.randint(0, 1)};")
            lines.append(f"  assign {delay()} {one['Q']} = {state};")
            if kind.startswith("$_DLATCH_"):
                if len(flags) != 1:
                    unknown.add(kind)
                    continue
                level = "" if flags[0] == "P" else "!"
                lines.append(f"  always @* if ({level}{one['E']}) {state} = {one['D']};")
                continue
            edge = "posedge" if flags[0] == "P" else "negedge"
            events = [f"{edge} {one['C']}"]
            body = f"{state} <= {one['D']};"
            if kind.startswith("$_DFFSR_"):
                # reset wins over set
                s_on, r_on = flags[1] == "P", flags[2] == "P"
                events += [f"{'posedge' if s_on else 'negedge'} {one['S']}",
                           f"{'posedge' if r_on else 'negedge'} {one['R']}"]
                s_test = one["S"] if s_on else f"!{one['S']}"
                r_test = one["R"] if r_on else f"!{one['R']}"
                body = f"if ({r_test}) {state} <= 1'b0; else if ({s_test}) {state} <= 1'b1; else {body}"
            elif len(flags) == 3:
                r_on = flags[1] == "P"
                events.append(f"{'posedge' if r_on else 'negedge'} {one['R']}")
                r_test = one["R"] if r_on else f"!{one['R']}"
                body = f"if ({r_test}) {state} <= 1'b{flags[2]}; else {body}"
            lines.append(f"  always @({' or '.join(events)}) {body}")
        elif kind in design and not kind.startswith("$"):
            connections = ", ".join(f".{pin}({bus(value)})" for pin, value in pins.items())
            lines.append(f"  {kind} cell{number} ({connections});")
        else:
            unknown.add(kind)
    if unknown:
        sys.exit(f"skew_netlist: cells of no known kind: {' '.join(sorted(unknown))}")
    lines += ["", "endmodule", ""]
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
