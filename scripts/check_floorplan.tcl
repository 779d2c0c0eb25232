# ------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets of the placed block
# ------------------------------------------------------------------------

# Run through ORFS, 'make run RUN_SCRIPT=scripts/check_floorplan.tcl
# SCAN_EXPECTED=0', so that the flow's settings are in the environment.
# SCAN_EXPECTED=1 once the chains are stitched. FLOORPLAN_ODB and PLACED_ODB
# may name other databases than those in RESULTS_DIR.

set passed  0
set failed  0
set skipped 0

# Results
proc report {status item detail} {
  switch -- $status {
    PASS    { incr ::passed }
    FAIL    { incr ::failed }
    SKIP    { incr ::skipped }
  }
  puts [format "%-5s %-22s %s" $status $item $detail]
}

proc judge {item problems detail} {
  if {[llength $problems] == 0} {
    report PASS $item $detail
  } else {
    set count [llength $problems]
    report FAIL $item "$detail, $count [expr {$count == 1 ? "problem" : "problems"}]"
    foreach problem [lrange $problems 0 49] {
      puts "        $problem"
    }
    if {[llength $problems] > 50} {
      puts "        ... [expr {[llength $problems] - 50}] more"
    }
  }
}

proc finish {} {
  puts "check_floorplan: $::passed passed, $::failed failed, $::skipped skipped"
  exit [expr {$::failed > 0 ? 1 : 0}]
}

# A group of items. A crash inside it fails the group and the check goes on.
proc section {item body} {
  if {[catch {uplevel #0 $body} message]} {
    report FAIL $item "the check stopped: $message"
  }
}

# Geometry
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc layer_name {box} {
  if {[$box isVia]} {
    return via
  }
  return [[$box getTechLayer] getName]
}

proc box_um {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Interior overlap of a box with a rectangle {x0 y0 x1 y1} in DBU.
proc overlaps {box rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc inside {box rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
}

# ------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------

foreach name {RESULTS_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V SCAN_EXPECTED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    report FAIL inputs "$name is not set, so the check cannot run"
    finish
  }
}
set floorplan_odb $::env(RESULTS_DIR)/2_floorplan.odb
set placed_odb    $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set floorplan_odb $::env(FLOORPLAN_ODB)
}
if {[info exists ::env(PLACED_ODB)]} {
  set placed_odb $::env(PLACED_ODB)
}
foreach file [list $floorplan_odb $placed_odb] {
  if {![file exists $file]} {
    report FAIL inputs "$file does not exist, so the check cannot run"
    finish
  }
}
if {$::env(SCAN_EXPECTED) ni {0 1}} {
  report FAIL inputs "SCAN_EXPECTED is '$::env(SCAN_EXPECTED)', not 0 or 1"
  finish
}
puts "check_floorplan: floorplan $floorplan_odb"
puts "check_floorplan: placed    $placed_odb"

# ------------------------------------------------------------------------
# Utilization at the floorplan
# ------------------------------------------------------------------------

section utilization {
  # Cells, taps, SRAMs and the PLL with its 8 um keep-out over the core, as the
  # core was sized. The second figure counts the PLL alone.
  set keepout 8.0
  proc utilization {block keepout} {
    set cells    0.0
    set macros   0.0
    set pll_ring 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set w [um [$master getWidth]]
      set h [um [$master getHeight]]
      if {[$master getType] ne "BLOCK"} {
        if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
          set cells [expr {$cells + $w * $h}]
        }
        continue
      }
      set macros [expr {$macros + $w * $h}]
      if {[$master getName] eq "pm_pll"} {
        set pll_ring [expr {($w + 2.0 * $keepout) * ($h + 2.0 * $keepout) - $w * $h}]
      }
    }
    set core [$block getCoreArea]
    set area [expr {[um [$core dx]] * [um [$core dy]]}]
    return [list [expr {100.0 * ($cells + $macros + $pll_ring) / $area}] \
                 [expr {100.0 * ($cells + $macros) / $area}] $cells $area]
  }

  read_db $placed_odb
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]

  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_odb
  set floorplan_block [[$floorplan_db getChip] getBlock]
  lassign [utilization $floorplan_block $keepout] planned macros_only cells core_area
  set detail [format "%.2f%% at the floorplan (%.2f%% with the PLL alone), cells %.1f um2, core %.1f um2" \
    $planned $macros_only $cells $core_area]
  if {abs($planned - 48.0) <= 1.0} {
    report PASS utilization $detail
  } else {
    report FAIL utilization "$detail, 48 +- 1% planned"
  }

  lassign [utilization $block $keepout] placed_util placed_macros placed_cells placed_core
  puts [format "INFO  %-22s %.2f%% after placement (%.2f%% with the PLL alone), cells %.1f um2" \
    utilization $placed_util $placed_macros $placed_cells]
}

