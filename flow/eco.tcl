# ----------------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database
# ----------------------------------------------------------------------------

source flow/common.tcl

set rcx_rules $platform_dir/rcx_patterns.rules

# Round 1 mends the routed database and round 2 the result of round 1, each
# on parasitics extracted from its own input.
set round [expr {[info exists ::env(BGC_ECO_ROUND)] ? $::env(BGC_ECO_ROUND) : 1}]
set source_stage [expr {$round == 1 ? "route" : "eco"}]
set stage [expr {$round == 1 ? "eco" : "eco$round"}]

# Each round runs in two kinds of session: 'edit' mends timing and ends with
# the global routes of the changed nets, and 'route' runs the detailed router
# on that database. When the router stops on a pin without an access point
# (DRT-1231), the route session removes the wires around the pin, saves the
# database and ends with exit code 3, and make starts a new route session.
# In one session, a second detailed_route inherited the stopped attempt's
# state: in run j its 1,685 violations stayed through 64 iterations.
set step [expr {[info exists ::env(BGC_ECO_STEP)] ? $::env(BGC_ECO_STEP) : "edit"}]
set edit_db   $build_dir/${stage}_edit.odb
set edit_list $build_dir/${stage}_edit.txt

# ----------------------------------------------------------------------------
# Extraction of the routed database
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database in memory, so it runs
# in a session of its own that writes only the SPEF.
if {[info exists ::env(BGC_ECO_STEP)] && $::env(BGC_ECO_STEP) eq "extract"} {
  read_libraries
  read_db $build_dir/$source_stage.odb
  set_parasitics
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/$source_stage.spef
  exit
}

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
if {$step eq "route"} {
  read_db $edit_db
} else {
  read_db $build_dir/$source_stage.odb
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Round 2 works on few cells, so it takes margins for the new wires, which
# are estimated until the final extraction. Round 1 mends the endpoints below
# zero and round 2 those below its margins: the top's flat timing reads hold
# inside a block a few ps worse than the block alone, and run u, whose round 2
# mended only endpoints below zero, signed off at +0.8 ps of hold at FF.
# Slacks and margins are in ps, the time unit of the session.
set setup_margin  [expr {$round == 1 ? 0 : 5}]
set hold_margin   [expr {$round == 1 ? 2 : 5}]
set setup_mend_below [expr {$round == 1 ? 0 : $setup_margin}]
set hold_mend_below  [expr {$round == 1 ? 0 : $hold_margin}]
set hold_buffer   BUFx2_ASAP7_75t_R
set hold_rounds   3

# Paths from input ports start at the clock pin of the register that the port's
# delay refers to, so their hold slack rests on the skew between two leaves of
# the tree. Run h read +4.8 ps on these at FF here and -2.3 ps in sign-off's
# own extraction, so they get a wider margin of their own.
set port_hold_margin [expr {$round == 1 ? 10 : 15}]

# A buffer that mends only a margin must leave the endpoint this much setup
# slack.
set buffer_setup_floor 20.0

# Slew and capacitance are mended in each round with a margin, since the routed
# wires of run h left 88 pins over the 0.32 ns limit at SS in sign-off.
set slew_margin 15
set cap_margin  15

# repair_design cannot mend a slew miss that lies in a routed wire's
# resistance. It buffers by placement estimates, and it times each net that it
# changes without wires until the next extraction (EST-0027). In run q of R13 a
# BUFx16f_ASAP7_75t_R that round 1 had placed at the east end of 37 scan-enable
# pins drove them through 5.2 kohm of routed wire: round 2 read 413 to 443 ps at
# the far pins on the extracted wires and left the net as it was, and
# sign-off read the same. So before repair_design, every net with a load over
# the limit less the margin on the extracted wires has its loads split into
# groups of at most split_fanout pins within split_span um (each way), and a
# buffer at each group's centre drives the group. The net keeps only the new
# buffers, and it and the groups' nets are routed again.
set slew_limit   320.0
set split_fanout 12
set split_span   12.0
set split_buffer BUFx4f_ASAP7_75t_R

# A split adds a buffer stage, and the ECO times the new nets without wires,
# so only nets that no timing path crosses are split: constant nets, such as
# scan enable in either mode, which were the miss of run q. Timed nets stay
# with repair_design. In run r of R14, splits on timed nets stacked two
# buffers behind a flip-flop output at 263 ps of slew and left -37.7 ps of
# setup after the final extraction, and in run s a bound of 50 ps of setup
# slack on the driver still let one such split read -23.8 ps after routing.

# Fillers of every threshold voltage, since the placer fills next to each cell
# with its own implant. Decaps stay out of the ECO, because a decap's M1
# obstruction beside a routed cell can take away the last access point of its pin.
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# The parasitics come before the constraints, because the port delays refer
# to the register nearest the clock's mean arrival, and read without wires the
# constraints took another register than sign-off does: in run j the hold
# slack of m_axi_rdata[11] read +10.3 ps here and +1.4 ps in sign-off.
set_parasitics
if {$step eq "edit"} {
  read_spef -corner slow $build_dir/$source_stage.spef
  read_spef -corner fast $build_dir/$source_stage.spef
}
set ::clock_tree_built 1
read_mode_constraints func
set_dont_use $dont_use_cells

# The slew limit is set on the design before any count, so that every count
# of slew misses in the stage is taken against one limit. With the Liberty
# limits alone at the first count, setting the limit back after the report of
# slow_nets counted one pin more in run u of R15 (FLW-0133).
set_max_transition $slew_limit [current_design]

proc worst_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach min_max {max min} {
      lappend slacks [expr {1e12 * [sta::worst_slack_scene $scene $min_max]}]
    }
  }
  return $slacks
}

