# =============================================================================
# clockroot_check_spares.tcl
# Spare islands and spare port buffers, release 1.5
# =============================================================================

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set failures 0

proc result {item passed figure} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [string trimright [format "%-4s  %-13s  %s" [expr {$passed ? "PASS" : "FAIL"}] $item $figure]]
}

proc note {item figure} {
  puts [string trimright [format "%-4s  %-13s  %s" INFO $item $figure]]
}

proc sample {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([join [lrange $items 0 3] {; }][expr {[llength $items] > 4 ? "; ..." : ""}])"
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set design $::env(CHECK_DB)
if {![file readable $design]} {
  result design 0 "cannot read $design"
  puts "Spare cell check: 1 failed"
  exit 1
}
read_db $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# -----------------------------------------------------------------------------
# Spare cell names
# -----------------------------------------------------------------------------

set island_masters {
  flop0 SDFHx1_ASAP7_75t_R
  flop1 SDFHx1_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R
  nand1 NAND2x1_ASAP7_75t_R
  nor0  NOR2x1_ASAP7_75t_R
  nor1  NOR2x1_ASAP7_75t_R
  inv0  INVx1_ASAP7_75t_R
  inv1  INVx1_ASAP7_75t_R
  buf0  BUFx2_ASAP7_75t_L
  aoi0  AOI22x1_ASAP7_75t_R
  oai0  OAI22x1_ASAP7_75t_R
  xor0  XOR2x2_ASAP7_75t_R
  and0  AND2x2_ASAP7_75t_R
  or0   OR2x2_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
  delay0 HB3xp67_ASAP7_75t_R
}
set zones      {c s g w e}
set hold_zones {c s}

proc wanted_suffixes {zone} {
  global island_masters hold_zones
  set suffixes [dict keys $island_masters]
  if {$zone ni $hold_zones} {
    set suffixes [lsearch -all -inline -not -exact $suffixes delay0]
  }
  return $suffixes
}

# Spare port buffers. Release 1.5 reads MASK_ALL from s_axil_wdata[31]
# under s_axil_wstrb[3], so those two bits are read bits here.
set spare_ports {}
for {set bit 16} {$bit < 31} {incr bit} {
  lappend spare_ports [list "s_axil_wdata\[$bit\]" "port_buffer_s_axil_wdata_$bit" wdata]
}
foreach bit {2} {
  lappend spare_ports [list "s_axil_wstrb\[$bit\]" "port_buffer_s_axil_wstrb_$bit" wstrb]
}
set port_buffer_names [lmap port $spare_ports {lindex $port 1}]

# A metal revision names the spare cells that it took into use, in the
# change list of its logic change ("spare NAME ..." and "flop NAME ..."
# lines). Those cells leave their ties, and their outputs and those of the
# spare port buffers that feed them drive logic.
set used_spares [dict create]
if {[info exists ::env(CHECK_USED_SPARES)] && $::env(CHECK_USED_SPARES) ne ""} {
  if {[catch {open $::env(CHECK_USED_SPARES)} handle]} {
    result used 0 "cannot read the change list '$::env(CHECK_USED_SPARES)'"
    puts "Spare cell check: 1 failed"
    exit 1
  }
  while {[gets $handle line] >= 0} {
    if {[regexp {^(spare|flop)\s+(\S+)} $line -> kind name]} {
      if {![string match spare_* $name]} {
        close $handle
        result used 0 "change list names $name, not a spare cell"
        puts "Spare cell check: 1 failed"
        exit 1
      }
      dict set used_spares $name $kind
    }
  }
  close $handle
  if {[dict size $used_spares] == 0} {
    result used 0 "no spare cell in the change list '$::env(CHECK_USED_SPARES)'"
    puts "Spare cell check: 1 failed"
    exit 1
  }
}

# Standard cells leave out macros, taps, fill and decaps.
set cells          {}
set islands        [dict create]
set unparsed_cells {}
set by_name        [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master isFiller] ||
      [string match TAPCELL* $master_name] || [string match FILLER* $master_name] ||
      [string match DECAP* $master_name]} {
    continue
  }
  lappend cells $inst
  set name [plain_name $inst]
  dict set by_name $name $inst
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_([a-z])(0|[1-9][0-9]*)_([a-z0-9]+)$} $name -> zone index suffix] ||
      $zone ni $zones || ![dict exists $island_masters $suffix]} {
    lappend unparsed_cells $inst
    continue
  }
  dict set islands "$zone$index" $suffix $inst
}

