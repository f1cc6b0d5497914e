Fibrolite-XBAR integration notes
================================

Fibrolite-XBAR is one of the eight L2 request crossbars of the GPU, delivered
as a hard block in ASAP7. Its west edge takes the eight output ports of the
first crossbar stage, and its east edge drives eight L2 slices and takes
their hit and miss reports. It carries up to eight requests a cycle at
1.1 GHz. The block is one level, ``fibrolite_xbar``, laid out flat in a die
of 171.61 x 257.31 um (44,158 um\ :sup:`2`), fixed at RTL freeze (commit
0243d33, run R09). The south-east corner of the die is a keep-out for the
chip's thermal sensor and process monitor.

Release 1.1 is release 1.0 with a read-only revision register at
management address 0x82, added by a functional ECO on the routed layout.
The register reads 0x0101 (major in bits 15:8, minor in bits 7:0), and
release 1.0 reads 0 there, so software tells the two apart by one read. The
ECO keeps release 1.0's outline, pins, pin order, placement, clock tree,
scan chains and resets, so everything below holds for releases 1.0 and 1.1
unless it names one. The views of release 1.1 are under ``views/eco/``.

Release 1.2 is a 1.2 GHz grade with release 1.1's function, synthesized
and laid out anew with ``clk`` at 833 ps. Its revision register reads
0x0102. It keeps release 1.1's outline, pins, pin order, keep-out, M9
straps and feed points, so the top level takes it in place of the 1.1 GHz
part with the same pins and grid. Its placement, clock tree and scan chains
are its own, and the section "The 1.2 GHz grade" gives what the top level
needs for it. Its Liberty and SDC views are under ``views/grade/``.

The ports, formats, protocols and registers are given in the interface
specification. Unless a figure names another run, it comes from the closing
run R15 (commit 3b6a9e5), the whole sign-off command on a layout built from
an empty build folder, which said SIGNOFF PASS. R15's placement and clock
tree are those of the earlier run R13. The repaired layouts of runs R29
and R31 keep the pins, outline and grid, and the timing views of R31
under ``views/`` and ``views/eco/`` replace R15's. Their sign-off figures
are in that run's record.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 54

   * - Clock
     - Period, func
     - Period, shift
     - Drives
   * - ``clk``
     - 909 ps
     - 10 ns
     - the core and every link port, 25,166 flip-flops and the 16
       SRAM clock pins
   * - ``mgmt_clk``
     - 5 ns
     - 10 ns
     - the management port, 31 flip-flops, asynchronous to ``clk``

The insertion delay is the mean arrival of the clock at the block's
registers, counted from the clock pin. Every port budget counts from it.

.. list-table:: Insertion delay, run R15
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 286.1 ps
     - 208.8 ps
     - 165.2 ps
   * - ``mgmt_clk``
     - 59.5 ps
     - 44.1 ps
     - 35.2 ps

In the same run the clock skew was 38.5 ps, the skew of the ``clk`` port
registers 19.7 ps at SS against a limit of 45.5 ps, and the worst clock slew
27.7 ps at TT against 60 ps. Both clock pins are single M5 pins on the north
edge.

Resets
------

Both resets are active low and asynchronous at the pins. Each is
synchronized in its own domain by two flip-flops and applied synchronously,
so its clock must run while it is asserted, and it must be held low for at
least four cycles of that clock. The two domains can be reset apart.

Cycles below count the cycle that ends with the first rising edge of the
domain's clock after its reset rises as cycle 1.

.. list-table:: Leaving reset
   :header-rows: 1
   :widths: 18 42 40

   * - Domain
     - Sequence
     - First legal transfer
   * - core, ``rst_n``
     - the core takes its first step out of reset at the end of cycle 3, and
       link inputs are sampled from that edge on
     - a slice credit or a report in cycle 4, the first ingress credits on
       the pins in cycle 4, the first request in cycle 5
   * - management, ``mgmt_rst_n``
     - ``mgmt_req_ready`` stays low while the domain is in reset, and rises
       no earlier than cycle 4
     - the first ``mgmt_clk`` cycle with ``mgmt_req_valid`` and
       ``mgmt_req_ready`` both high

