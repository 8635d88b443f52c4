# =============================================================================
# eco_function_release.tcl
# Start cells released after the functional ECO repair
# =============================================================================

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# The start cells were kept from sizing and removal for the repair only.
set released 0
foreach inst [$block getInsts] {
  set property [odb::dbIntProperty_find $inst eco_kept]
  if {$property ne "NULL"} {
    $inst setDoNotTouch 0
    odb::dbProperty_destroy $property
    incr released
  }
}
puts "ECO start cells released: $released"

write_db $::env(ECO_OUTPUT)
