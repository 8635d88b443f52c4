# =============================================================================
# detail_place.tcl
# Ring port buffers into the ring columns
# =============================================================================

# The port buffers come in after global placement and would be legalized
# wherever they were dropped. Those of the ring ports join the column of
# their stage and start level with their pin.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set moved 0
foreach {pattern side} {ring_in_* west ring_out_* east} {
  set group  [$block findGroup "ring_$side"]
  set column [lindex [[$group getRegion] getBoundaries] 0]
  set x [expr {([$column xMin] + [$column xMax]) / 2}]
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$bterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$inst getGroup] eq "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
        $group addInst $inst
        $inst setLocation $x $y
        incr moved
      }
    }
  }
}
puts "Ring port buffers placed in their columns: $moved"

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# The flow buffers no port under case analysis, nor the resets, whose
# synchronizer flops are held as instantiated, nor the scan ports that the
# chains brought in. Each of these gets its own buffer at the pin. The clock
# ports are left to the tree.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}
      || [$bterm getName] in {core_clk ctrl_clk test_clk}} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    continue
  }

  set name [string map {\[ _ \] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$name"]
  set inner_net [odb::dbNet_create $block "port_$name"]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inner_net
    $inst setDoNotTouch $dont_touch
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  }
  set pin_box [$bterm getBBox]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr added
}
puts "Port buffers added: $added"
