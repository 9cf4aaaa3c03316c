# Shapes per GDS layer, with none allowed above M7

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"gds-layers: ERROR {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
kit_layout_dir = os.path.join(flow_home, "platforms", "asap7", "KLayout")
parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("report")
parser.add_argument("--lyp", default=os.path.join(kit_layout_dir, "asap7.lyp"))
parser.add_argument("--lyt", default=os.path.join(kit_layout_dir, "asap7.lyt"))
parser.add_argument("--lef", default=os.path.join(flow_home, "platforms", "asap7", "lef",
                                                  "asap7_tech_1x_201209.lef"))
arguments = parser.parse_args()

# Layer names by number
# The kit's own files are read because the platform copy's map no longer
# has the removed layers. Its layer properties name the front-end and metal
# layers, and its LEF/DEF map adds the purposes that the DEF reader writes.
names = {}
try:
    properties = ElementTree.fromstring(read_text(arguments.lyp))
except ElementTree.ParseError as error:
    fail(f"cannot parse {arguments.lyp}: {error}")
for entry in properties.iter("properties"):
    source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source", ""))
    name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name", "")).strip()
    if source and name:
        names[(int(source.group(1)), int(source.group(2)))] = name
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", read_text(arguments.lyt)):
    names.setdefault((int(layer), int(datatype)), name)
if not names:
    fail(f"no layers in {arguments.lyp} or {arguments.lyt}")

# Layers above M7
# The stack order is the kit's technology LEF, which still has the top
# metals and the pad layer.
stack = re.findall(r"^LAYER\s+(\S+)", read_text(arguments.lef), re.MULTILINE)
if "M7" not in stack:
    fail(f"no layer M7 in {arguments.lef}")
above = set(stack[stack.index("M7") + 1:])
if not {"V7", "M8"} <= above:
    fail(f"{arguments.lef} has no V7 and M8 above M7")


def base_name(name):
    return re.split(r"[\s.]", name.strip())[0]


def is_above(name):
    return base_name(name) in above or re.search(r"pad|bump", name, re.IGNORECASE) is not None


if not any(base_name(name) == "M7" for name in names.values()):
    fail("the layer map has no M7")
if not any(is_above(name) for name in names.values()):
    fail("the layer map has no layer above M7")

# Layout
if not os.path.isfile(arguments.gds):
    fail(f"no GDS at {arguments.gds}")
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
top_cells = layout.top_cells()
if not top_cells:
    fail(f"{arguments.gds} has no top cell")

# Flat placements of every cell
# A cell's shapes count once for each of its placements in the flattened
# layout. Cells without a parent are counted once, so an orphan cell is
# not missed.
placements = {cell.cell_index(): 1 for cell in top_cells}
for index in layout.each_cell_top_down():
    count = placements.get(index, 0)
    if count == 0:
        continue
    for instance in layout.cell(index).each_inst():
        child = instance.cell_index
        placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()

# Shapes per layer
shapes = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    total = 0
    for index, count in placements.items():
        total += count * layout.cell(index).shapes(layer_index).size()
    if total > 0:
        key = (info.layer, info.datatype)
        shapes[key] = shapes.get(key, 0) + total
if not shapes:
    fail(f"{arguments.gds} has no shapes")
if not any(base_name(names.get(key, "")) == "M1" for key in shapes):
    fail(f"{arguments.gds} has no shape on M1, so it is not a placed block")

# Cells without shapes
# The fakeram macros have no GDS in the kit, so they stream as empty cells
# and their content is not seen here.
empty_cells = {}
for index, count in placements.items():
    cell = layout.cell(index)
    if count > 0 and cell.is_empty():
        empty_cells[cell.name] = count

# Report
rows = []
offending = []
for key in sorted(shapes):
    name = names.get(key)
    if name is None:
        verdict = "unknown layer"
    elif is_above(name):
        verdict = "above M7"
    else:
        verdict = ""
    if verdict:
        offending.append(f"{key[0]}/{key[1]} {name or ''} ({verdict})".replace("  ", " "))
    rows.append(f"{key[0]:>4}/{key[1]:<4} {name or '-':<22} {shapes[key]:>12} {verdict}".rstrip())
lines = [
    f"GDS: {os.path.abspath(arguments.gds)}",
    f"layer map: {arguments.lyp}, {arguments.lyt}",
    f"top cells: {' '.join(cell.name for cell in top_cells)}",
    f"cell placements: {sum(placements.values())}",
    "empty cells: " + (", ".join(f"{name} ({count})" for name, count in sorted(empty_cells.items())) or "none"),
    "",
    f"{'layer':<9} {'name':<22} {'shapes':>12}",
    *rows,
    "",
]
if offending:
    lines.append(f"gds-layers: FAIL {len(offending)} layer(s) above M7 or unknown: {', '.join(offending)}")
else:
    lines.append(f"gds-layers: PASS {sum(shapes.values())} shapes on {len(shapes)} layers, none above M7")
text = "\n".join(lines) + "\n"
os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as handle:
    handle.write(text)
print(text, end="")
sys.exit(1 if offending else 0)
