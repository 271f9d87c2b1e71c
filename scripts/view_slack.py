#!/usr/bin/env python3
# ============================================================================
# view_slack.py : block timing views against the extracted block
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

LIMIT_PS = 10.0
SCRIPT = Path(__file__).with_name("view_slack.tcl")


class Unreadable(Exception):
    pass


def write_wrapper(netlist, path):
    """A top of the same ports around one instance of tumut_cmd."""
    text = Path(netlist).read_text()
    start = text.find("module tumut_cmd ")
    if start < 0:
        raise Unreadable(f"{netlist} holds no module tumut_cmd")
    header = text[start:text.find(";", text.find(");", start) + 2) + 1]
    body = text[start:text.find("endmodule", start)]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", body, re.M)
    if not declarations:
        raise Unreadable(f"no port declarations in module tumut_cmd of {netlist}")

    names, lines = [], []
    for direction, width, group in declarations:
        for name in group.replace(",", " ").split():
            names.append(name)
            lines.append(f"  {direction} {width.strip() + ' ' if width else ''}{name};")
    if "clk" not in names:
        raise Unreadable(f"module tumut_cmd of {netlist} has no clk port: {header[:80]}")

    connections = ",\n".join(f"    .{name}({name})" for name in names)
    Path(path).write_text(
        f"module tumut_cmd_view ({', '.join(names)});\n"
        + "\n".join(lines)
        + f"\n\n  tumut_cmd u_block (\n{connections}\n  );\n\nendmodule\n")


def read_table(path):
    """{port: (direction, setup, hold)} with None where a port is unconstrained."""
    ports, arrivals = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "mean_arrival":
                arrivals[words[1]] = float(words[2])
                continue
            values = [None if word == "INF" else float(word) for word in words[2:4]]
            ports[words[0]] = (words[1], *values)
        except (IndexError, ValueError):
            raise Unreadable(f"{path} line {number}: '{line}'")
    if not ports:
        raise Unreadable(f"{path} lists no ports")
    return ports, arrivals


def run_side(tool, corner, side, table, log, settings):
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_SIDE=side, CHECK_TABLE=str(table), **settings)
    table.unlink(missing_ok=True)
    with open(log, "w") as output:
        result = subprocess.run(shlex.split(tool) + [str(SCRIPT)], env=environment,
                                stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not table.exists():
        lines = Path(log).read_text().splitlines()
        errors = [line for line in lines if "Error" in line] or lines[-1:]
        raise Unreadable(f"{side} session ended with {result.returncode}: {errors[-1] if errors else 'no output'} "
                         f"(see {log})")


def compare(corner, flat, view):
    """Worst setup and hold differences, and the lines that fail."""
    failures, worst = [], {"setup": (0.0, None), "hold": (0.0, None)}
    compared = 0
    for port in sorted(set(flat) | set(view)):
        if port not in flat or port not in view:
            failures.append(f"FAIL view_slack {corner} {port}: only in the {'flat netlist' if port in flat else 'view'}")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            flat_slack, view_slack = flat[port][index], view[port][index]
            if flat_slack is None and view_slack is None:
                continue
            if flat_slack is None or view_slack is None:
                failures.append(f"FAIL view_slack {corner} {port} {check}: flat {flat_slack}, view {view_slack}"
                                " (timed on one side only)")
                continue
            compared += 1
            difference = view_slack - flat_slack
            if abs(difference) > abs(worst[check][0]) or worst[check][1] is None:
                worst[check] = (difference, port)
            if abs(difference) > LIMIT_PS:
                failures.append(f"FAIL view_slack {corner} {port} {check}: flat {flat_slack:.1f} ps, "
                                f"view {view_slack:.1f} ps, difference {difference:+.1f} ps")
    return compared, worst, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True, help="command that runs a Tcl script of the timer")
    parser.add_argument("--block", default="build/tumut_cmd", help="folder of the built block")
    parser.add_argument("--work", default="build/checks/view_slack", help="folder for tables and logs")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    options = parser.parse_args()

    block, work = Path(options.block), Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    wrapper = work / "tumut_cmd_view.v"
    try:
        write_wrapper(block / "final.v", wrapper)
    except (OSError, Unreadable) as error:
        print(f"FAIL view_slack: cannot build the wrapper: {error}")
        return 1

    failed = False
    for corner in options.corners:
        settings = {
            "CHECK_NETLIST": str(block / "final.v"),
            "CHECK_SPEF": str(block / "tumut_cmd.spef"),
            "CHECK_VIEW": str(block / f"tumut_cmd_{corner}.lib"),
            "CHECK_ABSTRACT": str(block / "tumut_cmd.lef"),
            "CHECK_WRAPPER": str(wrapper),
        }
        try:
            tables = {}
            for side in ("flat", "view"):
                table = work / f"{corner}_{side}.txt"
                run_side(options.tool, corner, side, table, work / f"{corner}_{side}.log", settings)
                tables[side] = read_table(table)
        except (OSError, Unreadable, subprocess.TimeoutExpired) as error:
            print(f"FAIL view_slack {corner}: {error}")
            failed = True
            continue

        (flat, arrivals), (view, _) = tables["flat"], tables["view"]
        compared, worst, failures = compare(corner, flat, view)
        for line in failures[:20]:
            print(line)
        if len(failures) > 20:
            print(f"FAIL view_slack {corner}: {len(failures) - 20} more ports over the limit")
        verdict = "FAIL" if failures or compared == 0 else "PASS"
        failed |= verdict == "FAIL"
        setup, hold = worst["setup"], worst["hold"]
        print(f"{verdict} view_slack {corner} worst difference: setup {setup[0]:+.1f} ps at {setup[1]}, "
              f"hold {hold[0]:+.1f} ps at {hold[1]}, over {len(flat)} ports and {compared} slacks "
              f"(limit {LIMIT_PS:.0f} ps)")
        print(f"note: view_slack {corner}: read {settings['CHECK_NETLIST']} with {settings['CHECK_SPEF']}, "
              f"and {settings['CHECK_VIEW']}; clock ports not compared; budgets from the clock edge at the port, "
              f"where the block counts them from its mean arrival ("
              + ", ".join(f"{clock} {value:.1f} ps" for clock, value in arrivals.items()) + ")")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
