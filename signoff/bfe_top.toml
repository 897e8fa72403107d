include = ["signoff/bfe_top.limits.toml", "signoff/bfe_top.bumps.toml"]
design = "designs/bfe_top.json"
related_clocks = [["clk", "axil_clk"]]

# The top holds 45,000 cells of its own and eight slices, so every tool gets
# four times its usual time.
patience = 4

[files]
synth = "build/flow/bfe_top/results/asap7/bfe_top/base/1_2_yosys.v"
odb = "build/flow/bfe_top/results/asap7/bfe_top/base/6_final.odb"
gds = "build/flow/bfe_top/results/asap7/bfe_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfe_top_shift.sdc"]

# Hardened slice, views written from its own build
[[macro]]
name = "bfe_slice"
lef = "build/flow/bfe_top/views/bfe_slice.lef"
gds = "build/flow/bfe_slice/results/asap7/bfe_slice/base/6_final.gds"
lib = { slow = "build/flow/bfe_top/views/bfe_slice_slow.lib", typical = "build/flow/bfe_top/views/bfe_slice_typical.lib", fast = "build/flow/bfe_top/views/bfe_slice_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
lib = "build/power_libs/fakeram7_64x256.lib"

# The top's own flip-flops join the scan chains at layout
[[inserted]]
hold = { scan_en = 0, "u_slice_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flip-flops are swapped for scan flip-flops and stitched into the chains after placement, which rewires the slices' scan inputs as well; with scan_en at 0 a slice ignores them, so they are held at 0 for the functional comparison"

# Both resets clear their synchronizer's first two flip-flops directly. rst_n
# also reaches each slice's pin, where the slice synchronizes it again.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.capture"]
reason = "asynchronous assertion, release synchronized by two flip-flops on clk (bfe_reset_sync)"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_axil_reset_sync.capture"]
reason = "asynchronous assertion, release synchronized by two flip-flops on axil_clk (bfe_reset_sync)"

# Each slice synchronizes rst_n itself, by the reset synchronizer that its
# own sign-off lists. The inside of a macro is not searched at the top, so
# the entry rests on its reason.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice_*.rst_n"]
reason = "each slice releases rst_n through its own two-flip-flop synchronizer on clk (bfe_reset_sync as u_reset_sync, listed in the slice's sign-off)"

# AXI4-Lite inputs that the slave ignores
[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot", "s_axil_wstrb"]
reason = "the AXI4-Lite slave ignores protection and byte strobes: every write is a whole word (interface, AXI4-Lite slave)"

[[macro]]
name = "fakeram_256x128"
lib = "build/power_libs/fakeram_256x128.lib"

[[macro]]
name = "fakeram7_256x32"
lib = "build/power_libs/fakeram7_256x32.lib"

# Power virus, in the order given by virus (test=workload: H, ~H; test=virus_pairs: H, H, ~H, ~H). Each
# slice draws its own run's power, which holds the SRAMs at the specification's figures.
[vars]
virus = "test=workload"

[power]
workload = "$virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
