#!/usr/bin/env python3
"""Lanes of an ECO layout against its start: cells, routes and the lane table.

usage: lane_compare.py START.def FINAL.def START_LANE_TABLE FINAL_LANE_TABLE [TOLERANCE_PS]
"""
import re
import sys

LANE_CELL = re.compile(r"^u_lane_out\d+\.")
LANE_PIN = re.compile(r"^port\d+_lane\d+_")


def def_sections(path):
    """Components as name -> (master, placement) and nets as name -> statement text."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            fields = text.split()
            if len(fields) < 3 or fields[0] != "-":
                raise SystemExit(f"{path}: unparsed {section} statement: {text[:80]}")
            if section == "COMPONENTS":
                placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not placed:
                    raise SystemExit(f"{path}: component {fields[1]} has no placement")
                components[fields[1]] = (fields[2], placed.groups())
            else:
                nets[fields[1]] = text
    if not components or not nets:
        raise SystemExit(f"{path}: no COMPONENTS or NETS section")
    return components, nets


def lane_nets(nets):
    """Nets with a pin on a lane cell or on a lane port."""
    found = {}
    for name, text in nets.items():
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text):
            if LANE_CELL.match(instance) or (instance == "PIN" and LANE_PIN.match(pin)):
                found[name] = text
                break
    return found


def lane_table(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(SS|FF)\s+(\d)\s+(\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s", line)
            if match:
                corner, port, lane, low, high = match.groups()
                rows[(corner, int(port), int(lane))] = (float(low), float(high))
    if len(rows) != 32:
        raise SystemExit(f"{path}: {len(rows)} lane rows, expected 32")
    return rows


def main():
    if len(sys.argv) not in (5, 6):
        raise SystemExit(__doc__)
    start_def, final_def, start_table, final_table = sys.argv[1:5]
    tolerance = float(sys.argv[5]) if len(sys.argv) == 6 else 0.5
    misses = 0

    # lane cells
    start_cells, start_nets = def_sections(start_def)
    final_cells, final_nets = def_sections(final_def)
    cells = sorted(name for name in start_cells if LANE_CELL.match(name))
    for name in cells:
        if final_cells.get(name) != start_cells[name]:
            print(f"lane cell {name}: {start_cells[name]} became {final_cells.get(name)}")
            misses += 1
    added = sorted(name for name in final_cells if LANE_CELL.match(name) and name not in start_cells)
    for name in added:
        print(f"lane cell {name}: added")
        misses += 1

    # lane routes
    start_lane_nets = lane_nets(start_nets)
    final_lane_nets = lane_nets(final_nets)
    for name in sorted(set(start_lane_nets) | set(final_lane_nets)):
        if start_lane_nets.get(name) != final_lane_nets.get(name):
            print(f"lane net {name}: connections or wires changed")
            misses += 1
    print(f"lanes: {len(cells)} cells and {len(start_lane_nets)} nets compared")

    # lane table
    start_rows = lane_table(start_table)
    final_rows = lane_table(final_table)
    worst = 0.0
    for key in sorted(start_rows):
        for index, edge in enumerate(("min", "max")):
            difference = final_rows[key][index] - start_rows[key][index]
            worst = max(worst, abs(difference))
            if abs(difference) > tolerance:
                corner, port, lane = key
                print(f"lane table {corner} port {port} lane {lane} {edge}: {start_rows[key][index]:+.1f} "
                      f"became {final_rows[key][index]:+.1f} ps, miss")
                misses += 1
    print(f"lane table: 32 rows compared, largest change {worst:.1f} ps against {tolerance:.1f} ps")

    if misses:
        print(f"LANES CHANGED: {misses} misses")
        sys.exit(1)
    print("LANES UNCHANGED")


if __name__ == "__main__":
    main()