set island_names [lsort -dictionary [dict keys $islands]]
set zone_counts {}
foreach zone $zones {
  lappend zone_counts "$zone [llength [lsearch -all -glob $island_names "$zone*"]]"
}
set unparsed [lmap inst $unparsed_cells {plain_name $inst}]
result islands [expr {[llength $island_names] > 0 && [llength $unparsed] == 0}] \
  [format "%d islands (%s), %d spare instances with an unknown zone, index or cell%s" \
     [llength $island_names] [join $zone_counts {, }] [llength $unparsed] [sample $unparsed]]

proc zone_of {island} {
  return [string index $island 0]
}

proc island_cells {island} {
  global islands
  return [dict values [dict get $islands $island]]
}

# A complete island holds every cell of its zone with the right master.
set complete [dict create]
set contents [dict create]
set places   [dict create]
foreach island $island_names {
  set zone  [zone_of $island]
  set found [dict get $islands $island]
  set faults {}
  foreach suffix [wanted_suffixes $zone] {
    if {![dict exists $found $suffix]} {
      lappend faults "no $suffix"
    } elseif {[[[dict get $found $suffix] getMaster] getName] ne [dict get $island_masters $suffix]} {
      lappend faults "$suffix [[[dict get $found $suffix] getMaster] getName]"
    }
  }
  dict set complete $island [expr {[llength $faults] == 0}]
  foreach suffix [dict keys $found] {
    if {$suffix ni [wanted_suffixes $zone]} {
      lappend faults "extra $suffix"
    }
  }
  dict set contents $island $faults

  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach inst [dict values $found] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  dict set places $island [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]]
}

# -----------------------------------------------------------------------------
# Spare area
# -----------------------------------------------------------------------------

set cell_total 0.0
foreach inst $cells {
  set cell_total [expr {$cell_total + [cell_area $inst]}]
}

set zone_area  [dict create]
set zone_cells [dict create]
set area_zones [concat $zones port [expr {[llength $unparsed_cells] > 0 ? "unparsed" : ""}]]
foreach zone $area_zones {
  dict set zone_area  $zone 0.0
  dict set zone_cells $zone 0
}
foreach inst $unparsed_cells {
  dict set zone_area unparsed [expr {[dict get $zone_area unparsed] + [cell_area $inst]}]
  dict incr zone_cells unparsed
}
foreach island $island_names {
  set zone [zone_of $island]
  foreach inst [island_cells $island] {
    dict set zone_area $zone [expr {[dict get $zone_area $zone] + [cell_area $inst]}]
    dict incr zone_cells $zone
  }
}
foreach name $port_buffer_names {
  if {[dict exists $by_name $name]} {
    dict set zone_area port [expr {[dict get $zone_area port] + [cell_area [dict get $by_name $name]]}]
    dict incr zone_cells port
  }
}

set spare_total 0.0
set spare_count 0
set zone_figures {}
foreach zone $area_zones {
  set spare_total [expr {$spare_total + [dict get $zone_area $zone]}]
  incr spare_count [dict get $zone_cells $zone]
  lappend zone_figures [format "%s %d cells %.2f um2" $zone [dict get $zone_cells $zone] [dict get $zone_area $zone]]
}
note zones [join $zone_figures {, }]

set share [expr {100.0 * $spare_total / max($cell_total, 1e-9)}]
result area [expr {$share >= 1.5 && $share <= 3.0}] \
  [format "%.2f%% spare (%d cells, %.1f um2 of %.1f um2 standard cells), allowed 1.5 to 3%%" \
     $share $spare_count $spare_total $cell_total]

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

