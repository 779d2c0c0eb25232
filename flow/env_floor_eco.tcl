# ------------------------------------------------------------------------
# env_floor_eco.tcl  The envelope floor as a functional ECO on the routed database
# ------------------------------------------------------------------------

# Run through ORFS ('make env-floor'), so that the flow's libraries, corners
# and settings are loaded. Reads release 1.0.1's routed database
# (ERNE_FLOOR_START) and the patch that scripts/env_floor_plan.py wrote from
# the two synthesised netlists (ERNE_FLOOR_PLAN), and writes 6_1_fill.odb
# and its SDC into ERNE_FLOOR_RESULTS, from which ORFS's final report
# extracts the layout for the repair round (flow/eco.tcl).
#
# Steps: new registers as scan flops; the copied cones; the changed
# registers' D pins moved to their new cones; the gates left without a load
# removed; the new cells placed near their cones with every start cell
# locked; a new leaf buffer on the unit clock gate's tree for each group of
# new flops; the new flops spliced into the nearest clk chains; the route
# (ERNE_FLOOR_ROUTE): only the nets whose pins changed, over the other
# nets' wires (own, make's default since runs/19, with ERNE_FLOOR_GUARD;
# held, held_then_own), or every signal net again on the locked placement
# (signal, runs/17).
#
# ERNE_FLOOR_STOP = placed writes the placed database before routing.

set erne_repo [file normalize [file join [file dirname [info script]] ..]]
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ERNE_FLOOR_START)
set ::clock_tree_built 1
read_sdc $::env(ERNE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ERNE_FLOOR_PLAN)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $::env(ERNE_FLOOR_RESULTS)
set log_path $::env(REPORTS_DIR)/env_floor_patch.rpt
set patch_log [open $log_path w]

proc erne_log {text} {
  puts $::patch_log $text
}

# ------------------------------------------------------------------------
# The start
# ------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc erne_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  return [lsort $pins]
}
set net_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  dict set net_pins [$net getName] [erne_pins $net]
}

# Names as the synthesised netlist gives them: the database escapes brackets
proc erne_plain {name} {
  return [string map {"\\\[" "\[" "\\\]" "\]"} $name]
}
proc erne_escaped {name} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

set by_plain  {}
set registers {}
foreach inst [$block getInsts] {
  set plain [erne_plain [$inst getName]]
  dict set by_plain $plain $inst
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    regexp {^([^$]*)} $plain -> register
    if {[dict exists $registers $register]} {
      utl::error FLW 1060 "two flops of register $register in the start database"
    }
    dict set registers $register $inst
  }
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ------------------------------------------------------------------------
# New registers, as scan flops from the start
# ------------------------------------------------------------------------

set new_flops {}
set added_flops {}
foreach entry $env_floor_flops {
  lassign $entry register instance master d_ref clock
  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge size flavour]} {
    utl::error FLW 1061 "new register $register of $master has no scan twin"
  }
  # ERNE_FLOOR_FLOP_FLAVOUR sets another threshold flavour for the new
  # flops (same footprint and pins), a trial of run 16 against DRT-1231
  if {[info exists ::env(ERNE_FLOOR_FLOP_FLAVOUR)] && $::env(ERNE_FLOOR_FLOP_FLAVOUR) ne ""} {
    set flavour $::env(ERNE_FLOOR_FLOP_FLAVOUR)
  }
  set twin [$db findMaster SDF${edge}${size}_ASAP7_75t_${flavour}]
  if {$twin eq "NULL"} {
    utl::error FLW 1061 "no scan twin for $master"
  }
  if {[dict exists $registers $register]} {
    utl::error FLW 1062 "new register $register is already in the start database"
  }
  set inst [odb::dbInst_create $block $twin [erne_escaped $instance]]
  dict set new_flops $register $inst
  dict set registers $register $inst
  lappend added_flops $inst
}

proc erne_new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# The net on an instance's pin, made if the pin is open
proc erne_pin_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1063 "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [erne_new_net $name]
    $iterm connect $net
  }
  return $net
}

proc erne_lookup {name} {
  if {![dict exists $::by_plain $name]} {
    utl::error FLW 1064 "instance $name of the patch is not in the start database"
  }
  return [dict get $::by_plain $name]
}