proc violating_pins {min_max {below 0}} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 10000 -endpoint_path_count 1 -slack_max $below] {
    lappend pins [get_full_name [$path_end pin]]
  }
  return [lsort -unique $pins]
}

proc port_hold_pins {margin} {
  set pins {}
  foreach path_end [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    lappend pins [get_full_name [$path_end pin]]
  }
  return [lsort -unique $pins]
}

proc setup_slack {pin} {
  set path_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$path_end eq ""} {
    return INF
  }
  return [expr {1e12 * [$path_end slack]}]
}

proc hold_slack {pin} {
  set path_end [lindex [find_timing_paths -to $pin -path_delay min] 0]
  return [expr {1e12 * [$path_end slack]}]
}

proc electrical_misses {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Nets that have a pin over the slew limit less the margin on the current
# parasitics. The limit is tightened in the design for the report and set back
# to the Liberty limit of the standard cells; the macros' tighter limit stays
# theirs either way. The parsed report must name as many pins as the count.
proc slow_nets {limit margin} {
  set misses [sta::max_slew_violation_count]
  set_max_transition [expr {$limit * (1.0 - $margin / 100.0)}] [current_design]
  set count [sta::max_slew_violation_count]
  utl::redirectStringBegin
  report_check_types -max_slew -violators -max_count 1000000 -no_line_splits -digits 1
  set text [utl::redirectStringEnd]
  set_max_transition $limit [current_design]
  if {[sta::max_slew_violation_count] != $misses} {
    utl::error FLW 133 "slew misses changed from $misses to [sta::max_slew_violation_count] when the limit was set back"
  }
  set pins [lsort -unique [lmap {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} $text] {set pin}]]
  if {[llength $pins] != $count} {
    utl::error FLW 134 "slew report named [llength $pins] pins for $count misses"
  }
  set nets {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet -of_objects [get_ports $name]]
    }
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
    }
  }
  return [dict values $nets]
}

