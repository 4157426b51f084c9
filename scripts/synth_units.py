#!/usr/bin/env python3
"""Cells and standard-cell area by top-level unit from Yosys statistics.

usage: synth_units.py NAME=SYNTH_STAT [NAME=SYNTH_STAT ...]

Each SYNTH_STAT is the synth_stat.txt that the flow's synthesis writes. The table is
printed in reStructuredText, one column pair for each build, SRAM macros left out.
"""
import re
import sys

MACRO = "fakeram_256x64"


def read_stat(path):
    units = {}
    module = None
    with open(path) as stat:
        for line in stat:
            header = re.match(r"^=== (\S+) ===", line)
            if header:
                name = header.group(1)
                path_part = name.split("$", 1)[1] if "$" in name else name
                parts = path_part.split(".")
                if len(parts) < 2:
                    module = "top"
                else:
                    unit = parts[1]
                    if unit.startswith("g_bank["):
                        unit = "banks (8)"
                    elif unit in ("u_core_reset", "u_axi_reset"):
                        unit = "reset synchronizers"
                    module = unit
                continue
            if module is None:
                continue
            total = re.match(r"^\s+(\d+)\s+([\d.Ee+-]+) cells$", line)
            if total:
                count, area = int(total.group(1)), float(total.group(2))
                entry = units.setdefault(module, [0, 0.0])
                entry[0] += count
                entry[1] += area
                continue
            macro = re.match(r"^\s+(\d+)\s+([\d.Ee+-]+)\s+" + MACRO + r"$", line)
            if macro:
                entry = units.setdefault(module, [0, 0.0])
                entry[0] -= int(macro.group(1))
                entry[1] -= float(macro.group(2))
                continue
            if line.startswith("   Chip area for top module") or line.startswith("=== design hierarchy"):
                module = None
    if not units:
        raise SystemExit(f"synth_units: no module statistics in {path}")
    return units


def main():
    builds = []
    for argument in sys.argv[1:]:
        if "=" not in argument:
            raise SystemExit(__doc__)
        name, path = argument.split("=", 1)
        builds.append((name, read_stat(path)))
    if not builds:
        raise SystemExit(__doc__)
    names = sorted({unit for _, units in builds for unit in units},
                   key=lambda unit: -max(units.get(unit, [0, 0.0])[1] for _, units in builds))
    header = ["unit"]
    for name, _ in builds:
        header += [f"{name} cells", f"{name} um2"]
    rows = []
    totals = [[0, 0.0] for _ in builds]
    for unit in names:
        row = [unit]
        for index, (_, units) in enumerate(builds):
            count, area = units.get(unit, [0, 0.0])
            totals[index][0] += count
            totals[index][1] += area
            row += [f"{count:,}", f"{area:,.1f}"]
        rows.append(row)
    total_row = ["total"]
    for count, area in totals:
        total_row += [f"{count:,}", f"{area:,.1f}"]
    rows.append(total_row)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
