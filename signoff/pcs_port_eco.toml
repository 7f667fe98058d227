# Port partition sign-off, revision a
include = ["signoff/pcs_port.limits.toml", "$build/eco/a/frozen.toml"]
design = "designs/pcs_port_eco.json"

# The design's JSON takes no [vars], so it names the patched sources of
# the revision under build/eco/a/src itself.
[vars]
build = "build"

# The revision's netlist is the base's routed netlist with the patch, from
# which the ECO stage builds the layout, not a synthesis of its own.
[files]
synth = "$build/eco/a/patched.v"
def = "$build/eco/a/pcs_port/final/pcs_port.def"
gds = "$build/eco/a/pcs_port/final/pcs_port.gds"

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
sdc = ["flow/pcs_port.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pcs_port.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Port budgets of the partition, derived from the top's in the plan
[[timing.port]]
name = "rx_*"
input_ns = [0.0, 0.420]

[[timing.port]]
name = "tx_*"
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4849]
output_ns = [0.0, 0.5818]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Port latency at the worst phase of the transmit markers against the
# received ones, the same limit as the workload run's figure
[[goal]]
figure = "bench_tx_marker_latency_cycles"
max = 160

# The revision is an ECO on the base's routed layout
# Its [frozen] table is written with the edit list (scripts/eco_frozen.py),
# since the cells that the patch removes follow the base's netlist.

# Size of the change on the routed layout
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_moved"
max = 300
