#!/usr/bin/env python3
"""Checks the LPF against the pin and clock tables of doc/interface.rst and doc/spec.rst."""
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Bank VCCIO that each standard needs. LVDS outputs need 2.5 V on the side
# banks, and a link's input pairs share the bank of its status output.
STANDARD_VCCIO = {
    "LVDS": 2.5,
    "LVCMOS33": 3.3,
    "LVCMOS25": 2.5,
    "LVCMOS18": 1.8,
    "LVCMOS15": 1.5,
    "LVCMOS12": 1.2,
}

DIRECTIONS = {"input": "in", "output": "out", "inout": "inout"}
BORDER = re.compile(r"^\s*=+( +=+)+\s*$")
MHZ = r"([0-9]+(?:\.[0-9]+)?) MHz"


class Unreadable(Exception):
    pass


def shown(path):
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# reStructuredText simple tables

def simple_tables(lines, path):
    tables = []
    index = 0
    while index < len(lines):
        if not BORDER.match(lines[index]):
            index += 1
            continue
        top = index
        spans = [match.start() for match in re.finditer(r"=+", lines[top])]
        ends = [match.end() for match in re.finditer(r"=+", lines[top])]
        problems = []

        def cells(number):
            line = lines[number]
            if line[:spans[0]].strip():
                problems.append(f"{shown(path)}:{number + 1}: text left of the table")
            for column in range(len(spans) - 1):
                if line[ends[column]:spans[column + 1]].strip():
                    problems.append(f"{shown(path)}:{number + 1}: text crosses a column boundary")
            return [line[start:(spans[column + 1] if column + 1 < len(spans) else None)].strip()
                    for column, start in enumerate(spans)]

        # header lines up to the second border
        index = top + 1
        header = [""] * len(spans)
        while index < len(lines) and not BORDER.match(lines[index]):
            header = [(old + " " + new).strip() for old, new in zip(header, cells(index))]
            index += 1
        if index >= len(lines):
            raise Unreadable(f"{shown(path)}:{top + 1}: table header has no closing border")

        # body rows; a blank first cell continues the row above
        index += 1
        rows = []
        while index < len(lines) and not BORDER.match(lines[index]):
            if lines[index].strip():
                row = cells(index)
                if row[0]:
                    rows.append((index + 1, row))
                elif rows:
                    number, previous = rows[-1]
                    rows[-1] = (number, [(old + " " + new).strip() for old, new in zip(previous, row)])
                else:
                    problems.append(f"{shown(path)}:{index + 1}: table row without a first cell")
            index += 1
        if index >= len(lines):
            raise Unreadable(f"{shown(path)}:{top + 1}: table has no closing border")
        tables.append((header, rows, problems))
        index += 1
    return tables


# A fault in some other table of a document does not stop the check, so
# only the tables that we read must be clean.
def find_table(lines, path, columns):
    found = [(rows, problems) for header, rows, problems in simple_tables(lines, path)
             if header == columns]
    if len(found) != 1:
        raise Unreadable(f"{shown(path)}: expected one table with columns {', '.join(columns)}, "
                         f"found {len(found)}")
    rows, problems = found[0]
    if problems:
        raise Unreadable(problems[0])
    return rows


# document tables

def read_interface(path):
    lines = read_lines(path)

    banks = {}
    for number, (bank, vccio, _) in find_table(lines, path, ["Bank", "VCCIO", "Use"]):
        match = re.fullmatch(r"([0-9]+(?:\.[0-9]+)?) V", vccio)
        if not bank.isdigit() or not match:
            raise Unreadable(f"{shown(path)}:{number}: cannot read bank row '{bank}', '{vccio}'")
        banks[int(bank)] = float(match.group(1))

    pins = {}
    clocks = {}
    for number, (port, ball, bank, standard, direction, clock) in find_table(
            lines, path, ["Port", "Ball", "Bank", "Standard", "Dir", "Clock"]):
        balls = re.fullmatch(r"([A-Z]+[0-9]+)(?:/([A-Z]+[0-9]+))?", ball)
        fields = [("port", port, re.fullmatch(r"[A-Za-z_]\w*(\[[0-9]+\])?", port)),
                  ("ball", ball, balls), ("bank", bank, bank.isdigit()),
                  ("standard", standard, standard in STANDARD_VCCIO),
                  ("direction", direction, direction in DIRECTIONS.values())]
        for field, value, good in fields:
            if not good:
                raise Unreadable(f"{shown(path)}:{number}: cannot read {field} '{value}' of {port}")
        if port in pins:
            raise Unreadable(f"{shown(path)}:{number}: {port} is listed twice")
        pins[port] = {"ball": balls.group(1), "bank": int(bank), "standard": standard,
                      "direction": direction}
        own = re.fullmatch(MHZ + ", own", clock)
        if own:
            clocks[port] = float(own.group(1))
    if not pins or not clocks:
        raise Unreadable(f"{shown(path)}: pin table lists no ports or no clock inputs")
    return banks, pins, clocks


