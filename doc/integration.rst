Fibrolite-XBAR integration notes
================================

Fibrolite-XBAR is one of the eight L2 request crossbars of the GPU, delivered
as a hard block in ASAP7. Its west edge takes the eight output ports of the
first crossbar stage, and its east edge drives eight L2 slices and takes
their hit and miss reports. It carries up to eight requests a cycle at
1.1 GHz. The block is one level, ``fibrolite_xbar``, laid out flat in an
outline about 150 um wide and 225 um tall. The outline is fixed at RTL
freeze, and the LEF gives the final size.

The ports, formats, protocols and registers are given in the interface
specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 909 ps
     - the core and every link port, at SS, 0.63 V, 100 C
   * - ``mgmt_clk``
     - 5 ns
     - the management port, asynchronous to ``clk``
   * - both
     - 10 ns
     - scan shift, with ``scan_en`` high

Both resets are active low. Each is synchronized in its own domain by two
flip-flops and applied synchronously, so its clock must run while it is
asserted, and it must be held low for at least four cycles of that clock. The
core leaves reset at the third rising edge of ``clk`` after ``rst_n`` rises.

The two domains can be reset apart. A reset of the core alone empties the
queues, clears credits, counters and throttles, and returns the
configuration registers to their reset values. The management port still
takes a read during it and answers after the reset. A reset of the
management domain alone leaves traffic running. ``mgmt_rst_n`` must be shared
with the management requester, because a read in progress is dropped by both
sides, and ``mgmt_req_ready`` is low while the management domain is in reset.

Port timing
-----------

Each budget is the part of the cycle that the logic outside the block may
use. It counts from the mean arrival of the clock at the block's port
registers, and the arcs of the Liberty view include the block's clock
insertion delay. The minimum external delay is 0 for every port, so hold at
the boundary is met inside the block. The functional constraints give the
driving cell, at most an x8 buffer, and the load assumed at each port.

.. list-table::
   :header-rows: 1
   :widths: 46 16 18 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``ingress<p>_valid``, ``ingress<p>_hp``, ``ingress<p>_request``
     - ``clk``
     - 500 ps
     -
   * - ``ingress<p>_credit_hp``, ``ingress<p>_credit_be``
     - ``clk``
     -
     - 450 ps
   * - ``egress<s>_valid``, ``egress<s>_flit``
     - ``clk``
     -
     - 360 ps
   * - ``egress<s>_credit``, ``report<s>_valid``, ``report<s>_hit``,
       ``report<s>_partition``
     - ``clk``
     - 410 ps
     -
   * - ``mgmt_req_valid``, ``mgmt_req_addr``, ``mgmt_rsp_ready``
     - ``mgmt_clk``
     - 2.5 ns
     -
   * - ``mgmt_req_ready``, ``mgmt_rsp_valid``, ``mgmt_rsp_data``
     - ``mgmt_clk``
     -
     - 2.5 ns

``rst_n`` and ``mgmt_rst_n`` are asynchronous, and the scan ports are timed
in the shift mode only.

Link partners
-------------

The first stage and the slices must keep these rules, which the block does
not check:

* After ``rst_n`` rises they send nothing (no request, slice credit or
  report) before the fourth ``clk`` cycle, counting the cycle that ends with
  the first rising edge after the release as cycle 1. They reset their own
  link logic with ``rst_n``, so no credit survives a core reset on either
  side.
* The first stage starts with no credit and sends a request only on a
  channel that holds a credit. A request with ``ingress<p>_hp`` high uses
  the high-priority channel, and one with it low uses the best-effort
  channel of its partition.
* A partition's class changes only while none of its requests is in the
  block. The block keeps no class, so a change with requests inside can
  leave a throttled partition ungated. One safe order is to stop the
  partition at the first stage and wait until the slices have answered all
  of its requests.
* Configuration packets (opcode 15) take effect only on port 0. On ports 1
  to 7 they are dropped and their credit is returned.
* A slice returns one credit pulse for each entry that it frees, its initial
  entries included, and holds at most 31 credits unspent at the block.
* A slice reports on every request that it receives, once, with the
  request's partition, and enforces the flit's way mask.

Requests of one list leave in arrival order. Requests of one port in
different lists, or of different ports, may pass each other even on the same
line address. The interface specification, section "Where requests meet",
gives every case.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Pins
     - Order
   * - west
     - ``ingress<p>_*``, 472 pins
     - port 0 at the north
   * - east
     - ``egress<s>_*`` and ``report<s>_*``, 632 pins, all above the
       keep-out
     - slice 0 at the north
   * - north
     - ``clk``, ``rst_n``, ``mgmt_*``, ``scan_*``, 65 pins
     - clocks and resets in the middle, scan in the west half, management
       in the east half

The LEF gives the layer and position of every pin.

The south-east corner of the block, half its width by a fifth of its height
(85.81 x 51.57 um of the frozen outline), is kept for the chip's thermal sensor
and process monitor. The block places no cell there, routes nothing on M1 to
M5 and has no pins on that part of the east edge. The block's M6 and M7
signals and its M8 and M9 grid may cross it. The LEF leaves M1 to M5 open
over it, so that the sensor and monitor can be wired out across the south
and east edges.

Power and layers
----------------

The block has one supply, VDD and VSS, at 0.7 V typical and 0.63 V at the
slow corner. Its supply pins are the M9 straps of its grid, which runs on M8
and M9 and reaches the M1 and M2 rails and the SRAM supply pins through via
stacks. The chip connects its own grid to these straps.

The static drop inside the block is judged with the supplies fed from a
bump array: a bump every 50 um for each rail, VSS offset from VDD by 25 um
in both directions, each with a 16 um pad over the M9 straps. The feed
points are in ``signoff/feed_points.toml``. A sparser feed, or one that
leaves the west edge further from a VSS bump, needs a new IR run. The
chip's drop down to the bumps adds to the block's, so the chip must keep
its own share of the overall limit.

Signals are routed on M1 to M7 and the grid uses M8 and M9. Cells are
ASAP7 LVT, RVT and SLVT, with SLVT at most 35% of the cells, and the eight
SRAMs are ``fakeregfile_128x64`` macros.

Scan
----

The block has full scan with the ports ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``. In the functional mode ``scan_en`` must be held low. In
the shift mode it is high and both clocks run at 10 ns.

* Chains 0 to 14 hold the ``clk`` domain and are shifted by ``clk``.
* Chain 15 holds only the management domain and is shifted by ``mgmt_clk``.
* The scan flip-flops have only an inverting output, so data is inverted at
  every stage. A chain with an odd number of flip-flops returns its input
  inverted, and the run records give each chain's length.
* Every clock gate opens while ``scan_en`` is high, so every flip-flop
  shifts.

Hand-off views
--------------

The views below are the hand-off set. ``make gds`` builds the GDS, the
routed netlist and the SPEF (``build/pnr/6_final.gds``, ``6_final.v``,
``6_final.spef``) from a clean checkout and the installed kit, and the SDC
files are the committed constraints. The LEF abstract and the Liberty
views are not built yet.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Contents
   * - GDS
     - the routed block merged with the kit's cell and SRAM layouts
   * - LEF
     - the abstract with outline, pins, obstructions and the open keep-out
   * - Liberty
     - timing models of the block at the slow, typical and fast corners
   * - netlist
     - the routed Verilog netlist of kit cells and SRAMs, with the scan
       chains
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - the constraints of the functional and shift modes

The kit gives only a typical timing view for the SRAM, so every timing
figure on an SRAM path, in the Liberty views too, is an estimate.
