#!/usr/bin/env python3
# Pin swap for the pass-through check

import argparse
import re
import sys
from pathlib import Path

CELL = "estoril_rrt"
NAME = re.compile(r"^pt_(in|out)\[(\d+)\]$")


def say(text):
    print(f"swap-pins: {text}", flush=True)


# Swap the PORT bodies of two pins in an abstract
def swap_lef(lines, first, second):
    bodies = {}
    in_macro = False
    name = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["MACRO", CELL]:
            in_macro = True
        elif not in_macro or not words:
            continue
        elif words[0] == "PIN" and words[1] in (first, second):
            if words[1] in bodies:
                raise ValueError(f"{words[1]} appears twice in the abstract")
            name = words[1]
            bodies[name] = []
        elif name and words[:2] == ["END", name]:
            name = None
        elif name and words[0] in ("LAYER", "RECT"):
            bodies[name].append(index)
    for pin in (first, second):
        if not bodies.get(pin):
            raise ValueError(f"no shapes of {pin} in the abstract")
    if len(bodies[first]) != len(bodies[second]):
        raise ValueError(f"{first} and {second} have shape lists of different lengths")
    for left, right in zip(bodies[first], bodies[second]):
        lines[left], lines[right] = lines[right], lines[left]
    return [lines[index].strip() for index in bodies[first]]


# Swap the pt_out position cells of two rows in the document's table
def swap_doc(lines, first, second):
    port_first, bit_first = NAME.match(first).groups()
    port_second, bit_second = NAME.match(second).groups()
    if port_first != "out" or port_second != "out":
        raise ValueError("only pt_out pins can be swapped in the document")
    begin = next((index for index, line in enumerate(lines) if line.startswith(".. begin pass-through pin table")), None)
    if begin is None:
        raise ValueError("no pin table in the document")
    border = next((line for line in lines[begin:] if line.startswith("===")), None)
    if border is None:
        raise ValueError("no pin table in the document")
    spans = [match.span() for match in re.finditer(r"=+", border)]
    rows = {}
    for index, line in enumerate(lines[begin:], begin):
        words = line.split()
        if len(words) >= 8 and words[0] in (bit_first, bit_second) and line[0].isdigit():
            rows[words[0]] = index
    if set(rows) != {bit_first, bit_second}:
        raise ValueError(f"rows {bit_first} and {bit_second} are not both in the table")
    cells = {bit: [lines[rows[bit]][start:end + 2].strip() for start, end in spans] for bit in rows}
    cells[bit_first][6:8], cells[bit_second][6:8] = cells[bit_second][6:8], cells[bit_first][6:8]
    for bit, index in rows.items():
        lines[index] = "  ".join(cell.ljust(end - start) for cell, (start, end) in zip(cells[bit], spans)).rstrip()
    return [lines[rows[bit_first]]]


def main():
    parser = argparse.ArgumentParser(description="Swap the positions of two pass-through pins")
    parser.add_argument("kind", choices=("lef", "doc"))
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("pins", nargs=2)
    options = parser.parse_args()

    first, second = options.pins
    for pin in options.pins:
        if not NAME.match(pin):
            raise ValueError(f"{pin} is not a pass-through pin")
    if first == second:
        raise ValueError("the two pins must differ")
    lines = options.source.read_text().splitlines()
    before = list(lines)
    moved = (swap_lef if options.kind == "lef" else swap_doc)(lines, first, second)
    if lines == before:
        raise ValueError(f"{first} and {second} have the same position, so a swap changes nothing")
    options.target.parent.mkdir(parents=True, exist_ok=True)
    options.target.write_text("\n".join(lines) + "\n")
    say(f"{first} and {second} swapped in {options.target} ({first} now {' '.join(moved)})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
