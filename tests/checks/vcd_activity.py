#!/usr/bin/env python3
"""Toggle rate and duty of every signal bit in windows of a dump: vcd_activity.py DUMP NAME:START_NS:END_NS:OUT.tsv ..."""

import sys


def fail(message):
    print(f"FAIL activity: {message}")
    sys.exit(1)


def read_header(stream, source):
    """Time unit in ns, and for each identifier code the names of its bits, most significant first."""
    unit = None
    codes = {}
    scopes = []
    pending = ""
    for line in stream:
        pending += line
        if "$end" not in line:
            continue
        words = pending.split()
        pending = ""
        if words[0] == "$timescale":
            unit = {"1ps": 1e-3, "1ns": 1.0, "1fs": 1e-6, "10ps": 1e-2, "100ps": 1e-1}.get("".join(words[1:-1]))
            if unit is None:
                fail(f"{source} has a timescale of {' '.join(words[1:-1])}, which this script does not read")
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            if width == 1:
                bits = [name]
            else:
                high, low = (int(value) for value in words[5].strip("[]").split(":"))
                step = -1 if high >= low else 1
                bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
            codes.setdefault(code, []).extend(bits)
        elif words[0] == "$enddefinitions":
            if unit is None:
                fail(f"{source} states no timescale")
            return unit, codes
    fail(f"{source} has no end of definitions")


def main():
    if len(sys.argv) < 3:
        fail("usage: vcd_activity.py DUMP NAME:START_NS:END_NS:OUT.tsv ...")
    source = sys.argv[1]
    with open(source) as stream:
        unit, codes = read_header(stream, source)

        # Every bit gets an index. Per bit: value, time of its last change, and totals of
        # transitions and of time at 1, counted from the start of the dump.
        index_of = {}
        names = []
        for code, bits in codes.items():
            index_of[code] = len(names)
            names.extend(bits)
        widths = {code: len(bits) for code, bits in codes.items()}
        count = len(names)
        value = ["x"] * count
        since = [0] * count
        toggles = [0] * count
        high = [0] * count

        windows = []
        for text in sys.argv[2:]:
            name, start, end, target = text.split(":", 3)
            first, last = round(float(start) / unit), round(float(end) / unit)
            if last <= first:
                fail(f"window {name} ends before it starts")
            windows.append({"name": name, "first": first, "last": last, "target": target, "state": "waiting"})

        def snapshot(time):
            return ([toggles[bit] for bit in range(count)],
                    [high[bit] + (time - since[bit] if value[bit] == "1" else 0) for bit in range(count)])

        # Only changes between 0 and 1 count as transitions.
        def set_bit(bit, new, time):
            old = value[bit]
            if old == new:
                return
            if old == "1":
                high[bit] += time - since[bit]
            if old in "01" and new in "01":
                toggles[bit] += 1
            value[bit] = new
            since[bit] = time

        def advance(time):
            """Opens the windows that start before this time and closes those that end by it."""
            for window in windows:
                if window["state"] == "waiting" and time > window["first"]:
                    if not dumping:
                        fail(f"window {window['name']} starts where the dump is not running")
                    window["start"] = snapshot(window["first"])
                    window["state"] = "open"
                if window["state"] == "open" and time >= window["last"]:
                    window["end"] = snapshot(window["last"])
                    window["state"] = "closed"

        dumping = False
        now = None
        for line in stream:
            head = line[:1]
            if not line.strip():
                continue
            if head == "#":
                time = int(line[1:])
                advance(time)
                now = time
                continue
            if head == "$":
                word = line.split()[0]
                if word in ("$dumpvars", "$dumpon", "$dumpall"):
                    dumping = True
                elif word == "$dumpoff":
                    dumping = False
                    for window in windows:
                        if window["state"] == "open":
                            fail(f"the dump pauses at {now * unit:.3f} ns, inside window {window['name']}")
                continue
            if head in "bB":
                digits, code = line[1:].split()
                width = widths[code]
                digits = digits.lower()
                if len(digits) < width:
                    fill = digits[0] if digits[0] in "xz" else "0"
                    digits = fill * (width - len(digits)) + digits
                base = index_of[code]
                for offset, digit in enumerate(digits[-width:]):
                    set_bit(base + offset, digit, now)
            elif head in "01xzXZ":
                set_bit(index_of[line[1:].strip()], head.lower(), now)
        if now is not None:
            advance(now + 1)

    for window in windows:
        if window["state"] != "closed":
            fail(f"window {window['name']} ({window['first'] * unit:.3f} to {window['last'] * unit:.3f} ns) is not inside the dump")
        length = (window["last"] - window["first"]) * unit
        (toggles_start, high_start), (toggles_end, high_end) = window["start"], window["end"]
        total = 0
        # Each line: signal bit, transitions per ns, share of the window at 1
        with open(window["target"], "w") as out:
            out.write(f"# window {window['name']} {window['first'] * unit:.3f} {window['last'] * unit:.3f}\n")
            for bit in range(count):
                changes = toggles_end[bit] - toggles_start[bit]
                total += changes
                duty = (high_end[bit] - high_start[bit]) * unit / length
                out.write(f"{names[bit]}\t{changes / length:.6g}\t{duty:.6g}\n")
        print(f"window {window['name']}: {window['first'] * unit:.3f} to {window['last'] * unit:.3f} ns, "
              f"{count} signals, {total} transitions, {window['target']}")


if __name__ == "__main__":
    main()
