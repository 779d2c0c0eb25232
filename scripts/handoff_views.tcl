# ------------------------------------------------------------------------
# handoff_views.tcl  Abstract and timing model of the final layout
# ------------------------------------------------------------------------

# One corner a session, for the reason given in pll_pin_report.tcl.
# Settings come from the environment:
#   VIEW_ODB     final database
#   VIEW_LIBS    Liberty files of the corner, the macros' views included
#   VIEW_SDC     functional constraints
#   VIEW_SPEF    extracted parasitics
#   VIEW_CORNER  slow, typical or fast
#   VIEW_DIR     output folder
#   VIEW_LEF     1 to write the abstract as well

foreach name {VIEW_ODB VIEW_LIBS VIEW_SDC VIEW_SPEF VIEW_CORNER VIEW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_views: $name is not set"
    exit 1
  }
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set block  [ord::get_db_block]
set design [$block getName]
set corner $::env(VIEW_CORNER)

# ------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------

# Each layer that holds a shape is blocked over the whole block, since the
# open space between the SRAMs is not offered to the integrator.
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) == 1} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
  puts "handoff_views: wrote $::env(VIEW_DIR)/$design.lef"
}

# ------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------

set lib_file $::env(VIEW_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file
if {![file exists $lib_file] || [file size $lib_file] == 0} {
  puts "handoff_views: no timing model was written for $corner"
  exit 1
}
puts "handoff_views: wrote $lib_file"
