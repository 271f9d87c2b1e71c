#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power by unit, kind and clock gate
# ============================================================================

import argparse
import collections
import csv
import json
import re
import sys
import tomllib

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
MEMORY = re.compile(r"^fakeram")
CLOCK_PORTS = ("clk", "hclk")


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Flat netlist: instance -> (cell, {pin: net})
# ----------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    statement = re.compile(r"\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "endmodule", "module"):
            continue
        name = name.lstrip("\\").strip()
        instances[name] = (cell, {pin: net.strip().lstrip("\\") for pin, net in connection.findall(pins)})
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def unit_of(name):
    if "." not in name:
        return None
    return re.sub(r"_\d+$", "_*", name.split(".")[0])


# ----------------------------------------------------------------------------
# Clock network: buffers, inverters and gates reached from the clock ports
# ----------------------------------------------------------------------------

def clock_network(instances):
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "CLK"):
                loads[net].append(name)
    tree_cells, gated_by, register_clock = set(), {}, {}
    frontier = [(port, None) for port in CLOCK_PORTS]
    seen = set()
    while frontier:
        net, gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name in loads[net]:
            cell, pins = instances[name]
            if REGISTER.match(cell) and pins.get("CLK") == net:
                register_clock[name] = gate
            elif GATE.match(cell) and pins.get("CLK") == net:
                gated_by[name] = gate
                frontier.append((pins["GCLK"], name))
            elif PASS_THROUGH.match(cell) and pins.get("A") == net:
                tree_cells.add(name)
                frontier.append((pins["Y"], gate))
    return tree_cells, gated_by, register_clock, seen


# ----------------------------------------------------------------------------
# Logic cells: each goes to the unit of the nearest register or memory that
# it feeds, by a breadth-first walk back from every register input
# ----------------------------------------------------------------------------

def logic_units(instances, clock_nets):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "CON", "SN", "GCLK", "QN", "Q"):
                drivers[net] = name
    owner = {}
    frontier = []
    for name, (cell, pins) in instances.items():
        if REGISTER.match(cell) or MEMORY.match(cell):
            for pin, net in pins.items():
                if pin in ("CLK", "clk", "QN", "Q") or pin.startswith("rd_out") or net in clock_nets:
                    continue
                frontier.append((net, unit_of(name)))
    while frontier:
        following = []
        for net, unit in frontier:
            driver = drivers.get(net)
            if driver is None or driver in owner:
                continue
            cell, pins = instances[driver]
            if REGISTER.match(cell) or MEMORY.match(cell) or GATE.match(cell):
                continue
            owner[driver] = unit
            for pin, input_net in pins.items():
                if input_net != net:
                    following.append((input_net, unit))
        frontier = following
    return owner


