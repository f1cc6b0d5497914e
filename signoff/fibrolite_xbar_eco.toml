# The supplies are fed from the bump array above the block (signoff/feed_points.toml).
include = ["signoff/fibrolite_xbar_eco.limits.toml", "signoff/feed_points.toml"]
name = "fibrolite_xbar_eco"
design = "$build/eco/source/design.json"
patience = 3

# A layout built elsewhere is judged with -D build=FOLDER.
[vars]
build = "build"

# The patched copy of the RTL, its resynthesized netlist and the ECO layout.
[files]
synth = "$build/eco/synth/fibrolite_xbar.v"
def = "$build/eco/pnr/6_final.def"
gds = "$build/eco/pnr/6_final.gds"

# RELEASE 1.0 AS THE START
# The ECO only adds cells and wires to release 1.0's routed layout. The 42
# fill cells that the new cells displace (run R16) need no exception, since
# the placement check does not count fill, and a listed name that matches no
# change fails the check.
[frozen]
start = "$build/pnr/6_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.1 adds the revision register to release 1.0 by a functional ECO, which keeps every start cell's master and place"

# ECO TARGETS
# No start cell may leave or move.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# From the trial run R16: the five decode cells, the 16 muxes and the 16 ties
# in use. The command does not count a cell with no signal pin on a net, so
# the 16 spare ties and the fill are left out.
[[goal]]
figure = "cells_added"
max = 37

# From the trial run R16: the 62 nets whose pins the edit changed, and two
# neighbours that the router moved.
[[goal]]
figure = "nets_rerouted"
max = 64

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

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eco/fibrolite_xbar.lef"
built = "$build/eco/views/fibrolite_xbar.lef"

[[rebuilt]]
committed = "views/eco/fibrolite_xbar_SS.lib"
built = "$build/eco/views/fibrolite_xbar_SS.lib"

[[rebuilt]]
committed = "views/eco/fibrolite_xbar_TT.lib"
built = "$build/eco/views/fibrolite_xbar_TT.lib"

[[rebuilt]]
committed = "views/eco/fibrolite_xbar_FF.lib"
built = "$build/eco/views/fibrolite_xbar_FF.lib"

[[rebuilt]]
committed = "views/eco/fibrolite_xbar_func.sdc"
built = "$build/eco/views/fibrolite_xbar_func.sdc"

[[rebuilt]]
committed = "views/eco/fibrolite_xbar_shift.sdc"
built = "$build/eco/views/fibrolite_xbar_shift.sdc"

# Release 1.0's views, rebuilt in the same run as the ECO's start, so that a
# run of this configuration alone also holds them to the committed ones.
[[rebuilt]]
committed = "views/fibrolite_xbar.lef"
built = "$build/views/fibrolite_xbar.lef"

[[rebuilt]]
committed = "views/fibrolite_xbar_SS.lib"
built = "$build/views/fibrolite_xbar_SS.lib"

[[rebuilt]]
committed = "views/fibrolite_xbar_TT.lib"
built = "$build/views/fibrolite_xbar_TT.lib"

[[rebuilt]]
committed = "views/fibrolite_xbar_FF.lib"
built = "$build/views/fibrolite_xbar_FF.lib"

[[rebuilt]]
committed = "views/fibrolite_xbar_func.sdc"
built = "$build/views/fibrolite_xbar_func.sdc"

[[rebuilt]]
committed = "views/fibrolite_xbar_shift.sdc"
built = "$build/views/fibrolite_xbar_shift.sdc"
