# ------------------------------------------------------------------
# bump_sources.py  Sign-off feed points at the bumps' M9 straps
# ------------------------------------------------------------------

# Run as: python3 bump_sources.py FINAL.def SPREAD_UM
# Prints the [power] sources of the sign-off configuration: points on
# every M9 strap under each bump's pad, at its centre and, unless
# SPREAD_UM is 0, that far above and below it, so that each bump feeds
# the mesh over its pad.

import re
import sys

path, spread = sys.argv[1], float(sys.argv[2])
with open(path) as handle:
    text = handle.read()

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
pins = re.search(r"^PINS .*?^END PINS", text, re.M | re.S).group(0)

points = {}
for block in re.split(r"\n\s*- ", pins):
    header = re.match(r"(\S+) \+ NET (\S+) .*\+ USE (POWER|GROUND)", block)
    if not header:
        continue
    net = header.group(2)
    for port in block.split("+ PORT")[1:]:
        x0, y0 = (int(value) for value in re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", port).groups())
        for layer, left, bottom, right, top in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            x = (x0 + (int(left) + int(right)) / 2) / units
            y = (y0 + (int(bottom) + int(top)) / 2) / units
            for offset in ((-spread, 0.0, spread) if spread else (0.0,)):
                points.setdefault(net, []).append((layer, x, y + offset))

if not points:
    sys.exit("bump_sources: no supply pins in %s" % path)

print("[power]")
for net in sorted(points):
    print("sources.%s = [" % net)
    for layer, x, y in points[net]:
        print('    ["%s", %.3f, %.3f],' % (layer, x, y))
    print("]")
