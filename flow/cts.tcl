# ----------------------------------------------------------------------------
# cts.tcl  Clock tree, port budgets and timing repair
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock tree plan
# ----------------------------------------------------------------------------
# Sinks are the clock pins of registers and macros. A clock gate is a node of
# the tree that takes the place of a leaf buffer:
#
# 1. Before the tree is built, the registers behind each clock gate are moved
#    onto the gate's own clock net, and the gate and macro clock pins are cut
#    off, so that the tree builder sees every register of a clock as one set
#    of sinks and clusters gated and free registers by place alone.
# 2. The tree is built from SLVT buffers (BUFx4 to BUFx16f), with leaf clusters
#    of at most $leaf_fanout sinks within $leaf_diameter um.
# 3. In each leaf cluster, the registers of one gate are moved behind a copy of
#    that gate, fed from the net that feeds the leaf buffer and placed at the
#    registers' centre. A gated group so arrives through one gate where its
#    neighbours arrive through one leaf buffer. Groups of fewer than
#    $min_gate_group registers join the nearest group of the same gate whose
#    centre lies within $leaf_diameter um, and keep their own copy otherwise.
#    Feed nets that the copies leave with more than $feed_loads loads, or
#    spread over more than $feed_span um, are split between copies of their
#    driver.
# 4. Each macro clock pin gets a short chain of buffers, the last beside the
#    pin, from the net of the tree that brings it nearest the arrival of the
#    leaf buffers.
# 5. A BUFx24 beside each clock pin drives the trunk to the tree's root.
#
# The tree is estimated on M5 (19 ohm/um) rather than the kit's 51 ohm/um
# average. SLVT buffers take about a quarter off the insertion delay of an LVT
# tree, and the clock cells are about 1% of the cells.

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

# Leaf clusters of 16 sinks within 30 um spread the register arrivals by 39 ps
# (1% to 99%) on run j's placement, against 51 ps at 24 sinks within 40 um.
set root_buffer        BUFx16f_ASAP7_75t_SL
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set port_buffer        BUFx24_ASAP7_75t_SL
set leaf_fanout        16
set leaf_diameter      30
set min_gate_group     4
set macros_per_feed    2
set macro_segment      50
set stage_delay        24
set macro_buffer_delay 35
set setup_margin       10
set hold_margin        10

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
# Clock gates
# ----------------------------------------------------------------------------
# Each gate's registers are moved onto the gate's clock net for the tree
# builder, and the gate is cut off. The gate keeps its enable and test pins.
proc is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_iterm [$inst findITerm CLK]
  set gated_net [[$inst findITerm GCLK] getNet]
  set source_net [$clock_iterm getNet]
  if {$gated_net eq "NULL" || $source_net eq "NULL"} continue
  set source_driver [$source_net getFirstOutput]
  if {$source_driver ne "NULL" && [string match ICG* [[[$source_driver getInst] getMaster] getName]]} {
    utl::error FLW 41 "[$inst getName] is clocked through another clock gate, which the tree plan does not allow"
  }
  set registers {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal] || ![is_register [$iterm getInst]]} continue
    lappend registers $iterm
  }
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $source_net
  }
  $clock_iterm disconnect
  lappend gates [list $inst $source_net $gated_net $registers]
}
puts "clock gates: [llength $gates]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis \
  -root_buf $root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $leaf_fanout \
  -sink_clustering_max_diameter $leaf_diameter \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Tree walks
# ----------------------------------------------------------------------------
# The walk goes down through buffers only, so a macro pin never moves behind a
# clock gate. Clock buffers are any BUFx cell, since repair of long clock wires
# also inserts buffers of other sizes and thresholds.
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

