# ------------------------------------------------------------------------
# eco.tcl  Last repairs on the routed database
# ------------------------------------------------------------------------

# Run through ORFS ('make eco'), so that the flow's libraries, corners and
# settings are loaded. Reads 6_final.odb of the base variant and writes
# 6_1_fill.odb and its SDC into ERNE_ECO_RESULTS, from which ORFS's final
# report and GDS steps run again.

# The committed constraints with the tree built, as sign-off reads them.
# ORFS's 6_final.sdc, read in a first try, showed 78 ps more setup slack
# than sign-off and hold misses that sign-off does not see.
set erne_repo [file normalize [file join [file dirname [info script]] ..]]
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ERNE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------

# The extraction that ORFS's final report wrote for the routed block is read
# into each corner. An extraction in this session rewrites every wire of the
# database in its own encoding (8.47 to 3.86 million wire words), and the
# GDS of run 11's first ECO then missed 12 shapes of those wires.
file mkdir $::env(ERNE_ECO_RESULTS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators

# ------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------

# The floorplan blocks the keep-out and its corridors for every net but the
# PLL's, so a wire of another net there is an error of the flow.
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
    lappend foreign [$net getName]
  }
}
if {[llength $foreign] > 0} {
  utl::error FLW 1032 "[llength $foreign] nets other than the PLL's have wires in the keep-out: [lrange $foreign 0 9]"
}

# ------------------------------------------------------------------------
# Cells before the repairs
# ------------------------------------------------------------------------

# Only cells that the repairs add, resize or move, and their nets, are
# placed and routed again.
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set net_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set net_pins [$net getName] [lsort $pins]
}

# Violations in a report of the detailed router; a report that can't be
# read is an error, not a zero.
proc erne_count_markers {path} {
  if {![file readable $path]} {
    utl::error FLW 1049 "no router report $path"
  }
  set handle [open $path]
  set count 0
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

# ------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------

# Slew and capacitance misses on the extracted wires
proc erne_electrical_violators {} {
  set pins {}
  foreach check {-max_slew -max_capacitance} {
    utl::redirectStringBegin
    report_check_types $check -violators
    set text [utl::redirectStringEnd]
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin_name]} {
        lappend pins $pin_name
      }
    }
  }
  return [lsort -unique $pins]
}

# The ECO always repairs the last endpoints to its margins, so that it acts
# on every machine and every run, not only where the base happens to miss.
# The routed base's slack differs by a few ps from run to run, with the
# order of objects that the tree stage leaves (runs 13 and 14), and the
# base of runs 11 and 12 met setup by 0.8 ps and hold by 4.7 ps, inside the
# margins. The repair's moves read
# the global router's pin grid, which the incremental mode loads from the
# database (a repair without it crashed).
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
set electrical  [erne_electrical_violators]
utl::info FLW 1044 [format "setup %.2f ps, hold %.2f ps, %d pins over a limit: repairs to margins of %s and %s ps." \
  $setup_slack $hold_slack [llength $electrical] $::env(ERNE_ECO_SETUP_MARGIN) $::env(ERNE_ECO_HOLD_MARGIN)]
repair_timing -setup -setup_margin $::env(ERNE_ECO_SETUP_MARGIN) -max_iterations $::env(ERNE_REPAIR_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(ERNE_ECO_HOLD_MARGIN) -max_iterations $::env(ERNE_REPAIR_ITERATIONS) -verbose

# Each driver of a pin over its slew or capacitance limit is made one size
# stronger, until none is left or no stronger cell exists. The extracted
# load stays, so each round is judged on the routed wires.
set strengthened 0
for {set round 1} {$round <= 4} {incr round} {
  set pins [erne_electrical_violators]
  if {[llength $pins] == 0} {
    break
  }
  set drivers {}
  foreach pin_name $pins {
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $pin_name
    }
  }
  set moved 0
  dict for {name pin_name} $drivers {
    set cell   [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)x([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> base drive variant flavour]} {
      continue
    }
    foreach stronger {2 3 4 6 8 10 12 16} {
      set candidate "${base}x${stronger}${variant}${flavour}"
      if {$stronger > $drive && [get_lib_cells -quiet */$candidate] ne ""} {
        replace_cell $cell $candidate
        utl::info FLW 1035 "round $round, $pin_name: $name $master to $candidate"
        incr strengthened
        incr moved
        break
      }
    }
  }
  if {$moved == 0} {
    break
  }
}
set left [erne_electrical_violators]
utl::info FLW 1036 "$strengthened drivers strengthened for slew or capacitance; [llength $left] pins over a limit left."
utl::info FLW 1045 [format "after the repairs, on the base's wires: setup %.2f ps, hold %.2f ps." \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# ------------------------------------------------------------------------
# Kinds of change
# ------------------------------------------------------------------------

# A master's outline, pin shapes and obstructions on metal and cut layers
# (the threshold layers are left out). Two masters with the same
# signature, such as the threshold flavours of one cell, can take each
# other's place without moving a wire.
proc erne_master_signature {master} {
  set text "[$master getWidth] [$master getHeight]"
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    append text " [$mterm getName]:"
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        append text " [erne_box_text $box]"
      }
    }
  }
  append text " obs:"
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} {
      continue
    }
    append text " [erne_box_text $box]"
  }
  return $text
}

