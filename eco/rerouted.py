#!/usr/bin/env python3
"""Nets whose wiring differs between two DEFs: eco/rerouted.py BEFORE.def AFTER.def ECO_REPORT OUT"""

import re
import sys


def read_nets(path):
    """Each net's wiring as a set of segment and via statements, and the special nets whole."""
    nets = {}
    special = {}
    section = None
    name = None
    statements = []
    for line in open(path):
        if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
            section = special if line.startswith("SPECIALNETS") else nets
            continue
        if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
            section = None
            continue
        if section is None:
            continue
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            statements = [text]
        else:
            statements.append(text)
        if text.endswith(";") and name:
            whole = " ".join(statements)
            wiring = re.split(r"\s+(?:\+ ROUTED|\+ FIXED|NEW)\s+", whole)[1:]
            section[name] = {"pins": whole.split("+")[0], "wiring": set(w.rstrip(" ;") for w in wiring)}
            name = None
    return nets, special


def layers(statements):
    return sorted({re.match(r"(\w+)", item).group(1) for item in statements if re.match(r"\w+", item)})


def box(statements):
    points = [(int(x), int(y)) for item in statements for x, y in re.findall(r"\( (\d+) (\d+)", item)]
    if not points:
        return None
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def gap(first, second):
    dx = max(0, max(first[0], second[0]) - min(first[2], second[2]))
    dy = max(0, max(first[1], second[1]) - min(first[3], second[3]))
    return (dx + dy) / 1000.0


def main(before_path, after_path, eco_report, out_path):
    before, before_special = read_nets(before_path)
    after, after_special = read_nets(after_path)
    touched = set()
    for line in open(eco_report):
        match = re.match(r"nets touched: \d+ \((.*)\)", line)
        if match:
            touched = set(match.group(1).split(", "))
    if not touched:
        sys.exit("rerouted: the ECO report lists no touched nets")

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in after if name in before and after[name]["wiring"] != before[name]["wiring"])
    special_changed = sorted(name for name in after_special
                             if before_special.get(name, {}).get("wiring") != after_special[name]["wiring"])

    rows = []
    touched_boxes = []
    all_layers = set()
    for name in changed + added:
        old = before.get(name, {"wiring": set()})["wiring"]
        new = after[name]["wiring"]
        difference = old ^ new
        all_layers |= set(layers(difference))
        rows.append((name, layers(difference), box(difference)))
        if name in touched:
            touched_boxes.append(box(difference))

    lines = [f"nets rerouted: {len(changed)} of {len(before)}, new: {len(added)} ({', '.join(added) or 'none'}), "
             f"removed: {len(removed)}",
             f"layers with changed wiring: {' '.join(sorted(all_layers)) or 'none'}",
             f"special nets changed: {', '.join(special_changed) or 'none'}",
             "",
             f"{'net':20s} {'touched':8s} {'layers':24s} {'area (um)':34s} gap to a touched net (um)"]
    for name, net_layers, area in rows:
        is_touched = name in touched
        distance = "" if is_touched or area is None else "%.2f" % min(gap(area, other) for other in touched_boxes)
        area_text = "-" if area is None else "(%.2f %.2f) (%.2f %.2f)" % tuple(v / 1000.0 for v in area)
        lines.append(f"{name:20s} {'yes' if is_touched else 'no':8s} {' '.join(net_layers):24s} {area_text:34s} {distance}")
    missing = touched - set(changed) - set(added)
    if missing:
        lines.append(f"touched nets with unchanged wiring: {', '.join(sorted(missing))}")
    open(out_path, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
