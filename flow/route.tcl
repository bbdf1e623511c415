# ----------------------------------------------------------------------------
# route.tcl  Global and detailed routing, decap and fill
# ----------------------------------------------------------------------------

source flow/common.tcl

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/cts.odb

set block [ord::get_db_block]

set layer_adjustment 0.25
set setup_margin     5
set hold_margin      5

# Decaps and fillers of every threshold voltage, since the placer fills next to
# each cell with its own implant.
set fill_cells {}
foreach tag $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}

set_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode_constraints func
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals route on M2 to M7 and clocks on M4 to M7. Overflow stops the stage.
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $layer_adjustment
pin_access
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $report_dir/route_congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_timing.rpt

estimate_parasitics -global_routing
sta::redirect_file_begin $report_dir/route_global_timing.txt
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup
sta::redirect_file_end

# ----------------------------------------------------------------------------
# Decap and fill
# ----------------------------------------------------------------------------
# Decap cells carry M1 obstructions, so every row is filled before detailed
# routing, with single-site fillers for the gaps that no decap fits.
filler_placement -prefix FILL_ $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -output_maze $build_dir/route_maze.log \
  -verbose 1

set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set handle [open $report_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF gives no antenna rules, so this check is expected to
# find nothing. It runs so that a changed LEF would be seen.
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.txt]

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
# The database and DEF are written before any extraction, which would drop the
# router's patches.
set handle [open $report_dir/route.txt w]
puts $handle [format "%-32s %10d" "router violations" $violations]
puts $handle [format "%-32s %10d" "antenna violations" $antenna_nets]
close $handle
puts [exec cat $report_dir/route.txt]

# Violations do not stop the flow, so that every later check gets a figure.
# The ECO stage routes again, and sign-off judges what is left.
if {$violations || $antenna_nets} {
  utl::warn FLW 120 "detailed routing left $violations violations and $antenna_nets antenna nets, see $report_dir/route_drc.rpt"
}

check_supplies
check_constraints func
puts "stage route: checks passed"
write_checkpoint route
write_def $build_dir/route.def
