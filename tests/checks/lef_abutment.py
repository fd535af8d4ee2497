"""Abutment of the portrait abstract: east-edge pins against their west-edge partners."""
import re
import sys


def fail(message):
    print(f"FAIL lef-abutment: {message}")
    sys.exit(1)


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    units = re.search(r"^\s*DATABASE MICRONS (\d+) ;", text, re.M)
    scale = int(units.group(1)) if units else 1000
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.M | re.S)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if size is None:
        fail(f"macro {name} of {path} has no size")
    width = round(float(size.group(1)) * scale)

    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        use = re.search(r"^\s*USE (\S+) ;", pin_body, re.M)
        layer = None
        shapes = []
        for line in pin_body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("POLYGON", "VIA"):
                fail(f"pin {pin} of {path} has a {words[0]} shape, which this check does not read")
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    fail(f"pin {pin} of {path} has a shape before its first layer")
                values = [word for word in words[1:] if word != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                shapes.append((layer, *(round(float(value) * scale) for value in values[:4])))
        if not shapes:
            fail(f"pin {pin} of {path} has no shape")
        pins[pin] = (use.group(1) if use else "SIGNAL", shapes)
    if not pins:
        fail(f"no pin read from {path}")
    return scale, width, pins


# Pins on one edge by name, each with its shapes there as layer, span along the edge and depth
def on_edge(pins, width, edge):
    found = {}
    for pin, (use, shapes) in pins.items():
        for layer, left, bottom, right, top in shapes:
            if (edge == "west" and left <= 0) or (edge == "east" and right >= width):
                found.setdefault(pin, set()).add((layer, bottom, top, right - left))
    return found


# Supply meets the same net across a seam, and each ring output the input of its own field.
def partner(pins, pin, edge):
    if pins[pin][0] in ("POWER", "GROUND"):
        return pin
    own, other = ("ring_out_", "ring_in_") if edge == "east" else ("ring_in_", "ring_out_")
    return other + pin[len(own):] if pin.startswith(own) else None


def describe(shapes, scale):
    if not shapes:
        return "no shape"
    return " and ".join(f"({layer}, y {bottom / scale:.3f} to {top / scale:.3f}, {depth / scale:.3f} um deep)"
                        for layer, bottom, top, depth in sorted(shapes))


if len(sys.argv) != 2:
    fail("give one abstract, as in lef_abutment.py prm.lef")
path = sys.argv[1]
scale, width, pins = read_abstract(path)
east = on_edge(pins, width, "east")
west = on_edge(pins, width, "west")
faults = []
for pin in sorted(east):
    mate = partner(pins, pin, "east")
    if mate is None:
        faults.append(f"{pin} stands on the east edge, which carries only ring_out_* pins and supply")
    elif east[pin] != west.get(mate, set()):
        # Only the shapes without a match are named.
        unmatched = east[pin] - west.get(mate, set())
        other = west.get(mate, set()) - east[pin]
        faults.append(f"{pin} on the east edge does not meet {mate} on the west edge, with "
                      f"{describe(unmatched, scale)} on the east alone and {describe(other, scale)} on the west alone")
for pin in sorted(west):
    mate = partner(pins, pin, "west")
    if mate is None:
        faults.append(f"{pin} stands on the west edge, which carries only ring_in_* pins and supply")
    elif mate not in east:
        faults.append(f"{pin} on the west edge has no partner, since {mate} does not stand on the east edge")

signal = [pin for pin in east if pins[pin][0] not in ("POWER", "GROUND")]
if not signal and not faults:
    fail(f"no signal pin stands on the east edge of {path}, so nothing abuts")
for line in faults[:10]:
    print(line)
if faults:
    fail(f"{len(faults)} {'fault' if len(faults) == 1 else 'faults'} at the east and west edges of {path}")
supply = sum(len(east[pin]) for pin in east if pin not in signal)
print(f"ok   lef-abutment: {len(signal)} pins on the east edge of {path} meet their west-edge partners "
      f"at the same height, layer and width, {supply} supply shapes at the edge")
