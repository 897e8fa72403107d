# The slice SPEF is not where it was named
# Expect: flat: SLICE_SPEF
set ::env(SLICE_SPEF) [file join $root build sta cases no_such_slice.spef]
