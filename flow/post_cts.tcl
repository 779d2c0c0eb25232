# ------------------------------------------------------------------------
# post_cts.tcl  Constraints on the built tree, repair and legalization
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------

# pre_cts.tcl took the 24 SRAM clock pins off the clock net. Each is joined
# here to the nearest leaf net of the ungated register tree, at most two on
# one leaf buffer, so that the SRAMs are clocked with the registers.

# Follows a clock net up through buffers; returns the port or the first
# cell other than a buffer that drives it.
proc erne_clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port:[$bterm getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "none" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "cell:[$inst getName]"
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    if {$input eq "NULL"} { return "none" }
    set net $input
  }
  return "none"
}

proc erne_attach_sram_clocks {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} { continue }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} { continue }
    set flops 0
    foreach iterm [$net getITerms] {
      if {[string match {*DFF*} [[[$iterm getInst] getMaster] getName]] ||
          [string match {SDF*} [[[$iterm getInst] getMaster] getName]]} { incr flops }
    }
    if {$flops == 0} { continue }
    if {[erne_clock_source $net] ne "port:clk"} { continue }
    lassign [$buffer getLocation] bx by
    lappend leaves [list $net $bx $by]
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 1020 "no leaf net of the ungated clk tree found"
  }
  utl::info FLW 1021 "[llength $leaves] leaf nets of the ungated clk tree."
  array set used {}
  foreach entry $::erne_sram_clk {
    lassign $entry name old_net
    set inst [$block findInst $name]
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} { lassign [$inst getLocation] px py }
    set best ""
    set best_d 0
    foreach leaf $leaves {
      lassign $leaf net bx by
      set key [$net getName]
      if {[info exists used($key)] && $used($key) >= 2} { continue }
      set d [expr {abs($px - $bx) + abs($py - $by)}]
      if {$best eq "" || $d < $best_d} { set best $net; set best_d $d }
    }
    if {$best eq ""} { utl::error FLW 1022 "no leaf net left for SRAM $name" }
    $iterm connect $best
    set key [$best getName]
    if {[info exists used($key)]} { incr used($key) } else { set used($key) 1 }
    utl::info FLW 1023 [format "SRAM %s clk on %s, %.1f um from its buffer" \
      $name $key [expr {$best_d / double([$block getDbUnitsPerMicron])}]]
  }
}

erne_attach_sram_clocks

proc read_mode {sdc built} {
  set ::clock_tree_built $built
  sta::clear_sta
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------
# The tree as built
# ------------------------------------------------------------------------

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# ------------------------------------------------------------------------
# Shift hold repair
# ------------------------------------------------------------------------

# The functional constraints hold scan_en low, so the SI paths of the
# chains are timed only in shift mode, and their hold is repaired first.
# OpenSTA passes no clock through a clock gate whose SE is held at 1, so the
# scan enable is held on the scan flops alone. The shift constraints are
# read as before the tree: the port budgets then count from the clock port,
# so the ports are left out of this repair, and a reference pin set once
# in a session can't be replaced by the functional one below.
read_mode $::env(ERNE_SHIFT_SDC_FILE) 0
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
set_false_path -hold -from [all_inputs]
set_false_path -hold -to   [all_outputs]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# ------------------------------------------------------------------------
# Functional repair
# ------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built tree, which the
# constraints find only once they are read with the tree built.
read_mode $::env(ERNE_SDC_FILE) 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end

repair_timing_helper -max_iterations $::env(ERNE_REPAIR_ITERATIONS)

# ------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------

detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
