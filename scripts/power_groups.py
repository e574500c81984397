#!/usr/bin/env python3
"""Standard-cell power by group from sign-off's per-instance power file.

Reads power/instances.tsv of a sign-off run (instance, cell, internal,
switching, leakage and total power in watts) and sums the standard cells
into groups by instance name and cell:

  flops_gates     scan flops, flops, latches and clock gates
  clock_tree      the tree's buffers and inverters (clkbuf_*, clock_*,
                  column_clock_*, macro_clock_*, delaybuf_*, clkload*)
  hold            hold buffers (hold*)
  repair          placement and timing repair buffers (place*, rebuffer*,
                  split*, wire*, max_length*, load_slew*)
  ports           port buffers (input*, output*, scan_port_*)
  logic           every other cell
  macros          the RAM and register file macros (not standard cells)

The script fails on a file that it cannot read whole: a missing file, a
header that differs, a row without six fields or with a value that is not a
number, or no rows.
"""

import argparse
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["flops_gates", "clock_tree", "hold", "repair", "ports", "logic"]


def group_of(instance, cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macros"
    if re.match(r"^(SDF|DFF|DHL|DLL|ICG)", cell):
        return "flops_gates"
    if re.match(r"^(clkbuf_|clock_|column_clock_|macro_clock_|delaybuf_|clkload)", instance):
        return "clock_tree"
    if instance.startswith("hold"):
        return "hold"
    if re.match(r"^(place|rebuffer|split|wire|max_length|load_slew)", instance):
        return "repair"
    if re.match(r"^(input|output|scan_port_)", instance):
        return "ports"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances_tsv")
    args = parser.parse_args()
    sums = {}
    counts = {}
    try:
        with open(args.instances_tsv, encoding="ascii") as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != HEADER:
                raise ValueError(f"header {header}, expected {HEADER}")
            rows = 0
            for number, line in enumerate(stream, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise ValueError(f"line {number} has {len(fields)} fields")
                instance, cell = fields[0], fields[1]
                total = float(fields[5])
                group = group_of(instance, cell)
                sums[group] = sums.get(group, 0.0) + total
                counts[group] = counts.get(group, 0) + 1
                rows += 1
            if rows == 0:
                raise ValueError("no rows")
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"power_groups: FAIL: {args.instances_tsv}: {error}")
        return 1
    cells = sum(sums.get(group, 0.0) for group in GROUPS)
    print(f"power_groups: {args.instances_tsv}")
    print(f"{'group':12s} {'cells':>7s} {'mW':>8s}")
    for group in GROUPS + ["macros"]:
        print(f"{group:12s} {counts.get(group, 0):7d} {sums.get(group, 0.0) * 1e3:8.3f}")
    print(f"{'std_cells':12s} {sum(counts.get(g, 0) for g in GROUPS):7d} {cells * 1e3:8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
