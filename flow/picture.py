# Layout picture from the routed database, with fill and taps left out
# Usage: openroad -no_init -python -exit flow/picture.py DATABASE PNG [START [RENAMED]]
# With the start database of an ECO, the cells that it lacks are marked;
# RENAMED lists cells renamed in place ("old new" a line), which are not.
import sys

import odb
import klayout.db as kdb
import klayout.lay as klay

database, picture = sys.argv[1:3]
width, height = 1000, 640

start_names = None
if len(sys.argv) > 3:
    start = odb.dbDatabase.create()
    odb.read_db(start, sys.argv[3])
    start_names = {inst.getName() for inst in start.getChip().getBlock().getInsts()}
if len(sys.argv) > 4:
    with open(sys.argv[4]) as handle:
        for line in handle:
            if line.split():
                start_names.add(line.split()[-1].replace("[", "\\[").replace("]", "\\]"))
                start_names.add(line.split()[-1])

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
core = block.getCoreArea()

# Sizes below are in pixels of the picture, with the legend under the die
margin, legend, character = 8, 28, 11
pixel = max(die.dx() / (width - 2 * margin), die.dy() / (height - 2 * margin - legend))

view = klay.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 1 / db.getTech().getDbUnitsPerMicron()
top = layout.create_cell(block.getName())
view.select_cell(top.cell_index(), index)

# Layers in drawing order, the last one on top
styles = {}
for name, colour, filled in (("outline", 0x606060, False),
                             ("macros", 0xc6dbef, True),
                             ("macro outlines", 0x2b5d8c, False),
                             ("M7 straps", 0xd9a441, False),
                             ("standard cells", 0xbdbdbd, True),
                             ("hold buffers", 0x8e6cc0, True),
                             ("clock tree", 0xe6550d, True),
                             ("ECO cells", 0xd62728, True),
                             ("pins", 0x202020, True),
                             ("text", 0x202020, False)):
    styles[name] = layout.layer(len(styles) + 1, 0)
    props = klay.LayerPropertiesNode()
    props.source = "%d/0" % len(styles)
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), props)

def shapes(name):
    return top.shapes(styles[name])

def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

shapes("outline").insert(box(die))
shapes("outline").insert(box(core))

# Supply straps on the top layer, as centre lines
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for strap in swire.getWires():
                if not strap.isVia() and strap.getTechLayer().getName() == "M7":
                    x = (strap.xMin() + strap.xMax()) // 2
                    shapes("M7 straps").insert(kdb.Edge(x, strap.yMin(), x, strap.yMax()))

# Instances by kind
def drives_clock(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            return True
    return False

for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        shapes("macros").insert(box(inst.getBBox()))
        shapes("macro outlines").insert(box(inst.getBBox()))
        continue
    if master.getType() != "CORE":
        continue
    if start_names is not None and inst.getName() not in start_names:
        # A cell is under a pixel here, so it is drawn three pixels wide.
        cell = inst.getBBox()
        centre_x, centre_y = (cell.xMin() + cell.xMax()) // 2, (cell.yMin() + cell.yMax()) // 2
        reach = int(1.5 * pixel)
        shapes("ECO cells").insert(kdb.Box(centre_x - reach, centre_y - reach, centre_x + reach, centre_y + reach))
        continue
    if drives_clock(inst):
        kind = "clock tree"
    elif inst.getName().startswith("hold"):
        kind = "hold buffers"
    else:
        kind = "standard cells"
    shapes(kind).insert(box(inst.getBBox()))

# A pin is a few tens of nanometres wide, so it is drawn as a mark from
# its edge of the die that shows at this scale.
depth = int(9 * pixel)
half = int(pixel)
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        x = bpin.getBBox().xCenter()
        y = bpin.getBBox().yCenter()
        if x - die.xMin() < depth:
            mark = kdb.Box(die.xMin(), y - half, die.xMin() + depth, y + half)
        elif die.xMax() - x < depth:
            mark = kdb.Box(die.xMax() - depth, y - half, die.xMax(), y + half)
        elif y - die.yMin() < depth:
            mark = kdb.Box(x - half, die.yMin(), x + half, die.yMin() + depth)
        else:
            mark = kdb.Box(x - half, die.yMax() - depth, x + half, die.yMax())
        shapes("pins").insert(mark)

# Legend
size = int(12 * pixel)
x = die.xMin()
y = int(die.yMin() - (legend - 4) * pixel)
names = ["macros", "standard cells", "clock tree", "hold buffers", "pins", "M7 straps"]
if start_names is not None:
    names.insert(4, "ECO cells")
for name in names:
    swatch = kdb.Box(x, y, x + size, y + size)
    if name == "macros":
        shapes("macro outlines").insert(swatch)
    if name == "M7 straps":
        swatch = kdb.Edge(x + size // 2, y, x + size // 2, y + size)
    shapes(name).insert(swatch)
    shapes("text").insert(kdb.Text(name, kdb.Trans(kdb.Point(x + size + size // 2, y))))
    x += int((len(name) * character + 40) * pixel)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("default-font-size", "2")
view.max_hier()
centre = kdb.DPoint(die.xCenter(), die.yCenter() - legend * pixel / 2) * layout.dbu
view.zoom_box(kdb.DBox(centre.x - width * pixel * layout.dbu / 2, centre.y - height * pixel * layout.dbu / 2,
                       centre.x + width * pixel * layout.dbu / 2, centre.y + height * pixel * layout.dbu / 2))
view.save_image(picture, width, height)