After ``rst_n`` falls, the block can still pulse ingress credits and send
egress flits for up to three cycles while its synchronized reset takes
hold. The first stage and
the slices are in reset by then and ignore them. A reset of the core alone
empties the queues, clears credits, counters and throttles, and returns the
configuration registers to their reset values. The management port still
takes a read during it and answers after the reset.

A reset of the management domain alone leaves traffic running.
``mgmt_rst_n`` must be shared with the management requester, because a read
in progress is dropped by both sides.

Port timing
-----------

Each budget is the part of the cycle that the logic outside the block may
use, counted from the insertion delay above. The minimum external delay is
0 for every port, so hold at the boundary is met inside the block. The
constraints assume a ``BUFx4_ASAP7_75t_L`` driving every input and 5 fF on
every output.

The table gives the worst slack of the paths into or out of each port group
at sign-off in run R15, setup at SS and hold at FF.

.. list-table:: Port budgets and sign-off slack, func mode, run R15 (ps)
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Ports
     - Clock
     - Budget
     - Setup
     - Hold
   * - ``ingress<p>_valid``, ``_hp``, ``_request``
     - ``clk``
     - 500 in
     - +29.8
     - +15.0
   * - ``ingress<p>_credit_hp``, ``_credit_be``
     - ``clk``
     - 450 out
     - +213.2
     - +47.7
   * - ``egress<s>_valid``, ``_flit``
     - ``clk``
     - 360 out
     - +174.6
     - +44.2
   * - ``egress<s>_credit``, ``report<s>_valid``, ``_hit``, ``_partition``
     - ``clk``
     - 410 in
     - +103.0
     - +21.1
   * - ``mgmt_req_valid``, ``_addr``, ``mgmt_rsp_ready``
     - ``mgmt_clk``
     - 2,500 in
     - +2,225.3
     - +7.5
   * - ``mgmt_req_ready``, ``mgmt_rsp_valid``, ``_data``
     - ``mgmt_clk``
     - 2,500 out
     - +2,255.3
     - +55.9

The worst hold of the block in R15 is on the management address inputs
(``mgmt_req_addr[2]``). The ingress input registers of ports 6 and 7, which
missed hold at FF by 2.3 ps in run R10, now pass, because the flow finds the
port reference register on annotated wires for each corner (run R12). The
ingress inputs' setup slack is +29.8 ps in R15 (port 6) against +39.7 ps in
R13 and +80.9 ps in R10. The fall from R13 to R15 came from the hold repair,
which took two port buffers of port 6 as its delay cells (run R19). The fall
before R13 was first seen in run R11 and was not looked into.

The arcs of the Liberty views count from the clock pin, so they include the
insertion delay. The table gives the worst pin of each group in the
committed views, which are built from the layout of run R14 (see Hand-off
views). Each value is read at 20 ps of transition on the clock pin and on
the data pin, and at 5 fF on an output. The latest clock-to-output arc is
the one for setup at the top level, and the earliest the one for hold.

.. list-table:: Liberty arcs of the port groups, views of run R14 (ps)
   :header-rows: 1
   :widths: 40 24 12 12 12

   * - Ports
     - Arc
     - SS
     - TT
     - FF
   * - ``ingress<p>_valid``, ``_hp``, ``_request``
     - setup
     - 74.6
     - 30.2
     - 9.7
   * -
     - hold
     - 168.0
     - 131.9
     - 113.1
   * - ``ingress<p>_credit_hp``, ``_credit_be``
     - clock to output, latest
     - 473.7
     - 333.2
     - 255.3
   * -
     - clock to output, earliest
     - 382.2
     - 275.8
     - 213.2
   * - ``egress<s>_valid``, ``_flit``
     - clock to output, latest
     - 597.0
     - 414.0
     - 308.9
   * -
     - clock to output, earliest
     - 373.7
     - 270.7
     - 209.7
   * - ``egress<s>_credit``, ``report<s>_valid``, ``_hit``, ``_partition``
     - setup
     - 91.9
     - 44.1
     - 19.5
   * -
     - hold
     - 173.9
     - 132.4
     - 108.7
   * - ``mgmt_req_valid``, ``_addr``, ``mgmt_rsp_ready``
     - setup
     - 186.7
     - 118.5
     - 84.5
   * -
     - hold
     - 11.2
     - 13.5
     - 11.8
   * - ``mgmt_req_ready``, ``mgmt_rsp_valid``, ``_data``
     - clock to output, latest
     - 267.3
     - 180.3
     - 131.0
   * -
     - clock to output, earliest
     - 199.9
     - 139.4
     - 104.6

