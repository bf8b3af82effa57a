#!/usr/bin/env python3
# ------------------------------------------------------------------
# cones.py  Changed registers' fan-in cones as Tcl data
# ------------------------------------------------------------------

import argparse
import fnmatch
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--release-netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--registers", required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()

# ==================================================================
# Liberty pin directions
# ==================================================================

directions = {}
sequential = set()
for path in options.liberty.split():
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as lib:
        cell = None
        pin = None
        for line in lib:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                continue
            if re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line) and cell:
                sequential.add(cell)

# ==================================================================
# Netlist
# ==================================================================

def read_module(path, top):
    text = open(path).read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit("cones: no module %s in %s" % (top, path))
    end = text.index("\nendmodule", start.end())
    body = text[start.end():end]
    widths = {}
    ports = {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if name.startswith("\\"):
                name = name[1:]
            bits = [None] if msb == "" else list(range(int(msb), int(lsb) - 1, -1)) if int(msb) >= int(lsb) \
                else list(range(int(msb), int(lsb) + 1))
            widths[name] = bits
            if kind != "wire":
                ports[name] = kind
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = expand(expression.strip(), widths)
        instances[name] = (master, pins)
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("cones: %s holds assign statements, which this script does not read" % path)
    return instances, ports, widths


def bit_name(name, index):
    return name if index is None else "%s[%d]" % (name, index)


def expand(expression, widths):
    if expression == "":
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits += expand(part.strip(), widths)
        return bits
    match = re.match(r"^(\d+)'b([01xz]+)$", expression)
    if match:
        return ["1'b" + value for value in match.group(2)]
    if expression.startswith("\\"):
        name = expression[1:].strip()
        return [name]
    match = re.match(r"^([\w$.]+)\s*\[(\d+)\]$", expression)
    if match:
        return ["%s[%s]" % (match.group(1), match.group(2))]
    match = re.match(r"^([\w$.]+)\s*\[(\d+):(\d+)\]$", expression)
    if match:
        msb, lsb = int(match.group(2)), int(match.group(3))
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (match.group(1), index) for index in range(msb, lsb + step, step)]
    if expression in widths:
        return [bit_name(expression, index) for index in widths[expression]]
    return [expression]


