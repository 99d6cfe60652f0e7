# Layer-by-layer XOR of two GDS files, held to a metal-only ECO
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# Metal layers, from the GDS layer table of the SKY130 PDK documentation
# (Layers Reference, GDS Layers Information): mcon and every layer above it,
# with their pin, label and other datatypes. Every other layer/datatype pair,
# named there or not, is a base layer that a metal-only ECO must not touch.
# The generated mask layers (cmm1, cviam and the other c* layers) are left
# out, since the flow never writes them.
METAL_LAYERS = {
    67: {44, 48, 41, 60},
    68: None,
    69: None,
    70: None,
    71: None,
    72: None,
    74: {20, 16, 5, 13, 14, 15, 88, 89, 90, 91, 92, 93},
    76: {20, 16, 5, 0, 44},
    77: {20},
    85: {44},
    89: {44, 32, 33, 34, 35, 36, 37, 38, 39},
    97: {44},
    127: {21, 22},
}

GEOMETRY = kdb.Shapes.SPolygons | kdb.Shapes.SBoxes | kdb.Shapes.SPaths
TILE_UM = 200.0


def is_metal(pair):
    datatypes = METAL_LAYERS.get(pair[0], set())
    return datatypes is None or pair[1] in datatypes


def finish(passed, message, lines, notes=()):
    lines = list(lines) + ["NOTE gds_xor: " + note for note in notes]
    lines.append(("PASS" if passed else "FAIL") + " gds_xor: " + message)
    print("\n".join(lines), flush=True)
    if report:
        with open(report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


def layer_names():
    names = {}
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.tech/klayout/tech/sky130A.lyp")
    if "PDK_ROOT" not in os.environ or not os.path.isfile(path):
        return names
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0]
        name = (entry.findtext("name") or "").split(" - ")[0].strip()
        if "/" in source and name:
            layer, datatype = source.split("/")
            names[(int(layer), int(datatype))] = name
    return names


def read_layout(role, path):
    if not path:
        finish(False, "no %s GDS given (-rd %s=FILE)" % (role, role), [])
    if not os.path.isfile(path):
        finish(False, "%s GDS %s not found" % (role, path), [])
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        finish(False, "%s GDS %s is not readable: %s" % (role, path, str(error).splitlines()[0]), [])
    tops = layout.top_cells()
    if len(tops) != 1:
        finish(False, "%s GDS %s has %d top cells, expected one" % (role, path, len(tops)), [])
    return layout, tops[0]


def layer_pairs(layout, top):
    pairs = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            pairs[(info.layer, info.datatype)] = index
    return pairs


def layer_index(layout, pairs, pair):
    if pair in pairs:
        return pairs[pair]
    return layout.layer(kdb.LayerInfo(*pair))


# Labels

# Labels are compared as (layer, text, position) over the hierarchy, so that
# no label is flattened: the standard cells alone carry about 15 million.
# Placements that match in transformation and label content cancel, whatever
# the cell's name. Those that match in transformation and cell name are
# compared inside, and the labels of every other placement count as changed.
class LabelTree:
    def __init__(self, layout, pairs):
        self.local = {}
        self.placements = {}
        self.signature = {}
        self.counts = {}
        for cell_index in layout.each_cell_bottom_up():
            cell = layout.cell(cell_index)
            local = collections.Counter()
            for pair, index in pairs.items():
                for shape in cell.shapes(index).each(kdb.Shapes.STexts):
                    origin = shape.text_trans.disp
                    local[(pair, shape.text_string, origin.x, origin.y)] += 1
            placements = collections.defaultdict(list)
            counts = collections.Counter()
            for key, count in local.items():
                counts[key[0]] += count
            for instance in cell.each_inst():
                child = instance.cell_index
                if child not in self.signature:
                    continue
                name = layout.cell(child).name
                for placement in instance.cell_inst.each_cplx_trans():
                    placements[(self.signature[child], str(placement))].append((name, child, placement))
                    counts.update(self.counts[child])
            if not counts:
                continue
            self.local[cell_index] = local
            self.placements[cell_index] = placements
            self.counts[cell_index] = counts
            self.signature[cell_index] = hash((tuple(sorted(local.items())),
                                               tuple(sorted((key, len(members)) for key, members in placements.items()))))


def unmatched(placements, other):
    left = collections.defaultdict(list)
    for key, members in placements.items():
        for name, child, placement in members[len(other.get(key, [])):]:
            left[(name, key[1])].append((child, placement))
    return left


# Returns the labels that differ, by (layer, text, position), and the count
# of labels by layer in placements found in one file only
def label_difference(old_tree, new_tree, old_cell, new_cell, memo):
    if (old_cell, new_cell) in memo:
        return memo[(old_cell, new_cell)]
    exact = collections.Counter()
    loose = collections.Counter()
    if old_tree.signature.get(old_cell) != new_tree.signature.get(new_cell):
        exact.update(old_tree.local.get(old_cell, {}))
        exact.subtract(new_tree.local.get(new_cell, {}))
        old_placements = old_tree.placements.get(old_cell, {})
        new_placements = new_tree.placements.get(new_cell, {})
        old_left = unmatched(old_placements, new_placements)
        new_left = unmatched(new_placements, old_placements)
        for key in set(old_left) | set(new_left):
            old_members = old_left.get(key, [])
            new_members = new_left.get(key, [])
            common = min(len(old_members), len(new_members))
            for (old_child, placement), (new_child, _) in zip(old_members, new_members):
                inner_exact, inner_loose = label_difference(old_tree, new_tree, old_child, new_child, memo)
                for (pair, text, x, y), count in inner_exact.items():
                    origin = placement * kdb.Point(x, y)
                    exact[(pair, text, origin.x, origin.y)] += count
                loose.update(inner_loose)
            for tree, members in ((old_tree, old_members[common:]), (new_tree, new_members[common:])):
                for child, placement in members:
                    loose.update(tree.counts[child])
    memo[(old_cell, new_cell)] = ({key: count for key, count in exact.items() if count}, loose)
    return memo[(old_cell, new_cell)]


