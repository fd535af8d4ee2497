"""The seam check on bad copies of the portrait derivative's final GDS, each of which it must fail."""
import os
import re
import subprocess
import sys

import klayout.db as db

M4 = 40
M8 = 80
M4_TRACK_UM = 0.048


# Top-level shapes of one metal layer, on any datatype, that reach the east edge on one net. The
# stream writes each shape's net into its property 1.
def metal_at_east_edge(layout, top, number, net):
    width = top.bbox().right
    found = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != number:
            continue
        for shape in top.shapes(index).each():
            if shape.property(1) == net and not shape.is_text() and shape.bbox().right >= width:
                found.append(shape)
    return found


# An M4 stub on the track above a ring_out pin, from 0.2 um inside the die to its east edge, where the
# channel alone has no other M4 near it. A stub that stops short of the edge breaks no rule of the deck
# across the seam, because the neighbour's metal at the seam lies only on the pin tracks.
def stray_metal(layout, top):
    dbu = layout.dbu
    track = round(M4_TRACK_UM / dbu)
    width = top.bbox().right
    metal = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == M4:
            metal += db.Region(top.begin_shapes_rec(index))
    for bit in range(16):
        pins = metal_at_east_edge(layout, top, M4, f"ring_out_addr[{bit}]")
        if not pins:
            continue
        pin = pins[0].bbox()
        stray = db.Box(width - round(0.200 / dbu), pin.bottom + track, width, pin.top + track)
        around = metal.interacting(db.Region(stray.enlarged(round(0.060 / dbu), round(0.060 / dbu))))
        if around.interacting(db.Region(pin)).count() == around.count():
            top.shapes(layout.layer(M4, 0)).insert(stray)
            return f"above ring_out_addr[{bit}]"
    return None


# The pin's metal at the seam, drawing and pin purpose alike, one track north
def ring_out_moved(layout, top):
    shapes = metal_at_east_edge(layout, top, M4, "ring_out_addr[5]")
    for shape in shapes:
        shape.transform(db.Trans(0, round(M4_TRACK_UM / layout.dbu)))
    return "ring_out_addr[5]" if shapes else None


# The first VDD strap stops 0.5 um short of the east edge, and its pin shape there goes.
def supply_short(layout, top):
    shapes = metal_at_east_edge(layout, top, M8, "VDD")
    if not shapes:
        return None
    strap = min(shape.bbox() for shape in shapes)
    end = strap.right - round(0.5 / layout.dbu)
    removed = []
    for shape in shapes:
        box = shape.bbox()
        if box.bottom != strap.bottom:
            continue
        if box.left >= end:
            removed.append(shape)
        else:
            shape.box = db.Box(box.left, box.bottom, end, box.top)
    for shape in removed:
        shape.delete()
    return f"VDD at y {strap.bottom * layout.dbu:.3f} um"


# A VDD strap widened at both ends, 3.9 um deep at the east edge and 0.2 um at the west edge, and
# 1.25 um above and below. Neither end breaks M8.W.5 alone, but the two abutted make M8 4.1 um wide
# and tall, which only a window at least 3.9 um deep on M8 sees.
def supply_wide(layout, top):
    dbu = layout.dbu
    shapes = metal_at_east_edge(layout, top, M8, "VDD")
    if not shapes:
        return None
    strap = min(shape.bbox() for shape in shapes)
    grow = round(1.25 / dbu)
    for left, right in ((strap.right - round(3.9 / dbu), strap.right), (0, round(0.2 / dbu))):
        top.shapes(layout.layer(M8, 0)).insert(db.Box(left, strap.bottom - grow, right, strap.top + grow))
    return f"VDD at y {strap.bottom * dbu:.3f} um"


# Case, its alteration, and the lines that the check must print
CASES = [
    ("stray_metal", stray_metal,
     [r"^west channel: M4 at y [0-9.]+ to [0-9.]+ um touches the seam but lies on no pin of the DEF"]),
    ("ring_out_moved", ring_out_moved,
     [r"^ring_in_addr\[5\] \(M4, y [0-9.]+ to [0-9.]+ um\) of the east channel meets nothing of the west channel"]),
    ("supply_short", supply_short,
     [r"^VDD \(M8, y [0-9.]+ to [0-9.]+ um\) of the east channel meets nothing of the west channel",
      r"^M8\.S\.8 in the pair window alone at x 125\.644 to 126\.144"]),
    ("supply_wide", supply_wide,
     [r"^M8\.W\.5 in the pair window alone at x 124\.244 to 124\.344"]),
]


def run_check(gds, def_path, folder):
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "seam_check.py"),
                             gds, def_path, folder], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


if len(sys.argv) != 4:
    print("FAIL seam-check-bad: give the final GDS, the final DEF and a work folder")
    sys.exit(1)
gds_path, def_path, folder = sys.argv[1:]
os.makedirs(folder, exist_ok=True)

status, output = run_check(gds_path, def_path, os.path.join(folder, "good"))
if status != 0:
    print("\n".join(output.splitlines()[-3:]))
    print(f"FAIL seam-check-bad: the check fails {gds_path} itself, so the bad copies prove nothing")
    sys.exit(1)
print(f"ok   good: {output.splitlines()[-1]}")

failures = 0
for name, alter, expected in CASES:
    layout = db.Layout()
    layout.read(gds_path)
    altered = alter(layout, layout.top_cell())
    if altered is None:
        print(f"FAIL {name}: {gds_path} has nothing that this case alters")
        failures += 1
        continue
    bad = os.path.join(folder, f"{name}.gds")
    layout.write(bad)
    status, output = run_check(bad, def_path, os.path.join(folder, name))
    lines = [next((line for line in output.splitlines() if re.search(pattern, line)), None) for pattern in expected]
    if status == 0:
        print(f"FAIL {name}: the check passed a bad layout ({altered})")
        failures += 1
    elif None in lines:
        print("\n".join(output.splitlines()[-3:]))
        missing = expected[lines.index(None)]
        print(f"FAIL {name}: the check failed (exit {status}) without the expected line: {missing}")
        failures += 1
    else:
        print(f"ok   {name} ({altered}):")
        for line in lines + output.splitlines()[-1:]:
            print(f"     {line}")

if failures:
    print(f"{failures} of {len(CASES)} bad layouts were not caught as expected")
    sys.exit(1)
print(f"all {len(CASES)} bad layouts caught")
