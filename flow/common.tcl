# ----------------------------------------------------------------------------
# common.tcl  Shared OpenROAD steps of every stage
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

# Known Liberty warning of the kit (timing group from an output port)
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------
proc read_libraries {} {
  global slow_libs
  # Standard cells first, so that ps and fF are the session's units.
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

proc read_kit {} {
  global tech_lef stdcell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $stdcell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_libraries
}

proc load_checkpoint {odb} {
  read_libraries
  read_db $odb
}

proc set_parasitics {} {
  global min_route_layer max_route_layer min_clk_route_layer
  foreach {layer resistance capacitance} {
    M1 7.04175E-02 1e-10
    M2 4.62311E-02 1.84542E-01
    M3 3.63251E-02 1.53955E-01
    M4 2.03083E-02 1.89434E-01
    M5 1.93005E-02 1.71593E-01
    M6 1.18619E-02 1.76146E-01
    M7 1.25311E-02 1.47030E-01
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  # set_layer_rc -via also stores each cut's resistance in the technology,
  # which the technology LEF lacks, so extraction and sign-off agree on them.
  foreach {via resistance} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03} {
    set_layer_rc -via $via -resistance $resistance
  }
  set_wire_rc -signal -layers "M2 M3"
  # Clock nets go on M5 (19 ohm/um) rather than the kit's 51 ohm/um estimate.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clk_route_layer-$max_route_layer
}

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------
# DFFHQNxN and DFFLQNxN become SDFHxN and SDFLxN of the same threshold voltage.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return ""
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
proc read_mode_constraints {mode} {
  utl::teeStringBegin
  read_sdc constraints/bgc_$mode.sdc
  set text [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[?WARNING STA-\d+\]? .*(not found|no valid objects|matched nothing|no objects)} $text]
  if {$unmatched} {
    utl::error FLW 1 "constraints/bgc_$mode.sdc: $unmatched constraints match nothing"
  }

  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
  # leaves the gated registers of the shift mode untimed. The flow's own
  # sessions time them as enabled gates; sign-off times them unaided.
  if {$mode eq "shift"} {
    suppress_message STA 1521
    foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
      set_case_analysis 0 [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    }
  }
}

# Scan inputs (SI) stay open until the chains are stitched after placement, so
# an open SI is not counted as an unconstrained endpoint.
proc check_constraints {mode} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set text [utl::redirectStringEnd]
  set faults 0
  set open_scan_inputs 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are *" $line]} continue
    set pin [sta::find_pin $line]
    if {$pin ne "NULL" && [$pin net] eq "NULL" && [$pin port_name] eq "SI"} {
      incr open_scan_inputs
      continue
    }
    incr faults
  }
  if {$open_scan_inputs} {
    puts "mode $mode: $open_scan_inputs scan inputs wait for the chains"
  }
  if {$faults} {
    puts $text
    utl::error FLW 2 "mode $mode: check_setup reports $faults problems (unconstrained endpoints, unclocked registers or loops)"
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    utl::error FLW 3 "$open supply pins are not connected"
  }
}

proc check_macros {} {
  global build_dir
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_x [$core xMin]
  set core_y [$core yMin]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set reasons {}
    if {![$inst isPlaced]} { lappend reasons "not placed" }
    if {[$inst getOrient] ni {R0 MY}} { lappend reasons "orientation [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend reasons "outside the core"
    }
    if {([$box xMin] - $core_x) % $site_width || ([$box yMin] - $core_y) % $row_height} {
      lappend reasons "off the placement grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend reasons "overlaps $other"
      }
    }
    lappend boxes $name $box
    if {[llength $reasons]} {
      incr faults
      puts "illegal macro $name: [join $reasons {, }]"
    }
  }
  if {$faults} {
    utl::error FLW 4 "$faults macros are illegal"
  }
}

# Every stage ends with these checks on its database. A session reads one mode's
# constraints, so flow/check.tcl repeats the last one for the shift mode.
proc check_stage {stage args} {
  check_supplies
  if {"-macros" in $args} {
    check_macros
  }
  if {"-grid" in $args} {
    foreach net {VDD VSS} {
      if {[catch {check_power_grid -net $net} message]} {
        utl::error FLW 5 "$net fails check_power_grid: $message"
      }
    }
  }
  read_mode_constraints func
  check_constraints func
  puts "stage $stage: checks passed"
}

proc write_checkpoint {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc worst_slack_to {clock} {
  set paths [find_timing_paths -to [get_clocks $clock] -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    return "-"
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[$path slack] < [$worst slack]} { set worst $path }
  }
  return [format %.1f [sta::time_sta_ui [$worst slack]]]
}

proc write_timing_summary {mode file} {
  set handle [open $file w]
  puts $handle "mode $mode, corner SS, estimated parasitics after placement (ps)"
  puts $handle [format "%-12s %12s" clock worst_setup]
  foreach clock {clk_core clk_noc} {
    puts $handle [format "%-12s %12s" $clock [worst_slack_to $clock]]
  }
  puts $handle [format "%-12s %12.1f" "all (wns)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $handle [format "%-12s %12.1f" "all (tns)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $handle
  puts [exec cat $file]
}