# ------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------

section outline {
  set die    [$block getDieArea]
  set core   [$block getCoreArea]
  set die_w  [um [$die dx]]
  set die_h  [um [$die dy]]
  set aspect [expr {$die_w / $die_h}]
  if {abs($aspect - 1.6) <= 0.005} {
    report PASS outline [format "die %.3f x %.3f um, %.4f to 1" $die_w $die_h $aspect]
  } else {
    report FAIL outline [format "die %.3f x %.3f um, %.4f to 1, not 1.6" $die_w $die_h $aspect]
  }
}

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

section macros {
  set pll    ""
  set input  [dict create]
  set work   [dict create]
  set others {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    set index  [lmap digits [regexp -all -inline {[0-9]+} $name] {scan $digits %d}]
    if {$master eq "fakeram7_256x32" && [llength $index] == 1} {
      set index [list [expr {[lindex $index 0] / 4}] [expr {[lindex $index 0] % 4}]]
    }
    if {$master eq "pm_pll"} {
      lappend others $inst
      set pll $inst
    } elseif {$master eq "fakeram7_256x32" && [string match "u_input_buffer*" $name]} {
      dict set input $index $inst
    } elseif {$master eq "fakeram7_256x32" && [string match "u_working_buffers*" $name]} {
      dict set work $index $inst
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend others $inst
    }
  }
  if {$pll eq "" || [dict size $input] != 8 || [dict size $work] != 16 || [llength $others] != 1} {
    report FAIL macros "found [dict size $input] input SRAMs, [dict size $work] working SRAMs, [llength $others] other macros"
    finish
  }

  set grid    [$tech getManufacturingGrid]
  set row     [lindex [$block getRows] 0]
  set site_w  [[$row getSite] getWidth]
  set row_h   [[$row getSite] getHeight]
  set core_x0 [$core xMin]
  set core_y0 [$core yMin]
  set core_x1 [$core xMax]
  set core_y1 [$core yMax]

  # Placement of one macro: fixed, on the manufacturing grid and on a site.
  proc placement_problems {inst orient} {
    set problems {}
    set box  [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ne $orient} {
      lappend problems "$name is [$inst getOrient], $orient planned"
    }
    if {[$box xMin] % $::grid || [$box yMin] % $::grid} {
      lappend problems "$name at [box_um $box] is off the manufacturing grid"
    }
    if {([$box xMin] - $::core_x0) % $::site_w || ([$box yMin] - $::core_y0) % $::row_h} {
      lappend problems "$name at [box_um $box] is off the placement sites"
    }
    if {[$box xMin] < $::core_x0 || [$box yMin] < $::core_y0 || [$box xMax] > $::core_x1 || [$box yMax] > $::core_y1} {
      lappend problems "$name at [box_um $box] is outside the core"
    }
    return $problems
  }

  # A face-to-face pair: MY then R0 on one row, a channel of at least 15 um
  # between the pin edges.
  proc pair_problems {first second} {
    set problems [concat [placement_problems $first MY] [placement_problems $second R0]]
    set a [$first getBBox]
    set b [$second getBBox]
    set channel [um [expr {[$b xMin] - [$a xMax]}]]
    if {[$a yMin] != [$b yMin]} {
      lappend problems "[$first getName] and [$second getName] are not on one row"
    }
    if {$channel < 15.0} {
      lappend problems [format "channel of %.3f um between [$first getName] and [$second getName]" $channel]
    }
    return $problems
  }

  set problems [placement_problems $pll R0]
  set channels {}
  foreach buffer {0 1 2 3} {
    foreach pair {0 1} {
      set first  [dict get $work [list $buffer [expr {2 * $pair}]]]
      set second [dict get $work [list $buffer [expr {2 * $pair + 1}]]]
      set problems [concat $problems [pair_problems $first $second]]
      lappend channels [um [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]
      set box [$first getBBox]
      if {$buffer < 2 && $core_y1 - [$box yMax] >= $row_h} {
        lappend problems "[$first getName] of W$buffer is [um [expr {$core_y1 - [$box yMax]}]] um below the north core edge"
      }
      if {$buffer >= 2 && [$box yMin] != $core_y0} {
        lappend problems "[$first getName] of W$buffer is not on the south core edge"
      }
    }
  }
  set tiers {}
  foreach half {0 1} {
    foreach pair {0 1} {
      set first  [dict get $input [list $half [expr {2 * $pair}]]]
      set second [dict get $input [list $half [expr {2 * $pair + 1}]]]
      set problems [concat $problems [pair_problems $first $second]]
      lappend channels [um [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]
      lappend tiers [[$first getBBox] yMin]
    }
    if {[[[dict get $input [list $half 0]] getBBox] xMin] != $core_x0} {
      lappend problems "input half $half does not start at the west core edge"
    }
  }
  if {[llength [lsort -unique $tiers]] != 2} {
    lappend problems "the input SRAMs stand in [llength [lsort -unique $tiers]] tiers, 2 planned"
  }
  judge macros $problems [format "24 SRAMs in face-to-face pairs, channels %.3f to %.3f um, PLL R0" \
    [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
}

# ------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------

section keepout {
  set pll_box   [$pll getBBox]
  set margin    [ord::microns_to_dbu $keepout]
  set region    [list [expr {[$pll_box xMin] - $margin}] [expr {[$pll_box yMin] - $margin}] \
                      [expr {[$pll_box xMax] + $margin}] [expr {[$pll_box yMax] + $margin}]]
  set pll_rect  [list [$pll_box xMin] [$pll_box yMin] [$pll_box xMax] [$pll_box yMax]]
  set region_um [format "(%.3f %.3f) (%.3f %.3f)" {*}[lmap value $region {um $value}]]

  # PLL in the south-west corner, its keep-out inside the core
  set problems {}
  lassign $region x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0} {
    lappend problems "the keep-out $region_um reaches beyond the core"
  }
  if {$x0 - $core_x0 >= 2 * $site_w * 8 || $y0 - $core_y0 >= 2 * $row_h} {
    lappend problems "the keep-out $region_um is not in the south-west corner of the core"
  }
  judge keepout.corner $problems "PLL at [box_um $pll_box], keep-out $region_um"

  # No cell and no row
  set problems {}
  foreach inst [$block getInsts] {
    if {$inst ne $pll && [overlaps [$inst getBBox] $region]} {
      lappend problems "instance [$inst getName] ([[$inst getMaster] getName]) at [box_um [$inst getBBox]]"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $region]} {
      lappend problems "row [$row getName] at [box_um [$row getBBox]]"
    }
  }
  judge keepout.cells $problems "no instance but the PLL and no row in the keep-out"

  # Every shape in the macro and the keep-out. The PLL's own nets may cross it,
  # VDDA and VSSA only over the macro, and the blockages are the flow's own.
  set pll_nets {}
  foreach iterm [$pll getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pll_nets [[$iterm getNet] getName]
    }
  }
  set problems {}
  set listed   {}
  foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![overlaps $box $region]} {
          continue
        }
        set line "special $name [layer_name $box] [box_um $box]"
        if {$name in {VDDA VSSA} && [inside $box $pll_rect]} {
          lappend listed "own     $line"
        } else {
          lappend problems $line
        }
      }
    }
    # dbWire::getBBox returns an optional that Tcl cannot read, so every
    # routed net is walked
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set path_iterator [odb::dbWirePathItr]
      set path  [odb::dbWirePath]
      set shape [odb::dbWirePathShape]
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $shape]} {
          set box [$shape cget -shape]
          if {[overlaps $box $region]} {
            set line "wire    $name [layer_name $box] [box_um $box]"
            if {$name in $pll_nets} {
              lappend listed "own     $line"
            } else {
              lappend problems $line
            }
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {![overlaps $box $region]} {
          continue
        }
        set line "pin     [$bterm getName] [[$box getTechLayer] getName] [box_um $box]"
        if {[$bterm getName] in {VDDA VSSA} && [inside $box $pll_rect]} {
          lappend listed "own     $line"
        } else {
          lappend problems $line
        }
      }
    }
  }
  set blocked [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[overlaps $box $region]} {
      dict lappend blocked [box_um $box] [[$box getTechLayer] getName]
    }
  }
  dict for {rect layers} $blocked {
    lappend listed "blocked [join $layers { }] $rect"
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[overlaps $box $region]} {
      lappend listed "blocked placement [expr {[$blockage isSoft] ? "soft" : "hard"}] [box_um $box]"
    }
  }
  lappend listed "macro   [$pll getName] [box_um $pll_box]"
  puts "INFO  keepout.shapes         [llength $listed] shapes of the PLL and of blockages in $region_um"
  foreach line $listed {
    puts "        $line"
  }
  judge keepout.shapes $problems "nothing but the PLL's own shapes and blockages in the keep-out"
}

