# Top level sign-off
include = "signoff/pcs_top.limits.toml"
design = "designs/pcs_top.json"

[vars]
build = "build"
port_views = "build/pcs_top/port"
port_lef = "build/pcs_top/port/pcs_port.lef"

[files]
synth = "$build/pcs_top/synth/pcs_top.v"
def = "$build/pcs_top/final/pcs_top.def"
gds = "$build/pcs_top/final/pcs_top.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["flow/pcs_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pcs_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the top and passes the two-flop reset synchronizer"

# Port partition, hardened on its own
[[macro]]
name = "pcs_port"
lef = "$port_lef"
gds = "$port_views/pcs_port.gds"
lib = { slow = "$port_views/pcs_port_slow.lib", typical = "$port_views/pcs_port_typ.lib", fast = "$port_views/pcs_port_fast.lib" }

# Budgets of the ports that the specification leaves to the design
[[timing.port]]
name = "rst_fabric_n"
input_ns = [0.0, 2.2]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4849]
output_ns = [0.0, 0.4849]

# Shift mode keeps the function budgets of the lanes and the bus
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
