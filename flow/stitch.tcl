# ----------------------------------------------------------------------------
# stitch.tcl  Scan chains stitched by location after placement
# ----------------------------------------------------------------------------

source flow/common.tcl

load_checkpoint $build_dir/place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Chains per clock
# ----------------------------------------------------------------------------
# Chains 0 to 13 on clk_core and 14 and 15 on clk_noc, matching the ports that
# the constraints budget against each clock.
set chain_plan {
  clk_core {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
  clk_noc  {14 15}
}
set port_buffer BUFx2_ASAP7_75t_L
set sync_list   $build_dir/sync_instances.txt

# ----------------------------------------------------------------------------
# Synchronizer instances
# ----------------------------------------------------------------------------
# The list holds the RTL paths of every bgc_sync and bgc_reset_sync instance.
# Their flip-flops may sit inside a chain but never at its end, because a
# chain's last flip-flop drives scan_out in every mode.
if {![file exists $sync_list]} {
  utl::error FLW 100 "missing $sync_list"
}
set sync_prefixes {}
set handle [open $sync_list]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  regsub {^[^/]*/} $line "" path
  lappend sync_prefixes "$path."
}
close $handle

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc in_synchronizer {name} {
  global sync_prefixes
  foreach prefix $sync_prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Clock of each scan flip-flop
# ----------------------------------------------------------------------------
# The clock pin is traced back through buffers, inverters and clock gates to
# its input port. Results are kept per net.
array set net_root {}
proc clock_root {iterm} {
  global net_root
  set visited {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set name [$net getName]
    if {[info exists net_root($name)]} {
      set root $net_root($name)
      break
    }
    lappend visited $name
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} break
    set next ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
        foreach pin {CLK A} {
          set found [$driver findITerm $pin]
          if {$found ne "NULL"} {
            set next $found
            break
          }
        }
      }
    }
    if {$next eq "" || [llength $visited] > 64} break
    set iterm $next
  }
  foreach name $visited {
    set net_root($name) $root
  }
  return $root
}

set flops {}
dict for {clock chains} $chain_plan {
  dict set flops $clock {}
}
set unclocked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  if {![string match SDFH* $master]} {
    utl::error FLW 101 "[$inst getName] ($master) is not a rising-edge scan flip-flop"
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    lappend unclocked "[$inst getName] ($root)"
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend flops $root [list $inst $x $y [in_synchronizer [plain_name [$inst getName]]]]
}
if {[llength $unclocked]} {
  utl::error FLW 102 "[llength $unclocked] scan flip-flops reach no functional clock port: [lrange $unclocked 0 9]"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Each clock's flip-flops are cut into strips of equal count from west to east.
# A chain runs south down the west half of its strip and north up the east
# half, so that it starts and ends near the north edge with the scan ports.
# Within a half it sweeps bands of rows, turning at the end of each band.
set band_height [expr {round(4.32 * $dbu)}]

proc serpentine {items southward} {
  global band_height
  set keyed {}
  foreach item $items {
    set band [expr {[lindex $item 2] / $band_height}]
    if {$southward} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 ? -[lindex $item 1] : [lindex $item 1]}]
    lappend keyed [list $band $along $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc split_even {items count} {
  set parts {}
  set total [llength $items]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {($total * ($index + 1)) / $count}]
    lappend parts [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $parts
}

set chains {}
dict for {clock indices} $chain_plan {
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  if {[llength $members] < [llength $indices]} {
    utl::error FLW 103 "$clock has [llength $members] scan flip-flops for [llength $indices] chains"
  }
  foreach index $indices strip [split_even $members [llength $indices]] {
    lassign [split_even $strip 2] west east
    set order [concat [serpentine $west 1] [serpentine $east 0]]

    # A synchronizer flip-flop at the end swaps with the last plain one.
    set last [expr {[llength $order] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
      if {![lindex $order $position 3]} break
    }
    if {$position < 0} {
      utl::error FLW 104 "chain $index holds only synchronizer flip-flops"
    }
    if {$position != $last} {
      set plain [lindex $order $position]
      lset order $position [lindex $order $last]
      lset order $last $plain
    }
    dict set chains $index [list $clock [lmap item $order {lindex $item 0}]]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# SDFH has only QN, so every stage inverts. SI of each flip-flop takes the QN
# net of the one before it, and a chain of odd length reaches scan_out inverted.
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[plain_name [$inst getName]]_scan"]
    $iterm connect $net
  }
  return $net
}

# Bus ports stay whole in the netlist, so the database names a bit bus[i];
# a bit-blasted netlist would give the escaped form bus\[i\].
proc port_net {bus index} {
  global block
  set name "$bus\[$index\]"
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm "$bus\\\[$index\\\]"]
  }
  if {$bterm eq "NULL"} {
    utl::error FLW 105 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc connect_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The RTL ties scan_out low, so its driver (a tie cell, or a buffer behind one)
# is cut off and removed once nothing else uses it.
proc release_driver {net} {
  global block
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {$used} continue
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach other [$input getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      if {!$loads && [llength [$input getBTerms]] == 0} {
        release_driver $input
        odb::dbNet_destroy $input
      }
    }
  }
}

set buffer_master [$db findMaster $port_buffer]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {index chain} $chains {
  lassign $chain clock members
  # Port buffer over the scan_in pin, so that no port meets a flip-flop directly
  set port [port_net scan_in $index]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm A] connect $port
  [$buffer findITerm Y] connect $previous
  set pin [[lindex [$port getBTerms] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
  $buffer setLocation $x [expr {[$core yMax] - 2 * $row_height}]
  $buffer setPlacementStatus PLACED
  foreach inst $members {
    connect_input [$inst findITerm SI] $previous
    set previous [output_net $inst]
  }

  # Port buffer under the scan_out pin
  set port [port_net scan_out $index]
  release_driver $port
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port
  set pin [[lindex [$port getBTerms] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
  $buffer setLocation $x [expr {[$core yMax] - 2 * $row_height}]
  $buffer setPlacementStatus PLACED
}
global_connect

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------
set_parasitics
read_mode_constraints func
set_dont_use $dont_use_cells
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
# One header line per chain, then its flip-flops from scan_in to scan_out.
set handle [open $build_dir/scan_chains.txt w]
puts $handle "# chain clock scan_in scan_out length"
set summary [open $report_dir/scan_chains.txt w]
puts $summary [format "%-6s %-9s %7s %12s" chain clock length "span (um)"]
dict for {index chain} $chains {
  lassign $chain clock members
  puts $handle "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $members]"
  set span 0.0
  set previous ""
  foreach inst $members {
    puts $handle "  [plain_name [$inst getName]]"
    set location [$inst getLocation]
    if {$previous ne ""} {
      set span [expr {$span + double(abs([lindex $location 0] - [lindex $previous 0]) + abs([lindex $location 1] - [lindex $previous 1])) / $dbu}]
    }
    set previous $location
  }
  puts $summary [format "%-6d %-9s %7d %12.1f" $index $clock [llength $members] $span]
}
close $handle
close $summary
puts [exec cat $report_dir/scan_chains.txt]

global_connect
check_supplies
check_constraints func
puts "stage stitch: checks passed"
write_checkpoint stitch
