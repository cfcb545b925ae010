#!/usr/bin/env python3
"""Set the hand-off views' port timing beside the routed block's: handoff_compare.py CHECK_DIR.

Reads the figures that read_back.tcl wrote for each side, mode and corner, and
the timing views beside CHECK_DIR, and prints reStructuredText tables. Exits 1
when a figure or a file is missing, when a view lacks arcs of one of its mode's
clocks, or when the two sides do not constrain the same port paths.
"""

import re
import sys
from collections import Counter
from pathlib import Path

DESIGN = "jijiga_fbc"
MODES = {"func": ["core_clk", "rx_clk", "tx_clk", "cfg_clk"], "shift": ["core_clk"]}
CORNERS = ["slow", "fast"]
CHECKS = {("max", "in"): "setup, inputs", ("max", "out"): "setup, outputs",
          ("min", "in"): "hold, inputs", ("min", "out"): "hold, outputs"}
# A difference is marked when it passes both bounds.
MARK_NS = 0.02
MARK_SHARE = 0.03


def read_figures(path, faults):
    if not path.exists():
        faults.append(f"{path} is missing")
        return {}, []
    ports = {}
    insertion = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "insertion":
            insertion.append(fields[1:])
        elif len(fields) == 6:
            interface, corner, delay, direction, slack, end = fields
            ports[(interface, corner, delay, direction)] = (slack, end)
        elif line.strip():
            faults.append(f"{path}: unreadable line {line!r}")
    return ports, insertion


def view_arcs(path, faults):
    if not path.exists():
        faults.append(f"{path} is missing")
        return Counter()
    return Counter(re.findall(r'related_pin\s*:\s*"?([^";\s]+)', path.read_text()))


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: handoff_compare.py CHECK_DIR")
    check = Path(sys.argv[1])
    faults = []
    rows = []
    marked = []
    insertion_rows = []
    arc_rows = []

    for mode, clocks in MODES.items():
        for corner in CORNERS:
            block, insertion = read_figures(check / f"block_{mode}_{corner}.tsv", faults)
            model, _ = read_figures(check / f"model_{mode}_{corner}.tsv", faults)
            if not block and not model:
                continue
            for key in sorted(set(block) | set(model), key=lambda key: (key[0], key[2] == "min", key[3])):
                interface, _, delay, direction = key
                ours = block.get(key, ("missing", ""))[0]
                theirs = model.get(key, ("missing", ""))[0]
                if "missing" in (ours, theirs) or (ours == "none") != (theirs == "none"):
                    faults.append(f"{interface} {CHECKS[(delay, direction)]} at {corner}: block {ours}, model {theirs}")
                    rows.append([interface, corner, CHECKS[(delay, direction)], ours, theirs, "-"])
                    continue
                if ours == "none":
                    continue
                difference = float(theirs) - float(ours)
                label = f"{difference:+.3f}"
                if abs(difference) > MARK_NS and abs(difference) > MARK_SHARE * abs(float(ours)):
                    label += " (a)"
                    marked.append(f"{interface}, {CHECKS[(delay, direction)]}, {corner}: block ends at "
                                  f"{block[key][1]}, model at {model[key][1]}")
                rows.append([interface, corner, CHECKS[(delay, direction)], ours, theirs, label])
            if mode == "func":
                for _, clock, count, low, mean, high in insertion:
                    insertion_rows.append([f"``{clock}``", corner, count, low, mean, high])

            arcs = view_arcs(check.parent / f"{DESIGN}_{mode}_{corner}.lib", faults)
            for clock in clocks:
                if arcs[clock] == 0:
                    faults.append(f"view {mode} {corner} has no arc related to {clock}")
            arc_rows.append([mode, corner] + [str(arcs[clock]) if clock in clocks else "-" for clock in MODES["func"]])

    lines = ["Port timing, worst slack in ns", "", *table(
        ["Interface", "Corner", "Check", "Block", "Model", "Difference"], rows), ""]
    if marked:
        lines.append("(a) differs by more than a few percent; worst endpoints:")
        lines.append("")
        lines.extend(f"* {entry}" for entry in marked)
        lines.append("")
    lines += ["Clock insertion at the registers, routed block, func mode, in ns", "", *table(
        ["Clock", "Corner", "Registers", "Least", "Mean", "Most"], insertion_rows), ""]
    lines += ["Timing arcs in each view, by related clock pin", "", *table(
        ["Mode", "Corner"] + [f"``{clock}``" for clock in MODES["func"]], arc_rows), ""]
    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append(f"handoff_compare: {'passed' if not faults else f'{len(faults)} faults'}")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
