# GDS of a routed block: the DEF streamed through the kit's layer map, with the cells' and
# macros' own layouts merged in. Run by KLayout with -rd def=, gds=, lefs= and cells= (lists
# separated by spaces) and map=.
import sys
import pya

def_file = globals()["def"]
out_file = globals()["gds"]
lef_files = lefs.split()
cell_layouts = cells.split()

config = pya.LEFDEFReaderConfiguration()
config.map_file = globals()["map"]
config.lef_files = lef_files
config.read_lef_with_def = False
config.dbu = 0.001
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_lef_labels = True
# Cells come in as empty placeholders, to be filled from their GDS below
config.macro_resolution_mode = 2
options = pya.LoadLayoutOptions()
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for path in cell_layouts:
    layout.read(path, merge)

# Every cell that the block places must now have a layout of its own. Deeper down the SRAMs
# hold a few empty cells of their own, which are left as they are.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_instances() == 0:
        empty.append(cell.name)
if empty:
    print("gds_merge: no layout for %d cells, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))
    sys.exit(1)

# Only the block and what it places are written, not the rest of the cell libraries
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out_file, save)
print("gds_merge: wrote %s, top cell %s, %d cells" % (out_file, top.name, len(top.called_cells()) + 1))