proc erne_box_text {box} {
  set layer [$box getTechLayer]
  set name  [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
  return "$name,[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
}

proc erne_flavourless {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} base
  return $base
}

# Cells are sorted by kind of change: added; resized in place (same
# outline, pin shapes and obstructions), split into threshold swaps and
# other drive changes; resized with a new footprint. Only added cells and
# resized cells with a new footprint are legalized; all other cells are
# locked, so that they keep their place and their wires.
set added       {}
set swapped     {}
set in_place    {}
set refooted    {}
set locked      {}
set signatures  {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name]} {
    if {[$master getType] ne "CORE_SPACER"} {
      lappend added $inst
    }
    continue
  }
  set old_name [lindex [dict get $before $name] 0]
  if {[$master getName] ne $old_name} {
    set old_master [$db findMaster $old_name]
    foreach m [list $master $old_master] {
      if {![dict exists $signatures [$m getName]]} {
        dict set signatures [$m getName] [erne_master_signature $m]
      }
    }
    if {[dict get $signatures [$master getName]] ne [dict get $signatures $old_name]} {
      lappend refooted $inst
      continue
    }
    if {[erne_flavourless [$master getName]] eq [erne_flavourless $old_name]} {
      lappend swapped $inst
    } else {
      lappend in_place $inst
    }
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# ------------------------------------------------------------------------
# Legalization of the changed cells
# ------------------------------------------------------------------------

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed [concat $added $refooted]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getLocation] ne [lindex [dict get $before $name] 1] &&
      $inst ni $changed} {
    lappend moved $inst
  }
}
set changed [concat $changed $moved]
utl::info FLW 1046 [format "cells: %d added, %d removed, %d threshold swaps and %d other resizes in place, %d resized to a new footprint, %d moved by legalization." \
  [llength $added] $removed [llength $swapped] [llength $in_place] [llength $refooted] [llength $moved]]

# ------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------

# Wires of every net on an added, re-footed or moved cell are taken up, and
# of every net whose pins changed, such as the nets that a removed buffer
# joined or that a pin swap exchanged. A cell resized in place keeps its
# nets' wires. A route over wires that still end on moved or resized pins
# leaves the router hundreds of thousands of violations (run 07).
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name [dict keys $net_pins] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $nets $name]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {[lsort $pins] ne [dict get $net_pins $name]} {
    dict set nets $name $net
  }
}

# The resizer takes up the wires of every net that it touches, also in
# moves that it undoes (38 nets for 11 changed cells in run 13). A net whose
# pins and cells stayed as they were gets its wires back from the base
# database, read a second time; any other net without wires is routed.
set changed_insts {}
foreach inst $changed {
  dict set changed_insts [$inst getName] 1
}
set base_db    [odb::dbDatabase_create]
odb::read_db $base_db $::env(RESULTS_DIR)/6_final.odb
set base_block [[$base_db getChip] getBlock]
set restored 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $nets $name] ||
      [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set base_net [$base_block findNet $name]
  set keep [expr {$base_net ne "NULL" && [$base_net getWire] ne "NULL" && [dict exists $net_pins $name]}]
  if {$keep} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        set keep 0
      }
    }
    if {[lsort $pins] ne [dict get $net_pins $name]} {
      set keep 0
    }
  }
  if {$keep} {
    [odb::dbWire_create $net] append [$base_net getWire]
    incr restored
  } else {
    dict set nets $name $net
  }
}
odb::dbDatabase_destroy $base_db
utl::info FLW 1050 "$restored nets given back the base's wires."

