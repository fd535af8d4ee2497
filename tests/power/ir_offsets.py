"""Bumps of a bump map moved by offsets of the chip's bump grid, one line a bump."""

import argparse
import math
import sys
import tomllib

NETS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"FAIL ir-offsets: {message}")


def read_map(path, die, pitch):
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        fail(f"{path} gives no [power] sources ({error})")
    x_low, y_low, x_high, y_high = die
    bumps = {}
    for net in NETS:
        points = sources.get(net)
        if not points:
            fail(f"{path} lists no {net} bump")
        for point in points:
            if not isinstance(point, list) or len(point) != 3 or point[0] != "M9" or \
                    not all(isinstance(value, (int, float)) for value in point[1:]):
                fail(f"{path} has a {net} bump {point} that is not [\"M9\", x, y]")
            x, y = float(point[1]), float(point[2])
            if not (x_low <= x <= x_high and y_low <= y <= y_high):
                fail(f"the {net} bump at ({x}, {y}) lies outside the die "
                     f"({x_low}, {y_low}) to ({x_high}, {y_high})")
        first = points[0]
        for point in points:
            for axis in (1, 2):
                step = (point[axis] - first[axis]) / pitch
                if abs(step - round(step)) > 1e-6:
                    fail(f"the {net} bump at ({point[1]}, {point[2]}) is off the {pitch} um "
                         f"grid of the {net} bump at ({first[1]}, {first[2]})")
        bumps[net] = [(float(x), float(y)) for _, x, y in points]
    return bumps


def grid(origin, die, pitch):
    """Every point of one rail's grid that lies on the die."""
    x_low, y_low, x_high, y_high = die
    x0 = x_low + (origin[0] - x_low) % pitch
    y0 = y_low + (origin[1] - y_low) % pitch
    columns = [x0 + i * pitch for i in range(math.floor((x_high - x0) / pitch + 1e-9) + 1)]
    rows = [y0 + j * pitch for j in range(math.floor((y_high - y0) / pitch + 1e-9) + 1)]
    return [(round(x, 4), round(y, 4)) for y in rows for x in columns]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bump_map")
    parser.add_argument("--die", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--channels", type=int, default=0)
    parser.add_argument("--channel-pitch", type=float, default=0.0)
    args = parser.parse_args()
    die, pitch = tuple(args.die), args.pitch
    bumps = read_map(args.bump_map, die, pitch)

    # The map must fill its own grid over the die, so that the grid at offset (0, 0) is the map.
    for net in NETS:
        missing = sorted(set(grid(bumps[net][0], die, pitch)) - {(round(x, 4), round(y, 4)) for x, y in bumps[net]})
        if missing:
            fail(f"the {net} bumps leave out points of their {pitch} um grid on the die, "
                 f"such as {missing[0]}")

    # Offsets
    # The four half-pitch shifts, then each channel of a row, whose grid moves by the channel
    # pitch modulo the bump pitch.
    half = pitch / 2
    offsets = {(0.0, 0.0): ["own map"], (half, 0.0): ["half pitch"], (0.0, half): ["half pitch"],
               (half, half): ["half pitch"]}
    for channel in range(args.channels):
        shift = round((channel * args.channel_pitch) % pitch, 4)
        offsets.setdefault((shift, 0.0), []).append(f"channel {channel}")

    for (dx, dy), uses in offsets.items():
        label = ", ".join(dict.fromkeys(uses))
        for net in NETS:
            x, y = bumps[net][0]
            points = grid((x + dx, y + dy), die, pitch)
            if not points:
                fail(f"no {net} bump lands on the die at the offset ({dx}, {dy})")
            for bx, by in points:
                print(f"{dx:.3f} {dy:.3f} {net} {bx:.3f} {by:.3f} {{{label}}}")


if __name__ == "__main__":
    main()
