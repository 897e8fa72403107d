# Ahead of the clock tree: clock wire estimate and SRAM clock pins

# The platform estimates clock wires at 51 ohm/um. The tree is routed on the
# upper layers, which M5 represents better.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a tree of their own, clocked well
# before the flops that read them. They leave the clock net here and are hung
# on the register tree afterwards.
global sram_clock_pins
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clock_pins [list $inst [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 950 "[llength $sram_clock_pins] SRAM clock pins taken off the clock net."
