# ------------------------------------------------------------------
# feed_points.py  Sign-off feed points against the layout's bumps
# ------------------------------------------------------------------

# Run as: python3 feed_points.py CONFIG.toml TABLE.toml
# TABLE is what make power-sources-top prints from the final DEF. Every
# feed point of the sign-off configuration must be one of the table's,
# and every point of the table must be in the configuration.

import sys
import tomllib

config_path, table_path = sys.argv[1], sys.argv[2]


def sources(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    table = data.get("power", {}).get("sources")
    if not table:
        sys.exit("feed_points: FAIL, no [power] sources in %s" % path)
    return {net: {(layer, round(x, 3), round(y, 3)) for layer, x, y in points}
            for net, points in table.items()}


config = sources(config_path)
layout = sources(table_path)
faults = []
for net in sorted(set(config) | set(layout)):
    missing = sorted(layout.get(net, set()) - config.get(net, set()))
    extra = sorted(config.get(net, set()) - layout.get(net, set()))
    for point in missing[:5]:
        faults.append("%s point %s of the layout is not in the configuration" % (net, point))
    for point in extra[:5]:
        faults.append("%s point %s of the configuration is on no bump of the layout" % (net, point))
    print("%s: %d points in the configuration, %d at the layout's bumps, %d missing, %d extra"
          % (net, len(config.get(net, ())), len(layout.get(net, ())), len(missing), len(extra)))

for fault in faults:
    print("FAIL " + fault)
print("feed_points: %s" % ("FAIL" if faults else "PASS"))
sys.exit(1 if faults else 0)
