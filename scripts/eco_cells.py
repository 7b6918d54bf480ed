#!/usr/bin/env python3
"""Cells that an ECO added, as boxes in um for the layout picture.

usage: eco_cells.py START.def FINAL.def OUT.txt
"""
import re
import sys


def components(path):
    found = {}
    units = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    units = int(match.group(1))
            match = re.match(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name, master, x, y = match.groups()
                found[name] = (master, int(x), int(y))
    if units is None or not found:
        raise SystemExit(f"{path}: no units or no placed components")
    return units, found


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    _, start = components(sys.argv[1])
    units, final = components(sys.argv[2])
    added = sorted(name for name in final if name not in start and not name.startswith("FILLER_"))
    if not added:
        raise SystemExit("no added cell found")
    with open(sys.argv[3], "w") as out:
        for name in added:
            master, x, y = final[name]
            out.write(f"{x / units:.3f} {y / units:.3f} {name} {master}\n")
    print(f"eco cells: {len(added)} added")


if __name__ == "__main__":
    main()
