"""Standard-cell power by cell group and by unit, from sign-off's per-instance power report."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "SN", "CON", "H", "L"}
BUFFERS = ("BUF", "INV", "CKINV", "HB")
FLOPS = ("SDF", "DFF")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
MACROS = ("fakeram", "fakeregfile")
GROUPS = ("scan flops (SDFH*)", "other flops (DFF*)", "leaf clock buffers", "upper clock buffers",
          "clock gates (ICG*)", "repair buffers and inverters", "hold buffers", "other logic",
          "fill, tap and spare cells")
SCAN, FLOP, LEAF, UPPER, GATE, REPAIR, HOLD, LOGIC, SPARE = GROUPS
HEADING = f"{'':<34} {'count':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}"


def fail(message, path=None, number=None, line=""):
    if path:
        message = f"{path} line {number} {message or 'does not parse'}: {line.strip()[:100]!r}"
    sys.exit(f"FAIL power-budget: {message}")


def read_report(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                values = [float(fields[i]) * 1e3 for i in index[2:]]
            except ValueError:
                fail(None, path, number, line)
            if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
                fail("has parts that do not add up to its total", path, number, line)
            if fields[index[0]] in power:
                fail("repeats an instance", path, number, line)
            power[fields[index[0]]] = (fields[index[1]], values)
    if not power:
        fail(f"{path} lists no instance")
    return power


def read_def(path):
    cells, nets, clock_nets, declared = {}, {}, set(), {}
    section, net = None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("COMPONENTS", "NETS"):
                section, declared[words[0]] = words[0], int(words[1])
            elif words == ["END", section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) >= 3:
                cells[words[1].replace("\\", "")] = words[2]
            elif section == "COMPONENTS" and words[0] != "+":
                fail(None, path, number, line)
            elif section == "NETS":
                if net is None:
                    if words[0] != "-" or len(words) < 2:
                        fail(None, path, number, line)
                    net, connecting, words = words[1].replace("\\", ""), True, words[2:]
                    nets[net] = []
                position = 0
                while connecting and position < len(words):
                    if words[position] in ("+", ";"):
                        connecting = False
                    elif words[position] == "(" and position + 3 < len(words) and words[position + 3] == ")":
                        nets[net].append((words[position + 1].replace("\\", ""), words[position + 2]))
                        position += 4
                    else:
                        fail(None, path, number, line)
                if "USE" in words[:-1] and words[words.index("USE") + 1] == "CLOCK":
                    clock_nets.add(net)
                if line.rstrip().endswith(";"):
                    net = None
    if section or net or set(declared) != {"COMPONENTS", "NETS"}:
        fail(f"{path} ends inside a section or lacks its COMPONENTS or NETS")
    if (declared["COMPONENTS"], declared["NETS"]) != (len(cells), len(nets)):
        fail(f"{path} declares {declared['COMPONENTS']} components and {declared['NETS']} nets "
             f"but holds {len(cells)} and {len(nets)}")
    return cells, nets, clock_nets


def add(first, second):
    return [a + b for a, b in zip(first, second)]


def row(label, count, values):
    return f"{label:<34} {count:>7} " + " ".join(f"{value:>9.4f}" for value in values)


def types(names):
    found = Counter(re.sub(r"_ASAP7.*", "", cells[name]) for name in names)
    return ", ".join(f"{count} {cell}" for cell, count in found.most_common())


def outputs(instance):
    return [net for pin, net in pins[instance] if pin in OUTPUT_PINS]


def sinks(instance):
    return [(load, pin) for net in outputs(instance) for load, pin in nets[net]
            if load != instance and pin not in OUTPUT_PINS]


def gate_above(instance):
    while instance in clock_cells and not cells[instance].startswith("ICG"):
        instance = driver.get(clock_cells[instance])
    return instance


def group_of(name, cell):
    if cell.startswith(PHYSICAL) or name in spares:
        return SPARE
    if name in clock_cells:
        return GATE if cell.startswith("ICG") else LEAF if name in leaves else UPPER
    if cell.startswith("ICG"):
        return GATE
    if cell.startswith(FLOPS):
        return SCAN if cell.startswith("SDFH") else FLOP
    # Buffers that synthesis made keep names like _123_ and count as logic.
    if cell.startswith(BUFFERS) and "." not in name and not re.fullmatch(r"_\d+_", name):
        return HOLD if name.startswith("hold") else REPAIR
    return LOGIC


def reached(instance):
    if instance not in memo:
        memo[instance], found = frozenset(), set()
        if pins[instance] and not outputs(instance):
            fail(f"{instance} ({cells[instance]}) has no known output pin")
        for load, _ in sinks(instance):
            found |= {"ports"} if load == "PIN" else {booking[load]} if load in booking else reached(load)
        memo[instance] = frozenset(found)
    return memo[instance]


parser = argparse.ArgumentParser()
parser.add_argument("report", help="per-instance power report (instances.tsv)")
parser.add_argument("layout", help="final DEF of the same layout")
parser.add_argument("--figures", help="sign-off report.json, whose totals must agree")
parser.add_argument("--clocks", default="clk,ring_clk", help="clock ports, where the DEF marks no clock net")
arguments = parser.parse_args()
power = read_report(arguments.report)
cells, nets, marked = read_def(arguments.layout)

# Same layout
for first, second, only in ((arguments.report, arguments.layout, set(power) - set(cells)),
                            (arguments.layout, arguments.report, set(cells) - set(power))):
    if only:
        fail(f"{second} lacks {len(only)} of the instances in {first}, such as {min(only)}")
for name, (cell, _) in power.items():
    if cells[name] != cell:
        fail(f"{name} is a {cell} in {arguments.report} but a {cells[name]} in {arguments.layout}")
pins = defaultdict(list)
for net, connections in nets.items():
    for instance, pin in connections:
        pins[instance].append((pin, net))

# Clock network, from the clock ports through buffers, inverters and gates
roots = sorted(net for net in marked if ("PIN", net) in nets[net]) or arguments.clocks.split(",")
clock_cells, clock_nets, driver, pending = {}, set(), {}, list(roots)
while pending:
    net = pending.pop()
    if net in clock_nets or net not in nets:
        continue
    clock_nets.add(net)
    for instance, pin in nets[net]:
        cell = cells.get(instance, "")
        if (cell.startswith(BUFFERS) and pin == "A") or (cell.startswith("ICG") and pin == "CLK"):
            if len(outputs(instance)) != 1:
                fail(f"clock cell {instance} has {len(outputs(instance))} outputs connected")
            clock_cells[instance], driver[outputs(instance)[0]] = net, instance
            pending += outputs(instance)
if not clock_cells:
    fail(f"no clock cell is reached from {', '.join(roots)}")
method = f"traced from the ports {', '.join(roots)} through buffers, inverters and clock gates"
if marked:
    agree = "the same nets" if marked == clock_nets else f"{len(marked ^ clock_nets)} nets differ"
    method += f" ({len(clock_nets)} nets), against the DEF's {len(marked)} USE CLOCK nets: {agree}"

# Leaves, heads of gated subtrees and the gates' loads
leaves, uppers, heads, gate_loads = set(), set(), set(), Counter()
for instance, source in clock_cells.items():
    loads = [load for load, _ in sinks(instance) if load != "PIN"]
    if cells[instance].startswith("ICG"):
        buffered = any(load in clock_cells for load in loads)
        direct = any(cells[load].startswith(FLOPS) for load in loads)
        gate_loads["both" if buffered and direct else "through buffers" if buffered else "directly"] += 1
        continue
    (leaves if any(load not in clock_cells for load in loads) else uppers).add(instance)
    if cells.get(driver.get(source), "").startswith("ICG"):
        heads.add(instance)

# A spare that the ECO has wired in drives more than spares, and counts as logic.
spares = {name for name in cells if name.startswith("spare_")}
spares -= {name for name in spares if any(load not in spares for load, _ in sinks(name))}

# Units
# A cell of a generated name is booked to the unit whose named cells its output reaches.
sys.setrecursionlimit(100000)
booking, memo = {}, {}
for name, (cell, _) in power.items():
    if group_of(name, cell) == SPARE:
        booking[name] = "fill, tap and spare"
    elif name in clock_cells and "." not in name:
        gate = gate_above(name)
        booking[name] = re.sub(r"\[\d+\]", "[*]", gate.split(".")[0]) if gate else "clock tree"
    elif "." in name:
        booking[name] = re.sub(r"\[\d+\]", "[*]", name.split(".")[0])
reach = {name: reached(name) for name in power if name not in booking}
booking |= {name: min(found) if len(found) == 1 else "between units" if found else "unconnected"
            for name, found in reach.items()}

# Sums
groups, units, counts = defaultdict(lambda: [0.0] * 4), defaultdict(lambda: [0.0] * 4), Counter()
macros, grand = [0, [0.0] * 4], [0.0] * 4
for name, (cell, values) in power.items():
    grand = add(grand, values)
    if cell.startswith(MACROS):
        macros = [macros[0] + 1, add(macros[1], values)]
        continue
    group = group_of(name, cell)
    kind = "clock" if name in clock_cells else "flops" if cell.startswith(FLOPS) else "logic"
    for key, table in ((group, groups), ((booking[name], "cells" if group == SPARE else kind), units)):
        table[key] = add(table[key], values)
        counts[key] += 1
standard = [sum(groups[group][i] for group in GROUPS) for i in range(4)]
by_unit = [sum(units[key][i] for key in units) for i in range(4)]
if any(abs(a - b) > 1e-9 for a, b in zip(add(standard, macros[1]) + by_unit, grand + standard)):
    fail("the groups or the units do not add up to the report's total")
if standard[3] <= 0:
    fail(f"{arguments.report} gives no standard-cell power")

print(f"Power of {arguments.report} on {arguments.layout}, in mW")
print(f"Clock network: {method}.\n\nBy cell group\n{HEADING}")
for group in GROUPS:
    print(row(group, counts[group], groups[group]))
print(row("standard cells", sum(counts[group] for group in GROUPS), standard))
print(row("macros (the nets they drive)", macros[0], macros[1]))
print(row("all instances", len(power), grand))

print(f"\nLeaf clock buffers: {types(leaves)}\nUpper clock buffers: {types(uppers)}")
print(f"Upper buffers heading a gated subtree: {len(heads & uppers)} ({types(heads & uppers)}); "
      f"{len(heads & leaves)} more heads drive flops and count as leaves")
repair = Counter(re.sub(r"\d.*", "", name) for name, (cell, _) in power.items()
                 if group_of(name, cell) == REPAIR)
print("Repair buffers and inverters by name: "
      + ", ".join(f"{count} {prefix}" for prefix, count in repair.most_common()))
unused = [power[name][0] for name in spares]
print(f"Spare cells: {len(unused)} unused, with {sum(cell.startswith(FLOPS) for cell in unused)} flops "
      f"and {sum(cell.startswith('ICG') for cell in unused)} clock gates off the clock; "
      f"{sum(name.startswith('spare_') for name in power) - len(spares)} wired in, counted as logic")

on_leaves = [cells.get(load, "") for name in leaves for load, _ in sinks(name)]
leaf_flops = sum(cell.startswith(FLOPS) for cell in on_leaves)
ungated = sum(cells.get(load, "").startswith(FLOPS) for net in clock_nets for load, _ in nets[net]
              if not gate_above(driver.get(net)))
leaf_macros = sum(cell.startswith(MACROS) for cell in on_leaves)
print(f"\nClock tree: {len(leaves)} leaf buffers, {leaf_flops / len(leaves):.2f} flops a leaf buffer "
      f"({leaf_flops} flops and {leaf_macros} macro clock pins on leaves)")
print(f"Clock gates on the clock: {sum(gate_loads.values())}, driving flops "
      + ", ".join(f"{how} {count}" for how, count in sorted(gate_loads.items()))
      + f"; flops behind no gate: {ungated}")

print("\nBy unit (standard cells)\nCells of generated names are booked to the unit whose named cells their "
      "output reaches\n(or 'between units'), and clock buffers below a unit's gate to its clock.")
print(HEADING)
last = ("between units", "ports", "unconnected", "clock tree", "fill, tap and spare")
for key in sorted(units, key=lambda key: (last.index(key[0]) if key[0] in last else -1, key)):
    print(row(" ".join(key), counts[key], units[key]))

# Sign-off's macro_power_mw adds each macro's power.macro_mw to its Liberty power, which
# the per-instance report leaves out, so the cells are held to the difference.
if arguments.figures:
    figures = json.load(open(arguments.figures))["figures"]
    figures["power_mw - macro_power_mw"] = figures["power_mw"] - figures["macro_power_mw"]
    ours = {"power_mw - macro_power_mw": standard[3], "internal_power_mw": grand[0],
            "switching_power_mw": grand[1], "leakage_power_mw": grand[2],
            "clock_power_mw": sum(power[name][1][3] for name in clock_cells),
            "sequential_power_mw": sum(values[3] for cell, values in power.values() if cell.startswith(FLOPS))}
    print(f"\nAgainst {arguments.figures}\n{'figure':<34} {'here':>9} {'sign-off':>9}")
    for key, value in ours.items():
        print(f"{key:<34} {value:>9.4f} {figures[key]:>9.4f}")
        if abs(value - figures[key]) > 1e-3 * abs(figures[key]) + 1e-6:
            fail(f"{value:.4f} mW here against sign-off's {key} {figures[key]:.4f} mW")
