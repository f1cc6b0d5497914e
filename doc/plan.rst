Fibrolite-XBAR plan
===================

Fibrolite-XBAR is one of the eight L2 request crossbars of the GPU. It joins
the eight output ports of the first crossbar stage to eight L2 slices and
moves up to eight requests a cycle at 1.1 GHz in ASAP7. Each ingress port
looks up the request's partition, hashes its line address to a slice within
the partition's slice mask and queues it in the port's own two-port SRAM. A
separable allocator at the centre of the block grants one request per slice
per cycle, and a two-stage switch carries the granted requests to eight
egress ports. These send 72-bit flits, which carry the partition's way mask,
against slice credits. The slices answer every request with a hit or a miss,
and a monitor counts the answers per partition and slice over a window and
throttles best-effort partitions that miss too often.

The isolation mechanisms follow "ESA: Improving GPU Utilization with Elastic
Isolation for ML Inference Services". Way masks come from its section 5.3.1,
the high-priority and best-effort queues with reserved entries from section
5.3.2, and injection throttling from section 5.2.2. What is seen at the ports
and registers, cycle by cycle, is given in the interface specification, and
this plan gives the structure behind it.

The block is one level, ``fibrolite_xbar``, laid out flat. The allocator loop
touches every ingress port, so a partition boundary would cut the one path
that must close in a cycle. Because the layout is flat, the timing of the
sign-off run is already flat timing, and no separate flat-timing check is
needed.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 48 24

   * - Unit
     - Copies
     - Contents
     - Placed
   * - ``ingress_port``
     - 8
     - input register, partition lookup, ``slice_hash``, SRAM write side,
       ``credit_manager``
     - own band at the west edge
   * - ``request_queue``
     - 8
     - the SRAM, free-slot bitmap, link arrays, nine lists and their head
       tags
     - SRAM in the west columns, the rest in the centre cluster
   * - ``token_bucket``
     - 64
     - one per port and partition, fed by eight shared ``rate_generator``
       units
     - centre cluster
   * - ``switch_allocator``
     - 1
     - separable allocator and the egress space counters
     - centre cluster
   * - ``crossbar_switch``
     - 1
     - payload multiplexers in two pipeline stages
     - from the cluster towards the east
   * - ``egress_port``
     - 8
     - ``EGRESS_DEPTH`` entries, slice credit counter, way-mask lookup,
       parity, output register
     - east, above the keep-out
   * - ``qos_monitor``
     - 1
     - report registers, hit and miss counters, miss totals, window timer,
       snapshots, throttle decision and its broadcast
     - north-east
   * - ``config_unit``
     - 1
     - configuration packet decode from port 0, partition table, control
       registers and their copies
     - beside port 0, copies near their users
   * - ``mgmt_port``
     - 1
     - the ``mgmt_clk`` domain and its handshake into ``clk``
     - north edge, beside the monitor
   * - wrappers
     -
     - ``sram_2p_128x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - with their users

The request queue and the allocator loop are the hardest part, and they are
written and tested first.

Pipeline
--------

The interface specification, section "Request path", gives the cycle of each
step for a request that finds its list empty, a free egress entry and a
slice credit. The table below adds where each step sits and which register
closes it. Cycle 0 is the cycle in which the request is on the ingress pins.

.. list-table::
   :header-rows: 1
   :widths: 8 40 22 30

   * - Cycle
     - Step
     - Where
     - Register at the end
   * - 0
     - request on the pins
     - west edge
     - input register
   * - 1
     - partition lookup, slice hash
     - port band
     - slice and list of the request
   * - 2
     - slot taken, SRAM written, list updated
     - port band and cluster
     - SRAM word, link row, list tail
   * - 3
     - head offered and granted
     - cluster
     - grant, new head, space counter
   * - 4
     - SRAM read address presented
     - SRAM columns
     - SRAM read, and the slot returns to the bitmap
   * - 5
     - read data into the switch
     - cluster
     - switch stage 1
   * - 6
     - one port selected for each slice
     - cluster to east
     - switch stage 2
   * - 7
     - bypass or egress buffer, way mask, parity
     - east
     - output register
   * - 8
     - flit on the egress pins
     - east edge
     -

Request queue
-------------

Each port's SRAM is the store of a dynamically allocated multi-queue, as in
the reference's section 5.3.2. It has 128 slots, and a word holds one
request with its high-priority bit. Nine lists share the slots: the
high-priority list and one best-effort list for each partition. A throttled
partition therefore waits in its own list, and neither the other partitions
nor high-priority traffic wait behind it.

The lists are kept in flip-flops beside the SRAM so that the allocator never
waits for a read:

* a link array with 10 bits a slot, the next slot (7 bits) and the slice of
  the next entry (3 bits), which is 1,280 flip-flops a port
* a free-slot bitmap of 128 bits
* for each list its head slot, head slice, tail slot and count

Because the link carries the next entry's slice, a head update gives the new
head's slice at once, and eligibility is decided from flip-flops alone.

