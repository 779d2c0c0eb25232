# ------------------------------------------------------------------------
# stage_slack.tcl  Worst setup and hold slack at the D pins of some registers
# ------------------------------------------------------------------------

# One corner a session. For the envelope floor ECO's record: the worst
# slack at the envelope stage, on release 1.0.1's layout and the ECO's.
# Settings:
#   SLACK_ODB      database
#   SLACK_SPEF     its extracted parasitics
#   SLACK_LIBS     Liberty files of the corner
#   SLACK_SDC      functional constraints
#   SLACK_CELLS    instance pattern of the registers (get_cells)
#   SLACK_CORNER   name printed
#   SLACK_PIN      the registers' pin (default D; SI for the shift mode)

foreach name {SLACK_ODB SLACK_SPEF SLACK_LIBS SLACK_SDC SLACK_CELLS SLACK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "stage_slack: $name is not set"
    exit 1
  }
}
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_db $::env(SLACK_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)

set cells [get_cells $::env(SLACK_CELLS)]
if {[llength $cells] == 0} {
  puts "stage_slack: no cell matches $::env(SLACK_CELLS)"
  exit 1
}
set pin_name [expr {[info exists ::env(SLACK_PIN)] && $::env(SLACK_PIN) ne "" ? $::env(SLACK_PIN) : "D"}]
set setup ""
set hold  ""
foreach cell $cells {
  set pin [get_pins -of_objects $cell -filter "name == $pin_name"]
  if {[llength $pin] != 1} {
    puts "stage_slack: [get_full_name $cell] has no pin $pin_name"
    exit 1
  }
  set late  [get_property $pin slack_max]
  set early [get_property $pin slack_min]
  if {$late eq "" || $early eq ""} {
    puts "stage_slack: no slack at [get_full_name $pin]"
    exit 1
  }
  if {$setup eq "" || $late < $setup} { set setup $late }
  if {$hold eq "" || $early < $hold} { set hold $early }
}
# Slack comes in the user's time unit, which the Liberty sets
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
puts [format "stage_slack: %s, %d registers %s, pin %s: setup %.1f ps, hold %.1f ps" \
  $::env(SLACK_CORNER) [llength $cells] $::env(SLACK_CELLS) $pin_name [expr {$setup * $to_ps}] [expr {$hold * $to_ps}]]
