import os
import re
import sys

import klayout.db as db

# STREAM OUT
# Usage: gds.py DEF TOP OUT.gds TECH.lyt --lef A.lef ... --gds A.gds ... [--empty REGEX]
# The DEF's cells are cleared and filled from the cell and macro GDS. The LEFs are given with full
# paths, since the technology file's own paths count from the DEF's folder.

def main(argv):
    def_path, top_name, out_path, tech_path = argv[:4]
    lefs, gds_files, empty = [], [], None
    target = None
    for word in argv[4:]:
        if word in ("--lef", "--gds", "--empty"):
            target = word
        elif target == "--lef":
            lefs.append(os.path.abspath(word))
        elif target == "--gds":
            gds_files.append(os.path.abspath(word))
        elif target == "--empty":
            empty = re.compile(word)

    tech = db.Technology()
    tech.load(tech_path)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top_index = layout.cell(top_name).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    for path in gds_files:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(top_name)
    top.copy_tree(layout.cell(top_name))

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            if empty is not None and empty.match(cell.name):
                print(f"empty cell {cell.name} allowed")
            else:
                print(f"ERROR: cell {cell.name} has no layout")
                errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"ERROR: orphan cell {cell.name}")
            errors += 1
    vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
    print(f"{result.cells()} cells, {vias} via cells")
    if errors:
        return 1
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    result.write(out_path + ".part", save)
    os.replace(out_path + ".part", out_path)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
