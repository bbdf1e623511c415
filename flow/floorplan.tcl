# ----------------------------------------------------------------------------
# floorplan.tcl  Die, core, rows and tracks
# ----------------------------------------------------------------------------

source flow/common.tcl

read_kit
read_verilog $build_dir/synth.v
link_design $::env(BGC_TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area with scan flip-flops
# ----------------------------------------------------------------------------
# The core is sized for the scan twins that the next stage swaps in.
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flops
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline was sized at RTL freeze for 52% at 1.5:1, with heights in steps
# of 2.16 um, where rows (0.27) meet M4 tracks (0.048), and widths in steps of
# 0.432 um, where sites (0.054) meet the M3 to M5 tracks. It stays fixed, and
# the utilization below follows the synthesized area.
lassign $frozen_core core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# The kit's pitches and offsets, without M8, M9 and Pad.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set height_note [expr {$core_height >= $min_core_height ? "two rows of tile-cache banks fit" : "short of two rows of tile-cache banks: one row of four facing pairs is needed"}]
set handle [open $report_dir/floorplan.txt w]
puts $handle [format "%-32s %12d" "standard cells" $cells]
puts $handle [format "%-32s %12d" "flip-flops counted as scan twins" $flops]
puts $handle [format "%-32s %12.1f" "cell area with scan (um2)" $cell_area]
puts $handle [format "%-32s %12.1f" "macro area (um2)" $macro_area]
puts $handle [format "%-32s %12.3f x %.3f" "core (um)" $core_width $core_height]
puts $handle [format "%-32s %12.3f x %.3f" "die (um)" $die_width $die_height]
puts $handle [format "%-32s %12.2f" "aspect ratio" [expr {$core_width / $core_height}]]
puts $handle [format "%-32s %12.1f" "utilization (%)" [expr {100 * $utilization}]]
puts $handle [format "%-32s %12.1f" "minimum core height (um)" $min_core_height]
puts $handle "core height [format %.2f $core_height] um: $height_note"
close $handle
puts [exec cat $report_dir/floorplan.txt]

check_stage floorplan
write_checkpoint floorplan
