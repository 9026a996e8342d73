# ----------------------------------------------------------------------------
# merge_gds.py  Routed DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------------------
import os
import re
import sys

import klayout.db as db


def paths(name):
    return [os.path.abspath(path) for path in os.environ[name].split()]


def lef_macros(files):
    names = set()
    for path in files:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


# Runs in KLayout, with its inputs in the environment as tools/flow.mk sets
# them. MERGE_EMPTY names the cells that may stay without a layout.
def main():
    def_file = os.environ["MERGE_DEF"]
    gds_file = os.environ["MERGE_GDS"]
    top_name = os.environ["MERGE_TOP"]
    empty    = re.compile(os.environ["MERGE_EMPTY"])
    cell_lefs = paths("SC_LEFS") + paths("MACRO_LEFS")

    # Reader options of the kit, with every LEF named by its full path.
    # Paths in the technology file count from the DEF's folder, and a LEF
    # that is not found costs the vias with a warning only.
    technology = db.Technology()
    technology.load(os.environ["KLAYOUT_TECH"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = paths("TECH_LEF") + cell_lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"merge_gds: {def_file} holds no cell {top_name}")

    # Cell abstracts from the LEFs give way to the kit's layouts
    masters = lef_macros(cell_lefs)
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    for path in paths("SC_GDS"):
        layout.read(path)

    # Top cell and what it places, without the rest of the libraries
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top_name)
    merged_top.copy_tree(top)

    missing = sorted(cell.name for cell in merged.each_cell()
                     if cell.is_empty() and cell.name != top_name and not empty.fullmatch(cell.name))
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    blank = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != top_name)
    for name in blank:
        print(f"merge_gds: {name} has no layout and stays an empty cell")

    merged.write(gds_file)
    print(f"merge_gds: wrote {gds_file}, {merged.cells()} cells")


main()
