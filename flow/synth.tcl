# ----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis to the ASAP7 cells
# ----------------------------------------------------------------------------

source flow/kit.tcl
yosys -import

set top $::env(BGC_TOP)
set rtl_files $::env(BGC_RTL_FILES)
set include_dirs [expr {[info exists ::env(BGC_RTL_INC)] ? $::env(BGC_RTL_INC) : {}}]

set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
# Kit cells and macros are black boxes from their Liberty.
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list --top $top --keep-hierarchy --ignore-assertions -j $threads]
foreach dir $include_dirs {
  lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# Register arrays become flip-flops before any memory pass can share or widen
# them, so that each word keeps the name of its array element (store[k]) as
# in a plain reading of the RTL, and the netlist's registers pair with it.
yosys proc
memory_collect
memory_map
opt_clean

# ----------------------------------------------------------------------------
# Coarse synthesis by unit
# ----------------------------------------------------------------------------
# No FSM extraction: state registers keep their RTL encoding and names, which
# the comparison with the RTL pairs directly.
synth -top $top -run :fine -nofsm

set units {}
foreach module [tee -q -s result.string select -list-mod $top/* %M A:liberty_cell %d] {
  foreach cell [tee -q -s result.string select -list $top/t:$module] {
    dict set units [lindex [split $cell /] 1] $module
  }
}
foreach module [lsort -unique [dict values $units]] {
  setattr -mod -set keep_hierarchy 1 $module
}
flatten
opt_clean -purge

# ----------------------------------------------------------------------------
# Fine synthesis
# ----------------------------------------------------------------------------
# No adder map and no generic ABC pass: the Liberty ABC run below maps for delay.
synth -top $top -run fine:check -noabc
chformal -remove
delete t:\$print

# Flip-flops keep the names of their registers.
splitnets
yosys rename -wire t:*DFF*
opt -purge

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $abc_period_ps
opt_clean -purge

# ----------------------------------------------------------------------------
# Cell count by unit
# ----------------------------------------------------------------------------
set handle [open $report_dir/synth_cells_by_unit.txt w]
puts $handle [format "%-16s %10s %8s %8s %12s" unit cells flops macros area_um2]
set total {0 0 0 0.0}
dict for {instance module} [lsort -stride 2 -index 0 $units] {
  set text [tee -q -s result.string stat {*}$lib_args $module]
  regexp {(\d+)\s+\S+\s+cells\n} $text -> cells
  regexp {Chip area for module '[^']*':\s*([\d.]+)} $text -> area
  set flops [llength [tee -q -s result.string select -list $module/t:*DFF*]]
  set macros 0
  foreach master $macro_masters {
    incr macros [llength [tee -q -s result.string select -list $module/t:$master]]
  }
  puts $handle [format "%-16s %10d %8d %8d %12.1f" $instance $cells $flops $macros $area]
  set total [lmap sum $total value [list $cells $flops $macros $area] {expr {$sum + $value}}]
}
set text [tee -q -s result.string stat {*}$lib_args $top]
regexp {(\d+)\s+\S+\s+cells\n} $text -> cells
set flops [llength [tee -q -s result.string select -list $top/t:*DFF*]]
puts $handle [format "%-16s %10d %8d %8d %12s" "(top level)" $cells $flops 0 -]
puts $handle [format "%-16s %10d %8d %8d %12.1f" "units total" {*}$total]
close $handle

# ----------------------------------------------------------------------------
# Flatten and write
# ----------------------------------------------------------------------------
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
# Bus ports stay whole: sign-off matches the final netlist's ports to the RTL's by name.
# Each constant load gets its own tie cell, so that no tie net spans the die.
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$lib_args

# Threshold-voltage shares, against the specification's SLVT limit of 28%
set counts {}
set cells_total 0
foreach tag $vt_tags {
  set count [llength [tee -q -s result.string select -list $top/t:*_ASAP7_75t_$tag]]
  dict set counts $tag $count
  incr cells_total $count
}
set handle [open $report_dir/synth_cells_by_unit.txt a]
puts $handle ""
foreach tag $vt_tags {
  puts $handle [format "%-16s %10d %7.1f%%" "cells _$tag" [dict get $counts $tag] [expr {100.0 * [dict get $counts $tag] / $cells_total}]]
}
close $handle
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