# ----------------------------------------------------------------------------
# Clock gates as leaves
# ----------------------------------------------------------------------------
# The registers of a gate that the tree builder put on one leaf buffer move
# behind one copy of the gate, fed from that leaf buffer's input net. Gate
# drive follows the group's size, as the tree builder sizes its leaf buffers.
proc gate_master {count} {
  foreach {limit master} {6 ICGx3_ASAP7_75t_SL 12 ICGx4_ASAP7_75t_SL 18 ICGx5_ASAP7_75t_SL} {
    if {$count <= $limit} {
      return $master
    }
  }
  return ICGx6p67DC_ASAP7_75t_SL
}

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set db [ord::get_db]
set handle [open $report_dir/cts_gates.txt w]
puts $handle [format "%-56s %8s %8s %-12s" "gate" "groups" "regs" "largest"]
set copies 0
foreach gate $gates {
  lassign $gate inst source_net gated_net registers
  set enable_net [[$inst findITerm ENA] getNet]
  set test_net [[$inst findITerm SE] getNet]

  # Groups by leaf buffer
  set groups [dict create]
  foreach iterm $registers {
    set leaf_net [$iterm getNet]
    set driver [$leaf_net getFirstOutput]
    set leaf [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
    dict lappend groups $leaf $iterm
  }

  # Small groups join the nearest group of the same gate, if its centre lies
  # within a leaf's diameter; a group farther from all others keeps a copy of
  # its own. In run m, merging without that bound put u_matcher.u_read_gate
  # 42 um from one of its registers and 80 um from its feed, and that register
  # arrived 55 ps after its neighbours.
  set kept [dict create]
  set merged 1
  while {$merged && [dict size $groups] > 1} {
    set merged 0
    dict for {leaf members} $groups {
      if {[llength $members] >= $min_gate_group || [dict exists $kept $leaf]} continue
      lassign [centre $members] x y
      set best ""
      set best_distance -1
      dict for {other other_members} $groups {
        if {$other eq $leaf} continue
        lassign [centre $other_members] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best_distance > $leaf_diameter * $dbu} {
        dict set kept $leaf 1
        continue
      }
      dict set groups $best [concat [dict get $groups $best] $members]
      dict unset groups $leaf
      set merged 1
      break
    }
  }

  set index 0
  set largest 0
  dict for {leaf members} $groups {
    set leaf_inst [$block findInst $leaf]
    if {$leaf_inst eq "NULL"} {
      set feed $source_net
    } else {
      set feed [[$leaf_inst findITerm A] getNet]
    }
    if {$index == 0} {
      set copy $inst
      set net $gated_net
      $copy swapMaster [$db findMaster [gate_master [llength $members]]]
    } else {
      set copy [odb::dbInst_create $block [$db findMaster [gate_master [llength $members]]] "[$inst getName]_leaf_$index"]
      set net [odb::dbNet_create $block "[$gated_net getName]_leaf_$index"]
      $net setSigType CLOCK
      [$copy findITerm ENA] connect $enable_net
      [$copy findITerm SE] connect $test_net
      [$copy findITerm GCLK] connect $net
      incr copies
    }
    [$copy findITerm CLK] connect $feed
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centre $members] x y
    place_in_core $copy $x $y
    set largest [expr {max($largest, [llength $members])}]
    incr index
  }
  puts $handle [format "%-56s %8d %8d %8d" [$inst getName] [dict size $groups] [llength $registers] $largest]
}
close $handle

# Leaf buffers left without a load go
set removed 0
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "clock gates: $copies copies added, $removed empty leaf buffers removed"