# Inputs

report = globals().get("report", "")
old_layout, old_top = read_layout("old", globals().get("old", ""))
new_layout, new_top = read_layout("new", globals().get("new", ""))

allow_base = globals().get("base_may_change", "0")
if allow_base not in ("0", "1"):
    finish(False, "base_may_change must be 0 or 1, not %s" % allow_base, [])
allow_base = allow_base == "1"

notes = []
if old_top.name != new_top.name:
    notes.append("top cells differ in name: %s in old, %s in new" % (old_top.name, new_top.name))
if abs(old_layout.dbu - new_layout.dbu) > 1e-9:
    notes.append("database units differ: %g um in old, %g um in new" % (old_layout.dbu, new_layout.dbu))
    new_layout.transform(kdb.ICplxTrans(new_layout.dbu / old_layout.dbu))
    new_layout.dbu = old_layout.dbu

old_pairs = layer_pairs(old_layout, old_top)
new_pairs = layer_pairs(new_layout, new_top)
pairs = sorted(set(old_pairs) | set(new_pairs))
if not pairs:
    finish(False, "no shapes under the top cell of either file", [], notes)
dbu = old_layout.dbu
start = time.time()

# Labels
old_tree = LabelTree(old_layout, {pair: layer_index(old_layout, old_pairs, pair) for pair in pairs})
new_tree = LabelTree(new_layout, {pair: layer_index(new_layout, new_pairs, pair) for pair in pairs})
exact, loose = label_difference(old_tree, new_tree, old_top.cell_index(), new_top.cell_index(), {})
labels = collections.Counter(loose)
for (pair, text, x, y), count in exact.items():
    labels[pair] += abs(count)

# Geometry XOR, flat in tiles

# One layer at a time, so that at most one layer's difference is held flat.
# Tiles need no border, since an XOR at a point depends only on that point.
# Each tile's difference is merged in the tile (an XOR with an empty layer
# returns the other layer unmerged), so only the pieces that touch a tile edge
# are merged again. A flat merge of the whole difference of two unlike
# layouts ran on one thread for 13 minutes.
extent = old_top.bbox() + new_top.bbox()
tile = int(round(TILE_UM / dbu))
columns = max(1, -(-extent.width() // tile))
rows = max(1, -(-extent.height() // tile))
edges = kdb.Region()
for column in range(1, columns):
    x = extent.left + column * tile
    edges.insert(kdb.Box(x - 1, extent.bottom - 1, x + 1, extent.top + 1))
for row in range(1, rows):
    y = extent.bottom + row * tile
    edges.insert(kdb.Box(extent.left - 1, y - 1, extent.right + 1, y + 1))

geometry = {}
for pair in pairs:
    tiles = kdb.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = os.cpu_count() or 1
    tiles.tile_origin(extent.left * dbu, extent.bottom * dbu)
    tiles.tile_size(TILE_UM, TILE_UM)
    tiles.tiles(columns, rows)
    for role, layout, top, present in (("old", old_layout, old_top, old_pairs),
                                       ("new", new_layout, new_top, new_pairs)):
        shapes = top.begin_shapes_rec(layer_index(layout, present, pair))
        shapes.shape_flags = GEOMETRY
        tiles.input(role, shapes)
    difference = kdb.Region()
    difference.merged_semantics = False
    tiles.output("difference", difference)
    tiles.queue("_output(difference, (old ^ new).merged())")
    tiles.execute("GDS XOR %d/%d" % pair)
    cut = difference.interacting(edges)
    polygons = difference.count() - cut.count() + cut.merged().count()
    geometry[pair] = (difference.area() * dbu * dbu, polygons)
    del difference, cut

# Report
names = layer_names()
lines = ["# %s (old) against %s (new)" % (old, new),
         "# %-18s %-8s %-5s %14s %9s %8s  %s" % ("layer", "pair", "class", "area_um2", "polygons", "labels", "status")]
changed_base = []
changed_metal = []
for pair in pairs:
    area, polygons = geometry[pair]
    presence = ""
    if pair not in old_pairs:
        presence = " (only in new)"
    elif pair not in new_pairs:
        presence = " (only in old)"
    changed = polygons > 0 or labels[pair] > 0 or presence != ""
    name = names.get(pair, "-")
    label = "%s %d/%d" % (name, pair[0], pair[1])
    if changed:
        (changed_metal if is_metal(pair) else changed_base).append(label)
    lines.append("%-20s %-8s %-5s %14.4f %9d %8d  %s%s" % (
        name, "%d/%d" % pair, "metal" if is_metal(pair) else "base",
        area, polygons, labels[pair], "changed" if changed else "same", presence))
lines.append("# %d layers, %.0f s" % (len(pairs), time.time() - start))

summary = "%d layers, %d metal and %d base changed" % (len(pairs), len(changed_metal), len(changed_base))
if changed_metal:
    summary += "; metal: " + ", ".join(changed_metal)
if changed_base and not allow_base:
    finish(False, summary + "; base layers must not change: " + ", ".join(changed_base), lines, notes)
if changed_base:
    notes.append("base layers changed and allowed by base_may_change=1: " + ", ".join(changed_base))
finish(True, summary, lines, notes)