# A net of the patch: a new net of a cone, or a cut by what drives it
proc erne_ref {ref} {
  lassign $ref kind first second
  switch $kind {
    net {
      return [erne_new_net $first]
    }
    register - new_register {
      if {![dict exists $::registers $first]} {
        utl::error FLW 1065 "register $first of the patch is not in the database"
      }
      set inst [dict get $::registers $first]
      return [erne_pin_net $inst QN "env_floor_qn_[llength [dict keys $::registers]]_[string map {. _ [ _ ] _} $first]"]
    }
    port {
      set bterm [$::block findBTerm $first]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 1066 "port $first of the patch has no net"
      }
      return [$bterm getNet]
    }
    macro {
      return [erne_pin_net [erne_lookup $first] $second "env_floor_macro_[string map {. _ [ _ ] _} $first]_$second"]
    }
    gate {
      return [erne_pin_net [erne_lookup $first] GCLK "env_floor_gclk_$first"]
    }
    existing {
      set net [$::block findNet $first]
      if {$net eq "NULL"} {
        utl::error FLW 1059 "net $first of release 1.0.1, which the patch reuses, is not in the database"
      }
      return $net
    }
  }
  utl::error FLW 1067 "unknown reference $ref"
}

# ------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------

set added_cells {}
foreach entry $env_floor_cells {
  lassign $entry name master pins
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    utl::error FLW 1068 "no master $master"
  }
  set inst [odb::dbInst_create $block $master_object $name]
  foreach {pin ref} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 1063 "$name of $master has no pin $pin"
    }
    $iterm connect [erne_ref $ref]
  }
  lappend added_cells $inst
}

foreach entry $env_floor_flops {
  lassign $entry register instance master d_ref clock
  set inst [dict get $new_flops $register]
  [$inst findITerm D] connect [erne_ref $d_ref]
  erne_ref [list new_register $register]
}

# Changed points take their new cones; the nets they left are swept
set swept_nets {}
set moved_sinks 0
foreach entry $env_floor_sinks {
  lassign $entry target ref
  lassign $target kind first second
  switch $kind {
    reg {
      if {![dict exists $registers $first]} {
        utl::error FLW 1065 "changed register $first is not in the database"
      }
      set iterm [[dict get $registers $first] findITerm D]
    }
    macro {
      set iterm [[erne_lookup $first] findITerm $second]
    }
    gate {
      set iterm [[erne_lookup $first] findITerm ENA]
    }
    port {
      set bterm [$block findBTerm $first]
      set old [$bterm getNet]
      $bterm disconnect
      $bterm connect [erne_ref $ref]
      lappend swept_nets $old
      incr moved_sinks
      continue
    }
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [erne_ref $ref]
  if {$old ne "NULL"} {
    lappend swept_nets $old
  }
  incr moved_sinks
}

# Gates left without a load are removed, back to the registers, ports and
# macros. Flops, clock gates and macros stay.
set removed_cells {}
set gone_nets {}
while {[llength $swept_nets]} {
  set net [lindex $swept_nets 0]
  set swept_nets [lrange $swept_nets 1 end]
  if {[dict exists $gone_nets $net]} { continue }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers $iterm
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} { continue }
  set kept 0
  foreach iterm $drivers {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match TIE* [$master getName]]} {
      set kept 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
        lappend swept_nets [$input getNet]
      }
    }
    lappend removed_cells [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  if {!$kept} {
    dict set gone_nets $net 1
    odb::dbNet_destroy $net
  }
}

utl::info FLW 1069 [format "patch: %d new registers, %d cells copied, %d points moved to new cones, %d gates removed." \
  [llength $added_flops] [llength $added_cells] $moved_sinks [llength $removed_cells]]
erne_log "cells added ([expr {[llength $added_flops] + [llength $added_cells]}] before the tree and chains)"
foreach inst [concat $added_flops $added_cells] {
  erne_log "  added [$inst getName] [[$inst getMaster] getName]"
}
erne_log "cells removed ([llength $removed_cells])"
foreach entry $removed_cells {
  erne_log "  removed [lindex $entry 0] [lindex $entry 1]"
}

