#!/usr/bin/env python3
# Hold multiplexers behind clock gates

import argparse
import collections
import re
import sys


# Liberty

def parse_liberty(path):
    """Return {cell: {"pins": {pin: (direction, function)}, "ff": {...}, "gate": bool}}."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = ff_depth = None
    ff = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match and cell is None:
                cell = {"pins": {}, "ff": None, "gate": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match and pin is None:
                    pin = [match.group(1), None, None]
                    pin_depth = depth
                elif re.match(r'ff\s*\(', text):
                    ff = {}
                    ff_depth = depth
                elif pin is not None:
                    match = re.match(r'(direction|function)\s*:\s*"?([^";]+)"?\s*;', text)
                    if match:
                        pin[1 if match.group(1) == "direction" else 2] = match.group(2).strip()
                elif ff is not None:
                    match = re.match(r'(clocked_on|next_state|clear|preset)\s*:\s*"([^"]+)"', text)
                    if match:
                        ff[match.group(1)] = match.group(2).strip()
                elif text.startswith("clock_gating_integrated_cell"):
                    cell["gate"] = True
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                cell["pins"][pin[0]] = (pin[1], pin[2])
                pin = None
            if ff is not None and depth <= ff_depth:
                cell["ff"] = ff
                ff = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(expression):
    """Turn a Liberty function into a Python expression over truth tables."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|^*+()']", expression)
    out = []
    previous = None
    for token in tokens:
        if token == "'":
            raise ValueError(f"postfix negation in {expression}")
        operand_start = token not in ("&", "|", "^", "*", "+", ")")
        if operand_start and previous is not None and (previous == ")" or re.match(r"\w", previous)):
            out.append("&")
        if token in ("&", "*"):
            out.append("&")
        elif token in ("|", "+"):
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token == "!":
            out.append("~")
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("-1")
        else:
            out.append(f"P[{token!r}]")
        previous = token
    return compile(" ".join(out), expression, "eval")


