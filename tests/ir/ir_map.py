#!/usr/bin/env python3
# Drop maps, bump sources and macro views for static IR

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

import numpy

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                  "Node1 X location", "Node1 Y location", "Current"]
WORKLOADS = ("virus", "sustained")
NETS = ("VDD", "VSS")
COLOURS = ["#1a2a6c", "#224ea0", "#2a7fc1", "#34a6c4", "#4cc2a0", "#8fd16a",
           "#d2dc4a", "#f2c53a", "#f59a2f", "#ec6a2a", "#d8352a", "#a3111f"]

# Short map labels of the macro instances
MACRO_LABELS = [(r"gen_lane\[(\d+)\]", "L{}"), (r"u_dup_cache\.u_ram(\d+)", "C{}"),
                (r"u_context\.u_file_(\w+)\.", "R{}")]


def fail(message):
    sys.exit(f"ir_map: FAIL: {message}")


def say(message):
    print(f"ir_map: {message}", flush=True)


# Write one analyze_power_grid source file for each rail from the committed bump points
def write_sources(arguments):
    with open(arguments.sources, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    for net, volts in (("VDD", arguments.supply), ("VSS", 0.0)):
        points = sources.get(net)
        if not points:
            fail(f"no {net} points under [power.sources] in {arguments.sources}")
        with open(f"{arguments.out}/{net}.vsrc", "w") as handle:
            for layer, x, y in points:
                if layer != "M9":
                    fail(f"{net} point ({x}, {y}) is on {layer}, not M9")
                # A zero-size source takes the nearest M9 node.
                handle.write(f"{x:.3f}, {y:.3f}, 0, {volts}\n")
        say(f"{len(points)} {net} sources written")


# Cut a dump to the steady window
# The simulator still writes a closing time stamp after $dumpoff, which would stretch
# the window, so the copy ends on a time stamp at the window's end.
def trim(arguments):
    units = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    header = []
    first = None
    kept = 0
    with open(arguments.vcd) as source, open(arguments.out, "w") as copy:
        for line in source:
            header.append(line)
            if "$enddefinitions" in line:
                break
        text = "".join(header)
        found = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", text)
        if not found:
            fail(f"no timescale in {arguments.vcd}")
        tick_ps = int(found.group(1)) * units[found.group(2)]
        end = int(round(arguments.end_ns * 1e3 / tick_ps))
        copy.write(text)
        for line in source:
            if line.startswith("#"):
                time = int(line[1:])
                if first is None:
                    first = time
                if time >= end:
                    break
                kept += 1
            copy.write(line)
        copy.write(f"#{end}\n")
    if first is None:
        fail(f"no time stamps in {arguments.vcd}")
    start_ns = first * tick_ps / 1e3
    if abs(start_ns - arguments.start_ns) > 1.2:
        fail(f"dump starts at {start_ns:.1f} ns, the window at {arguments.start_ns:.1f} ns")
    say(f"dump cut to {start_ns:.1f} .. {arguments.end_ns:.1f} ns, {kept} time stamps")


# Copy a macro's Liberty without its power
# The macro power is the specification's figure, which set_pdnsim_inst_power adds to
# whatever the Liberty gives, so the kit's own tables would count twice.
def strip_power(arguments):
    text = open(arguments.liberty).read()
    kept = []
    position = 0
    removed = 0
    for found in re.finditer(r"\b(internal_power|leakage_power)\s*\(\s*\)\s*\{", text):
        if found.start() < position:
            continue
        depth = 0
        for index in range(found.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                break
        else:
            fail(f"unbalanced braces after {found.group(1)} in {arguments.liberty}")
        kept.append(text[position:found.start()])
        position = index + 1
        removed += 1
    kept.append(text[position:])
    result, lines = re.subn(r"(?<![A-Za-z_])cell_leakage_power\s*:\s*[^;]*;", "", "".join(kept))
    if removed == 0 and lines == 0:
        fail(f"no power groups found in {arguments.liberty}")
    open(arguments.out, "w").write(result)
    say(f"{arguments.out} written without {removed} power groups and {lines} leakage values")


# Read a pin voltage file of analyze_power_grid
# Every line must parse; a short or damaged file stops the run rather than
# leaving a hole in the map.
def read_voltages(path, net=None, supply=None):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != VOLTAGE_HEADER:
            fail(f"{path}:1: not the voltage header {','.join(VOLTAGE_HEADER)}")
        for row in rows:
            where = f"{path}:{rows.line_num}"
            if len(row) != len(VOLTAGE_HEADER):
                fail(f"{where}: {len(row)} fields where 6 are expected: {','.join(row)}")
            try:
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{where}: unreadable number in {','.join(row)}")
            if not all(math.isfinite(value) for value in (x, y, volt)):
                fail(f"{where}: value out of range in {','.join(row)}")
            if net is not None and row[1] != net:
                fail(f"{where}: terminal {row[1]} in the {net} file")
            if supply is not None and not -1e-6 <= volt <= supply + 1e-6:
                fail(f"{where}: {volt} V lies outside 0 .. {supply} V")
            names.append(row[0].replace("\\", ""))
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        fail(f"{path} holds no pin voltages")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts)


# Sum the current that leaves each feed point
# The solver writes each resistor's current as a magnitude. A feed point is the
# highest node of its rail, so every resistor from inside its box to outside carries
# current away from it.
def read_feed_currents(path, points, half=1.0):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    ends = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != CURRENT_HEADER:
            fail(f"{path}:1: not the current header {','.join(CURRENT_HEADER)}")
        for row in rows:
            if len(row) != len(CURRENT_HEADER):
                fail(f"{path}:{rows.line_num}: {len(row)} fields where 7 are expected: {','.join(row)}")
            if "M9" not in (row[0], row[3]):
                continue
            try:
                ends.append((row[0] == "M9", float(row[1]), float(row[2]),
                             row[3] == "M9", float(row[4]), float(row[5]), float(row[6])))
            except ValueError:
                fail(f"{path}:{rows.line_num}: unreadable number in {','.join(row)}")
    if not ends:
        fail(f"{path} holds no M9 resistor")
    ends = numpy.array(ends)
    currents = []
    for x, y in points:
        inside = [(ends[:, layer] == 1) & (abs(ends[:, layer + 1] - x) <= half) & (abs(ends[:, layer + 2] - y) <= half)
                  for layer in (0, 3)]
        currents.append(ends[inside[0] ^ inside[1], 6].sum())
    return currents


# Read the instance power list of signoff's power group
def read_instance_power(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    power = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != POWER_HEADER:
            fail(f"{path}:1: not the instance power header")
        for row in rows:
            if len(row) != len(POWER_HEADER):
                fail(f"{path}:{rows.line_num}: {len(row)} fields where 6 are expected")
            try:
                power[row[0]] = (row[1], float(row[5]))
            except ValueError:
                fail(f"{path}:{rows.line_num}: unreadable power {row[5]}")
    if not power:
        fail(f"{path} lists no instances")
    return power


# Read the power and ir groups of one sign-off run
def read_report(folder, workload):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    checks = report.get("checks", {})
    for group in ("power", "ir"):
        if group not in checks:
            fail(f"{path} has no {group} check; run signoff with --only power,ir")
    power = checks["power"]
    items = {item["name"]: item for item in power.get("items", [])}
    found = re.search(r"on the run (\S+), mode", items.get("total", {}).get("text", ""))
    if not found:
        fail(f"{path}: no workload in the power item 'total'")
    if found.group(1) != f"test={workload}":
        fail(f"{path} is a run of {found.group(1)}, not of test={workload}")
    figures = power.get("figures", {})
    try:
        power_mw = float(figures["power_mw"]["value"])
        macro_mw = float(figures["macro_power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        fail(f"{path}: no power_mw or macro_power_mw figure")
    result = {"path": path, "power_mw": power_mw, "macro_mw": macro_mw,
              "power_status": power.get("status"), "ir_status": checks["ir"].get("status"),
              "notes": power.get("notes", []) + checks["ir"].get("notes", []),
              "databases": {name: digest for name, digest in report.get("inputs", {}).items()
                            if name.endswith(".odb")}, "drop_pct": {}}
    items = {item["name"]: item for item in checks["ir"].get("items", [])}
    for net in NETS:
        text = items.get(f"drop/{net}", {}).get("text", "")
        found = re.match(r"([\d.]+) % \(at most ([\d.]+)\)", text)
        if not found:
            fail(f"{path}: no drop/{net} item in the ir check")
        result["drop_pct"][net] = float(found.group(1))
        result["limit_pct"] = float(found.group(2))
    return result


# Read macro sizes from their LEF
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        fail(f"no MACRO SIZE in {' '.join(paths)}")
    return sizes


# Read the die and the placed macros from the DEF
def read_def(path, sizes):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    scale = None
    die = None
    macros = []
    rows = []
    in_components = False
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("ROW "):
                words = line.split()
                rows.append([float(words[index]) for index in (3, 4, 7, 9, 11, 12)])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = placed.match(line)
                if found and found.group(2) in sizes:
                    name = found.group(1).replace("\\", "")
                    x, y = float(found.group(3)) / scale, float(found.group(4)) / scale
                    width, height = sizes[found.group(2)]
                    if found.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((name, (x, y, x + width, y + height)))
    if scale is None or die is None or not rows:
        fail(f"{path} has no UNITS, DIEAREA or ROW")
    if not macros:
        fail(f"{path} places none of {', '.join(sorted(sizes))}")
    heights = sorted({row[1] for row in rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0.0)
    core = [min(row[0] for row in rows), heights[0],
            max(row[0] + row[2] * row[4] for row in rows), heights[-1] + pitch]
    return [value / scale for value in die], [value / scale for value in core], macros


def macro_label(name):
    for pattern, label in MACRO_LABELS:
        found = re.search(pattern, name)
        if found:
            return label.format(found.group(1).upper())
    return ""


# Place the bump pads as the grid script does, and check the feed points against them
# The pads sit on a grid centred on the core, VDD at the lower left and the nets in a
# checkerboard, and each feed point must lie under a pad of its own net.
def read_pads(path, core, pitch, pad):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    width, height = core[2] - core[0], core[3] - core[1]
    columns = int(math.floor((width - pad) / pitch)) + 1
    rows = int(math.floor((height - pad) / pitch)) + 1
    x0 = core[0] + width / 2 - (columns - 1) * pitch / 2
    y0 = core[1] + height / 2 - (rows - 1) * pitch / 2
    pads = {net: {"centres": [], "points": [], "size": pad} for net in NETS}
    for column in range(columns):
        for row in range(rows):
            net = NETS[(column + row) % 2]
            pads[net]["centres"].append((x0 + column * pitch, y0 + row * pitch))
    for net in NETS:
        points = sources.get(net)
        if not points:
            fail(f"no {net} points under [power.sources] in {path}")
        for layer, x, y in points:
            if not any(abs(x - px) <= pad / 2 and abs(y - py) <= pad / 2 for px, py in pads[net]["centres"]):
                fail(f"{net} feed point ({x}, {y}) of {path} lies under no {net} pad")
            pads[net]["points"].append((x, y))
        for px, py in pads[net]["centres"]:
            if not any(abs(x - px) <= pad / 2 and abs(y - py) <= pad / 2 for x, y in pads[net]["points"]):
                fail(f"{net} pad at ({px:.2f}, {py:.2f}) has no feed point in {path}")
    return pads


# Describe where a point lies in the floorplan
# The RAM band is the row of tall macros, and the edge columns lie beyond its ends.
def place_of(x, y, macros):
    tallest = max(box[3] - box[1] for _, box in macros)
    band = [(name, box) for name, box in macros if box[3] - box[1] > tallest / 2]
    bottom, top = min(box[1] for _, box in band), max(box[3] for _, box in band)
    height = "south band" if y < bottom else "north band" if y > top else "RAM band"
    if x < min(box[0] for _, box in band):
        return f"west edge column, {height}"
    if x > max(box[2] for _, box in band):
        return f"east edge column, {height}"
    level = [(name, box) for name, box in macros if box[1] <= y <= box[3]] or band
    over = [name for name, box in level if box[0] <= x <= box[2]]
    if over:
        relation = "over" if level is not band else "below" if y < bottom else "above"
        return f"{height}, {relation} {macro_label(over[0])}"
    west = max((box[2], name) for name, box in level if box[2] < x)[1]
    east = min((box[0], name) for name, box in level if box[0] > x)[1]
    return f"{height}, between {macro_label(west)} and {macro_label(east)}"


# Find the buffers and inverters on the pass-through bus
# The bus toggles every cycle under the virus, and its repeaters, hold buffers and
# port buffers carry names of their own, so they are found by tracing the netlist
# through buffers from each pass-through register.
def trace_bus(netlist, prefix):
    if not os.path.isfile(netlist):
        fail(f"{netlist} is missing")
    cells, drivers, loads = {}, {}, {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", re.S | re.M)
    for found in statement.finditer(open(netlist).read()):
        cell, name, body = found.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\").replace("\\", "")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("Y", "Q", "QN"):
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)
    registers = [name for name in cells if name.startswith(prefix)]
    if not registers:
        fail(f"no instance {prefix}* in {netlist}")
    buffer = re.compile(r"(BUF|HB|INV)")
    traced = set()
    for name in registers:
        pins = cells[name][1]
        nets = [pins[pin] for pin in ("QN", "Q") if pin in pins]
        while nets:
            for load in loads.get(nets.pop(), []):
                cell, load_pins = cells[load]
                if buffer.match(cell) and load not in traced:
                    traced.add(load)
                    nets.append(load_pins.get("Y", ""))
        net = pins.get("D", "")
        while net in drivers and buffer.match(cells[drivers[net]][0]) and drivers[net] not in traced:
            traced.add(drivers[net])
            net = cells[drivers[net]][1].get("A", "")
    return set(registers) | traced


# Name what an instance does, from the names that the flow gives
def role_of(name, cell, bus):
    if name in bus:
        return "pass-through bus"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "fill and taps"
    if re.match(r"(clkbuf|clkload|clock_|macro_clock|column_clock)", name) or cell.startswith("ICG"):
        return "clock tree"
    if name.startswith(("input", "output")):
        return "port buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("place", "wire", "load_slew", "rebuffer", "split")):
        return "repair buffers"
    return "logic and registers"


# Find separate hot spots
# Each spot is the worst pin farther than the distance from every spot already taken.
def hot_spots(names, xs, ys, drops_mv, count, distance):
    order = numpy.argsort(-drops_mv, kind="stable")
    spots = []
    for index in order:
        if all(math.hypot(xs[index] - xs[spot], ys[index] - ys[spot]) >= distance for spot in spots):
            spots.append(index)
            if len(spots) == count:
                break
    return spots


# Draw a drop map with klayout's renderer
def draw_map(picture, die, macros, pads, net, xs, ys, drops_mv, scale_mv, lines, width, step=2.0, worst=None):
    import klayout.db as db
    import klayout.lay as lay

    columns = int(numpy.ceil((die[2] - die[0]) / step))
    rows = int(numpy.ceil((die[3] - die[1]) / step))
    column = numpy.clip(((xs - die[0]) / step).astype(int), 0, columns - 1)
    row = numpy.clip(((ys - die[1]) / step).astype(int), 0, rows - 1)
    grid = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(grid, (row, column), drops_mv)

    layout = db.Layout()
    layout.dbu = 0.001
    canvas = layout.create_cell("drop")
    levels = [layout.layer(number, 0) for number in range(len(COLOURS))]
    styles = {number: (colour, 0, 0) for number, colour in enumerate(COLOURS)}
    named = {"macro": ("#d9d9d9", 0, 1), "outline": ("#000000", 1, 2), "own": ("#000000", 1, 3),
             "other": ("#7f7f7f", 1, 1), "feed": ("#000000", 0, 1), "text": ("#000000", 1, 0),
             "marker": ("#000000", 1, 3), "worst": ("#ffffff", 1, 3)}
    for offset, (kind, style) in enumerate(named.items()):
        styles[40 + offset] = style
    layer = {kind: layout.layer(40 + offset, 0) for offset, kind in enumerate(named)}

    # Bin the pins
    for r in range(rows):
        for c in range(columns):
            if grid[r, c] < 0:
                continue
            level = min(int(grid[r, c] / scale_mv * len(COLOURS)), len(COLOURS) - 1)
            x0, y0 = die[0] + c * step, die[1] + r * step
            canvas.shapes(levels[level]).insert(db.DBox(x0, y0, x0 + step, y0 + step))

    # Mark the die, the macros and the bumps
    height = die[3] - die[1]
    text_size = 0.03 * height
    canvas.shapes(layer["outline"]).insert(db.DBox(*die))
    for name, box in macros:
        canvas.shapes(layer["macro"]).insert(db.DBox(*box))
        canvas.shapes(layer["outline"]).insert(db.DBox(*box))
        label = db.DText(macro_label(name), (box[0] + box[2]) / 2, box[3] - 1.2 * text_size)
        label.size, label.halign, label.valign = text_size, 1, 1
        canvas.shapes(layer["text"]).insert(label)
    for pad_net, pad in pads.items():
        kind = "own" if pad_net == net else "other"
        for x, y in pad["centres"]:
            canvas.shapes(layer[kind]).insert(db.DBox(x - pad["size"] / 2, y - pad["size"] / 2,
                                                      x + pad["size"] / 2, y + pad["size"] / 2))
        if pad_net == net:
            for x, y in pad["points"]:
                canvas.shapes(layer["feed"]).insert(db.DBox(x - 0.8, y - 0.8, x + 0.8, y + 0.8))
    if worst is not None:
        x, y = worst
        canvas.shapes(layer["marker"]).insert(db.DBox(x - 4, y - 4, x + 4, y + 4))
        canvas.shapes(layer["worst"]).insert(db.DBox(x - 2.5, y - 2.5, x + 2.5, y + 2.5))

    # Write the title lines and the scale
    for number, line in enumerate(lines):
        text = db.DText(line, die[0], die[3] + (0.03 + 0.05 * (len(lines) - 1 - number)) * height)
        text.size, text.valign = text_size * (0.92 if number == 0 else 0.85), 2
        canvas.shapes(layer["text"]).insert(text)
    key_y = die[1] - 0.1 * height
    key_step = (die[2] - die[0]) / len(COLOURS)
    for level in range(len(COLOURS)):
        x0 = die[0] + level * key_step
        canvas.shapes(levels[level]).insert(db.DBox(x0, key_y, x0 + key_step, key_y + 0.05 * height))
    other = [pad_net for pad_net in pads if pad_net != net]
    if pads.get(net, {}).get("centres"):
        text = db.DText(f"Black: {net} pads and feed points" +
                        (f". Grey: {', '.join(other)} pads" if other else "") +
                        (". White: worst pin" if worst is not None else ""),
                        die[0], key_y - 0.075 * height)
        text.size, text.valign = text_size * 0.85, 0
        canvas.shapes(layer["text"]).insert(text)
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        text = db.DText(f"{fraction * scale_mv:.1f}" + (" mV" if fraction == 1.0 else ""),
                        die[0] + fraction * (die[2] - die[0]), key_y - 0.015 * height)
        text.size, text.halign, text.valign = text_size, 1 if 0 < fraction < 1 else 0 if fraction == 0 else 2, 0
        canvas.shapes(layer["text"]).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    index = view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    for number, (colour, frame_only, line_width) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.frame_color = int(colour[1:], 16)
        properties.fill_color = int(colour[1:], 16)
        properties.dither_pattern = 1 if frame_only else 0
        # A text layer drawn with no frame hides klayout's dot at each text origin.
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
    margin = 0.04 * height
    top = die[3] + (0.04 + 0.05 * len(lines)) * height
    bottom = key_y - (0.15 if pads.get(net, {}).get("centres") else 0.08) * height
    view.zoom_box(db.DBox(die[0] - margin, bottom, die[2] + 4 * margin, top))
    view.save_image(picture, width, int(width * (top - bottom) / (die[2] - die[0] + 5 * margin)))
    say(f"{picture} written")


# Draw one map of the early estimate
def picture(arguments):
    names, xs, ys, volts = read_voltages(arguments.voltages)
    drops_mv = ((arguments.supply - volts) if arguments.net == "VDD" else volts) * 1e3
    say(f"{arguments.net} {len(drops_mv)} pin nodes, worst {drops_mv.max():.3f} mV, mean {drops_mv.mean():.3f} mV")
    die = [float(value) for value in arguments.die.split(",")]
    macros = []
    if arguments.macros:
        with open(arguments.macros) as handle:
            macros = [("", tuple(float(value) for value in line.split()[1:5])) for line in handle]
    points = [tuple(float(value) for value in point.split(",")) for point in arguments.points or []]
    pads = {arguments.net: {"points": points, "centres": [], "size": 0.0}}
    scale = arguments.scale_mv if arguments.scale_mv > 0 else max(drops_mv.max(), 1e-6)
    draw_map(arguments.picture, die, macros, pads, arguments.net, xs, ys, drops_mv, scale,
             [arguments.title], arguments.width, arguments.bin)


# Maps and table from two sign-off runs
def maps(arguments):
    folders = {"virus": arguments.virus, "sustained": arguments.sustained}

    # Read and check every input before anything is written
    reports = {workload: read_report(folder, workload) for workload, folder in folders.items()}
    if not reports["virus"]["databases"] or reports["virus"]["databases"] != reports["sustained"]["databases"]:
        fail("the two runs did not judge the same database")
    runs = {}
    for workload, folder in folders.items():
        for net in NETS:
            path = os.path.join(folder, "ir", f"{net}.voltage.csv")
            names, xs, ys, volts = read_voltages(path, net, arguments.supply)
            drops_mv = ((arguments.supply - volts) if net == "VDD" else volts) * 1e3
            worst = int(numpy.argmax(drops_mv))
            percent = drops_mv[worst] / (arguments.supply * 1e3) * 100
            reported = reports[workload]["drop_pct"][net]
            if abs(percent - reported) > 0.005:
                fail(f"{path}: worst drop {percent:.4f}% differs from the report's {reported}%")
            runs[workload, net] = {"names": names, "xs": xs, "ys": ys, "drops_mv": drops_mv, "worst": worst}
            say(f"{workload} {net}: {len(names)} pins, worst {drops_mv[worst]:.2f} mV ({percent:.3f}%) "
                f"at {names[worst]} ({xs[worst]:.1f}, {ys[worst]:.1f})")
    power = {workload: read_instance_power(os.path.join(folder, "power", "instances.tsv"))
             for workload, folder in folders.items()}
    bus = trace_bus(os.path.join(arguments.virus, "layout", "final.v"), arguments.bus)
    say(f"{len(bus)} instances on the pass-through bus")
    sizes = read_lef_sizes(arguments.lef)
    die, core, macros = read_def(arguments.def_file or os.path.join(arguments.virus, "layout", "final.def"), sizes)
    say(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core[2] - core[0]:.2f} x "
        f"{core[3] - core[1]:.2f} um, {len(macros)} macros")
    pads = read_pads(arguments.sources, core, arguments.pitch, arguments.pad)
    say(", ".join(f"{len(pads[net]['centres'])} {net} pads with {len(pads[net]['points'])} feed points"
                  for net in NETS))
    bumps = {}
    for workload, folder in folders.items():
        for net in NETS:
            path = os.path.join(folder, "ir", f"{net}.current.csv")
            currents = read_feed_currents(path, pads[net]["points"])
            total = sum(currents)
            expected = reports[workload]["power_mw"] / arguments.supply
            if abs(total * 1e3 - expected) > 0.01 * expected:
                fail(f"{path}: {total * 1e3:.2f} mA leave the feed points, where {expected:.2f} mA are drawn")
            for px, py in pads[net]["centres"]:
                bumps[workload, net, px, py] = sum(
                    current for (x, y), current in zip(pads[net]["points"], currents)
                    if abs(x - px) <= arguments.pad / 2 and abs(y - py) <= arguments.pad / 2)
            say(f"{workload} {net}: {total * 1e3:.2f} mA through {len(pads[net]['centres'])} bumps")
    limit_pct = reports["virus"]["limit_pct"]
    scale_mv = math.ceil(max(run["drops_mv"].max() for run in runs.values()))
    estimate = any("estimate" in note for report in reports.values() for note in report["notes"])

    # Draw the four maps on one scale
    os.makedirs(arguments.out, exist_ok=True)
    for (workload, net), run in runs.items():
        worst = run["worst"]
        drop = run["drops_mv"][worst]
        lines = [f"{workload} {net}: worst {drop:.1f} mV, {drop / arguments.supply / 10:.2f}% of "
                 f"{arguments.supply} V (limit {limit_pct}%), at {reports[workload]['power_mw']:.1f} mW",
                 arguments.run]
        if estimate:
            lines.append("Estimate: the RAM and register file views are typical only")
        draw_map(os.path.join(arguments.out, f"{workload}_{net}.png"), die, macros, pads, net,
                 run["xs"], run["ys"], run["drops_mv"], scale_mv, lines, arguments.width,
                 worst=(run["xs"][worst], run["ys"][worst]))

    # Write the table
    header = f"{'workload':<10} {'power_mw':>9} {'macro_mw':>9} {'macro_pct':>9} " \
             f"{'VDD_mV':>7} {'VDD_pct':>7} {'VSS_mV':>7} {'VSS_pct':>7}  power  ir"
    table = ["Static IR drop and power from sign-off",
             "Generated by tests/ir/ir_map.py maps from signoff's report.json, ir/NET.voltage.csv and ir/NET.current.csv",
             f"Run: {arguments.run}",
             f"Supply {arguments.supply} V, limit {limit_pct}% a rail ({limit_pct * arguments.supply * 10:.1f} mV)",
             "", header]
    for workload in WORKLOADS:
        report = reports[workload]
        cells = [f"{workload:<10}", f"{report['power_mw']:9.2f}", f"{report['macro_mw']:9.2f}",
                 f"{report['macro_mw'] / report['power_mw'] * 100:9.1f}"]
        for net in NETS:
            drop = runs[workload, net]["drops_mv"].max()
            cells += [f"{drop:7.2f}", f"{drop / arguments.supply / 10:7.3f}"]
        cells += [f" {report['power_status']:>5}", report["ir_status"]]
        table.append(" ".join(cells))
    table += ["", "Current through each bump pad (mA), from ir/VDD.current.csv and ir/VSS.current.csv",
              "", f"{'net':<4} {'x_um':>7} {'y_um':>7} {'virus':>7} {'sustained':>9}"]
    for net in NETS:
        for px, py in sorted(pads[net]["centres"], key=lambda centre: (centre[1], centre[0])):
            table.append(f"{net:<4} {px:7.2f} {py:7.3f} {bumps['virus', net, px, py] * 1e3:7.2f} "
                         f"{bumps['sustained', net, px, py] * 1e3:9.2f}")
    table.append("")
    table += [f"estimate: {note}" for note in sorted({note for report in reports.values()
                                                       for note in report["notes"] if "estimate" in note})]
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    print("\n".join(table))

    # List the hot spots with what is placed around each
    spots = ["Hot spots of the drop maps",
             "Generated by tests/ir/ir_map.py maps; cell power within "
             f"{arguments.radius:g} um of the worst pin, from signoff's power/instances.tsv",
             f"Run: {arguments.run}", ""]
    for (workload, net), run in runs.items():
        xs, ys, drops_mv, names = run["xs"], run["ys"], run["drops_mv"], run["names"]
        spots.append(f"{workload} {net}")
        for index in hot_spots(names, xs, ys, drops_mv, arguments.spots, arguments.spacing):
            near = numpy.hypot(xs - xs[index], ys - ys[index]) <= arguments.radius
            by_cell = {}
            for name in {names[position] for position in numpy.flatnonzero(near)}:
                cell, watts = power[workload].get(name, ("", 0.0))
                if cell:
                    kind = role_of(name, cell, bus)
                    by_cell[kind] = by_cell.get(kind, 0.0) + watts
            total = sum(by_cell.values())
            top = sorted(by_cell.items(), key=lambda item: -item[1])[:4]
            cell = power[workload].get(names[index], ("?", 0.0))[0]
            spots.append(f"  {drops_mv[index]:6.2f} mV at ({xs[index]:6.1f}, {ys[index]:6.1f}), "
                         f"{place_of(xs[index], ys[index], macros)}; worst pin {names[index]} ({cell})")
            spots.append(f"           {total * 1e3:.3f} mW of cells nearby: "
                         + ", ".join(f"{kind} {watts / total * 100:.0f}%" for kind, watts in top))
        spots.append("")
    with open(os.path.join(arguments.out, "hot_spots.txt"), "w") as handle:
        handle.write("\n".join(spots))
    print("\n".join(spots))
    say(f"maps, summary.txt and hot_spots.txt written to {arguments.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawn = commands.add_parser("maps", help="drop maps and table from two signoff --only power,ir runs")
    drawn.add_argument("--virus", required=True, help="signoff output folder of the virus run")
    drawn.add_argument("--sustained", required=True, help="signoff output folder of the sustained run")
    drawn.add_argument("--sources", required=True)
    drawn.add_argument("--lef", nargs="+", required=True, help="LEF of each macro")
    drawn.add_argument("--def", dest="def_file", help="default: the virus run's layout/final.def")
    drawn.add_argument("--run", required=True, help="database and run that the figures name")
    drawn.add_argument("--supply", type=float, default=0.7)
    drawn.add_argument("--pitch", type=float, required=True, help="bump pitch in um")
    drawn.add_argument("--pad", type=float, required=True, help="bump pad size in um")
    drawn.add_argument("--spots", type=int, default=4)
    drawn.add_argument("--spacing", type=float, default=30.0)
    drawn.add_argument("--radius", type=float, default=8.0)
    drawn.add_argument("--bus", default="u_pass_through.", help="name prefix of the pass-through registers")
    drawn.add_argument("--width", type=int, default=1200)
    drawn.add_argument("--out", required=True)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--liberty", required=True)
    liberty.add_argument("--out", required=True)
    sources = commands.add_parser("sources")
    sources.add_argument("--sources", required=True)
    sources.add_argument("--supply", type=float, required=True)
    sources.add_argument("--out", required=True)
    cut = commands.add_parser("trim")
    cut.add_argument("--vcd", required=True)
    cut.add_argument("--out", required=True)
    cut.add_argument("--start-ns", type=float, required=True)
    cut.add_argument("--end-ns", type=float, required=True)
    single = commands.add_parser("picture", help="one map of the early estimate")
    single.add_argument("--voltages", required=True)
    single.add_argument("--net", choices=NETS, required=True)
    single.add_argument("--supply", type=float, required=True)
    single.add_argument("--die", required=True, help="x0,y0,x1,y1 in um")
    single.add_argument("--macros")
    single.add_argument("--points", nargs="*")
    single.add_argument("--bin", type=float, default=2.0)
    single.add_argument("--scale-mv", type=float, default=0.0)
    single.add_argument("--title", default="")
    single.add_argument("--picture", required=True)
    single.add_argument("--width", type=int, default=1000)
    arguments = parser.parse_args()
    {"maps": maps, "liberty": strip_power, "sources": write_sources, "trim": trim,
     "picture": picture}[arguments.command](arguments)


if __name__ == "__main__":
    main()
