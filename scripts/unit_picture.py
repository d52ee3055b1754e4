import argparse
import collections
import os
import sys

import odb
import klayout.db as kdb
import klayout.lay as lay

# UNITS
# First match wins, so a unit must come before any shorter prefix of it. Banks k and k + 4 share a
# colour because they sit in different channels.
UNITS = [
    ("u_core.u_stream_in", ["u_core.u_stream_in"], 0xe6194b),
    ("u_core.u_rotator_even, _odd", ["u_core.u_rotator_"], 0xf58231),
    ("u_core.u_phase_bank", ["u_core.u_phase_bank"], 0x4363d8),
    ("u_core.u_frame_buffer", ["u_core.u_frame_buffer"], 0x911eb4),
    ("u_core.u_operand_xbar", ["u_core.u_operand_xbar"], 0xf032e6),
    ("u_core.g_lane[0..7]", ["u_core.g_lane["], 0x9a6324),
    ("u_core.u_corr_ctrl", ["u_core.u_corr_ctrl"], 0x000075),
    ("u_core.u_dump_ctrl", ["u_core.u_dump_ctrl"], 0x808000),
    ("u_core.g_bank[0], [4]", ["u_core.g_bank[0]", "u_core.g_bank[4]"], 0x3cb44b),
    ("u_core.g_bank[1], [5]", ["u_core.g_bank[1]", "u_core.g_bank[5]"], 0x42d4f4),
    ("u_core.g_bank[2], [6]", ["u_core.g_bank[2]", "u_core.g_bank[6]"], 0x469990),
    ("u_core.g_bank[3], [7]", ["u_core.g_bank[3]", "u_core.g_bank[7]"], 0xa070e0),
    ("u_core, own registers", ["u_core."], 0x5a5a5a),
    ("u_fifo", ["u_fifo."], 0x800000),
    ("u_stream_out", ["u_stream_out."], 0xff8fb0),
    ("u_ring_node", ["u_ring_node."], 0xffd700),
    ("u_config_regs", ["u_config_regs."], 0x86d9a0),
    ("u_config_xfer", ["u_config_xfer."], 0xe0b080),
    ("spare cells", ["spare_"], 0x00c000),
]
CLOCK_TREE = ("clock tree", 0x000000)
OTHER = ("other", 0xc0c0c0)
OTHER_INDEX = len(UNITS)
SRAM_COLOUR = 0x303030
TEXT_COLOUR = 0x202020
LARGEST_NET = 24   # nets with more cell pins (resets, scan enable) say nothing about the unit
SHARE_NEEDED = 0.95

parser = argparse.ArgumentParser(description="placed cells coloured by unit")
parser.add_argument("odb")
parser.add_argument("png")
parser.add_argument("--title", default="")
parser.add_argument("--width", type=int, default=1000)
arguments = parser.parse_args(sys.argv[1:])

if not os.path.isfile(arguments.odb):
    sys.exit(f"unit_picture: no database {arguments.odb}")

# DATABASE
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"unit_picture: {arguments.odb} holds no block")
block = chip.getBlock()
micron = block.getDbUnitsPerMicron()


