# =============================================================================
# floorplan_lockups.tcl
# Head lockup latch of chain 5 bypassed
# =============================================================================

set block [ord::get_db_block]
set latch [$block findInst scan_lockup_5_0]
set head  [[$latch findITerm D] getNet]

foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $head
  }
}
$latch setDoNotTouch 0
odb::dbInst_destroy $latch
