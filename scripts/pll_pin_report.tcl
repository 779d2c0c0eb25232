# ------------------------------------------------------------------------
# pll_pin_report.tcl  Timing at the PLL's FCW and configuration pins
# ------------------------------------------------------------------------

# One corner a session, since a second corner in the same session mixes
# the latencies. Settings come from the environment:
#   PLL_ODB     database after the tree or after routing
#   PLL_LIBS    Liberty files of the corner, the PLL's own view included
#   PLL_SDC     functional constraints
#   PLL_SPEF    extracted parasitics; without it, placement estimates
#   PLL_CORNER  name printed in the report
# The script exits 1 when a pin misses setup or hold (slack below zero),
# after the report and the full paths to the worst pins.

foreach name {PLL_ODB PLL_LIBS PLL_SDC PLL_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "pll_pin_report: $name is not set"
    exit 1
  }
}

foreach lib $::env(PLL_LIBS) {
  read_liberty $lib
}
read_db $::env(PLL_ODB)

set ::clock_tree_built 1
read_sdc $::env(PLL_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(PLL_SPEF)] && $::env(PLL_SPEF) ne ""} {
  read_spef $::env(PLL_SPEF)
  set parasitics "extracted, $::env(PLL_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set pll [get_cells -hierarchical -filter "ref_name == pm_pll"]
if {[llength $pll] != 1} {
  puts "pll_pin_report: expected one pm_pll instance, found [llength $pll]"
  exit 1
}
set pll_name [get_full_name $pll]
set data_pins [get_pins -of_objects $pll -filter "direction == input && name != clk && name != ref_in"]
if {[llength $data_pins] != 25} {
  puts "pll_pin_report: expected 25 FCW, strobe and configuration pins, found [llength $data_pins]"
  exit 1
}

# ------------------------------------------------------------------------
# Clock at the macro
# ------------------------------------------------------------------------

puts "PLL pin report, corner $::env(PLL_CORNER), parasitics $parasitics"
puts "database $::env(PLL_ODB)"
puts ""
report_clock_latency -clock clk

# ------------------------------------------------------------------------
# Worst setup and hold at each pin
# ------------------------------------------------------------------------

puts ""
puts [format "%-12s %10s %10s" pin setup_ps hold_ps]
set rows        {}
set worst_setup 1e9
set worst_hold  1e9
set setup_miss  0
set hold_miss   0
foreach pin $data_pins {
  set name  [get_property $pin lib_pin_name]
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    puts "pll_pin_report: $name is not timed"
    exit 1
  }
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold  [expr {min($worst_hold, $hold)}]
  if {$setup < 0} { incr setup_miss }
  if {$hold < 0} { incr hold_miss }
  lappend rows [list $name $setup $hold]
}
foreach row [lsort -dictionary -index 0 $rows] {
  puts [format "%-12s %10.1f %10.1f" {*}$row]
}
puts ""
puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $worst_setup $worst_hold]

# ------------------------------------------------------------------------
# Full paths to the worst pins
# ------------------------------------------------------------------------

report_checks -path_delay max -to $data_pins -format full_clock_expanded -digits 1
report_checks -path_delay min -to $data_pins -format full_clock_expanded -digits 1

# ------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------

puts ""
if {$setup_miss > 0 || $hold_miss > 0} {
  puts [format "pll_pin_report: FAIL at corner %s, %d of %d pins miss setup, %d miss hold" \
          $::env(PLL_CORNER) $setup_miss [llength $data_pins] $hold_miss]
  exit 1
}
puts "pll_pin_report: PASS at corner $::env(PLL_CORNER), every pin meets setup and hold"
