# ------------------------------------------------------------------
# layout_picture.py  Small picture of a level's final GDS
# ------------------------------------------------------------------

# klayout -zz -r scripts/layout_picture.py -rd gds=LAYOUT.gds
#   -rd lefs="MACRO.lef ..." -rd def_file=LAYOUT.def -rd out=PICTURE.png -rd width=600

import re
import sys

import pya

MACRO_COLORS = {"fakeram_256x128": 0x2C5AA0, "fakeram7_256x32": 0x17A398, "fakeregfile_64x64": 0x8E3B9E}
TOP_CELLS = 0xE08A1E
BANK_CELLS = 0xB9C4D4
BANK_OUTLINE = 0x14263F
RAIL_COLORS = {"VDD": 0xD62728, "VSS": 0x111111}
SPARE_COLOR = 0x2CA02C
SPARE_MARK_UM = 5.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SKIPPED_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(text):
    print(f"layout_picture: FAIL, {text}")
    sys.exit(1)


def macro_sizes(paths):
    """Outline of every macro of the LEF files, in um."""
    sizes = {}
    for path in paths.split():
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")
top = layout.top_cell()
dbu = layout.dbu
sizes = macro_sizes(lefs)

picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = picture.layer(len(layers) + 1, 0, name)
    return layers[name]


def add_macro(name, trans):
    """The SRAMs have no layout in the GDS, so their outline comes from
    the LEF and the placement of their empty cell."""
    if name not in sizes:
        fail(f"no LEF gives the size of {name}")
    width, height = sizes[name]
    box = pya.Box(0, 0, round(width / dbu), round(height / dbu))
    canvas.shapes(layer(name)).insert(box.transformed(trans))


def add_cells(cell, trans, cells_layer):
    cells = pya.Region()
    for inst in cell.each_inst():
        name = inst.cell.name
        if name in MACRO_COLORS:
            add_macro(name, trans * inst.trans)
        elif STANDARD_CELL.search(name):
            if not SKIPPED_CELLS.match(name):
                cells.insert(inst.bbox().transformed(trans))
        elif name == "wdir_bank":
            add_cells(inst.cell, trans * inst.trans, "bank cells")
            canvas.shapes(layer("bank outline")).insert(pya.Polygon(inst.bbox().transformed(trans)))
    canvas.shapes(layer(cells_layer)).insert(cells.merged())


# ==================================================================
# Shapes
# ==================================================================

add_cells(top, pya.Trans(), "top cells" if top.name != "wdir_bank" else "bank cells")
if top.name == "wdir_bank":
    canvas.shapes(layer("bank outline")).insert(pya.Polygon(top.bbox()))
if not any(name in layers for name in MACRO_COLORS):
    fail(f"{gds} places no SRAM or queue macro")

# Bump sites: the M9 supply pins under each pad, one group per bump,
# named by the pin label inside it
pins = layout.find_layer(90, 251)
labels = layout.find_layer(90, 2)
if top.name != "wdir_bank":
    if pins is None or labels is None:
        fail(f"{gds} has no M9 pins or labels for the bumps")
    pads = pya.Region(top.shapes(pins)).sized(round(4.0 / dbu)).merged()
    texts = [(shape.text_pos, shape.text_string) for shape in top.shapes(labels).each() if shape.is_text()]
    for pad in pads.each():
        rails = {name for position, name in texts if pad.bbox().contains(position)}
        if len(rails) != 1 or not rails <= set(RAIL_COLORS):
            fail(f"the bump at {pad.bbox().center()} has the labels {sorted(rails)}")
        canvas.shapes(layer(rails.pop())).insert(pad.bbox().enlarged(round(-4.0 / dbu)))
    if len(pads) == 0:
        fail(f"{gds} has no bump sites")

# Spare islands: the GDS keeps no instance names, so the spares'
# places come from the level's DEF, one mark over each island's cells,
# at least SPARE_MARK_UM wide so that it shows at the picture's scale
try:
    text = open(def_file).read()
except OSError as error:
    fail(f"cannot read {def_file}: {error}")
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if not units:
    fail(f"{def_file} gives no units")
scale = dbu * int(units.group(1))
islands = {}
for island, x, y in re.findall(r"^\s*- spare_(\d\d)_\S+ \S+ .*?\( (-?\d+) (-?\d+) \)", text, re.M):
    point = pya.Point(round(int(x) / scale), round(int(y) / scale))
    islands.setdefault(island, pya.Box(point, point))
    islands[island] += point
if not islands:
    fail(f"{def_file} places no spare cell")
mark = round(SPARE_MARK_UM / dbu)
for box in islands.values():
    grow_x = max(0, (mark - box.width()) // 2)
    grow_y = max(0, (mark - box.height()) // 2)
    canvas.shapes(layer("spare islands")).insert(box.enlarged(grow_x, grow_y))

# ==================================================================
# Drawing
# ==================================================================

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(picture, False)
view.active_cellview_index = index
view.clear_layers()

styles = [("bank cells", BANK_CELLS, True), ("top cells", TOP_CELLS, True)]
styles += [(name, color, True) for name, color in MACRO_COLORS.items()]
styles += [("bank outline", BANK_OUTLINE, False), ("spare islands", SPARE_COLOR, True)]
styles += [(name, color, False) for name, color in RAIL_COLORS.items()]
for name, color, filled in styles:
    if name not in layers:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[name]).layer}/0@{index + 1}"
    # Macros that abut stay apart by a white edge
    node.frame_color = 0xFFFFFF if name in MACRO_COLORS else color
    node.fill_color = color
    node.dither_pattern = 0 if filled else 1
    node.width = 1 if filled else 2
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_box(canvas.bbox().to_dtype(dbu).enlarged(2.0, 2.0))
box = canvas.bbox()
pixels = int(width)
view.save_image(out, pixels, round(pixels * box.height() / box.width()))
print(f"layout_picture: written, {out} at {pixels} pixels wide")
