# Top level sign-off, revision with changes A and B
include = ["signoff/pcs_top.limits.toml", "$build/eco/b/frozen.toml"]
design = "designs/pcs_top_eco.json"

# The design's JSON takes no [vars], so it names the patched sources of
# the revision under build/eco/ab/src itself.
[vars]
build = "build"
port_views = "$build/eco/ab/pcs_top/port"
port_lef = "$build/eco/ab/pcs_top/port/pcs_port.lef"

# The revision's netlist is the base's routed netlist with the patch, from
# which the ECO stage builds the layout, not a synthesis of its own.
[files]
synth = "$build/eco/b/patched.v"
def = "$build/eco/ab/pcs_top/final/pcs_top.def"
gds = "$build/eco/ab/pcs_top/final/pcs_top.gds"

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

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_cfg_cdc.u_fabric_running_sync.stage1"]
modes = ["func"]
reason = "the fabric reset tells the core domain that the fabric is in reset through a two-flop synchronizer, so that no send of a fabric reset is taken"

[[crossing]]
scheme = "synchroniser"
from = ["port_rst_n", "u_ahb.port_reset", "u_ahb.read_request", "u_cfg_cdc.core_running", "u_cfg_cdc.send_pulse", "u_stats.clear_busy", "u_stats.read_ack", "u_status_cdc.event_toggle", "u_status_cdc.port_status"]
reason = "single-bit levels and toggles, each a register of its own domain, into two-flop synchronizers: port reset requests and states, the counter read handshake, the core running state, the configuration send pulse, the clear busy flag, the event toggles and the ports' status bits, which are read as independent bits"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.read_counter"]
to = ["u_stats.host_counter"]
reason = "the counter number is held in the fabric domain from before the read request rises until the acknowledge, and the core takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_clear", "u_cfg_cdc.held_rm_enable", "u_cfg_cdc.held_am_spacing"]
to = ["u_cfg_cdc.stat_clear", "u_cfg_cdc.cfg_rm_enable", "u_cfg_cdc.cfg_am_spacing"]
reason = "the configuration is loaded with the send pulse and held for at least four fabric cycles, and the core captures it on the synchronized pulse's rising edge, one stage behind"

[[crossing]]
scheme = "qualified"
from = ["u_stats.read_data"]
to = ["u_ahb.fetched_low", "u_ahb.snapshot_high"]
reason = "the counter value is held in the core domain from before the acknowledge rises until the request falls, and the fabric takes it only on the synchronized acknowledge"

# AHB-Lite inputs that the slave does not decode
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst", "hprot"]
reason = "the slave takes a transfer on htrans[1] alone, reads and writes whole words, and ignores burst type and protection, as the interface specification states"

# Port partition revision a, hardened on its own
[[macro]]
name = "pcs_port"
lef = "$port_lef"
gds = "$port_views/pcs_port.gds"
lib = { slow = "$port_views/pcs_port_slow.lib", typical = "$port_views/pcs_port_typ.lib", fast = "$port_views/pcs_port_fast.lib" }
report = "build/signoff/pcs_port_eco/report.json"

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

# The revision is an ECO on the base's routed layout
# Its [frozen] table is written with the edit list (scripts/eco_frozen.py),
# since the cells that the patch removes follow the base's netlist.

# Size of the change on the routed layout
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_moved"
max = 100
