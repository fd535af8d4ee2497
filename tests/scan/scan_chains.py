#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist and hold them to the flow's stitching report."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}


def cell_kind(master):
    base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
    if base.startswith("SDFH"):
        return "flop"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    return "other"


def plain_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace("\\", "")


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    # Statements of the top module, split at semicolons outside escaped names
    ports = {}
    drivers = {}
    instances = {}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        words = statement.split(" ")
        if words[0] in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
            if match:
                ports[match.group(5).strip()] = (match.group(1), match.group(3), match.group(4))
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement)
            if match:
                drivers[plain_name(match.group(1))] = ("assign", None, plain_name(match.group(2)))
            continue
        if words[0] in ("module", "endmodule", "wire", "reg", "supply0", "supply1"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement)
        if not match:
            continue
        master, name, body = match.group(1), plain_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body):
            if net.strip():
                pins[pin] = plain_name(net)
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = ("cell", name, pin)
    return ports, drivers, instances


def used_spares(ports, drivers, instances):
    """Spares that a fix has rewired, and the tie cells that hold one of their inputs or the design's.

    A spare is used when its output drives a load or one of its inputs has left the tie net of
    its group (spare_GROUP_low). The scan pins of a spare flop and the scan inputs that it feeds
    do not count, since a flop that only sits in a chain does nothing for the design.
    """
    # An input that the netlist leaves open is missing from its instance, so each master's
    # inputs are taken from every instance of it.
    inputs = {}
    loads = {}
    for name, (master, pins) in instances.items():
        flop = cell_kind(master) == "flop"
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                continue
            inputs.setdefault(master, set()).add(pin)
            if not (flop and pin == "SI"):
                loads.setdefault(net, []).append(name)
    for net, driver in drivers.items():
        if driver[0] == "assign":
            loads.setdefault(driver[2], []).append(None)
    outputs = {port for port, (direction, _, _) in ports.items() if direction == "output"}
    for net in drivers:
        if re.sub(r"\[\d+\]$", "", net) in outputs:
            loads.setdefault(net, []).append(None)

    used = set()
    ties = []
    for name, (master, pins) in instances.items():
        if not name.startswith("spare_"):
            continue
        if not inputs.get(master):
            ties.append(name)
            continue
        group = re.match(r"spare_([a-z]+[0-9]*)_", name)
        low = f"spare_{group.group(1)}_low" if group else None
        flop = cell_kind(master) == "flop"
        rewired = any(pins.get(pin) != low for pin in inputs[master] if not (flop and pin in ("SI", "SE")))
        drives = any(loads.get(net) for pin, net in pins.items() if pin in OUTPUT_PINS)
        if rewired or drives:
            used.add(name)
    for name in ties:
        for pin, net in instances[name][1].items():
            if any(load is None or not load.startswith("spare_") or load in used for load in loads.get(net, [])):
                used.add(name)
    return used


def trace_chain(index, drivers, instances, limit):
    """Walk back from scan_out[index] to a scan input port."""
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while len(seen) < limit:
        if re.fullmatch(r"scan_in\[\d+\]", net):
            flops.reverse()
            return {"scan_in": int(net[8:-1]), "flops": flops, "inversions": inversions}
        if net in seen:
            return {"error": f"loop at net {net}"}
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return {"error": f"net {net} has no driver"}
        if driver[0] == "assign":
            net = driver[2]
            continue
        name = driver[1]
        master, pins = instances[name]
        kind = cell_kind(master)
        if kind == "flop" and driver[2] == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif kind == "inverter":
            inversions += 1
            net = pins.get("A", "")
        elif kind == "buffer":
            net = pins.get("A", "")
        else:
            return {"error": f"passes through {master} {name}"}
    return {"error": "too long"}


