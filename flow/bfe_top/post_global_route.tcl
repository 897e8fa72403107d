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