set columns [dict create]
foreach {side zone} {west w east e} {
  set group [$block findGroup ring_$side]
  if {$group eq "NULL" || [$group getRegion] eq "NULL" ||
      [llength [[$group getRegion] getBoundaries]] == 0} {
    result coverage 0 "no region for the group ring_$side"
    continue
  }
  set boxes {}
  foreach box [[$group getRegion] getBoundaries] {
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  dict set columns $side [list $zone $boxes]
}

proc inside_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set complete_places {}
foreach island $island_names {
  if {[dict get $complete $island]} {
    lappend complete_places [list $island {*}[dict get $places $island]]
  }
}

set cover_limit   20.0
set worst         0.0
set worst_cell    ""
set worst_island  ""
set far_cells     0
set covered_cells 0
foreach inst $cells {
  set name [plain_name $inst]
  if {[string match spare_* $name] || $name in $port_buffer_names} {
    continue
  }
  lassign [centre $inst] x y
  set in_column 0
  dict for {side column} $columns {
    if {[inside_boxes $x $y [lindex $column 1]]} {
      set in_column 1
    }
  }
  if {$in_column} {
    continue
  }
  incr covered_cells
  set nearest Inf
  set nearest_island ""
  foreach place $complete_places {
    lassign $place island px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_island $island
    }
  }
  if {$nearest > $cover_limit} {
    incr far_cells
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell $name
    set worst_island $nearest_island
  }
}

if {[llength $complete_places] == 0} {
  result coverage 0 "no complete island among [llength $island_names]"
} else {
  result coverage [expr {$far_cells == 0 && [dict size $columns] == 2}] \
    [format "worst %.1f um from %s to island %s, %d of %d cells outside the ring columns beyond %.0f um" \
       $worst $worst_cell $worst_island $far_cells $covered_cells $cover_limit]
}

# Each ring column holds three complete islands of its own zone, inside its
# region and members of its group, one in each third of its height.
dict for {side column} $columns {
  lassign $column zone boxes
  set y0 Inf
  set y1 -Inf
  foreach box $boxes {
    set y0 [expr {min($y0, [lindex $box 1])}]
    set y1 [expr {max($y1, [lindex $box 3])}]
  }
  set thirds {}
  set faults {}
  set members [lsearch -all -inline -glob $island_names "$zone*"]
  foreach island $members {
    if {![dict get $complete $island]} {
      lappend faults "$island incomplete"
    }
    set outside 0
    set strangers 0
    foreach inst [island_cells $island] {
      set box [$inst getBBox]
      if {![inside_boxes [microns [$box xMin]] [microns [$box yMin]] $boxes] ||
          ![inside_boxes [microns [$box xMax]] [microns [$box yMax]] $boxes]} {
        incr outside
      }
      set group [$inst getGroup]
      if {$group eq "NULL" || [$group getName] ne "ring_$side"} {
        incr strangers
      }
    }
    if {$outside > 0} {
      lappend faults "$island has $outside cells outside"
    }
    if {$strangers > 0} {
      lappend faults "$island has $strangers cells not in ring_$side"
    }
    set y [lindex [dict get $places $island] 1]
    lappend thirds [expr {min(2, max(0, int(3.0 * ($y - $y0) / max($y1 - $y0, 1e-9))))}]
  }
  if {[llength $members] > 0 && [lsort -unique $thirds] ne {0 1 2}} {
    lappend faults "thirds of the height {[lsort -integer $thirds]}"
  }
  set heights [lmap island $members {format "%s at %.1f um" $island [lindex [dict get $places $island] 1]}]
  result coverage [expr {[llength $members] == 3 && [llength $faults] == 0}] \
    [format "%s ring column: %d %s islands%s, three wanted inside, one in each third%s" $side [llength $members] $zone \
       [expr {[llength $heights] > 0 ? " ([join $heights {, }])" : ""}] [sample $faults]]
}

