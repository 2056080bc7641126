import pya

# The technology gives the layer map. Its LEF paths count from the DEF's folder, so the LEFs are named
# here in full, or the vias would be lost with only a warning.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False

# CELLS FROM THEIR GDS
# The kit's cells and a hardened block come from their GDS, never from a LEF abstract. The kit has no
# layout of its SRAM macros, so their cells stay empty, as in the kit's own flow, and are named in the log.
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

allowed = set(empty_cells.split())
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
missing = [name for name in empty if name not in allowed]
if missing:
    raise RuntimeError(f"{len(missing)} cells have no layout, such as {missing[0]}")
for name in empty:
    print(f"gds: {name} has no layout in the kit and stays an empty cell")

for name in merged_cells.split():
    cell = layout.cell(name)
    if cell is None or cell.is_empty():
        raise RuntimeError(f"{name} was not merged from its GDS")
    print(f"gds: {name} merged from its GDS")

# The library's time stamps are left out, so that the same database always streams the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds: {layout.cells()} cells written to {gds_file}")
