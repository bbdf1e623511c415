# ----------------------------------------------------------------------------
# views.tcl  Hand-off views from the final database
# ----------------------------------------------------------------------------

source flow/kit.tcl

# Known Liberty warning of the kit (timing group from an output port)
suppress_message STA 1212

set view_dir  build/views
set step      $::env(BGC_VIEW_STEP)
set top       $::env(BGC_TOP)
set rcx_rules $platform_dir/rcx_patterns.rules
file mkdir $view_dir

# Every view file opens with the make target and script that wrote it.
proc write_with_header {path comment body_file} {
  set handle [open $body_file]
  set body [read $handle]
  close $handle
  set handle [open $path w]
  puts $handle $comment
  puts -nonewline $handle $body
  close $handle
  file delete $body_file
}

proc corner_libs {corner} {
  global macro_libs
  return [concat [stdcell_libs [string toupper $corner]] $macro_libs]
}

# ----------------------------------------------------------------------------
# LEF abstract and netlists
# ----------------------------------------------------------------------------
# Both netlists leave out the cells that have supply pins only (taps, fill and
# decap), as the sign-off export does.
if {$step eq "abstract"} {
  read_db $build_dir/final.odb
  set block [ord::get_db_block]

  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
  set physical [lsort -unique $physical]
  puts "netlists leave out [llength $physical] physical masters: [join $physical {, }]"

  write_abstract_lef -bloat_occupied_layers $view_dir/bgc.lef.body
  write_with_header $view_dir/bgc.lef "# Written by make views (flow/views.tcl) from the routed bgc database" \
    $view_dir/bgc.lef.body

  write_verilog -remove_cells $physical $view_dir/bgc.v
  write_verilog -include_pwr_gnd -remove_cells $physical $view_dir/bgc_pg.v
  exit
}

# ----------------------------------------------------------------------------
# Parasitics of one corner
# ----------------------------------------------------------------------------
# Sign-off extracts every corner with the kit's single rule set and the cut
# resistances below, which the seven-metal technology LEF must carry.
if {$step eq "spef"} {
  set corner $::env(BGC_VIEW_CORNER)
  read_db $build_dir/final.odb

  set tech [ord::get_db_tech]
  foreach {cut ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
    set found [[$tech findLayer $cut] getResistance]
    if {abs($found - $ohms) > 1e-6} {
      utl::error FLW 150 "$cut has $found ohm in the technology, and sign-off extracts with $ohms"
    }
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $view_dir/bgc_$corner.spef
  exit
}

# ----------------------------------------------------------------------------
# Integration constraints of one mode
# ----------------------------------------------------------------------------
# The mode's constraints are read at the three corners, and then written out
# again as text: variables are replaced by the text that set them, the mean
# clock arrival by the register that at_mean_arrival chose, and the source of
# its helper falls away. The set_propagated_clock line stands for the
# helper's propagation of every clock once the tree is built.
proc sdc_commands {path} {
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set commands {}
  set pending ""
  foreach line $lines {
    if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
      lappend commands comment $line
      continue
    }
    append pending $line \n
    if {[info complete $pending]} {
      lappend commands command [string trim $pending]
      set pending ""
    }
  }
  if {$pending ne ""} {
    utl::error FLW 151 "$path ends inside a command"
  }
  return $commands
}

proc expand_words {text values} {
  set map {}
  foreach name [lsort -decreasing [dict keys $values]] {
    lappend map "{*}\$$name" [dict get $values $name] "\$$name" [dict get $values $name]
  }
  return [string map $map $text]
}

