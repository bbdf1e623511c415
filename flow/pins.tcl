# ----------------------------------------------------------------------------
# pins.tcl  Port placement by interface and edge
# ----------------------------------------------------------------------------

source flow/common.tcl

load_checkpoint $build_dir/scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Buses in the order listed, each from bit 0 up. West and east pins run from
# north to south, south and north pins from west to east. The AXI valids and
# readies sit in the middle of the south edge, under rst_noc_n on the north
# edge, because the raw reset gates them within the port budget.
set edges {
  west {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser s_axis_tdata}
  east {m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tdata}
  south {m_axi_araddr m_axi_arlen m_axi_rdata m_axi_rresp m_axi_rlast m_axi_arvalid m_axi_arready
         m_axi_rvalid m_axi_rready m_axi_awvalid m_axi_awready m_axi_wvalid m_axi_wready m_axi_wlast
         m_axi_bvalid m_axi_bready m_axi_bresp m_axi_awaddr m_axi_awlen m_axi_wstrb m_axi_wdata}
  north {scan_in rst_core_n clk_core clk_noc rst_noc_n scan_en test_mode scan_out}
}

set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![regexp {^(\w+)\\?\[(\d+)\\?\]$} $name -> bus bit]} {
    set bus $name
    set bit 0
  }
  dict lappend buses $bus [list $bit $name]
}

set placed {}
dict for {edge names} $edges {
  set order {}
  foreach bus $names {
    if {![dict exists $buses $bus]} {
      utl::error FLW 20 "no port $bus for the $edge edge"
    }
    foreach bit [lsort -integer -index 0 [dict get $buses $bus]] {
      lappend order [lindex $bit 1]
    }
    dict unset buses $bus
  }
  dict set placed $edge $order
}
if {[dict size $buses]} {
  utl::error FLW 21 "ports with no edge: [dict keys $buses]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# West and east pins go on M4, south and north pins on M5, centred on the edge
# at a pitch of whole tracks (0.048 um on both layers, offset 0.012 um).
proc on_track {value} {
  return [expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}]
}

set pitch {west 0.960 east 0.960 south 0.384 north 1.920}
dict for {edge order} $placed {
  set step [dict get $pitch $edge]
  set count [llength $order]
  if {$edge in {west east}} {
    set start [expr {$die_height / 2 + $step * ($count - 1) / 2}]
    set step [expr {-$step}]
    set x [expr {$edge eq "west" ? 0 : $die_width}]
  } else {
    set start [expr {$die_width / 2 - $step * ($count - 1) / 2}]
    set y [expr {$edge eq "south" ? 0 : $die_height}]
  }
  set index 0
  foreach name $order {
    set along [on_track [expr {$start + $index * $step}]]
    if {$edge in {west east}} {
      place_pin -pin_name $name -layer M4 -location [list $x $along] -pin_size {0.240 0.024} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer M5 -location [list $along $y] -pin_size {0.024 0.240} -force_to_die_boundary
    }
    incr index
  }
  puts [format "%-6s %4d pins, pitch %.3f um" $edge $count [dict get $pitch $edge]]
}

check_stage pins
write_checkpoint pins
