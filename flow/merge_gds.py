import klayout.db as db

# Run by KLayout with -rd design=DEF -rd top=NAME -rd lefs=A,B -rd gds=C,D -rd tech=LYT -rd out=GDS.
# The technology file names its LEF files relative to the DEF's folder, and a DEF streamed from
# elsewhere would lose its vias, so the LEFs are given here.
arguments = {name: globals()[name] for name in ("design", "top", "lefs", "gds", "tech", "out")}

technology = db.Technology()
technology.load(arguments["tech"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = arguments["lefs"].split(",")
config.read_lef_with_def = False
if config.map_file and not config.map_file.startswith("/"):
    config.map_file = technology.base_path() + "/" + config.map_file

# DEF
layout = db.Layout()
layout.read(arguments["design"], options)
top = layout.cell(arguments["top"])
if top is None:
    raise SystemExit(f"merge_gds: the DEF gave no cell {arguments['top']}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

# CELL LAYOUTS
# Each cell that the DEF placed takes the drawn layout of its library cell in place of its LEF view.
library = db.Layout()
for path in arguments["gds"].split(","):
    library.read(path)
drawn = {cell.name: cell for cell in library.each_cell()}

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    source = drawn.get(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    raise SystemExit(f"merge_gds: no drawn layout for {len(missing)} cells, such as {sorted(missing)[0]}")

# No time stamps, so that the same database gives the same file.
layout.cleanup()
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(arguments["out"], save)
print(f"merge_gds: wrote {arguments['out']} with top cell {top.name}")
