# =============================================================================
# irq_mask_edit.tcl
# Release 1.4.1 metal edit on the spare cells
# =============================================================================

# Applies the change that scripts/spare_change.py mapped onto the spare
# islands of release 1.4. Only pins move between nets, and new nets are
# made: every cell keeps its master and place. Every net whose pins changed
# loses its wires, so that the router redraws those nets alone.

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

set report [open $::env(ECO_REPORT) w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

# -----------------------------------------------------------------------------
# Change records
# -----------------------------------------------------------------------------

set prefix ""
set new_nets {}
set spare_pins {}
set rewires {}
set listed_nets {}
set handle [open $::env(ECO_CHANGE)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    prefix {
      set prefix [lindex $line 1]
    }
    net {
      lappend new_nets [lindex $line 1]
    }
    flop -
    spare {
      lassign $line kind instance master pin net old
      lappend spare_pins [dict create kind $kind instance $instance master $master pin $pin net $net old $old]
    }
    rewire {
      lassign $line kind instance pin net old
      lappend rewires [dict create instance $instance pin $pin net $net old $old]
    }
    touched {
      lappend listed_nets [lindex $line 1]
    }
    default {
      error "irq_mask_edit: unknown record: $line"
    }
  }
}
close $handle
if {$prefix eq "" || [llength $spare_pins] == 0} {
  error "irq_mask_edit: $::env(ECO_CHANGE) holds no spare pins"
}

# Layout names keep the brackets of escaped netlist names escaped.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "irq_mask_edit: no cell $name"
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc net_name {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "-"
  }
  return [plain [$net getName]]
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "irq_mask_edit: [plain [$inst getName]] has no pin $pin"
  }
  return $iterm
}

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
note "Start cells: [dict size $start_cells]"

# -----------------------------------------------------------------------------
# Spare checks
# -----------------------------------------------------------------------------

# A spare may be rewired only while it is unused: gate inputs on the
# island's tie nets and no load on the output, flop data on the zero net.
set spares [dict create]
foreach entry $spare_pins {
  dict set spares [dict get $entry instance] [dict get $entry master]
}
set spare_outputs [dict create]
dict for {name master} $spares {
  if {![regexp {^spare_([a-z])([0-9]+)_([a-z]+[0-9]*)$} $name -> zone index suffix]} {
    error "irq_mask_edit: $name is not a spare cell"
  }
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "irq_mask_edit: $name is [[$inst getMaster] getName], the change expects $master"
  }
  set one "spare_${zone}${index}_one"
  set zero "spare_${zone}${index}_zero"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set spare_outputs [[$iterm getMTerm] getName]@$name 1
    }
  }
  if {[string match flop* $suffix]} {
    if {[net_name [find_iterm $inst D]] ne $zero} {
      error "irq_mask_edit: spare flop $name is in use, D on [net_name [find_iterm $inst D]]"
    }
    continue
  }
  if {[string match tie* $suffix]} {
    error "irq_mask_edit: tie cell $name cannot take new logic"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [net_name $iterm] ni [list $one $zero]} {
      error "irq_mask_edit: spare $name is in use, [[$iterm getMTerm] getName] on [net_name $iterm]"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          error "irq_mask_edit: spare $name is in use, its output drives [plain [[$load getInst] getName]]"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        error "irq_mask_edit: spare $name is in use, its output drives a port"
      }
    }
  }
}

foreach entry $spare_pins {
  set inst [find_inst [dict get $entry instance]]
  set iterm [find_iterm $inst [dict get $entry pin]]
  set flop [string match SDF* [[$inst getMaster] getName]]
  if {([dict get $entry kind] eq "flop" || $flop) && !($flop && [dict get $entry pin] eq "D")} {
    error "irq_mask_edit: only the D pin of a spare flop may change, not [dict get $entry instance]/[dict get $entry pin]"
  }
  if {[net_name $iterm] ne [dict get $entry old]} {
    error "irq_mask_edit: [dict get $entry instance]/[dict get $entry pin] is on [net_name $iterm], the change expects [dict get $entry old]"
  }
}

# -----------------------------------------------------------------------------
# Sink checks
# -----------------------------------------------------------------------------

