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
# M7 carries the bumps' feed and is the block's supply pin layer. The bump map
# puts each pad centred on a strap of its net, so that it lands on three.
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M7}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap -spacing [expr {$m6_pitch / 2 - $m6_strap}] -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap -spacing [expr {$m7_pitch / 2 - $m7_strap}] -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 cuts stand 34 nm apart, where the deck wants 45, so the
# arrays are drawn at an 80 nm cut pitch both ways.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# Each macro's M4 supply bars are tied up by M5 straps over the macro, which the
# core grid's M6 straps cross. The halo is half the rows' cut, so that the core
# straps still reach the last rail beside each macro. The register files draw
# the most power per area, so their straps stand twice as dense.
set grid_halo [expr {$macro_halo / 2}]
set halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
foreach {grid cells pitch} [list \
  srams    {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} $macro_m5_pitch \
  regfiles {fakeregfile_64x64}                               $regfile_m5_pitch] {
  define_pdn_grid -name $grid -macro -cells $cells -orient {R0 MY} -voltage_domains CORE -halo $halo
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.5
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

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
