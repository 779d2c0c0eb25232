# ------------------------------------------------------------------------
# pins.tcl  Pin sides and ranges by interface
# ------------------------------------------------------------------------

# Sourced before place_pins, once the macros are fixed, so the PLL's pins
# can be found by query. The pin layers are IO_PLACER_H (M4 M6) and
# IO_PLACER_V (M5 M7).

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_w [ord::dbu_to_microns [$die xMax]]
set die_h [ord::dbu_to_microns [$die yMax]]

set pll ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pm_pll"} {
    set pll $inst
  }
}
if {$pll eq "" || ![$pll isFixed]} {
  error "pins: the PLL must be placed and fixed before the pins"
}

set keepout    8.0
set pll_box    [$pll getBBox]
set keepout_x1 [expr {[ord::dbu_to_microns [$pll_box xMax]] + $keepout}]
set keepout_y1 [expr {[ord::dbu_to_microns [$pll_box yMax]] + $keepout}]

# Port names of one interface, found by glob patterns on the block's ports.
proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {$names eq ""} {
    error "pins: no port matches $patterns"
  }
  return $names
}

proc edge_range {from to} {
  return [format "%.3f-%.3f" $from $to]
}

# ------------------------------------------------------------------------
# PLL pins
# ------------------------------------------------------------------------

# pll_ref and pll_rf stand on the south edge straight below the PLL's
# ref_in and rf_out, in the keep-out's south corridor. They are analog, so
# no buffer may be put on them.
foreach port {pll_ref pll_rf} pll_pin {ref_in rf_out} {
  set iterm [$pll findITerm $pll_pin]
  set net   [$block findNet $port]
  if {$iterm eq "NULL" || $net eq "NULL" || [$iterm getNet] ne $net} {
    error "pins: $port does not connect straight to the PLL's $pll_pin"
  }
  set box   [$iterm getBBox]
  set x     [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set mpin  [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  if {[$layer getDirection] ne "VERTICAL"} {
    error "pins: the PLL's $pll_pin is on [$layer getName], not on a vertical layer"
  }
  place_pin -pin_name $port -layer [$layer getName] -location [list $x 0.1] -pin_size {0.024 0.2}
  $net setDoNotTouch true
}

# ------------------------------------------------------------------------
# Sides by interface
# ------------------------------------------------------------------------

# No other pin may stand beside the keep-out on the west or south edge.
exclude_io_pin_region -region left:[edge_range 0 [expr {$keepout_y1 + 2.0}]]
exclude_io_pin_region -region bottom:[edge_range 0 [expr {$keepout_x1 + 2.0}]]

set centre [expr {$die_w / 2.0}]

# Front end, west edge above the keep-out
set_io_pin_constraint -region left:[edge_range [expr {$keepout_y1 + 2.0}] [expr {$die_h - 2.0}]] \
  -pin_names [port_names $block {fe_*}]

# Envelope output, north edge west of the clock
set_io_pin_constraint -region top:[edge_range 5.0 [expr {$centre - 10.0}]] \
  -pin_names [port_names $block {env_*}]

# Clock and reset, north edge centre
set_io_pin_constraint -region top:[edge_range [expr {$centre - 3.0}] [expr {$centre + 3.0}]] \
  -pin_names [port_names $block {clk rst_n}]

# APB, east edge
set_io_pin_constraint -region right:[edge_range 2.0 [expr {$die_h - 2.0}]] \
  -pin_names [port_names $block {pclk presetn apb_*}]

# Scan and test, south edge east of the centre
set_io_pin_constraint -region bottom:[edge_range [expr {$centre + 10.0}] [expr {$die_w - 5.0}]] \
  -pin_names [port_names $block {scan_* test_mode}]

# Buses in bit order
foreach bus {fe_i fe_q env_data apb_paddr apb_pwdata apb_prdata scan_in scan_out} {
  set bits {}
  set count [llength [port_names $block [list "${bus}\\\[*"]]]
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend bits "${bus}\[$bit\]"
  }
  set_io_pin_constraint -group -order -pin_names $bits
}