# -----------------------------------------------------------------------------
# Clock roots
# -----------------------------------------------------------------------------

# Every cell of a mux stands for its root. A mux that is not found is left
# out, and the flops on its clock then have no root.
source [file join [file dirname [file normalize [info script]]] .. flow clockroot_mux.tcl]

set root_names [dict create]
set root_group [dict create ctrl_group_clk 3]
for {set group 0} {$group < 4} {incr group} {
  dict set root_group "group_clk\[$group\]" $group
}
foreach {mux root} {u_ctrl_mux ctrl_group_clk u_func_mux_0 group_clk[0] u_func_mux_1 group_clk[1]
                    u_func_mux_2 group_clk[2] u_func_mux_3 group_clk[3]} {
  if {[catch {mux_cells $block $mux} mux_insts]} {
    continue
  }
  foreach inst $mux_insts {
    dict set root_names [$inst getName] $root
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Root of a register's clock through buffers, inverters, delay cells and
# clock gates, returned as {root gate}, gate being the first clock gate met.
# The root is empty where the walk stops elsewhere.
proc clock_root {inst} {
  global root_names
  set net  [input_net $inst CLK]
  set gate ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list "" $gate]
    }
    if {[dict exists $root_names [$driver getName]]} {
      return [list [dict get $root_names [$driver getName]] $gate]
    }
    switch -glob -- [[$driver getMaster] getName] {
      ICG* {
        if {$gate eq ""} {
          set gate [plain_name $driver]
        }
        set net [input_net $driver CLK]
      }
      BUF*    -
      CLKBUF* -
      HB*     -
      INV*    -
      CKINV*  { set net [input_net $driver A] }
      default { return [list "" $gate] }
    }
  }
  return [list "" $gate]
}

# Functional scan flops with their places and roots.
set registers {}
foreach inst $cells {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [plain_name $inst]]} {
    continue
  }
  lappend registers [list $inst {*}[centre $inst] [lindex [clock_root $inst] 0]]
}

# Roots that most of the eight functional scan flops nearest a place have.
# A tied vote accepts each root in the tie.
proc majority_roots {x y} {
  global registers
  set ranked {}
  foreach register $registers {
    lassign $register inst rx ry root
    if {$root eq ""} {
      continue
    }
    lappend ranked [list [expr {hypot($rx - $x, $ry - $y)}] $root]
  }
  set votes [dict create]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 7] {
    dict incr votes [lindex $entry 1]
  }
  set most [tcl::mathfunc::max 0 {*}[dict values $votes]]
  set roots {}
  dict for {root count} $votes {
    if {$count == $most} {
      lappend roots $root
    }
  }
  return $roots
}

# -----------------------------------------------------------------------------
# Island contents
# -----------------------------------------------------------------------------

set flop_roots [dict create]
set faulty {}
foreach island $island_names {
  set found [dict get $islands $island]
  set area 0.0
  foreach inst [dict values $found] {
    set area [expr {$area + [cell_area $inst]}]
  }
  set clocks {}
  foreach suffix {flop0 flop1} {
    if {[dict exists $found $suffix]} {
      set flop [dict get $found $suffix]
      lassign [clock_root $flop] root gate
      dict set flop_roots $flop [list $root $gate]
      lappend clocks [expr {$root eq "" ? "none" : $root}][expr {$gate eq "" ? "" : " through $gate"}]
    }
  }
  set faults [dict get $contents $island]
  if {[llength $faults] > 0} {
    lappend faulty "$island [join $faults {, }]"
  }
  lassign [dict get $places $island] x y
  note island [format "%-4s at %6.2f %5.2f um  %2d cells  %5.2f um2  clock %-14s %s" \
    $island $x $y [dict size $found] $area [join [lsort -unique $clocks] {, }] \
    [expr {[llength $faults] == 0 ? "" : [join $faults {, }]}]]
}

result contents [expr {[llength $island_names] > 0 && [llength $faulty] == 0}] \
  [format "%d of %d islands differ from the cell table%s" [llength $faulty] [llength $island_names] [sample $faulty]]