def read_activity(path):
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for line in open(path):
        match = entry.match(line.strip())
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity read from {path}")
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder (report.json, power/, activity/)")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("--limits", default="signoff/tumut_cmd.limits.toml")
    arguments = parser.parse_args()

    report = json.load(open(f"{arguments.run}/report.json"))
    figures = report["figures"]
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"{arguments.run}/report.json has no {key}")
    macro_mw = tomllib.load(open(arguments.limits, "rb"))["power"]["macro_mw"]
    instances = read_netlist(arguments.netlist)
    activity = read_activity(f"{arguments.run}/activity/activity.tcl")
    tree_cells, gated_by, register_clock, clock_nets = clock_network(instances)
    owner = logic_units(instances, clock_nets)

    # Instance power from the sign-off run
    totals = collections.defaultdict(lambda: collections.Counter())
    counts = collections.defaultdict(lambda: collections.Counter())
    kinds = collections.Counter()
    kind_counts = collections.Counter()
    rows = 0
    unmatched = 0
    memory_names = []
    with open(f"{arguments.run}/power/instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows += 1
            cell, name = row["cell"], row["instance"]
            milliwatts = float(row["total_w"]) * 1e3
            if FILL.match(cell):
                kind, unit = "fill and decap", None
            elif MEMORY.match(cell):
                kind, unit = "memory macros (Liberty)", unit_of(name)
                memory_names.append((name, cell))
            elif GATE.match(cell):
                kind, unit = "clock gates", unit_of(name)
            elif REGISTER.match(cell):
                kind, unit = "registers", unit_of(name)
            elif name in tree_cells:
                kind, unit = "clock tree buffers", "(clock tree)"
            else:
                kind, unit = "logic", owner.get(name, "(ports and constants)")
            if name not in instances and not FILL.match(cell):
                unmatched += 1
            kinds[kind] += milliwatts
            kind_counts[kind] += 1
            if unit is not None:
                totals[unit][kind] += milliwatts
                counts[unit][kind] += 1
    if rows == 0:
        fail("power/instances.tsv is empty")
    if unmatched:
        fail(f"{unmatched} instances of power/instances.tsv are not in {arguments.netlist}")

    fixed = 0.0
    for name, cell in memory_names:
        fixed += macro_mw[cell]
        totals[unit_of(name)]["memory macros (limits)"] += macro_mw[cell]
    kinds["memory macros (limits)"] = fixed
    kind_counts["memory macros (limits)"] = len(memory_names)

    summed = sum(kinds.values())
    print(f"power_breakdown {arguments.run} on {arguments.netlist}")
    print(f"power_mw {figures['power_mw']:.2f}, instances and memory additions sum to {summed:.2f}")
    if abs(summed - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"instances sum to {summed:.2f} mW against power_mw {figures['power_mw']:.2f}")
    print()
    print("figure                    mW")
    for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        print(f"{key:24s} {figures[key]:7.2f}")

    print()
    print("kind                         cells        mW    share")
    for kind, milliwatts in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f"{kind:26s} {kind_counts[kind]:8d} {milliwatts:9.2f} {100 * milliwatts / summed:7.1f}%")

    print()
    print("unit                      registers  gated      mW  (registers  logic  gates  memories)")
    registers_per_unit = collections.Counter()
    gated_per_unit = collections.Counter()
    for name, gate in register_clock.items():
        unit = unit_of(name) or "(top)"
        registers_per_unit[unit] += 1
        if gate is not None:
            gated_per_unit[unit] += 1
    for unit in sorted(totals, key=lambda unit: -sum(totals[unit].values())):
        parts = totals[unit]
        memories = parts["memory macros (Liberty)"] + parts["memory macros (limits)"]
        print(f"{unit:24s} {registers_per_unit[unit]:10d} {gated_per_unit[unit]:6d} {sum(parts.values()):7.2f}"
              f"  ({parts['registers']:9.2f} {parts['logic']:6.2f} {parts['clock gates']:6.2f} {memories:9.2f})")

    all_registers = len(register_clock)
    gated = sum(1 for gate in register_clock.values() if gate is not None)
    if all_registers == 0:
        fail("no register found on the clock trees")
    print()
    print(f"registers on the clock trees {all_registers}, behind a clock gate {gated} ({100 * gated / all_registers:.1f}%)")

    print()
    print("clock gate                                              registers  enable duty")
    behind = collections.Counter(gate for gate in register_clock.values() if gate is not None)
    missing = 0
    for gate in sorted(gated_by):
        key = f"{gate}.ENA"
        if key not in activity:
            missing += 1
            continue
        macro = ""
        cell, pins = instances[gate]
        print(f"{gate:56s} {behind[gate]:9d} {activity[key][1]:11.3f}")
    if missing:
        fail(f"{missing} clock gates have no enable activity in the run")

    print()
    print("memory                       clock toggles/ns  chip enable duty  write duty")
    for name, cell in sorted(memory_names):
        clock = activity.get(f"{name}.clk")
        enable = activity.get(f"{name}.ce_in")
        write = activity.get(f"{name}.we_in")
        if clock is None or enable is None or write is None:
            fail(f"{name} has no clock, enable or write activity")
        print(f"{name:28s} {clock[0] / 1e9:16.3f} {enable[1]:17.3f} {write[1]:11.3f}")
    print(f"PASS power_breakdown: {rows} instances, {len(gated_by)} clock gates, {len(memory_names)} memories")


if __name__ == "__main__":
    main()