# Outside the spares, only the sinks that the derivation rewires may move:
# the D pin of a register, or a gate input that takes a net driven by a
# spare of this change.
set driven_by_spares [dict create]
foreach entry $spare_pins {
  if {[dict exists $spare_outputs [dict get $entry pin]@[dict get $entry instance]]} {
    dict set driven_by_spares [dict get $entry net] 1
  }
}
foreach entry $rewires {
  set name [dict get $entry instance]
  if {[regexp {^spare_} $name]} {
    error "irq_mask_edit: spare $name appears as a rewired sink"
  }
  set inst [find_inst $name]
  set iterm [find_iterm $inst [dict get $entry pin]]
  set master [[$inst getMaster] getName]
  if {![$iterm isInputSignal]} {
    error "irq_mask_edit: $name/[dict get $entry pin] is no input"
  }
  set register [expr {[string match SDF* $master] || [string match DFF* $master]}]
  set spare_driven [dict exists $driven_by_spares [dict get $entry net]]
  if {$register ? [dict get $entry pin] ne "D" : (!$spare_driven || [$iterm isClocked])} {
    error "irq_mask_edit: $name ($master) pin [dict get $entry pin] is neither a register D pin nor a gate input fed by a spare of the change"
  }
  if {[$inst isDoNotTouch]} {
    error "irq_mask_edit: $name is dont_touch"
  }
  if {[net_name $iterm] ne [dict get $entry old]} {
    error "irq_mask_edit: $name/[dict get $entry pin] is on [net_name $iterm], the change expects [dict get $entry old]"
  }
}

# -----------------------------------------------------------------------------
# New nets
# -----------------------------------------------------------------------------

foreach name $new_nets {
  if {![string match "${prefix}_*" $name]} {
    error "irq_mask_edit: new net $name lacks the prefix $prefix"
  }
  if {[find_net $name] ne "NULL"} {
    error "irq_mask_edit: net $name exists already"
  }
  odb::dbNet_create $block $name
}
note "New nets: [llength $new_nets]"

# -----------------------------------------------------------------------------
# Rewiring
# -----------------------------------------------------------------------------

set touched [dict create]

# Tie nets and spare gates carry dont_touch, which is cleared only while a
# pin moves and then set again.
proc move {iterm net_name} {
  global touched
  set new_net [find_net $net_name]
  if {$new_net eq "NULL"} {
    error "irq_mask_edit: no net $net_name"
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL" && [$old_net getId] == [$new_net getId]} {
    return
  }
  set kept {}
  foreach net [list $old_net $new_net] {
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept $net
    }
  }
  if {$old_net ne "NULL"} {
    $iterm disconnect
    dict set touched [$old_net getName] 1
  }
  $iterm connect $new_net
  dict set touched [$new_net getName] 1
  foreach net $kept {
    $net setDoNotTouch 1
  }
}

dict for {name master} $spares {
  set inst [find_inst $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach entry $spare_pins {
    if {[dict get $entry instance] ne $name} {
      continue
    }
    move [find_iterm $inst [dict get $entry pin]] [dict get $entry net]
    note [format "Spare %-18s %-4s %-8s -> %s" $name [dict get $entry pin] [dict get $entry old] [dict get $entry net]]
  }
  $inst setDoNotTouch $kept
}

foreach entry $rewires {
  set inst [find_inst [dict get $entry instance]]
  move [find_iterm $inst [dict get $entry pin]] [dict get $entry net]
  note "Rewired [dict get $entry instance]/[dict get $entry pin]: [dict get $entry old] -> [dict get $entry net]"
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

if {[llength [$block getInsts]] != [dict size $start_cells]} {
  error "irq_mask_edit: the cell count changed"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]
      || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "irq_mask_edit: cell [plain $name] was added, moved or resized"
  }
}

foreach name $new_nets {
  set net [find_net $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "irq_mask_edit: new net $name has $drivers drivers and $loads loads"
  }
}

set plain_touched [lsort [lmap name [dict keys $touched] {plain $name}]]
if {[llength $listed_nets] > 0 && $plain_touched ne [lsort $listed_nets]} {
  error "irq_mask_edit: touched nets differ from the change's list"
}

# -----------------------------------------------------------------------------
# Wires
# -----------------------------------------------------------------------------

set cleared 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
note "Nets whose pins changed: [dict size $touched], wires taken up: $cleared"
foreach name $plain_touched {
  note "  touched $name"
}

close $report
write_db $::env(ECO_OUTPUT)

# The simulation and the equivalence check read the netlist without
# physical cells, which have no Liberty function.
if {[info exists ::env(ECO_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ECO_NETLIST)
}
