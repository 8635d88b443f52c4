# =============================================================================
# corner_latency.tcl
# Mean register clock arrival per clock, one or two corners loaded
# =============================================================================

# With LATENCY_SLOW_LIBS set, both corners are loaded in one session, as in
# the flow's repair steps, and the arrivals are read at the fast one.

set ::clock_tree_built 1

if {[info exists ::env(LATENCY_SLOW_LIBS)]} {
  define_corners slow fast
  foreach file $::env(LATENCY_SLOW_LIBS) {
    read_liberty -corner slow $file
  }
  foreach file $::env(LATENCY_LIBS) {
    read_liberty -corner fast $file
  }
  set loaded "slow and fast corners loaded, read at the fast one"
  set corner fast
} else {
  foreach file $::env(LATENCY_LIBS) {
    read_liberty $file
  }
  set loaded "fast corner alone"
  set corner ""
}
read_db $::env(LATENCY_DATABASE)
read_spef $::env(LATENCY_SPEF)
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]

foreach clock {core_clk ctrl_clk} {
  puts [format "LATENCY %s: mean register arrival of %s %.2f ps" $loaded $clock [mean_clock_arrival $clock $corner]]
}