``rst_n`` and ``mgmt_rst_n`` are bounded to one core period (909 ps) with no
hold check. The scan ports are timed in both modes (see Scan).

Link partners
-------------

The first stage and the slices must keep these rules, which the block does
not check:

* After ``rst_n`` rises they send nothing (no request, slice credit or
  report) before cycle 4. They reset their own link logic with ``rst_n``,
  so no credit survives a core reset on either side.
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

Pin map
-------

Signal pins stand on three edges. The west and east pins are on M4, the
north pins on M5, and the south edge has none. The port bands below are the
regions that the floorplan gives each group, in die coordinates, and the
last column gives where the pins were placed in runs R13 and R15.

.. list-table:: West edge, 472 pins on M4, 59 a port
   :header-rows: 1

   * - Pins
     - Band y (um)
     - Placed y in R13 and R15 (um)
   * - ``ingress0_*``
     - 225.15 to 257.31
     - 225.23 to 231.85
   * - ``ingress1_*``
     - 192.98 to 225.15
     - 193.07 to 207.95
   * - ``ingress2_*``
     - 160.82 to 192.98
     - 160.91 to 178.00
   * - ``ingress3_*``
     - 128.66 to 160.82
     - 132.20 to 160.81
   * - ``ingress4_*``
     - 96.49 to 128.66
     - 101.10 to 116.65
   * - ``ingress5_*``
     - 64.33 to 96.49
     - 73.07 to 96.40
   * - ``ingress6_*``
     - 32.16 to 64.33
     - 40.72 to 64.24
   * - ``ingress7_*``
     - 0 to 32.16
     - 14.70 to 32.08

.. list-table:: East edge, 632 pins on M4, 79 a slice, all above the keep-out
   :header-rows: 1

   * - Pins
     - Band y (um)
     - Placed y in R13 and R15 (um)
   * - ``egress0_*``, ``report0_*``
     - 231.59 to 257.31
     - 231.66 to 239.15
   * - ``egress1_*``, ``report1_*``
     - 205.88 to 231.59
     - 205.93 to 213.42
   * - ``egress2_*``, ``report2_*``
     - 180.16 to 205.88
     - 180.20 to 187.69
   * - ``egress3_*``, ``report3_*``
     - 154.44 to 180.16
     - 154.48 to 180.11
   * - ``egress4_*``, ``report4_*``
     - 128.72 to 154.44
     - 128.75 to 154.38
   * - ``egress5_*``, ``report5_*``
     - 103.00 to 128.72
     - 119.92 to 128.65
   * - ``egress6_*``, ``report6_*``
     - 77.29 to 103.00
     - 95.44 to 102.92
   * - ``egress7_*``, ``report7_*``
     - 51.57 to 77.29
     - 69.71 to 77.20

.. list-table:: North edge, 65 pins on M5
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - Region x (um)
     - Placed x in R13 and R15 (um)
   * - ``clk``, ``rst_n``, ``scan_en``
     - 79.81 to 91.81
     - 79.88, 82.19, 79.98
   * - ``mgmt_clk``, ``mgmt_rst_n`` and the other 28 ``mgmt_*`` pins
     - 128.71 to 171.61
     - 128.75 to 131.63
   * - ``scan_in[c]``, ``scan_out[c]``
     - slot c of 16 from the west, each 10.73 um wide
     - 0.78 to 161.00

The supply pins are the M9 straps of the grid (see Power).

Keep-out
--------

The keep-out is the rectangle from (85.81, 0) to (171.61, 51.57) um, 85.81 x
51.57 um or 10.0% of the die. The block has no row, cell or tap there and
no routing below M6, and no pin on the east edge beside it. The block's M6
and M7 signals and its M8 and M9 grid cross it, and run R13 had 65 M6 and 65
M7 wire segments and the grid's straps over it.

The LEF closes M1 to M7 over the whole die, the keep-out included. M1 to M5
are closed there because the top level routes no signal below M6 over the
keep-out, and M6 and M7 because the block's own wires cross it.