# ------------------------------------------------------------------------
# Analog supplies
# ------------------------------------------------------------------------

section analog.isolation {
  set problems {}
  set analog_boxes {}
  foreach name {VDDA VSSA} type {POWER GROUND} digital {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend problems "no net $name"
      continue
    }
    if {[$net getSigType] ne $type} {
      lappend problems "$name is [$net getSigType], not $type"
    }
    set pin [$pll findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] ne $net} {
      lappend problems "the PLL's $name pin is not on net $name"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $pll} {
        lappend problems "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on $name"
      }
    }
    set count 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr count
        if {![inside $box $pll_rect]} {
          lappend problems "$name shape [box_um $box] lies outside the PLL"
        }
        lappend analog_boxes [list $name $box]
      }
    }
    if {$count == 0} {
      lappend problems "$name has no straps"
    }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![overlaps $box $pll_rect]} {
          continue
        }
        foreach analog $analog_boxes {
          lassign $analog analog_name analog_box
          if {[overlaps $box [list [$analog_box xMin] [$analog_box yMin] [$analog_box xMax] [$analog_box yMax]]]} {
            lappend problems "$name [box_um $box] touches $analog_name [box_um $analog_box]"
          }
        }
      }
    }
  }
  judge analog.isolation $problems "VDDA and VSSA reach only the PLL and never VDD or VSS"
}

