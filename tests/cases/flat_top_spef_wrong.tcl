# The slice SPEF read in place of the top's, which leaves the top's nets bare
# Expect: of the drivers have parasitics
set ::env(TOP_SPEF) $::env(SLICE_SPEF)
