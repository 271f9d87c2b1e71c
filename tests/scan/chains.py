#!/usr/bin/env python3
# ============================================================================
# chains.py : scan chain lengths and polarity from a netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(L|R|SL)$")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)")


class Broken(Exception):
    pass


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path, top):
    """Instances as {name: (master, {pin: net})}, with assign aliases merged."""
    text = Path(path).read_text()
    start = text.find(f"module {top} ")
    if start < 0:
        start = text.find(f"module {top}(")
    if start < 0:
        raise Broken(f"{path} holds no module {top}")
    body = text[text.find(";", start) + 1:text.find("endmodule", start)]

    instances, alias = {}, {}

    def root(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if keyword == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            left, right = root(net_name(left)), root(net_name(right))
            if left != right:
                alias[left] = right
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise Broken(f"unparsed statement in {path}: '{statement[:80]}'")
        master, name, connections = match.groups()
        instances[net_name(name)] = (master, {pin: net_name(net) for pin, net in PIN.findall(connections)})

    for master, pins in instances.values():
        for pin, net in pins.items():
            pins[pin] = root(net)
    return instances, root


def trace(instances, root):
    """(length, inverters, first flop, last flop) for each chain."""
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads.setdefault(net, []).append((name, pin))

    chains = []
    used = set()
    for chain in range(CHAINS):
        net = root(f"scan_in[{chain}]")
        end = root(f"scan_out[{chain}]")
        flops, inverters, order = 0, 0, []
        while True:
            # Follow buffers and inverters from this net to the next scan input
            found, stack, seen = [], [(net, 0)], set()
            while stack:
                current, inverted = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current == end:
                    found.append(("port", inverted))
                for name, pin in loads.get(current, []):
                    master, pins = instances[name]
                    if pin == "SI" and SCAN_FLOP.match(master):
                        found.append((name, inverted))
                    elif pin == "A" and "Y" in pins and BUFFER.match(master):
                        stack.append((pins["Y"], inverted))
                    elif pin == "A" and "Y" in pins and INVERTER.match(master):
                        stack.append((pins["Y"], inverted + 1))
            if len(found) != 1:
                where = order[-1] if order else f"scan_in[{chain}]"
                targets = ", ".join(name for name, _ in found) or "nothing"
                raise Broken(f"chain {chain} after {where} ({flops} flops) reaches {targets}")
            name, inverted = found[0]
            inverters += inverted
            if name == "port":
                break
            if name in used:
                raise Broken(f"chain {chain} passes {name} a second time")
            used.add(name)
            order.append(name)
            flops += 1
            net = instances[name][1].get("QN")
            if net is None:
                raise Broken(f"{name} of chain {chain} has no QN connection")
        if flops == 0:
            raise Broken(f"chain {chain} holds no scan flop")
        chains.append((flops, inverters, order[0], order[-1]))

    unchained = [name for name, (master, _) in instances.items()
                 if SCAN_FLOP.match(master) and name not in used]
    return chains, unchained


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tumut_cmd")
    parser.add_argument("--plusargs", required=True, help="file for the testbench's chain arguments")
    options = parser.parse_args()

    try:
        instances, root = read_netlist(options.netlist, options.top)
        chains, unchained = trace(instances, root)
    except (OSError, Broken) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    arguments = []
    for chain, (flops, inverters, first, last) in enumerate(chains):
        inverts = (flops + inverters) % 2
        arguments += [f"+chain_length_{chain}={flops}", f"+chain_inverts_{chain}={inverts}"]
        print(f"note: scan chain {chain}: {flops} flops and {inverters} inverters, "
              f"{'inverting' if inverts else 'not inverting'}, from {first} to {last}")

    others = sum(1 for master, _ in instances.values() if re.match(r"^(DFF|DHL|DLL)", master))
    print(f"note: scan chains: read {options.netlist}, {len(instances):,} instances; "
          f"{others} flops and latches of other kinds are on no chain")
    if unchained:
        print(f"FAIL scan chains: {len(unchained)} scan flops are on no chain, first {unchained[0]}")
        return 1
    print(f"PASS scan chains: {sum(flops for flops, *_ in chains):,} scan flops, all on the eight chains")
    Path(options.plusargs).write_text("\n".join(arguments) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
