#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_map.py  Drop maps of the slice and its banks, and verdict
# ------------------------------------------------------------------

"""The drop at a bank's cell is the bank's own drop plus the top's worst
drop at that bank instance's pins, so the maps and the verdict count
both levels together. With --bank-only the bank is judged alone,
against its own share of the limit.
"""

import argparse
import csv
import json
import pathlib
import re
import struct
import sys
import textwrap
import zlib

GRID_UM = 2.0
PIXELS_PER_SQUARE = 3
NETS = ("VDD", "VSS")


def fail(text):
    print(f"ir_map: FAIL, {text}")
    sys.exit(1)


def read_summary(path):
    if not path.exists():
        fail(f"no {path}; the {path.stem} level was not solved")
    summary = {"drop": {}, "instances": [], "pins": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "power_w":
                summary["power_w"] = float(words[1])
            elif words[0] == "pins":
                summary["pins"][words[1]] = int(words[2])
            elif words[0] == "drop":
                summary["drop"][words[1]] = float(words[2])
            elif words[0] == "instance":
                summary["instances"].append((words[1], words[2], *map(float, words[3:7])))
            elif words[0] == "die":
                summary["die"] = (float(words[1]), float(words[2]))
            else:
                raise ValueError(words[0])
        except (IndexError, ValueError):
            fail(f"cannot read line {number} of {path}: '{line}'")
    if "die" not in summary or set(summary["drop"]) != set(NETS):
        fail(f"{path} lacks the die or a net's drop")
    return summary


def read_pins(path, net, supply):
    """(instance, x, y, drop in volts) of every supply pin."""
    if not path.exists():
        fail(f"no {path}")
    pins = []
    with path.open() as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [word.strip() for word in header[:6]] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path} does not start with the voltage file's header")
        for number, row in enumerate(rows, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"cannot read line {number} of {path}")
            pins.append((row[0], x, y, supply - volts if net == "VDD" else volts))
    if not pins:
        fail(f"{path} lists no pins")
    return pins


def place(orient, box, x, y):
    """A point of the bank's own frame in the top's frame."""
    x0, y0, x1, y1 = box
    if orient in ("R0", "N"):
        return x0 + x, y0 + y
    if orient in ("MY", "FN"):
        return x1 - x, y0 + y
    if orient in ("MX", "FS"):
        return x0 + x, y1 - y
    if orient in ("R180", "S"):
        return x1 - x, y1 - y
    fail(f"a bank instance placed {orient}, which the maps do not turn")


def write_png(path, grid, limit, full_scale=None):
    """White through yellow to red up to the full scale (the limit unless
    given), purple over the limit."""
    full_scale = full_scale or limit
    rows = []
    for line in reversed(grid):
        row = bytearray()
        for value in line:
            if value is None:
                pixel = (230, 230, 230)
            elif value > limit:
                pixel = (120, 0, 140)
            else:
                share = min(1.0, value / full_scale)
                pixel = (255, int(255 if share < 0.5 else 510 * (1 - share)), int(max(0.0, 255 * (1 - 2 * share))))
            row.extend(bytes(pixel) * PIXELS_PER_SQUARE)
        rows.extend([b"\x00" + bytes(row)] * PIXELS_PER_SQUARE)
    width, height = len(grid[0]) * PIXELS_PER_SQUARE, len(grid) * PIXELS_PER_SQUARE

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                     chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b""))


def new_grid(width, height):
    return [[None] * (int(width / GRID_UM) + 1) for _ in range(int(height / GRID_UM) + 1)]


def mark(grid, x, y, drop):
    column, row = int(x / GRID_UM), int(y / GRID_UM)
    if 0 <= row < len(grid) and 0 <= column < len(grid[0]) and (grid[row][column] is None or drop > grid[row][column]):
        grid[row][column] = drop


def save(folder, net, grid, limit, pictures=None):
    write_png(folder / f"ir_{net}.png", grid, limit)
    if pictures:
        worst = max(value for line in grid for value in line if value is not None)
        write_png(pathlib.Path(f"{pictures}_{net.lower()}.png"), grid, limit, worst)
    with (folder / f"ir_{net}.csv").open("w") as handle:
        handle.write(f"# worst drop in mV of each {GRID_UM} um square, row 0 at the south edge\n")
        for line in grid:
            handle.write(",".join("" if value is None else f"{1000 * value:.3f}" for value in line) + "\n")


