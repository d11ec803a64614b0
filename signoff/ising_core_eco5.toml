include = ["signoff/ising_core_eco5.limits.toml"]
design = "designs/ising_core_eco5.json"

[files]
synth = "build/ising_core_eco5/1_synth.v"
odb = "build/ising_core_eco5/final.odb"
gds = "build/ising_core_eco5/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ising_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ising_core.shift.sdc"]

# PORTS
# Scan ports carry no locked budget in func, where scan_en holds them idle.
# The core chains take 100 ps of outside share there, the others more.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot"]
reason = "the slave serves word-aligned accesses and every access is allowed, so address bits 1 to 0 and the protection bits carry nothing (interface, AXI4-Lite slave)"

# MACROS
[[macro]]
name = "spin_tile"
lef = "build/spin_tile/views/spin_tile.lef"
gds = "build/spin_tile/final.gds"
lib = { slow = "build/spin_tile/views/spin_tile_slow.lib", typical = "build/spin_tile/views/spin_tile_typical.lib", fast = "build/spin_tile/views/spin_tile_fast.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's chains stitched by location after synthesis"

# LINK FIFO POINTERS
[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_receiver.write_pointer_gray", "u_link.u_lookup.read_pointer_gray", "u_link.u_packer.write_pointer_gray", "u_link.u_transmitter.read_pointer_gray"]
reason = "Gray-coded FIFO pointers between link_clk and core_clk, each bit through a two-flop bit_synchronizer"

# LINK FIFO UNIT RESET
[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_core_control.core_request", "u_link.u_core_control.link_ack", "u_link.u_link_control.link_request", "u_link.u_link_control.core_ack"]
reason = "request and acknowledge levels of the FIFO unit-reset handshake, each through a two-flop bit_synchronizer on the other side"

# LINK FAULT
[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_receiver.overflow_toggle"]
reason = "overflow toggle of the link side, synchronized by a two-flop bit_synchronizer and edge-detected on core_clk"

# RESET PINS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_reset.first_stage", "u_reset.u_core_reset.second_stage", "u_reset.u_core_reset_axi.first_stage", "u_reset.u_core_reset_axi.second_stage"]
modes = ["func"]
reason = "asserted asynchronously at the pin and released through the two-flop reset_synchronizer on core_clk, and through a second one on axi_clk that takes the AXI slave's ready outputs low at the first axi_clk edge after the pin"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_reset.u_axi_reset.first_stage", "u_reset.u_axi_reset.second_stage"]
modes = ["func"]
reason = "asserted asynchronously at the pin and released through the two-flop reset_synchronizer on axi_clk"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_reset.u_link_reset.first_stage", "u_reset.u_link_reset.second_stage"]
modes = ["func"]
reason = "asserted asynchronously at the pin and released through the two-flop reset_synchronizer on link_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n", "link_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives each reset as data"

# BENCH
# The main bench with checks bound inside the RTL, which the main bench may not reach.
# tx_stall and link_reenable fill the transmitter, and the other two are directed at the
# boundary drain and the lookup's message buffer.
[[extra_bench]]
top = "ising_core_tb"
files = ["build/ising_core_eco5/tb/link_partner.sv", "build/ising_core_eco5/tb/ising_core_tb.sv", "build/ising_core_eco5/tb/bound_checks.sv"]
plusargs = ["+test=tx_stall,link_reenable", "+test=write_meets_correction,message_buffer"]

# POWER
[power]
workload = "+test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
