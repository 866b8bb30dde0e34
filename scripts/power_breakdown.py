#!/usr/bin/env python3
"""Power breakdown by group and by unit

Reads the per-instance table of the sign-off power check (instances.tsv in the
check's power folder) and prints the power by group and by unit, in mW.
    scripts/power_breakdown.py INSTANCES.tsv [--units N] [--macro-mw MW]
"""
import argparse
import collections
import re
import sys

GROUPS = ["SRAM", "clock network", "sequential", "combinational", "physical"]


# Sort a cell into a group
def group_of(cell):
    if cell.startswith("sky130_sram_"):
        return "SRAM"
    base = re.sub(r"^sky130_fd_sc_hd__", "", cell)
    if re.match(r"(clkbuf|clkinv|clkdlybuf|s?dlclkp)", base):
        return "clock network"
    if re.match(r"(s?e?df|dl[xr]|dlx)", base):
        return "sequential"
    if re.match(r"(tap|fill|decap|diode|conb)", base):
        return "physical"
    return "combinational"


# Name the unit of an instance
def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        if name.startswith("det_tree") or name.startswith("clkbuf") or name.startswith("clkload"):
            return "(clock tree)"
        return "(cells without a unit name)"
    if parts[0] == "u_engine" and len(parts) > 2:
        if parts[1].startswith("g_lane") and len(parts) > 3 and parts[3].startswith("u_"):
            return ".".join(parts[:4]) if len(parts) > 4 else ".".join(parts[:3])
        if parts[1].startswith("g_") or parts[1].startswith("u_"):
            return ".".join(parts[:2])
    if parts[0].startswith("gen_fifo"):
        return ".".join(parts[:2])
    return parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--units", type=int, default=30)
    parser.add_argument("--macro-mw", type=float, default=5.0)
    args = parser.parse_args()

    groups = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    counts = collections.defaultdict(collections.Counter)
    macros = 0
    rows = 0
    with open(args.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_breakdown: {args.table} is not an instance power table")
        total_column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_breakdown: unreadable line: {line.strip()}")
            name, cell = fields[0], fields[1]
            watts = float(fields[total_column])
            group = group_of(cell)
            groups[group] += watts
            units[unit_of(name)][group] += watts
            counts[unit_of(name)][group] += 1
            macros += group == "SRAM"
            rows += 1
    if rows == 0:
        sys.exit("power_breakdown: the table has no instances")

    # Print the groups
    liberty = sum(groups.values()) * 1e3
    added = macros * args.macro_mw
    print(f"power_breakdown: {rows} instances, {macros} SRAMs")
    print(f"{'Group':<28}{'mW':>9}")
    for group in GROUPS:
        print(f"{group:<28}{groups[group] * 1e3:9.2f}")
    print(f"{'SRAM, fixed per macro':<28}{added:9.2f}")
    print(f"{'total':<28}{liberty + added:9.2f}")

    # Print the units
    print()
    print(f"{'Unit':<44}{'mW':>8}{'SRAM':>8}{'clock':>8}{'seq':>8}{'comb':>8}{'flops':>7}")
    ranked = sorted(units.items(), key=lambda item: -sum(item[1].values()))
    for unit, split in ranked[:args.units]:
        print(f"{unit:<44}{sum(split.values()) * 1e3:8.3f}{split['SRAM'] * 1e3:8.3f}"
              f"{split['clock network'] * 1e3:8.3f}{split['sequential'] * 1e3:8.3f}"
              f"{split['combinational'] * 1e3:8.3f}{counts[unit]['sequential']:7d}")


if __name__ == "__main__":
    main()
