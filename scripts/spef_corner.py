#!/usr/bin/env python3
"""Scale the capacitances of a nominal SPEF to a corner: spef_corner.py IN OUT FACTOR."""

import os
import sys


def scale(text, factor):
    return f"{float(text) * factor:.6g}"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_corner.py IN OUT FACTOR")
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

    nets = 0
    in_caps = False
    with open(source) as lines, open(target + ".tmp", "w") as out:
        for line in lines:
            if line.startswith("*C_UNIT"):
                if line.split()[1:] != ["1", "PF"]:
                    sys.exit(f"spef_corner: {source} has {line.strip()}, expected 1 PF")
            elif line.startswith("*D_NET"):
                fields = line.split()
                fields[2] = scale(fields[2], factor)
                line = " ".join(fields) + "\n"
                nets += 1
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*"):
                in_caps = False
            elif in_caps:
                fields = line.split()
                if len(fields) in (3, 4):
                    fields[-1] = scale(fields[-1], factor)
                    line = " ".join(fields) + "\n"
            out.write(line)
    if nets == 0:
        sys.exit(f"spef_corner: {source} has no nets")
    os.replace(target + ".tmp", target)
    print(f"{target}: {nets} nets, capacitance x {factor}")


if __name__ == "__main__":
    main()
