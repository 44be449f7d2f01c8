import os
import re

import klayout.db as db
import klayout.lay as lay

lef_dir = os.path.join(os.environ["PLATFORM_DIR"], "lef")
tech_lef = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
sram_lefs = [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x256")]
group_lef = os.environ["GROUP_LEF"]

# macro sizes
size = {}
for path in cell_lefs + sram_lefs + [group_lef]:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        size[name] = (float(width), float(height))
srams = {name for name in size if name.startswith("fakeram")}

orientation = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
               "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}


# placed instances of a DEF, without fill, decap and taps
def placement(path):
    units = 1000.0
    instances = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if not match or re.match(r"(FILLER|DECAP|TAPCELL)", match.group(2)):
                continue
            name, master, x, y, orient = match.groups()
            if master not in size:
                raise SystemExit(f"floorplan picture: no size for {master}")
            # DEF places the lower left corner of the turned cell
            turn = db.DTrans(orientation[orient])
            box = turn * db.DBox(0, 0, *size[master])
            shift = db.DVector(int(x) / units - box.left, int(y) / units - box.bottom)
            instances.append((name, master, db.DTrans(shift) * turn))
    if not instances:
        raise SystemExit(f"floorplan picture: no placed instance in {path}")
    return instances


def outline(master):
    return db.DBox(0, 0, *size[master])


# top wires
# Special wiring and pins are not read, to leave out the supply mesh, the M7
# straps and the bump pads, which would cover the floorplan.
config = db.LEFDEFReaderConfiguration()
config.lef_files = [tech_lef] + cell_lefs + sram_lefs + [group_lef]
config.produce_via_geometry = False
config.produce_special_routing = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_regions = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_fills = False
config.produce_cell_outlines = False
options = db.LoadLayoutOptions()
options.lefdef_config = config
options.warn_level = 0
layout = db.Layout()
layout.read(os.environ["TOP_DEF"], options)
top = layout.top_cell()
die = top.dbbox()

cell_layer = layout.layer(db.LayerInfo(200, 0, "CELLS"))
sram_layer = layout.layer(db.LayerInfo(201, 0, "SRAM"))
frame_layer = layout.layer(db.LayerInfo(202, 0, "FRAME"))
region_layer = layout.layer(db.LayerInfo(203, 0, "REGION"))
label_layer = layout.layer(db.LayerInfo(204, 0, "LABEL"))

# placement of both levels
group_placement = placement(os.environ["GROUP_DEF"])
cells = db.Region()
groups = []
for name, master, trans in placement(os.environ["TOP_DEF"]):
    if master == "stream_group":
        groups.append(trans * outline(master))
        for child, child_master, child_trans in group_placement:
            box = trans * child_trans * outline(child_master)
            if child_master in srams:
                top.shapes(sram_layer).insert(box)
            else:
                cells.insert(box.to_itype(layout.dbu))
    elif master in srams:
        top.shapes(sram_layer).insert(trans * outline(master))
    else:
        cells.insert((trans * outline(master)).to_itype(layout.dbu))
top.shapes(cell_layer).insert(cells.merged())
groups.sort(key=lambda box: box.left)
if len(groups) != 4:
    raise SystemExit(f"floorplan picture: {len(groups)} groups found, 4 expected")

# regions as the floorplan names them
band = db.DBox(die.left, groups[0].top, die.right, die.top)
top_region = db.DBox(groups[1].right, die.bottom, groups[2].left, groups[0].top)
for box in (band, top_region):
    top.shapes(region_layer).insert(box)
for box in groups + [die]:
    top.shapes(frame_layer).insert(box)

# labels, drawn as polygons so that they scale with the layout
font = db.TextGenerator.default_generator()
label_height = 12.0


def label(text, x, y):
    letters = font.text(text, layout.dbu, label_height / font.dheight())
    box = letters.bbox()
    letters.move(db.DVector(x, y).to_itype(layout.dbu) - box.center())
    top.shapes(label_layer).insert(letters)


for index, box in enumerate(groups):
    label(f"group {index}", box.center().x, box.bottom + 10)
label("top region", top_region.center().x, top_region.bottom + 10)
label("routing band", band.center().x, band.center().y)

# drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer_info, fill, frame, dither, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer_info.layer}/{layer_info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


# Each layer is drawn over the ones listed before it, so the cells hide the
# top's wires below them.
wire_colour = {"M2": 0xe0d8b0, "M3": 0xd8c8e0, "M4": 0xc8d8e8, "M5": 0xb0d0a0, "M6": 0xa0b8e0, "M7": 0xe0a0a0}
for name, colour in wire_colour.items():
    index = layout.find_layer(name)
    if index is not None:
        show(layout.get_info(index), colour, colour, 0)
show(db.LayerInfo(200, 0), 0xd0d0d0, 0xd0d0d0, 0)
show(db.LayerInfo(201, 0), 0x3070d0, 0x103060, 0)
show(db.LayerInfo(203, 0), 0x000000, 0xc03000, 1, 2)
show(db.LayerInfo(202, 0), 0x000000, 0x000000, 1, 2)
show(db.LayerInfo(204, 0), 0x000000, 0x000000, 0)

width = int(os.environ.get("PICTURE_WIDTH", "2000"))
height = round(width * die.height() / die.width())
view.save_image_with_options(os.environ["OUTPUT_PNG"], width, height, 0, 1, 0, die, False)
print(f"floorplan picture: {os.environ['OUTPUT_PNG']}, {width} x {height} px")
