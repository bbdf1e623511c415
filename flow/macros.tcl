# ----------------------------------------------------------------------------
# macros.tcl  Macro placement from the data flow, and tap cells
# ----------------------------------------------------------------------------

source flow/common.tcl

load_checkpoint $build_dir/pins.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------
# Each macro is found by its master and its RTL instance name.
set patterns {
  bank   fakeram_256x128   {^u_tile_cache\.g_bank\[(\d)\]\.u_bank\.u_macro$}
  window fakeram7_64x256   {^u_matcher\.g_window\[(\d)\]\.g_half\[(\d)\]\.u_ram\.u_macro$}
  queue  fakeram7_128x64   {^u_matcher\.g_queue\[(\d)\]\.u_ram\.u_macro$}
  fifo   fakeregfile_64x64 {^u_mem_port\.g_(rd|wr)_ram\[(\d)\]\.u_ram\.u_macro$}
}
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  set found 0
  foreach {kind wanted pattern} $patterns {
    set match [regexp -inline $pattern $name]
    if {$master eq $wanted && [llength $match]} {
      dict set macros [join [concat $kind [lrange $match 1 end]] ,] $inst
      set found 1
    }
  }
  if {!$found} {
    utl::error FLW 30 "macro $name ($master) has no place in the floorplan"
  }
}
if {[dict size $macros] != 22} {
  utl::error FLW 31 "found [dict size $macros] of the 22 macros"
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# Macro x steps by 0.432 um (sites and M3 to M5 tracks) and y by 2.16 um, so
# that the M4 pins on the west edge lie on M4 tracks. Positions are in um from
# the core's lower-left corner.
proc snap_down {value step} {
  return [expr {$step * floor($value / $step + 1e-6)}]
}
proc snap_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-6)}]
}

