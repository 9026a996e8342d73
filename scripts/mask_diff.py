# ------------------------------------------------------------------------------
# mask_diff.py  Layers of two GDS files compared by XOR
# ------------------------------------------------------------------------------
"""Run in KLayout:

    klayout -zz -r scripts/mask_diff.py -rd before=A.gds -rd after=B.gds \\
        -rd map=$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt -rd out=FOLDER \\
        [-rd extra=LAYER/DATATYPE:NAME,...] [-rd threads=N]

Writes FOLDER/masks.txt and prints it. Exit 0 when the report is written,
whether or not layers differ, and 1 with a FAIL line when it cannot be."""

import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, namedtuple

import klayout.db as db

TILE_UM = 20.0
REPORT = "masks.txt"
GDS_HEADER = b"\x00\x06\x00\x02"
SOURCE = re.compile(r"^\s*(\d+)/(\d+)(@\d+)?\s*$")
NUMBERED_NAME = re.compile(r"^\s*\d+\s*/\s*\d+\s*")
LEFDEF_ENTRY = re.compile(r"^\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$")
EXTRA_ENTRY = re.compile(r"^(\d+)/(\d+):(\w[\w.]*)$")


Layer = namedtuple("Layer", "index shapes labels")
ABSENT = Layer(None, 0, 0)


class Failure(Exception):
    pass


def layer_name(key):
    return f"{key[0]}/{key[1]}"


# ------------------------------------------------------------------------------
# Layer map
# ------------------------------------------------------------------------------
def parse_xml(path):
    try:
        return ElementTree.parse(path).getroot()
    except OSError as error:
        raise Failure(f"cannot read layer map {path}: {error.strerror}")
    except ElementTree.ParseError as error:
        raise Failure(f"cannot read layer map {path}: {error}")


def properties_names(root, path):
    names = {}
    for entry in root.iter("properties"):
        if entry.find("group-members") is not None:
            continue
        source = entry.findtext("source") or ""
        found = SOURCE.match(source)
        if not found:
            raise Failure(f"layer map {path}: source '{source}' is not layer/datatype")
        name = NUMBERED_NAME.sub("", entry.findtext("name") or "").strip()
        key = (int(found[1]), int(found[2]))
        if name and key not in names:
            names[key] = name
    return names


# The kit's technology names the layers of its GDS in the properties file and
# those that the GDS merge takes from the DEF (DIEAREA 235/0) in its LEF/DEF map
def technology_names(root, path):
    properties = root.findtext("layer-properties_file")
    if not properties:
        raise Failure(f"layer map {path}: no layer-properties_file")
    properties = os.path.join(os.path.dirname(os.path.abspath(path)), properties.strip())
    properties_root = parse_xml(properties)
    if properties_root.tag != "layer-properties":
        raise Failure(f"layer map {properties}: not a layer properties file")

    names = {}
    text = root.findtext("reader-options/lefdef/layer-map") or ""
    for entry in re.findall(r"'([^']*)'", text):
        found = LEFDEF_ENTRY.match(entry)
        if not found:
            raise Failure(f"layer map {path}: LEF/DEF entry '{entry}' not understood")
        names.setdefault((int(found[2]), int(found[3])), found[1])
    names.update(properties_names(properties_root, properties))
    return names


def read_map(path):
    root = parse_xml(path)
    if root.tag == "layer-properties":
        names = properties_names(root, path)
    elif root.tag == "technology":
        names = technology_names(root, path)
    else:
        raise Failure(f"layer map {path}: <{root.tag}> is neither a technology nor layer properties")
    if not names:
        raise Failure(f"layer map {path}: names no layer")
    return names


# Extra layers are written into the GDS but carry no mask. One that the map
# names is refused, so that no mask layer can be listed as an extra.
def read_extras(text, names):
    extras = {}
    for entry in filter(None, (item.strip() for item in text.split(","))):
        found = EXTRA_ENTRY.match(entry)
        if not found:
            raise Failure(f"extra layer '{entry}' is not LAYER/DATATYPE:NAME")
        key = (int(found[1]), int(found[2]))
        if key in names:
            raise Failure(f"extra layer {entry} is {names[key]} {layer_name(key)} of the layer map")
        if key in extras:
            raise Failure(f"extra layer {layer_name(key)} given twice")
        extras[key] = found[3]
    return extras


# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------
def read_gds(path):
    try:
        with open(path, "rb") as stream:
            header = stream.read(4)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if header != GDS_HEADER:
        raise Failure(f"cannot read {path}: not a GDS file")

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        message = re.sub(r",? in file: .*", "", str(error).splitlines()[0])
        raise Failure(f"cannot read {path}: {message}")

    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise Failure(f"{path}: {len(tops)} top cells ({' '.join(tops[:5])})")
    return layout


def placements(layout):
    counts = Counter({layout.top_cell().cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index]:
            for instance in layout.cell(index).each_inst():
                counts[instance.cell_index] += counts[index] * instance.size()
    return counts


# Flat counts from the placements of each cell, so that nothing is flattened
def layer_counts(layout):
    counts = placements(layout)
    layers = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = labels = 0
        for cell_index, times in counts.items():
            cell_shapes = layout.cell(cell_index).shapes(layer_index)
            if cell_shapes.is_empty():
                continue
            shapes += cell_shapes.size() * times
            labels += sum(1 for _ in cell_shapes.each(db.Shapes.STexts)) * times
        key = (info.layer, info.datatype)
        if key in layers:
            raise Failure(f"layer {layer_name(key)} is held twice in the layout")
        layers[key] = Layer(layer_index, shapes, labels)
    return layers


# Placed cells without a layout, such as the kit's SRAMs, which are abstracts
# only. The XOR cannot see their masks.
def empty_cells(layout):
    return {layout.cell(index).name for index, times in placements(layout).items()
            if times and layout.cell(index).is_empty()}


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
class Totals(db.TileOutputReceiver):
    def __init__(self):
        self.area = Counter()
        self.inner = Counter()
        self.tiles = 0

    def put(self, ix, iy, tile, result, dbu, clip):
        number, area, inner = result
        self.area[int(number)] += area
        self.inner[int(number)] += inner
        self.tiles += 1


# The XOR runs in tiles on several threads. A polygon that touches no tile
# edge is counted in its tile, and the pieces that do are merged across tiles
# at the end, so that the count is that of the whole layer.
def xor_polygons(before, after, layers_before, layers_after, keys, threads):
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)

    totals = Totals()
    processor.output("totals", totals)
    edges = {}
    for number, key in enumerate(keys):
        for side, layout, layers in (("a", before, layers_before), ("b", after, layers_after)):
            if key in layers:
                processor.input(f"{side}{number}", layout.top_cell().begin_shapes_rec(layers[key].index))
            else:
                processor.input(f"{side}{number}", db.Region())
        edges[number] = db.Region()
        processor.output(f"edge{number}", edges[number])
        processor.queue(f"var x = (a{number} ^ b{number}) & _tile; "
                        f"var core = _tile.sized(-1); "
                        f"_output(totals, [{number}, x.area, x.inside(core).count]); "
                        f"_output(edge{number}, x.not_inside(core), false)")
    if not keys:
        return {}
    processor.execute("mask XOR")

    if not totals.tiles:
        raise Failure(f"XOR of {len(keys)} layers gave no tiles")

    results = {}
    for number, key in enumerate(keys):
        polygons = totals.inner[number] + edges[number].merged().count()
        results[key] = (polygons, totals.area[number] * before.dbu ** 2)
    return results


