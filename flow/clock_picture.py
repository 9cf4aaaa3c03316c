# Clock tree over the floorplan, one colour for the subtree of each root gate
# Usage: openroad -no_init -python -exit flow/clock_picture.py DATABASE PNG [CLOCK_PORT]
import fnmatch
import sys

import odb
import klayout.db as kdb
import klayout.lay as klay

database, picture = sys.argv[1:3]
port = sys.argv[3] if len(sys.argv) > 3 else "clk"
root_pattern = "u_gate_*.u_icg"
prefix, suffix = root_pattern.split("*")
width, height = 1000, 640

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
core = block.getCoreArea()
clock = block.findBTerm(port)
if clock is None or clock.getNet() is None:
    sys.exit("no clock port %s in %s" % (port, database))

# Sizes below are in pixels of the picture, with the legend under the die
margin, legend, character = 8, 28, 11
pixel = max(die.dx() / (width - 2 * margin), die.dy() / (height - 2 * margin - legend))

view = klay.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 1 / db.getTech().getDbUnitsPerMicron()
top = layout.create_cell(block.getName())
view.select_cell(top.cell_index(), index)

# Layers are made on first use, and each one is drawn over the ones before
layers = {}
def shapes(name, colour, line=1, filled=False):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
        props = klay.LayerPropertiesNode()
        props.source = "%d/0" % len(layers)
        props.frame_color = colour
        props.fill_color = colour
        props.width = line
        props.dither_pattern = 0 if filled else 1
        view.insert_layer(view.end_layers(), props)
    return top.shapes(layers[name])

def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

def centre(inst):
    outline = inst.getBBox()
    return kdb.Point((outline.xMin() + outline.xMax()) // 2, (outline.yMin() + outline.yMax()) // 2)

def point(iterm):
    found, x, y = iterm.getAvgXY()
    return kdb.Point(x, y) if found else centre(iterm.getInst())

def mark(at, half):
    half = int(half * pixel)
    return kdb.Box(at.x - half, at.y - half, at.x + half, at.y + half)

# Floorplan
shapes("outline", 0x909090).insert(box(die))
shapes("outline", 0x909090).insert(box(core))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        shapes("macros", 0xdde6ef, filled=True).insert(box(inst.getBBox()))
        shapes("macro outlines", 0x8da9c4).insert(box(inst.getBBox()))

def clock_nets(inst):
    nets = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            nets.append((net, point(iterm)))
    return nets

# Each net is drawn as straight lines from its driver to every sink. A
# walk returns True when a root gate lies below the net, which puts the
# lines towards it on the trunk.
parts = {"leaf": [], "tree": [], "trunk": [], "buffer": [], "gate": []}
roots = {}

def walk(net, source, root):
    reaches_root = False
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        sink = point(iterm)
        below = root
        is_root = root is None and fnmatch.fnmatchcase(inst.getName(), root_pattern)
        if is_root:
            below = inst.getName()
            roots[below] = inst
        nets = clock_nets(inst)
        through = [walk(output, start, below) for output, start in nets]
        on_trunk = root is None and (is_root or any(through))
        reaches_root = reaches_root or on_trunk
        kind = "trunk" if on_trunk else "tree" if nets else "leaf"
        parts[kind].append((below, kdb.Edge(source, sink)))
        if nets and not is_root:
            gate = iterm.getMTerm().getSigType() == "CLOCK"
            parts["gate" if gate else "buffer"].append((below, sink))
    return reaches_root

start = clock.getBPins()[0].getBBox()
start = kdb.Point(start.xCenter(), start.yCenter())
walk(clock.getNet(), start, None)
if not roots:
    sys.exit("no root clock gate %s below %s" % (root_pattern, port))

# Colours go to the root gates in name order, so that a subtree keeps its
# colour from one run to the next.
palette = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6,
           0x9acd32, 0x469990, 0x9a6324, 0x800000, 0x808000, 0x000075, 0xd4a017]
