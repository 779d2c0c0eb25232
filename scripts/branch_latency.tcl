# ------------------------------------------------------------------------
# branch_latency.tcl  Clock arrival at every sink under some tree branches
# ------------------------------------------------------------------------

# One corner a session, since a second corner in the same session mixes
# the latencies. For the envelope floor ECO, which hangs new leaf buffers
# on existing branches: run on release 1.0.1's layout and on the ECO's,
# and compare with scripts/branch_latency.py. Settings:
#   LATENCY_ODB      database
#   LATENCY_SPEF     its extracted parasitics
#   LATENCY_LIBS     Liberty files of the corner
#   LATENCY_SDC      functional constraints
#   LATENCY_BRANCHES nets whose sinks are listed (through buffers)
#   LATENCY_OUT      TSV: branch, sink pin, rise arrival (max and min) in ps

foreach name {LATENCY_ODB LATENCY_SPEF LATENCY_LIBS LATENCY_SDC LATENCY_BRANCHES LATENCY_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "branch_latency: $name is not set"
    exit 1
  }
}
foreach lib $::env(LATENCY_LIBS) {
  read_liberty $lib
}
read_db $::env(LATENCY_ODB)
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LATENCY_SPEF)

set block [ord::get_db_block]
set out [open $::env(LATENCY_OUT) w]
# Arrivals come in the user's time unit, which the Liberty sets
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set count 0
foreach branch $::env(LATENCY_BRANCHES) {
  set root [$block findNet $branch]
  if {$root eq "NULL"} {
    puts "branch_latency: no net $branch"
    exit 1
  }
  set nets [list $root]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
        continue
      }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $pin_name]
      set late  [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {$late eq "" || $early eq ""} {
        puts "branch_latency: no clock arrival at $pin_name"
        exit 1
      }
      puts $out [join [list $branch $pin_name [format %.2f [expr {$late * $to_ps}]] \
        [format %.2f [expr {$early * $to_ps}]]] \t]
      incr count
    }
  }
}
close $out
if {$count == 0} {
  puts "branch_latency: no sink under $::env(LATENCY_BRANCHES)"
  exit 1
}
puts "branch_latency: $count sinks under [llength $::env(LATENCY_BRANCHES)] branches"
