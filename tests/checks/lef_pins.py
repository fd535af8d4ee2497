"""Pins of two abstracts of the block: names, directions, uses, layers and shapes must match."""
import re
import sys


def pins(path):
    text = open(path).read()
    found = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                shapes.append((layer, tuple(float(value) for value in line.split()[1:5])))
        if direction is None or not shapes:
            sys.exit(f"FAIL lef-pins: pin {name} of {path} has no direction or no shape")
        found[name] = (direction.group(1), use.group(1) if use else "SIGNAL", sorted(shapes))
    if not found:
        sys.exit(f"FAIL lef-pins: no pin read from {path}")
    return found


reference, other = sys.argv[1], sys.argv[2]
first, second = pins(reference), pins(other)
differences = []
for name in sorted(set(first) | set(second)):
    if name not in second:
        differences.append(f"{name} only in {reference}")
    elif name not in first:
        differences.append(f"{name} only in {other}")
    elif first[name] != second[name]:
        differences.append(f"{name}: {first[name]} against {second[name]}")
for line in differences[:10]:
    print(line)
if differences:
    print(f"FAIL lef-pins: {len(differences)} of {len(first)} pins differ between {reference} and {other}")
    sys.exit(1)
shapes = sum(len(pin[2]) for pin in first.values())
print(f"ok   lef-pins: {len(first)} pins with {shapes} shapes equal in {reference} and {other}")
