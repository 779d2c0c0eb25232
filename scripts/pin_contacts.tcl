# ------------------------------------------------------------------------
# pin_contacts.tcl  Wires that touch a cell pin away from its access point
# ------------------------------------------------------------------------

# Writes the pins that scripts/pin_contacts_lib.tcl lists for a routed
# database: pins whose nets' wires touch them apart from their preferred
# access point, across a global-routing grid line, where an incremental
# route can stop on DRT-1231.
#
# Settings:
#   CONTACTS_ODB         routed database
#   CONTACTS_PIN_ACCESS  1: compute the pin access first (set_routing_layers
#                        -signal CONTACTS_LAYERS), as the ECO's route does;
#                        0: read the access points stored by the last route
#   CONTACTS_LAYERS      signal routing layers, for example M2-M7
#   CONTACTS_THREADS     threads for the pin access
#   CONTACTS_REPORT      one line a listed pin: net, pin, master, access
#                        points, contacts on the pin, separated contacts
#   CONTACTS_NETS        the nets with a pin listed for an M2 contact, one a line
#
# Prints one summary line (FLW-1100) and fails on a setting, database or
# orientation it can't read.

foreach name {CONTACTS_ODB CONTACTS_PIN_ACCESS CONTACTS_LAYERS CONTACTS_THREADS CONTACTS_REPORT CONTACTS_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "pin_contacts: $name is not set"
    exit 1
  }
}
if {![file exists $::env(CONTACTS_ODB)]} {
  puts "pin_contacts: no database $::env(CONTACTS_ODB)"
  exit 1
}
source [file join [file dirname [file normalize [info script]]] pin_contacts_lib.tcl]
read_db $::env(CONTACTS_ODB)
set block [ord::get_db_block]
if {$::env(CONTACTS_PIN_ACCESS)} {
  set_thread_count $::env(CONTACTS_THREADS)
  set_routing_layers -signal $::env(CONTACTS_LAYERS)
  pin_access
}

lassign [erne_contact_pins $block] listed touched
set report [open $::env(CONTACTS_REPORT) w]
set nets {}
set nets_m2 {}
set pins_m2 0
foreach entry $listed {
  lassign $entry net pin master access on apart on_m2
  puts $report "$net $pin $master access {$access} contacts {$on} apart {$apart}"
  dict set nets $net 1
  if {$on_m2} {
    incr pins_m2
    dict set nets_m2 $net 1
  }
}
close $report
set handle [open $::env(CONTACTS_NETS) w]
foreach name [dict keys $nets_m2] {
  puts $handle $name
}
close $handle
utl::info FLW 1100 "$touched pins touched by their nets' wires; [llength $listed] pins on [dict size $nets]\
  nets touched apart from their preferred access point across a grid line, $pins_m2 of them on M2\
  ([dict size $nets_m2] nets)."
