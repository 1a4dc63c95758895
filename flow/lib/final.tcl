# Final stage
source flow/lib/load.tcl

# Read the level after its last ECO pass
set final_source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "5_2_eco"}]
read_db $out/$final_source.odb

# Write the database, the DEF, the netlist and the last ECO pass's extraction
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
foreach suffix {"" _slow _typ _fast} {
  file copy -force $out/$final_source$suffix.spef $out/6_final$suffix.spef
}

# Stream the DEF and put the kit's cell and SRAM layouts in place of their
# abstracts. KLayout resolves the LEF paths of a .lyt from the DEF's folder,
# so the LEFs and the map are given here with full paths. Without them the
# GDS loses its vias with only a warning.
set merge {
import sys
import klayout.db as db

def_file, gds_file, lyt_file, map_file, lefs, layouts, blocks = sys.argv[1:8]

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

# Put each hardened block's own GDS in its emptied abstract. Its library
# cells map by name onto those already read; its vias come over under the
# block's prefix, since two DEFs can give different vias one name.
for path in filter(None, blocks.split(",")):
    source = db.Layout()
    source.read(path)
    block = source.top_cell()
    target = layout.cell(block.name)
    if target is None:
        sys.exit(f"gds: {path} holds {block.name}, which the design does not place")
    mapped = {}
    for index in block.each_child_cell():
        child = source.cell(index)
        existing = layout.cell(child.name)
        if existing is not None and not child.name.startswith("VIA_") and not existing.is_empty():
            mapped[index] = existing.cell_index()
        else:
            copy = layout.create_cell(f"{block.name}_{child.name}")
            copy.copy_tree(child)
            mapped[index] = copy.cell_index()
    target.copy_shapes(block)
    for instance in block.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapped[instance.cell_index]
        target.insert(array)
    print(f"gds: merged {path} into {block.name}, {len(mapped)} cells")

# Drop the library cells that the design does not use
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(index, -1)

# Stop on an instance with no layout
missing = sorted(layout.cell(index).name for index in top.each_child_cell()
                 if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA_"))
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cell(s): {' '.join(missing[:20])}")

# Write no timestamps, so that the same layout gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"gds: wrote {gds_file}, {len(list(top.each_child_cell()))} cells under {top.name}")
}
set layouts [join [list $pdk/sg13g2_stdcell/gds/sg13g2_stdcell.gds $pdk/sg13g2_sram/gds/$sram_name.gds] ,]
set lefs [join [concat [list $tech_lef $cell_lef $sram_lef] $macro_lefs] ,]
set blocks [join [expr {[info exists macro_gds] ? $macro_gds : {}}] ,]
exec $::env(PYTHON_EXE) -c $merge $out/6_final.def $out/6_final.gds \
  $platform/sg13g2.lyt $platform/sg13g2.map $lefs $layouts $blocks >@ stdout 2>@ stderr

# Save a small picture of the layout
save_image -width 800 $out/6_final.png
