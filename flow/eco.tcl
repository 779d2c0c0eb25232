# ------------------------------------------------------------------------
# eco.tcl  Last repairs and keep-out clean-up on the routed database
# ------------------------------------------------------------------------

# Run through ORFS ('make eco'), so that the flow's libraries, corners and
# settings are loaded. Reads 6_final.odb of the base variant and writes
# 6_1_fill.odb and its SDC into ERNE_ECO_RESULTS, from which ORFS's final
# report and GDS steps run again.

# The committed constraints with the tree built, as sign-off reads them.
# ORFS's 6_final.sdc, read in a first try, showed 78 ps more setup slack
# than sign-off and hold misses that sign-off does not see.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ERNE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------

# One extraction, read into each corner, since an extraction annotates only
# the first
file mkdir $::env(ERNE_ECO_RESULTS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ERNE_ECO_RESULTS)/eco_start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ERNE_ECO_RESULTS)/eco_start.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators

# ------------------------------------------------------------------------
# Keep-out corridors
# ------------------------------------------------------------------------

# The corridors that lead the PLL's pins (M5) through the keep-out were open
# on M1 to M4, and the router reached cell pins above the north corridor
# from inside it (run 07). M1 to M4 are blocked over both corridors before
# the block is routed again below.
set pll ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pm_pll"} {
    set pll $inst
  }
}
if {$pll eq ""} {
  utl::error FLW 1030 "no pm_pll instance"
}
set pll_box [$pll getBBox]
set margin  [expr {8 * $dbu}]
set keepout [list [expr {[$pll_box xMin] - $margin}] [expr {[$pll_box yMin] - $margin}] \
                  [expr {[$pll_box xMax] + $margin}] [expr {[$pll_box yMax] + $margin}]]

proc erne_overlaps {box rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set pll_nets {}
foreach iterm [$pll getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    lappend pll_nets [[$iterm getNet] getName]
  }
}

# Corridors: gaps of the M2 obstruction between the PLL and the keep-out's
# north and south edges, found from the obstructions the floorplan made
set corridors {}
foreach side {north south} {
  if {$side eq "north"} {
    set y0 [$pll_box yMax]
    set y1 [lindex $keepout 3]
  } else {
    set y0 [lindex $keepout 1]
    set y1 [$pll_box yMin]
  }
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M2"} { continue }
    if {[$box yMin] <= $y0 && [$box yMax] >= $y1 &&
        [$box xMax] > [$pll_box xMin] && [$box xMin] < [$pll_box xMax]} {
      lappend covered [list [$box xMin] [$box xMax]]
    }
  }
  set x [$pll_box xMin]
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span s0 s1
    if {$s0 > $x} {
      lappend corridors [list $x $y0 $s0 $y1]
    }
    set x [expr {max($x, $s1)}]
  }
  if {$x < [$pll_box xMax]} {
    lappend corridors [list $x $y0 [$pll_box xMax] $y1]
  }
}
foreach corridor $corridors {
  lassign $corridor x0 y0 x1 y1
  foreach name {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
  }
  utl::info FLW 1031 [format "corridor (%.3f %.3f) (%.3f %.3f) blocked on M1 to M4" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

set foreign {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $pll_nets} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set shape    [odb::dbWirePathShape]
  $iterator begin $wire
  set inside 0
  while {!$inside && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      if {[erne_overlaps [$shape cget -shape] $keepout]} {
        set inside 1
        break
      }
    }
  }
  if {$inside} {
    lappend foreign $net
  }
}
utl::info FLW 1032 "[llength $foreign] nets other than the PLL's have wires in the keep-out."

# ------------------------------------------------------------------------
# SRAM clock buffers
# ------------------------------------------------------------------------

# Sign-off's drop on VDD peaked at 2.50% under one of the BUFx24 buffers that
# drive a single SRAM clock pin at the north edge (run 07). A BUFx6f drives
# the 25 fF pin as well and draws far less.
set sram_buffer $::env(ERNE_SRAM_CLOCK_BUFFER)
set resized 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_sram_* [$inst getName]] &&
      [[$inst getMaster] getName] ne $sram_buffer} {
    replace_cell [get_cells [$inst getName]] $sram_buffer
    incr resized
  }
}
utl::info FLW 1034 "$resized SRAM clock buffers resized to $sram_buffer."

# With the SRAM buffers smaller the drop peaked at 2.18% under a BUFx24 of the
# register tree (run 07), so the tree's buffers step down one size too; the
# repairs below take up the change in latency.
set tree_buffer $::env(ERNE_TREE_BUFFER)
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match clkbuf_* $name] || [string match delaybuf_* $name]) &&
      ![string match clkbuf_sram_* $name] &&
      [[$inst getMaster] getName] eq "BUFx24_ASAP7_75t_L"} {
    replace_cell [get_cells $name] $tree_buffer
    incr resized
  }
}
utl::info FLW 1037 "$resized clock tree buffers resized to $tree_buffer."
report_clock_skew -setup -digits 1

# ------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------

# The repair's moves read the global router's pin grid, which the
# incremental mode loads from the database (a repair without it crashed)
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ERNE_ECO_SETUP_MARGIN) -max_iterations $::env(ERNE_REPAIR_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(ERNE_ECO_HOLD_MARGIN) -max_iterations $::env(ERNE_REPAIR_ITERATIONS) -verbose

# Slew misses on the extracted wires. repair_design took about a second a
# net with them (run 07), and on placement estimates it missed the long
# detours under the south SRAM row, so the drivers of the pins that the
# extraction shows over the limit are made one size stronger first.
utl::redirectStringBegin
report_check_types -max_slew -violators
set slew_report [utl::redirectStringEnd]
set strengthened 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set cell   [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)x([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> base drive variant flavour]} {
      continue
    }
    foreach stronger {2 3 4 6 8} {
      set candidate "${base}x${stronger}${variant}${flavour}"
      if {$stronger > $drive && [get_lib_cells -quiet */$candidate] ne ""} {
        replace_cell $cell $candidate
        utl::info FLW 1035 "slew at $pin_name: [get_full_name $cell] $master to $candidate"
        incr strengthened
        break
      }
    }
  }
}
utl::info FLW 1036 "$strengthened drivers strengthened for slew."

# Then repair_design on placement estimates with a margin for the rest
estimate_parasitics -placement
repair_design -slew_margin $::env(ERNE_ECO_SLEW_MARGIN) -verbose
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------

# A detailed route over the old wires left 915,717 violations in its first
# pass (run 07), so the changed nets get new guides, every signal wire is
# taken up, and the block is routed again along the guides.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set taken 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  odb::dbWire_destroy [$net getWire]
  incr taken
}
utl::info FLW 1033 "$taken signal wires taken up; [llength $foreign] of them crossed the keep-out."

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# ------------------------------------------------------------------------
# Fill and write
# ------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ERNE_ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ERNE_ECO_RESULTS)/6_1_fill.sdc