Power
-----

The block has one supply, VDD and VSS, at 0.7 V typical and 0.63 V at the
slow corner. Its supply pins are the M9 straps of its grid, 1.7 um wide at a
pitch of 5.4 um for each net, which reach the M1 and M2 rails and the SRAM
supply bars through via stacks and M8 straps. The chip connects its bumps
and its own grid to these straps. Signals are routed on M1 to M7 only.

The static drop is judged with the supplies fed from a bump array over the
block. Each bump's 16 um pad feeds every M9 strap of its net under it, and
``signoff/feed_points.toml`` lists the points.

.. list-table:: Feed points
   :header-rows: 1

   * - Rail
     - Bump centres (um)
     - Points
   * - VDD
     - x of 25, 75 and 125, y from 25 to 225 every 50
     - 45, three straps under each of 15 pads
   * - VSS
     - x of 50, 100 and 150, y from 50 to 250 every 50
     - 45, three straps under each of 15 pads

A sparser feed, or one that leaves the west edge further from a VSS bump,
needs a new drop analysis.

The drops of the levels of a hierarchy add up, so the chip's limit on static
drop is shared out between them. The block's share is 2% of each rail
(14 mV at 0.7 V), from the bump pads down to the cell rails. The chip must
keep its own drop down to the bumps within the rest of its limit.

.. list-table:: Static drop with the bump feed, run R15
   :header-rows: 1

   * - Rail
     - Drop
     - Block's share
     - Peak
   * - VDD
     - 1.00% (7.0 mV)
     - 2%
     - on the SRAM of port 3, at (33.60, 144.38) um
   * - VSS
     - 1.89% (13.3 mV)
     - 2%
     - beside a ``clk`` tree buffer near the west edge, at (15.93, 69.12) um

VSS has only 0.7 mV left of its share. The grid generator leaves out the
first VSS strap at the west edge next to the ring, so the grid has a narrow
VSS strap of its own there. The drop assumes 2.5 mW for each SRAM, whose
timing and power views are typical only, so every SRAM figure is an
estimate. The power at TT on the workload run was 98.9 mW (R15).

Scan
----

The block has full scan with the ports ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``, in 16 chains. Chains 0 to 14 hold the ``clk`` domain and
are shifted by ``clk``. Chain 15 holds only the management domain and is
shifted by ``mgmt_clk``. Each core chain takes one of 15 vertical strips of
equal count, from the west. In the functional mode ``scan_en`` must be held
low. In the shift mode it is high, both clocks run at 10 ns, and every clock
gate is open, so every flip-flop shifts.

The scan flip-flops have only an inverting output, so data is inverted at
every stage, and repair may add inverters on a shift path. The table gives
each chain as the scan shift simulation of the routed netlist of run R15
found it.

.. list-table:: Scan chains, run R15
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flip-flops
     - Output inverted
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 1,677
     - yes
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 1,678
     - no
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 1,678
     - no
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 1,677
     - yes
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 1,678
     - no
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - 1,678
     - no
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 1,678
     - no
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk``
     - 1,677
     - yes
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk``
     - 1,678
     - no
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``clk``
     - 1,678
     - no
   * - 10
     - ``scan_in[10]``, ``scan_out[10]``
     - ``clk``
     - 1,678
     - no
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - ``clk``
     - 1,677
     - yes
   * - 12
     - ``scan_in[12]``, ``scan_out[12]``
     - ``clk``
     - 1,678
     - no
   * - 13
     - ``scan_in[13]``, ``scan_out[13]``
     - ``clk``
     - 1,678
     - no
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - ``clk``
     - 1,678
     - no
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``mgmt_clk``
     - 31
     - yes

The 16 chains hold all 25,197 flip-flops. At 10 ns a core chain loads in
about 16.8 us.

In the shift mode the scan ports have 4 ns outside the block on each side,
and R15 left +5.71 ns of setup at SS on the inputs, +5.76 ns on the outputs
and +7.9 ps of hold at FF (``scan_in[15]``). In the functional mode they
have 450 ps, and those of chain 15 have 2.5 ns, with +171.0 ps of setup at
SS and +7.9 ps of hold at FF in R15. ``scan_en`` is held by case analysis in
both modes, so the delay of its buffer tree is in no sign-off figure, and
the tester must allow for it when it switches between shift and capture.
Its slew is judged, though. In R13 the branch that feeds the monitor's
clock gates reached 382 ps at SS against 320 ps. Commit 932cf9b repairs it,
and in R15 no pin of the block is over its slew limit.

