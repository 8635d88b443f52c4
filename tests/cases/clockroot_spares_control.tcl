# =============================================================================
# clockroot_spares_control.tcl
# Control clock spare flops moved away, release 1.5
# =============================================================================

source [file join [file dirname [file normalize [info script]]] .. .. flow clockroot_mux.tcl]

set block [ord::get_db_block]
set root  [mux_output_net $block u_ctrl_mux]

# Walks back from a clock pin through buffers and inverters only.
proc on_root {net root} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver [$net getFirstDriverTerm]
    if {$driver eq "NULL" || ![regexp {^(BUF|CLKBUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# The core corner farthest from the mean of the control registers
set spares    {}
set sum_x     0.0
set sum_y     0.0
set registers 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    if {[on_root [[$inst findITerm CLK] getNet] $root]} {
      lappend spares $inst
    }
  } elseif {[string match u_csr.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr registers
  }
}
if {[llength $spares] == 0 || $registers == 0} {
  error "spares_control: no spare flop or register of the control clock"
}

set core [$block getCoreArea]
set mean_x [expr {$sum_x / $registers}]
set mean_y [expr {$sum_y / $registers}]
set far_x [expr {abs($mean_x - [$core xMin]) > abs($mean_x - [$core xMax]) ? [$core xMin] : [$core xMax] - 2000}]
set far_y [expr {abs($mean_y - [$core yMin]) > abs($mean_y - [$core yMax]) ? [$core yMin] : [$core yMax] - 2000}]

foreach inst $spares {
  $inst setLocation $far_x $far_y
}
puts "spares_control: [llength $spares] spare flops moved to [expr {$far_x / 1000.0}] [expr {$far_y / 1000.0}] um"
