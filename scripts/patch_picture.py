# ------------------------------------------------------------------------------
# patch_picture.py  Picture of the metal that an ECO changed
# ------------------------------------------------------------------------------
"""Run in KLayout:

    klayout -zz -r scripts/patch_picture.py -rd before=A.gds -rd after=B.gds -rd out=PICTURE.png

Draws the die outline and, layer by layer, the XOR of M2 to M7 between the
two GDS files, each metal in its own colour (M2 blue, M3 green, M4 red, M5
purple, M6 orange, M7 cyan). Exit 1 with
a FAIL line on a GDS that cannot be read or that holds no die outline."""

import sys

import klayout.db as db
import klayout.lay as lay

METALS = {"M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}
COLOURS = {"M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xd62728, "M5": 0x9467bd, "M6": 0xff7f0e, "M7": 0x17becf}
OUTLINE = (235, 0)
GROW_NM = 300


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if layout.top_cell() is None:
        fail(f"{path} has no top cell")
    return layout


def region(layout, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index))


def main():
    before = read(globals()["before"])
    after = read(globals()["after"])
    picture = db.Layout()
    picture.dbu = after.dbu
    top = picture.create_cell("patch")

    die = region(after, OUTLINE)
    if die.is_empty():
        fail(f"{globals()['after']} holds no die outline on {OUTLINE[0]}/{OUTLINE[1]}")
    top.shapes(picture.layer(1, 0)).insert(die.edges())

    # Changed metal, grown so that short pieces show at the picture's scale
    grow = int(GROW_NM / 1000 / after.dbu)
    changed = {}
    for name, layer in METALS.items():
        difference = region(before, layer) ^ region(after, layer)
        changed[name] = difference.count()
        top.shapes(picture.layer(layer[0], 0)).insert(difference.sized(grow))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    handle = view.show_layout(picture, False)
    node = lay.LayerPropertiesNode()
    node.source = f"1/0@{handle + 1}"
    node.frame_color = 0x000000
    view.insert_layer(view.end_layers(), node)
    for name, layer in METALS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layer[0]}/0@{handle + 1}"
        node.frame_color = COLOURS[name]
        node.fill_color = COLOURS[name]
        node.dither_pattern = 0
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(globals()["out"], 1800, 800)
    print("patch picture: " + ", ".join(f"{name} {count}" for name, count in changed.items())
          + f" XOR polygons; {globals()['out']}")


main()
