# ----------------------------------------------------------------------------
# final.tcl  Final database, extraction and GDS stream
# ----------------------------------------------------------------------------

source flow/common.tcl

set rcx_rules  $platform_dir/rcx_patterns.rules
set gds_files  [lmap tag $vt_tags {expr {"$platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds"}}]
set lyt_file   build/kit/asap7_7m.lyt
set lyp_file   build/kit/asap7_7m.lyp
set picture    runs/bgc_layout.png
set physical   {TAPCELL_* FILLER* DECAP*}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/eco2.odb

set block [ord::get_db_block]
set_parasitics
check_supplies

set physical_cells {}
foreach inst [$block getInsts] {
  foreach pattern $physical {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend physical_cells [[$inst getMaster] getName]
      break
    }
  }
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [lsort -unique $physical_cells] $build_dir/final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef

# Constraints after the parasitics, so that the port delays refer to the
# register that sign-off's own session takes.
set ::clock_tree_built 1
read_mode_constraints func
check_constraints func

set handle [open $report_dir/final.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $handle [format "%-36s %10.1f" "worst setup slack, $corner (ps)" [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
  puts $handle [format "%-36s %10.1f" "worst hold slack, $corner (ps)" [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
close $handle
sta::redirect_file_append_begin $report_dir/final.txt
report_tns
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
sta::redirect_file_end
puts [exec cat $report_dir/final.txt]

# ----------------------------------------------------------------------------
# GDS stream and layout picture
# ----------------------------------------------------------------------------
# KLayout reads the DEF with the seven-metal technology at the kit GDS's unit
# (0.25 nm), drops the cells' LEF views and merges the kit's cell GDS. The fakeram macros have no GDS and stay
# empty cells. Pin shapes are copied from the pin datatype (251) to drawing
# (0), because the kit's deck reads metal only on datatype 0. The picture
# shows the routing layers M3 to M7.
set stream_script $build_dir/stream_gds.py
set handle [open $stream_script w]
puts $handle {
import sys
import klayout.db as db
import klayout.lay as lay

tech_file, layer_file, def_file, top_name, gds_out, png_out = sys.argv[1:7]
cell_gds = sys.argv[7:]

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.dbu = 0.00025
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and not cell.name.startswith("fake"))
if empty:
    sys.exit("stream: cells without layout: %s" % ", ".join(empty[:10]))
orphans = [cell.name for cell in merged.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
if orphans:
    sys.exit("stream: orphan cells: %s" % ", ".join(orphans[:10]))

pins = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype == 251:
        drawn = merged.layer(info.layer, 0)
        region = db.Region(merged_top.shapes(index))
        merged_top.shapes(drawn).insert(region)
        pins += region.count()
merged.write(gds_out)
print("stream: wrote %s with %d pin shapes copied to drawing" % (gds_out, pins))

view = lay.LayoutView()
view.load_layout(gds_out, False)
view.load_layer_props(layer_file)
shown = {(number, 0) for number in (30, 40, 50, 60, 70)}
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    view.set_layer_properties(properties, node)
    properties.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_out, 900, 620)
print("stream: wrote %s" % png_out)
}
close $handle

file mkdir [file dirname $picture]
puts [exec $::env(PYTHON_EXE) $stream_script $lyt_file $lyp_file $build_dir/final.def $::env(BGC_TOP) \
  $build_dir/final.gds $picture {*}$gds_files 2>@1]
if {[file size $picture] > 300000} {
  utl::error FLW 140 "$picture is [file size $picture] bytes, over 300 kB"
}
puts "stage final: database and GDS written"
