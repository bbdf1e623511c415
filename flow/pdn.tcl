# ----------------------------------------------------------------------------
# pdn.tcl  Power grid on M1 to M7
# ----------------------------------------------------------------------------

source flow/common.tcl

load_checkpoint $build_dir/macros.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# VDD and VSS straps alternate at half the pitch. M7 carries the bumps' feed
# and is the block's supply pin layer.
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap -spacing [expr {$m6_pitch / 2 - $m6_strap}] -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap -spacing [expr {$m7_pitch / 2 - $m7_strap}] -pitch $m7_pitch -offset 1.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart, where the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The macros' M4 supply rails are tied up by M5 straps over each macro, which
# the core grid's M6 straps cross. Its halo is half the rows' cut, so that the
# core straps still reach the last rail beside each macro.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 MY} -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
global_connect

# ----------------------------------------------------------------------------
# Track share
# ----------------------------------------------------------------------------
# A track is taken when a strap, with its spacing to a minimum-width wire,
# covers its centre line anywhere in the core.
proc track_share {layer_name} {
  global block tech
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set core [$block getCoreArea]
  set first_core [expr {int(ceil(double(($horizontal ? [$core yMin] : [$core xMin]) - $origin) / $step))}]
  set last_core [expr {int(floor(double(($horizontal ? [$core yMax] : [$core xMax]) - $origin) / $step))}]
  set half_wire [expr {[$layer getWidth] / 2}]
  set taken {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        set width [expr {$horizontal ? [$box getDY] : [$box getDX]}]
        set spacing [$layer getSpacing $width [expr {$horizontal ? [$box getDX] : [$box getDY]}]]
        set from [expr {($horizontal ? [$box yMin] : [$box xMin]) - $spacing - $half_wire}]
        set to [expr {($horizontal ? [$box yMax] : [$box xMax]) + $spacing + $half_wire}]
        set low [expr {max($first_core, int(floor(double($from - $origin) / $step)) + 1)}]
        set high [expr {min($last_core, int(ceil(double($to - $origin) / $step)) - 1)}]
        for {set index $low} {$index <= $high} {incr index} {
          dict set taken $index 1
        }
      }
    }
  }
  return [list [dict size $taken] [expr {$last_core - $first_core + 1}]]
}

set handle [open $report_dir/pdn_tracks.txt w]
puts $handle [format "%-6s %8s %8s %8s %8s" layer taken tracks share limit]
foreach {layer limit} {M6 15 M7 25} {
  lassign [track_share $layer] taken total
  set share [expr {100.0 * $taken / $total}]
  puts $handle [format "%-6s %8d %8d %7.1f%% %7d%%" $layer $taken $total $share $limit]
  if {$share > $limit} {
    close $handle
    utl::error FLW 40 "the grid takes [format %.1f $share]% of the $layer tracks, over $limit%"
  }
}
close $handle
puts [exec cat $report_dir/pdn_tracks.txt]

check_stage pdn -macros -grid
write_checkpoint pdn