# -----------------------------------------------------------------------------
# Ties, open outputs and dont_touch
# -----------------------------------------------------------------------------

# A tie net must be named for its island and driven by that island's tie
# cell alone.
proc tie_driver_ok {net island suffix pin} {
  global islands
  if {![dict exists $islands $island $suffix]} {
    return 0
  }
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set iterm
  }]
  if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver [lindex $drivers 0]
  return [expr {[$driver getInst] eq [dict get $islands $island $suffix] && [[$driver getMTerm] getName] eq $pin}]
}

proc on_tie {iterm island} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  switch -- [$net getName] \
    "spare_${island}_one"  { return [tie_driver_ok $net $island tiehi H] } \
    "spare_${island}_zero" { return [tie_driver_ok $net $island tielo L] }
  return 0
}

proc has_load {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set tie_faults   {}
set open_faults  {}
set touch_faults {}
set gate_count   0
foreach island $island_names {
  dict for {suffix inst} [dict get $islands $island] {
    set name [plain_name $inst]
    if {[string match flop* $suffix]} {
      if {[$inst isDoNotTouch]} {
        lappend touch_faults "$name held"
      }
      continue
    }
    incr gate_count
    if {[dict exists $used_spares $name]} {
      if {![$inst isDoNotTouch]} {
        lappend touch_faults "$name free"
      }
      continue
    }
    if {![$inst isDoNotTouch]} {
      lappend touch_faults "$name free"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {![on_tie $iterm $island]} {
          set net [$iterm getNet]
          lappend tie_faults "$name/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      } elseif {[$iterm isOutputSignal]} {
        switch -- $suffix {
          tiehi   { set wanted "spare_${island}_one" }
          tielo   { set wanted "spare_${island}_zero" }
          default { set wanted "" }
        }
        set net [$iterm getNet]
        if {$wanted ne ""} {
          if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend tie_faults "$name/$pin not on $wanted"
          }
        } elseif {[has_load $net]} {
          lappend open_faults "$name/$pin drives [$net getName]"
        }
      }
    }
  }
}

set tie_ok [expr {$gate_count > 0 && [llength $tie_faults] + [llength $open_faults] + [llength $touch_faults] == 0}]
result ties $tie_ok \
  [format "%d spare gates, %d inputs off their island's tie net%s, %d outputs with a load%s, %d dont_touch faults%s" \
     $gate_count [llength $tie_faults] [sample $tie_faults] [llength $open_faults] [sample $open_faults] \
     [llength $touch_faults] [sample $touch_faults]]

# -----------------------------------------------------------------------------
# Chain description
# -----------------------------------------------------------------------------

set chain_file  [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : ""}]
set described   [dict create]
set place_of    [dict create]
set chain_error ""
if {$chain_file eq "" || ![file readable $chain_file]} {
  set chain_error "cannot read the chain description '$chain_file'"
} else {
  set handle [open $chain_file]
  set line_number 0
  foreach line [split [read $handle] "\n"] {
    incr line_number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[catch {llength $line} fields] || $fields != 5 ||
        ![string is integer -strict [lindex $line 0]] || ![string is integer -strict [lindex $line 1]] ||
        ![string is integer -strict [lindex $line 3]] || [lindex $line 4] ni {0 1}} {
      set chain_error "[file tail $chain_file]:$line_number unparsed: $line"
      break
    }
    lassign $line chain position name group inverted
    if {![dict exists $described $chain]} {
      dict set described $chain {}
    }
    if {$position != [llength [dict get $described $chain]]} {
      set chain_error "[file tail $chain_file]:$line_number position $position out of order"
      break
    }
    dict lappend described $chain [list $name $group]
    dict set place_of $name [list $chain $position $group]
  }
  close $handle
  if {$chain_error eq "" && [dict size $described] == 0} {
    set chain_error "no chain in [file tail $chain_file]"
  }
}
if {$chain_error ne ""} {
  result chains 0 $chain_error
} else {
  note chains "[dict size $described] chains, [dict size $place_of] elements in [file tail $chain_file]"
}

