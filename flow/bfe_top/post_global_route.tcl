# Antenna repair on the global routes, with margin, and the timing there

# The slices' abstract carries no antenna figures, so a margin of 20% on the
# ratio covers the nets that cross its edge.
repair_antennas -iterations 5 -ratio_margin 20

# Slices back to blocks, ahead of the placement check and the database write
[[ord::get_db] findMaster bfe_slice] setType BLOCK
utl::info FLW 962 "bfe_slice typed BLOCK again."
check_placement -verbose

# Timing at global route
# The stage reports are off, so the figures that judge this stage are
# printed here.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# Non-default rules back on their nets, for detailed routing
global held_rules
foreach {net rule} $held_rules {
  $net setNonDefaultRule $rule
}
utl::info FLW 964 "[expr {[llength $held_rules] / 2}] non-default rules restored."