# Groups of {x y pin} items, halved along the longer side until each group
# has at most max_count pins within max_span um each way.
proc pin_groups {items max_count max_span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ([llength $items] <= $max_count && $dx <= $max_span && $dy <= $max_span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [pin_groups [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
                 [pin_groups [lrange $sorted $half end] $max_count $max_span]]
}

# The nets and pins are the timer's objects, since odb's names of bussed
# instances carry escapes that the timer does not read.
proc split_slow_nets {nets} {
  global round split_fanout split_span split_buffer
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffers 0
  foreach net $nets {
    set name [get_full_name $net]
    if {[[sta::sta_to_db_net $net] getSigType] in {POWER GROUND CLOCK}} {
      puts "slew split: $name left to repair_design"
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set slacks [lmap driver $drivers {get_property $driver slack_max}]
    if {![llength $drivers] || [llength [lsearch -all -inline -not -exact $slacks INF]]} {
      puts "slew split: $name left to repair_design (driver slack $slacks)"
      continue
    }
    set items {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      lappend items [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
                          [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}] $pin]
    }
    if {![llength $items]} continue
    set groups [pin_groups $items $split_fanout $split_span]
    foreach group $groups {
      incr buffers
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      insert_buffer -buffer_cell $split_buffer -load_pins [lmap item $group {lindex $item 2}] \
        -location [list $x $y] -buffer_name eco${round}_slew_$buffers -net_name eco${round}_slew_net_$buffers
    }
    set left [llength [get_pins -of_objects $net -filter "direction == input"]]
    if {$left != [llength $groups]} {
      utl::error FLW 135 "slew split: $name keeps $left loads for [llength $groups] new buffers"
    }
    puts "slew split: $name, [llength $items] loads in [llength $groups] groups"
  }
  return $buffers
}

if {$step eq "edit"} {
  set before [worst_slacks]
  set setup_pins [violating_pins max $setup_mend_below]
  set hold_pins [violating_pins min $hold_mend_below]
  set port_pins [port_hold_pins $port_hold_margin]
  set electrical [electrical_misses]
  set handle [open $report_dir/$stage.txt w]
  puts $handle [format "%-12s %10s %10s %10s %10s %10s %10s %10s %10s %10s" "" "setup slow" "hold slow" "setup fast" "hold fast" "setup ends" "hold ends" "port ends" "slew pins" "cap pins"]
  puts $handle [format "%-12s %10.1f %10.1f %10.1f %10.1f %10d %10d %10d %10d %10d" before {*}$before [llength $setup_pins] [llength $hold_pins] [llength $port_pins] {*}[electrical_misses]]
  close $handle

  # ----------------------------------------------------------------------------
  # Edits
  # ----------------------------------------------------------------------------
  # Nothing to mend leaves the routed database as it is.
  set changed {}
  set rerouted {}
  if {[llength $setup_pins] || [llength $hold_pins] || [llength $port_pins] || [lindex $electrical 0] || [lindex $electrical 1]} {
    set placed {}
    foreach inst [$block getInsts] {
      dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }

    remove_fillers
    global_route -start_incremental

    # Slew and capacitance first, so that timing repair sees the new drivers:
    # the routed nets with slow loads are split, then repair_design mends the
    # rest.
    set split [split_slow_nets [slow_nets $slew_limit $slew_margin]]
    puts "slew split: $split buffers"
    if {$split || [lindex $electrical 0] || [lindex $electrical 1]} {
      repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }

    # Setup is mended by threshold swaps and sizing alone. Rebuffering on the
    # routed database stopped with RSZ-0074, because it rebuilds each net's tree
    # from global routes that the detailed router has already replaced.
    if {[llength $setup_pins]} {
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal
    }
    if {[llength $hold_pins]} {
      repair_timing -hold -hold_margin $hold_margin
    }

    # repair_timing can leave a few hold endpoints in every round. A buffer on
    # each named endpoint's own load pin mends them. The buffer and net names are
    # given, because insert_buffer crashed while making up its own on a routed
    # database. An endpoint that meets hold and misses only a margin gets a
    # buffer only where its setup slack allows one.
    set inserted 0
    set spared {}
    for {set pass 0} {$pass < $hold_rounds} {incr pass} {
      set left [lsort -unique [concat [violating_pins min $hold_mend_below] [port_hold_pins $port_hold_margin]]]
      set left [lmap pin $left {if {$pin in $spared} continue; set pin}]
      if {![llength $left]} break
      foreach pin $left {
        if {[get_ports -quiet $pin] ne ""} continue
        set slack [setup_slack [get_pins $pin]]
        if {[hold_slack [get_pins $pin]] >= 0 && $slack ne "INF" && $slack < $buffer_setup_floor} {
          puts "hold margin: $pin left, setup slack [format %.1f $slack] ps"
          lappend spared $pin
          continue
        }
        incr inserted
        insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] \
          -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
      }
      estimate_parasitics -placement
    }

    # Only new and resized cells move in legalization.
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
          && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    set changed {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $placed $name]} {
        lassign [dict get $placed $name] master location status
        if {[$inst getPlacementStatus] eq "LOCKED"} {
          $inst setPlacementStatus $status
        }
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
      }
      lappend changed $inst
    }
    filler_placement -prefix FILL_ $fill_cells
    global_connect

    # Every net on a new, resized or moved cell is routed again.
    set rerouted {}
    foreach inst $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
      }
    }
    dict for {name net} $rerouted {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt
  }
  set handle [open $edit_list w]
  puts $handle [list [llength $changed] [dict keys $rerouted]]
  close $handle
  write_db $edit_db
  puts "stage $stage: edits written, [dict size $rerouted] nets to route"
  exit 0
}

