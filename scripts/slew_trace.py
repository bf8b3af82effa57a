# ------------------------------------------------------------------
# slew_trace.py  Where the top's slew repair buffers sit and why
# ------------------------------------------------------------------

# python3 scripts/slew_trace.py TOP.def BANK.lef GLOBAL_ROUTE.log POWER.tsv CELL.lef ...
#
# Reads the top's final DEF and lists the buffers that repair_design
# put in (load_slew*): where they are placed (the spine between the
# bank columns, the channels between the bank rows), what drives and
# loads them, how long their nets are, their area and, from the
# sign-off power check's table of instances, their power. From the log of
# the stage that put most of them in, it prints the repair's own count
# of slew misses and of nets among the hardened blocks. Fails on a
# missing input, a DEF without the four banks, or a log without the
# repair's lines.

import collections
import re
import sys

BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")


def fail(reason):
    print(f"slew_trace: FAIL, {reason}")
    sys.exit(1)


if len(sys.argv) < 6:
    fail("usage: slew_trace.py TOP.def BANK.lef GLOBAL_ROUTE.log POWER.tsv CELL.lef ...")
def_path, bank_lef, route_log, power_tsv = sys.argv[1:5]
cell_lefs = sys.argv[5:]
try:
    text = open(def_path).read()
    bank_text = open(bank_lef).read()
    log_text = open(route_log).read()
    power_lines = open(power_tsv).read().splitlines()
    lef_texts = [open(path).read() for path in cell_lefs]
except OSError as error:
    fail(str(error))


def section(name):
    start, end = text.find("\n" + name), text.find("END " + name)
    if start < 0 or end < 0:
        fail(f"{def_path} has no {name} section")
    return text[start:end]


units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = {}
for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section("COMPONENTS"), re.S):
    place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
    at = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
    components[match.group(1)] = (match.group(2), at)
ports = {}
for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section("PINS"), re.S):
    place = re.search(r"PLACED\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
    direction = re.search(r"DIRECTION\s+(\S+)", match.group(3))
    at = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
    ports[match.group(1)] = (at, direction.group(1) if direction else "")
nets = {}
for match in re.finditer(r"\n\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", section("NETS")):
    nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
net_of = {conn: name for name, conns in nets.items() for conn in conns}

missing = [bank for bank in BANKS if bank not in components]
if missing:
    fail(f"{def_path} lacks {', '.join(missing)}")
size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", bank_text)
if not size:
    fail(f"{bank_lef} has no SIZE")
width, height = float(size.group(1)), float(size.group(2))
boxes = {bank: (components[bank][1][0], components[bank][1][1],
                components[bank][1][0] + width, components[bank][1][1] + height) for bank in BANKS}
spine = (boxes["u_bank0"][2], boxes["u_bank1"][0])
channel = (boxes["u_bank0"][3], boxes["u_bank2"][1])

areas = {}
for lef in lef_texts:
    for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", lef, re.S):
        found = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(2))
        if found:
            areas[match.group(1)] = float(found.group(1)) * float(found.group(2))

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def kind(inst, pin):
    if inst == "PIN":
        return "port"
    if inst in BANKS:
        return "bank pin"
    cell = components[inst][0]
    for prefix, name in (("load_slew", "slew buffer"), ("hold", "hold buffer"),
                         ("input", "port buffer"), ("output", "port buffer")):
        if inst.startswith(prefix):
            return name
    if inst.startswith(("rebuffer", "split", "wire", "max_")):
        return "setup repair buffer"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "register"
    if cell.startswith("fakeregfile"):
        return "queue macro"
    if cell.startswith("ICG") or inst.startswith(("clkbuf", "CTS")):
        return "clock tree"
    return "logic"


def where(inst, pin):
    return ports[pin][0] if inst == "PIN" else components[inst][1]


def driver(net):
    for inst, pin in nets[net]:
        if inst == "PIN" and ports[pin][1] == "INPUT":
            return inst, pin
        if inst != "PIN" and inst not in BANKS and pin in OUTPUT_PINS:
            return inst, pin
    for inst, pin in nets[net]:
        if inst in BANKS:
            return inst, pin
    return None


def length(net):
    points = [where(*conn) for conn in nets[net] if where(*conn)]
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys)) if points else 0.0


buffers = sorted(name for name in components if name.startswith("load_slew"))
if not buffers:
    fail(f"{def_path} has no load_slew buffer")