def read_report(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) (\S+) (\d+)", line)
            if match:
                current = int(match.group(1))
                chains[current] = {"domain": match.group(2), "length": int(match.group(3)), "flops": []}
            elif line.strip() and current is not None:
                chains[current]["flops"].append(plain_name(line))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("table", help="chain table written for the testbench")
    args = parser.parse_args()

    ports, drivers, instances = read_netlist(args.netlist)
    report = read_report(args.report)
    if "scan_out" not in ports or ports["scan_out"][1] is None:
        print("FAIL the netlist has no scan_out bus")
        return 1
    width = int(ports["scan_out"][1]) + 1
    scan_flops = {name for name, (master, _) in instances.items() if cell_kind(master) == "flop"}

    faults = []
    traced = {}
    for index in range(width):
        result = trace_chain(index, drivers, instances, len(instances) + 16)
        if "error" in result:
            # A scan output held by a tie cell is a port without a chain.
            if index not in report and "TIE" in result["error"]:
                continue
            faults.append(f"chain {index}: {result['error']}")
            continue
        traced[index] = result
        if result["scan_in"] != index:
            faults.append(f"chain {index}: scan_out[{index}] is fed from scan_in[{result['scan_in']}]")

    # Against the stitching report
    for index in sorted(set(report) | set(traced)):
        if index not in traced:
            if not any(fault.startswith(f"chain {index}:") for fault in faults):
                faults.append(f"chain {index}: in the report but not in the netlist")
            continue
        if index not in report:
            faults.append(f"chain {index}: in the netlist but not in the report")
            continue
        flops = traced[index]["flops"]
        expected = report[index]["flops"]
        if len(flops) != report[index]["length"] or len(expected) != report[index]["length"]:
            faults.append(f"chain {index}: {len(flops)} flops in the netlist, {report[index]['length']} in the report")
        elif flops != expected:
            position = next(i for i, (a, b) in enumerate(zip(flops, expected)) if a != b)
            faults.append(f"chain {index}: flop {position} is {flops[position]}, the report has {expected[position]}")

    chained = [name for result in traced.values() for name in result["flops"]]
    repeated = len(chained) - len(set(chained))
    if repeated:
        faults.append(f"{repeated} flops sit in more than one chain")
    # Unused spare scan flops stand by for metal-only fixes, with their scan inputs tied, and
    # belong to no chain. A spare flop that a fix has put to use is stitched like any other.
    used = used_spares(ports, drivers, instances)
    spare_cells = [name for name in instances if name.startswith("spare_")]
    spares = {name for name in scan_flops if name.startswith("spare_") and name not in used}
    spares_chained = spares & set(chained)
    if spares_chained:
        faults.append(f"{len(spares_chained)} unused spare flops sit in a chain, for example {sorted(spares_chained)[0]}")
    unchained = scan_flops - spares - set(chained)
    if unchained:
        faults.append(f"{len(unchained)} scan flops are in no chain, for example {sorted(unchained)[0]}")
    used_flops = len(scan_flops & used)
    print(f"spare cells: {len(used)} used, {len(spare_cells) - len(used)} unused; {used_flops} used spare flops "
          f"held to the chains like the design's, {len(spares)} unused ones left out of them")

    # Table for the testbench
    # The length comes from the report, so that a chain broken in the netlist fails the shift
    # as well. The polarity can only come from the netlist.
    with open(args.table, "w") as table:
        table.write("// one word a scan port: bit 31 chain present, bit 30 inverting, bits 19:0 length\n")
        for index in range(width):
            word = 0
            if index in report or index in traced:
                length = report[index]["length"] if index in report else len(traced[index]["flops"])
                inversions = traced[index]["inversions"] if index in traced else 0
                word = (1 << 31) | ((inversions & 1) << 30) | length
            table.write(f"{word:08x}\n")

    for index, result in sorted(traced.items()):
        domain = report.get(index, {}).get("domain", "?")
        polarity = "inverted" if result["inversions"] & 1 else "true"
        print(f"chain {index:2d} {domain:8s} {len(result['flops']):5d} flops, "
              f"{result['inversions']:5d} inversions, output {polarity}")
    print(f"{len(traced)} chains, {len(chained)} of {len(scan_flops)} scan flops chained")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