proc place {key x y orient} {
  global macros core_x core_y dbu
  set inst [dict get $macros $key]
  set x [expr {round(($core_x + $x) * $dbu)}]
  set y [expr {round(($core_y + $y) * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    utl::error FLW 32 "$key landed at [$box xMin] [$box yMin], not $x $y"
  }
}

set bank_width   16.72
set bank_height  84.0
set window_width 33.25
set window_height 46.8
set queue_width  16.72
set queue_height 21.6
set fifo_width   8.36
set fifo_height  28.0

# ----------------------------------------------------------------------------
# Tile cache, east
# ----------------------------------------------------------------------------
# Two rows of two facing pairs, MY on the west of each pair, pins facing the
# channel that holds the bank select and the update lane. The pairs stand back
# to back, and a strip on the east keeps room for the output stream and taps.
set x_r0_east [snap_down [expr {$core_width - $east_strip - $bank_width}] 0.432]
set x_my_east [snap_down [expr {$x_r0_east - $bank_channel - $bank_width}] 0.432]
set x_r0_west [snap_down [expr {$x_my_east - $bank_width}] 0.432]
set x_my_west [snap_down [expr {$x_r0_west - $bank_channel - $bank_width}] 0.432]
set y_north [snap_down [expr {$core_height - $bank_height}] 2.16]
set y_south [snap_down [expr {$y_north - $bank_height}] 2.16]

foreach {row y} [list 0 $y_north 1 $y_south] {
  set first [expr {4 * $row}]
  place bank,[expr {$first + 0}] $x_my_west $y MY
  place bank,[expr {$first + 1}] $x_r0_west $y R0
  place bank,[expr {$first + 2}] $x_my_east $y MY
  place bank,[expr {$first + 3}] $x_r0_east $y R0
}
set tile_cache_west $x_my_west

# ----------------------------------------------------------------------------
# Match windows and block queue, north-west
# ----------------------------------------------------------------------------
# Half 0 of both window buffers in the west column (MY) and half 1 in the east
# column (R0), pins facing the SAD array between them. The block queue sits
# under the columns with its pins on the same channel. It stands one halo pair
# below the windows, because abutting pins on M4 break the spacing rule.
set x_west_column 0.0
set x_east_column [snap_up [expr {$window_width + $sad_channel}] 0.432]
set y_window0 [snap_down [expr {$core_height - $window_height}] 2.16]
set y_window1 [snap_down [expr {$y_window0 - $window_height}] 2.16]
set y_queue [snap_down [expr {$y_window1 - $queue_height - 2 * $macro_halo}] 2.16]

foreach {buffer y} [list 0 $y_window0 1 $y_window1] {
  place window,$buffer,0 $x_west_column $y MY
  place window,$buffer,1 $x_east_column $y R0
}
place queue,0 [snap_down [expr {$window_width - $queue_width}] 0.432] $y_queue MY
place queue,1 $x_east_column $y_queue R0
set matcher_east [expr {$x_east_column + $window_width}]

# ----------------------------------------------------------------------------
# NoC crossing, south
# ----------------------------------------------------------------------------
# Read-data pairs on the west, near the rdata pins, write-data pairs east of
# them. Each pair faces a channel for its NoC- and core-side registers. The
# row starts a tapped strip away from the west edge, so that no register file
# stands in a core corner, where the supply is reached from two sides only.
set x $fifo_west
foreach {west east} {rd,0 rd,1 rd,2 rd,3 wr,0 wr,1 wr,2 wr,3} {
  place fifo,$west $x $fifo_south MY
  set x [snap_up [expr {$x + $fifo_width + $fifo_channel}] 0.432]
  place fifo,$east $x $fifo_south R0
  set x [snap_up [expr {$x + $fifo_width}] 0.432]
}
set fifo_east $x

# ----------------------------------------------------------------------------
# Strips beside macros
# ----------------------------------------------------------------------------
# Rows between two macros, or between a macro and the core edge, must be cut
# away by the halo or be at least min_row_strip tall or wide, else they get no taps.
proc strip_ok {gap} {
  global macro_halo min_row_strip
  return [expr {$gap <= 2 * $macro_halo + 1e-6 || $gap - 2 * $macro_halo >= $min_row_strip - 1e-6}]
}
proc edge_strip_ok {gap} {
  global macro_halo min_row_strip
  return [expr {$gap <= $macro_halo + 1e-6 || $gap - $macro_halo >= $min_row_strip - 1e-6}]
}
set strips [list \
  "tile cache to east edge"      edge [expr {$core_width - $x_r0_east - $bank_width}] \
  "tile cache to south edge"     edge $y_south \
  "tile cache to north edge"     edge [expr {$core_height - $y_north - $bank_height}] \
  "bank channel"                 gap  [expr {$x_r0_west - $x_my_west - $bank_width}] \
  "bank rows"                    gap  [expr {$y_north - $y_south - $bank_height}] \
  "matcher to tile cache"        gap  [expr {$tile_cache_west - $matcher_east}] \
  "windows to north edge"        edge [expr {$core_height - $y_window0 - $window_height}] \
  "window rows"                  gap  [expr {$y_window0 - $y_window1 - $window_height}] \
  "queue to windows"             gap  [expr {$y_window1 - $y_queue - $queue_height}] \
  "queue to NoC crossing"        gap  [expr {$y_queue - $fifo_south - $fifo_height}] \
  "NoC crossing to south edge"   edge $fifo_south \
  "NoC crossing to west edge"    edge $fifo_west \
  "NoC crossing to tile cache"   gap  [expr {$tile_cache_west - $fifo_east}] \
  "fifo channel"                 gap  $fifo_channel \
]
set handle [open $report_dir/macros.txt w]
set bad 0
foreach {label kind gap} $strips {
  set ok [expr {$kind eq "edge" ? [edge_strip_ok $gap] : [strip_ok $gap]}]
  puts $handle [format "%-28s %8.3f um  %s" $label $gap [expr {$ok ? "ok" : "FAIL"}]]
  if {!$ok} { incr bad }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict values $macros]] {
  set box [$inst getBBox]
  puts $handle [format "%-52s %-18s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $handle
puts [exec cat $report_dir/macros.txt]
if {$bad} {
  utl::error FLW 33 "$bad strips beside macros would get no taps (core height [format %.2f $core_height] um)"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# The halo cuts the rows around each macro and keeps cells off its pins.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo
global_connect

check_stage macros -macros
write_checkpoint macros
write_def $build_dir/macros.def
