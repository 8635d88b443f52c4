# =============================================================================
# instance_names.tcl
# Instance names and masters of a saved stage
# =============================================================================

read_db $::env(NAMES_DATABASE)
set output [open $::env(NAMES_FILE) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $output "[$inst getName] [[$inst getMaster] getName]"
}
close $output
