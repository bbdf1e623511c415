# ----------------------------------------------------------------------------
# scan.tcl  Swap plain flip-flops for their scan twins
# ----------------------------------------------------------------------------

source flow/common.tcl

load_checkpoint $build_dir/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 10 "no net scan_en"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The twin keeps the name, clock, data and QN net of the flip-flop, and SE
# joins scan_en. SI stays open until the chains are stitched after placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|DHL|DLL)} [$master getName]]} continue
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    dict incr kept [$master getName]
    continue
  }
  set twin [$db findMaster $twin_name]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set handle [open $report_dir/scan_swap.txt w]
puts $handle [format "%-32s %8d" "flip-flops swapped" $swapped]
dict for {master count} $kept {
  puts $handle [format "%-32s %8d" "kept $master" $count]
}
close $handle
puts [exec cat $report_dir/scan_swap.txt]

check_stage scan
write_checkpoint scan
