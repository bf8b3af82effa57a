#!/usr/bin/env python3
"""Hold cells of a routed or placed top, counted where they stand.

Usage: crossing_holds.py TOP.def BANK.lef MARGIN_UM

Reads the top's DEF and the bank's abstract, finds the spine (between
the west and east banks) and the channel (between the south and north
banks), and counts the cells that hold repair added (instances named
hold*) in the box where spine and channel cross, widened by MARGIN_UM
on each side, on the rest of the spine and channel, and elsewhere. A
figure for the plan and run records; it judges nothing, and stops with
status 1 on a file that it cannot read.
"""
import re
import sys


def fail(text):
    print(f"crossing_holds: FAIL, {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: crossing_holds.py TOP.def BANK.lef MARGIN_UM")
    def_path, lef_path, margin_um = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        lef = open(lef_path).read()
        text = open(def_path).read()
    except OSError as error:
        fail(str(error))
    size = re.search(r"MACRO\s+wdir_bank\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.S)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not size or not units:
        fail("no bank SIZE in the abstract or no UNITS in the DEF")
    scale = int(units.group(1))
    width, height = (float(value) * scale for value in size.groups())
    banks = re.findall(r"^\s*- (u_bank\d) wdir_bank .*?\( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
    if len(banks) != 4:
        fail(f"{len(banks)} banks in the DEF, not 4")
    boxes = []
    for name, x, y, orient in banks:
        x, y = int(x), int(y)
        w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((x, y, x + w, y + h))
    xs = sorted(set(box[0] for box in boxes))
    ys = sorted(set(box[1] for box in boxes))
    if len(xs) != 2 or len(ys) != 2:
        fail("the banks do not stand in two columns and two rows")
    spine = (max(box[2] for box in boxes if box[0] == xs[0]), min(box[0] for box in boxes if box[0] == xs[1]))
    channel = (max(box[3] for box in boxes if box[1] == ys[0]), min(box[1] for box in boxes if box[1] == ys[1]))
    margin = margin_um * scale
    holds = re.findall(r"^\s*- (hold\S*) (\S+) .*?\( (-?\d+) (-?\d+) \)", text, re.M)
    if not holds:
        fail("no hold cells in the DEF")
    counts = {"crossing": 0, "spine": 0, "channel": 0, "elsewhere": 0}
    for name, master, x, y in holds:
        x, y = int(x), int(y)
        in_spine = spine[0] - margin <= x <= spine[1] + margin
        in_channel = channel[0] - margin <= y <= channel[1] + margin
        key = "crossing" if in_spine and in_channel else "spine" if in_spine else "channel" if in_channel else "elsewhere"
        counts[key] += 1
    print(f"crossing_holds: {def_path}")
    print(f"spine x {spine[0] / scale:.2f} to {spine[1] / scale:.2f} um, channel y {channel[0] / scale:.2f} to"
          f" {channel[1] / scale:.2f} um, margin {margin_um:g} um")
    for key, value in counts.items():
        print(f"hold cells {key:10s} {value}")
    print(f"hold cells total      {len(holds)}")
    print("crossing_holds: written")


if __name__ == "__main__":
    main()
