# After the clock tree: port budgets against the built tree, then repair

# The SDC counts port delays from the registers' mean clock arrival, which is
# only known once the tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