drivers, loads, placed, masters = (collections.Counter() for _ in range(4))
lengths, fanouts = [], []
for buffer in buffers:
    net_in, net_out = net_of[(buffer, "A")], net_of[(buffer, "Y")]
    first = driver(net_in)
    while first and first[0].startswith("load_slew"):
        first = driver(net_of[(first[0], "A")])
    drivers[kind(*first) if first else "none"] += 1
    sinks = [conn for conn in nets[net_out] if conn != (buffer, "Y")]
    loads.update(kind(*conn) for conn in sinks)
    fanouts.append(len(sinks))
    lengths.append(length(net_out))
    x, y = components[buffer][1]
    placed["spine" if spine[0] <= x <= spine[1] else
           "channel" if channel[0] <= y <= channel[1] else "elsewhere"] += 1
    masters[components[buffer][0]] += 1
unsized = [cell for cell in masters if cell not in areas]
if unsized:
    fail(f"no LEF size for {', '.join(unsized)}")

header = power_lines[0].split("\t") if power_lines else []
if "instance" not in header or "total_w" not in header:
    fail(f"{power_tsv} has no instance and total_w columns")
column, master, total = header.index("instance"), header.index("cell"), header.index("total_w")
rows = [fields for fields in (line.split("\t") for line in power_lines[1:]) if len(fields) == len(header)]
if len(rows) != len(power_lines) - 1:
    fail(f"{power_tsv} has {len(power_lines) - 1 - len(rows)} lines that do not parse")
power = {fields[column]: float(fields[total]) for fields in rows}
unpowered = [buffer for buffer in buffers if buffer not in power]
if unpowered:
    fail(f"{power_tsv} lacks {len(unpowered)} of the buffers, {unpowered[0]} first")
top_power = sum(float(fields[total]) for fields in rows
                if not fields[column].startswith(BANKS) and "ASAP7_75t" in fields[master]
                and not fields[master].startswith(("FILLER", "TAPCELL", "DECAP")))

counts = {}
for key, pattern in (("slew", r"RSZ-0034\] Found (\d+) slew violations"),
                     ("long", r"RSZ-0037\] Found (\d+) long wires"),
                     ("among", r"RSZ-9972\] Found (\d+) net\(s\) into or over blocks"),
                     ("inserted", r"RSZ-0038\] Inserted (\d+) buffers in (\d+) nets"),
                     ("edge", r"RSZ-9976\] Among hardened blocks, switching neighbours may throw wires with edges over (\S+?)\.\s")):
    found = re.search(pattern, log_text)
    if not found:
        fail(f"{route_log} has no line matching {pattern}")
    counts[key] = found.group(1)
inserted = re.search(r"RSZ-0038\] Inserted (\d+) buffers in (\d+) nets", log_text)

lengths.sort()
fanouts.sort()
middle = len(buffers) // 2
print(f"slew_trace: {len(buffers)} load_slew buffers in {def_path}")
print(f"  placed: spine {placed['spine']}, channels {placed['channel']}, elsewhere {placed['elsewhere']}"
      f" (spine x {spine[0]:.2f} to {spine[1]:.2f} um, channels y {channel[0]:.2f} to {channel[1]:.2f} um)")
print(f"  area {sum(areas[cell] * count for cell, count in masters.items()):.1f} um2;"
      f" cells {', '.join(f'{cell} {count}' for cell, count in masters.most_common())}")
print(f"  power {sum(power[b] for b in buffers) * 1e3:.3f} mW of the top's standard cells' {top_power * 1e3:.3f} mW"
      f" ({power_tsv})")
print(f"  first driver behind them: {', '.join(f'{name} {count}' for name, count in drivers.most_common())}")
print(f"  their loads: {', '.join(f'{name} {count}' for name, count in loads.most_common())}")
print(f"  output net length (half perimeter): median {lengths[middle]:.1f} um, longest {lengths[-1]:.1f} um;"
      f" fanout median {fanouts[middle]}, largest {fanouts[-1]}")
print(f"  repair_design in {route_log}: {counts['slew']} slew violations, {counts['long']} long wires,"
      f" {counts['among']} nets into or over blocks that need sharper edges (edge limit {counts['edge']} among"
      f" hardened blocks); inserted {inserted.group(1)} buffers in {inserted.group(2)} nets")
print("slew_trace: written")
