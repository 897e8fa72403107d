include = "signoff/bfe_slice.limits.toml"
design = "designs/bfe_slice.json"

[files]
synth = "build/flow/bfe_slice/results/asap7/bfe_slice/base/1_2_yosys.v"
odb = "build/flow/bfe_slice/results/asap7/bfe_slice/base/6_final.odb"
gds = "build/flow/bfe_slice/results/asap7/bfe_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfe_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfe_slice_shift.sdc"]

# Slice port budgets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "head_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The SRAMs' Liberty without its internal power (scripts/macro_power_libs.py),
# so that each macro draws the specification's power at full read rate alone
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
lib = "build/power_libs/fakeram7_64x256.lib"

[[macro]]
name = "fakeram_256x128"
lib = "build/power_libs/fakeram_256x128.lib"

[[macro]]
name = "fakeram7_256x32"
lib = "build/power_libs/fakeram7_256x32.lib"

# Power virus, in the order given by virus (test=workload: H, ~H; test=virus_pairs: H, H, ~H, ~H)
[vars]
virus = "test=workload"

[power]
workload = "$virus"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
macro_mw = { fakeram_256x128 = 2.4, fakeram7_64x256 = 2.0, fakeram7_256x32 = 0.8 }

# Addresses are word aligned, so the configuration port never reads bits 1:0
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "configuration addresses are word aligned and bits 1:0 are ignored (interface, slice configuration space)"

# rst_n clears the reset synchronizer's first two flip-flops directly and leaves them on clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.capture"]
reason = "asynchronous assertion, release synchronized by two flip-flops on clk (bfe_reset_sync)"