def read_targets(path):
    lines = read_lines(path)
    targets = {}
    for _, (item, target) in find_table(lines, path, ["Item", "Target"]):
        match = re.match(MHZ + r"\b", target)
        if match:
            targets[item] = float(match.group(1))
    if not targets:
        raise Unreadable(f"{shown(path)}: the Targets table gives no clock frequency")
    return targets


# ports of the top level, from its ANSI header

def read_top_ports(path, module):
    text = "\n".join(read_lines(path))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(r"\bmodule\s+" + module + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise Unreadable(f"{shown(path)}: no ANSI header for module {module}")

    ports = {}
    direction, width = None, None
    for item in header.group(1).split(","):
        match = re.fullmatch(r"\s*(?:(input|output|inout)\s+)?(?:(?:wire|reg)\s+)?"
                             r"(?:\[\s*([0-9]+)\s*:\s*([0-9]+)\s*\]\s*)?([A-Za-z_]\w*)\s*", item)
        if not match or (match.group(1) is None and direction is None):
            raise Unreadable(f"{shown(path)}: cannot read port declaration '{item.strip()}'")
        if match.group(1):
            direction = DIRECTIONS[match.group(1)]
            width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
        name = match.group(4)
        if width is None:
            ports[name] = direction
        else:
            for bit in range(min(width), max(width) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


# LPF statements

def read_lpf(path):
    lines = read_lines(path)
    statements = []
    pending, start = "", None
    for number, raw in enumerate(lines, start=1):
        text = re.split(r"#|//", raw, maxsplit=1)[0]
        pieces = text.split(";")
        for piece in pieces[:-1]:
            statement = (pending + " " + piece).strip()
            if statement:
                statements.append((start or number, statement))
            pending, start = "", None
        if pieces[-1].strip():
            pending += " " + pieces[-1]
            start = start or number
    if pending.strip():
        raise Unreadable(f"{shown(path)}:{start}: statement has no closing ';'")

    locates, iobufs, frequencies = {}, {}, {}
    for number, statement in statements:
        locate = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', statement)
        iobuf = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)', statement)
        frequency = re.fullmatch(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9]+(?:\.[0-9]+)?)\s+MHZ', statement)
        if locate:
            locates.setdefault(locate.group(1), []).append((number, locate.group(2)))
        elif iobuf:
            attributes = dict(pair.split("=") for pair in iobuf.group(2).split())
            iobufs.setdefault(iobuf.group(1), []).append((number, attributes))
        elif frequency:
            frequencies.setdefault(frequency.group(1), []).append((number, float(frequency.group(2))))
        else:
            raise Unreadable(f"{shown(path)}:{number}: cannot parse '{statement}'")
    return locates, iobufs, frequencies


# comparison