# Off by default, and so in release 1.0.1's flow. The envelope floor ECO
# sets ERNE_ECO_ROUTE = signal: the route of the repaired nets over the
# other nets' wires stopped on a start pin without an access point
# (DRT-1231, runs/17) as in runs/16, so every other signal net is routed
# again too, on the locked placement; the clock nets keep their wires as
# the router's start.
set again {}
if {[dict size $nets] > 0 && [info exists ::env(ERNE_ECO_ROUTE)] && $::env(ERNE_ECO_ROUTE) eq "signal"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" &&
        ![dict exists $nets [$net getName]]} {
      lappend again $net
    }
  }
  utl::info FLW 1052 "[llength $again] other signal nets routed again (ERNE_ECO_ROUTE = signal)."
}

set taken 0
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
utl::info FLW 1033 "ECO: [dict size $nets] nets to route again, $taken of them had wires."

# A net's wire as the list of its shapes, to find the wires that the route
# changed
proc erne_wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "none"
  }
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set text   {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend text "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  return [lsort $text]
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# The router reads every other net's wires as its routing and, in its first
# three passes, routes only the nets without wires; later passes repair
# markers and can move a wire near one, the clock trunks included. Run 10's
# trials of this route read the wires after an extraction in the same
# session, which rewrites every wire in its own encoding, and the router
# read them back with 919,570 violations. Without that extraction the route
# converged, and sign-off found it clean (run 14). The special wires that
# held the other nets before keep no corner spacing in the router (23
# misses in run 13).
if {[dict size $nets] > 0} {
  set wires_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $nets [$net getName]]} {
      dict set wires_before [$net getName] [erne_wire_signature $net]
    }
  }
  foreach net $again {
    odb::dbWire_destroy [$net getWire]
  }
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  # Off by default, and so in release 1.0.1's flow. The envelope floor ECO
  # sets ERNE_ECO_PIN_ACCESS = full: the router's own pin access on a
  # patched block left pins of start cells next to new cells without an
  # access point (DRT-1231, run 16), while a full pin access found one.
  set full_access [expr {[info exists ::env(ERNE_ECO_PIN_ACCESS)] && $::env(ERNE_ECO_PIN_ACCESS) eq "full"}]
  if {$full_access} {
    pin_access
    lappend route_args -no_pin_access
    utl::info FLW 1051 "pin access computed for the whole block; the router reads it from the database."
  }
  # Off by default, and so in release 1.0.1's flow: ERNE_ECO_GUARD = m2
  # routes again every other net whose wire ends on a pin's M2 shape apart
  # from the pin's access point, across a grid line, where the route can
  # stop on DRT-1231 (scripts/pin_contacts_lib.tcl, runs/18).
  if {[info exists ::env(ERNE_ECO_GUARD)] && $::env(ERNE_ECO_GUARD) ne ""} {
    if {$::env(ERNE_ECO_GUARD) ne "m2"} {
      utl::error FLW 1055 "ERNE_ECO_GUARD is $::env(ERNE_ECO_GUARD), not m2"
    }
    if {!$full_access} {
      utl::error FLW 1056 "ERNE_ECO_GUARD needs the full pin access (ERNE_ECO_PIN_ACCESS = full)"
    }
    source [file join $erne_repo scripts pin_contacts_lib.tcl]
    lassign [erne_contact_pins $block] listed touched
    set guarded {}
    foreach entry $listed {
      lassign $entry name pin master access on apart on_m2
      if {!$on_m2 || [dict exists $nets $name] || [dict exists $guarded $name]} {
        continue
      }
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set guarded $name 1
      }
    }
    utl::info FLW 1057 "[dict size $guarded] other nets routed again for wire ends on M2 apart from their access point ($touched pins touched, [llength $listed] listed)."
  }
  detailed_route {*}$route_args

  set open 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open
    }
  }
  if {$open > 0} {
    utl::error FLW 1039 "$open nets with two or more pins have no wire after the ECO route."
  }
  set rewired {}
  dict for {name signature} $wires_before {
    set net [$block findNet $name]
    if {$net ne "NULL" && [erne_wire_signature $net] ne $signature} {
      lappend rewired $name
    }
  }
  utl::info FLW 1047 "[dict size $nets] nets routed again; the router changed the wires of [llength $rewired] other nets: [lrange $rewired 0 19]"
  set markers [erne_count_markers $::env(REPORTS_DIR)/eco_route_drc.rpt]
  if {$markers > 0} {
    utl::error FLW 1048 "the ECO route ends with $markers violations (eco_route_drc.rpt)."
  }
}

# ------------------------------------------------------------------------
# Fill and write
# ------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ERNE_ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ERNE_ECO_RESULTS)/6_1_fill.sdc
