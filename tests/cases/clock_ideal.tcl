# Clocks left ideal
# Expect: clock: clocks are ideal
set ::env(CLOCKS) ideal
