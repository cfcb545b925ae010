#!/usr/bin/env python3
"""Check the hand-off LEF: check_abstract.py BLOCK.lef STRAPS.txt NETLIST.v; exits 1 on a fault.

Lists the signal pins by edge and layer, and checks that every port has a pin
on the block's edge, that obstructions and pins close Metal1 to Metal5 over
the whole block, and that every supply strap on Metal5 and TopMetal1 is a pin.
"""

import re
import sys
from collections import defaultdict

import klayout.db as db

DBU = 1000
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLIES = ("VDD", "VSS")


def box(corners):
    return db.Box(*(round(float(value) * DBU) for value in corners))


def read_lef(path):
    size = None
    pins = {}
    obstructions = defaultdict(db.Region)
    pin = None
    in_obs = False
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = box(("0", "0", words[1], words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": None, "shapes": defaultdict(db.Region)}
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shape = box(words[1:5])
            if in_obs:
                obstructions[layer].insert(shape)
            elif pin:
                pins[pin]["shapes"][layer].insert(shape)
    return size, pins, obstructions


def read_ports(path):
    ports = []
    with open(path) as lines:
        for line in lines:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports.append(name)
                else:
                    step = 1 if int(high) >= int(low) else -1
                    ports.extend(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
            elif ports and re.match(r"\s*(wire|\w+\s+\S+\s*\()", line):
                break
    return ports


def buses(names):
    """Collapse bus bits: rxs_data[0] .. rxs_data[111] becomes rxs_data[111:0]."""
    bits = defaultdict(list)
    single = []
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            bits[match.group(1)].append(int(match.group(2)))
        else:
            single.append(name)
    words = single + [f"{base}[{max(found)}:{min(found)}]" if len(found) > 1 else f"{base}[{found[0]}]"
                      for base, found in bits.items()]
    return sorted(words)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_abstract.py BLOCK.lef STRAPS.txt NETLIST.v")
    lef_path, straps_path, netlist_path = sys.argv[1:]
    faults = []
    size, pins, obstructions = read_lef(lef_path)
    if size is None:
        sys.exit(f"abstract: {lef_path} has no SIZE")
    die = db.Region(size)

    # every port a pin, every pin a port
    ports = read_ports(netlist_path)
    if not ports:
        faults.append(f"no ports in {netlist_path}")
    signals = [name for name in pins if name not in SUPPLIES]
    for name in sorted(set(ports) - set(signals)):
        faults.append(f"port {name} has no pin")
    for name in sorted(set(signals) - set(ports)):
        faults.append(f"pin {name} is no port")

    # signal pins on the edges
    edges = defaultdict(list)
    for name in signals:
        shapes = pins[name]["shapes"]
        layers = [layer for layer, region in shapes.items() if not region.is_empty()]
        if len(layers) != 1:
            faults.append(f"pin {name} has shapes on {layers or 'no layer'}")
            continue
        bounds = shapes[layers[0]].bbox()
        touched = [edge for edge, touches in (
            ("west", bounds.left == size.left), ("east", bounds.right == size.right),
            ("south", bounds.bottom == size.bottom), ("north", bounds.top == size.top)) if touches]
        if len(touched) != 1:
            faults.append(f"pin {name} touches {touched or 'no edge'}")
            continue
        edges[(touched[0], layers[0])].append(name)

    print(f"{lef_path}: {size.width() / DBU:g} x {size.height() / DBU:g} um, {len(signals)} signal pins")
    print()
    print(f"{'edge':6} {'layer':7} {'pins':>5}  ports")
    for (edge, layer), names in sorted(edges.items()):
        print(f"{edge:6} {layer:7} {len(names):5}  {' '.join(buses(names))}")
    print()

    # obstructions and pins close the routing layers
    for layer in ROUTING_LAYERS:
        closed = obstructions[layer].dup()
        for name in pins:
            closed += pins[name]["shapes"][layer]
        open_area = die - closed
        if not open_area.is_empty():
            faults.append(f"{layer} is open over {open_area.area() / DBU / DBU:.3f} um2, first at {open_area.bbox()}")
        print(f"{layer:9} obstruction {obstructions[layer].area() / DBU / DBU:12.1f} um2 of {die.area() / DBU / DBU:.1f}, open {open_area.area() / DBU / DBU:.3f} um2")
    if not obstructions["TopMetal1"].is_empty():
        faults.append("TopMetal1 is obstructed, over the supply pins")

    # supply straps are pins of their own net
    straps = defaultdict(db.Region)
    for line in open(straps_path):
        net, layer, *corners = line.split()
        straps[(net, layer)].insert(box(corners))
    for net in SUPPLIES:
        if net not in pins:
            faults.append(f"no supply pin {net}")
            continue
        for layer in ("TopMetal1", "Metal5"):
            if straps[(net, layer)].is_empty():
                faults.append(f"no {net} strap on {layer} in {straps_path}")
            uncovered = straps[(net, layer)] - pins[net]["shapes"][layer]
            if not uncovered.is_empty():
                faults.append(f"{net} straps on {layer} outside its pin, first at {uncovered.bbox()}")
            print(f"{net} {layer:9} {pins[net]['shapes'][layer].count():5} shapes, "
                  f"{pins[net]['shapes'][layer].area() / DBU / DBU:10.1f} um2")

    print()
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"abstract: {'passed' if not faults else f'{len(faults)} faults'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