# -----------------------------------------------------------------------------
# Scan connections
# -----------------------------------------------------------------------------

set test_mode_port [$block findBTerm test_mode]
set test_mode_net  [expr {$test_mode_port eq "NULL" ? "NULL" : [$test_mode_port getNet]}]

proc port_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return NULL
    }
    set net [input_net $driver A]
  }
  return NULL
}

# Scan elements that a shift net reaches through buffers, inverters and the
# test_mode gates, by name: flop SI pins, lockup latch D pins and scan_out
# ports.
proc scan_successors {start} {
  global test_mode_net
  set found   {}
  set pending [list $start]
  set seen    [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      switch -glob -- "[[$inst getMaster] getName]/$pin" {
        SDFH*/SI -
        DLL*/D   { lappend found [plain_name $inst] }
        BUF*/A   -
        HB*/A    -
        INV*/A   { lappend pending [output_net $inst] }
        AND2*/A  -
        AND2*/B  {
          set other [input_net $inst [expr {$pin eq "A" ? "B" : "A"}]]
          if {$test_mode_net ne "NULL" && [port_source $other] eq $test_mode_net} {
            lappend pending [output_net $inst]
          }
        }
      }
    }
  }
  return $found
}

# The net that feeds a chain element's successor.
proc shift_net {chain position} {
  global described block by_name
  if {$position < 0} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    return [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  }
  set name [lindex [dict get $described $chain] $position 0]
  if {![dict exists $by_name $name]} {
    return NULL
  }
  return [output_net [dict get $by_name $name]]
}

# Each shift group's scan enable tree grows from the select of its test
# clock mux. The buffer at the head of the tree may be renamed or bypassed
# by repair, so the tree is traced back to that select net.
set enable_nets [dict create]
for {set group 0} {$group < 4} {incr group} {
  if {![catch {mux_select_net $block u_test_mux_$group} select]} {
    dict set enable_nets $select $group
  }
}

proc enable_group {inst} {
  global enable_nets
  set net      [input_net $inst SE]
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[dict exists $enable_nets $net]} {
      return [expr {$inverted ? "inverted" : [dict get $enable_nets $net]}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    switch -glob -- [[$driver getMaster] getName] {
      BUF* -
      HB*  { set net [input_net $driver A] }
      INV* {
        set inverted [expr {!$inverted}]
        set net [input_net $driver A]
      }
      default { return none }
    }
  }
  return none
}

# -----------------------------------------------------------------------------
# Spare flops
# -----------------------------------------------------------------------------

set zone_root [dict create c ctrl_group_clk w "group_clk\[0\]" e "group_clk\[3\]"]

