#!/usr/bin/env python3
# ============================================================================
# check_column_pins.py : the column's pins add no metal to the blocks
# ============================================================================
"""Usage: check_column_pins.py COLUMN_DEF BLOCK_DEF

Each column pin is a block pin at the column's edge, run on inward by REACH
along its track, and its port's wire lies inside it. For every column port
this reads the column DEF's pin, net and wire, and the block pin and the
block's own wires of that net from the block's DEF. It fails on a pin that
leaves its block pin by more than REACH or elsewhere than inward, on a wire
outside its pin, on a port joined to no block pin, and on a line of the
sections it reads that it does not understand. It also counts the pins whose
run-on part goes past the block's own metal of the net.
"""

import re
import sys
from pathlib import Path

REACH = 4

# Default wire half-widths in DEF units (1000 a micron) of the pin layers
HALF_WIDTH = {"M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16}


def section(text, name):
    match = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        sys.exit(f"check_column_pins: no {name} section")
    return [entry.strip() for entry in re.split(r";\s*$", match[1], flags=re.M) if entry.strip()]


def units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match or match[1] != "1000":
        sys.exit("check_column_pins: the DEF's unit is not 1000 a micron")


def pins(text):
    """{pin name: (net, layer, (x0, y0, x1, y1))} of the PINS section."""
    result = {}
    for entry in section(text, "PINS"):
        head = re.match(r"- (\S+) \+ NET (\S+)", entry)
        if not head:
            sys.exit(f"check_column_pins: unread pin entry: {entry[:80]}")
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        if len(layers) != 1 or not place or place[3] != "N":
            sys.exit(f"check_column_pins: pin {head[1]} is not one unrotated shape")
        layer, x0, y0, x1, y1 = layers[0]
        px, py = int(place[1]), int(place[2])
        result[head[1]] = (head[2], layer, (px + int(x0), py + int(y0), px + int(x1), py + int(y1)))
    return result


def nets(text):
    """{net name: entry text} of the NETS section."""
    result = {}
    for entry in section(text, "NETS"):
        head = re.match(r"- (\S+)", entry)
        if not head:
            sys.exit(f"check_column_pins: unread net entry: {entry[:80]}")
        result[head[1]] = entry
    return result


def wires(entry):
    """[(layer, box)] of the straight routed segments of one net's entry."""
    boxes = []
    routing = entry.split("+ ROUTED ", 1)
    if len(routing) < 2:
        return boxes
    body = re.split(r"\s\+\s", routing[1])[0]
    for path in re.split(r"\s+NEW\s+", body):
        tokens = path.split()
        if not tokens or not re.fullmatch(r"M\d", tokens[0]):
            sys.exit(f"check_column_pins: unread wire: {path[:80]}")
        layer = tokens[0]
        half = int(tokens[1]) // 2 if tokens[1:2] and tokens[1].isdigit() else HALF_WIDTH.get(layer)
        rest = re.sub(r"^\S+(\s+\d+)?\s*", "", path)
        last = None
        for item in re.finditer(r"\( (\S+) (\S+)(?: (\d+))? \)|RECT \([^)]*\)|MASK \d+|[A-Za-z_][\w\[\]]*", rest):
            if not item[0].startswith("("):
                continue                     # a via, a patch or a mask: no straight wire
            x = last[0] if item[1] == "*" else int(item[1])
            y = last[1] if item[2] == "*" else int(item[2])
            extension = int(item[3]) if item[3] else half
            if last is not None and half is not None:
                ends = sorted([(last[0], last[1], last[2]), (x, y, extension)])
                (xa, ya, ea), (xb, yb, eb) = ends
                if xa == xb:
                    boxes.append((layer, (xa - half, ya - ea, xa + half, yb + eb)))
                else:
                    boxes.append((layer, (xa - ea, ya - half, xb + eb, ya + half)))
            last = (x, y, extension)
        leftover = re.sub(r"\( \S+ \S+(?: \d+)? \)|RECT \([^)]*\)|MASK \d+|[A-Za-z_][\w\[\]]*", "", rest)
        if leftover.strip():
            sys.exit(f"check_column_pins: unread part of a wire: {leftover.strip()[:80]}")
    return boxes


def components(text):
    """{instance: (x, y, orientation)} of the COMPONENTS section."""
    result = {}
    for entry in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match:
            sys.exit(f"check_column_pins: unread component: {entry[:80]}")
        result[match[1]] = (int(match[3]), int(match[4]), match[5])
    return result


def die_size(text):
    match = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not match:
        sys.exit("check_column_pins: the DEF's die does not start at the origin")
    return int(match[1]), int(match[2])


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def covered(box, shapes):
    """Whether the union of shapes covers box, by cutting box along their edges."""
    xs = sorted({box[0], box[2]} | {v for s in shapes for v in (s[0], s[2]) if box[0] < v < box[2]})
    ys = sorted({box[1], box[3]} | {v for s in shapes for v in (s[1], s[3]) if box[1] < v < box[3]})
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            if not any(inside((xa, ya, xb, yb), shape) for shape in shapes):
                return False
    return True


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    column = Path(sys.argv[1]).read_text()
    block = Path(sys.argv[2]).read_text()
    units(column)
    units(block)
    placed = components(column)
    column_nets = nets(column)
    block_pins = pins(block)
    block_nets = nets(block)

    checked = 0
    beyond = 0
    failures = []
    for name, (net, layer, box) in sorted(pins(column).items()):
        entry = column_nets.get(net, "")
        joined = re.findall(r"\( (?!PIN )(\S+) (\S+) \)", entry.split(" + ")[0])
        if len(joined) != 1:
            failures.append(f"{name}: joined to {len(joined)} block pins, not one")
            continue
        instance, port = joined[0]
        if instance not in placed or placed[instance][2] != "N" or port not in block_pins:
            failures.append(f"{name}: {instance}/{port} is not an unrotated block pin")
            continue
        ox, oy, _ = placed[instance]
        block_net, block_layer, pin = block_pins[port]
        pin = (pin[0] + ox, pin[1] + oy, pin[2] + ox, pin[3] + oy)
        checked += 1
        if block_layer != layer:
            failures.append(f"{name}: on {layer}, its block pin {port} on {block_layer}")
            continue

        # The pin may pass the block pin only at its inner end, by REACH
        die = (0, 0) + die_size(column)
        inner = [pin[0], pin[1], pin[2], pin[3]]
        if pin[1] <= die[1] and box[1] == pin[1]:
            inner[3] += REACH
        elif pin[3] >= die[3] and box[3] == pin[3]:
            inner[1] -= REACH
        elif pin[0] <= die[0] and box[0] == pin[0]:
            inner[2] += REACH
        elif pin[2] >= die[2] and box[2] == pin[2]:
            inner[0] -= REACH
        else:
            failures.append(f"{name}: block pin {port} {pin} does not meet the column's edge with the column pin")
            continue
        if box != tuple(inner):
            failures.append(f"{name}: {box} is not block pin {port} {pin} run on inward by {REACH}")
            continue

        port_wires = wires(entry)
        if not port_wires or any(wire_layer != layer or not inside(wire, box) for wire_layer, wire in port_wires):
            failures.append(f"{name}: its wire does not lie on {layer} inside its pin {box}")
            continue

        same_net = [(pin_box[0] + ox, pin_box[1] + oy, pin_box[2] + ox, pin_box[3] + oy)
                    for wire_layer, pin_box in wires(block_nets.get(block_net, "")) if wire_layer == layer]
        if not covered(box, [pin] + same_net):
            beyond += 1

    for failure in failures[:20]:
        print(f"check_column_pins: FAIL {failure}")
    if failures or not checked:
        print(f"check_column_pins: FAIL, {len(failures)} of {checked} column pins")
        sys.exit(1)
    print(f"check_column_pins: PASS, all {checked} column pins are their block pins run on by {REACH} nm, "
          f"with their wires inside; {beyond} of them pass the block's own metal of the net")


if __name__ == "__main__":
    main()