# ------------------------------------------------------------------------
# Placement near the cones
# ------------------------------------------------------------------------

# Each new cell starts at the mean of the cells it shares a net with,
# found by repeated averaging, new cells moving and start cells fixed.
# Nets of more than 40 pins (clocks, scan enable) are left out.
proc erne_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc erne_place_new {insts} {
  set moving {}
  foreach inst $insts {
    dict set moving $inst 1
  }
  set neighbours {}
  set anchors {}
  foreach inst $insts {
    set list {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} { continue }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} { continue }
        lappend list $peer
        if {![dict exists $moving $peer]} {
          lappend anchors [erne_centre $peer]
        }
      }
    }
    dict set neighbours $inst $list
  }
  if {[llength $anchors] == 0} {
    utl::error FLW 1070 "the new cells have no placed neighbour"
  }
  set sx 0.0
  set sy 0.0
  foreach point $anchors {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set start [list [expr {$sx / [llength $anchors]}] [expr {$sy / [llength $anchors]}]]
  set position {}
  foreach inst $insts {
    dict set position $inst $start
  }
  for {set round 0} {$round < 40} {incr round} {
    foreach inst $insts {
      set sx 0.0
      set sy 0.0
      set count 0
      foreach peer [dict get $neighbours $inst] {
        set point [expr {[dict exists $moving $peer] ? [dict get $position $peer] : [erne_centre $peer]}]
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
        incr count
      }
      if {$count > 0} {
        dict set position $inst [list [expr {$sx / $count}] [expr {$sy / $count}]]
      }
    }
  }
  foreach inst $insts {
    lassign [dict get $position $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
}

# Every other cell is locked, so that only the new cells move. New cells
# keep ERNE_FLOOR_PADDING sites free on their left and right: a new cell
# abutting a start cell can leave one of its pins without an access point,
# which stopped run 16's second route in its third pass (DRT-1231) when the
# router took up that pin's untouched net near a marker.
proc erne_legalize {} {
  foreach inst [$::block getInsts] {
    if {![dict exists $::before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      dpl::set_padding_inst $inst $::env(ERNE_FLOOR_PADDING) $::env(ERNE_FLOOR_PADDING)
    }
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set new_logic [concat $added_flops $added_cells]
erne_place_new $new_logic
erne_legalize

# ------------------------------------------------------------------------
# Clock: a new leaf buffer on the unit gate's tree for each group of flops
# ------------------------------------------------------------------------

# The tree under a gate: buffers whose output reaches a flop's or macro's
# clock are leaves, and the nets that drive the leaves are their branches.
proc erne_tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]]} { continue }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} { continue }
      set sinks 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && ([[[$load getInst] getMaster] isSequential] || [[[$load getInst] getMaster] isBlock])} {
          incr sinks
        }
      }
      if {$sinks > 0} {
        lappend leaves $inst
      } else {
        lappend nets $output
      }
    }
  }
  return $leaves
}

