#!/usr/bin/env python3
# Netlist instances against the delay file

import argparse
import collections
import decimal
import re
import sys


def fail(message):
    print(f"check_sdf_coverage: {message}")
    print("SDF COVERAGE FAIL")
    sys.exit(1)


def netlist_instances(path):
    """Return {instance: (cell, {pin: net})} of the one flat module in a netlist."""
    instances = {}
    modules = 0
    statement = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                modules += 1
            if statement is None:
                match = re.match(r"\s+(\w+)\s+(\\\S+|\w+)\s*\(", line)
                if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                    continue
                statement = [match.group(1), match.group(2).lstrip("\\"), line[match.end():]]
            else:
                statement[2] += line
            if statement[2].rstrip().endswith(";"):
                pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", statement[2])}
                instances[statement[1]] = (statement[0], pins)
                statement = None
    if modules != 1:
        fail(f"{path} holds {modules} modules, not one flat module")
    return instances


def sdf_instances(path, pick):
    """Return {instance: cell type} of every CELL below the top, the delay rows with negative picked values, and
    {output port: [[picked values] of each row]} of the wires that end on a port of the top."""
    instances = {}
    negative = []
    port_wires = collections.defaultdict(list)
    cell_type = None
    instance = ""
    section = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*\(CELLTYPE "([^"]+)"\)', line)
            if match:
                cell_type = match.group(1)
                continue
            match = re.match(r"\s*\(INSTANCE\s*([^)]*)\)", line)
            if match:
                instance = match.group(1).strip().replace("\\", "")
                if instance:
                    instances[instance] = cell_type
                continue
            match = re.match(r"\s*\((DELAY|TIMINGCHECK)\s*$", line)
            if match:
                section = match.group(1)
                continue
            match = re.match(r"\s*\(INTERCONNECT\s+\S+\s+([^\s.]+?)(\[\d+\])?\s+(\(.*)$", line)
            if section == "DELAY" and match:
                port_wires[match.group(1)].append([float(pair[pick]) for pair in
                                                   re.findall(r"\((-?[\d.]+)::(-?[\d.]+)\)", match.group(3))])
            if section == "DELAY" and re.search(r"[(:]-\d", line):
                values = sum(float(pair[pick]) < 0 for pair in re.findall(r"\((-?[\d.]+)::(-?[\d.]+)\)", line))
                negative.append((instance, cell_type, line.strip(), values))
    return instances, negative, port_wires


def timed_cells(paths):
    """Return the set of cells with a specify block in any of their models, and {cell: set of output pins}."""
    timed = set()
    outputs = collections.defaultdict(set)
    for path in paths:
        module = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                elif module and re.match(r"\s*specify\b", line):
                    timed.add(module)
                elif module and re.match(r"\s*output\b", line):
                    outputs[module].update(re.findall(r"\b(\w+)\s*[,;]", line.split("output", 1)[1]))
                elif re.match(r"\s*endmodule\b", line):
                    module = None
    return timed, outputs


CLOCK_PINS = ("CLK", "CLK_N", "GATE", "GATE_N")


def clock_cone(netlist, outputs, root):
    """Return the instances whose delays reach the root net: every cell behind it, and behind a register or latch
    only the cells on its clock pin."""
    drivers = {}
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drivers[net] = name
    cone = set()
    nets = [root]
    while nets:
        name = drivers.get(nets.pop())
        if name is None or name in cone:
            continue
        cone.add(name)
        cell, pins = netlist[name]
        inputs = {pin: net for pin, net in pins.items() if pin not in outputs.get(cell, ())}
        clocks = [net for pin, net in inputs.items() if pin in CLOCK_PINS]
        nets += clocks if clocks else list(inputs.values())
    return cone


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--sdf", required=True)
parser.add_argument("--models", nargs="+", required=True, help="cell models with their specify blocks")
parser.add_argument("--macros", nargs="*", default=[], help="cells timed at their pins, with no specify block")
parser.add_argument("--delays", choices=["min", "max"], required=True, help="the delay of each value that is simulated")
parser.add_argument("--resolution", type=float, default=0.001, help="the simulation's time precision in ns")
parser.add_argument("--root", required=True, help="the clock net whose phases the bench measures")
parser.add_argument("--clamp-limit", type=float, default=0.025,
                    help="the largest negative delay in ns that may be clamped on a driven net outside the root's cone")
arguments = parser.parse_args()

netlist = netlist_instances(arguments.netlist)
annotated, negative, port_wires = sdf_instances(arguments.sdf, 0 if arguments.delays == "min" else 1)
resolution = decimal.Decimal(str(arguments.resolution))


