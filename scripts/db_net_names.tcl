# ------------------------------------------------------------------------
# db_net_names.tcl  Names of a database's signal nets, one a line
# ------------------------------------------------------------------------

# NAMES_ODB: the database; NAMES_OUT: the list. For the envelope floor
# plan, which reuses nets of release 1.0.1 that the new cones share.
read_db $::env(NAMES_ODB)
set handle [open $::env(NAMES_OUT) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} { continue }
  puts $handle [$net getName]
  incr count
}
close $handle
puts "db_net_names: $count nets"
