#!/usr/bin/env python3
# ============================================================================
# summary.py : idle shares of the block's units from a trace
# ============================================================================
"""Usage: summary.py --netlist SYNTH.V --trace TRACE.VCD --log BENCH.LOG
                  [--scope SCOPE] [--activity ACTIVITY.TCL] [--generator TEXT]

Maps every flip-flop of the synthesized netlist to its register bit in the
trace and counts, at each rising clk edge, which units change state. Prints
the idle share of each unit, its flop count and its share of quiet flops,
the memory enables, the clock gate enables and a share per job. Exits 1
with a FAIL line when under 95% of the flops map, and stops on any file it
cannot read or line it cannot parse.
"""

import argparse
import re
import sys
from collections import defaultdict

COVERAGE_LIMIT = 0.95
QUIET_LIMIT = 0.10

REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
OTHER_CELL = re.compile(r"^\w+_ASAP7_75t_\w+$")
MACRO_CELL = re.compile(r"^fakeram\w+$")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

MEMORIES = ["u_orig_ram_0", "u_orig_ram_1", "u_dsy_ram_0", "u_dsy_ram_1",
            "u_nbr_line_ram_0", "u_nbr_line_ram_1", "u_nbr_cclm_ram_0", "u_nbr_cclm_ram_1"]


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    """Register, clock gate and macro instances of a flat netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1 or text.count("endmodule") != 1:
        stop(f"netlist {path}: expected one flat module, found {len(modules)}")
    body = text[text.index(";", text.index("module")) + 1:text.index("endmodule")]

    registers, gates, macros = [], {}, {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(wire|input|output|inout|assign)\b", statement):
            continue
        found = re.match(r"(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", statement, re.S)
        if not found:
            stop(f"netlist {path}: unparsed statement: {statement[:80]}")
        cell, name, pins = found.group(1), found.group(2).lstrip("\\"), dict(PIN.findall(found.group(3)))
        if REGISTER_CELL.match(cell):
            registers.append((name, cell, pins))
        elif GATE_CELL.match(cell):
            gates[name] = pins
        elif MACRO_CELL.match(cell):
            macros[name] = cell
        elif not OTHER_CELL.match(cell):
            stop(f"netlist {path}: unknown cell {cell} ({name})")
    if not registers:
        stop(f"netlist {path}: no flip-flops")
    return registers, gates, macros


def register_domain(pins, gated_clocks):
    clock = pins.get("CLK")
    if clock in ("clk", "hclk"):
        return clock
    if clock in gated_clocks:
        return gated_clocks[clock]
    return None


# ----------------------------------------------------------------------------
# Trace header
# ----------------------------------------------------------------------------

class Variable:
    def __init__(self, code, width, left, right):
        self.code = code
        self.width = width
        self.left = left
        self.right = right

    def position(self, index):
        """Bit of the integer value that holds a declared index, or None."""
        low, high = min(self.left, self.right), max(self.left, self.right)
        if not low <= index <= high:
            return None
        return index - self.right if self.left >= self.right else self.right - index


def read_header(stream, path):
    variables = {}
    scopes = []
    tokens = []
    for line in stream:
        tokens.extend(line.split())
        if "$end" not in tokens:
            continue
        while "$end" in tokens:
            end = tokens.index("$end")
            command, tokens = tokens[:end], tokens[end + 1:]
            if not command:
                stop(f"trace {path}: empty command in the header")
            keyword = command[0]
            if keyword == "$scope":
                scopes.append(command[2])
            elif keyword == "$upscope":
                if not scopes:
                    stop(f"trace {path}: $upscope without a scope")
                scopes.pop()
            elif keyword == "$var":
                if len(command) == 5:
                    width = int(command[2])
                    left, right = width - 1, 0
                elif len(command) == 6:
                    width = int(command[2])
                    bounds = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", command[5])
                    if not bounds:
                        stop(f"trace {path}: unparsed range {' '.join(command)}")
                    left = int(bounds.group(1))
                    right = int(bounds.group(2)) if bounds.group(2) is not None else left
                else:
                    stop(f"trace {path}: unparsed variable {' '.join(command)}")
                name = ".".join(scopes + [command[4]])
                if command[1] != "real":
                    variables[name] = Variable(command[3], width, left, right)
            elif keyword == "$enddefinitions":
                return variables
            elif keyword in ("$version", "$date", "$timescale", "$comment"):
                continue
            else:
                stop(f"trace {path}: unknown header command {keyword}")
    stop(f"trace {path}: no $enddefinitions")


def map_register(rtl, scope, variables):
    """Trace variable and bit position of one register bit of the netlist."""
    found = re.fullmatch(r"(.*?)((?:\[\d+\])*)", rtl)
    stem, indices = found.group(1), re.findall(r"\[(\d+)\]", found.group(2))
    if indices:
        element = scope + "." + stem + "".join(f"[{i}]" for i in indices[:-1])
        variable = variables.get(element)
        if variable is not None:
            position = variable.position(int(indices[-1]))
            if position is not None:
                return variable, position
    variable = variables.get(scope + "." + rtl)
    if variable is not None and variable.width == 1:
        return variable, 0
    return None


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def unit_of(rtl):
    return rtl.split(".")[0]


def sub_unit_of(rtl):
    """First instance below the unit, generate indices folded, or None."""
    parts = re.findall(r"[^.\[\]]+(?:\[\d+\])*", rtl)
    for depth in range(1, len(parts) - 1):
        if parts[depth].startswith("u_"):
            return ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in parts[:depth + 1])
    return None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def unit_order(name):
    top = ["u_compute_reset", "u_compute_reset_hclk", "u_fabric_reset", "u_fabric_reset_clk",
           "u_ahb_regs", "u_job_input", "u_engine"] + MEMORIES + \
          ["u_cclm", "u_read_slot", "u_predictor", "u_orig_delay", "u_cost", "u_rank", "u_result"]
    head = name.split(".")[0]
    rank = top.index(head) if head in top else len(top)
    return (rank, head, name != head, "(" in name, natural(name))


# ----------------------------------------------------------------------------
# Value changes
# ----------------------------------------------------------------------------

def scan_changes(stream, path, watched, sampled, on_edge, clock_code):
    """Calls on_edge(before, changes, time) at every rising clk edge.

    `changes` pairs each `watched` code that changed since the previous edge
    with its old and new value after the edge. `before` holds the `sampled`
    codes just before the edge. Returns the edge count, the last time, the
    clk toggles and the time each sampled code spent high.
    """
    values = {code: 0 for code in watched | sampled | {clock_code}}
    at_edge = {code: 0 for code in watched}
    changed = set()
    high = {code: 0 for code in sampled}
    since = {code: 0 for code in sampled}
    state = {"time": None, "clock_before": 0, "before": {}, "edges": 0, "toggles": 0}

    def close_step():
        time = state["time"]
        if time is None:
            return
        # The values at time 0 are the start, not changes
        if state["clock_before"] == 0 and values[clock_code] == 1:
            changes = [(code, at_edge[code], values[code]) for code in changed]
            on_edge(state["before"], changes, time)
            state["edges"] += 1
        elif time != 0:
            return
        for code in changed:
            at_edge[code] = values[code]
        changed.clear()

    for number, line in enumerate(stream, 1):
        line = line.strip()
        if not line:
            continue
        head = line[0]
        if head == "#":
            close_step()
            try:
                time = int(line[1:])
            except ValueError:
                stop(f"trace {path}: unparsed line {number}: {line[:60]}")
            if state["time"] is not None and time < state["time"]:
                stop(f"trace {path}: time runs back at line {number}")
            state["time"] = time
            state["clock_before"] = values[clock_code]
            state["before"] = {code: values[code] for code in sampled}
            continue
        if head in "01xzXZ":
            value, code = line[0], line[1:]
        elif head in "bB":
            parts = line[1:].split()
            if len(parts) != 2:
                stop(f"trace {path}: unparsed line {number}: {line[:60]}")
            value, code = parts
        elif head in "rR":
            if len(line.split()) != 2:
                stop(f"trace {path}: unparsed line {number}: {line[:60]}")
            continue
        elif head == "$":
            if line.split()[0] in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end") \
                    or line.startswith("$comment"):
                continue
            stop(f"trace {path}: unparsed line {number}: {line[:60]}")
        else:
            stop(f"trace {path}: unparsed line {number}: {line[:60]}")
        if state["time"] is None:
            stop(f"trace {path}: value before the first time at line {number}")
        if code not in values:
            continue
        try:
            number_value = int(value, 2)
        except ValueError:
            stop(f"trace {path}: unknown value at line {number}: {line[:60]}")
        if values[code] == number_value:
            continue
        if code in high:
            if values[code]:
                high[code] += state["time"] - since[code]
            since[code] = state["time"]
        if code == clock_code and state["time"] > 0:
            state["toggles"] += 1
        values[code] = number_value
        if code in watched:
            changed.add(code)
    close_step()
    end = state["time"] or 0
    for code in high:
        if values[code]:
            high[code] += end - since[code]
    return state["edges"], end, state["toggles"], high


# ----------------------------------------------------------------------------
# Cross-check against a gate-level activity file
# ----------------------------------------------------------------------------

def read_activity(path):
    entries = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"activity {path}: {error}")
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        # The loop that applies the entries closes the file
        if line.startswith("foreach ") and entries:
            break
        found = pattern.fullmatch(line)
        if not found:
            stop(f"activity {path}: unparsed line: {line[:80]}")
        name = found.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
        entries[name] = (float(found.group(2)), float(found.group(3)))
    if not entries:
        stop(f"activity {path}: no entries")
    return entries


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def share(count, total):
    return 100.0 * count / total if total else float("nan")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--scope", default="power_probe_tb.bench.dut")
    parser.add_argument("--activity")
    parser.add_argument("--generator", default="tests/power_probe/summary.py")
    options = parser.parse_args()

    # Bench log
    try:
        log = open(options.log).read()
    except OSError as error:
        stop(f"log {options.log}: {error}")
    results_logged = re.search(r"SUMMARY workload: (\d+) results checked, (\d+) matched", log)
    if "BENCH PASS" not in log or not results_logged:
        stop(f"log {options.log}: the workload run did not pass")
    results_expected = int(results_logged.group(1))

    # Netlist flops and their trace bits
    registers, gates, macros = read_netlist(options.netlist)
    gated_clocks = {pins.get("GCLK"): register_domain(pins, {}) for pins in gates.values()}
    try:
        stream = open(options.trace)
    except OSError as error:
        stop(f"trace {options.trace}: {error}")
    variables = read_header(stream, options.trace)
    scope = options.scope
    if not any(name.startswith(scope + ".") for name in variables):
        stop(f"trace {options.trace}: no scope {scope}")

    flops = []
    unmapped = []
    for name, _, pins in registers:
        rtl = name.split("$")[0]
        domain = register_domain(pins, gated_clocks)
        target = map_register(rtl, scope, variables)
        if target is None or domain is None:
            unmapped.append((name, "no trace bit" if target is None else "unknown clock"))
            continue
        flops.append({"name": name, "rtl": rtl, "domain": domain, "unit": unit_of(rtl),
                      "sub": sub_unit_of(rtl), "code": target[0].code, "position": target[1]})
    coverage = len(flops) / len(registers)

    # Bits to flops, per trace code
    bits = defaultdict(dict)
    for index, flop in enumerate(flops):
        if flop["position"] in bits[flop["code"]]:
            stop(f"two flops map to one trace bit: {flop['name']}")
        bits[flop["code"]][flop["position"]] = index

    # Sampled pins: ports, memory enables, clock gate enables
    def code_of(path):
        variable = variables.get(f"{scope}.{path}")
        if variable is None:
            stop(f"trace {options.trace}: no signal {scope}.{path}")
        return variable.code

    clock_code = code_of("clk")
    ports = {name: code_of(name) for name in ("job_valid", "job_ready", "res_valid")}
    memories = MEMORIES
    missing = [name + ".u_macro" for name in memories if name + ".u_macro" not in macros]
    if missing:
        stop(f"netlist {options.netlist}: no macro {', '.join(missing)}")
    enables = {name: (code_of(f"{name}.u_macro.ce_in"), code_of(f"{name}.u_macro.we_in")) for name in memories}
    gate_codes = {name: code_of(f"{name}.ENA") for name in sorted(gates, key=natural)}
    sampled = set(ports.values()) | {code for pair in enables.values() for code in pair} | set(gate_codes.values())

    # Groups: units, their sub-units, and the clock domains of a unit with two
    domains_of = defaultdict(set)
    for flop in flops:
        domains_of[flop["unit"]].add(flop["domain"])
    for flop in flops:
        flop["keys"] = [flop["unit"]]
        if flop["sub"]:
            flop["keys"].append(flop["sub"])
        if len(domains_of[flop["unit"]]) > 1:
            flop["keys"].append(f"{flop['unit']}.({flop['domain']} flops)")
    units = sorted({key for flop in flops for key in flop["keys"]}, key=unit_order)
    position_of = {name: group for group, name in enumerate(units)}
    for flop in flops:
        flop["groups"] = [position_of[key] for key in flop["keys"]]
    groups_of = [flop["groups"] for flop in flops]

    # Edges
    flop_changes = []
    unit_active = []
    edge_times = []
    samples = []
    sampled_list = sorted(sampled)

    def on_edge(before, changes, time):
        touched = []
        active = set()
        for code, old, new in changes:
            difference = old ^ new
            table = bits[code]
            while difference:
                low = difference & -difference
                index = table.get(low.bit_length() - 1)
                if index is not None:
                    touched.append(index)
                    active.update(groups_of[index])
                difference ^= low
        flop_changes.append(touched)
        unit_active.append(active)
        edge_times.append(time)
        samples.append(tuple(before[code] for code in sampled_list))

    watched = set(bits)
    edges, end_time, clock_toggles, high_time = scan_changes(stream, options.trace, watched, sampled, on_edge, clock_code)
    stream.close()
    if edges < 2:
        stop(f"trace {options.trace}: {edges} rising clk edges")
    column = {code: sampled_list.index(code) for code in sampled_list}

    def pin(edge, code):
        return samples[edge][column[code]]

    beats = [k for k in range(edges) if pin(k, ports["job_valid"]) and pin(k, ports["job_ready"])]
    results = [k for k in range(edges) if pin(k, ports["res_valid"])]
    if not beats or not results:
        stop(f"trace {options.trace}: {len(beats)} job beats and {len(results)} results")
    if len(results) != results_expected:
        stop(f"trace {options.trace}: {len(results)} results, the log checked {results_expected}")
    first, last = beats[0], results[-1]
    window = range(first, last + 1)
    cycles = len(window)
    jobs = [range(first, results[0] + 1)] + [range(results[i - 1] + 1, results[i] + 1)
                                             for i in range(1, len(results))]

    # Counts over the window
    changes = [0] * len(flops)
    for k in window:
        for index in flop_changes[k]:
            changes[index] += 1
    busy = [0] * len(units)
    for k in window:
        for group in unit_active[k]:
            busy[group] += 1
    members = defaultdict(list)
    for index, flop in enumerate(flops):
        for group in flop["groups"]:
            members[group].append(index)
    lost = defaultdict(int)
    for name, _ in unmapped:
        lost[unit_of(name.split("$")[0])] += 1

    out = []
    out.append("Unit idle shares of the workload run")
    out.append("")
    out.append(f"netlist            {options.netlist}")
    out.append(f"trace              {options.trace}")
    out.append(f"bench log          {options.log}")
    out.append(f"rising clk edges   {edges} (trace ends at {end_time} ps)")
    out.append(f"window             edges {first} to {last}, {cycles} cycles "
               f"(first job beat to last result, {edge_times[first]} to {edge_times[last]} ps)")
    out.append(f"job beats          {len(beats)}")
    out.append(f"results            {len(results)}")
    out.append(f"flops              {len(registers)} in the netlist, {len(flops)} mapped "
               f"({share(len(flops), len(registers)):.2f}%), {len(unmapped)} unmapped")
    domains = defaultdict(int)
    for flop in flops:
        domains[flop["domain"]] += 1
    out.append("flop clocks        " + ", ".join(f"{domains[d]} {d}" for d in sorted(domains)))
    out.append("")

    # Unit table
    out.append("Units over the window (quiet: flops changing in under 10% of cycles)")
    out.append("")
    out.append(f"{'unit':<44} {'flops':>6} {'unmapped':>8} {'idle %':>7} {'quiet %':>8} {'never %':>8}")
    for group, name in enumerate(units):
        indices = members[group]
        quiet = sum(changes[i] < QUIET_LIMIT * cycles for i in indices)
        never = sum(changes[i] == 0 for i in indices)
        label = name if "." not in name else "  " + name.split(".", 1)[1]
        unmapped_count = lost[name] if "." not in name else 0
        out.append(f"{label:<44} {len(indices):>6} {unmapped_count:>8} {share(cycles - busy[group], cycles):>7.1f} "
                   f"{share(quiet, len(indices)):>8.1f} {share(never, len(indices)):>8.1f}")
    for name in sorted(set(lost) - set(units)):
        out.append(f"{name:<44} {0:>6} {lost[name]:>8} {'-':>7} {'-':>8} {'-':>8}")
    total_quiet = sum(c < QUIET_LIMIT * cycles for c in changes)
    block_busy = sum(1 for k in window if unit_active[k])
    out.append(f"{'block':<44} {len(flops):>6} {len(unmapped):>8} {share(cycles - block_busy, cycles):>7.1f} "
               f"{share(total_quiet, len(flops)):>8.1f} {share(sum(c == 0 for c in changes), len(flops)):>8.1f}")
    out.append("")

    # Busiest registers, bit indices folded
    register_of = []
    for flop in flops:
        parts = flop["rtl"].split(".")
        register_of.append(".".join([re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]]
                                    + [re.sub(r"(\[\d+\])+$", "", parts[-1])]))
    register_busy = defaultdict(int)
    register_size = defaultdict(int)
    for name in register_of:
        register_size[name] += 1
    for k in window:
        for name in {register_of[index] for index in flop_changes[k]}:
            register_busy[name] += 1
    out.append("Busiest registers over the window (share of cycles in which any bit changes, three a unit)")
    out.append("")
    out.append(f"{'register':<64} {'flops':>6} {'busy %':>7}")
    by_unit = defaultdict(list)
    for name in register_size:
        by_unit[name.split(".")[0]].append(name)
    for unit in sorted(by_unit, key=unit_order):
        ranked = sorted(by_unit[unit], key=lambda name: (-register_busy[name], natural(name)))
        for name in ranked[:3]:
            out.append(f"{name:<64} {register_size[name]:>6} {share(register_busy[name], cycles):>7.1f}")
    out.append("")

    # Memories
    out.append("Memory macros over the window (ce_in and we_in just before each rising edge)")
    out.append("")
    out.append(f"{'memory':<20} {'enabled %':>10} {'writes %':>9}")
    for name in memories:
        chip, write = enables[name]
        enabled = sum(1 for k in window if pin(k, chip))
        writes = sum(1 for k in window if pin(k, chip) and pin(k, write))
        out.append(f"{name:<20} {share(enabled, cycles):>10.1f} {share(writes, cycles):>9.1f}")
    out.append("")

    # Clock gates
    out.append("Clock gate enables over the window (ENA just before each rising edge)")
    out.append("")
    out.append(f"{'clock gate':<64} {'enabled %':>10}")
    for name, code in gate_codes.items():
        enabled = sum(1 for k in window if pin(k, code))
        out.append(f"{name:<64} {share(enabled, cycles):>10.2f}")
    out.append("")

    # Jobs
    out.append("Idle % per job (job n: the edge after result n-1 to the edge of result n; job 1 from the first beat)")
    out.append("")
    header = f"{'unit':<36}" + "".join(f"{n + 1:>6}" for n in range(len(jobs)))
    out.append(header)
    out.append(f"{'cycles':<36}" + "".join(f"{len(job):>6}" for job in jobs))
    out.append(f"{'job beats':<36}" + "".join(f"{sum(1 for k in beats if k in job):>6}" for job in jobs))
    for group, name in enumerate(units):
        label = name if "." not in name else "  " + name.split(".", 1)[1]
        row = f"{label:<36}"
        for job in jobs:
            idle = sum(1 for k in job if group not in unit_active[k])
            row += f"{share(idle, len(job)):>6.1f}"
        out.append(row)
    out.append("")

    # Cross-check
    if options.activity:
        activity = read_activity(options.activity)
        # The activity gives rates, so its run length comes from the clk rate
        if "clk" not in activity or not activity["clk"][0]:
            stop(f"activity {options.activity}: no clk rate")
        run_length = clock_toggles / activity["clk"][0]
        out.append(f"Cross-check against {options.activity} (whole run, 0 to {end_time} ps)")
        out.append("")
        out.append(f"run length from the activity clk rate  {run_length * 1e9:.2f} ns")
        whole = [0] * len(flops)
        for touched in flop_changes:
            for index in touched:
                whole[index] += 1
        differ = []
        absent = 0
        for index, flop in enumerate(flops):
            entry = activity.get(flop["name"] + ".QN")
            if entry is None:
                absent += 1
                continue
            toggles = round(entry[0] * run_length)
            if toggles != whole[index]:
                differ.append((flop["name"], whole[index], toggles))
        out.append(f"flop changes equal to the QN toggles     {len(flops) - absent - len(differ)} of {len(flops)}")
        out.append(f"flops without an activity entry          {absent}")
        for name, ours, theirs in differ[:20]:
            out.append(f"  {name}: {ours} changes in the trace, {theirs} QN toggles")
        if len(differ) > 20:
            out.append(f"  ({len(differ) - 20} more)")
        out.append("")

        def high_fraction(code):
            return high_time[code] / end_time

        out.append(f"{'pin':<40} {'trace p1':>9} {'activity p1':>12}")
        for name in memories:
            for pin_name, code in zip(("ce_in", "we_in"), enables[name]):
                full = f"{name}.u_macro.{pin_name}"
                reference = activity.get(full, (float("nan"), float("nan")))[1]
                out.append(f"{full:<40} {high_fraction(code):>9.4f} {reference:>12.4f}")
        gate_found = [(abs(high_fraction(code) - activity[f"{name}.ENA"][1]), name)
                      for name, code in gate_codes.items() if f"{name}.ENA" in activity]
        out.append(f"clock gate ENA entries in the activity   {len(gate_found)} of {len(gate_codes)}")
        if gate_found:
            worst = max(gate_found)
            out.append(f"largest ENA p1 difference                {worst[0]:.6f} ({worst[1]})")
        out.append("")

    # Unmapped flops
    out.append(f"Unmapped flops: {len(unmapped)}")
    for name, reason in unmapped:
        out.append(f"  {name} ({reason})")
    out.append("")

    verdict = "PASS" if coverage >= COVERAGE_LIMIT else "FAIL"
    out.append(f"{verdict} flop mapping {share(len(flops), len(registers)):.2f}% "
               f"(limit {100 * COVERAGE_LIMIT:.0f}%)")
    out.append(f"# written by {options.generator}")
    print("\n".join(out))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
