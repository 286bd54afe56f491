import pya

# def_file, views, technology_file and gds_file come from the command line
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options

lefs = []
layouts = []
empty = set()
with open(views) as listing:
    for line in listing:
        kind, value = line.split()
        if kind == "lef":
            lefs.append(value)
        elif kind == "gds":
            layouts.append(value)
        elif kind == "empty":
            empty.add(value)
        else:
            raise SystemExit(f"gds: {views} has a line of unknown kind: {line.strip()}")

# every cell is left empty by the DEF, and the kit's layouts fill it. The LEF
# paths are given whole, because the technology file's count from the DEF
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
for path in layouts:
    layout.read(path)

# library cells that the design does not use
used = set(top.called_cells()) | {top.cell_index()}
unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
layout.delete_cells(unused)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in empty:
        cell.ghost_cell = False
    elif cell.is_ghost_cell() or cell.is_empty():
        missing.append(cell.name)
if missing:
    raise SystemExit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
if len(layout.top_cells()) != 1:
    raise SystemExit(f"gds: {len(layout.top_cells())} top cells, not one")

layout.write(gds_file)
print(f"gds: {top.name} with {len(used) - 1} cells, {len(empty)} of them empty, to {gds_file}")