A request is written to its slot in cycle 2 and read exactly once, in the
cycle after its grant. The slot returns to the bitmap at the end of that read
cycle, so it can be taken again no earlier than the next cycle, and no slot is
read and written at one edge. When a list holds one request that is granted
in the same cycle as a new arrival on that list, the arrival becomes the head
directly, because its link is not yet written. These collision cases are
listed in the interface specification, section "Where requests meet".

The macro is ``fakeregfile_128x64`` behind the wrapper ``sram_2p_128x64``.
The kit's simulation model for it has single-port pins and ORs each write
into the old word, so we use our own model. It replaces the word on a write
and returns unknown data on a same-edge read and write of one word, which
makes any such collision visible in simulation. The kit gives a typical
timing view only for this macro, so every figure on an SRAM path is an
estimate.

Credits
-------

Each ingress link has nine credit channels, one high-priority and one
best-effort channel per partition. The credit manager of each port holds the
bounds of the interface specification, section "Ingress link". The
windows of 16 and 8 credits come from the credit round trip.

.. list-table:: Credit round trip
   :header-rows: 1
   :widths: 8 22 70

   * - Cycle
     - Where
     - Step
   * - 0
     - credit manager
     - a credit is chosen and loaded into the credit register
   * - 1
     - credit pins
     - the pulse crosses to the first stage (450 ps budget) and is captured
   * - 2
     - first stage
     - the sender counts the credit and loads the request into its output
       register
   * - 3
     - request pins
     - the request crosses back (500 ps budget) into the input register
   * - 4
     - credit manager
     - the request is held, and the channel's outstanding count falls at the
       end of the cycle
   * - 5
     - credit manager
     - the same credit can be given again

With a sender that answers in one cycle the round trip is 5 cycles, so 5
credits carry one request a cycle on a channel. The first stage is across the
die, and its own arbitration may take more than one cycle. The block and the
link take 4 cycles of the round trip, so a window of 16 credits keeps the
full rate for a sender that needs up to 12 cycles from capturing a credit to
loading the request. We take 16 for the high-priority channel because it
covers any reasonable sender pipeline, and its count (0 to 16) still fits a
5-bit counter.

A best-effort channel has a window of 8, which keeps the full rate for a
sender that needs up to 4 cycles from capturing a credit to loading the
request. Each best-effort channel also owns 8 slots. Credits can't be taken
back, and a channel that its partition leaves idle keeps up to 8 of them
for as long as it stays idle. If the windows and the class bound shared the
same slots, idle channels could hold the whole class: with windows of 14
after reset, seven idle channels hold 98 credits, and a raise of
``reserved_hp`` to 64 would leave a bound of 64 that they alone exceed, so
the one active partition would never get a credit again. With 8 own slots a
channel, idle channels hold at most 64, and every channel can always reach
8.

The shared part is 128 - ``reserved_hp`` - 64 slots. The credit manager
checks it against the best-effort use with each channel counted as at
least 8. Every credit that is not within a channel's own 8, which is every
high-priority credit and every best-effort credit past 8, is also checked
against the use of all channels with each best-effort channel counted the
same way. Without that, high-priority credits take the slots that
best-effort channels below 8 still own, and a channel that has spent its
credits gets none again while the high-priority list stays full. Both
counted sums start at 64 after reset and are kept in registers, stepped
with each credit, freed slot and dropped configuration packet, because
adding up the eight partition counts takes most of a cycle. With the class
bound a channel's use never passes 56 (24 with ``reserved_hp`` at 48), so
a ``be_quota`` above 56 does not bind. With every best-effort channel idle
the high-priority channel holds at most 64 slots.

.. list-table:: Slot budget of one port
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - After reset
     - Limits
   * - high-priority reserve, ``reserved_hp``
     - 16
     - 16 to 48
   * - best-effort own slots, 8 a channel
     - 64
     - 64
   * - best-effort shared part
     - 48
     - 16 to 48
   * - total
     - 128
     - 128

``reserved_hp`` is at least 16 and resets to 16, so the high-priority
channel always keeps a full window, even with the best-effort lists at
their bound. It is at most 48, so the own slots and a shared part of 16
always fit. ``be_quota`` is at least 8, so it never takes a channel's own
slots, and resets to 112, where it does not bind. A raise of
``reserved_hp`` takes effect as the best-effort requests in the shared part
drain, and no credit is ever taken back.

Allocator and the one-cycle loop
--------------------------------

Each port offers one head a cycle. It offers its high-priority head when
that is eligible, and otherwise the eligible best-effort head of the
partition that it granted least recently. A head is eligible when its
egress buffer has a free entry, and a best-effort head of a throttled partition also needs a
token. Each slice then grants one of the ports that offer to it, high
priority first and, within a class, the port granted least recently at
that slice. A port that is not granted keeps its heads and offers again
in the next cycle. When every port targets a distinct slice every offer is
granted, which gives eight requests a cycle.

Both choices keep an order of grants (a matrix of 28 bits for eight
requesters) instead of a pointer. A pointer that moves to the one after the
winner can pass over a requester for ever: with ports 0 and 2 offering to a
slice in every cycle and port 1 only in even cycles, the pointer has already
passed port 1 in every cycle in which it offers. In the order of grants a
requester that is absent for a cycle keeps its place. The matrix arbiter
has no search with a wrap, and its place in the loop is timed in the first
placement after the change.

