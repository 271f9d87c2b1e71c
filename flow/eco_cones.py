#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : fan-in cones of changed endpoints, as layout edits
# ============================================================================
"""Usage: eco_cones.py NETLIST --lef LEF... --endpoint NAME... --out EDITS.tcl

NETLIST is the synthesized netlist of the patched RTL. Each endpoint is a
register (by its RTL name, without the suffix that synthesis appends) or an
output port. The cone of each endpoint is traced back to registers, memories
and input ports, and written as Tcl lists that flow/eco.tcl reads.
"""

import argparse
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|ICG|DHL|DLL|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def register_name(instance):
    return instance.split("$", 1)[0]


def read_directions(lefs):
    directions = {}
    macro = pin = None
    for lef in lefs:
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs, outputs = set(), set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        bits = [""]
        if width:
            high, low = map(int, width[1:-1].split(":"))
            bits = [f"[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        for name in names.split(","):
            for bit in bits:
                (inputs if kind == "input" else outputs).add(plain(name.strip()) + bit)

    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\].$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}]*?)\s*\)", body):
            if net.strip():
                pins[pin] = plain(net.strip()) if not net.startswith("\\") else net[1:].strip()
        instances[plain(name)] = (master, pins)
    return inputs, outputs, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--endpoint", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    inputs, outputs, instances = read_netlist(args.netlist)

    # Driver of every net
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            sys.exit(f"eco_cones: no LEF for {master}")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                driver[net] = (name, pin)

    registers = {}
    for name, (master, pins) in instances.items():
        if SEQUENTIAL.match(master) and not master.startswith(("ICG", "fakeram")):
            registers.setdefault(register_name(name), []).append(name)

    # Endpoints and the nets that feed them
    endpoints = []
    for endpoint in args.endpoint:
        if endpoint in outputs:
            endpoints.append(("port", endpoint, "", endpoint))
            continue
        matches = registers.get(endpoint, [])
        if len(matches) != 1:
            sys.exit(f"eco_cones: endpoint {endpoint} matches {len(matches)} registers")
        master, pins = instances[matches[0]]
        endpoints.append(("register", endpoint, "D", pins["D"]))

    # Trace each cone back to registers, memories and input ports
    cells, boundaries = {}, {}
    pending = [net for *_, net in endpoints]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in driver:
            name, pin = driver[net]
            master, pins = instances[name]
            if SEQUENTIAL.match(master):
                boundaries[net] = ("register", register_name(name), pin)
                continue
            cells[name] = (master, pins)
            if TIE.match(master):
                continue
            for input_pin, input_net in pins.items():
                if directions[master].get(input_pin) == "INPUT":
                    pending.append(input_net)
        elif net in inputs:
            boundaries[net] = ("port", net, "")
        else:
            sys.exit(f"eco_cones: net {net} has no driver")

    # Buffers and inverters were sized for the loads of the whole netlist; in
    # a copied cone that drives a few pins they take the smallest legal size
    loads = {}
    for master, pins in cells.values():
        for pin, net in pins.items():
            if directions[master].get(pin) == "INPUT":
                loads[net] = loads.get(net, 0) + 1
    endpoint_nets = {net for *_, net in endpoints}
    for name, (master, pins) in list(cells.items()):
        kind = re.match(r"^(BUF|INV)x\d+f?_(ASAP7_75t_\w)$", master)
        output = pins.get("Y")
        if kind and output not in endpoint_nets and loads.get(output, 0) <= 4:
            small = "BUFx2" if kind.group(1) == "BUF" else "INVx1"
            cells[name] = (f"{small}_{kind.group(2)}", pins)

    # Net tokens: boundaries keep their source, inner nets get numbers
    token = {}
    for index, net in enumerate(sorted(boundaries)):
        token[net] = f"b{index}"
    inner = sorted({net for _, pins in cells.values() for net in pins.values()} - set(boundaries))
    for index, net in enumerate(inner):
        token[net] = f"n{index}"

    lines = [
        f"# Generated by flow/eco_cones.py from {args.netlist}; do not edit",
        f"# Endpoints: {' '.join(args.endpoint)}",
        "set eco_boundaries {",
    ]
    for net in sorted(boundaries, key=lambda net: token[net]):
        kind, name, pin = boundaries[net]
        lines.append(f"    {{{token[net]} {kind} {{{name}}} {{{pin}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for index, (name, (master, pins)) in enumerate(sorted(cells.items())):
        connections = " ".join(f"{pin} {token[net]}" for pin, net in sorted(pins.items()))
        lines.append(f"    {{{index} {master} {{{connections}}} {{{name}}}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for kind, name, pin, net in endpoints:
        lines.append(f"    {{{kind} {{{name}}} {{{pin}}} {token[net]}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"eco_cones: {len(endpoints)} endpoints, {len(cells)} cells, {len(boundaries)} boundary signals")


if __name__ == "__main__":
    main()
