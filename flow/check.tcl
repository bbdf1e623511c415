# ----------------------------------------------------------------------------
# check.tcl  Constraint checks of one mode on a checkpoint
# ----------------------------------------------------------------------------

source flow/common.tcl

set input $::env(CHECK_INPUT)
if {[file extension $input] eq ".v"} {
  read_kit
  read_verilog $input
  link_design $::env(BGC_TOP)
} else {
  load_checkpoint $input
}

set mode $::env(CHECK_MODE)
read_mode_constraints $mode
check_constraints $mode
puts "$input: $mode constraints checked"

if {[info exists ::env(CHECK_REPORT)]} {
  set_parasitics
  estimate_parasitics -placement
  write_timing_summary $mode $::env(CHECK_REPORT)
}
