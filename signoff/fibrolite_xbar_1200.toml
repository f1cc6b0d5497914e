# The supplies are fed from the bump array above the block (signoff/feed_points.toml).
include = ["signoff/fibrolite_xbar_1200.limits.toml", "signoff/feed_points.toml"]
name = "fibrolite_xbar_1200"
design = "$build/grade/source/design.json"
patience = 3

# A layout built elsewhere is judged with -D build=FOLDER.
[vars]
build = "build"

# The grade's copy of release 1.1's RTL (make grade-source), its netlist and
# its own layout, synthesized and laid out anew with clk at 833 ps.
[files]
synth = "$build/grade/synth/fibrolite_xbar.v"
def = "$build/grade/pnr/6_final.def"
gds = "$build/grade/pnr/6_final.gds"

# RELEASE 1.1'S FRAME
# The grade is laid out anew, so its cells, placement and clock tree are its
# own. Only what the top level sees of the block is held to release 1.1's
# ECO layout.
[frozen]
start = "$build/eco/pnr/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade is a drop-in for the 1.1 GHz part, so its outline, pins and pin order stay those of release 1.1"

# MODES
# The grade's copy of the constraints, with the core period and the
# crossings' one-period bound at 833 ps (make grade-source).
[[mode]]
name = "func"
sdc = ["$build/grade/source/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/grade/source/constraints/shift.sdc"]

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

# HAND-OFF VIEWS
# The grade's Liberty and SDC views are its own, committed under
# views/grade/. Its LEF must be release 1.1's committed one.
[[rebuilt]]
committed = "views/eco/fibrolite_xbar.lef"
built = "$build/grade/views/fibrolite_xbar.lef"

[[rebuilt]]
committed = "views/grade/fibrolite_xbar_SS.lib"
built = "$build/grade/views/fibrolite_xbar_SS.lib"

[[rebuilt]]
committed = "views/grade/fibrolite_xbar_TT.lib"
built = "$build/grade/views/fibrolite_xbar_TT.lib"

[[rebuilt]]
committed = "views/grade/fibrolite_xbar_FF.lib"
built = "$build/grade/views/fibrolite_xbar_FF.lib"

[[rebuilt]]
committed = "views/grade/fibrolite_xbar_func.sdc"
built = "$build/grade/views/fibrolite_xbar_func.sdc"

[[rebuilt]]
committed = "views/grade/fibrolite_xbar_shift.sdc"
built = "$build/grade/views/fibrolite_xbar_shift.sdc"
