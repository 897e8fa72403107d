# Timing at global route, rules and slice type back for detailed routing

# Antennas
# The platform has no diode cell (GRT-0246), so repair_antennas inserts
# nothing here, and after it the global routes' parasitics could no longer be
# estimated (EST-0005, runs top-8f and 8g). Antennas are left to the detailed
# router's layer changes and judged by sign-off's antenna check.

# Timing at global route
# The stage reports are off, so the figures that judge this stage are
# printed here.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# Non-default rules back on their nets, for detailed routing
# The trunk's rule (clock_tree.tcl) doubles width and spacing on M4 to M7. In
# run top-15, detailed routing left 381 Rect Only violations (LEF58_RECTONLY)
# on M4 to M6, every one on a net of that rule (the trunk, halves, columns,
# branches) and none on the tree builder's own rules, which double only the
# spacing: a double-width wire meeting a via's enclosure leaves a notch. From
# here the rule keeps double spacing on M4 to M7 and double width on M7 alone,
# where the trunk's long runs lie; the tree's estimates take its wires at M6's
# own width (layer_rc.tcl). Global routing saw no rule in either case.
set tech [[ord::get_db] getTech]
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  utl::error FLW 969 "No clock_trunk rule in the database"
}
foreach layer_name {M4 M5 M6} {
  set layer [$tech findLayer $layer_name]
  set layer_rule [$trunk_rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    utl::error FLW 970 "The clock_trunk rule has no entry for $layer_name"
  }
  $layer_rule setWidth [$layer getWidth]
}
utl::info FLW 971 "clock_trunk: single width on M4 to M6, double spacing kept."

global held_rules
foreach {net rule} $held_rules {
  $net setNonDefaultRule $rule
}
utl::info FLW 964 "[expr {[llength $held_rules] / 2}] non-default rules restored."

# Slices back to blocks, ahead of the placement check and the database write.
# A failed placement check is printed and left to sign-off's placement check,
# so that the routes are still written.
[[ord::get_db] findMaster bfe_slice] setType BLOCK
utl::info FLW 962 "bfe_slice typed BLOCK again."
if {[catch {check_placement -verbose} message]} {
  utl::warn FLW 967 "Placement check after global routing failed: $message"
}
