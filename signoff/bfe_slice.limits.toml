# Milkwort-BFE replication slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 0.30

[power]
corner = "TT"

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "ir_drop_mv"
max = 2.1

[[goal]]
figure = "bench_copy_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_head_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_first_copy_latency_cycles"
max = 24
