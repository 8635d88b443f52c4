# =============================================================================
# cts.tcl
# Clock tree preparation of mxu
# =============================================================================

# Clock nets are estimated on M5, where the tree is routed, and not by the
# platform's average of all layers, which is over twice as resistive.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Macro clock gates
# -----------------------------------------------------------------------------

# Each macro clock pin has a clock gate of its own. The tree builder would
# give the macros a tree of their own, balanced apart from the registers, so
# the gates and the macro pins are taken off the tree while it is built.
# The macros then get their clock ahead of the registers, which covers the
# 50 ps hold time of their inputs (cts_post.tcl).
#
# The gate drives the 25 fF clock pin of the macro up the pin channel, so it
# is moved under the pin and takes the strongest gate of the library. With
# the fourfold one the pin saw 75 ps of slew at the typical corner, over
# the 60 ps that sign-off allows there.
set ::macro_clock_pins  {}
set ::macro_clock_gates {}
foreach inst [$block getInsts] {
  set macro_box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {clk wclk rclk} [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gate "NULL"
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set gate [$net_iterm getInst]
      }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }

    lappend ::macro_clock_pins [list $iterm $net]
    $iterm disconnect

    regexp {_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] -> threshold
    $gate swapMaster [[ord::get_db] findMaster "ICGx8DC_ASAP7_75t_$threshold"]

    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[$macro_box yMin] - round(3.0 * $dbu)}]
    $gate setLocation $x $y

    set clock_pin [$gate findITerm CLK]
    lappend ::macro_clock_gates [list $clock_pin [$clock_pin getNet]]
    $clock_pin disconnect
  }
}
puts "Macro clock gates off the tree: [llength $::macro_clock_gates]"