def rounds_to_zero(value):
    """Whether a delay rounds to 0 at the precision, halves rounding away from zero as the simulator does."""
    return abs(decimal.Decimal(repr(value))) < resolution / 2


timed, outputs = timed_cells(arguments.models)
timed |= set(arguments.macros)
print(f"check_sdf_coverage: {len(netlist)} instances in {arguments.netlist}, {len(annotated)} in {arguments.sdf}")
if not netlist or not annotated:
    fail("no instances read")

# Every delay file cell must be a netlist instance of the same cell
strangers = [name for name in annotated if name not in netlist]
mismatched = [name for name in annotated if name in netlist and netlist[name][0] != annotated[name]]
for name in strangers[:10]:
    print(f"check_sdf_coverage: {name} is in the delay file but not in the netlist")
for name in mismatched[:10]:
    print(f"check_sdf_coverage: {name} is a {netlist[name][0]} in the netlist and a {annotated[name]} in the delay file")

# Every instance left out must be of a cell without timing
left_out = collections.Counter(netlist[name][0] for name in netlist if name not in annotated)
unexplained = {cell: count for cell, count in left_out.items() if cell in timed}
for cell, count in sorted(left_out.items()):
    reason = "has timing in its model" if cell in timed else "no specify block in its models"
    print(f"check_sdf_coverage: {count:7d} {cell} not annotated, {reason}")
for cell, count in sorted(collections.Counter(annotated.values()).items()):
    if cell not in timed:
        print(f"check_sdf_coverage: {count:7d} {cell} annotated, but its models have no specify block")

# The simulator clamps a negative delay to zero, once it rounds to a step of its precision. A clamped delay makes
# the cell that much later than the delay file at this corner. That is harmless on an output that drives no net. On
# a driven net outside the cone of the measured clock root it moves no det_clk edge, and a bound keeps it small
# against the hold margin that static timing carries; inside the cone it would move the measured phases.
cone = clock_cone(netlist, outputs, arguments.root)
print(f"check_sdf_coverage: {len(cone)} instances in the cone of the clock root {arguments.root}")
if not cone:
    fail(f"no driver of the clock root {arguments.root} in {arguments.netlist}")
harmful = 0
clamped = 0
for name, cell, row, values in negative:
    match = re.match(r"\(IOPATH \S+ (\w+) ", row)
    net = netlist.get(name, (None, {}))[1].get(match.group(1)) if match else "?"
    picked = [float(pair[0 if arguments.delays == "min" else 1])
              for pair in re.findall(r"\((-?[\d.]+)::(-?[\d.]+)\)", row)]
    steps = [value for value in picked if value < 0 and not rounds_to_zero(value)]
    clamped += len(steps)
    where = f"drives {net}" if net else "drives no net"
    verdict = "rounds to 0, nothing to clamp" if not steps else "clamped"
    if steps and net and (name in cone or min(steps) < -arguments.clamp_limit or net == "?"):
        harmful += 1
        verdict = "clamped, in the clock root's cone" if name in cone else \
            f"clamped, beyond {arguments.clamp_limit * 1000:g} ps"
    print(f"check_sdf_coverage: negative delay on {name} ({cell}), {row}, {where}, {verdict}")
print(f"check_sdf_coverage: negative delay values {sum(values for _, _, _, values in negative)}")
print(f"check_sdf_coverage: negative delay values clamped {clamped}")

# A wire that ends on an output port delays the whole port, so it has nothing to apply when every picked value of
# every bit rounds to zero at the simulation's precision
zero_ports = sorted(port for port, rows in port_wires.items()
                    if all(row and all(rounds_to_zero(value) for value in row) for row in rows))
for port in zero_ports:
    print(f"check_sdf_coverage: wire to port {port} rounds to 0 at {arguments.resolution * 1000:g} ps, "
          f"{len(port_wires[port])} rows")
zero_rows = sum(len(port_wires[port]) for port in zero_ports)
print(f"check_sdf_coverage: port wire rows without delay {zero_rows}")

if strangers or mismatched or unexplained or harmful:
    fail(f"{len(strangers)} unknown and {len(mismatched)} mismatched delay file cells, "
         f"{sum(unexplained.values())} timed instances not annotated, {harmful} clamped negative delays on driven nets in the clock root's cone or beyond "
         f"{arguments.clamp_limit * 1000:g} ps")
print(f"check_sdf_coverage: every timed instance is annotated, {sum(left_out.values())} untimed instances are not")
print("SDF COVERAGE PASS")