set flop_count      0
set clock_faults    {}
set data_faults     {}
set group_faults    {}
set chain_faults    {}
set flop_roots_used [dict create]
foreach island $island_names {
  set zone [zone_of $island]
  foreach suffix {flop0 flop1} {
    if {![dict exists $islands $island $suffix]} {
      continue
    }
    incr flop_count
    set flop [dict get $islands $island $suffix]
    set name [plain_name $flop]
    lassign [dict get $flop_roots $flop] root gate

    # Clock
    if {[dict exists $zone_root $zone]} {
      set wanted [list [dict get $zone_root $zone]]
    } else {
      set wanted [majority_roots {*}[dict get $places $island]]
    }
    if {[llength $wanted] == 0} {
      lappend clock_faults "$name has no functional register with a clock root near it"
    } elseif {$root eq "" || $gate ne "" || $root ni $wanted} {
      lappend clock_faults "$name clock [expr {$root eq "" ? "without root" : $root}][expr {$gate eq "" ? "" : " gated by $gate"}], wanted [join $wanted { or }]"
    }
    if {$root ne "" && $gate eq ""} {
      dict incr flop_roots_used $root
    }

    # Data tie, unless a revision took the flop into use
    set data [input_net $flop D]
    if {[dict exists $used_spares $name]} {
    } elseif {$data eq "NULL" || [$data getName] ne "spare_${island}_zero" || ![tie_driver_ok $data $island tielo L]} {
      lappend data_faults "$name D on [expr {$data eq "NULL" ? "no net" : [$data getName]}]"
    }

    # Shift group
    set property [odb::dbIntProperty_find $flop scan_group]
    set group [expr {$property eq "NULL" ? "none" : [$property getValue]}]
    if {$root ne ""} {
      set wanted_group [dict get $root_group $root]
    } elseif {[llength $wanted] > 0} {
      set wanted_group [dict get $root_group [lindex $wanted 0]]
    } else {
      set wanted_group unknown
    }
    if {$group ne $wanted_group} {
      lappend group_faults "$name scan_group $group, wanted $wanted_group"
    }
    set enable [enable_group $flop]
    if {$enable ne $group} {
      lappend group_faults "$name scan enable of group $enable"
    }

    # Chain place
    if {$chain_error ne ""} {
      lappend chain_faults "$name without a chain description"
      continue
    }
    if {![dict exists $place_of $name]} {
      lappend chain_faults "$name not described"
      continue
    }
    lassign [dict get $place_of $name] chain position described_group
    if {$described_group ne $group} {
      lappend group_faults "$name described in group $described_group"
    }
    set before [scan_successors [shift_net $chain [expr {$position - 1}]]]
    if {$before ne [list $name]} {
      lappend chain_faults "$name not after chain $chain position [expr {$position - 1}] ([llength $before] successors there)"
    }
    set elements [dict get $described $chain]
    if {$position + 1 < [llength $elements]} {
      set next [lindex $elements [expr {$position + 1}] 0]
    } else {
      set next "scan_out\[$chain\]"
    }
    set after [scan_successors [output_net $flop]]
    if {$after ne [list $next]} {
      lappend chain_faults "$name drives {$after} instead of $next"
    }
  }
}

set used {}
dict for {root count} $flop_roots_used {
  lappend used "$count on $root"
}
if {[llength $used] == 0} {
  set used [list "none on an ungated root"]
}
set flop_faults [concat $clock_faults $data_faults $group_faults $chain_faults]
result flops [expr {$flop_count > 0 && [llength $flop_faults] == 0}] \
  [format "%d spare flops (%s), faults in %d clocks, %d D ties, %d groups or scan enables, %d chain places%s" \
     $flop_count [join $used {, }] [llength $clock_faults] [llength $data_faults] [llength $group_faults] \
     [llength $chain_faults] [sample $flop_faults]]

# -----------------------------------------------------------------------------
# Control registers
# -----------------------------------------------------------------------------

set control_spares {}
dict for {flop walk} $flop_roots {
  lassign $walk root gate
  if {$root eq "ctrl_group_clk" && $gate eq ""} {
    lappend control_spares [centre $flop]
  }
}

set control_limit  20.0
set control_count  0
set short_count    0
set worst_register ""
set worst_within   Inf
set worst_second   0.0
foreach register $registers {
  lassign $register inst x y root
  if {$root ne "ctrl_group_clk"} {
    continue
  }
  incr control_count
  set distances {}
  foreach place $control_spares {
    lassign $place px py
    lappend distances [expr {hypot($px - $x, $py - $y)}]
  }
  set distances [lsort -real $distances]
  set within 0
  foreach distance $distances {
    if {$distance <= $control_limit} {
      incr within
    }
  }
  set second [expr {[llength $distances] > 1 ? [lindex $distances 1] : Inf}]
  if {$within < 2} {
    incr short_count
  }
  if {$within < $worst_within || ($within == $worst_within && $second > $worst_second)} {
    set worst_within   $within
    set worst_second   $second
    set worst_register [plain_name $inst]
  }
}

