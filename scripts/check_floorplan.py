#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

# Targets
UTILIZATION_TARGET = 0.54
UTILIZATION_LIMITS = (0.50, 0.60)
ASPECT             = (8, 5)
SITE_WIDTH         = 0.054
ROW_HEIGHT         = 0.27
HALO               = 1.0
CHAINS             = 8
BALANCED_CHAINS    = 7
BALANCE            = 0.05
SIGNAL_LAYERS      = "M2-M7"
POWER_LAYERS       = {"M8", "M9"}

MEMORIES = [f"u_{kind}_ram_{bank}.u_macro"
            for kind in ("orig", "dsy", "nbr_line", "nbr_cclm") for bank in (0, 1)]

PIN_SIDES = [
    (r"job_|clk$|hclk$|rst_n$|hresetn$|scan_|test_mode$|ahb_rsp_", "west"),
    (r"res_",                                                      "east"),
    (r"ahb_in_",                                                   "south"),
    (r"ahb_out_",                                                  "north"),
]

SWAPPED = {"E", "W", "FE", "FW"}
FILL    = ("FILLER", "DECAP")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path, masters):
    name = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": None, "block": False, "inputs": set(), "outputs": set()}
        elif name is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            masters[name]["block"] = words[1] == "BLOCK"
        elif words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            if words[1] == "INPUT":
                masters[name]["inputs"].add(pin)
            elif words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                name = None


def read_masters(lef_dir, needed):
    masters = {}
    for path in sorted(lef_dir.glob("asap7sc7p5t_28_[LR]_1x_*.lef")):
        read_lef(path, masters)
    for master in sorted(needed - masters.keys()):
        path = lef_dir / f"{master}.lef"
        if not path.exists():
            raise Unreadable(f"no LEF for {master} in {lef_dir}")
        read_lef(path, masters)
    for master in needed:
        if masters.get(master, {}).get("size") is None:
            raise Unreadable(f"no SIZE for {master}")
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "routed": {}}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:2] == ["END", "DESIGN"]:
                    design["complete"] = True
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = tuple(int(words[i]) for i in (2, 3, 6, 7))
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section, body = words[0], []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
            else:
                body.append(line)
    if not design.get("complete"):
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")
    for key in ("units", "die", "components", "pins", "nets"):
        if not design.get(key):
            raise Unreadable(f"{path}: no {key.upper()}")
    return design


def parse_section(design, section, lines):
    for words in statements(lines):
        if words[0] != "-":
            raise Unreadable(f"{section}: cannot parse {' '.join(words[:6])}")
        if section == "COMPONENTS":
            parse_component(design, words)
        elif section == "PINS":
            parse_pin(design, words)
        else:
            parse_net(design, words)


def parse_component(design, words):
    name, master = words[1], words[2]
    place = None
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            i = words.index(status)
            place = (int(words[i + 2]), int(words[i + 3]), words[i + 5], status)
    design["components"][name] = (master, place)


def parse_pin(design, words):
    pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "place": None}
    i = 2
    while i < len(words):
        word = words[i]
        if word == "NET":
            pin["net"] = words[i + 1]
        elif word == "DIRECTION":
            pin["direction"] = words[i + 1]
        elif word == "USE":
            pin["use"] = words[i + 1]
        elif word == "LAYER":
            box = [int(words[i + k]) for k in (3, 4, 7, 8)]
            pin["layers"].append((words[i + 1], box))
            i += 9
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            pin["place"] = (int(words[i + 2]), int(words[i + 3]), words[i + 5])
        i += 1
    design["pins"][words[1]] = pin


