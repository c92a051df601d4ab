import argparse
import sys
from collections import Counter

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--facts", required=True)
parser.add_argument("--technology", required=True)
parser.add_argument("--tile-gds")
arguments = parser.parse_args()

failures = []


def fail(message):
    print(f"gds_check: FAIL: {message}")
    failures.append(message)


def read_facts(path):
    die = None
    macros = []
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die" and len(fields) == 6:
                die = [int(value) for value in fields[1:]]
            elif fields[0] == "macro" and len(fields) == 8:
                macros.append((fields[1], fields[2], fields[3], [int(value) for value in fields[4:]]))
            else:
                sys.exit(f"gds_check: FAIL: {path}: can't read line: {line.rstrip()}")
    if die is None:
        sys.exit(f"gds_check: FAIL: {path}: no die line")
    return die, macros


def single_top(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_check: FAIL: {path} has {len(tops)} top cells: {[cell.name for cell in tops]}")
    return tops[0]


# layout units, so that every comparison is exact
def layout_units(microns, layout):
    return round(microns / layout.dbu)


def pin_layers(layout, suffix):
    return {layout.get_info(index).layer: index for index in layout.layer_indexes()
            if layout.get_info(index).name.endswith(suffix)}


def labels(layout, cell, index):
    return [(shape.text_string, shape.text_pos) for shape in cell.shapes(index).each(db.Shapes.STexts)]


die, macros = read_facts(arguments.facts)
x0, y0, x1, y1, database_units = die

# the handed-off GDS
layout = db.Layout()
layout.read(arguments.gds)
top = single_top(layout, arguments.gds)
if top.name != arguments.level:
    fail(f"top cell {top.name}, not {arguments.level}")
box = top.bbox()
expected = db.Box(*[layout_units(value / database_units, layout) for value in die[:4]])
if box != expected:
    fail(f"GDS extent {box.to_dtype(layout.dbu)} against the die {expected.to_dtype(layout.dbu)}")

# the handed-off LEF through the kit's layer map, which names pins and labels as the GDS layers
technology = db.Technology()
technology.load(arguments.technology)
options = technology.load_layout_options
abstract = db.Layout()
abstract.read(arguments.lef, options)
macro = abstract.cell(arguments.level)
if macro is None:
    sys.exit(f"gds_check: FAIL: {arguments.lef} holds no macro {arguments.level}")
lef_box = macro.bbox().to_dtype(abstract.dbu)
if abs(lef_box.width() - box.to_dtype(layout.dbu).width()) > 1e-6 or \
        abs(lef_box.height() - box.to_dtype(layout.dbu).height()) > 1e-6:
    fail(f"LEF size {lef_box.width()} x {lef_box.height()} against the GDS's "
         f"{box.to_dtype(layout.dbu).width()} x {box.to_dtype(layout.dbu).height()}")

# pin shapes and labels, layer by layer, in microns
lef_pins = pin_layers(abstract, ".PIN")
gds_pin_layers = {}
for layer in lef_pins:
    info = abstract.get_info(lef_pins[layer])
    gds_pin_layers[layer] = layout.find_layer(info.layer, info.datatype)
lef_label_layers = pin_layers(abstract, ".LABEL")
pin_count = 0
label_count = 0
failures_before = len(failures)
for layer, index in sorted(lef_pins.items()):
    lef_region = db.Region(macro.shapes(index)).transformed(db.ICplxTrans(abstract.dbu / layout.dbu))
    gds_index = gds_pin_layers[layer]
    if gds_index is None:
        fail(f"no pin shapes on GDS layer {layer}")
        continue
    gds_region = db.Region(top.shapes(gds_index))
    difference = lef_region ^ gds_region
    if not difference.is_empty():
        fail(f"layer {layer}: pin shapes of LEF and GDS differ over {difference.count()} polygons, "
             f"near {difference.bbox().to_dtype(layout.dbu)}")
    pin_count += lef_region.count()

    if layer not in lef_label_layers:
        continue
    lef_labels = labels(abstract, macro, lef_label_layers[layer])
    info = abstract.get_info(lef_label_layers[layer])
    gds_label_index = layout.find_layer(info.layer, info.datatype)
    gds_labels = labels(layout, top, gds_label_index) if gds_label_index is not None else []
    lef_names = Counter(name for name, _ in lef_labels)
    gds_names = Counter(name for name, _ in gds_labels)
    if lef_names != gds_names:
        missing = sorted((lef_names - gds_names).keys())
        extra = sorted((gds_names - lef_names).keys())
        fail(f"layer {layer}: labels differ, {len(missing)} only in the LEF {missing[:5]}, "
             f"{len(extra)} only in the GDS {extra[:5]}")

    # each GDS label lies on the LEF pin shape that carries the same name
    owner = {}
    polygons = list(lef_region.each())
    for name, position in lef_labels:
        point = db.Point(layout_units(position.x * abstract.dbu, layout), layout_units(position.y * abstract.dbu, layout))
        owner.setdefault(name, []).extend(polygon for polygon in polygons if polygon.bbox().contains(point))
    for name, position in gds_labels:
        if not any(polygon.bbox().contains(position) for polygon in owner.get(name, [])):
            fail(f"layer {layer}: GDS label {name} at {position.to_dtype(layout.dbu)} is off its LEF pin")
    label_count += len(gds_labels)
if len(failures) == failures_before:
    print(f"gds_check: {arguments.level}: GDS top cell {top.name}, {box.to_dtype(layout.dbu).width():.3f} x "
          f"{box.to_dtype(layout.dbu).height():.3f} um as the die and the LEF; {pin_count} pin shapes and "
          f"{label_count} labels as in the LEF")

# macros where the database placed them
if macros:
    placed = Counter()
    empty = set()
    for instance in top.each_inst():
        child = layout.cell(instance.cell_index)
        if child.name in {master for _, master, _, _ in macros}:
            placed[(child.name, str(instance.trans))] += 1
            if child.is_empty():
                empty.add(child.name)
    expected_placements = Counter()
    for name, master, orient, (bx0, by0, bx1, by1) in macros:
        if orient == "R0":
            trans = db.Trans(0, False, layout_units(bx0 / database_units, layout), layout_units(by0 / database_units, layout))
        elif orient == "MY":
            trans = db.Trans(db.Trans.M90, layout_units(bx1 / database_units, layout), layout_units(by0 / database_units, layout))
        else:
            fail(f"{name}: orientation {orient} is not handled")
            continue
        expected_placements[(master, str(trans))] += 1
    if placed != expected_placements:
        missing = list((expected_placements - placed).elements())
        extra = list((placed - expected_placements).elements())
        fail(f"macro placements differ: {len(missing)} missing {missing[:3]}, {len(extra)} extra {extra[:3]}")
    else:
        print(f"gds_check: {arguments.level}: {sum(placed.values())} macro instances placed as in the database")
    for name in sorted(empty):
        print(f"gds_check: {arguments.level}: note: {name} is an empty cell, since the kit ships no layout of it")

# the tile inside the top against the handed-off tile GDS, cell by cell and layer by layer
if arguments.tile_gds:
    tile_layout = db.Layout()
    tile_layout.read(arguments.tile_gds)
    tile_top = single_top(tile_layout, arguments.tile_gds)
    inner = layout.cell(tile_top.name)
    if inner is None:
        fail(f"the top GDS holds no cell {tile_top.name}")
    else:
        # geometry is compared merged, because the top's stream takes each standard cell from the
        # kit's GDS and again from the tile's and holds its shapes twice
        def cells(source, cell):
            return {source.cell(index).name: source.cell(index) for index in cell.called_cells() + [cell.cell_index()]}

        def layers(source):
            return {(source.get_info(index).layer, source.get_info(index).datatype): index
                    for index in source.layer_indexes()}

        def placements(source, cell):
            return Counter((source.cell(instance.cell_index).name, str(instance.cplx_trans))
                           for instance in cell.each_inst() for _ in range(instance.size()))

        top_cells = cells(layout, inner)
        tile_cells = cells(tile_layout, tile_top)
        top_layers = layers(layout)
        tile_layers = layers(tile_layout)
        different = set(top_cells) ^ set(tile_cells)
        doubled = 0
        for name in set(top_cells) & set(tile_cells):
            for key in set(top_layers) | set(tile_layers):
                top_shapes = top_cells[name].shapes(top_layers[key]) if key in top_layers else None
                tile_shapes = tile_cells[name].shapes(tile_layers[key]) if key in tile_layers else None
                top_region = db.Region(top_shapes) if top_shapes is not None else db.Region()
                tile_region = db.Region(tile_shapes) if tile_shapes is not None else db.Region()
                if not (top_region ^ tile_region).is_empty():
                    different.add(name)
                elif top_shapes is not None and tile_shapes is not None and top_shapes.size() != tile_shapes.size():
                    doubled += 1
            if placements(layout, top_cells[name]) != placements(tile_layout, tile_cells[name]):
                different.add(name)
        if different or inner.bbox() != tile_top.bbox():
            fail(f"cell {tile_top.name} in the top GDS differs from {arguments.tile_gds} in "
                 f"{len(different)} cells, such as {sorted(different)[:5]}")
        else:
            print(f"gds_check: {arguments.level}: cell {tile_top.name} has the geometry of the handed-off tile GDS, "
                  f"{len(tile_cells)} cells and their placements")
        if doubled:
            print(f"gds_check: {arguments.level}: note: {doubled} layers of cells under {tile_top.name} hold "
                  f"the same shapes more than once")

if failures:
    print(f"gds_check: {arguments.level} FAIL, {len(failures)} problems")
    sys.exit(1)
print(f"gds_check: {arguments.level} PASS")
