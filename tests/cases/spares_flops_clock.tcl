# =============================================================================
# spares_flops_clock.tcl
# One spare flop clocked behind a clock gate
# =============================================================================

set block [ord::get_db_block]
set flop  [$block findInst spare_g0_flop0]
if {$flop eq "NULL"} {
  error "spares_flops_clock: no spare_g0_flop0"
}

# Any functional clock gate of the design will do.
set gated NULL
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      break
    }
  }
}
if {$gated eq "NULL"} {
  error "spares_flops_clock: no clock gate"
}
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect $gated
puts "spares_flops_clock: spare_g0_flop0 on [$gated getName]"