set leaf_fanout $::env(ERNE_FLOOR_LEAF_FANOUT)
set groups {}
foreach entry $env_floor_flops {
  lassign $entry register instance master d_ref clock
  dict lappend groups $clock [dict get $new_flops $register]
}
set leaf_count 0
set leaf_buffers {}
set branch_nets {}
dict for {clock flops} $groups {
  lassign $clock kind name
  if {$kind eq "gate"} {
    set root [[[erne_lookup $name] findITerm GCLK] getNet]
  } else {
    set root [[$block findBTerm $name] getNet]
  }
  set leaves [erne_tree_leaves $root]
  if {[llength $leaves] == 0} {
    utl::error FLW 1071 "no leaf buffer under $name"
  }
  # Groups of at most leaf_fanout flops, cut along x then y
  set count [expr {([llength $flops] + $leaf_fanout - 1) / $leaf_fanout}]
  set sorted [lsort -command {apply {{a b} {
    set pa [erne_centre $a]; set pb [erne_centre $b]
    expr {[lindex $pa 0] < [lindex $pb 0] ? -1 : ([lindex $pa 0] > [lindex $pb 0] ? 1 : 0)}
  }}} $flops]
  set size [expr {([llength $sorted] + $count - 1) / $count}]
  for {set group 0} {$group < $count} {incr group} {
    set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {[llength $members] == 0} { continue }
    set sx 0.0
    set sy 0.0
    foreach flop $members {
      lassign [erne_centre $flop] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [erne_centre $leaf] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set branch [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_env_floor_$leaf_count"]
    set output [odb::dbNet_create $block "clknet_env_floor_$leaf_count"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $output
    foreach flop $members {
      [$flop findITerm CLK] connect $output
    }
    $buffer setLocation [expr {int($cx - [[$buffer getMaster] getWidth] / 2)}] [expr {int($cy - [[$buffer getMaster] getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    lappend leaf_buffers $buffer
    dict set branch_nets [$branch getName] 1
    utl::info FLW 1072 [format "leaf buffer clkbuf_env_floor_%d (%s) for %d new flops of %s, on branch %s beside %s (%.1f um away)" \
      $leaf_count [[$best getMaster] getName] [llength $members] $name [$branch getName] [$best getName] \
      [expr {$best_distance / $dbu}]]
    erne_log "leaf clkbuf_env_floor_$leaf_count [[$best getMaster] getName] flops [llength $members] gate $name branch [$branch getName]"
    incr leaf_count
  }
}
erne_legalize

# ------------------------------------------------------------------------
# Scan: the new flops join the nearest clk chains
# ------------------------------------------------------------------------

# A chain runs scan_in_buffer_N, each flop's QN into the next SI (through
# hop and hold buffers), into scan_out_buffer_N. Chain 15 is pclk's and
# takes none.
proc erne_next {net out_buffer} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$inst eq $out_buffer} {
        lappend found $inst
      } elseif {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend found $inst
      } elseif {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]] &&
                ![string match scan_out_buffer_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

set chains {}
for {set port 0} {$port < 16} {incr port} {
  set in_buffer  [$block findInst "scan_in_buffer_$port"]
  set out_buffer [$block findInst "scan_out_buffer_$port"]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    utl::error FLW 1073 "chain $port has no scan_in or scan_out buffer"
  }
  set order {}
  set net [[$in_buffer findITerm Y] getNet]
  while {1} {
    set next [erne_next $net $out_buffer]
    if {[llength $next] != 1} {
      utl::error FLW 1074 "chain $port: net [$net getName] reaches [llength $next] scan inputs"
    }
    set next [lindex $next 0]
    if {$next eq $out_buffer} { break }
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
  lappend chains [list $port $in_buffer $out_buffer $order]
}

# Each new flop goes to the clk chain with the nearest flop, at most
# ERNE_FLOOR_CHAIN_CAP new flops a chain, the next nearest when one is full.
set cap $::env(ERNE_FLOOR_CHAIN_CAP)
set candidates {}
foreach flop $added_flops {
  lassign [erne_centre $flop] fx fy
  foreach chain $chains {
    lassign $chain port in_buffer out_buffer order
    if {$port == 15} { continue }
    set nearest ""
    foreach member $order {
      lassign [erne_centre $member] x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    lappend candidates [list $nearest $flop $port]
  }
}
set taken {}
set joined {}
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate distance flop port
  if {[dict exists $taken $flop]} { continue }
  if {[dict exists $joined $port] && [llength [dict get $joined $port]] >= $cap} { continue }
  dict set taken $flop $port
  dict lappend joined $port $flop
}
if {[dict size $taken] != [llength $added_flops]} {
  utl::error FLW 1075 "only [dict size $taken] of [llength $added_flops] new flops found a chain"
}

# In each chain, the new flops go after the chain flop nearest their
# centre, in nearest-next order from it.
set new_chains {}
foreach chain $chains {
  lassign $chain port in_buffer out_buffer order
  if {![dict exists $joined $port]} {
    lappend new_chains $chain
    continue
  }
  set flops [dict get $joined $port]
  set sx 0.0
  set sy 0.0
  foreach flop $flops {
    lassign [erne_centre $flop] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $flops]}]
  set cy [expr {$sy / [llength $flops]}]
  set index -1
  set best ""
  for {set i 0} {$i < [llength $order]} {incr i} {
    lassign [erne_centre [lindex $order $i]] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set index $i
    }
  }
  set after [lindex $order $index]
  set sequence {}
  set left $flops
  set here [erne_centre $after]
  while {[llength $left]} {
    set pick ""
    set pick_distance 0
    foreach flop $left {
      lassign [erne_centre $flop] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$pick eq "" || $distance < $pick_distance} {
        set pick $flop
        set pick_distance $distance
      }
    }
    lappend sequence $pick
    set left [lsearch -all -inline -not -exact $left $pick]
    set here [erne_centre $pick]
  }
  # Splice: what fed the next stage's scan input now feeds the first new
  # flop, and the last new flop feeds the next stage.
  set next_stage [expr {$index + 1 < [llength $order] ? [lindex $order [expr {$index + 1}]] : $out_buffer}]
  set next_pin   [$next_stage findITerm [expr {$next_stage eq $out_buffer ? "A" : "SI"}]]
  set feed       [$next_pin getNet]
  set enable     [[$after findITerm SE] getNet]
  $next_pin disconnect
  foreach flop $sequence {
    [$flop findITerm SI] connect $feed
    [$flop findITerm SE] connect $enable
    set feed [[$flop findITerm QN] getNet]
  }
  $next_pin connect $feed
  set order [concat [lrange $order 0 $index] $sequence [lrange $order [expr {$index + 1}] end]]
  utl::info FLW 1076 "chain $port: [llength $sequence] new flops after [$after getName], [llength $order] flops"
  lappend new_chains [list $port $in_buffer $out_buffer $order]
}

# The chain report in the form of scan_reorder.tcl's, for the shift check
set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]] &&
      ![string match SDF* [$master getName]]} {
    lappend excluded [$inst getName]
  }
}
set stitched 0
foreach chain $new_chains {
  incr stitched [llength [lindex $chain 3]]
}
set report [open $::env(ERNE_FLOOR_SCAN_REPORT) w]
puts $report "chains [llength $new_chains], scan flops $stitched, excluded flops [llength $excluded]"
puts $report "every scan flop takes SI from the previous flop's QN, so the chains invert at each stage"
foreach chain $new_chains {
  lassign $chain port in_buffer out_buffer order
  set clock [expr {$port == 15 ? "pclk" : "clk"}]
  puts $report ""
  puts $report "chain $port  scan_in\[$port\] -> scan_out\[$port\]  $clock  [llength $order] flops"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
puts $report ""
puts $report "excluded reset synchronizer flops"
foreach name [lsort $excluded] {
  puts $report "  $name"
}
close $report

# ------------------------------------------------------------------------
# Count of the change
# ------------------------------------------------------------------------

check_placement -verbose
set added_all [concat $added_flops $added_cells $leaf_buffers]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getLocation] ne [lindex [dict get $before $name] 1]} {
    lappend moved $name
  }
}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![dict exists $net_pins $name] || [erne_pins $net] ne [dict get $net_pins $name]} {
    dict set changed_nets $name $net
  }
}
set vanished 0
dict for {name pins} $net_pins {
  if {[$block findNet $name] eq "NULL"} {
    incr vanished
  }
}
utl::info FLW 1077 [format "patch before the route: %d cells added (%d flops, %d cone cells, %d leaf buffers), %d removed, %d start cells moved, %d nets with new pins or new, %d nets removed." \
  [llength $added_all] [llength $added_flops] [llength $added_cells] [llength $leaf_buffers] \
  [llength $removed_cells] [llength $moved] [dict size $changed_nets] $vanished]
