#!/usr/bin/env python3
"""Count the hold buffers of a gate-level netlist by the path that they delay.

Hold buffers are the instances whose names start with 'hold' (the names that
OpenROAD's hold repair gives). Each one belongs to a chain of buffers between
a start (a port or a cell output) and an end (the pins that the chain's last
net drives). A chain is followed through every single-load buffer or
inverter, so the port buffers that the flow adds ahead of inputs, and the
inverters behind the scan flops' QN outputs, do not end it. Classes:

  pt_in        the chain starts at a pt_in port
  header       the chain starts at an s_req_* or s_rsp_* port
  stage2to3    the chain runs from pass-through stage 2 to stage 3
  scan_si      the chain ends at a scan input (SI) pin
  other        everything else

The script fails, and counts nothing, on a netlist that it cannot read
whole: a missing file, no module or no endmodule, a statement that it does
not understand, or a hold buffer without both its A and Y connections.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out", "rdata_out"}
BUFFER = re.compile(r"^(BUF|HB)\w*$")
PASS = re.compile(r"^(BUF|HB|INV)\w*$")
# One pin connection, then a comma or the end of the list
PIN = re.compile(r"\s*\.(\w+)\s*\(\s*(?:\{([^{}]*)\}|((?:\\\S+\s*)|[^(){}\s,]*))\s*\)\s*(?:,|$)")


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_token(raw):
    raw = raw.strip()
    if raw.startswith("\\"):
        return raw[1:].strip()
    return raw


def read_netlist(path):
    try:
        with open(path, encoding="ascii", errors="strict") as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}") from error
    text = strip_comments(text)
    start = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not start:
        raise NetlistError(f"{path}: no module")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise NetlistError(f"{path}: no endmodule, the netlist is cut short")
    body = text[start.end():end]
    header_end = body.find(");")
    if header_end < 0:
        raise NetlistError(f"{path}: the port list does not end")
    inputs, outputs = set(), set()
    instances = []
    assigns = []
    for statement in body[header_end + 2:].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout", "wire"):
            names = re.sub(r"\[\d+:\d+\]", " ", statement[len(keyword):])
            for item in names.split(","):
                item = name_token(item)
                if not item:
                    raise NetlistError(f"{path}: empty name in '{statement[:80]}'")
                if keyword == "input":
                    inputs.add(item)
                elif keyword == "output":
                    outputs.add(item)
            continue
        if keyword == "assign":
            match = re.match(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if not match:
                raise NetlistError(f"{path}: assign not understood: '{statement[:80]}'")
            assigns.append((name_token(match.group(1)), name_token(match.group(2))))
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match:
            raise NetlistError(f"{path}: statement not understood: '{statement[:80]}'")
        cell, inst, pins_text = match.group(1), name_token(match.group(2)), match.group(3)
        pins = {}
        position = 0
        while position < len(pins_text):
            item = PIN.match(pins_text, position)
            if not item:
                raise NetlistError(f"{path}: pins of {inst} not understood: '{pins_text[position:position + 80]}'")
            pin, concat, net = item.group(1), item.group(2), item.group(3)
            if concat is not None:
                pins[pin] = [name_token(entry) for entry in concat.split(",")]
            else:
                pins[pin] = name_token(net) if net.strip() else None
            position = item.end()
        instances.append((cell, inst, pins))
    if not instances:
        raise NetlistError(f"{path}: no instances")
    return inputs, outputs, instances, assigns


def bit_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def count(path, listing=None):
    inputs, outputs, instances, assigns = read_netlist(path)
    driver = {}
    loads = {}
    cells = {}
    for cell, inst, pins in instances:
        cells[inst] = (cell, pins)
        for pin, nets in pins.items():
            for net in nets if isinstance(nets, list) else [nets]:
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    driver[net] = (inst, pin)
                else:
                    loads.setdefault(net, []).append((inst, pin))

    # An assign joins two nets: the left one is driven through the right one
    for left, right in assigns:
        if re.match(r"^\d+'[bh]", right):
            continue
        driver[left] = ("=", right)
        loads.setdefault(right, []).append(("=", left))

    def is_buffer(inst):
        if inst == "=":
            return False
        return BUFFER.match(cells[inst][0]) is not None

    def passes(inst):
        return inst != "=" and PASS.match(cells[inst][0]) is not None

    hold = [inst for cell, inst, pins in instances if inst.startswith("hold")]
    for inst in hold:
        cell, pins = cells[inst]
        if not is_buffer(inst):
            raise NetlistError(f"{path}: hold instance {inst} is a {cell}, not a buffer")
        if not pins.get("A") or not pins.get("Y"):
            raise NetlistError(f"{path}: hold buffer {inst} lacks its A or Y connection")

    def start_of(inst):
        net = cells[inst][1]["A"]
        for _ in range(256):
            if net in inputs or bit_base(net) in inputs:
                return ("port", net)
            source = driver.get(net)
            if source is None:
                return ("undriven", net)
            other, pin = source
            if other == "=":
                net = pin
                continue
            if passes(other) and len(loads.get(net, [])) == 1:
                net = cells[other][1]["A"]
                continue
            return ("cell", other)
        raise NetlistError(f"{path}: buffer loop ahead of {inst}")

    def is_output(net):
        return net in outputs or bit_base(net) in outputs

    def ends_of(inst):
        net = cells[inst][1]["Y"]
        for _ in range(256):
            sinks = loads.get(net, [])
            if is_output(net) and not sinks:
                return [("port", net)]
            if len(sinks) == 1 and passes(sinks[0][0]) and not is_output(net):
                net = cells[sinks[0][0]][1]["Y"]
                continue
            ends = [("port", sink[1]) if sink[0] == "=" else ("pin", sink) for sink in sinks]
            if is_output(net):
                ends.append(("port", net))
            return ends
        raise NetlistError(f"{path}: buffer loop after {inst}")

    classes = {"pt_in": 0, "header": 0, "stage2to3": 0, "scan_si": 0, "other": 0}
    by_cell = {}
    for inst in hold:
        kind, start = start_of(inst)
        ends = ends_of(inst)
        if kind == "port" and bit_base(start) == "pt_in":
            label = "pt_in"
        elif kind == "port" and re.match(r"^s_(req|rsp)_", start):
            label = "header"
        elif (kind == "cell" and re.search(r"u_pass_through\.\w*_stage2", start) and ends
              and all(e[0] == "pin" and re.search(r"u_pass_through\.\w*_stage3", e[1][0]) for e in ends)):
            label = "stage2to3"
        elif ends and all(e[0] == "pin" and e[1][1] == "SI" for e in ends):
            label = "scan_si"
        else:
            label = "other"
        classes[label] += 1
        if listing is not None:
            end_text = " ".join(f"{e[1][0]}/{e[1][1]}" if e[0] == "pin" else e[1] for e in ends)
            listing.append(f"{label} {inst} {cells[inst][0]} from {start} to {end_text}")
        cell = cells[inst][0]
        by_cell[cell] = by_cell.get(cell, 0) + 1
    return len(instances), classes, by_cell


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--max", type=int, help="fail when there are more hold buffers than this")
    parser.add_argument("--expect", help="fail unless the classes equal CLASS=N,... (for the script's own test)")
    parser.add_argument("--list", help="write each hold buffer's class, start and end to this file")
    args = parser.parse_args()
    try:
        listing = [] if args.list else None
        total_instances, classes, by_cell = count(args.netlist, listing)
        if args.list:
            with open(args.list, "w", encoding="ascii") as stream:
                stream.write("\n".join(listing) + "\n")
    except NetlistError as error:
        print(f"count_hold_buffers: FAIL: {error}")
        return 1
    total = sum(classes.values())
    print(f"count_hold_buffers: {args.netlist}: {total_instances} instances, {total} hold buffers")
    for label, number in classes.items():
        print(f"  {label:10s} {number}")
    for cell in sorted(by_cell):
        print(f"  cell {cell} {by_cell[cell]}")
    status = 0
    if args.expect is not None:
        wanted = {}
        for item in args.expect.split(","):
            label, _, number = item.partition("=")
            wanted[label] = int(number)
        if any(classes.get(label) != number for label, number in wanted.items()):
            print(f"count_hold_buffers: FAIL: expected {wanted}")
            status = 1
    if args.max is not None and total > args.max:
        print(f"count_hold_buffers: FAIL: {total} hold buffers, more than {args.max}")
        status = 1
    if status == 0:
        print("count_hold_buffers: PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
