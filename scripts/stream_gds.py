# Streams the routed DEF to GDS with the kit's cell and SRAM layouts merged.
# Run as: klayout -zz -r scripts/stream_gds.py -rd def=... -rd out=... -rd lefs=... -rd cells=... -rd layer_map=...
import os
import pya

# LEF paths are given absolute, since KLayout counts relative ones from the
# DEF's folder and drops the vias of a DEF streamed from elsewhere.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.map_file = os.path.abspath(layer_map)
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file if "def_file" in globals() else globals()["def"], options)
top = layout.top_cell()

# cell layouts
abstracts = {cell.name: cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name in abstracts:
            target = abstracts[cell.name]
            target.clear()
            target.copy_tree(cell)

missing = [name for name, cell in abstracts.items() if cell.is_empty() and not name.startswith("RM_IHPSG13_") and "VIA" not in name.upper()]
if missing:
    raise RuntimeError("no layout for cells: " + " ".join(sorted(missing)[:20]))

layout.write(out)
print("wrote", out, "top", top.name)