def compare(lpf, interface, spec, top, top_ports, locates, iobufs, frequencies,
            banks, pins, clocks, targets):
    errors = []
    here = shown(lpf)
    pin_table = f"{shown(interface)} Pins and banks"

    # top-level ports against the pin table
    for port in sorted(set(top_ports) - set(pins)):
        errors.append(f"{port}: port of {shown(top)} missing from {pin_table}")
    for port in sorted(set(pins) - set(top_ports)):
        errors.append(f"{port}: listed in {pin_table} but not a port of {shown(top)}")
    for port in sorted(set(pins) & set(top_ports)):
        if pins[port]["direction"] != top_ports[port]:
            errors.append(f"{port}: direction {top_ports[port]} in {shown(top)}, "
                          f"{pins[port]['direction']} in {pin_table}")

    # locations, one each, on the documented ball
    used = {}
    for port in sorted(top_ports):
        entries = locates.get(port, [])
        if not entries:
            errors.append(f"{port}: no LOCATE COMP in {here}")
            continue
        if len(entries) > 1:
            where = ", ".join(str(number) for number, _ in entries)
            errors.append(f"{port}: located {len(entries)} times in {here} (lines {where})")
        number, site = entries[0]
        if port in pins and site != pins[port]["ball"]:
            errors.append(f"{here}:{number}: {port} on {site}, {pin_table} gives {pins[port]['ball']}")
        if site in used:
            errors.append(f"{here}:{number}: {port} on {site}, which {used[site]} already takes")
        used.setdefault(site, port)

    # I/O standards and bank voltages
    for port in sorted(top_ports):
        entries = iobufs.get(port, [])
        if len(entries) != 1:
            errors.append(f"{port}: {len(entries)} IOBUF statements in {here}, expected 1")
            continue
        number, attributes = entries[0]
        standard = attributes.get("IO_TYPE")
        if port not in pins:
            continue
        expected = pins[port]["standard"]
        if standard is None:
            errors.append(f"{here}:{number}: {port} has no IO_TYPE, {pin_table} gives {expected}")
        elif standard != expected:
            errors.append(f"{here}:{number}: {port} IO_TYPE={standard}, {pin_table} gives {expected}")
        bank = pins[port]["bank"]
        if bank not in banks:
            errors.append(f"{port}: bank {bank} has no VCCIO in {pin_table}")
        elif standard in STANDARD_VCCIO and STANDARD_VCCIO[standard] != banks[bank]:
            errors.append(f"{here}:{number}: {port} IO_TYPE={standard} needs "
                          f"{STANDARD_VCCIO[standard]} V, bank {bank} is at {banks[bank]} V")

    # statements for ports that do not exist
    for kind, table in (("LOCATE COMP", locates), ("IOBUF", iobufs), ("FREQUENCY", frequencies)):
        for port in sorted(set(table) - set(top_ports)):
            errors.append(f"{here}:{table[port][0][0]}: {kind} names {port}, not a port of {shown(top)}")

    # clock inputs and their frequencies
    for port in sorted(clocks):
        if port in targets and targets[port] != clocks[port]:
            errors.append(f"{port}: {pin_table} gives {clocks[port]:g} MHz, "
                          f"{shown(spec)} Targets gives {targets[port]:g} MHz")
        entries = frequencies.get(port, [])
        if not entries:
            errors.append(f"{port}: clock input with no FREQUENCY line in {here} "
                          f"({pin_table} gives {clocks[port]:g} MHz)")
            continue
        if len(entries) > 1:
            errors.append(f"{port}: {len(entries)} FREQUENCY lines in {here}")
        for number, value in entries:
            if value != clocks[port]:
                errors.append(f"{here}:{number}: {port} FREQUENCY {value:g} MHZ, "
                              f"{pin_table} gives {clocks[port]:g} MHz")
    for port in sorted(set(frequencies) & set(top_ports) - set(clocks)):
        errors.append(f"{here}:{frequencies[port][0][0]}: FREQUENCY on {port}, "
                      f"which {pin_table} does not list as a clock input")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constr", "card.lpf"))
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc", "spec.rst"))
    parser.add_argument("--top", default=os.path.join(ROOT, "rtl", "top", "card_top.v"))
    parser.add_argument("--module", default="card_top")
    args = parser.parse_args()

    try:
        banks, pins, clocks = read_interface(args.interface)
        targets = read_targets(args.spec)
        top_ports = read_top_ports(args.top, args.module)
        locates, iobufs, frequencies = read_lpf(args.lpf)
    except Unreadable as error:
        print(f"lpf_check: {error}", file=sys.stderr)
        return 2

    errors = compare(args.lpf, args.interface, args.spec, args.top, top_ports,
                     locates, iobufs, frequencies, banks, pins, clocks, targets)
    for error in errors:
        print(f"lpf_check: {error}", file=sys.stderr)
    if errors:
        print(f"lpf_check: {len(errors)} mismatch{'es' if len(errors) > 1 else ''}", file=sys.stderr)
        return 1
    print(f"lpf_check: {len(top_ports)} ports located with their standards, "
          f"{len(clocks)} clock inputs at their frequencies")
    return 0


if __name__ == "__main__":
    sys.exit(main())
