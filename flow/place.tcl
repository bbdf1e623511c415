# ----------------------------------------------------------------------------
# place.tcl  Global placement, design repair and legalization
# ----------------------------------------------------------------------------

source flow/common.tcl

load_checkpoint $build_dir/pdn.odb
set_parasitics
read_mode_constraints func
set_dont_use [get_lib_cells $dont_use_cells]

# scan_en and test_mode are left free here, because repair never buffers a net
# that case analysis holds (16,000 SE pins on one net read 171 ns of slew).
# The reports below hold them again, as sign-off does in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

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
# Every port that switches gets its own buffer.
buffer_ports
estimate_parasitics -placement
repair_design

# Setup repair at placement, so that the placed timing the RTL is judged by
# includes sizing and buffering; the clock-tree stage repairs again. The test
# inputs are held again first, because with scan_en free the repair spent all
# its moves on the functional-mode SE paths, which no mode times.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0 -repair_tns 100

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