def parse_net(design, words):
    name = words[1]
    connections = []
    i = 2
    while i < len(words) and words[i] == "(":
        connections.append((words[i + 1], words[i + 2]))
        i += 4
    design["nets"][name] = connections
    layers = {words[k + 1] for k in range(i, len(words) - 1)
              if words[k] in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD")}
    if layers:
        design["routed"][name] = layers


def component_box(component, masters, units):
    master, place = component
    if place is None:
        return None
    width, height = (round(value * units) for value in masters[master]["size"])
    if place[2] in SWAPPED:
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def pin_box(pin):
    x, y, orient = pin["place"]
    xl, yl, xh, yh = pin["layers"][0][1]
    turns = {"N": (xl, yl, xh, yh), "S": (-xh, -yh, -xl, -yl), "FN": (-xh, yl, -xl, yh),
             "FS": (xl, -yh, xh, -yl), "E": (yl, -xh, yh, -xl), "W": (-yh, xl, -yl, xh),
             "FE": (yl, xl, yh, xh), "FW": (-yh, -xh, -yl, -xl)}
    xl, yl, xh, yh = turns[orient]
    return (x + xl, y + yl, x + xh, y + yh)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def core_box(design, units):
    if not design["rows"]:
        raise Unreadable("no ROW statements")
    height = round(ROW_HEIGHT * units)
    boxes = []
    for row in design["rows"]:
        x, y, count, step = int(row[3]), int(row[4]), int(row[7]), int(row[11])
        boxes.append((x, y, x + count * step, y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def utilization(design, masters):
    units = design["units"]
    xl, yl, xh, yh = core_box(design, units)
    area = 0
    for component in design["components"].values():
        if component[0].startswith(FILL):
            continue
        width, height = masters[component[0]]["size"]
        area += round(width * units) * round(height * units)
    return area / ((xh - xl) * (yh - yl))


def check_utilization(placed, floorplan, masters):
    start = utilization(floorplan, masters)
    final = utilization(placed, masters)
    low, high = UTILIZATION_LIMITS
    figure = (f"floorplan {start:.1%} (target {UTILIZATION_TARGET:.0%}, "
              f"limits {low:.0%} to {high:.0%}), placed {final:.1%}")
    return low <= start <= high, figure


def check_die(design, settings):
    units = design["units"]
    xl, yl, xh, yh = design["die"]
    width, height = xh - xl, yh - yl
    site, row = round(SITE_WIDTH * units), round(ROW_HEIGHT * units)
    text = settings["flow/floorplan.tcl"]
    values = {}
    for key in ("rows", "site_width", "row_height"):
        match = re.search(rf"^\s*set\s+{key}\s+([0-9.]+)\s*$", text, re.M)
        if not match:
            raise Unreadable(f"flow/floorplan.tcl: no 'set {key}'")
        values[key] = float(match.group(1))
    problems = []
    if (xl, yl) != (0, 0):
        problems.append("origin not at 0,0")
    if width * ASPECT[1] != height * ASPECT[0]:
        problems.append("west-east is not 1.6 times north-south")
    if width % site or height % row:
        problems.append("off the site or row grid")
    if (values["site_width"], values["row_height"]) != (SITE_WIDTH, ROW_HEIGHT):
        problems.append("floorplan.tcl site or row differs")
    if round(values["rows"] * values["row_height"] * units) != height:
        problems.append(f"floorplan.tcl rows {values['rows']:.0f} do not give the height")
    figure = (f"{width / units:.3f} x {height / units:.3f} um, ratio {width / height:.4f}, "
              f"{width // site} sites x {height // row} rows")
    return not problems, "; ".join([figure] + problems)


def check_halo(design, masters):
    units = design["units"]
    halo = round(HALO * units)
    macros, cells = [], []
    for name, component in design["components"].items():
        box = component_box(component, masters, units)
        if box is None:
            continue
        (macros if masters[component[0]]["block"] else cells).append((name, box))
    closest, offenders = None, []
    for macro, (mxl, myl, mxh, myh) in macros:
        for name, (xl, yl, xh, yh) in cells:
            if yh <= myl or yl >= myh:
                continue
            gap = max(mxl - xh, xl - mxh)
            if closest is None or gap < closest:
                closest = gap
            if gap < halo:
                offenders.append(f"{name} at {gap / units:.3f} um from {macro}")
    figure = f"closest cell {closest / units:.3f} um beside a memory (at least {HALO} um)" \
        if closest is not None else "no cell beside a memory"
    if offenders:
        figure += f"; {len(offenders)} closer, first {offenders[0]}"
    return not offenders, figure


def check_pins(design):
    xl, yl, xh, yh = design["die"]
    sides, problems = {}, []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None or not pin["layers"]:
            problems.append(f"{name} unplaced")
            continue
        pxl, pyl, pxh, pyh = pin_box(pin)
        touched = {side for side, hit in (("west", pxl <= xl), ("east", pxh >= xh),
                                           ("south", pyl <= yl), ("north", pyh >= yh)) if hit}
        wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if wanted is None:
            problems.append(f"{name} has no side rule")
        elif touched != {wanted}:
            problems.append(f"{name} on {'/'.join(sorted(touched)) or 'no edge'}, not {wanted}")
        else:
            sides[wanted] = sides.get(wanted, 0) + 1

    pairs = 0
    for name, pin in design["pins"].items():
        if not name.startswith("ahb_in_") or pin["place"] is None:
            continue
        partner = design["pins"].get("ahb_out_" + name[len("ahb_in_"):])
        if partner is None or partner["place"] is None:
            problems.append(f"{name} has no placed ahb_out_ partner")
            continue
        inner, outer = pin_box(pin), pin_box(partner)
        if inner[0] + inner[2] != outer[0] + outer[2]:
            problems.append(f"{name} and its ahb_out_ partner at different x")
        pairs += 1
    counts = ", ".join(f"{side} {sides.get(side, 0)}" for side in ("west", "east", "south", "north"))
    figure = f"{counts}; {pairs} feedthrough pairs"
    if problems:
        figure += f"; {len(problems)} wrong, first {problems[0]}"
    return not problems, figure


def check_macros(design, masters):
    units = design["units"]
    xl, yl, xh, yh = design["die"]
    blocks = {name: component for name, component in design["components"].items()
              if masters[component[0]]["block"]}
    problems = [f"{name} missing" for name in MEMORIES if name not in blocks]
    problems += [f"unexpected macro {name}" for name in blocks if name not in MEMORIES]
    for name in MEMORIES:
        if name not in blocks:
            continue
        place = blocks[name][1]
        if place is None:
            problems.append(f"{name} unplaced")
            continue
        if place[2] != "FN":
            problems.append(f"{name} is {place[2]}, not MY (FN)")
        bxl, byl, bxh, byh = component_box(blocks[name], masters, units)
        if bxl < xl or byl < yl or bxh > xh or byh > yh:
            problems.append(f"{name} outside the die")
    figure = f"{len(blocks)} memories"
    if problems:
        figure += f"; {len(problems)} wrong, first {problems[0]}"
    return not problems, figure


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst != "PIN" and pin in self.master(inst)["outputs"]:
                    self.driver[net] = (inst, pin)
                elif inst == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                    self.driver[net] = ("PIN", pin)

    def master(self, inst):
        return self.masters[self.design["components"][inst][0]]

    def master_name(self, inst):
        return self.design["components"][inst][0]

    def is_buffer(self, inst):
        master = self.master(inst)
        return len(master["inputs"]) == 1 and len(master["outputs"]) == 1 and not master["block"]

    def output_net(self, inst):
        pin = next(iter(self.master(inst)["outputs"]))
        return self.net_of.get((inst, pin))

    def chain_sinks(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers."""
        sinks, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design["nets"].get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        sinks.append(("PIN", pin))
                elif pin == "SI" and self.master_name(inst).startswith("SDFH"):
                    sinks.append((inst, pin))
                elif pin in self.master(inst)["inputs"] and self.is_buffer(inst):
                    pending.append(self.output_net(inst))
        return sinks

    def source(self, net):
        """The port or cell that drives a net, past buffers."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not self.is_buffer(driver[0]):
                return driver
            pin = next(iter(self.master(driver[0])["inputs"]))
            net = self.net_of.get((driver[0], pin))
        return None


def trace_chains(netlist):
    chains, problems = [], []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = netlist.net_of.get(("PIN", port))
        flops, seen = [], set()
        while True:
            sinks = netlist.chain_sinks(net)
            if len(sinks) != 1:
                problems.append(f"chain {chain} forks or breaks after "
                                f"{flops[-1] if flops else port} ({len(sinks)} next)")
                break
            inst, pin = sinks[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {pin}")
                break
            if inst in seen:
                problems.append(f"chain {chain} loops at {inst}")
                break
            seen.add(inst)
            flops.append(inst)
            net = netlist.output_net(inst)
        chains.append(flops)
    return chains, problems


def check_scan(design, netlist):
    scan_flops = {name for name, (master, _) in design["components"].items()
                  if master.startswith("SDFH")}
    chains, problems = trace_chains(netlist)

    placed = {}
    for chain, flops in enumerate(chains):
        for flop in flops:
            if flop in placed:
                problems.append(f"{flop} on chains {placed[flop]} and {chain}")
            placed[flop] = chain
        if flops and "first_stage" in flops[-1]:
            problems.append(f"chain {chain} ends on {flops[-1]}")
    missing = scan_flops - placed.keys()
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")

    lengths = [len(flops) for flops in chains]
    balanced = lengths[:BALANCED_CHAINS]
    if min(balanced) == 0 or max(balanced) > (1 + BALANCE) * min(balanced):
        problems.append(f"chains 0-{BALANCED_CHAINS - 1} differ by more than {BALANCE:.0%}")
    figure = f"{len(scan_flops)} scan flops, chains {' '.join(map(str, lengths))}"
    if problems:
        figure += f"; {len(problems)} wrong, first {problems[0]}"
    return not problems, figure


def check_scan_enable(design, netlist):
    wrong = []
    for name, (master, _) in design["components"].items():
        if master.startswith("SDFH"):
            source = netlist.source(netlist.net_of.get((name, "SE")))
            if source != ("PIN", "scan_en"):
                wrong.append(name)
    figure = "every SE pin on scan_en" if not wrong else \
        f"{len(wrong)} SE pins not on scan_en, first {wrong[0]}"
    return not wrong, figure


def check_flops(design):
    plain = [name for name, (master, _) in design["components"].items()
             if master.startswith("DFFHQN")]
    other = [name for name, (master, _) in design["components"].items()
             if re.match(r"(ASYNC_)?DFF|DHL|DLL", master) and not master.startswith("DFFHQN")]
    stray = [name for name in other if "reset" not in name]
    figure = f"{len(plain)} plain DFFHQN, {len(other)} reset synchronizer flops"
    if stray:
        figure += f", {len(stray)} other unscanned flops, first {stray[0]}"
    return not plain and not stray, figure


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

def check_layers(design, settings):
    problems = []
    for path, text in settings.items():
        text = text.replace("\\\n", " ")
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["set_routing_layers"]:
                for option in ("-signal", "-clock"):
                    if option in words and words[words.index(option) + 1] != SIGNAL_LAYERS:
                        problems.append(f"{path}: {option} {words[words.index(option) + 1]}")
            if words[:1] == ["detailed_route"]:
                for option, layer in (("-bottom_routing_layer", "M2"), ("-top_routing_layer", "M7")):
                    if option not in words or words[words.index(option) + 1] != layer:
                        problems.append(f"{path}: detailed_route without {option} {layer}")
    for path in ("flow/place.tcl", "flow/route.tcl"):
        if path in settings and f"-signal {SIGNAL_LAYERS}" not in settings[path]:
            problems.append(f"{path}: no set_routing_layers -signal {SIGNAL_LAYERS}")

    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            problems += [f"pin {name} on {layer}" for layer, _ in pin["layers"] if layer in POWER_LAYERS]
    routed = design["routed"]
    problems += [f"net {name} on {'/'.join(sorted(layers & POWER_LAYERS))}"
                 for name, layers in routed.items() if layers & POWER_LAYERS]
    figure = f"signals on {SIGNAL_LAYERS} in {len(settings)} settings files, " + \
        (f"{len(routed)} routed nets" if routed else "no routes yet")
    if problems:
        figure += f"; {len(problems)} wrong, first {problems[0]}"
    return not problems, figure


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/tumut_cmd/place.def")
    parser.add_argument("--floorplan-def", help="default: floorplan.def beside --def")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--flow-dir", default="flow")
    args = parser.parse_args()

    def_file = Path(args.def_file)
    floorplan_file = Path(args.floorplan_def or def_file.with_name("floorplan.def"))
    settings = {}
    for name in ("floorplan.tcl", "place.tcl", "cts.tcl", "route.tcl"):
        path = Path(args.flow_dir) / name
        if path.exists():
            settings[f"flow/{name}"] = path.read_text()
        elif name in ("floorplan.tcl", "place.tcl"):
            raise Unreadable(f"{path} missing")

    placed = read_def(def_file)
    floorplan = read_def(floorplan_file)
    needed = {master for design in (placed, floorplan)
              for master, _ in design["components"].values()}
    masters = read_masters(Path(args.lef_dir), needed)
    netlist = Netlist(placed, masters)

    results = [
        ("utilization", check_utilization(placed, floorplan, masters)),
        ("die", check_die(placed, settings)),
        ("halo", check_halo(placed, masters)),
        ("pins", check_pins(placed)),
        ("memories", check_macros(placed, masters)),
        ("scan chains", check_scan(placed, netlist)),
        ("scan enable", check_scan_enable(placed, netlist)),
        ("flops", check_flops(placed)),
        ("routing layers", check_layers(placed, settings)),
    ]
    for name, (passed, figure) in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
    failed = sum(not passed for _, (passed, _) in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL read: {type(error).__name__}: {error}")
        sys.exit(2)
