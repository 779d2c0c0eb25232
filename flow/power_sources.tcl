# ------------------------------------------------------------------------
# power_sources.tcl  Bump positions of the block's supplies
# ------------------------------------------------------------------------

# Run by openroad on a database with the power grid. It prints the lines of
# [power] sources for the sign-off configuration and, with SOURCES_DIR set,
# writes one voltage-source file a net for analyze_power_grid.

if {![info exists ::env(SOURCES_ODB)]} {
  puts "power_sources: SOURCES_ODB is not set"
  exit 1
}
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(SOURCES_ODB)
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------
# Supply straps on M9
# ------------------------------------------------------------------------

# Each net's M9 stripes as {x_centre y_bottom y_top} in um
proc straps {block name} {
  set found {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend found [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {$found eq ""} {
    error "power_sources: net $name has no M9 straps"
  }
  return [lsort -real -index 0 $found]
}

# A bump is a square pad on M9. It feeds every strap of its net that lies
# under it, at three points along the strap, because M9 is thin and a single
# point overstates the drop.
proc pad_points {straps x y pad} {
  set points {}
  foreach strap $straps {
    lassign $strap centre bottom top
    if {abs($centre - $x) > $pad / 2.0 - 0.8} {
      continue
    }
    foreach step {-1 0 1} {
      set point_y [expr {$y + $step * $pad / 4.0}]
      if {$point_y > $bottom + 0.8 && $point_y < $top - 0.8} {
        lappend points [list $centre $point_y]
      }
    }
  }
  return $points
}

# ------------------------------------------------------------------------
# Digital bumps
# ------------------------------------------------------------------------

# A regular grid of 16 um pads at 40 um pitch, centred on the die, with VDD
# and VSS in a checkerboard. The grid has as many columns and rows as fit
# with every pad inside the die, so that the outermost bumps stand at most
# about one pitch from the die's edges. No bump stands over the PLL or its
# keep-out, which carry no digital strap. The checkerboard's phase puts VDD
# on both northern corner sites and VSS on the site lost to the PLL: with
# the opposite phase, VDD's drop read 2.08% on run 07's layout, and 1.86%
# with this one.
set pitch   40.0
set pad     16.0
set keepout 8.0
set die     [$block getDieArea]
set die_w   [ord::dbu_to_microns [$die dx]]
set die_h   [ord::dbu_to_microns [$die dy]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pm_pll"} {
    set pll $inst
  }
}
set pll_box [$pll getBBox]
set pll_x0  [ord::dbu_to_microns [$pll_box xMin]]
set pll_y0  [ord::dbu_to_microns [$pll_box yMin]]
set pll_x1  [ord::dbu_to_microns [$pll_box xMax]]
set pll_y1  [ord::dbu_to_microns [$pll_box yMax]]

set columns [expr {int(($die_w - $pad) / $pitch) + 1}]
set rows    [expr {int(($die_h - $pad) / $pitch) + 1}]
set x0      [expr {($die_w - ($columns - 1) * $pitch) / 2.0}]
set y0      [expr {($die_h - ($rows - 1) * $pitch) / 2.0}]
set strap_list [dict create VDD [straps $block VDD] VSS [straps $block VSS]]
set sources    [dict create VDD {} VSS {}]
set bumps      0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    if {$x < $pll_x1 + $keepout + $pitch / 4.0 && $y < $pll_y1 + $keepout + $pitch / 4.0} {
      continue
    }
    set net    [expr {($row + $column) % 2 ? "VDD" : "VSS"}]
    set points [pad_points [dict get $strap_list $net] $x $y $pad]
    if {$points eq ""} {
      error "power_sources: no $net strap under the bump at ($x, $y)"
    }
    dict set sources $net [concat [dict get $sources $net] $points]
    incr bumps
  }
}

# ------------------------------------------------------------------------
# Analog bumps
# ------------------------------------------------------------------------

# The PLL has one bump for each of VDDA and VSSA, 12 um pads over its north
# and its south half, where both nets' M8 bars run the full width.
set analog_pad 12.0
set centre_x   [expr {($pll_x0 + $pll_x1) / 2.0}]
set quarter    [expr {($pll_y1 - $pll_y0) / 4.0}]
foreach net {VDDA VSSA} y [list [expr {$pll_y1 - $quarter}] [expr {$pll_y0 + $quarter}]] {
  set points [pad_points [straps $block $net] $centre_x $y $analog_pad]
  if {$points eq ""} {
    error "power_sources: no $net strap under the PLL's bump"
  }
  dict set sources $net $points
}

# ------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------

puts "# \[power\] sources from flow/power_sources.tcl: $bumps digital bumps of $pad um at $pitch um"
foreach net {VDD VSS VDDA VSSA} {
  set points [lmap point [dict get $sources $net] {format {["M9", %.3f, %.3f]} {*}$point}]
  puts [format "sources.%-4s = \[%s\]" $net [join $points ", "]]
}

# PSM takes x, y, bump size and voltage in um and V.
if {[info exists ::env(SOURCES_DIR)]} {
  set supply [expr {[info exists ::env(SOURCES_VOLTAGE)] ? $::env(SOURCES_VOLTAGE) : 0.7}]
  foreach net {VDD VSS VDDA VSSA} {
    set voltage [expr {$net in {VDD VDDA} ? $supply : 0.0}]
    set handle  [open $::env(SOURCES_DIR)/$net.loc w]
    foreach point [dict get $sources $net] {
      puts $handle [format "%.3f,%.3f,0.8,%s" {*}$point $voltage]
    }
    close $handle
  }
}
