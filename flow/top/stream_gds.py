# ------------------------------------------------------------------
# stream_gds.py  Top GDS from the final DEF and cell layouts
# ------------------------------------------------------------------

# Run as: klayout -zz -r stream_gds.py -rd def_file=D -rd out=G -rd tech=LYT
#         -rd lefs="L ..." -rd blocks="G ..." -rd cells="G ..." -rd empty=REGEX

import re
import sys

import pya


def words(name):
    return [word for word in globals().get(name, "").split() if word]


# ==================================================================
# DEF with the LEF abstracts
# ==================================================================

# The LEF files are given by absolute path. The technology's own list
# counts from the DEF's folder, and a DEF streamed from elsewhere
# would lose its vias with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = words("lefs")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("stream: top cell %s, %d cells" % (top.name, layout.cells()))

# ==================================================================
# Cell layouts
# ==================================================================

# Hardened blocks first, then the kit's cells, each replacing the
# abstract of the same name. The kit's cells come last, so that their
# own layout stands wherever a block's file carries a copy.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in words("blocks") + words("cells"):
    source = pya.Layout()
    source.read(path)
    drawn.update(source.cell(index).name for index in range(source.cells()))
    layout.read(path, merge)
    print("stream: merged %s" % path)

# Library cells that the design does not use would stand as extra top
# cells beside the design's own.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# ==================================================================
# Checks
# ==================================================================

# Every macro of the LEF files that the design places must have come
# from a layout file, unless it may stay an abstract.
macros = set()
for path in words("lefs"):
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
allowed_empty = re.compile(globals().get("empty", "^$"))
missing = sorted(
    name for name in (layout.cell(index).name for index in top.called_cells())
    if name in macros and name not in drawn and not allowed_empty.match(name))
if missing:
    print("stream: cells without layout: %s" % " ".join(missing[:20]))
    sys.exit(1)
if len(list(layout.top_cells())) != 1:
    print("stream: more than one top cell")
    sys.exit(1)

layout.write(out)
print("stream: wrote %s" % out)
