# 700 ps of latency ahead of the clk port
# Expect: clock: clk insertion
proc damage {} {
    set_clock_latency -source 700 [get_clocks clk]
}
