#!/usr/bin/env python3
"""Cones of a functional change: tools/eco_cones.py RELEASED.v CHANGED.v WORK_DIR

The released netlist and the resynthesized one are compared register by register with
eqcheck. Each register input found to differ is cut in both netlists (its data pin becomes a
new input port), and the comparison runs again until the rest is proved equal. The report
lists the changed cones with their cells in both netlists.
"""

import json
import os
import re
import subprocess
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
TOP = "prm"
MAX_ROUNDS = 20


def libraries():
    lib = os.path.join(PLATFORM, "lib/NLDM")
    files = []
    for flavour in ("LVT", "RVT", "SLVT"):
        files += [
            f"{lib}/asap7sc7p5t_AO_{flavour}_SS_nldm_211120.lib.gz",
            f"{lib}/asap7sc7p5t_INVBUF_{flavour}_SS_nldm_220122.lib.gz",
            f"{lib}/asap7sc7p5t_OA_{flavour}_SS_nldm_211120.lib.gz",
            f"{lib}/asap7sc7p5t_SIMPLE_{flavour}_SS_nldm_211120.lib.gz",
            f"{lib}/asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib",
        ]
    return files + [f"{lib}/fakeregfile_128x64.lib", f"{lib}/fakeram7_64x256.lib"]


def without_scan_out(text):
    """The scan chains exist only in the layout, so scan_out leaves both netlists."""
    header_end = text.index(";", text.index("module")) + 1
    header = re.sub(r"\bscan_out\s*,\s*|,\s*scan_out\b", "", text[:header_end], count=1)
    declaration = re.search(r"^\s*output\s+(\[[^]]+\])?\s*scan_out\s*;\s*$", text, re.M)
    if "scan_out" in header or not declaration:
        sys.exit("eco cones: no scan_out port to take off a netlist")
    body = text[header_end:declaration.start()] + text[declaration.end():]
    body = re.sub(r"\bscan_out\b", "scan_out_cut", body)
    return header + "\n wire %s scan_out_cut;" % (declaration.group(1) or "") + body


def instance_pattern(name):
    return re.compile(r"(\n\s*\w+\s+\\?%s\s*\()(.*?)(\);)" % re.escape(name), re.S)


def cut(text, register, port):
    """Moves the data pin of a register onto a new input port."""
    match = instance_pattern(register).search(text)
    if not match:
        sys.exit(f"eco cones: no register {register} in a netlist")
    pins, count = re.subn(r"\.D\(\s*[^()]*?\s*\)", f".D({port})", match.group(2))
    if count != 1:
        sys.exit(f"eco cones: register {register} has no single data pin")
    text = text[:match.start(2)] + pins + text[match.end(2):]
    header_end = text.index(";", text.index("module"))
    text = text[:header_end].rstrip().rstrip(")") + f", {port});" + text[header_end + 1:]
    return text.replace(";", f";\n  input {port};", 1)


def cells(text):
    """Instances with their master and pin connections, and the driver of each net."""
    instances = {}
    drivers = {}
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"):
                drivers[net] = name
    return instances, drivers


def is_boundary(master):
    return bool(re.match(r"(DFF|SDF|ICG|fake)", master))


def cone(text, register):
    """The combinational cells behind a register's data pin, back to registers, macros and ports."""
    instances, drivers = cells(text)
    master, pins = instances[register]
    seen = {}
    nets = [pins["D"]]
    while nets:
        net = nets.pop()
        name = drivers.get(net)
        if name is None or name in seen:
            continue
        cell_master, cell_pins = instances[name]
        if is_boundary(cell_master):
            continue
        seen[name] = cell_master
        nets += [net for pin, net in cell_pins.items() if pin not in ("Y", "CON", "SN", "H", "L")]
    return seen


def compare(work, golden, candidate, round_number):
    """One register-by-register comparison; the two clock trees share a source, so the rule
    against new readers of clocks and resets is off, as in the project's equivalence job."""
    report = os.path.join(work, f"round{round_number}.json")
    job = os.path.join(work, f"round{round_number}.yaml")
    quoted = ", ".join(f"'{library}'" for library in libraries())
    open(job, "w").write("\n".join([
        f"input_paths: ['{golden}', '{candidate}']",
        f"verilog_design1_top: {TOP}",
        f"verilog_design2_top: {TOP}",
        f"liberty_files: [{quoted}]",
        "registers: paired",
        "clock: [clk, ring_clk]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "budget_wall_s: 900",
        "threads: 4",
        f"report_json: {report}",
        f"log_file: {os.path.join(work, f'round{round_number}.log')}",
    ]) + "\n")
    with open(os.path.join(work, f"round{round_number}.out"), "w") as out:
        status = subprocess.run(["eqcheck", "--config", job], stdout=out, stderr=subprocess.STDOUT).returncode
    if status not in (0, 1):
        sys.exit(f"eco cones: the equivalence checker gave no answer in round {round_number} (exit {status})")
    result = json.load(open(report))
    points = [difference["golden"] for difference in result["comparison"].get("differences", [])]
    if status == 1 and not points:
        sys.exit(f"eco cones: round {round_number} found a difference but named no point")
    return status, points, result


def main(released, changed, work):
    # eqcheck refuses a path through a symbolic link, such as build/.
    os.makedirs(work, exist_ok=True)
    work = os.path.realpath(work)
    released_text = without_scan_out(open(released).read())
    changed_text = without_scan_out(open(changed).read())
    original = {"released": released_text, "changed": changed_text}
    differing = []
    for round_number in range(1, MAX_ROUNDS + 1):
        golden = os.path.join(work, "changed.v")
        candidate = os.path.join(work, "released.v")
        open(golden, "w").write(changed_text)
        open(candidate, "w").write(released_text)
        status, points, result = compare(work, golden, candidate, round_number)
        if status == 0:
            break
        for point in points:
            register, _, kind = point.rpartition(":")
            if kind != "data" or not register:
                sys.exit(f"eco cones: {point} is no register input, which this comparison cannot cut")
            port = f"eco_cut_{len(differing)}"
            changed_text = cut(changed_text, register, port)
            released_text = cut(released_text, register, port)
            differing.append(register)
    else:
        sys.exit(f"eco cones: still differing after {MAX_ROUNDS} rounds")

    lines = [f"released netlist: {released}", f"resynthesized netlist: {changed}", ""]
    lines.append(f"{len(differing)} register inputs differ; with them cut, the rest is proved equal "
                 f"(round {round_number}: {result['verdict']}, "
                 f"{result['comparison']['compare_points_compared']} compare points)")
    for register in differing:
        lines.append("")
        lines.append(f"register {register}")
        for side in ("released", "changed"):
            gates = cone(original[side], register)
            masters = {}
            for master in gates.values():
                masters[master] = masters.get(master, 0) + 1
            listing = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
            lines.append(f"  {side:9s} cone: {len(gates)} cells ({listing})")
    open(os.path.join(work, "cones.txt"), "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
