#!/usr/bin/env python3
"""Prints per-unit resource counts from yosys stat files as Markdown tables."""

import argparse
import re
import sys

COLUMNS = ["MULT18X18D", "DP16KD", "LUT4", "CCU2C", "TRELLIS_DPR16X4", "LUT sites", "TRELLIS_FF"]
DEVICE = {"MULT18X18D": 156, "DP16KD": 208, "LUT sites": 83640, "TRELLIS_FF": 83640}

HEADER_LINES = [
    r"\d+\. Printing statistics\.",
    r"\+-+Local Count, excluding submodules\.",
    r"\|",
]
TOTAL_LINE = re.compile(r"(\d+) (wires|wire bits|public wires|public wire bits|ports|port bits|"
                        r"memories|memory bits|processes|cells)")
CELL_LINE = re.compile(r"(\d+) +(\S+)")


def fail(message):
    print(f"resource_table: {message}", file=sys.stderr)
    sys.exit(1)


def parse_stat(path, unit):
    """Returns the cell counts of the one module in a flattened stat report."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(str(error))

    modules = []
    cells = None
    total = None
    in_cells = False
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        where = f"{path}:{number}"
        if not line:
            in_cells = False
            continue

        heading = re.fullmatch(r"=== (.+) ===", line)
        if heading:
            modules.append(heading.group(1))
            continue
        if any(re.fullmatch(pattern, line) for pattern in HEADER_LINES):
            continue

        match = TOTAL_LINE.fullmatch(line)
        if match and not in_cells:
            if match.group(2) == "cells":
                if total is not None:
                    fail(f"{where}: a second cell total")
                total = int(match.group(1))
                cells = {}
                in_cells = True
            continue

        match = CELL_LINE.fullmatch(line)
        if match and in_cells:
            cells[match.group(2)] = cells.get(match.group(2), 0) + int(match.group(1))
            continue

        fail(f"{where}: cannot parse '{line}'")

    # The design must be flat, or the counts of submodules would be missed
    if modules != [unit]:
        fail(f"{path}: expected the single module {unit}, found {modules or 'none'}")
    if total is None:
        fail(f"{path}: no cell total")
    if sum(cells.values()) != total:
        fail(f"{path}: cell lines add up to {sum(cells.values())}, not to the total {total}")

    # A carry cell takes two LUT sites, a 16x4 distributed RAM six
    cells["LUT sites"] = (cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0)
                          + 6 * cells.get("TRELLIS_DPR16X4", 0))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rows", nargs="+", metavar="UNIT:P:INSTANCES:STAT")
    parser.add_argument("--fit", action="store_true",
                        help="fail if the sum over the rows exceeds the device")
    args = parser.parse_args()

    tables = {}
    for row in args.rows:
        fields = row.split(":", 3)
        if len(fields) != 4 or not fields[1].isdigit() or not fields[2].isdigit():
            fail(f"bad row '{row}'")
        unit, p, instances, path = fields
        cells = parse_stat(path, unit)
        tables.setdefault(int(p), []).append((unit, int(instances), cells))

    over = []
    for p, rows in sorted(tables.items()):
        print(f"P={p}, counts per instance\n")
        print("| Unit | Instances | " + " | ".join(COLUMNS) + " |")
        print("|---|---:|" + "---:|" * len(COLUMNS))
        for unit, instances, cells in rows:
            figures = " | ".join(f"{cells.get(name, 0):,}" for name in COLUMNS)
            print(f"| {unit} | {instances} | {figures} |")

        # Sum over instances of the units below the top
        units = [(instances, cells) for unit, instances, cells in rows if unit != "comb_top"]
        if len(units) > 1:
            figures = " | ".join(f"{sum(count * cells.get(name, 0) for count, cells in units):,}"
                                 for name in COLUMNS)
            print(f"| sum of units | | {figures} |")
        print()

        for name, limit in DEVICE.items():
            used = sum(count * cells.get(name, 0) for unit, count, cells in rows)
            if args.fit and used > limit:
                over.append(f"P={p} needs {used} {name} against the device's {limit}")

    if over:
        fail("; ".join(over))


if __name__ == "__main__":
    main()
