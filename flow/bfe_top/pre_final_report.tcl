# M8 and M9 resistance for the final report's power grid analysis

# The platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021). The values follow the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Nets named as their driving cell
# The trunk's, the reset tree's and the tap pads' output nets were created with
# their buffer's name. Verilog allows that, but Verilator, which the scan shift
# simulation and gate-level simulation build with, refuses a net and an
# instance of one name. Such nets take the suffix _y before the final netlist
# is written.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_y
    incr renamed
  }
}
utl::info FLW 966 "$renamed nets renamed apart from their driving cells."

# Bump pads as bars and short even-width wire pieces widened
source $::env(TOP_FLOW_DIR)/final_metal.tcl
