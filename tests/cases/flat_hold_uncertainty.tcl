# Hold uncertainty of a whole period
# Expect: flat: func slow: hold slack
proc damage {} {
    set_clock_uncertainty -hold 909 [all_clocks]
}
