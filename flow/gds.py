import pya

# The technology gives the layer map. Its LEF paths count from the DEF's folder, so the LEFs are named
# here in full, or the vias would be lost with only a warning.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False

# CELLS FROM THE KIT'S GDS
# Each cell of the kit comes from its GDS, never from its LEF abstract.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = cell_gds_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != top_name:
    raise RuntimeError(f"the DEF's top cell is {top.name}, not {top_name}")

# PINS ON DRAWN METAL
# The DEF's pins land on the pin purpose alone. They are copied to the drawn layers, so that the
# block's wires reach the pin shapes at its edge.
pin_datatype = lefdef.pins_datatype
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(drawn).insert(shape)
        copied += 1
print(f"gds: {copied} pin shapes copied to drawn metal")

empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
if empty:
    raise RuntimeError(f"{len(empty)} cells have no layout, such as {empty[0]}")

layout.write(gds_file)
print(f"gds: {layout.cells()} cells written to {gds_file}")