erne_log "leaf buffers [llength $leaf_buffers], branches [join [dict keys $branch_nets] { }]"
erne_log "start cells moved [llength $moved]"
erne_log "nets to route [dict size $changed_nets]"
foreach name [lsort [dict keys $changed_nets]] {
  erne_log "  net $name"
}
close $patch_log
if {[llength $moved] > 0} {
  utl::error FLW 1078 "[llength $moved] start cells moved: [lrange $moved 0 9]"
}

if {[info exists ::env(ERNE_FLOOR_STOP)] && $::env(ERNE_FLOOR_STOP) eq "placed"} {
  global_connect
  write_db $::env(ERNE_FLOOR_RESULTS)/env_floor_placed.odb
  utl::info FLW 1079 "stopped before the route (ERNE_FLOOR_STOP = placed)."
  exit 0
}

# ------------------------------------------------------------------------
# Route of the changed nets
# ------------------------------------------------------------------------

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

# Start cells whose pins the router found without an access point in an
# earlier try (DRT-1231, listed in ERNE_FLOOR_DIRTY): their signal nets,
# clocks aside, are routed again too.
set dirty 0
if {[info exists ::env(ERNE_FLOOR_DIRTY)] && [file exists $::env(ERNE_FLOOR_DIRTY)]} {
  set handle [open $::env(ERNE_FLOOR_DIRTY)]
  foreach name [split [read $handle] "\n"] {
    set name [string trim $name]
    if {$name eq ""} { continue }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 1087 "cell $name of ERNE_FLOOR_DIRTY is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" ||
          [[$iterm getMTerm] getName] in {CLK SE}} { continue }
      if {![dict exists $changed_nets [$net getName]]} {
        dict set changed_nets [$net getName] $net
        incr dirty
      }
    }
  }
  close $handle
}
utl::info FLW 1088 "$dirty nets of cells without pin access in an earlier try are routed again too."

