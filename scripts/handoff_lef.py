#!/usr/bin/env python3
"""Turn the router's whole-layer abstract into the hand-off LEF.

handoff_lef.py RAW.lef STRAPS.txt OUT.lef

The router closes every occupied layer over the whole block, TopMetal1 too,
where it then covers the supply pins. TopMetal1 holds nothing but the supply
straps, so its obstruction is dropped. The Metal5 straps over the memories
join the supply pins, and the Metal5 obstruction is cut back around them.
"""

import re
import sys

import klayout.db as db

DBU = 1000


def box(x1, y1, x2, y2):
    return db.Box(round(float(x1) * DBU), round(float(y1) * DBU), round(float(x2) * DBU), round(float(y2) * DBU))


def microns(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def rect_line(b, indent):
    return f"{indent}RECT  {microns(b.left)} {microns(b.bottom)} {microns(b.right)} {microns(b.top)} ;"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_lef.py RAW.lef STRAPS.txt OUT.lef")
    raw_path, straps_path, out_path = sys.argv[1:]
    lines = open(raw_path).read().splitlines()

    size = next((re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line) for line in lines if re.match(r"\s*SIZE\s", line)), None)
    if not size:
        sys.exit(f"handoff_lef: {raw_path} has no SIZE")
    die = box(0, 0, size.group(1), size.group(2))

    straps = {}
    for line in open(straps_path):
        net, layer, *corners = line.split()
        straps.setdefault((net, layer), db.Region()).insert(box(*corners))
    for net in ("VDD", "VSS"):
        for layer in ("Metal5", "TopMetal1"):
            if (net, layer) not in straps:
                sys.exit(f"handoff_lef: {straps_path} has no {net} strap on {layer}")
    metal5_straps = straps[("VDD", "Metal5")] + straps[("VSS", "Metal5")]

    out = []
    index = 0
    seen_obs = False
    while index < len(lines):
        line = lines[index]
        pin = re.match(r"\s*PIN\s+(VDD|VSS)\s*$", line)
        if pin:
            # supply pin: the router's ports, then the Metal5 straps as one more port
            net = pin.group(1)
            while not re.match(rf"\s*END\s+{net}\s*$", lines[index]):
                out.append(lines[index])
                index += 1
            out.append("    PORT")
            out.append("      LAYER Metal5 ;")
            out.extend(rect_line(shape.bbox(), "        ") for shape in straps[(net, "Metal5")].merged().each())
            out.append("    END")
            out.append(lines[index])
            index += 1
            continue
        if re.match(r"\s*OBS\s*$", line):
            seen_obs = True
            out.append(line)
            index += 1
            layer = None
            while not re.match(r"\s*END\s*$", lines[index]):
                entry = lines[index]
                named = re.match(r"\s*LAYER\s+(\S+)", entry)
                if named:
                    layer = named.group(1)
                    if layer == "Metal5":
                        out.append(entry)
                        free = db.Region(die) - metal5_straps
                        for shape in free.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
                            out.append(rect_line(shape.bbox(), "     "))
                    elif layer != "TopMetal1":
                        out.append(entry)
                elif layer not in ("Metal5", "TopMetal1"):
                    out.append(entry)
                index += 1
            out.append(lines[index])
            index += 1
            continue
        out.append(line)
        index += 1
    if not seen_obs:
        sys.exit(f"handoff_lef: {raw_path} has no OBS")

    with open(out_path, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