# ----------------------------------------------------------------------------
# Split feed nets
# ----------------------------------------------------------------------------
# The gate copies hang on the nets that fed the tree builder's leaf buffers,
# which then carry up to 42 loads or span a block corner. On run m's placement
# one such net read 182 ps of slew at SS at its far loads, and a leaf buffer
# there took 81 ps. A feed net with more than $feed_loads loads, or whose loads span
# more than $feed_span um, is split in two halves along its longer side, each
# driven by a copy of the net's driver at the centre of its loads, and the
# halves are split again by the same rule, so that no stage is added. The
# test-enable nets of the gate copies are split in the same way further down.
# A copy on a clock net stands no farther than $feed_reach um from the driver
# of the net above, so that the long wire is its own: in run p two copies 64
# and 128 um away, on nets that also fed the rest of their subtrees, routed 17
# to 25 ps slower than estimated and made those subtrees the latest.
set feed_reach 30
proc within_reach {upstream x y} {
  global dbu feed_reach
  if {$upstream eq "NULL"} {
    return [list $x $y]
  }
  lassign [$upstream getAvgXY] found ux uy
  set length [expr {abs($x - $ux) + abs($y - $uy)}]
  set reach [expr {$feed_reach * $dbu}]
  if {$length <= $reach} {
    return [list $x $y]
  }
  set fraction [expr {double($reach) / $length}]
  return [list [expr {round($ux + $fraction * ($x - $ux))}] [expr {round($uy + $fraction * ($y - $uy))}]]
}
proc split_nets {nets max_loads max_span} {
  global block dbu
  set splits 0
  set pending $nets
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
    set driver_inst [$driver getInst]
    set input_net [[$driver_inst findITerm A] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] < 4 || $input_net eq "NULL"} continue
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $max_span * $dbu && [llength $loads] <= $max_loads} continue
    set axis [expr {$width >= $height ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set clone [odb::dbInst_create $block [$driver_inst getMaster] "[$driver_inst getName]_split_$splits"]
    set clone_net [odb::dbNet_create $block "[$net getName]_split_$splits"]
    $clone_net setSigType [$net getSigType]
    [$clone findITerm A] connect $input_net
    [$clone findITerm Y] connect $clone_net
    foreach load [lrange $loads $half end] {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    set upstream [expr {[$net getSigType] eq "CLOCK" ? [$input_net getFirstOutput] : "NULL"}]
    lassign [centre [lmap load [lrange $loads 0 [expr {$half - 1}]] {lindex $load 0}]] x y
    lassign [within_reach $upstream $x $y] x y
    place_in_core $driver_inst $x $y
    lassign [centre [lmap load [lrange $loads $half end] {lindex $load 0}]] x y
    lassign [within_reach $upstream $x $y] x y
    place_in_core $clone $x $y
    lappend pending $net $clone_net
    incr splits
  }
  return $splits
}

set feed_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [lsearch -exact $feed_nets $net] < 0} {
    lappend feed_nets $net
  }
}
set feed_loads 16
set feed_span  35
set split_feeds [split_nets $feed_nets $feed_loads $feed_span]
puts "clock gates: $split_feeds feed nets split"

# Each macro pin gets a short chain of buffers of the tree's own cell, the last
# beside the pin, from a net of the tree chosen so that the pin arrives with
# the clock's leaf buffers. The candidates are the nets that feed leaf buffers
# and the nets up to five levels above them. Through a candidate, the chain
# has one buffer for each $macro_segment um from the candidate's driver to the
# pin, evenly spaced, or up to two more where the pin would arrive early,
# and the pin's arrival is estimated as the driver's
# arrival, $stage_delay ps for each buffer but the last, the Elmore delay of
# each M5 segment, and $macro_buffer_delay ps for the last buffer with the
# macro pin's 25 fF (both delays read on run j's placement). The candidate
# nearest the median arrival at the leaf buffers' outputs is taken, and no
# net carries more than $macros_per_feed chains. Seven NoC pins on one feed in
# run h made that net heavy and its leaves 75 ps late, and the tile cache's
# top banks stand up to 120 um from any leaf feed's driver, which took 35 ps
# of wire when a pin was fed by the nearest driver alone.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc output_arrival {inst} {
  return [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
}

