# The supplies are fed from the bump array above the block (signoff/feed_points.toml).
include = ["signoff/fibrolite_xbar_eco.limits.toml", "signoff/feed_points.toml"]
name = "fibrolite_xbar_eco-metal"
design = "$build/eco/metal_source/design.json"
patience = 3

# A layout built elsewhere is judged with -D build=FOLDER.
[vars]
build = "build"

# The ECO layout with its revision changed in metal alone. Only the frozen,
# rtl, routing, drc and lvs groups judge it.
[files]
synth = "$build/eco/synth/fibrolite_xbar.v"
def = "$build/eco/metal/6_final.def"
gds = "$build/eco/metal/6_final.gds"

# RELEASE 1.1 AS THE START
[frozen]
start = "$build/eco/pnr/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "the revision changes by the wiring of its tie pairs alone"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# PORTS
# Scan ports are timed in the functional mode too, against the ingress budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# In shift every port keeps at least the tightest functional budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "each raw reset enters only its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.request", "u_mgmt.acknowledge"]
reason = "the four-phase read handshake between mgmt_clk and clk, one two-flop synchronizer in each direction"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt.request_address", "u_mgmt.read_hold"]
reason = "the read address and the read data are loaded before their request or acknowledge rises and held until it falls"