def unit_of(name):
    name = name.replace("\\", "")
    for index, (title, prefixes, colour) in enumerate(UNITS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return None


# CELLS AND SEEDS
# Only registers, clock gates and tie cells keep their hierarchical names through synthesis, so
# those are the seeds and the rest of the logic is given a unit from its connections below.
# Cells of an unlisted hierarchy seed "other", so that a missing prefix shows up in the share
# instead of its logic flowing into the neighbouring units. Clock-tree cells drive a clock net,
# or only load one as the dummy loads do.
standard = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")
cells = []
macros = []
label = {}
clock_tree = set()
unlisted = collections.Counter()
for instance in block.getInsts():
    master = instance.getMaster()
    if master.getType() == "BLOCK":
        macros.append(instance)
        unit = unit_of(instance.getName())
        if unit is not None:
            label[instance.getId()] = unit
        continue
    if master.getType() not in standard:
        continue
    if not instance.isPlaced():
        sys.exit(f"unit_picture: {instance.getName()} is not placed in {arguments.odb}")
    cells.append(instance)
    unit = unit_of(instance.getName())
    driven = [pin.getNet().getSigType() for pin in instance.getITerms() if pin.getNet() and pin.isOutputSignal()]
    fed = [pin.getNet().getSigType() for pin in instance.getITerms() if pin.getNet() and pin.isInputSignal()]
    if unit is not None:
        label[instance.getId()] = unit
    elif "CLOCK" in (driven or fed):
        clock_tree.add(instance.getId())
    elif "." in instance.getName():
        label[instance.getId()] = OTHER_INDEX
        unlisted[instance.getName().replace("\\", "").rsplit(".", 1)[0]] += 1

if not cells:
    sys.exit(f"unit_picture: no placed standard cells in {arguments.odb}")
by_name = sum(1 for cell in cells if label.get(cell.getId(), OTHER_INDEX) != OTHER_INDEX)

# CONNECTIVITY
loads = collections.defaultdict(list)
neighbours = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    drivers = []
    sinks = []
    for pin in net.getITerms():
        instance = pin.getInst()
        if instance.getMaster().getType() not in standard and instance.getMaster().getType() != "BLOCK":
            continue
        if pin.isOutputSignal():
            drivers.append(instance.getId())
        elif pin.isInputSignal():
            sinks.append(instance.getId())
    for driver in drivers:
        loads[driver].extend(sinks)
    members = drivers + sinks
    if 2 <= len(members) <= LARGEST_NET:
        for member in members:
            neighbours[member].extend(other for other in members if other != member)


# PROPAGATION
# A gate mostly belongs to the unit whose registers capture its output, so cells first take the
# unit of most of their labelled loads, round by round. What is left (logic toward the ports and
# cells whose loads are all unlabelled) then takes the unit of most of its labelled neighbours.
# Ties go to the unit listed first.
def propagate(links):
    rounds = 0
    while True:
        found = {}
        for cell in cells:
            identity = cell.getId()
            if identity in label or identity in clock_tree:
                continue
            votes = collections.Counter(label[other] for other in links[identity] if other in label)
            if votes:
                found[identity] = min(votes, key=lambda unit: (-votes[unit], unit))
        if not found:
            return rounds
        label.update(found)
        rounds += 1


rounds = propagate(loads)
by_loads = sum(1 for cell in cells if label.get(cell.getId(), OTHER_INDEX) != OTHER_INDEX) - by_name
rounds += propagate(neighbours)

counts = collections.Counter(label.get(cell.getId(), OTHER_INDEX) for cell in cells if cell.getId() not in clock_tree)
other = counts[OTHER_INDEX]
named = len(cells) - other
by_neighbours = named - len(clock_tree) - by_name - by_loads
share = named / len(cells)

print(f"{'unit':<32}{'cells':>8}")
for index, (name, prefixes, colour) in enumerate(UNITS):
    print(f"{name:<32}{counts[index]:>8}")
print(f"{CLOCK_TREE[0]:<32}{len(clock_tree):>8}")
print(f"{OTHER[0]:<32}{other:>8}")
print(f"standard cells {len(cells)}: {by_name} by instance name, {by_loads} by loads, {by_neighbours} by neighbours "
      f"({rounds} rounds), {len(clock_tree)} clock tree, {other} other, {share:.1%} in a named group")

for scope, count in unlisted.most_common(5):
    print(f"unlisted hierarchy {scope}: {count} named cells")

if share < SHARE_NEEDED:
    sys.exit(f"unit_picture: only {share:.1%} of {len(cells)} standard cells fall into a named unit group "
             f"(at least {SHARE_NEEDED:.0%} needed), so the unit prefixes do not match {arguments.odb}")

# DRAWING
# Shapes are in database units, and the legend is spaced in pixels through scale. Texts use the
# viewer's own font, which keeps its pixel size at any zoom.
layout = kdb.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell(block.getName())
die = block.getDieArea()
die_box = kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax())
margin = round(0.015 * die_box.width())
scale = arguments.width / (die_box.width() + 2 * margin)