# Netlist

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def parse_netlist(path, cells):
    """Return a list of (cell type, instance, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        kind = match.group(1)
        if kind in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
            pins[pin.group(1)] = net_name(pin.group(2))
        instances.append((kind, net_name(match.group(2)), pins))
    return instances


class Design:
    def __init__(self, instances, cells):
        self.cells = cells
        self.alias = {}
        self.driver = {}
        self.registers = []
        self.gates = []
        self.owner = {}
        functions = {}

        # Note the buffers, to see through them
        for kind, name, pins in instances:
            cell = cells.get(kind)
            if cell is None or cell["ff"] or cell["gate"]:
                continue
            outputs = [(pin, info[1]) for pin, info in cell["pins"].items() if info[0] == "output"]
            inputs = [pin for pin, info in cell["pins"].items() if info[0] == "input"]
            if len(outputs) == 1 and len(inputs) == 1 and outputs[0][1] == inputs[0] and outputs[0][0] in pins:
                self.alias[pins[outputs[0][0]]] = pins.get(inputs[0], "")

        # Sort the cells into registers, gates and logic
        for kind, name, pins in instances:
            cell = cells.get(kind)
            if cell is None:
                continue
            pins = {pin: self.canonical(net) for pin, net in pins.items()}
            if cell["gate"]:
                self.gates.append((name, kind, pins))
                self.driver[pins.get("GCLK", "")] = ("gate", name)
                continue
            if cell["ff"]:
                self.registers.append((name, kind, pins, cell["ff"]))
                for pin in ("Q", "Q_N"):
                    if pin in pins:
                        self.owner[pins[pin]] = base_name(name)
                continue
            for pin, (direction, function) in cell["pins"].items():
                if direction != "output" or pin not in pins or function is None:
                    continue
                if function not in functions:
                    functions[function] = compile_function(function)
                inputs = {key: net for key, net in pins.items() if cell["pins"].get(key, ("",))[0] == "input"}
                self.driver[pins[pin]] = ("logic", name, kind, functions[function], inputs)

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def cone(self, roots, depth, stops):
        """Open the cones of roots to depth levels, and return their cells and cut nets."""
        cells = {}
        frontier = list(roots)
        cut = set()
        for level in range(depth + 1):
            following = []
            for net in frontier:
                if net in cells or net in stops:
                    continue
                driver = self.driver.get(net)
                if driver is None or driver[0] != "logic" or re.match(r"\d+'[bh]", net):
                    continue
                if level == depth:
                    cut.add(net)
                    continue
                cells[net] = driver
                following.extend(driver[4].values())
            frontier = following
        return cells, cut


def constant_of(net, mask):
    match = re.fullmatch(r"1'b([01])", net)
    if match:
        return mask if match.group(1) == "1" else 0
    return None


def evaluate(net, cells, values, mask, memo):
    if net in memo:
        return memo[net]
    if net in values:
        result = values[net]
    elif constant_of(net, mask) is not None:
        result = constant_of(net, mask)
    elif net in cells:
        _, _, kind, function, pins = cells[net]
        inputs = {}
        for pin, pin_net in pins.items():
            inputs[pin] = evaluate(pin_net, cells, values, mask, memo)
        result = eval(function, {"P": inputs}) & mask
    else:
        raise KeyError(net)
    memo[net] = result
    return result


def leaves_of(roots, cells, values):
    found = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in found or net in values:
            continue
        found.add(net)
        if net in cells:
            stack.extend(cells[net][4].values())
    return sorted(net for net in found if net not in cells and constant_of(net, 1) is None)


def swap(table, pattern, block):
    """Exchange the halves of a truth table where one input is 0 and 1."""
    return ((table & pattern) >> block) | ((table & ~pattern) << block)


def classify(design, register, enable, max_depth, max_inputs):
    """Return the verdict for one register behind a gate.

    D holds when it equals Q for both values of Q. Nets where the cones are
    cut count as free inputs, so "redundant" is sound, while "open" may still
    be redundant. A hold that needs given values of the other bits of the same
    register is usually arithmetic (a decrement leaves a bit alone), not a
    multiplexer.
    """
    name, kind, pins, ff = register
    data = pins.get("D")
    own = pins.get("Q")
    own_inverted = pins.get("Q_N")
    if data is None or own is None:
        return "no data pin"
    group = base_name(name)

    # Hold every asynchronous reset and set inactive
    fixed = {}
    for key in ("clear", "preset"):
        match = re.fullmatch(r"!\s*(\w+)", ff.get(key, ""))
        if match and match.group(1) in pins:
            fixed[pins[match.group(1)]] = "one"
        elif ff.get(key, "") in pins:
            fixed[pins[ff[key]]] = "zero"

    stops = {own} | set(fixed) | ({own_inverted} if own_inverted else set())
    verdict = "undecided"
    for depth in range(1, max_depth + 1):
        cells, cut = design.cone([data, enable], depth, stops)
        inputs = leaves_of([data, enable], cells, {net: None for net in stops})
        if len(inputs) > max_inputs:
            break
        size = 1 << len(inputs)
        mask = (1 << size) - 1

        # Give each input its column of the truth table
        tables = {}
        patterns = []
        for index, net in enumerate(inputs):
            block = 1 << index
            unit = ((1 << block) - 1) << block
            tables[net] = unit * (mask // ((1 << (2 * block)) - 1))
            if design.owner.get(net) == group:
                patterns.append((tables[net], block))
        for net, level in fixed.items():
            tables[net] = mask if level == "one" else 0

        # Evaluate D and the enable with Q low and high
        results = []
        for state in (0, mask):
            values = dict(tables)
            values[own] = state
            if own_inverted:
                values[own_inverted] = mask ^ state
            memo = {}
            results.append((evaluate(data, cells, values, mask, memo),
                            evaluate(enable, cells, values, mask, memo)))
        (data_low, enable_low), (data_high, enable_high) = results
        if data_low == data_high:
            verdict = "no feedback" if not cut else "undecided"
            if not cut:
                break
            continue
        hold = (mask ^ data_low) & data_high
        enabled = enable_low | enable_high
        if hold == 0:
            verdict = "feedback, no hold"
            if not cut:
                break
            continue
        if hold & enabled == 0:
            return "hold, redundant"

        # Hold whatever the other bits of the same register are
        whole = hold
        for pattern, block in patterns:
            whole &= swap(whole, pattern, block) & mask
            enabled |= swap(enabled, pattern, block) & mask
        if whole & enabled == 0:
            verdict = "hold, redundant but for own-bit data"
        else:
            verdict = "hold, needed" if not cut else "hold, open"
        if not cut:
            break
    return verdict


def base_name(instance):
    instance = instance.split("$")[0]
    return re.sub(r"\[\d+\]$", "", instance)


def main():
    parser = argparse.ArgumentParser(
        description="List the registers behind each clock gate of a flat netlist, and whether a hold of their "
                    "own Q in the D cone can be selected while the gate's enable is true.")
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--depth", type=int, default=8, help="cell levels to open (8)")
    parser.add_argument("--inputs", type=int, default=18, help="cone inputs at most (18)")
    parser.add_argument("--registers", action="store_true", help="list every register group")
    arguments = parser.parse_args()

    # Read the library and the netlist
    print(f"find_hold_muxes: reading {arguments.liberty}", flush=True)
    cells = parse_liberty(arguments.liberty)
    print(f"find_hold_muxes: reading {arguments.netlist}", flush=True)
    instances = parse_netlist(arguments.netlist, cells)
    unknown = collections.Counter(kind for kind, _, _ in instances if kind not in cells)
    design = Design(instances, cells)
    print(f"find_hold_muxes: {len(instances)} instances, {len(design.registers)} registers, "
          f"{len(design.gates)} clock gates; cells without a library entry: "
          f"{', '.join(f'{kind} x{count}' for kind, count in sorted(unknown.items())) or 'none'}", flush=True)
    if not design.gates:
        print("find_hold_muxes: FAIL no clock gate found")
        return 1

    # Sort the registers by the gate that clocks them
    behind = collections.defaultdict(list)
    for register in design.registers:
        name, kind, pins, ff = register
        clock = pins.get(ff.get("clocked_on", "CLK").lstrip("!"), "")
        driver = design.driver.get(clock)
        if driver and driver[0] == "gate":
            behind[driver[1]].append(register)

    # Classify the registers of each gate
    totals = collections.Counter()
    for gate_name, kind, pins in sorted(design.gates):
        registers = behind.get(gate_name, [])
        enable = pins.get("GATE", "")
        groups = collections.OrderedDict()
        for register in sorted(registers, key=lambda item: item[0]):
            verdict = classify(design, register, enable, arguments.depth, arguments.inputs)
            group = groups.setdefault(base_name(register[0]), collections.Counter())
            group[verdict] += 1
            group["bits"] += 1
            totals[verdict] += 1
        holding = sum(group[key] for group in groups.values() for key in group if key.startswith("hold"))
        redundant = sum(group[key] for group in groups.values() for key in group if key.startswith("hold, redundant"))
        print(f"gate {gate_name} enable {enable}: {len(registers)} registers, "
              f"{holding} hold through Q, {redundant} of them redundant")
        for group_name, group in groups.items():
            if not arguments.registers and not any(key.startswith("hold") for key in group):
                continue
            detail = ", ".join(f"{count} {key}" for key, count in group.items() if key != "bits")
            print(f"  {group_name} ({group['bits']} bits): {detail}")
    print("find_hold_muxes: behind gates " + ", ".join(f"{count} {key}" for key, count in sorted(totals.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