# ------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------

section pins {
  # Interface patterns in the order of the port table: side, then the part of
  # the edge as a fraction of its length.
  set pin_table {
    {clk rst_n}                     north 0.40 0.60
    {fe_*}                          west  keep 1.00
    {env_*}                         north 0.00 0.50
    {pclk presetn apb_*}            east  0.00 1.00
    {scan_* test_mode}              south 0.50 1.00
    {pll_ref pll_rf}                south pll  pll
  }
  set pin_layers {M4 M5 M6 M7}
  set problems {}
  set sides    [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set expected ""
    foreach {patterns side from to} $pin_table {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set expected [list $side $from $to]
          break
        }
      }
      if {$expected ne ""} {
        break
      }
    }
    if {$expected eq ""} {
      lappend problems "$name belongs to no interface of the port table"
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      set boxes [concat $boxes [$bpin getBoxes]]
    }
    if {[llength $boxes] != 1} {
      lappend problems "$name has [llength $boxes] pin shapes"
      continue
    }
    set box   [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x     [expr {([$box xMin] + [$box xMax]) / 2}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
      set side west
      set at   [expr {double($y - [$die yMin]) / [$die dy]}]
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
      set at   [expr {double($y - [$die yMin]) / [$die dy]}]
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
      set at   [expr {double($x - [$die xMin]) / [$die dx]}]
    } elseif {[$box yMax] >= [$die yMax]} {
      set side north
      set at   [expr {double($x - [$die xMin]) / [$die dx]}]
    } else {
      lappend problems "$name at [box_um $box] is not on the die edge"
      continue
    }
    lassign $expected want from to
    if {$from eq "keep"} {
      set from [expr {double([lindex $region 3]) / [$die dy]}]
    }
    if {$from eq "pll"} {
      set from [expr {double([$pll_box xMin]) / [$die dx]}]
      set to   [expr {double([$pll_box xMax]) / [$die dx]}]
    }
    if {$side ne $want || $at < $from || $at > $to} {
      lappend problems [format "%s is on the %s edge at %.3f of its length, %s %.3f to %.3f planned" \
        $name $side $at $want $from $to]
    }
    if {$layer ni $pin_layers} {
      lappend problems "$name is on $layer"
    }
    if {$name ni {pll_ref pll_rf} && [overlaps $box [list [$die xMin] [$die yMin] [lindex $region 2] [lindex $region 3]]]} {
      lappend problems "$name at [box_um $box] stands beside the keep-out"
    }
    dict incr sides $side
  }
  judge pins $problems "sides [join [lmap {side count} $sides {format "%s %d" $side $count}] {, }]"
}