# ----------------------------------------------------------------------------
# Detailed routing of the changed nets
# ----------------------------------------------------------------------------
set handle [open $edit_list]
lassign [read $handle] changed_count rerouted_names
close $handle
if {[llength $rerouted_names]} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    # The router names every pin it cannot reach before it stops, and all of
    # them are freed at once: run m's first attempt named two, and freeing the
    # first alone cost a second attempt of ten minutes.
    set blocked_list [lmap {match name} [regexp -all -inline -line {Pin (\S+)/[^/\s]+ does not have access point} $text] {set name}]
    set blocked_list [lsort -unique $blocked_list]
    if {![llength $blocked_list]} {
      utl::error FLW 131 "ECO routing stopped: $message"
    }
    foreach blocked $blocked_list {
      set inst [$block findInst $blocked]
      if {$inst eq "NULL"} {
        utl::error FLW 132 "ECO routing stopped at $blocked, which is not in the database"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend rerouted_names [$net getName]
      }
    }
    set blocked [join $blocked_list ", "]
    set rerouted_names [lsort -unique $rerouted_names]
    foreach name $rerouted_names {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set handle [open $edit_list w]
    puts $handle [list $changed_count $rerouted_names]
    close $handle
    write_db $edit_db
    puts "ECO routing: wires around $blocked and of [llength $rerouted_names] rerouted nets removed, routing again in a new session"
    exit 3
  }
  set violations 0
  if {[file exists $report_dir/${stage}_drc.rpt]} {
    set handle [open $report_dir/${stage}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  if {$violations} {
    utl::warn FLW 130 "ECO routing left $violations violations, see $report_dir/${stage}_drc.rpt"
  }

  check_placement -verbose

  estimate_parasitics -placement
  set handle [open $report_dir/$stage.txt a]
  puts $handle [format "%-12s %10s" "cells" $changed_count]
  puts $handle [format "%-12s %10s" "nets" [llength $rerouted_names]]
  puts $handle [format "%-12s %10.1f %10.1f %10.1f %10.1f %10d %10d %10d %10d %10d" "estimated" {*}[worst_slacks] \
    [llength [violating_pins max $setup_mend_below]] [llength [violating_pins min $hold_mend_below]] [llength [port_hold_pins $port_hold_margin]] {*}[electrical_misses]]
  close $handle
}
puts [exec cat $report_dir/$stage.txt]

check_supplies
check_constraints func
puts "stage $stage: checks passed"
write_checkpoint $stage
write_def $build_dir/$stage.def