def split_concatenation(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    parts.append(current)
    return parts


instances, ports, widths = read_module(options.netlist, options.top)

# Modules kept in the netlist, such as the reset synchronizers, give
# their pin directions by their declarations.
text = open(options.netlist).read()
kept_modules = set()
for module, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
    if module == options.top:
        continue
    directions[module] = {}
    kept_modules.add(module)
    for kind, names in re.findall(r"^\s*(input|output)\s*(?:\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            directions[module][name.strip()] = kind
released, _, _ = read_module(options.release_netlist, options.top)


def pin_direction(master, pin):
    if master not in directions:
        return None
    table = directions[master]
    if pin in table:
        return table[pin]
    base = re.sub(r"\[\d+\]$", "", pin)
    return table.get(base)


def pin_bits(pins):
    for pin, bits in pins.items():
        if len(bits) == 1:
            yield pin, bits[0]
        else:
            for offset, bit in enumerate(bits):
                yield "%s[%d]" % (pin, len(bits) - 1 - offset), bit

# ==================================================================
# Drivers
# ==================================================================

drivers = {}
for name, (master, pins) in instances.items():
    for pin, bit in pin_bits(pins):
        direction = pin_direction(master, re.sub(r"\[\d+\]$", "", pin))
        if direction is None:
            sys.exit("cones: no Liberty direction for %s/%s (%s)" % (name, pin, master))
        if direction == "output":
            if bit in drivers:
                sys.exit("cones: net %s has two drivers" % bit)
            drivers[bit] = (name, pin)

registers = {name for name, (master, _) in instances.items() if master in sequential}
released_registers = {name for name, (master, _) in released.items() if master in sequential}

missing = sorted(released_registers - registers)
if missing:
    sys.exit("cones: the patched netlist lacks %d released registers, first %s" % (len(missing), missing[0]))

added = sorted(registers - released_registers)
patterns = options.registers.split()
changed = sorted(name for name in registers & released_registers
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
for pattern in patterns:
    if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
        sys.exit("cones: the register pattern %s matches nothing" % pattern)

# ==================================================================
# Cones
# ==================================================================

# Walked back from every data input of the changed and added registers
# to registers, ports, macro pins and the kept reset modules, whose
# outputs are found in the released database by name.
cells = set()
boundary = {}
pending = []
for name in changed + added:
    master, pins = instances[name]
    for pin, bit in pin_bits(pins):
        if pin_direction(master, pin) == "input" and pin != "CLK":
            pending.append(bit)

seen = set()
while pending:
    bit = pending.pop()
    if bit in seen:
        continue
    seen.add(bit)
    if bit.startswith("1'b"):
        sys.exit("cones: a constant reaches a cone pin directly (%s)" % bit)
    if bit not in drivers:
        base = re.sub(r"\[\d+\]$", "", bit)
        if ports.get(base) == "input":
            boundary[bit] = ("port", bit, "")
            continue
        sys.exit("cones: net %s has no driver" % bit)
    driver, pin = drivers[bit]
    master, pins = instances[driver]
    if driver in registers:
        boundary[bit] = ("register", driver, pin)
        continue
    if master in kept_modules or master.startswith(("wdir_", "fakeram", "fakeregfile")):
        boundary[bit] = ("macro", driver, pin)
        continue
    cells.add(driver)
    for input_pin, input_bit in pin_bits(pins):
        if pin_direction(master, input_pin) == "input":
            pending.append(input_bit)

# A kept module is flat in the database. Its output is found there by
# the name that the released netlist gives the net on that pin.
for bit, (kind, driver, pin) in list(boundary.items()):
    if kind == "macro" and instances[driver][0] in kept_modules:
        if driver not in released or pin not in released[driver][1] or len(released[driver][1][pin]) != 1:
            sys.exit("cones: the released netlist has no single net on %s/%s" % (driver, pin))
        boundary[bit] = ("module", driver, released[driver][1][pin][0])

# ==================================================================
# Tcl data
# ==================================================================

def tcl(word):
    return "{" + word + "}"


nets = {}


def net_key(bit):
    if bit in boundary:
        return "boundary:" + bit
    if bit not in nets:
        nets[bit] = "eco_net_%d" % len(nets)
    return nets[bit]


with open(options.out, "w") as out:
    out.write("# Generated by flow/eco/cones.py from %s\n" % options.netlist)
    out.write("set eco_changed_registers {\n")
    for name in changed:
        out.write("    %s\n" % tcl(name))
    out.write("}\n")
    out.write("set eco_added_registers {\n")
    for name in added:
        master, pins = instances[name]
        connections = " ".join("%s %s" % (pin, tcl(net_key(bit))) for pin, bit in pin_bits(pins) if pin != "CLK")
        out.write("    {%s %s {%s}}\n" % (tcl(name), master, connections))
    out.write("}\n")
    out.write("set eco_cells {\n")
    for name in sorted(cells):
        master, pins = instances[name]
        connections = " ".join("%s %s" % (pin, tcl(net_key(bit))) for pin, bit in pin_bits(pins))
        out.write("    {%s %s {%s}}\n" % (tcl(name), master, connections))
    out.write("}\n")
    out.write("set eco_changed_inputs {\n")
    for name in changed:
        master, pins = instances[name]
        for pin, bit in pin_bits(pins):
            if pin_direction(master, pin) == "input" and pin != "CLK":
                out.write("    {%s %s %s}\n" % (tcl(name), pin, tcl(net_key(bit))))
    out.write("}\n")
    out.write("set eco_boundary {\n")
    for bit, (kind, driver, pin) in sorted(boundary.items()):
        out.write("    {%s %s %s %s}\n" % (tcl("boundary:" + bit), kind, tcl(driver), tcl(pin)))
    out.write("}\n")

kinds = {}
for kind, _, _ in boundary.values():
    kinds[kind] = kinds.get(kind, 0) + 1
print("cones: %d changed registers, %d added, %d cone cells, %d new nets, boundary %s"
      % (len(changed), len(added), len(cells), len(nets),
         ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items()))))