The loop from the head tags through eligibility, port choice, slice
arbitration and grant to the head update closes in one cycle. The next link
of each port's offered head is read through a 128:1 multiplexer in parallel
with slice arbitration, so that the head update after the grant is only a
narrow select.

With the head tags in the port bands, port 0's head would sit about 127 um
from a centred allocator each way, and the loop would miss 909 ps. We
therefore put the head tags, the link arrays that advance them, the
free-slot bitmaps, the token buckets and the egress space counters in one
cluster around the allocator. The head tags of all eight ports then sit
within about 25 um of the arbiters, and the loop's wire falls to about
50 um. At the 0.7 ps/um that the first estimate implies (178 ps for
2 x 127 um) that is 35 ps.

.. list-table:: Loop budget at the slow corner (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Head tags in the port bands
     - Cluster at the centre
   * - clock to output
     - 73
     - 73
   * - wires
     - 178
     - 35
   * - eligibility
     - 115
     - 115
   * - arbitration
     - 265
     - 265
   * - grant and head update
     - 210
     - 210
   * - derate
     - 45
     - 45
   * - setup
     - 27
     - 27
   * - uncertainty
     - 30
     - 30
   * - total
     - 943
     - 800
   * - slack against 909
     - -34
     - 109

The egress release enters the same loop from the east (see the next
section). It leaves a register in the egress port, takes about 30 ps of logic
and crosses about 65 um (46 ps) to the space counters. It then replaces the
first half of the loop's wire, so that path comes to about 859 ps, a slack of
50 ps. These are estimates. Placed timing at the slow corner gives the real
figures, and the loop's worst path is kept in the run records.

The signals between the cluster and the port bands are off the loop. The
arrival's slice and list go into the cluster at the end of cycle 1, and the
SRAM addresses and the freed-slot pulses for the credit managers come out of
it. The read data goes from the SRAM columns into switch stage 1 at the
centre, where a 50 um wire costs about 35 ps after the macro's 218 ps clock
to output.

Egress loop
-----------

The allocator counts the free entries of each egress buffer, including
grants that are still in the switch. A grant reserves an entry in cycle 3.
The entry is released in cycle 7, when its flit moves into the output
register, so the loop from grant to release is 4 cycles. Two choices keep it
at 4:

* an empty buffer is bypassed, so a flit that arrives in cycle 7 with a slice
  credit goes straight into the output register
* the release is a pulse computed from registered state in the egress port,
  and it is added to the free count in the cycle in which it occurs, so the
  allocator can grant the freed entry in cycle 7

An entry then serves one grant every 4 cycles, and a depth of D carries D/4
flits a cycle on each slice. ``EGRESS_DEPTH`` = 4 is the smallest depth that
carries one flit a cycle, and eight requests a cycle for the block. Depths of
2 and 3 would give 4 and 6 requests a cycle, so a depth below the loop is
never taken, and the RTL asserts ``EGRESS_DEPTH`` >= 4.

The slice credit counter is 5 bits and starts at zero after a reset. A pulse
on ``egress<s>_credit`` is registered at the pin and then counted, so it
allows a flit from the third cycle after it. When a slice runs out of
credits the entries stay reserved, eligibility for that slice stops, and the
requests wait in their lists.

Throttle path
-------------

A report that crosses a partition's threshold must stop that partition's
best-effort requests within 8 cycles. The monitor sits in the north-east near
the report pins, and the buckets sit at the centre, so the decision is made
at the monitor and carried to the allocator by two broadcast registers.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - R
     - report on the pins, loaded into the monitor's report register
   * - R + 1
     - report counted, miss total compared with the threshold, throttle
       register set at the end of the cycle
   * - R + 2
     - throttle high at the monitor, first broadcast register loaded
   * - R + 3
     - second broadcast register, beside the buckets, loaded
   * - R + 4
     - the partition's best-effort heads need a token at every port

The last grant of the partition's best-effort request without a token is
therefore at most in cycle R + 3, 3 cycles after the report, against the limit
of 8. The hop from the monitor to the buckets is about 150 um (105 ps), well
under a cycle. The second register sits beside the buckets because the
throttle bit feeds eligibility, which is part of the loop. A crossing in
the last 8 cycles of a window keeps the throttle through the next window, so
that a late crossing is still enforced.

Throttling happens at the allocator, not at the pins. The partition's list
then fills to ``be_quota``, its credits stop, and the sender is held as well.
High-priority requests of a throttled partition are never gated.

Latency
-------

An idle request is on its egress pins in cycle 8, against the limit of 10, a
margin of 2 cycles. The flit leaves 5 cycles after its grant whenever the
egress buffer is empty and the slice has a credit. The testbench uses that
fixed distance to infer grant cycles from the egress pins.

Monitor and windows
-------------------

The monitor registers the eight report ports and counts hits and misses in
128 saturating 16-bit counters, one for each partition, slice and answer,
together with a saturating 16-bit miss total for each partition. The window
is ``window_cycles`` long, 10,000 cycles after reset, which is the epoch that
section 7.3.1 of the reference found best. At 1.1 GHz that is 9.1 us.

A counter takes at most one report a cycle, so it cannot saturate in a window
of up to 65,535 cycles. A miss total can take eight a cycle and saturates
after 8,192 cycles of misses on every slice, far above any useful threshold.

The miss totals are updated in cycle R + 1 with a population count of the
cycle's reports, an add, a saturation and a compare against the threshold,
all within one cycle. In the last cycle of a window the counters, including
that cycle's reports, are copied to the snapshots and cleared, and the
sequence number is incremented.

Each throttled partition has a token bucket at every port. Its rate generator
adds ``throttle_rate`` (in 1/256 of a request a cycle) to an 8-bit
accumulator each cycle, and each overflow gives one token to each of the
partition's eight buckets. Note that the rate is therefore per port, and the
partition's total over the block is up to eight times ``throttle_rate``.
A grant's token is taken off the bucket one cycle after the grant, so
the count that the allocator sees is the bucket less the pending spend,
held at zero. A cap to a ``bucket_depth`` of 0 can empty the bucket under a
pending spend, and the count would otherwise wrap to 15.

Configuration visibility
------------------------

Configuration packets arrive on port 0 and are decoded from its input
register. The ``config_unit`` writes its master registers at the end of the
cycle after the packet is on the pins. Port 0's own lookup reads the master
registers, so port 0's next request uses the new value. Every other user
reads a copy that is loaded one cycle later and placed near it: the lookups
of ports 1 to 7, the credit managers, the monitor, the buckets and the egress
ports. This keeps the table's fan-out across the block off the lookup path,
at the cost of one cycle. The resulting cycles are those of the interface
specification, section "Configuration". A way mask is read when the flit is
built, so a request queued before a change leaves with the new mask.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - Clock
     - Period
     - Enters
     - Drives
   * - ``clk``
     - 909 ps (1.1 GHz at SS, 0.63 V, 100 C)
     - north edge, middle
     - about 21,000 flip-flops and the 16 SRAM clock pins
   * - ``mgmt_clk``
     - 5 ns, asynchronous to ``clk``
     - north edge, east half
     - a few hundred flip-flops of ``mgmt_port``
   * - both, shift mode
     - 10 ns
     -
     - the scan chains

Each reset is synchronized in its own domain by ``reset_sync`` (two
flip-flops) and applied synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset. The raw pin drives only the synchronizer's first stage.
The clock must run while a reset is asserted, and the core leaves reset at
the third rising edge of ``clk`` after ``rst_n`` rises.

The first stage and the slices reset their link logic with ``rst_n`` and
send nothing before the fourth ``clk`` cycle after its release. The block
ignores link inputs while its core is in reset. A transfer in cycle 3 would
be taken only if the release meets the first edge, while one in cycle 4 is
taken even if the release reaches the synchronizer one edge late. Without
this rule a slice's initial credits fall into a counter still held in reset,
or a sender keeps stale credits on top of fresh ones.

A reset of the core alone empties every queue and clears credits, counters,
snapshots and throttles. The management port still takes a read during it
and answers once the core has left reset. A reset of the management domain
alone leaves traffic running. The details are in the interface
specification, section "Resets".

The only data crossing between the domains is the management read:

* a four-phase request and acknowledge, each through a ``sync_2ff``
  synchronizer with nothing between its two stages
* the read address, held stable in a ``mgmt_clk`` register while the request
  is high and taken by the core after the synchronized request
* the read data, held in a ``clk`` register that is not reset and stays
  stable while the acknowledge is high, and taken by the management side
  after the synchronized acknowledge

After a management reset the management side waits for the acknowledge to
fall before it takes a new request. Each crossing path keeps a maximum-delay
bound in the constraints.

Clock gating
------------

Register groups that load rarely sit behind ``clock_gate``, which holds the
kit's ``ICGx1_ASAP7_75t_R``. The groups are:

* the link array rows, one gate per row or per small group of rows
* the monitor's counters, in groups, since they load only on reports
* the snapshots, behind one gate that opens at the end of a window
* the configuration registers and their copies
* the egress buffer entries

Because resets are synchronous, the enable of each gate includes the reset,
so that reset reaches the group. The gate's test enable is ``scan_en``, so
every gated group shifts in scan mode.

Scan
----

The block has full scan in 16 chains. Chains 0 to 14 hold the ``clk``
domain, about 1,400 flip-flops each, and chain 15 holds only the management
domain, so each chain is shifted by one clock. At 10 ns a core chain loads in
about 14 us.

The scan flip-flop is ``SDFH``, which has only a QN output, so the data is
inverted at every stage of a chain. Flip-flops are swapped for scan ones after
the floorplan and stitched by location after a first global placement, and
each chain is reordered by clock net once the tree is built (see "Clock
tree and hold"). No chain ends on a synchronizer's first stage. A scan shift simulation through
every chain checks the stitching and the inversions, and the run records
give each chain's length.

Clock tree and hold
-------------------

The tree builder balances the ``clk`` registers and their clock gates with a
skew target of 30 ps. The 16 SRAM clock pins are left out of the build,
because the builder gives macros a tree of their own, which clocked an
earlier block's SRAMs well ahead of its registers. After the build each pin
gets a buffer of its own beside it, and its place in the tree is chosen by
arrival:

* The target is the mean slow-corner arrival at the registers that write the
  SRAM and those that take its read data, 234 for each SRAM.
* The buffer takes the ungated tree net within 60 um, and a drive from
  BUFx6f to BUFx24, whose arrival and delay together come nearest that mean.
  The buffers are placed one at a time, and a move that comes out worse is
  taken back, since a net slows a little with each buffer that it takes.

With one buffer on the parent of the nearest register's leaf, the SRAM
clocks came 10 to 40 ps after their registers, and the figure moved by 20 ps
from one placement to the next, because that parent can sit one or two
levels above the registers. Chosen by arrival, the 16 pins came within -1.5
to +2.4 ps of their registers' mean on the placement of run R10 and within
-0.7 to +8.0 ps on the placement of run R09, after the clock tree stage.
On the routed layouts of runs R13 and R15 the SRAM clock check gave 7.7 ps
and 7.1 ps at most, over both corners.

The scan chains are stitched by location before the tree exists, so a
shift step often joins two registers on different clock nets, whose
arrivals can differ by 30 ps. After the build each chain takes the
flip-flops of one clock net together, the nearest first, and keeps its last
flip-flop, which was chosen to end the chain safely. On the layout of run
R10 this took the steps between clock nets from 16,694 to 2,798.

The port budgets count from the register nearest the mean clock arrival.
Sign-off finds it with the extracted wires annotated, one corner to a
session. The flow times both corners and both modes in one session, so
each corner has a mode of its own there and finds its own register once
the wires are estimated or extracted. Before that change the flow took one
register for both corners, found before any wire was annotated, which at FF
arrived 7.5 ps after the mean on the layout of run R10. Every port path then
read 7.5 ps more hold in the flow than at sign-off, and 29 input registers
of ports 6 and 7 missed by 2.3 ps.

The hold margin covers what is left between the flow's timing and
sign-off's, which comes from the two extractions. On endpoints within 15 ps
of failing, the flow's final timing with the corrected reference read at
most 3.9 ps more hold than sign-off on the layout of run R10 and 2.9 ps on
that of run R11 (the 99th percentiles were 2.0 and 1.9 ps). We add 2 ps for
the change from one layout to the next, so the margin is 6 ps at every
scene, for the repairs after the tree and after global routing. Run R13
closed hold at +7.5 ps at FF and +26.3 ps at SS with it.

Floorplan
---------

The data flows from west to east, and the outline is a rectangle about 1.5
times taller than wide. Utilization is cell and SRAM area over the core less
the keep-out. The first estimate is about 14,000 um\ :sup:`2` of cells and
SRAMs at 46%:

* core less keep-out: 14,000 / 0.46 = 30,400 um\ :sup:`2`
* core, with the keep-out a tenth of it: 30,400 / 0.9 = 33,800 um\ :sup:`2`
* width W from 1.5 W\ :sup:`2` = 33,800: W = 150 um, height 225 um

The floorplan script solves the same equation from the synthesized area.
At RTL freeze the outline was solved from the freeze synthesis and fixed in
the settings as 3,138 sites by 945 rows:

* cells and SRAMs after the scan swap: 17,936 um\ :sup:`2` (87,720 cells
  from synthesis and eight SRAMs)
* core less keep-out at 46%: 17,936 / 0.46 = 38,990 um\ :sup:`2`
* core 169.45 x 255.15 um (43,236 um\ :sup:`2`), keep-out inside the core
  84.73 x 50.49 um (4,278 um\ :sup:`2`), which leaves 38,958 um\ :sup:`2`,
  46.0%
* die with the 1.08 um margin: 171.61 x 257.31 um, 44,158 um\ :sup:`2`,
  1.50 times taller than wide

The keep-out is the south-east rectangle, half the width by a fifth of the
height. Its edges snap outward to the site and row grid, which gives 85.81 x
51.57 um of the frozen die (4,425 um\ :sup:`2`, 10.0%). It holds no cells and no routing
below M6, and its part of the east edge has no pins. It is kept for the
chip's thermal sensor and process monitor.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 40 10 38

   * - Edge
     - Pins
     - Count
     - Tracks
   * - west
     - ingress ports 0 to 7, port 0 at the north, 59 pins a port
     - 472
     - 4,690 on M4 over 225 um, 10% used
   * - east
     - egress and report pins of slices 0 to 7, slice 0 at the north, 79 a
       slice, all above the keep-out
     - 632
     - 3,750 on M4 over 180 um, 17% used
   * - north
     - ``clk`` and ``rst_n`` in the middle, scan pins in the west half,
       management pins in the east half
     - 65
     - 3,125 on M5 over 150 um

Each ingress port has a band of 225 / 8 = 28 um at the west edge for its
input register, lookup, hash and SRAM write side. A 33.6 um macro does not
fit in a band, so the eight SRAMs stand in two columns back to back near the
west edge. The west column holds the even ports and faces west, and the east
column holds the odd ports and is mirrored to face east, so that every pin
edge faces open logic. Each macro is centred on its port's band. In a column
the centres are 56 um apart, leaving 22 um between macros. The macros of
ports 0 and 7 would reach past the core edge by about 3 um, so they move
inward. The macros obstruct M1 to M4 only, and signals cross them on M5 to
M7.

The cluster (link arrays, head tags, bitmaps, buckets, space counters and
allocator) takes the middle of the core between the SRAM columns and the
switch. Its link arrays alone are 10,240 flip-flops, about 3,700 um\ :sup:`2`
as scan flip-flops. The switch runs from the cluster to the east. The egress
buffers, flit assembly and pins are at the east, slice 0 at the north, and
the buffers of slices 6 and 7 move north and west of the keep-out. The
monitor, the snapshots and the management port sit in the north-east near
the report pins and the management pins.

::

              scan pins   clk rst_n     mgmt pins
            +----------------------------------------------+
     port 0 |    |S0|  |                       monitor     | slice 0
            |    |  |  |                       mgmt port   | slice 1
     port 1 |    |  |S1|                                   |
            |    |  |  |                                   | slice 2
     port 2 |    |S2|  |                                   | slice 3
            |    |  |  |  cluster:                egress   |
     port 3 |    |  |S3|  link arrays,   switch   buffers  | slice 4
            |    |  |  |  head tags,     ------>           | slice 5
     port 4 |    |S4|  |  buckets,                         |
            |    |  |  |  allocator                        | slice 6
     port 5 |    |  |S5|                                   | slice 7
            |    |  |  |           +-----------------------+
     port 6 |    |S6|  |           |                       |
            |    |  |S7|           |  keep-out 86 x 52 um  |
     port 7 |    |  |  |           |                       |
            +----------------------------------------------+

The sketch is not to scale, and Sn is the SRAM of port n. The report input
registers can stay in the monitor because the lowest report pins are about
150 um away (105 ps), well within the 469 ps that the 410 ps budget leaves.

Power
-----

The grid uses M9 straps north to south, 1.7 um wide at a pitch of 5.4 um
for each net, tied to the M1 and M2 rails by single-cut via stacks, and an
M8 strap on every rail and on every SRAM supply bar, which joins the M9
straps of its net through via arrays. A VDD and a VSS strap cross every
SRAM, and each SRAM bar gets a stack under each M9 strap of its net and one
more at the middle of the macro. An M8 and M9 ring runs in the core margin.
The block's supply pins are the M9 straps.

The static drop must stay within 2% of each rail, which is 14 mV at 0.7 V,
with 2.5 mW for each SRAM. The chip feeds the block from bumps, so the drop
is judged with a bump array as the feed: a bump every 50 um for each rail,
VSS offset from VDD by half a pitch both ways, each with a 16 um pad that
feeds the M9 straps under it. M9 straps alone then left every strap that no
bump covers to the rails, which the SRAM columns cut, and the strip west of
the SRAMs dropped 50% on VSS (run R08). The M8 straps spread the current
east to west. The grid generator cannot build them, because its rail stacks
do not pass an M8 strap layer, so the grid script draws them after it. The
chip's own drop down to the bumps adds to ours, so the block keeps to its
2% share.

Three more details of the grid came from the sign-off runs:

* The generator leaves out a 1.7 um strap that would stand less than 1 um
  off the ring, which is the pattern's first VSS strap at the west edge.
  A 0.45 um VSS strap stands there instead, between the ring and the first
  VDD strap. The west edge had dropped 15.7 mV on VSS in run R10.
* The generator also leaves out the stack of a rail that ends under a strap
  of its net, as at the SRAM halos, without a warning (347 rails). The grid
  script gives each a copy of the nearest rail's stack, and adds stacks
  every 0.9 um within one strap pitch of every rail end at a halo, since
  those rails are fed from one side only and the SRAM clock buffers sit
  there. VSS then dropped 1.89% (13.2 mV) in run R13 and 1.89% (13.3 mV) in the
  closing run R15, against 2.18% on the trial before.
* The SRAM stacks take a cut pitch of 0.078 um, which puts the V6 and V7
  cuts 46 nm apart against the deck's 45, and the V5 cuts that the script
  adds are laid from the overlap of each stack's M5 and M6 pads. With the
  generator's own pitch the V6 cuts stood 34 nm apart (425 deck markers in
  run R10, none in runs R13 and R15).

Layers and threshold voltages
-----------------------------

Signals are routed on M1 to M7, and M8 and M9 carry only the grid. Cells are
LVT, RVT and SLVT. SLVT is limited to 35% of the cells, and LVT is not
limited. SLVT is meant for the allocator loop and the egress release, and
the share is checked on the placed design.

Size
----

The plan's first estimate, built per unit, was 65,000 cells. The first
synthesis (run R01) counted 82,343 cells with 24,663 registers, and the
current RTL gives 82,302 (run R03). We take about 82,000 cells as the
planned size, with the counts below.

.. list-table:: Size by unit
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - Estimate
     - Synthesis
     - Flip-flops
   * - ingress ports and queues, 8, with the SRAMs
     - 36,000
     - 49,239
     - 15,920
   * - allocator, token buckets, rate generators and switch
     - 7,500
     - 7,718
     - 1,344
   * - egress ports at depth 4, 8
     - 7,000
     - 6,359
     - 2,368
   * - monitor and snapshots
     - 9,000
     - 16,973
     - 4,451
   * - configuration and management
     - 1,500
     - 2,032
     - 576
   * - tree, repair and hold buffers
     - 4,000
     - not yet built
     - \-

Taps and fill are not counted. Two units account for the difference. The
queues hold the 10,240 link flip-flops and a register for the second entry
of each list (720 flip-flops), which takes the 128:1 link read out of the
one-cycle loop. The monitor's 2,048 counter and 2,048 snapshot flip-flops
each need a saturating incrementer or a load path, about 17,000 cells
against the 9,000 estimated.

The customer's estimate of 45,000 to 55,000 cells is missed by about half
again, and no egress depth reaches it. A depth of 2 would save about 2,400
cells and halve the throughput, so ``EGRESS_DEPTH`` stays at 4, the
smallest depth that carries a flit a cycle. The miss is listed as an open
item in the sign-off configuration's pending list.

Timing targets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - ``clk``
     - 909 ps at SS, 0.63 V, 100 C, hold also checked at FF
   * - ``mgmt_clk``
     - 5 ns, asynchronous
   * - scan shift
     - 10 ns on both clocks
   * - uncertainty
     - 30 ps setup, 10 ps hold
   * - on-chip variation
     - 5% derate, 10% on the SRAM, which has a typical view only
   * - idle latency
     - at most 10 cycles (8 planned)
   * - throttle
     - at most 8 cycles from report to last grant (3 planned)
   * - throughput
     - 8 requests a cycle to distinct slices
   * - layer RC before routing
     - wire capacitance of nets over 20 um within 10% of extraction at the
       median and within 25% for nine nets in ten

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 34 16 16 34

   * - Ports
     - Clock
     - Outside
     - Left inside the block
   * - ``ingress<p>_valid``, ``_hp``, ``_request``
     - ``clk``
     - 500 ps
     - 379 ps to the input register
   * - ``ingress<p>_credit_hp``, ``_credit_be``
     - ``clk``
     - 450 ps
     - 429 ps from the credit register
   * - ``egress<s>_valid``, ``_flit``
     - ``clk``
     - 360 ps
     - 519 ps from the output register
   * - ``egress<s>_credit``, ``report<s>_*``
     - ``clk``
     - 410 ps
     - 469 ps to the first register
   * - ``mgmt_req_*``, ``mgmt_rsp_*``
     - ``mgmt_clk``
     - 2.5 ns
     - 2.47 ns

The remainder is the period less the outside budget and the setup
uncertainty, counted from the mean clock arrival at the block's registers.
The ingress and egress ports are registered at the edge, so their remainder
holds a short wire and a register's setup or clock to output. The report and
slice credit inputs are registered in the monitor and the egress ports.

The setup margins for placement, clock tree and global route are set by
correlation with sign-off and are kept in the correlation records.

Release 1.1: the revision register by functional ECO
----------------------------------------------------

Release 1.0 gives software no way to tell one release of the block from
another. Release 1.1 adds a read-only revision register at management
address 0x82, as a functional ECO on release 1.0's signed-off routed
database. The register reads the release as two bytes, major in bits 15:8
and minor in bits 7:0, so release 1.1 reads 0x0101. Release 1.0 reads 0
there, as at every unlisted address.

The RTL and bench of release 1.0 stay as they are, so that ``make`` still
rebuilds its database. The change is a patch, ``eco/revision.patch``, that
``make`` applies to a copy. It only adds logic, in the form that the ECO
builds: ``read_hold <= (read_address == 8'h82) ? REVISION : read_data``
under the existing sample enable. The monitor's read mux and every start
cell stay as they are. ``read_hold`` and ``read_address`` are core-side
registers of the qualified crossing, so no flip-flop, crossing, scan chain
or reset changes.

In the layout, each of the 16 ``read_hold`` flip-flops gets a 2:1 mux
(``AO22``) in front of its D pin, selected by a decode of ``read_address``
equal to 0x82 and the sample enable. The decode takes five cells. Each mux's
revision input comes from one cell of a tie-high and tie-low pair placed
side by side, 32 tie cells in all, marked do-not-touch, so that a later
release can change the value in metal alone. Synthesis would fold these
constants, so the ECO stage builds the muxes, the decode and the ties
itself, and the result is proved against the resynthesized patched RTL.

The mux lies on the monitor's read path into ``read_hold``. In the first
trial an RVT ``AO22`` took 48 ps of it and left 4.0 ps of setup at SS on the
flow's extraction, so the mux is SLVT, which keeps that path behind the
allocator loop (run R16). The ECO stage, its round and its limits are
described in the flow notes (section "ECOs"), and the review of this section
is in the review table (E1 to E5).

Release 1.2: the 1.2 GHz grade
------------------------------

Release 1.2 is a 1.2 GHz grade of the block. It has release 1.1's function
and is synthesized and laid out anew with ``clk`` at 833 ps at SS, 0.63 V,
100 C. The grade takes the place of the 1.1 GHz part at the top level
without any change there, so it keeps release 1.1's outline (171.61 x
257.31 um), pins and pin order, keep-out, M9 straps and feed points, and
its LEF equals release 1.1's. Its revision register reads 0x0102, which
tells software the grade (0x0102) from the 1.1 GHz part (0x0101) and from
release 1.0 (0).

The RTL stays frozen. The grade's source is release 1.1's patched copy, in
which ``make grade-source`` sets ``REVISION`` to 0x0102 in the RTL and in
the bench model. A path that 833 ps cannot close with this RTL is listed as
a miss of the grade, and it is not a reason to change the RTL. The 1.1 GHz
part is not touched, and both older layouts must still build byte for byte
at 8 threads, to the DEF MD5s of run R17:

* release 1.0, b89fea25b57a63cc3689547f24a4221d
* release 1.1, 2cba168bf4af4144d017329184336a21

The grade's settings are therefore a file of their own,
``flow/grade_1200.tcl``, which is sourced after the block's settings. Its
work is added at named steps of the stages (``grade_step``), and the
released flow leaves these steps empty. A frozen script gains a setting
only where both older layouts stay the same byte for byte.

The grade keeps the block's absolute figures: 30 ps of setup and 10 ps of
hold uncertainty, 5% OCV, the port budgets in ps, 2.5 ns on the 5 ns
management clock and a 10 ns scan shift. What is left inside the block
therefore shrinks by 76 ps on every core path. An ingress input, for
example, has 833 - 500 - 30 = 303 ps for the wire, the port buffer, the
logic and the register's setup, against 379 ps at 909 ps.

.. list-table:: Budgets of the grade
   :header-rows: 1
   :widths: 46 27 27

   * - Budget
     - 909 ps (releases 1.0 and 1.1)
     - 833 ps (release 1.2)
   * - register to register
     - 879 ps
     - 803 ps
   * - ingress inputs, 500 ps outside
     - 379 ps
     - 303 ps
   * - ingress credit outputs, 450 ps outside
     - 429 ps
     - 353 ps
   * - egress outputs, 360 ps outside
     - 519 ps
     - 443 ps
   * - report and slice credit inputs, 410 ps outside
     - 469 ps
     - 393 ps
   * - management port, 2.5 ns outside on 5 ns
     - 2.47 ns
     - 2.47 ns
   * - port skew at sign-off, 5% of the period
     - 45.45 ps
     - 41.65 ps
   * - ``set_max_delay`` on the crossings and raw resets, one core period
     - 909 ps
     - 833 ps
   * - throughput
     - 8 requests a cycle
     - at least 9.6 requests a ns at the period reached
   * - workload power at TT, 2.5 mW a SRAM
     - 98.9 mW (run R15)
     - about 108 mW
   * - static VSS drop, 2% (14.0 mV) a rail
     - 1.89%, 13.3 mV (run R17)
     - about 2.03 to 2.06% on the same grid
   * - SLVT share
     - at most 35%, 6.3% used (run R17)
     - at most 35%

The throughput goal is eight requests a cycle at the period that the
layout reaches, the constrained period less the worst setup slack, so
8 / (0.833 - setup slack in ns) must be at least 9.6 requests a ns. Eight a
cycle at 833 ps is 9.604 a ns, and a setup miss of more than 0.3 ps
therefore shows as a throughput miss.

The workload power scales with the clock. At about 108 mW the grid of
release 1.1 would drop VSS by about 2.03 to 2.06%, over the limit. The grid
below M9 must therefore take at least 10% off the VSS drop at its hot
spots, the west edge and the SRAM halos, and the M9 straps, the ring and
the feed points stay as they are.

Release 1.1's routed layout, timed at 833 ps (run R21), shows where the
grade is short. The allocator loop misses by 59.4 ps and the ingress inputs
by 46.1 ps. The loop's launch clock arrives at 306.1 ps and its capture
clock at 252.9 ps, each through 5 buffers. About 24 ps of that difference
is there without derates, and the rest is the derate on the unshared part
of the clock path, so equal leaf depth gains about 25 ps. We budget the
loop at -34 ps after the tree and look for the rest in shared leaf
drivers, threshold voltage and placement.

On release 1.1's layout the ingress input registers were planned as
sitting on leaves about 20 ps after the mean clock arrival, a setup credit.
As timed at 833 ps they are not (run R21): the mean lies on gated branches
behind an RVT clock gate, and the input registers sit on ungated leaves
about 20 ps before the mean at SS and about 3 ps after it at FF. Each input
path is therefore budgeted as one window, setup at SS against 500 ps and
hold at FF against a minimum input delay of 0 ps, and hold repair must not
spend on it more than the window allows. The port buffer keeps its drive,
and hold repair may not take it as a delay cell, because that cost about
24 ps of setup in run R19. Where the window needs it, the register's clock
may be offset within the port skew limit.

The sign-off run judges the two current parts side by side, release 1.1
and the grade. Release 1.0's layout is held by the ECO configuration's
frozen table and its DEF's MD5, and its views by that configuration's
rebuilt group. The review of this section is in the review table (G1 to
G5).