set route_mode [expr {[info exists ::env(ERNE_FLOOR_ROUTE)] ? $::env(ERNE_FLOOR_ROUTE) : "own"}]
if {$route_mode ni {own held held_then_own signal}} {
  utl::error FLW 1083 "ERNE_FLOOR_ROUTE is $route_mode, not own, held, held_then_own or signal"
}

# The wires of every other routed net before the route, to count the nets
# whose wires the route changed.
set wires_before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
    dict set wires_before [$net getName] [erne_wire_signature $net]
  }
}

# ERNE_FLOOR_ROUTE = signal: every signal net is routed again on the locked
# placement, over the guides of its last global route; the clock nets keep
# their wires as the router's start, apart from those whose pins changed
# (the router may still move one near a marker). This is the route that
# the ECO falls back to after the own route stopped on DRT-1231 in runs/16's
# tries 2 to 6 (padding, the block's full pin access, the failing cell's
# nets routed again, new flops of another threshold flavour). It breaks the
# ECO's goal on nets routed again, which stays as it was set.
set again {}
if {$route_mode eq "signal"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" &&
        ![dict exists $changed_nets [$net getName]]} {
      lappend again $net
    }
  }
  foreach net $again {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 1090 "[llength $again] other signal nets routed again (ERNE_FLOOR_ROUTE = signal)."
}

set taken 0
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
utl::info FLW 1080 "[dict size $changed_nets] nets to route, $taken of them had wires."
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/env_floor_congestion.rpt

# ERNE_FLOOR_ROUTE = own (the route of release 1.0.1's ECO): the router
# reads every other net's wires as its own routing, routes the changed nets
# in its first passes and may move a wire near a marker in later ones.
# ERNE_FLOOR_ROUTE = held (release 1.0's route, run 13): every other net is
# held as special wires with its pins disconnected and its guides taken,
# so that no wire of it can move, and is given back after the route; the
# router then keeps no corner-to-corner spacing from those wires (runs 11
# and 13).
proc erne_hold_wire {net} {
  set wire   [$net getWire]
  set swire  [odb::dbSWire_create $net ROUTED]
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        set point [$pshape cget -point]
        set via   [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  # The guides go for the route and come back with the wires, so that a
  # later route can rip the net up and route it again.
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  $net clearGuides
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  set pins [$net getITerms]
  foreach iterm $pins {
    $iterm disconnect
  }
  $net setSpecial
  return [list $net $wire $pins $touch $guides]
}

proc erne_give_back {entry} {
  lassign $entry net wire pins touch guides
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  foreach iterm $pins {
    $iterm connect $net
  }
  $wire attach $net
  $net setDoNotTouch $touch
  foreach saved $guides {
    lassign $saved layer via x0 y0 x1 y1 congested term jumper
    set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }
}

# ERNE_FLOOR_ROUTE = held_then_own: the held route, written as
# env_floor_held.odb, then a route over the nets' own wires, which mends
# the spacing misses that the held route leaves next to the held wires.
set held {}
if {$route_mode in {held held_then_own}} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $changed_nets [$net getName]]} {
      lappend held [erne_hold_wire $net]
    }
  }
  utl::info FLW 1084 "[llength $held] routed nets held as special wires."
}
set route_args [list -output_drc $::env(REPORTS_DIR)/env_floor_route_drc.rpt -verbose 1]

