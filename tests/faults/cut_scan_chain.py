#!/usr/bin/env python3
"""Deliberate test bug: one scan chain of the final netlist cut in its middle, in place."""

import re
import sys

NETLIST = "build/flow/6_final.v"
REPORT = "build/flow/reports/scan_chains.txt"
CHAIN = 7


def middle_flop(path, chain):
    flops = []
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) ", line)
            if match:
                current = int(match.group(1))
            elif line.strip() and current == chain:
                flops.append(line.strip().replace("\\", ""))
    if len(flops) < 3:
        sys.exit(f"chain {chain} has {len(flops)} flops in {path}")
    return flops[len(flops) // 2]


def main():
    flop = middle_flop(REPORT, CHAIN)
    with open(NETLIST) as handle:
        text = handle.read()

    # The flop's scan input is tied low, so every flop after it shifts zeros.
    instance = re.compile(r"(\\" + re.escape(flop) + r" \s*\([^;]*?\.SI\()([^)]*)(\))", re.S)
    damaged, count = instance.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        sys.exit(f"no scan input of {flop} in {NETLIST}")

    with open(NETLIST, "w") as handle:
        handle.write(damaged)
    print(f"chain {CHAIN} cut at the scan input of {flop} in {NETLIST}")


if __name__ == "__main__":
    main()
