include = "signoff/spin_tile.limits.toml"
design = "designs/spin_tile.json"

[files]
synth = "build/spin_tile/1_synth.v"
odb = "build/spin_tile/final.odb"
gds = "build/spin_tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/spin_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spin_tile.shift.sdc"]

# PORTS
# Tile port budgets are derived in the constraints note; they are not locked.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.015, 0.25]
output_ns = [-0.045, 0.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.015, 3.0]
output_ns = [-0.045, 3.0]

# MACROS
[[macro]]
name = "fakeram_256x64"

# The tile is tested where it stands in the top's bench, which also needs the
# top's own macros.
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after synthesis"

# BENCH
# The tile's own ports, which the top's bench does not see: candidate pulses outside a trial
# slot, and inputs held busy during the synchronous reset.
[[extra_bench]]
top = "spin_tile_tb"
files = ["tb/spin_tile_tb.sv"]
plusargs = ["+test=ports"]

# POWER
[power]
workload = "+test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
