import re

import pya


def fail(message):
    # klayout ends with status 0 after sys.exit(message) and prints nothing, so a failure raises.
    raise RuntimeError(f"eco_picture: {message}")


# CHANGED CELLS
# def, lefs, changes, png and width are set by klayout's -rd options (make eco-picture).
changed = set()
with open(changes) as stream:
    for number, line in enumerate(stream, 1):
        words = line.split()
        if words and words[0] in ("added", "resized"):
            changed.add(words[1].replace("\\", ""))
if not changed:
    fail(f"{changes} lists no added or resized cell")

# Component locations and masters from the DEF; cell sizes from the LEFs' SIZE lines.
sizes = {}
for lef in lefs.split():
    macro = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
units = None
boxes = []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(globals()["def"]) as stream:
    inside = False
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if match and match.group(1).replace("\\", "") in changed:
                cell_width, cell_height = sizes.get(match.group(2), (0.0, 0.0))
                if match.group(5) in ("E", "W", "FE", "FW"):
                    cell_width, cell_height = cell_height, cell_width
                boxes.append((int(match.group(3)), int(match.group(4)), cell_width, cell_height))
if units is None:
    fail(f"{globals()['def']} has no UNITS line")
if len(boxes) != len(changed):
    fail(f"{len(changed)} changed cells listed, {len(boxes)} found placed in the DEF")

# PICTURE
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
cellview = view.active_cellview()
layout = cellview.layout()
marker = layout.layer(pya.LayerInfo(1000, 0, "eco"))
shapes = cellview.cell.shapes(marker)
dbu = layout.dbu
# At least two microns a side, so that a single cell shows at the picture's scale.
for x, y, cell_width, cell_height in boxes:
    left = x / units
    bottom = y / units
    grow = max(0.0, (2.0 - cell_width) / 2), max(0.0, (2.0 - cell_height) / 2)
    shapes.insert(pya.DBox(left - grow[0], bottom - grow[1], left + cell_width + grow[0],
                           bottom + cell_height + grow[1]))
view.add_missing_layers()
for properties in view.each_layer():
    if properties.source_layer == 1000:
        properties.fill_color = 0xFF2020
        properties.frame_color = 0xFF2020
        properties.dither_pattern = 0
    else:
        properties.fill_color = 0x404040 if properties.source_layer == 0 else properties.fill_color
view.max_hier()
box = cellview.cell.dbbox()
margin = 0.02 * max(box.width(), box.height())
view.zoom_box(box.enlarged(margin, margin))
size = int(globals().get("width", 900))  # -rd width=
view.save_image(png, size, max(1, int(size * (box.height() + 2 * margin) / (box.width() + 2 * margin))))
print(f"eco_picture: {len(boxes)} changed cells marked in {png}")
