# Final stage
source flow/lib/load.tcl

# Read the routed level
read_db $out/5_route.odb

# Write the database and the DEF
write_db $out/6_final.odb
write_def $out/6_final.def

# Stream the DEF and put the kit's cell and SRAM layouts in place of their
# abstracts. KLayout resolves the LEF paths of a .lyt from the DEF's folder,
# so the LEFs and the map are given here with full paths. Without them the
# GDS loses its vias with only a warning.
set merge {
import sys
import klayout.db as db

def_file, gds_file, lyt_file, map_file, lefs, layouts = sys.argv[1:7]

technology = db.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.map_file = map_file
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Empty every abstract and keep the vias that the DEF made
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts.split(","):
    layout.read(path)
    print(f"gds: merged {path}")

# Drop the library cells that the design does not use
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(index, -1)

# Stop on an instance with no layout
missing = sorted(layout.cell(index).name for index in top.each_child_cell()
                 if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA_"))
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cell(s): {' '.join(missing[:20])}")

layout.write(gds_file)
print(f"gds: wrote {gds_file}, {len(list(top.each_child_cell()))} cells under {top.name}")
}
set lefs [join [list $tech_lef $cell_lef $sram_lef] ,]
set layouts [join [list $pdk/sg13g2_stdcell/gds/sg13g2_stdcell.gds $pdk/sg13g2_sram/gds/$sram_name.gds] ,]
exec $::env(PYTHON_EXE) -c $merge $out/6_final.def $out/6_final.gds \
  $platform/sg13g2.lyt $platform/sg13g2.map $lefs $layouts >@ stdout 2>@ stderr

# Save a small picture of the layout
save_image -width 800 $out/6_final.png