# ------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------

section routing.layers {
  set problems {}
  set max_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  set min_layer [$tech findLayer $::env(MIN_ROUTING_LAYER)]
  if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
    lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7"
  }
  if {$min_layer eq "NULL" || [$min_layer getRoutingLevel] < 1} {
    lappend problems "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER) is not a routing layer"
  }
  foreach layer [concat $::env(IO_PLACER_H) $::env(IO_PLACER_V)] {
    if {$layer ni $pin_layers} {
      lappend problems "the pin placer uses $layer"
    }
  }
  if {[$block getMaxRoutingLayer] != 7} {
    lappend problems "the database routes signals up to level [$block getMaxRoutingLayer], not M7"
  }
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {!$supply} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          lappend problems "signal net [$net getName] has a special shape [box_um $box]"
        }
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        set path_iterator [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
          while {[$path_iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
              set layer [[[$box getTechVia] getTopLayer] getName]
            } else {
              set layer [layer_name $box]
            }
            if {$layer in {M8 M9}} {
              lappend problems "signal net [$net getName] uses $layer at [box_um $box]"
            }
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in {M8 M9}} {
          lappend problems "pin [$bterm getName] is on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  judge routing.layers $problems "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), M8 and M9 for supplies only"
}

# ------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------

section scan.chains {
  proc pin_names {master} {
    return [lmap mterm [$master getMTerms] {$mterm getName}]
  }

  proc is_flop {inst} {
    set pins [pin_names [$inst getMaster]]
    return [expr {"CLK" in $pins && ("QN" in $pins || "Q" in $pins) && "GCLK" ni $pins}]
  }

  # A cell with one signal input and one output, a buffer or an inverter
  proc single_input {inst} {
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        lappend inputs $iterm
      } else {
        incr outputs
      }
    }
    if {[llength $inputs] == 1 && $outputs == 1} {
      return [lindex $inputs 0]
    }
    return ""
  }

  # The driver of a net through buffers and inverters, as {port NAME} or
  # {pin ITERM}, or "" if there is none.
  proc driver {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
      if {$net eq "NULL"} {
        return ""
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      set source ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source $iterm
        }
      }
      if {$source eq ""} {
        return ""
      }
      set input [single_input [$source getInst]]
      if {$input eq "" || [is_flop [$source getInst]]} {
        return [list pin $source]
      }
      set net [$input getNet]
    }
    return ""
  }

  # The clock port behind a register, through buffers and clock gates
  proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      lassign [driver $net] kind source
      if {$kind eq ""} {
        return ""
      }
      if {$kind eq "port"} {
        return $source
      }
      set gate [$source getInst]
      if {[$gate findITerm CLK] eq "NULL"} {
        return ""
      }
      set net [[$gate findITerm CLK] getNet]
    }
    return ""
  }

  # The first stage of a synchronizer, by name and by what drives its D input:
  # an asynchronous port, the PLL's lock flag, or a register on another clock.
  proc synchronizer_stage {inst} {
    if {[regexp {(^|\.)[^.]*sync[^.]*\.stage1(\$|$)} [$inst getName]]} {
      return "named as a synchronizer's first stage"
    }
    set data [$inst findITerm D]
    if {$data eq "NULL"} {
      return ""
    }
    lassign [driver [$data getNet]] kind source
    if {$kind eq ""} {
      return ""
    }
    if {$kind eq "port"} {
      if {$source in {rst_n presetn}} {
        return "its D input comes from $source"
      }
      return ""
    }
    set from [$source getInst]
    if {[[$from getMaster] getName] eq "pm_pll"} {
      return "its D input comes from the PLL's [[$source getMTerm] getName]"
    }
    if {[is_flop $from] && [clock_root $from] ne [clock_root $inst]} {
      return "its D input comes from [$from getName] on [clock_root $from]"
    }
    return ""
  }

  set problems {}
  set chains   {}
  set missing  {}
  for {set index 0} {$index < 16} {incr index} {
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$out eq "NULL"} {
      lappend problems "no port scan_out\[$index\]"
      continue
    }
    set flops {}
    set end   "nothing"
    lassign [driver [$out getNet]] kind source
    while {$kind ne ""} {
      if {$kind eq "port"} {
        set end $source
        break
      }
      set inst [$source getInst]
      if {![is_flop $inst] || [$inst findITerm SI] eq "NULL" || [llength $flops] > 100000} {
        set end "[$inst getName] ([[$inst getMaster] getName])"
        break
      }
      lappend flops $inst
      lassign [driver [[$inst findITerm SI] getNet]] kind source
    }
    if {$end ne "scan_in\[$index\]" || [llength $flops] == 0} {
      lappend missing "scan_out\[$index\] traces back to $end after [llength $flops] scan registers"
      continue
    }
    set last [lindex $flops 0]
    set reason [synchronizer_stage $last]
    if {$reason ne ""} {
      lappend problems "chain $index ends on [$last getName], $reason"
    }
    set domain [expr {$index == 15 ? "pclk" : "clk"}]
    foreach inst $flops {
      if {[clock_root $inst] ne $domain} {
        lappend problems "chain $index holds [$inst getName] on [clock_root $inst], $domain planned"
        break
      }
    }
    lappend chains [llength $flops]
  }

  if {[llength $chains] == 0 && !$::env(SCAN_EXPECTED)} {
    report SKIP scan.chains "not checked: no chain is stitched yet and SCAN_EXPECTED is 0 ([lindex $missing 0])"
  } else {
    set problems [concat $missing $problems]
    if {[llength $chains] > 0} {
      set detail "[llength $chains] chains of [tcl::mathfunc::min {*}$chains] to [tcl::mathfunc::max {*}$chains] registers"
    } else {
      set detail "no chain"
    }
    judge scan.chains $problems "$detail, 16 planned"
  }
}

# ------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------

# Logic cells only: taps, fill and decap are left out of both counts.
section slvt.share {
  set logic 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  if {$logic == 0} {
    report FAIL slvt.share "no logic cell found"
  } else {
    set share [expr {100.0 * $slvt / $logic}]
    set detail [format "%d of %d logic cells SLVT, %.1f%%" $slvt $logic $share]
    if {$share <= 25.0} {
      report PASS slvt.share "$detail, at most 25%"
    } else {
      report FAIL slvt.share "$detail, over 25%"
    }
  }
}

finish
