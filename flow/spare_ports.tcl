# =============================================================================
# spare_ports.tcl
# Port buffers of the unread control inputs, release 1.4
# =============================================================================

# The bits of s_axil_wdata and s_axil_wstrb that the design leaves unread
# keep a port buffer with an open output, so that a later revision that
# reads one finds the timing of the bits already read. Each takes the
# master that most read bits of its bus have, the slower on a tie, and
# gives back the buffers whose master it changed.
proc spare_port_masters {} {
  set block [ord::get_db_block]
  set rank {HB4xp67 HB3xp67 HB2xp67}
  set changed {}
  foreach bus {s_axil_wdata s_axil_wstrb} {
    set read {}
    set unread {}
    foreach bterm [$block getBTerms] {
      if {![string match "${bus}\\\[*" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
      }
      set loads [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
      if {[llength $loads] != 1} {
        error "spare_ports: [$bterm getName] has [llength $loads] loads, not one port buffer"
      }
      set buffer [lindex $loads 0]
      set out [[$buffer findITerm Y] getNet]
      set used 0
      if {$out ne "NULL"} {
        foreach iterm [$out getITerms] {
          if {[$iterm isInputSignal]} {
            set used 1
          }
        }
        if {[llength [$out getBTerms]] > 0} {
          set used 1
        }
      }
      if {$used} {
        lappend read $buffer
      } else {
        lappend unread $buffer
      }
    }
    if {[llength $read] == 0} {
      error "spare_ports: no read bit of $bus"
    }
    set votes [dict create]
    foreach buffer $read {
      dict incr votes [[$buffer getMaster] getName]
    }
    set best ""
    set best_key {}
    dict for {name count} $votes {
      regexp {^([A-Za-z0-9]+)_} $name -> kind
      set slowness [lsearch -exact [lreverse $rank] $kind]
      set key [list $count $slowness]
      if {$best eq "" || [lindex $key 0] > [lindex $best_key 0]
          || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1])} {
        set best $name
        set best_key $key
      }
    }
    set master [[ord::get_db] findMaster $best]
    foreach buffer $unread {
      if {[[$buffer getMaster] getName] ne $best} {
        $buffer setDoNotTouch 0
        $buffer swapMaster $master
        lappend changed $buffer
      }
      $buffer setDoNotTouch 1
    }
    puts "Spare port buffers of $bus: [llength $unread] unread bits on $best, the master of [dict get $votes $best] of [llength $read] read bits"
  }
  return $changed
}
