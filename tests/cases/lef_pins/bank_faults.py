#!/usr/bin/env python3
# ------------------------------------------------------------------
# bank_faults.py  Bank abstracts rebuilt from the reference table
# ------------------------------------------------------------------
import os
import sys
from decimal import Decimal

# The import must not leave a byte-code cache in scripts/
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts"))
import lef_pins

# Faults of faults.lef
MOVED_PIN   = "ack_data[0]"    # up one M6 track
M6_PITCH    = Decimal("0.064")
LAYER_PIN   = "ack_data[11]"   # from M4 to M6 in place
MISSING_PIN = "test_mode"
ROW_HEIGHT  = Decimal("0.27")  # the outline one row taller


def render(macro, path):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "",
             f"MACRO {macro.name}"]
    if macro.foreign:
        lines.append(f"  FOREIGN {' '.join(macro.foreign)} ;")
    if macro.origin:
        lines.append(f"  ORIGIN {' '.join(macro.origin)} ;")
    lines += ["  CLASS BLOCK ;", f"  SIZE {macro.size[0]} BY {macro.size[1]} ;"]
    for pin in macro.pins.values():
        lines += [f"  PIN {pin.name}", f"    DIRECTION {pin.direction} ;", f"    USE {pin.use} ;"]
        for port in range(1, pin.ports + 1):
            lines.append("    PORT")
            for port_number, layer, kind, coordinates in pin.shapes:
                if port_number == port:
                    lines += [f"      LAYER {layer} ;", f"        {kind} {' '.join(coordinates)} ;"]
            lines.append("    END")
        lines.append(f"  END {pin.name}")
    lines += [f"END {macro.name}", "END LIBRARY"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    reference, folder = sys.argv[1], sys.argv[2]
    macro = lef_pins.read_reference(reference)
    render(macro, os.path.join(folder, "clean.lef"))

    pin = macro.pins[MOVED_PIN]
    port, layer, kind, (x1, y1, x2, y2) = pin.shapes[0]
    pin.shapes[0] = (port, layer, kind, (x1, str(Decimal(y1) + M6_PITCH), x2, str(Decimal(y2) + M6_PITCH)))

    pin = macro.pins[LAYER_PIN]
    port, layer, kind, coordinates = pin.shapes[0]
    pin.shapes[0] = (port, "M6", kind, coordinates)

    del macro.pins[MISSING_PIN]
    macro.size = (macro.size[0], str(Decimal(macro.size[1]) + ROW_HEIGHT))
    render(macro, os.path.join(folder, "faults.lef"))


if __name__ == "__main__":
    main()
