# ----------------------------------------------------------------------------
# place.tcl  Global placement, design repair and legalization
# ----------------------------------------------------------------------------

source flow/common.tcl

load_checkpoint $build_dir/pdn.odb
set_parasitics
read_mode_constraints func
set_dont_use [get_lib_cells $dont_use_cells]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# One timing-driven reweight, at 30% overflow, keeping none of its trial
# repairs: each reweight's rebuffering took 13 minutes at 90,000 cells, and
# repair_design below does the repair once.
global_placement -timing_driven -timing_driven_net_reweight_overflow {30} -keep_resize_below_overflow 0 \
  -density $place_density

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every port that switches gets its own buffer. buffer_ports skips inputs held
# by case analysis, so the test inputs get theirs by insert_buffer.
buffer_ports
foreach port {scan_en test_mode} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [expr {[ord::dbu_to_microns [$box yMin]] - 3}]]
  insert_buffer -net [get_nets $port] -buffer_cell BUFx4_ASAP7_75t_L -location $location \
    -buffer_name ${port}_input -net_name ${port}_buffered
}
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
write_timing_summary func $report_dir/place_timing_func.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/place_paths_func.txt
utl::teeFileBegin $report_dir/place_area.txt
report_design_area
report_cell_usage
utl::teeFileEnd

check_stage place -macros -grid
write_checkpoint place
write_def $build_dir/place.def
write_verilog $build_dir/place.v
