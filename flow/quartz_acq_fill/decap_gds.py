# Decap cells in the GDS where the DEF has them

# Runs in KLayout's Python (klayout -b -r, or $PYTHON_EXE with the klayout
# module): each sg13g2_fill_8 named in the list becomes two sg13g2_decap_4,
# the decap cell copied from the kit's cell library at run time.
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: decap_gds.py LEVEL.gds TOP_CELL REPLACED.txt KIT_CELLS.gds OUT.gds")
    level_path, top_name, listing, kit_path, out_path = sys.argv[1:]
    row_height = 3780
    half = 1920

    layout = db.Layout()
    layout.read(level_path)
    if abs(layout.dbu - 0.001) > 1e-9:
        sys.exit(f"decap gds: database unit {layout.dbu}, not 0.001 um as in the DEF")
    top = layout.cell(top_name)
    fill = layout.cell("sg13g2_fill_8")
    if top is None or fill is None:
        sys.exit(f"decap gds: no cell {top_name} or sg13g2_fill_8 in {level_path}")

    # Copy the decap cell from the kit's library
    kit = db.Layout()
    kit.read(kit_path)
    source = kit.cell("sg13g2_decap_4")
    if source is None:
        sys.exit(f"decap gds: no sg13g2_decap_4 in {kit_path}")
    if layout.cell("sg13g2_decap_4") is not None:
        sys.exit("decap gds: the level already holds sg13g2_decap_4")
    decap = layout.create_cell("sg13g2_decap_4")
    decap.copy_tree(source)

    # Wanted places, as the DEF gives them
    wanted = {}
    with open(listing) as names:
        for line in names:
            name, x, y, orient = line.split()
            wanted[(int(x), int(y), orient)] = name

    # Find each fill cell's DEF place from its instance
    found = 0
    for instance in list(top.each_inst()):
        if instance.cell_index != fill.cell_index():
            continue
        trans = instance.trans
        if trans.angle == 0 and not trans.is_mirror():
            place = (trans.disp.x, trans.disp.y, "N")
            new = [db.Trans(db.Trans.R0, trans.disp.x + offset, trans.disp.y) for offset in (0, half)]
        elif trans.angle == 0 and trans.is_mirror():
            place = (trans.disp.x, trans.disp.y - row_height, "FS")
            new = [db.Trans(db.Trans.M0, trans.disp.x + offset, trans.disp.y) for offset in (0, half)]
        else:
            continue
        if place not in wanted:
            continue
        instance.delete()
        for placement in new:
            top.insert(db.CellInstArray(decap.cell_index(), placement))
        found += 1
        del wanted[place]

    if wanted:
        sys.exit(f"decap gds: {len(wanted)} listed fill cells not found in {level_path}, such as {next(iter(wanted.values()))}")
    layout.write(out_path)
    print(f"decap gds: {found} sg13g2_fill_8 replaced by two sg13g2_decap_4 each in {out_path}")


main()
