#!/usr/bin/env python3
# Hand-off view check

import argparse
import json
import re
import subprocess
import sys
import tempfile
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import pass_through_pins

CELL = "estoril_rrt"
CORNERS = ("slow", "fast", "typical")
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def say(text):
    print(f"handoff-check: {text}", flush=True)


def expand(names, width):
    if width is None:
        return set(names)
    high, low = width
    step = 1 if high >= low else -1
    return {f"{name}[{bit}]" for name in names for bit in range(low, high + step, step)}


# Read the top module's ports, bit by bit
def netlist_ports(path):
    text = path.read_text()
    start = re.search(rf"^module\s+{CELL}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {CELL} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = set()
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for match in declaration.finditer(body):
        width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
        ports |= expand([name.strip() for name in match.group(4).split(",")], width)
    if not ports:
        raise ValueError(f"no ports declared in module {CELL} of {path}")
    return ports


# Read the abstract's pins and their use
def lef_pins(path):
    pins = {}
    name = None
    in_macro = False
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", CELL]:
            in_macro = True
        elif not in_macro or not words:
            continue
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = "SIGNAL"
        elif words[0] == "USE" and name:
            pins[name] = words[1]
        elif words[:2] == ["END", name]:
            name = None
        elif words[:2] == ["END", CELL]:
            break
    if not in_macro:
        raise ValueError(f"no MACRO {CELL} in {path}")
    return pins


# Parse Liberty into nested groups
def liberty_groups(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def arguments():
        nonlocal position
        found = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                found.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return found

    def group(kind, args):
        nonlocal position
        node = {"kind": kind, "args": args, "attrs": {}, "complex": {}, "groups": []}
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                # A simple attribute is one token, and the writer leaves out
                # some semicolons (area), so one is optional.
                node["attrs"][name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                args = arguments()
                if tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, args))
                else:
                    node["complex"].setdefault(name, []).append(args)
                    if tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unparsed Liberty near '{name} {tokens[position]}' in {path}")
        position += 1
        return node

    if tokens[:2] != ["library", "("]:
        raise ValueError(f"{path} does not begin with a library group")
    position = 1
    name = arguments()
    if tokens[position] != "{":
        raise ValueError(f"no library body in {path}")
    position += 1
    return group("library", name)


def subgroups(node, kind):
    return [child for child in node["groups"] if child["kind"] == kind]


# Find the cell's pins and its slowest clock-to-output arc
def liberty_view(path, corner):
    library = liberty_groups(path)
    if library["args"] != [f"{CELL}_{corner}"]:
        raise ValueError(f"{path} names its library {library['args']}, not {CELL}_{corner}")
    unit = library["attrs"].get("time_unit")
    if unit not in TIME_UNITS:
        raise ValueError(f"unknown time_unit {unit} in {path}")
    cells = [cell for cell in subgroups(library, "cell") if cell["args"] == [CELL]]
    if len(cells) != 1:
        raise ValueError(f"{path} has {len(cells)} cells named {CELL}")
    pins = subgroups(cells[0], "pin")
    for bus in subgroups(cells[0], "bus"):
        pins += subgroups(bus, "pin")
    worst = None
    arcs = 0
    for pin in pins:
        if pin["attrs"].get("direction") != "output":
            continue
        for timing in subgroups(pin, "timing"):
            if timing["attrs"].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            arcs += 1
            for table in subgroups(timing, "cell_rise") + subgroups(timing, "cell_fall"):
                for row in table["complex"].get("values", []):
                    for value in ",".join(row).split(","):
                        delay = float(value) * TIME_UNITS[unit]
                        if worst is None or delay > worst[0]:
                            worst = (delay, pin["args"][0], timing["attrs"].get("related_pin"))
    if worst is None:
        raise ValueError(f"no clock-to-output arc in {path}")
    return {pin["args"][0] for pin in pins}, worst, arcs


def compare(kind, expected, found, failures):
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    if missing:
        failures.append(f"{len(missing)} netlist port(s) not in the {kind}: {' '.join(missing[:10])}")
    if extra:
        failures.append(f"{len(extra)} {kind} pin(s) not netlist ports: {' '.join(extra[:10])}")


# Read the database's pass-through pins through OpenROAD
def database_pins(odb, openroad):
    if not odb.is_file():
        raise ValueError(f"no database {odb}")
    with tempfile.TemporaryDirectory() as folder:
        dump = Path(folder) / "pins.json"
        command = [openroad, "-python", "-no_init", "-threads", "1", "-exit",
                   str(ROOT / "scripts" / "pass_through_pins.py"), "--odb", str(odb), "--dump", str(dump)]
        run = subprocess.run(command, capture_output=True, text=True, timeout=600)
        if run.returncode != 0 or not dump.is_file():
            tail = " | ".join((run.stdout + run.stderr).strip().splitlines()[-3:])
            raise ValueError(f"reading the pins of {odb} failed (exit {run.returncode}): {tail}")
        pins = json.loads(dump.read_text())
    return {name: {key: value if key == "layer" else Decimal(value) for key, value in pin.items()}
            for name, pin in pins.items()}


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views")
    parser.add_argument("--dir", type=Path, required=True, help="folder of the views")
    parser.add_argument("--lef", type=Path, help="abstract to check instead of the folder's")
    parser.add_argument("--doc", type=Path, required=True, help="document holding the pass-through pin table")
    parser.add_argument("--odb", type=Path, help="database whose pass-through pins are compared with the document")
    parser.add_argument("--openroad", default="openroad", help="OpenROAD executable for reading the database")
    options = parser.parse_args()

    folder = options.dir
    lef = options.lef or folder / f"{CELL}.lef"
    netlist = folder / f"{CELL}.v"
    libraries = {corner: folder / f"{CELL}_{corner}.lib" for corner in CORNERS}
    views = [folder / f"{CELL}.gds", lef, netlist, folder / f"{CELL}.spef", *libraries.values(),
             *(folder / "sdc" / name for name in ("func.sdc", "shift.sdc", "flow.sdc"))]
    failures = []

    # Check that every view is there
    for view in views:
        if not view.is_file():
            failures.append(f"missing {view}")
        elif view.stat().st_size == 0:
            failures.append(f"empty {view}")
        else:
            say(f"{view} {view.stat().st_size} bytes")
    if failures:
        for failure in failures:
            say(f"FAIL {failure}")
        say("FAIL")
        return 1

    # Compare the abstract's pins with the netlist's ports
    ports = netlist_ports(netlist)
    pins = lef_pins(lef)
    supplies = {name for name, use in pins.items() if use in ("POWER", "GROUND")}
    say(f"netlist {len(ports)} ports, abstract {len(pins)} pins ({len(supplies)} supply)")
    if not {"POWER", "GROUND"} <= {pins[name] for name in supplies}:
        failures.append("the abstract lacks a power or a ground pin")
    compare("abstract", ports, set(pins) - supplies, failures)

    # Compare each timing model's pins and its clock-to-output
    worst = {}
    for corner, path in libraries.items():
        model_pins, worst[corner], arcs = liberty_view(path, corner)
        delay, pin, clock = worst[corner]
        say(f"{corner}: {len(model_pins)} pins, {arcs} clock-to-output arcs, worst {delay:.1f} ps ({clock} to {pin})")
        compare(f"{corner} model", ports, model_pins - supplies, failures)
    if worst["fast"][0] >= worst["slow"][0]:
        failures.append(f"fast clock-to-output {worst['fast'][0]:.1f} ps is not below slow {worst['slow'][0]:.1f} ps")

    # Compare the pass-through pins with the document's table
    readers = {"abstract": lambda: pass_through_pins.lef_pins(lef)}
    if options.odb:
        readers["database"] = lambda: database_pins(options.odb, options.openroad)
    else:
        say("the database's pass-through pins are not compared (no --odb)")
    for source, read in readers.items():
        try:
            pass_pins = read()
            found = pass_through_pins.check_document(options.doc, pass_pins, source)
        except (OSError, ValueError, ArithmeticError, subprocess.SubprocessError) as error:
            found = [f"the {source}'s pass-through pins cannot be compared: {error}"]
        if not found:
            say(f"pass-through: the {source}'s {len(pass_pins)} pins match {options.doc}")
        failures += found

    for failure in failures:
        say(f"FAIL {failure}")
    say("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, ArithmeticError, subprocess.SubprocessError) as error:
        say(f"FAIL cannot check: {error}")
        sys.exit(1)