set wire_rc [expr {0.5 * 19.3e-3 * 0.1716}]
set feed_use [dict create]
set handle [open $report_dir/cts_macro_clocks.txt w]
puts $handle [format "%-56s %-32s %8s %8s %9s %9s" "macro pin" "fed from" "wire um" "buffers" "estimate" "target"]
set index 0
foreach item $macro_clocks {
  lassign $item iterm old_name
  set old_net [$block findNet $old_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set arrivals {}
  set candidates [dict create]
  foreach leaf [leaf_buffers $old_net] {
    lappend arrivals [output_arrival $leaf]
    set net [[$leaf findITerm A] getNet]
    for {set level 0} {$level < 6 && $net ne "NULL"} {incr level} {
      dict set candidates [$net getName] $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  if {![llength $arrivals]} {
    $iterm connect $old_net
    puts $handle [format "%-56s %-32s" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $old_name]
    continue
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]

  set best ""
  set best_error -1
  dict for {name feed} $candidates {
    if {[dict exists $feed_use $name] && [dict get $feed_use $name] >= $macros_per_feed} continue
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set length [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
    set shortest [expr {max(1, int(ceil($length / $macro_segment)))}]
    for {set count $shortest} {$count <= $shortest + 2} {incr count} {
      set segment [expr {$length / $count}]
      set estimate [expr {[output_arrival [$driver getInst]] + ($count - 1) * $stage_delay \
                          + $count * $wire_rc * $segment * $segment + $macro_buffer_delay}]
      set error [expr {abs($estimate - $target)}]
      if {$best_error < 0 || $error < $best_error - 1.0 || ($error < $best_error + 1.0 && $count < [lindex $best 2])} {
        set best [list $feed $driver $count $length $estimate]
        set best_error $error
      }
    }
  }
  lassign $best feed driver count length estimate
  dict incr feed_use [$feed getName]
  lassign [$driver getAvgXY] found driver_x driver_y
  set master [[$driver getInst] getMaster]
  set input $feed
  for {set step 1} {$step <= $count} {incr step} {
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_${index}_$step"]
    set net [odb::dbNet_create $block "clknet_macro_${index}_$step"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    set fraction [expr {double($step) / $count}]
    place_in_core $buffer [expr {round($driver_x + $fraction * ($pin_x - $driver_x))}] [expr {round($driver_y + $fraction * ($pin_y - $driver_y))}]
    set input $net
  }
  $iterm connect $input
  puts $handle [format "%-56s %-32s %8.1f %8d %9.1f %9.1f" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$feed getName] $length $count $estimate $target]
  incr index
}
close $handle

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------
# Sign-off holds the registers on port paths within 5% of the period of their
# clock's mean arrival, and the clock plan holds every pair of sinks within 5%.
# Each leaf cell (leaf buffer or gate copy) is judged by the mean arrival of its
# registers against the mean of all registers of its clock, on placement
# estimates. One that arrives more than $leaf_window of the period late is fed
# again from a net up to six levels higher in the tree, through a chain of
# buffers estimated as for the macro pins, so that its registers arrive at the
# mean. The chain's first buffer stands beside the feed's driver, so that the
# feed net, which also carries the rest of its subtree, gains no long branch.
# One that arrives more than the same window early gets a chain of $pad_buffer
# cells at its input, one for each $pad_delay ps, as long as its latest
# register stays within the window. In a trial from run p's stitched database
# the port registers traced from the signal and scan ports stood within 22.7
# ps of the mean on global-route parasitics after this stage, where run p's
# stood up to 44.9 ps from it at sign-off.
set leaf_window 0.02

proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc clock_means {} {
  global block
  set sums [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set pin [get_pins "[$inst getName]/CLK"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    dict lappend sums [get_full_name $clocks] [get_property $pin arrival_max_rise]
  }
  set means [dict create]
  dict for {clock arrivals} $sums {
    dict set means $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

proc feed_late_leaves {registers window report prefix} {
  global block db dbu macro_segment stage_delay wire_rc
  set means [clock_means]
  set groups [dict create]
  foreach inst $registers {
    set clock_iterm [$inst findITerm CLK]
    set driver [[$clock_iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend groups [[$driver getInst] getName] $clock_iterm
  }

  set handle [open $report w]
  puts $handle [format "%-52s %6s %9s %-34s %8s %9s %9s" "leaf cell" "regs" "late" "fed from" "buffers" "estimate" "mean"]
  set index 0
  dict for {leaf_name members} $groups {
    set leaf [$block findInst $leaf_name]
    set pin [get_pins "[[[lindex $members 0] getInst] getName]/CLK"]
    set clock [get_property $pin clocks]
    set mean [dict get $means [get_full_name $clock]]
    set arrivals [lmap iterm $members {pin_arrival $iterm}]
    set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    if {$late <= $window * [get_property $clock period]} continue

    set gate [string match ICG* [[$leaf getMaster] getName]]
    set input_pin [expr {$gate ? "CLK" : "A"}]
    set output_pin [expr {$gate ? "GCLK" : "Y"}]
    set input_net [[$leaf findITerm $input_pin] getNet]
    set output_net [[$leaf findITerm $output_pin] getNet]
    set offset [expr {$mean + $late - [pin_arrival [$leaf findITerm $input_pin]]}]
    set loads 0
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set shared [expr {$loads > [llength $members]}]
    if {$shared} {
      lassign [centre $members] leaf_x leaf_y
    } else {
      lassign [$leaf getLocation] leaf_x leaf_y
    }

    # Feed nearest the mean
    set candidates [dict create]
    set net $input_net
    for {set level 0} {$level < 6 && $net ne "NULL"} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} break
      set net [[[$driver getInst] findITerm A] getNet]
      if {$net ne "NULL"} {
        dict set candidates [$net getName] $net
      }
    }
    set best ""
    set best_error -1
    dict for {name feed} $candidates {
      set driver [$feed getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      set length [expr {(abs($driver_x - $leaf_x) + abs($driver_y - $leaf_y)) / double($dbu)}]
      set shortest [expr {max(1, int(ceil($length / $macro_segment)))}]
      for {set count $shortest} {$count <= $shortest + 2} {incr count} {
        set segment [expr {$length / $count}]
        set estimate [expr {[output_arrival [$driver getInst]] + $count * $stage_delay \
                            + $count * $wire_rc * $segment * $segment + $offset}]
        set error [expr {abs($estimate - $mean)}]
        if {$best_error < 0 || $error < $best_error - 1.0 || ($error < $best_error + 1.0 && $count < [lindex $best 2])} {
          set best [list $feed $driver $count $estimate]
          set best_error $error
        }
      }
    }
    if {$best eq "" || $best_error >= $late} {
      puts $handle [format "%-52s %6d %9.1f %-34s" $leaf_name [llength $members] $late "kept"]
      continue
    }

    # Copy of a shared leaf cell
    if {$shared} {
      set master [expr {$gate ? [$db findMaster [gate_master [llength $members]]] : [$leaf getMaster]}]
      set copy [odb::dbInst_create $block $master "${leaf_name}_${prefix}_$index"]
      set net [odb::dbNet_create $block "[$output_net getName]_${prefix}_$index"]
      $net setSigType CLOCK
      if {$gate} {
        [$copy findITerm ENA] connect [[$leaf findITerm ENA] getNet]
        [$copy findITerm SE] connect [[$leaf findITerm SE] getNet]
      }
      [$copy findITerm $output_pin] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      place_in_core $copy $leaf_x $leaf_y
      set leaf $copy
    }

    # Chain from the feed
    lassign $best feed driver count estimate
    lassign [$driver getAvgXY] found driver_x driver_y
    set master [[$driver getInst] getMaster]
    set input $feed
    for {set step 1} {$step <= $count} {incr step} {
      set buffer [odb::dbInst_create $block $master "clkbuf_${prefix}_${index}_$step"]
      set net [odb::dbNet_create $block "clknet_${prefix}_${index}_$step"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      set fraction [expr {double($step - 1) / $count}]
      place_in_core $buffer [expr {round($driver_x + $fraction * ($leaf_x - $driver_x))}] [expr {round($driver_y + $fraction * ($leaf_y - $driver_y))}]
      set input $net
    }
    set input_iterm [$leaf findITerm $input_pin]
    $input_iterm disconnect
    $input_iterm connect $input
    puts $handle [format "%-52s %6d %9.1f %-34s %8d %9.1f %9.1f" $leaf_name [llength $members] $late [$feed getName] $count $estimate $mean]
    incr index
  }
  close $handle
  return $index
}

proc all_registers_db {} {
  global block
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}

estimate_parasitics -placement
puts "late leaves: [feed_late_leaves [all_registers_db] $leaf_window $report_dir/cts_late_leaves.txt late] leaf cells fed"
estimate_parasitics -placement

set pad_buffer   BUFx4_ASAP7_75t_SL
set pad_delay    15
set pad_master   [$db findMaster $pad_buffer]
proc pad_early_leaves {window report prefix} {
  global block pad_master pad_delay
  set means [clock_means]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_iterm [$inst findITerm CLK]
    set driver [[$clock_iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend groups [[$driver getInst] getName] $clock_iterm
  }
  set handle [open $report w]
  puts $handle [format "%-52s %6s %9s %9s %8s" "leaf cell" "regs" "early" "room" "buffers"]
  set padded 0
  dict for {leaf_name members} $groups {
    set leaf [$block findInst $leaf_name]
    set master_name [[$leaf getMaster] getName]
    set gate [string match ICG* $master_name]
    if {!$gate && ![is_clock_buffer $leaf]} continue
    set clock [get_property [get_pins "[[[lindex $members 0] getInst] getName]/CLK"] clocks]
    set mean [dict get $means [get_full_name $clock]]
    set limit [expr {$window * [get_property $clock period]}]
    set arrivals [lmap iterm $members {pin_arrival $iterm}]
    set early [expr {$mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$early <= $limit} continue
    set room [expr {$mean + $limit - [tcl::mathfunc::max {*}$arrivals]}]
    set count [expr {int(round(min($early, $room) / double($pad_delay)))}]
    puts $handle [format "%-52s %6d %9.1f %9.1f %8d" $leaf_name [llength $members] $early $room $count]
    if {$count < 1} continue
    set input_pin [expr {$gate ? "CLK" : "A"}]
    set input_iterm [$leaf findITerm $input_pin]
    set input [$input_iterm getNet]
    lassign [$leaf getLocation] leaf_x leaf_y
    for {set step 1} {$step <= $count} {incr step} {
      set buffer [odb::dbInst_create $block $pad_master "clkbuf_${prefix}_${padded}_$step"]
      set net [odb::dbNet_create $block "clknet_${prefix}_${padded}_$step"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      place_in_core $buffer $leaf_x $leaf_y
      set input $net
    }
    $input_iterm disconnect
    $input_iterm connect $input
    incr padded
  }
  close $handle
  return $padded
}

estimate_parasitics -placement
puts "early leaves: [pad_early_leaves $leaf_window $report_dir/cts_early_leaves.txt pad] leaf cells padded"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------
# The tree's root stands at its sinks' centre, about 90 um from the clock pin
# on the north edge, and the port's driver would charge that wire alone. A
# BUFx24 beside each clock pin drives it instead.
foreach port_name {clk_core clk_noc} {
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "clkbuf_port_$port_name"]
  set net [odb::dbNet_create $block "clknet_port_$port_name"]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  place_in_core $buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Test-enable nets of the gate copies
# ----------------------------------------------------------------------------
# Each gate copy's test pin joins its gate's scan-enable net, which in run m
# then drove up to 240 pins and read 2.1 ns of slew at SS. Repair buffers a net
# only while case analysis leaves it free (place.tcl), so the test inputs are
# freed for this repair; the constraints below hold them again.
#
# Repair alone left buffers driving up to 141 test pins over 64 x 34 um, which
# read 316 ps estimated here and 470 ps routed against the 320 ps limit (run o).
# On run o's test-enable nets the routed slew was at most 1.0 times the slew
# estimated here up to 25 loads, and up to 2.3 times it above 60 loads. The
# repaired nets are split by the feed nets' rule to at most $test_loads pins
# within $test_span um, and the test-enable trees are then repaired again to
# $test_loads loads a net and $test_slew_margin% of slew margin while every
# other net is held, since about 2,600 data pins lie within that margin and
# route close to their estimate. The fanout limit lives in this session only,
# and the constraints do not carry it.
set test_loads       24
set test_span        40
set test_slew_margin 50
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design

set test_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL" && [lsearch -exact $test_nets $net] < 0} {
    lappend test_nets $net
  }
}
puts "test-enable nets: [split_nets $test_nets $test_loads $test_span] split"

set test_tree [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL" && ![dict exists $test_tree [$net getName]]} {
    dict set test_tree [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $test_tree [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
set_max_fanout $test_loads [current_design]
repair_design -slew_margin $test_slew_margin
foreach net $held {
  $net setDoNotTouch 0
}
puts "test-enable trees: [dict size $test_tree] nets repaired with [llength $held] nets held"
detailed_placement


# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------
# The constraints are read again with the tree in place and its wires
# estimated, so that port delays count from each clock's mean arrival at its
# registers.
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode_constraints func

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
