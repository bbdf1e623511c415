# ----------------------------------------------------------------------------
# cts.tcl  Clock tree, port budgets and timing repair
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock tree plan
# ----------------------------------------------------------------------------
# Clock     Flip-flops  Macro clock pins                   Gated branches
# clk_core      14,451  clk of 8 banks, 4 windows and      none in the RTL yet; each
#                       2 queues, rclk of g_rd_ram[0-3],   bgc_clock_gate ICG gets a
#                       wclk of g_wr_ram[0-3]              leaf tree of its own
# clk_noc          752  wclk of g_rd_ram[0-3],             none
#                       rclk of g_wr_ram[0-3]
#
# Both trees are built from LVT buffers, BUFx4 to BUFx12 with a BUFx12 root,
# and estimated on M5 (19 ohm/um) rather than the kit's 51 ohm/um average.
# The flip-flop counts are those of the first synthesis of the full RTL.
#
# The tree builder puts macro clock pins on a tree of their own, which clocks
# them well ahead of their flip-flops and costs hold buffers on every macro
# input. The macro pins are cut off before the tree is built, and each then
# gets a buffer of its own fed beside the nearest leaf buffer of its clock, so
# that a macro and the flip-flops around it share an arrival.

source flow/common.tcl

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/stitch.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set root_buffer    BUFx12_ASAP7_75t_L
set clock_buffers  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set setup_margin   10
set hold_margin    10

set_parasitics
read_mode_constraints func
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis \
  -root_buf $root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each macro clock pin (25 fF, fifty flip-flop clock pins) gets a buffer of its
# own beside the pin, fed from the same net as the nearest leaf buffer of its
# clock, so that it sees the leaf's arrival. The walk goes down through buffers
# only, so a pin never moves behind a clock gate. Long clock wires also get
# buffers of other sizes and thresholds.
proc is_clock_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}

proc leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set driver [$current getFirstOutput]
    set registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match SDF* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers && $driver ne "NULL" && [is_clock_buffer [$driver getInst]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

set core [$block getCoreArea]
proc place_in_core {inst x y} {
  global core
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Each pin is matched to the nearest leaf buffer of its clock, and the pins
# are grouped by the net that feeds that leaf.
set groups [dict create]
foreach item $macro_clocks {
  lassign $item iterm old_name
  set old_net [$block findNet $old_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best_distance -1
  foreach leaf [leaf_buffers $old_net] {
    set location [$leaf getLocation]
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set nearest $leaf
      set best_distance $distance
    }
  }
  set parent_name ""
  if {$nearest ne ""} {
    set parent_name [[[$nearest findITerm A] getNet] getName]
  }
  dict lappend groups $parent_name [list $iterm $old_name $nearest $best_distance $pin_x $pin_y]
}

# Three or more macro pins on one leaf feed made that net long and heavy in
# run h: the seven NoC pins on clknet_3_3_0_clk_noc spanned 100 um and put
# its leaves 75 ps behind the other NoC leaves, which failed the port skew of
# the m_axi_rdata capture registers. Such a group gets a branch of its own: a
# buffer of the feed's driver cell, driven from the net ahead of that driver and
# placed at the pins' centre, so that the macro pins keep the leaves' depth and
# the leaves' net keeps its own load.
set handle [open $report_dir/cts_macro_clocks.txt w]
puts $handle [format "%-56s %-36s %10s" "macro pin" "fed from" "leaf (um)"]
set index 0
set branch_index 0
dict for {parent_name members} $groups {
  if {$parent_name eq ""} {
    foreach member $members {
      lassign $member iterm old_name
      $iterm connect [$block findNet $old_name]
      puts $handle [format "%-56s %-36s %10s" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $old_name -]
    }
    continue
  }
  set feed [$block findNet $parent_name]
  set driver [$feed getFirstOutput]
  if {[llength $members] >= 3 && $driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
    set driver_inst [$driver getInst]
    set upstream [[$driver_inst findITerm A] getNet]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 4]}]
      set sum_y [expr {$sum_y + [lindex $member 5]}]
    }
    set branch [odb::dbInst_create $block [$driver_inst getMaster] "clkbuf_macro_branch_$branch_index"]
    set branch_net [odb::dbNet_create $block "clknet_macro_branch_$branch_index"]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $upstream
    [$branch findITerm Y] connect $branch_net
    place_in_core $branch [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    puts $handle [format "%-56s %-36s %10s" "branch clkbuf_macro_branch_$branch_index" [$upstream getName] "[llength $members] pins"]
    set feed $branch_net
    incr branch_index
  }
  foreach member $members {
    lassign $member iterm old_name nearest best_distance pin_x pin_y
    set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    place_in_core $buffer $pin_x $pin_y
    puts $handle [format "%-56s %-36s %10.1f" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$feed getName] [expr {double($best_distance) / $dbu}]]
    incr index
  }
}
close $handle
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------
# The constraints are read again with the tree in place, so that port delays
# count from each clock's mean arrival at its registers.
set ::clock_tree_built 1
read_mode_constraints func
estimate_parasitics -placement

sta::redirect_file_begin $report_dir/cts_tree.txt
report_clock_skew -setup
report_clock_latency
sta::redirect_file_end

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set clock_cells 0
foreach inst [$block getInsts] {
  set input [$inst findITerm A]
  if {[is_clock_buffer $inst] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
    incr clock_cells
  }
}
set handle [open $report_dir/cts.txt w]
puts $handle [format "%-36s %10d" "clock buffers" $clock_cells]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $handle [format "%-36s %10.1f" "worst setup slack, $corner (ps)" [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
  puts $handle [format "%-36s %10.1f" "worst hold slack, $corner (ps)" [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
close $handle
sta::redirect_file_append_begin $report_dir/cts.txt
report_tns
report_clock_skew -setup
report_clock_skew -hold
sta::redirect_file_end
puts [exec cat $report_dir/cts.txt]

check_supplies
check_constraints func
puts "stage cts: checks passed"
write_checkpoint cts
