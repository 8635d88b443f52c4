# =============================================================================
# pins.tcl
# Pin sides, layers and order of mxu
# =============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set core  [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# -----------------------------------------------------------------------------
# Ring pins
# -----------------------------------------------------------------------------

# Ring bit n enters on the west edge and leaves on the east edge at the same
# height. The 513 bits are spread evenly over the core height and alternate
# between M4 and M6, which are the horizontal layers next to the cell rows.
set ring_inputs  {}
set ring_outputs {}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend ring_inputs  "ring_in_data\[$bit\]"
  lappend ring_outputs "ring_out_data\[$bit\]"
}
lappend ring_inputs  ring_in_valid
lappend ring_outputs ring_out_valid

# Horizontal track offset and pitch of each layer, from the platform tracks.
set track_offset {M4 0.012 M6 0.016}
set track_pitch  {M4 0.048 M6 0.064}

set ring_bits [llength $ring_inputs]
set ring_step [expr {($core_top - $core_bottom) / $ring_bits}]
for {set bit 0} {$bit < $ring_bits} {incr bit} {
  set layer [expr {$bit % 2 ? "M6" : "M4"}]
  set offset [dict get $track_offset $layer]
  set pitch  [dict get $track_pitch $layer]
  set y [expr {$core_bottom + ($bit + 0.5) * $ring_step}]
  set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
  place_pin -pin_name [lindex $ring_inputs $bit]  -layer $layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name [lindex $ring_outputs $bit] -layer $layer -location [list $die_width $y] -force_to_die_boundary
}

# -----------------------------------------------------------------------------
# South pins
# -----------------------------------------------------------------------------

proc edge_span {width from to} {
  return [format "bottom:%.2f-%.2f" [expr {$from * $width}] [expr {$to * $width}]]
}

# Load stream under the operand buffers and the load unit.
set_io_pin_constraint -region [edge_span $die_width 0.10 0.40] \
  -pin_names [get_ports {s_axis_*}]

# Clock ports at the middle of the south edge, under the clock root, on M5
# tracks one micron apart.
set clock_ports {test_clk core_clk ctrl_clk}
set clock_x [expr {$die_width / 2 - 1.0}]
foreach port $clock_ports {
  set x [expr {0.012 + round(($clock_x - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
  set clock_x [expr {$clock_x + 1.0}]
}

# Control, resets and test pins beside the clock root.
set_io_pin_constraint -region [edge_span $die_width 0.42 0.58] \
  -pin_names [get_ports {s_axil_* irq core_rst_n ctrl_rst_n test_mode scan_en scan_in* scan_out*}]

# Drain stream under the array and the drain unit.
set_io_pin_constraint -region [edge_span $die_width 0.60 0.90] \
  -pin_names [get_ports {m_axis_*}]

place_pins -hor_layers {M4 M6} -ver_layers {M5}

# -----------------------------------------------------------------------------
# Fixed pins
# -----------------------------------------------------------------------------

# The placement step runs its own pin placer again, which leaves fixed pins
# where they are.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