# The router's own pin access on a routed block left scan pins of start
# flops next to new cells without an access point (DRT-1231 in run 16's
# second and third tries, on nets that it took up near a marker in its
# third pass), while a full pin access of the same placement found one for
# each. The pin access is therefore computed for the whole block first and
# the router reads it from the database (-no_pin_access).
set full_access [expr {![info exists ::env(ERNE_FLOOR_PIN_ACCESS)] || $::env(ERNE_FLOOR_PIN_ACCESS) eq "full"}]
if {$full_access} {
  pin_access
  lappend route_args -no_pin_access
  utl::info FLW 1089 "pin access computed for the whole block; the router reads it from the database."
}

# ERNE_FLOOR_GUARD = m2 (off by default): the pins that stopped the own
# route on DRT-1231 (runs 16 and 17) each had a wire end of their net on
# the pin's M2 shape with a global-routing grid line between it and the
# pin's access point, so that a worker box could hold the wire end and no
# access point (runs/18). Every other net with such a pin
# (scripts/pin_contacts_lib.tcl) is routed again with the changed nets.
set guarded {}
if {[info exists ::env(ERNE_FLOOR_GUARD)] && $::env(ERNE_FLOOR_GUARD) ne ""} {
  if {$::env(ERNE_FLOOR_GUARD) ne "m2"} {
    utl::error FLW 1091 "ERNE_FLOOR_GUARD is $::env(ERNE_FLOOR_GUARD), not m2"
  }
  if {!$full_access} {
    utl::error FLW 1092 "ERNE_FLOOR_GUARD needs the full pin access (ERNE_FLOOR_PIN_ACCESS = full)"
  }
  source [file join $erne_repo scripts pin_contacts_lib.tcl]
  lassign [erne_contact_pins $block] listed touched
  set guard_pins 0
  foreach entry $listed {
    lassign $entry name pin master access on apart on_m2
    if {!$on_m2 || [dict exists $changed_nets $name]} {
      continue
    }
    incr guard_pins
    set net [$block findNet $name]
    if {![dict exists $guarded $name] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set guarded $name 1
    }
  }
  utl::info FLW 1093 "[dict size $guarded] other nets routed again for $guard_pins pins touched on M2 apart from their access point ($touched pins touched, [llength $listed] listed)."
}
detailed_route {*}$route_args
foreach entry $held {
  erne_give_back $entry
}
if {[llength $held] > 0} {
  utl::info FLW 1085 "[llength $held] held nets given back their wires."
}
if {$route_mode eq "held_then_own"} {
  set markers 0
  set handle [open $::env(REPORTS_DIR)/env_floor_route_drc.rpt]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $handle
  utl::info FLW 1086 "held route: $markers router markers; written as env_floor_held.odb, then routed over the own wires."
  write_db $::env(ERNE_FLOOR_RESULTS)/env_floor_held.odb
  file copy -force $::env(REPORTS_DIR)/env_floor_route_drc.rpt $::env(REPORTS_DIR)/env_floor_held_drc.rpt
  detailed_route {*}$route_args
}

set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
if {$open > 0} {
  utl::error FLW 1081 "$open nets with two or more pins have no wire after the route."
}
set rewired {}
dict for {name signature} $wires_before {
  set net [$block findNet $name]
  if {$net ne "NULL" && [erne_wire_signature $net] ne $signature} {
    lappend rewired $name
  }
}
set markers 0
set handle [open $::env(REPORTS_DIR)/env_floor_route_drc.rpt]
while {[gets $handle line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $handle
utl::info FLW 1082 "[dict size $changed_nets] nets routed; the router changed the wires of [llength $rewired] other nets; $markers router markers left: [lrange $rewired 0 19]"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ERNE_FLOOR_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ERNE_FLOOR_RESULTS)/6_1_fill.sdc
