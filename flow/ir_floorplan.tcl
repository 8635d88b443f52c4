# =============================================================================
# ir_floorplan.tcl
# Static IR drop of the mxu floorplan
# =============================================================================

# The floorplan holds no placed logic yet, so its free rows are filled and
# the logic power is spread over those cells and the taps by area. The
# macros draw their own power on top. Each rail is fed at its bumps only.

source $::env(MXU_FLOW)/bumps.tcl

set database    $::env(IR_DATABASE)
set output_dir  $::env(IR_OUTPUT)
set supply      0.70
set limit_pct   2.0

# The standard cells drew 18.9 mW on the six-pass workload of the first
# signed-off layout, and a third more is put on the logic here. Each macro
# takes the larger of the specification's estimate and its Liberty power on
# that workload: 1.2 mW for an operand buffer and 4.4 mW for an accumulator.
set logic_power 25.0e-3
set macro_power {fakeram_256x64 1.2e-3 fakeram7_256x32 1.2e-3 fakeregfile_64x64 4.4e-3}

# Liberty sets the session's units, which the layer values below are given in.
foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*] {
  read_liberty $lib
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, so they take the values of
# the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $output_dir

# -----------------------------------------------------------------------------
# Logic stand-in
# -----------------------------------------------------------------------------

set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}

# The clock root cells stand in the rows already, in RVT, and each
# threshold wants fill of its own beside it.
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# -----------------------------------------------------------------------------
# Instance powers
# -----------------------------------------------------------------------------

set total_power 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power [dict get $macro_power [$master getName]]
  } else {
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set power [expr {$logic_power * $area / $cell_area}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total_power [expr {$total_power + $power}]
}

puts [format "IR: %d unplaced cells replaced by fill over %.1f um2, total power %.1f mW" \
  $removed $cell_area [expr {$total_power * 1e3}]]

# -----------------------------------------------------------------------------
# Bump sources and analysis
# -----------------------------------------------------------------------------

set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set worst_pct 0.0
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set source_file $output_dir/bumps_$net.csv
  set stream [open $source_file w]
  foreach centre [bump_centres $net $die_width $die_height] {
    lassign $centre x y
    puts $stream [format "%.3f,%.3f,%.1f,%.2f" $x $y $::bump_pad $volts]
  }
  close $stream

  analyze_power_grid -net $net -vsrc $source_file -voltage_file $output_dir/voltage_$net.csv

  # Worst drop from the pin voltages, as a share of the supply.
  set stream [open $output_dir/voltage_$net.csv]
  gets $stream
  set worst 0.0
  while {[gets $stream line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $stream
  set percent [expr {100.0 * $worst / $supply}]
  set worst_pct [expr {max($worst_pct, $percent)}]
  puts [format "IR %s: %d bumps, worst drop %.2f mV (%.2f%%)" \
    $net [llength [bump_centres $net $die_width $die_height]] [expr {$worst * 1e3}] $percent]
}

# With the bump array moved, the figure is a sensitivity and is not judged.
if {$::bump_shift ne {0.0 0.0}} {
  puts [format "IR: bumps moved by %s um, %.2f%% (not judged)" $::bump_shift $worst_pct]
  exit 0
}
if {$worst_pct > $limit_pct} {
  puts [format "IR: FAIL, %.2f%% is over %.1f%%" $worst_pct $limit_pct]
  exit 1
}
puts [format "IR: PASS, %.2f%% is within %.1f%%" $worst_pct $limit_pct]