if {$control_count == 0} {
  result control 0 "no register on ctrl_group_clk"
} else {
  result control [expr {$short_count == 0}] \
    [format "%d control registers, %d spare flops on ctrl_group_clk, worst %s with %d within %.0f um (second nearest %.1f um), %d with fewer than 2" \
       $control_count [llength $control_spares] $worst_register $worst_within $control_limit $worst_second $short_count]
}

# -----------------------------------------------------------------------------
# Spare port buffers
# -----------------------------------------------------------------------------

# The master that most read bits of a bus drive first. On a tie the slower
# cell is taken, hold buffers by size ahead of plain buffers.
proc master_rank {master} {
  foreach {pattern rank} {HB4* 3 HB3* 2 HB2* 1} {
    if {[string match $pattern $master]} {
      return $rank
    }
  }
  return 0
}

set bus_bits    [dict create wdata {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 31} wstrb {0 1 3}]
set bus_master  [dict create]
set port_faults {}
dict for {bus read_bits} $bus_bits {
  set votes [dict create]
  foreach bit $read_bits {
    set port [$block findBTerm "s_axil_$bus\[$bit\]"]
    set loads [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [[$port getNet] getITerms]}]
    if {[llength $loads] != 1} {
      lappend port_faults "s_axil_$bus\[$bit\] drives [llength $loads] cells"
      continue
    }
    dict incr votes [[[[lindex $loads 0] getInst] getMaster] getName]
  }
  set ranked [lsort -decreasing -command {apply {{a b} {
    lassign $a master_a count_a
    lassign $b master_b count_b
    if {$count_a != $count_b} {
      return [expr {$count_a - $count_b}]
    }
    return [expr {[master_rank $master_a] - [master_rank $master_b]}]
  }}} [lmap {master count} $votes {list $master $count}]]
  if {[llength $ranked] == 0} {
    lappend port_faults "no read bit of s_axil_$bus"
    continue
  }
  dict set bus_master $bus [lindex $ranked 0 0]
  note ports "s_axil_$bus read bits: [join [lmap entry $ranked {join $entry { x}}] {, }]"
}

set held 0
foreach port $spare_ports {
  lassign $port port_name buffer_name bus
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend port_faults "no port $port_name"
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || [plain_name [[lindex $loads 0] getInst]] ne $buffer_name ||
      [[[lindex $loads 0] getMTerm] getName] ne "A"} {
    lappend port_faults "$port_name loads {[lmap iterm $loads {plain_name [$iterm getInst]}]}"
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set master [[$buffer getMaster] getName]
  if {[dict exists $bus_master $bus] && $master ne [dict get $bus_master $bus]} {
    lappend port_faults "$buffer_name $master, wanted [dict get $bus_master $bus]"
  }
  set out [output_net $buffer]
  if {[has_load $out]} {
    set others {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $used_spares [plain_name [$iterm getInst]]]} {
        lappend others [plain_name [$iterm getInst]]
      }
    }
    if {[llength $others] > 0 || [llength [$out getBTerms]] > 0} {
      lappend port_faults "$buffer_name drives [$out getName]"
    }
  }
  incr held
}

result ports [expr {$held == [llength $spare_ports] && [llength $port_faults] == 0}] \
  [format "%d of %d spare port buffers (wdata %s, wstrb %s), %d faults%s" \
     $held [llength $spare_ports] \
     [expr {[dict exists $bus_master wdata] ? [dict get $bus_master wdata] : "unknown"}] \
     [expr {[dict exists $bus_master wstrb] ? [dict get $bus_master wstrb] : "unknown"}] \
     [llength $port_faults] [sample $port_faults]]

if {[dict size $used_spares] > 0} {
  set missing [lsearch -all -inline -not -exact [lmap name [dict keys $used_spares] {
    expr {[dict exists $by_name $name] ? "" : $name}}] ""]
  result used [expr {[llength $missing] == 0}] \
    [format "%d spare cells in use by the revision, %d of them missing%s" [dict size $used_spares] [llength $missing] [sample $missing]]
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures > 0} {
  puts "Spare cell check: $failures failed"
  exit 1
}
puts "Spare cell check: all passed"
exit 0
