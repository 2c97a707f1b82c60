import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]

sizes = {}
for lef in lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
placed = re.findall(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.S)
blockages = re.search(r"\nBLOCKAGES \d+ ;(.*?)END BLOCKAGES", text, re.S)

# one layer a kind of instance
picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("placed")
kinds = {
    "die": (picture.layer(1, 0), "#f4f4f4"),
    "blockage": (picture.layer(2, 0), "#d8d8d8"),
    "slice": (picture.layer(3, 0), "#9fb7d9"),
    "ram": (picture.layer(4, 0), "#e0a030"),
    "logic": (picture.layer(5, 0), "#2a7f3a"),
    "flop": (picture.layer(6, 0), "#c0302a"),
}

points = [db.Point(die[i], die[i + 1]) for i in range(0, len(die), 2)]
if len(points) == 2:
    canvas.shapes(kinds["die"][0]).insert(db.Box(points[0], points[1]))
else:
    canvas.shapes(kinds["die"][0]).insert(db.Polygon(points))

if blockages:
    for rect in re.findall(r"PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", blockages.group(1), re.S):
        canvas.shapes(kinds["blockage"][0]).insert(db.Box(*[int(value) for value in rect]))

for name, master, x, y, orientation in placed:
    if master.startswith("TAPCELL") or master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master == "crx_slice":
        kind = "slice"
    elif master.startswith("fakeram"):
        kind = "ram"
    elif master.startswith(("SDF", "DFF")):
        kind = "flop"
    else:
        kind = "logic"
    x, y = int(x), int(y)
    canvas.shapes(kinds[kind][0]).insert(db.Box(x, y, x + int(width * units), y + int(height * units)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
view.max_hier()
view.clear_layers()
for kind, (layer, color) in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = 0x606060 if kind in ("die", "slice", "ram") else int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

box = canvas.bbox()
height = 1600
width = int(height * box.width() / box.height())
view.save_image(image_file, width, height)