The 1.2 GHz grade
-----------------

The grade runs ``clk`` at 833 ps (1.2 GHz at SS, 0.63 V, 100 C) and
``mgmt_clk`` at 5 ns, and both clocks at 10 ns in the shift mode. Its
revision register at management address 0x82 reads 0x0102. The grade's
outline, pins, pin order, keep-out, M9 straps and feed points are those of
release 1.1, so the grade and the 1.1 GHz part are swapped at the top level
with the same pins and grid. Its LEF equals release 1.1's, and the grade's
sign-off configuration compares the LEF built from its layout with
``views/eco/fibrolite_xbar.lef``.

The port budgets are the same absolute figures as for the 1.1 GHz part
(see Port timing), so the top level times the links as before, and the
block keeps 76 ps less of each core cycle for itself. ``rst_n`` and
``mgmt_rst_n`` are bounded to one core period, 833 ps, and the port skew
limit at sign-off is 41.65 ps. The block's share of the static drop stays
at 2% of each rail. The workload power at TT was 106 mW for release 1.1's netlist at the
grade's workload (run R24), against 98.9 mW for the 1.1 GHz part, an
estimate, since the SRAM views are typical only.

.. list-table:: Views of the grade
   :header-rows: 1
   :widths: 16 40 44

   * - View
     - File
     - Contents
   * - LEF
     - ``views/eco/fibrolite_xbar.lef``
     - release 1.1's abstract, which the grade's equals
   * - Liberty
     - ``views/grade/fibrolite_xbar_{SS,TT,FF}.lib``
     - timing models of the grade at SS, TT and FF, timed with ``clk`` at
       833 ps
   * - SDC
     - ``views/grade/fibrolite_xbar_{func,shift}.sdc``
     - the grade's ``func`` and ``shift`` modes

The insertion delays, slack, Liberty arcs, scan chain lengths and static
drop given above for runs R13 to R15 are not the grade's. The top level
takes the grade's timing from its own Liberty views.

Hand-off views
--------------

``make views`` writes the hand-off set from a routed build. The LEF, the
Liberty views and the SDC are committed under ``views/``. The GDS, the
netlist and the SPEF are rebuilt into the build folder from a clean
checkout and the installed kit, and are not committed, since the repository
holds no netlist, GDS or SPEF.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - View
     - Where
     - Contents
   * - LEF
     - ``views/``
     - the abstract with outline, pins, supply straps and the obstructions of
       M1 to M7 over the die and the keep-out
   * - Liberty
     - ``views/``
     - timing models of the block at SS, TT and FF
   * - SDC
     - ``views/``
     - the constraints of the ``func`` and ``shift`` modes
   * - GDS
     - build folder
     - the routed block merged with the kit's cell layouts, with the SRAM
       as a black box, since the kit has no layout for it
   * - netlist
     - build folder
     - the routed Verilog netlist of kit cells and SRAMs, with the scan
       chains
   * - SPEF
     - build folder
     - parasitics extracted from the routed layout

The kit gives only a typical timing view for the SRAM, so every timing
figure on an SRAM path, in the Liberty views too, is an estimate.

The views of release 1.1, under ``views/eco/``, are built by ``make
eco-views`` from the ECO layout into ``BUILD/eco/views``. Its LEF equals
release 1.0's, and its Liberty arcs differ by a few tenths of a picosecond,
from the wires that the ECO routed again.

The views of release 1.2 are built by ``make grade-views`` from the grade's
layout into ``BUILD/grade/views``. Its Liberty and SDC files are committed
under ``views/grade/``. Its LEF is not committed again, since it must equal
release 1.1's.

The committed views of release 1.0 were built by ``make views`` from the layout of run
R14 (commit 932cf9b), which keeps the placement and clock tree of R13 and
was routed again after the repair of the scan enable network. The closing
run R15 built the same layout again from an empty build folder, and its
views equal the committed ones byte for byte. The view check passed on
them with no fault.