# Labels do not take part in the XOR, so each is matched by string and place
def label_differences(before, after, layers_before, layers_after, key):
    def labels(layout, layers):
        found = Counter()
        if layers.get(key, ABSENT).labels:
            texts = db.Texts(layout.top_cell().begin_shapes_rec(layers[key].index))
            found.update((text.string, text.x, text.y) for text in texts.each())
        return found

    labels_before = labels(before, layers_before)
    labels_after = labels(after, layers_after)
    return sum(((labels_before - labels_after) + (labels_after - labels_before)).values())


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def compare(before_path, after_path, map_path, extra_text, threads):
    start = time.time()
    names = read_map(map_path)
    extras = read_extras(extra_text, names)
    before = read_gds(before_path)
    after = read_gds(after_path)

    top = before.top_cell().name
    if after.top_cell().name != top:
        raise Failure(f"top cell {after.top_cell().name} in {after_path}, {top} in {before_path}")
    if abs(before.dbu - after.dbu) > 1e-12:
        raise Failure(f"database unit {after.dbu} um in {after_path}, {before.dbu} um in {before_path}")

    layers_before = layer_counts(before)
    layers_after = layer_counts(after)
    keys = sorted(set(layers_before) | set(layers_after))
    unnamed = [key for key in keys if key not in names and key not in extras]
    if unnamed:
        listed = ", ".join(f"{layer_name(key)} ({layers_before.get(key, ABSENT).shapes} shapes before, "
                           f"{layers_after.get(key, ABSENT).shapes} after)" for key in unnamed)
        raise Failure(f"layer map {map_path} and the extra layers do not name {listed}")

    drawn = [key for key in keys
             if any(layer.shapes > layer.labels
                    for layer in (layers_before.get(key, ABSENT), layers_after.get(key, ABSENT)))]
    polygons = xor_polygons(before, after, layers_before, layers_after, drawn, threads)

    empty_before = empty_cells(before)
    empty_after = empty_cells(after)
    empty = sorted(empty_before & empty_after)
    extra_list = ", ".join(f"{name} {layer_name(key)}" for key, name in sorted(extras.items()))
    lines = [
        f"before   {before_path}",
        f"after    {after_path}",
        f"map      {map_path}",
        f"extra    {extra_list or 'none'}",
        f"top      {top}",
        f"empty    {' '.join(empty) or 'none'}",
    ]
    for label, path, cells in (("before", before_path, empty_before - empty_after),
                               ("after", after_path, empty_after - empty_before)):
        if cells:
            lines.append(f"empty in {label} only: {' '.join(sorted(cells))}")
    lines += [
        "",
        "Shapes are counted flat and include labels. XOR polygons are merged, and",
        "the XOR area is in um2. Labels counts those that one file holds and the",
        "other lacks, matched by string and place. A layer whose shape counts",
        "differ with no XOR polygon draws the same mask. Extra layers carry no",
        "mask, and empty cells have no layout in either file, so the XOR does not",
        "see them.",
        "",
    ]

    def name(key):
        return names.get(key) or extras[key]

    width = max(len("layer"), *(len(name(key)) for key in keys)) if keys else len("layer")
    header = (f"{'layer':<{width}}  {'gds':>7}  {'from':<5}  {'shapes before':>13}  {'shapes after':>12}  "
              f"{'xor polygons':>12}  {'xor area':>14}  {'labels':>6}  result")
    lines += [header, "-" * len(header)]

    differing = {"map": [], "extra": []}
    for key in keys:
        source = "extra" if key in extras else "map"
        count_before = layers_before.get(key, ABSENT).shapes
        count_after = layers_after.get(key, ABSENT).shapes
        xor_count, xor_area = polygons.get(key, (0, 0.0))
        labels = label_differences(before, after, layers_before, layers_after, key)
        result = "differs" if xor_count or labels else "same"
        if xor_count or labels:
            differing[source].append(f"{name(key)} {layer_name(key)}")
        lines.append(f"{name(key):<{width}}  {layer_name(key):>7}  {source:<5}  {count_before:>13}  "
                     f"{count_after:>12}  {xor_count:>12}  {xor_area:>14.4f}  {labels:>6}  {result}")

    mask_layers = differing["map"]
    lines += [
        "",
        f"compared {len(keys)} layers in {time.time() - start:.0f} s on {threads} threads",
        f"differing layers ({len(mask_layers)}): {', '.join(mask_layers) or 'none'}",
    ]
    if extras:
        lines.append(f"differing extra layers ({len(differing['extra'])}): {', '.join(differing['extra']) or 'none'}")
    return "\n".join(lines) + "\n"


def main(options):
    out = options.get("out")
    try:
        for name in ("before", "after", "map", "out"):
            if not options.get(name):
                raise Failure(f"no -rd {name}=")
        threads = options.get("threads") or "4"
        if not threads.isdigit() or int(threads) < 1:
            raise Failure(f"threads={threads} is not a count")
        report = compare(options["before"], options["after"], options["map"],
                         options.get("extra") or "", int(threads))
        status = 0
    except Failure as failure:
        report = f"FAIL {failure}\n"
        status = 1
    except Exception as error:
        report = f"FAIL {type(error).__name__}: {error}\n"
        status = 1

    # A failed run overwrites the report, so that no earlier one stands for it
    sys.stdout.write(report)
    sys.stdout.flush()
    if out:
        try:
            os.makedirs(out, exist_ok=True)
            with open(os.path.join(out, REPORT), "w") as stream:
                stream.write(report)
        except OSError as error:
            sys.stdout.write(f"FAIL cannot write {os.path.join(out, REPORT)}: {error.strerror}\n")
            status = 1
    return status


# Each -rd value is a string global of this script
options = {name: globals().get(name) for name in ("before", "after", "map", "extra", "out", "threads")}
sys.exit(main({name: value for name, value in options.items() if isinstance(value, str)}))
