# ------------------------------------------------------------------------
# pre_cts.tcl  Clock wire estimate and SRAM clock pins before the tree
# ------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree's trunks run on
# M5 and above, so the tree is sized with M5's resistance and capacitance.
set_wire_rc -clock -layer M5

# The tree builder puts macros on a macro tree of their own, which clocked
# the SRAMs apart from the registers that drive and read them (run 04). The
# SRAM clock pins are taken off the clock net here and joined to the
# nearest leaf net of the ungated register tree in post_cts.tcl, so that
# they are balanced with the registers.
set ::erne_sram_clk {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} { continue }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1010 "SRAM [$inst getName] has no clock net."
  }
  lappend ::erne_sram_clk [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::info FLW 1011 "[llength $::erne_sram_clk] SRAM clock pins taken off the clock net before the tree."
if {[llength $::erne_sram_clk] != 24} {
  utl::error FLW 1012 "expected 24 SRAM clock pins, found [llength $::erne_sram_clk]"
}