if {$step eq "constraints"} {
  set mode   $::env(BGC_VIEW_MODE)
  set source constraints/bgc_$mode.sdc
  define_corners ss tt ff
  foreach corner {ss tt ff} {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $build_dir/final.odb
  foreach corner {ss tt ff} {
    read_spef -corner $corner $view_dir/bgc_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc $source

  set values {}
  set arrivals {}
  set output {}
  set propagated 0
  foreach {kind text} [sdc_commands $source] {
    if {$kind eq "comment"} {
      if {[string trim $text] eq "" && [string trim [lindex $output end]] eq ""} {
        continue
      }
      lappend output $text
      if {[llength $output] == 3} {
        lappend output "# Written by make views (flow/views.tcl) from $source, with every value written out"
      }
      continue
    }
    if {[regexp {^source\s} $text]} {
      continue
    }
    if {[regexp {^set\s+(\w+)\s+(.*)$} $text -> name value]} {
      set value [regsub -all {\s+} [expand_words $value $values] " "]
      if {[regexp {^\[at_mean_arrival\s+(\w+)\]$} $value -> clock]} {
        if {![dict exists $arrivals $clock]} {
          set words [at_mean_arrival $clock]
          set reference [lrange $words 0 1]
          if {[llength $words] == 4} {
            append reference " -reference_pin \[get_pins {[sta::get_full_name [lindex $words 3]]}\]"
          }
          dict set arrivals $clock $reference
        }
        set value [dict get $arrivals $clock]
        if {!$propagated} {
          lappend output "# Budgets count from the registers' arrival on the built tree" "set_propagated_clock \[all_clocks\]" ""
          set propagated 1
        }
      }
      dict set values $name $value
      continue
    }
    lappend output [expand_words $text $values]
  }

  set text [join $output \n]
  foreach name [dict keys $values] {
    if {[string first "\$$name" $text] >= 0} {
      utl::error FLW 152 "\$$name is left in the integration constraints of $mode"
    }
  }
  if {[regexp {at_mean_arrival|(^|\n)\s*source\s} $text]} {
    utl::error FLW 153 "the integration constraints of $mode still call the sign-off helper"
  }
  set handle [open $view_dir/bgc_$mode.sdc w]
  puts $handle $text
  close $handle
  write_sdc $build_dir/views_$mode.source.sdc
  exit
}

# The written constraints must give the same timing setup as the source. A
# session with three corners writes each library cell's derate once for each
# corner, so repeated lines count once.
if {$step eq "check_constraints"} {
  set mode   $::env(BGC_VIEW_MODE)
  set source constraints/bgc_$mode.sdc
  foreach lib [corner_libs ss] {
    read_liberty $lib
  }
  read_db $build_dir/final.odb
  utl::teeStringBegin
  read_sdc $view_dir/bgc_$mode.sdc
  set text [utl::teeStringEnd]
  if {[regexp -line {^\[?WARNING STA-\d+\]? .*} $text warning]} {
    utl::error FLW 154 "$view_dir/bgc_$mode.sdc: $warning"
  }
  write_sdc $build_dir/views_$mode.plain.sdc
  set written {}
  foreach file [list $build_dir/views_$mode.source.sdc $build_dir/views_$mode.plain.sdc] {
    set handle [open $file]
    lappend written [lsort -unique [lsearch -all -inline -not -regexp [split [read $handle] \n] {^#}]]
    close $handle
  }
  if {[lindex $written 0] ne [lindex $written 1]} {
    utl::error FLW 155 "$view_dir/bgc_$mode.sdc does not set up the timing of $source: compare $build_dir/views_$mode.source.sdc and $build_dir/views_$mode.plain.sdc"
  }
  puts "$view_dir/bgc_$mode.sdc sets up the same timing as $source"
  exit
}

# ----------------------------------------------------------------------------
# Liberty timing model of one corner
# ----------------------------------------------------------------------------
# Each model is written in a session with only its own corner loaded, because a
# session with several gives the fast model the slow clock-to-output. No port
# gets a driving cell: write_timing_model adds its delay to every arc of the
# port (a clock port's to every arc of its clock), and the top times its own
# drivers.
if {$step eq "liberty"} {
  set corner $::env(BGC_VIEW_CORNER)
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_db $build_dir/final.odb
  read_spef $view_dir/bgc_$corner.spef

  set handle [open $view_dir/bgc_func.sdc]
  set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*set_driving_cell}]
  close $handle
  set handle [open $build_dir/views_liberty_$corner.sdc w]
  puts $handle [join $lines \n]
  close $handle
  read_sdc $build_dir/views_liberty_$corner.sdc

  write_timing_model -library_name bgc_$corner -cell_name $top $view_dir/bgc_$corner.lib.body
  write_with_header $view_dir/bgc_$corner.lib \
    "/* Written by make views (flow/views.tcl) from the routed bgc database, func mode, [string toupper $corner] */" \
    $view_dir/bgc_$corner.lib.body
  exit
}

utl::error FLW 159 "unknown view step $step"