def read_signoff(folder, supply):
    """Worst drop of each rail in volts at the workload's power, as the
    sign-off drop check reports it, and the supply that it solved at."""
    try:
        items = json.loads((folder / "report.json").read_text())["checks"]["ir"]["items"]
        log = (folder / "ir" / "VDD.log").read_text()
    except (OSError, ValueError, KeyError) as error:
        fail(f"no sign-off drop check in {folder}: {error}")
    found = re.search(r"Supply voltage\s*:\s*([\d.eE+-]+) V", log)
    if not found or abs(float(found.group(1)) - supply) > 1e-6:
        fail(f"the sign-off drop check in {folder} solved at another supply than {supply} V")
    drops = {}
    for item in items:
        found = re.match(r"([\d.]+) % \(at most [\d.]+\), [\d.]+ mV at (\S+)", item["text"])
        if item["name"].startswith("drop/") and found:
            drops[item["name"][5:]] = (float(found.group(1)) / 100 * supply, found.group(2))
    if set(drops) != set(NETS):
        fail(f"the sign-off drop check in {folder} does not give the drop of both rails")
    return drops


def write_table(options, rows, bank, top, supply):
    """The drop of each rail at the top and at each bank instance."""
    limit_mv = options.limit_pct / 100 * supply * 1000
    bumps = top["pins"].get("VDD")
    if not bumps or top["pins"].get("VSS") != bumps:
        fail("the top's summary does not give the same number of bumps on both rails")
    rule = "=" * 5 + " " + "=" * 9 + " " + " ".join(["=" * 10] * 5)
    text = (f"The static drop below is solved on the final layouts of {options.run} at 1.25 times "
            f"the peak power of its sign-off power check, {1250 * top['power_w']:.2f} mW for the slice and "
            f"{1250 * bank['power_w']:.2f} mW in each bank"
            + (f", with the specification's SRAM estimates, which stand for 900 MHz, times {options.macro_rate:g} "
               "for the grade's clock rate" if options.macro_rate != 1.0 else "")
            + ". The top's column gives the worst drop of the "
            "top's own cells, and at each bank instance the drop where the top feeds it. The bank's "
            "column is the bank's own worst drop, solved with its pins held at the supply, and the sum "
            "is the drop at the bank's worst cell in that position. Percentages are of "
            f"{supply:.2f} V, the typical supply at which the sign-off power and drop checks work, so "
            f"the limit of {options.limit_pct:g}% is {limit_mv:.1f} mV. At that supply the slice draws "
            f"{1000 * top['power_w'] / supply:.1f} mA on each rail at the peak and "
            f"{1250 * top['power_w'] / supply:.1f} mA at 1.25 times, "
            f"{1000 * top['power_w'] / supply / bumps:.2f} and {1250 * top['power_w'] / supply / bumps:.2f} mA "
            f"from each of the {bumps} bumps of a rail on average.")
    lines = [
        ".. Written by scripts/ir_map.py (make ir-maps) from the drop maps of",
        f".. {options.run}. Rerun the target, do not edit.",
        "",
        *textwrap.wrap(text, 76, break_on_hyphens=False),
        "",
        rule,
        f"{'Rail':5} {'Where':9} {'Top (mV)':>10} {'Bank (mV)':>10} {'Sum (mV)':>10} {'Sum (%)':>10} {'Limit (%)':>10}",
        rule,
    ]
    for net, where, top_drop, bank_drop, total in rows:
        bank_text = "" if bank_drop is None else f"{1000 * bank_drop:.2f}"
        lines.append(f"{net:5} {where:9} {1000 * top_drop:10.2f} {bank_text:>10} {1000 * total:10.2f} "
                     f"{100 * total / supply:10.3f} {options.limit_pct:10.1f}")
    lines.append(rule)

    failed = []
    if options.signoff:
        bank_signoff = read_signoff(options.signoff[0], supply)
        top_signoff = read_signoff(options.signoff[1], supply)
        text = ("The sign-off drop check solves each level at the workload's power, the top with "
                "each bank's power at its instance and fed at one point on each strap under a bump, "
                "where the maps above feed each bump's whole pad. Its worst drops, scaled to 1.25 "
                "times, are listed below beside their sum.")
        lines += ["", *textwrap.wrap(text, 76, break_on_hyphens=False), "", rule,
                  f"{'Rail':5} {'Top at':9} {'Top (mV)':>10} {'Bank (mV)':>10} {'Sum (mV)':>10} {'Sum (%)':>10} "
                  f"{'Limit (%)':>10}",
                  rule]
        for net in NETS:
            top_drop, where = top_signoff[net]
            total = 1.25 * (top_drop + bank_signoff[net][0])
            lines.append(f"{net:5} {where:9} {1250 * top_drop:10.2f} {1250 * bank_signoff[net][0]:10.2f} "
                         f"{1000 * total:10.2f} {100 * total / supply:10.3f} {options.limit_pct:10.1f}")
            if total > options.limit_pct / 100 * supply:
                failed.append(f"{net} by the sign-off check's figures")
        lines.append(rule)
    options.table.write_text("\n".join(lines) + "\n")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--supply-v", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--bank-only", action="store_true")
    parser.add_argument("--table", type=pathlib.Path, help="drop table to write, reStructuredText")
    parser.add_argument("--run", default="", help="run named in the table")
    parser.add_argument("--macro-rate", type=float, default=1.0,
                        help="factor on the SRAM estimates that the maps were solved with, for the table's text")
    parser.add_argument("--pictures", help="stem of the maps for the documents, scaled to each rail's worst drop")
    parser.add_argument("--signoff", nargs=2, type=pathlib.Path, metavar=("BANK", "SLICE"),
                        help="sign-off report folders, whose drop the table adds")
    options = parser.parse_args()
    if (options.table or options.pictures) and (options.bank_only or not options.run):
        fail("a table or pictures need --run and both levels")
    folder = options.folder
    supply = options.supply_v
    limit = options.limit_pct / 100 * supply

    bank = read_summary(folder / "bank.summary")
    top = None if options.bank_only else read_summary(folder / "top.summary")
    if top and len(top["instances"]) != 4:
        fail(f"the top places {len(top['instances'])} banks, not 4")
    bank_width, bank_height = bank["die"]

    failed = []
    rows = []
    print(f"{'net':4} {'where':8} {'top mV':>8} {'bank mV':>8} {'total mV':>9} {'total %':>8}")
    for net in NETS:
        level_supply = 0.0 if net == "VSS" else supply
        bank_pins = read_pins(folder / f"bank_{net}.csv", net, level_supply)
        bank_worst = max(drop for _, _, _, drop in bank_pins)
        if not top:
            grid = new_grid(bank_width, bank_height)
            for _, x, y, drop in bank_pins:
                mark(grid, x, y, drop)
            print(f"{net:4} {'bank':8} {'':>8} {1000 * bank_worst:8.2f} {1000 * bank_worst:9.2f} "
                  f"{100 * bank_worst / supply:8.3f}")
            if bank_worst > limit:
                failed.append(f"{net} in the bank")
            save(folder, net, grid, limit)
            continue

        grid = new_grid(*top["die"])
        top_pins = read_pins(folder / f"top_{net}.csv", net, level_supply)
        names = {name for name, *_ in top["instances"]}
        top_own = [pin for pin in top_pins if pin[0] not in names]
        for _, x, y, drop in top_own:
            mark(grid, x, y, drop)
        top_worst = max((drop for _, _, _, drop in top_own), default=0.0)
        print(f"{net:4} {'top':8} {1000 * top_worst:8.2f} {'':>8} {1000 * top_worst:9.2f} "
              f"{100 * top_worst / supply:8.3f}")
        rows.append((net, "top", top_worst, None, top_worst))
        if top_worst > limit:
            failed.append(f"{net} at the top")
        for name, orient, *box in top["instances"]:
            at_bank = [drop for instance, _, _, drop in top_pins if instance == name]
            if not at_bank:
                fail(f"the top's {net} file has no pin of {name}")
            offset = max(at_bank)
            for _, x, y, drop in bank_pins:
                mark(grid, *place(orient, box, x, y), offset + drop)
            total = offset + bank_worst
            print(f"{net:4} {name:8} {1000 * offset:8.2f} {1000 * bank_worst:8.2f} {1000 * total:9.2f} "
                  f"{100 * total / supply:8.3f}")
            rows.append((net, name, offset, bank_worst, total))
            if total > limit:
                failed.append(f"{net} in {name}")
        save(folder, net, grid, limit, options.pictures)

    if options.table:
        failed += write_table(options, rows, bank, top, supply)
    print(f"power at 1.25 times the workload: bank {1250 * bank['power_w']:.2f} mW"
          + (f", top with four banks {1250 * top['power_w']:.2f} mW" if top else ""))
    where = "in the bank" if not top else "at the top and in every bank"
    if failed:
        print(f"ir_map: FAIL, static drop over {options.limit_pct}% of {supply} V: {', '.join(failed)}")
        sys.exit(1)
    print(f"ir_map: PASS, static drop within {options.limit_pct}% of {supply} V on both rails, {where}")


if __name__ == "__main__":
    main()