colours = {None: 0x9a9a9a}
for number, name in enumerate(sorted(roots)):
    colours[name] = palette[number % len(palette)]

def pale(colour):
    return sum(((colour >> shift & 0xff) + 0xff) // 2 << shift for shift in (0, 8, 16))

# Tree, leaves first and paler so that the buffer levels read on top
for root, edge in parts["leaf"]:
    shapes("leaf %s" % root, pale(colours[root])).insert(edge)
for root, edge in parts["tree"]:
    shapes("tree %s" % root, colours[root], line=2).insert(edge)
for root, at in parts["buffer"]:
    shapes("buffer %s" % root, colours[root], filled=True).insert(mark(at, 3))
for root, at in parts["gate"]:
    shapes("gate %s" % root, colours[root], filled=True).insert(mark(at, 3))
    shapes("gate outlines", 0x000000).insert(mark(at, 3))
for root, edge in parts["trunk"]:
    shapes("trunk", 0x000000, line=3).insert(edge)
for name, inst in sorted(roots.items()):
    shapes("root %s" % name, colours[name], filled=True).insert(mark(centre(inst), 6))
    shapes("root outlines", 0x000000, line=2).insert(mark(centre(inst), 6))
shapes("port", 0x000000, filled=True).insert(mark(start, 8))

# Labels go to the first free side of their mark
taken = [mark(centre(inst), 6) for inst in roots.values()]
def label(text, at, half):
    across = int(len(text) * character * pixel)
    up = int(14 * pixel)
    gap = int((half + 3) * pixel)
    for x, y in ((at.x + gap, at.y - up // 2), (at.x - gap - across, at.y - up // 2),
                 (at.x - across // 2, at.y + gap), (at.x - across // 2, at.y - gap - up)):
        area = kdb.Box(x, y, x + across, y + up)
        if not any(area.overlaps(other) for other in taken):
            break
    else:
        x, y = at.x + gap, at.y - up // 2
        area = kdb.Box(x, y, x + across, y + up)
    taken.append(area)
    shapes("label backgrounds", 0xffffff, filled=True).insert(area)
    shapes("text", 0x101010).insert(kdb.Text(text, kdb.Trans(kdb.Point(x, y + int(pixel)))))

for name, inst in sorted(roots.items()):
    label(name[len(prefix):len(name) - len(suffix)], centre(inst), 6)
label(port, start, 8)

# Legend
middle = kdb.Point(die.xMin(), int(die.yMin() - (legend - 10) * pixel))
for name, colour, line in (("trunk from %s" % port, 0x000000, 3), ("ungated tree", colours[None], 2),
                           ("subtree of a root gate", palette[0], 2)):
    shapes("legend %s" % name, colour, line=line).insert(kdb.Edge(middle, middle + kdb.Vector(int(24 * pixel), 0)))
    shapes("text", 0x101010).insert(kdb.Text(name, kdb.Trans(middle + kdb.Vector(int(30 * pixel), -int(6 * pixel)))))
    middle += kdb.Vector(int((len(name) * character + 44) * pixel), 0)
for name, half, outline in (("root gate", 6, "root outlines"), ("clock gate", 3, "gate outlines")):
    shapes(outline, 0x000000).insert(mark(middle + kdb.Vector(int(half * pixel), 0), half))
    shapes("text", 0x101010).insert(kdb.Text(name, kdb.Trans(middle + kdb.Vector(int(20 * pixel), -int(6 * pixel)))))
    middle += kdb.Vector(int((len(name) * character + 36) * pixel), 0)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("default-font-size", "2")
view.max_hier()
middle = kdb.DPoint(die.xCenter(), die.yCenter() - legend * pixel / 2) * layout.dbu
view.zoom_box(kdb.DBox(middle.x - width * pixel * layout.dbu / 2, middle.y - height * pixel * layout.dbu / 2,
                       middle.x + width * pixel * layout.dbu / 2, middle.y + height * pixel * layout.dbu / 2))
view.save_image(picture, width, height)