def pixels(count):
    return round(count / scale)


def ring(box, thickness):
    return kdb.Region(box) - kdb.Region(box.enlarged(-thickness, -thickness))


def write(text, x, y, centred=False):
    shape = kdb.Text(text, kdb.Trans(round(x), round(y)))
    if centred:
        shape.halign = kdb.HAlign.HAlignCenter
        shape.valign = kdb.VAlign.VAlignCenter
    top.shapes(text_layer).insert(shape)


groups = [(name, colour) for name, prefixes, colour in UNITS] + [OTHER, CLOCK_TREE]
clock_index = OTHER_INDEX + 1
group_layers = [layout.layer(index + 1, 0) for index in range(len(groups))]
sram_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)

for cell in cells:
    identity = cell.getId()
    box = cell.getBBox()
    group = clock_index if identity in clock_tree else label.get(identity, OTHER_INDEX)
    top.shapes(group_layers[group]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

core = block.getCoreArea()
top.shapes(outline_layer).insert(ring(kdb.Box(core.xMin(), core.yMin(), core.xMax(), core.yMax()), pixels(1)))
top.shapes(outline_layer).insert(ring(die_box, pixels(1)))

for macro in macros:
    bounds = macro.getBBox()
    box = kdb.Box(bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax())
    top.shapes(sram_layer).insert(ring(box, pixels(2)))
    path = macro.getName().replace("\\", "").split(".")
    write(path[1] if path[0] == "u_core" and len(path) > 2 else path[0], box.center().x, box.center().y, True)

title = arguments.title or f"{block.getName()}, {os.path.basename(arguments.odb)}"
write(title, die_box.left, die_box.top + pixels(6))

columns = 3
rows = (len(groups) + columns - 1) // columns
row_pitch = pixels(18)
column_pitch = (die_box.width() + margin) // columns
legend_top = die_box.bottom - pixels(8)
for index, (name, colour) in enumerate(groups):
    column, row = divmod(index, rows)
    x = die_box.left + column * column_pitch
    y = legend_top - (row + 1) * row_pitch
    top.shapes(group_layers[index]).insert(kdb.Box(x, y, x + pixels(12), y + pixels(12)))
    count = len(clock_tree) if index == clock_index else other if index == OTHER_INDEX else counts[index]
    write(f"{name}  {count:,}", x + pixels(18), y)
footer_y = legend_top - (rows + 1) * row_pitch - pixels(10)
write(f"{len(cells):,} standard cells: {by_name:,} by instance name, {by_loads:,} by their loads, "
      f"{by_neighbours:,} by their neighbours", die_box.left, footer_y)
write("Fill, antenna cells and routing are not drawn. Generated by scripts/unit_picture.py.", die_box.left,
      footer_y - row_pitch)

# RENDERING
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("cell-box-visible", "false")
for number, colour in [(index + 1, colour) for index, (name, colour) in enumerate(groups)] + [
        (100, SRAM_COLOUR), (101, 0x909090), (102, TEXT_COLOUR)]:
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

drawing = kdb.Box(die_box.left - margin, footer_y - row_pitch - pixels(8), die_box.right + margin,
                  die_box.top + pixels(30))
height = round(drawing.height() * scale)
if os.path.exists(arguments.png):
    os.remove(arguments.png)
view.save_image_with_options(arguments.png, arguments.width, height, 1, 1, 1, drawing.to_dtype(layout.dbu), False)
if not os.path.isfile(arguments.png):
    sys.exit(f"unit_picture: no picture written to {arguments.png}")
print(f"unit picture written to {arguments.png} ({arguments.width} x {height})")
