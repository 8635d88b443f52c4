# =============================================================================
# handoff_ir.tcl
# Estimated static IR drop of the routed mxu
# =============================================================================

source $::env(MXU_FLOW)/bumps.tcl

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]

# Layer resistance, with M8 and M9 as in the final report
source $::env(SET_RC_TCL)
source $::env(MXU_FLOW)/final.tcl

set supply $::env(IR_SUPPLY)
set output_dir $::env(IR_OUTPUT)
file mkdir $output_dir

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Every net but the clocks toggles at one rate, given per period of the
# mode's fastest clock. This stands in for the workload's activity, which only
# the sign-off run has.
set_power_activity -global -activity $::env(IR_ACTIVITY)
report_power

# Each macro draws the power that the sign-off configuration adds to its
# Liberty power ([power.macro_mw]).
set added_mw [dict create]
set section ""
set stream [open $::env(IR_CONFIG)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*\[(.*)\]} $line -> section]} {
    continue
  }
  if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.eE+-]+)} $line -> macro milliwatts]} {
    dict set added_mw $macro $milliwatts
  }
}
close $stream

set block [ord::get_db_block]
set macro_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || ![dict exists $added_mw $master]} {
    continue
  }
  set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] end]
  set power [expr {$own + [dict get $added_mw $master] * 1e-3}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set macro_power [expr {$macro_power + $power}]
}
puts [format "IR estimate: macros %.2f mW with the added power" [expr {$macro_power * 1e3}]]

# -----------------------------------------------------------------------------
# Drop at the bumps
# -----------------------------------------------------------------------------

# Each rail is fed at its own bumps only.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set source_file $output_dir/$net.bumps.csv
  set stream [open $source_file w]
  foreach centre [bump_centres $net $die_width $die_height] {
    lassign $centre x y
    puts $stream [format "%.3f,%.3f,%.1f,%.2f" $x $y $::bump_pad $volts]
  }
  close $stream

  analyze_power_grid -net $net -vsrc $source_file -voltage_file $output_dir/$net.voltage.csv
}
