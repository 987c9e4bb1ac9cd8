#!/usr/bin/env python3
# ==============================================================
# unit_area.py
# Cells and registers by unit from a synthesis report
# ==============================================================
"""Roll the by-module cell report of a unit-area synthesis up to the
instances below the top and print them as a reStructuredText table."""

import argparse
import re
import sys

HEADER = re.compile(r"^=== (.+) ===$")
CELLS = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+cells$")
CELL = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_\S+)$")
SUBMODULE = re.compile(r"^\s+(\d+)\s+-\s{3}(\S+)$")
IGNORED = re.compile(r"^\s+(\d+\s+-\s+(ports|port bits|submodules)|Chip area|of which)")

REGISTER_PREFIXES = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
BUFFER_PREFIXES = ("BUF", "TIE")


def parse(path):
    modules = {}
    name = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            match = HEADER.match(line)
            if match:
                name = match.group(1)
                if name == "design hierarchy":
                    break
                modules[name] = {"cells": 0, "registers": 0, "gates": 0, "buffers": 0,
                                 "area": 0.0, "children": {}}
                continue
            if name is None or not line.strip():
                continue
            entry = modules[name]
            match = CELL.match(line)
            if match:
                count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
                entry["cells"] += count
                entry["area"] += area
                if cell.startswith(REGISTER_PREFIXES):
                    entry["registers"] += count
                elif cell.startswith("ICG"):
                    entry["gates"] += count
                elif cell.startswith(BUFFER_PREFIXES):
                    entry["buffers"] += count
                continue
            match = SUBMODULE.match(line)
            if match:
                entry["children"][match.group(2)] = int(match.group(1))
                continue
            if CELLS.match(line) or IGNORED.match(line):
                continue
            if re.match(r"^\s+\d+\s+[\d.]+\s+\S+$", line):
                # a macro or a cell of another library: counted as a cell
                count, area = line.split()[:2]
                entry["cells"] += int(count)
                entry["area"] += float(area)
                continue
            sys.exit(f"unit_area: unparsed line in {path}: {line!r}")
    if not modules:
        sys.exit(f"unit_area: no module in {path}")
    return modules


def rolled(modules, name, seen=()):
    if name not in modules:
        sys.exit(f"unit_area: module {name} is listed but has no section")
    if name in seen:
        sys.exit(f"unit_area: module {name} contains itself")
    entry = modules[name]
    total = {key: entry[key] for key in ("cells", "registers", "gates", "buffers", "area")}
    for child, count in entry["children"].items():
        sub = rolled(modules, child, seen + (name,))
        for key in total:
            total[key] += count * sub[key]
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--top", required=True)
    parser.add_argument("--group", action="append", default=[],
                        help="NAME=PATTERN: add modules matching the regular expression into one row")
    args = parser.parse_args()

    modules = parse(args.report)
    top = modules.get(args.top)
    if top is None:
        sys.exit(f"unit_area: no section for the top {args.top}")

    groups = [(spec.split("=", 1)[0], re.compile(spec.split("=", 1)[1])) for spec in args.group]
    rows = {}
    for child, count in top["children"].items():
        base = re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", child)
        label = next((name for name, pattern in groups if pattern.fullmatch(base)), base)
        total = rolled(modules, child)
        row = rows.setdefault(label, {"instances": 0, "cells": 0, "registers": 0,
                                      "gates": 0, "buffers": 0, "area": 0.0})
        row["instances"] += count
        for key in ("cells", "registers", "gates", "buffers", "area"):
            row[key] += count * total[key]
    own = {key: top[key] for key in ("cells", "registers", "gates", "buffers", "area")}
    own["instances"] = 1
    rows[f"{args.top} (own logic)"] = own

    grand = rolled(modules, args.top)
    ordered = sorted(rows.items(), key=lambda item: -item[1]["cells"])
    width = max(len(name) for name in rows) + 2
    rule = "=" * width + "  =========  ========  =========  =====  =======  ========="
    print(rule)
    print(f"{'Unit':<{width}}  {'Instances':>9}  {'Cells':>8}  {'Registers':>9}  {'Gates':>5}  {'Buffers':>7}  {'Area um2':>9}")
    print(rule)
    for name, row in ordered:
        print(f"{name:<{width}}  {row['instances']:>9}  {row['cells']:>8,}  {row['registers']:>9,}  "
              f"{row['gates']:>5}  {row['buffers']:>7}  {row['area']:>9.1f}")
    print(f"{'total':<{width}}  {'':>9}  {grand['cells']:>8,}  {grand['registers']:>9,}  "
          f"{grand['gates']:>5}  {grand['buffers']:>7}  {grand['area']:>9.1f}")
    print(rule)


if __name__ == "__main__":
    main()
