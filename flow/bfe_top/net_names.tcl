# Nets named as their driving cell
# The trunk's, the reset tree's and the tap pads' output nets were created with
# their buffer's name. Verilog allows that, but Verilator, which the scan shift
# simulation and gate-level simulation build with, refuses a net and an
# instance of one name, and OpenSTA annotates no parasitics from a SPEF to
# such a net: in an ECO session on run top-24's routed database the trunk's
# stages read 14 to 21 ps each without their wires, against 42 to 71 ps with
# them, and the top's registers were clocked 240 ps early. Such nets take the
# suffix _y before a netlist or a SPEF is written.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_y
      incr renamed
    }
  }
  utl::info FLW 966 "$renamed nets renamed apart from their driving cells."
}
