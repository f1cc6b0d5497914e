Fibrolite-XBAR interface
========================

Fibrolite-XBAR joins the eight output ports of the first crossbar stage to
eight L2 slices. This note gives what is seen at the block's ports and
registers, cycle by cycle where it matters, so that a testbench can be
written from it alone. The plan gives the structure behind it.

Conventions
-----------

All core ports are synchronous to the rising edge of ``clk``. A signal "in
cycle t" is stable before the rising edge that ends cycle t and is sampled
by that edge. Pulses (valid, credit) last one cycle each, and a port may
pulse in consecutive cycles. Port indices ``p`` (ingress) and ``s`` (egress,
slice) run from 0 to 7. Bit fields are listed from the most significant
bit down.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``ingress<p>_valid``
     - in
     - 1
     - a request is on the link in this cycle
   * - ``ingress<p>_hp``
     - in
     - 1
     - the request uses the high-priority channel
   * - ``ingress<p>_request``
     - in
     - 48
     - the request (format below)
   * - ``ingress<p>_credit_hp``
     - out
     - 1
     - one credit for the high-priority channel
   * - ``ingress<p>_credit_be``
     - out
     - 8
     - bit q: one credit for partition q's best-effort channel
   * - ``egress<s>_valid``
     - out
     - 1
     - a flit is on the link in this cycle
   * - ``egress<s>_flit``
     - out
     - 72
     - the flit (format below)
   * - ``egress<s>_credit``
     - in
     - 1
     - the slice frees one entry
   * - ``report<s>_valid``
     - in
     - 1
     - slice s reports on one request
   * - ``report<s>_hit``
     - in
     - 1
     - the request hit (1) or missed (0)
   * - ``report<s>_partition``
     - in
     - 3
     - the partition of the request reported on
   * - ``mgmt_clk``
     - in
     - 1
     - management clock, 5 ns, asynchronous to ``clk``
   * - ``mgmt_rst_n``
     - in
     - 1
     - management reset, asynchronous, active low
   * - ``mgmt_req_valid``
     - in
     - 1
     - a read request
   * - ``mgmt_req_addr``
     - in
     - 8
     - the address read
   * - ``mgmt_req_ready``
     - out
     - 1
     - the port takes a request in this cycle
   * - ``mgmt_rsp_valid``
     - out
     - 1
     - read data is offered
   * - ``mgmt_rsp_data``
     - out
     - 16
     - the read data
   * - ``mgmt_rsp_ready``
     - in
     - 1
     - the requester takes the data in this cycle
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

Formats
-------

.. list-table:: Request (48 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 47:18
     - ``line_address``
   * - 17:14
     - ``opcode`` (15 is a configuration packet)
   * - 13:11
     - ``partition``
   * - 10:0
     - ``tag``

.. list-table:: Flit (72 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 71:68
     - ``parity``, bit 68 + i covering bits 17i + 16 to 17i
   * - 67
     - ``high_priority``, the channel that the request came on
   * - 66:64
     - ``source_port``, the ingress port
   * - 63:48
     - ``way_mask`` of the request's partition
   * - 47:0
     - the request, unchanged

Parity is even: each parity bit is the exclusive OR of its 17 bits, so that
every quarter with its parity bit holds an even number of ones.

Ingress link
------------

Each ingress port has nine credit channels: the high-priority channel and
one best-effort channel for each partition. A request with
``ingress<p>_hp`` high travels on the high-priority channel. A request with
``ingress<p>_hp`` low travels on the best-effort channel of the partition in
its ``partition`` field. A pulse on ``ingress<p>_credit_hp`` or on bit q of
``ingress<p>_credit_be`` gives the sender one credit on that channel, and
each request spends one. The sender starts with no credit after a reset and
never sends on a channel without a credit. A request sent without a credit
is a protocol error, and the block's behaviour after it is not defined.

The sender chooses the channel from the partition's class. A partition's
class changes only while none of its requests is in the block. The block
keeps no class of its own, so the channel is the only source of a
request's class.

The credit manager of each port never gives a credit that would break one
of these bounds. A channel's use is its requests held plus its credits
outstanding.

.. list-table::
   :header-rows: 1

   * - Bound
     - Limit
   * - credits outstanding on the high-priority channel
     - at most 16
   * - credits outstanding on one best-effort channel
     - at most 8
   * - use of all channels together, each best-effort channel counted as
       at least 8
     - at most 128
   * - use of the best-effort channels, each counted as at least 8
     - at most 128 - ``reserved_hp``
   * - use of partition q's best-effort channel
     - at most ``be_quota``

A request is held from the cycle after it is sampled at the port until its
slot is freed, one cycle after its grant. A configuration packet spends its
credit and is never held. Occupied slots and outstanding credits are each
counted once, so no bound counts a held request against free slots.

Each best-effort channel has 8 slots of its own. A credit that keeps the
channel's use at 8 or less needs only the window, the plain total of 128 and
``be_quota``, so a channel always gets its first 8 whatever the other
channels hold. Beyond 8 a channel draws on the shared part of the class,
128 - ``reserved_hp`` - 64 slots, which is 48 after reset and at least 16.
Credits held by idle channels therefore never exceed their own 64 slots,
and no credit is ever taken back. Every other credit, which is every
high-priority credit and every best-effort credit past a channel's own 8,
is checked against the total with the own slots of channels below 8
counted as taken. With every best-effort channel idle, the high-priority
channel therefore holds at most 64 slots.

In each cycle a port gives at most one high-priority credit and at most one
best-effort credit, and it gives each whenever a channel's bounds allow
one. The best-effort credit goes to the next partition, in round-robin
order from the one after the last served, whose channel and bounds allow
it. After a reset the order starts at partition 0, so every port gives a
high-priority credit and partition 0's best-effort credit in cycle 4. The
high-priority credit is checked first, so that a best-effort credit never
takes the last slot from it.

``reserved_hp`` lies between 16 and 48, so the high-priority channel always
keeps its full window of 16 and the shared part never falls below 16.
``be_quota`` is at least 8, so it never cuts into a channel's own slots.
When ``reserved_hp`` is raised while best-effort requests or credits use
the shared part, the class can stand above its new bound. No credit past a
channel's own 8 slots is then given until those requests and credits have
drained below it.

Request path
------------

Each request is looked up in the partition table by its ``partition``
field. The entry's ``slice_mask`` gives the slices that the partition may
use, and a mask of zero stands for all eight. The address is folded to six
bits by the exclusive OR of ``line_address`` bits 5:0, 11:6, 17:12, 23:18
and 29:24, giving h. With n the number of set bits in the mask, the request
goes to the k-th set bit, counting from bit 0, with k = (h x n) >> 6.

Every request except a configuration packet is queued in its port's store
of 128 slots. The store keeps nine lists in arrival order: one for the
high-priority channel and one for each partition's best-effort channel.

Each cycle, each port offers the allocator one request at the head of a
list. A head is eligible when the egress buffer of its slice has a free
entry, and a best-effort head also needs a token when its partition is
throttled. The port offers its high-priority head when that is eligible,
and otherwise the eligible best-effort head whose partition the port
granted least recently. Only grants of best-effort heads change that
order. Each slice then grants one of the ports that offer
to it: high-priority offers first, and within a class the port that the
slice granted least recently in that class. A port that offers and is not
granted keeps its heads and tries again in the next cycle.

Both choices are round-robin in least-recently-granted order. A requester
that is absent for a cycle keeps its place, so a port that offers in every
other cycle is still granted within 8 of its offers at a slice that serves
only its class. After a reset the order is 0 first and 7 last, both for the
ports at each slice and for the partitions at each port.

With an empty list, a free egress entry and a slice credit, a request seen
at its port in cycle 0 is granted in cycle 3 and is on its egress port in
cycle 8. Its flit leaves five cycles after its grant whenever the egress
buffer is empty and the slice has a credit.

.. list-table:: Request pipeline
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - request on ``ingress<p>_request``
   * - 1
     - input register, partition lookup and slice hash
   * - 2
     - slot taken, store written, list updated
   * - 3
     - head offered and granted
   * - 4
     - store read, slot freed at the end of the cycle
   * - 5, 6
     - switch stages
   * - 7
     - egress buffer, or bypass when it is empty
   * - 8
     - flit on ``egress<s>_flit``

Egress link
-----------

A flit is sent in a cycle with ``egress<s>_valid`` high and spends one slice
credit. The slice credit counter is zero after a reset, and each pulse on
``egress<s>_credit`` adds one. A slice may hold at most 31 credits
unspent at the block. A pulse in cycle t allows a flit from cycle t + 3 on.
Flits of one egress port leave in grant order.

Each egress port has ``EGRESS_DEPTH`` entries (4 in this design). An entry
is reserved when a request for its slice is granted and released when its
flit moves into the output register. The allocator grants a request only
against a free entry, so a granted request always finds room. A release
counts as a free entry for a grant in the same cycle, so with slice credits
an entry granted in cycle 3 is released and granted again in cycle 7. The
loop is four cycles, and a depth of 4 carries one flit a cycle on every
egress port.

The ``way_mask`` of a flit is the table's value for the request's partition
when the flit moves into the output register, so a request queued before a
change of the way mask leaves with the new mask. The slice was chosen at
lookup, so a change of a partition's ``slice_mask`` is allowed only while
none of the partition's requests is in the block (see Configuration).
Otherwise a queued request would reach its old slice with the way mask
meant for the new ones, and allocate in ways of another partition.

Reports, monitor and throttling
-------------------------------

Slice s reports on a request with a pulse on ``report<s>_valid``, with
``report<s>_hit`` and the request's partition. The monitor counts hits and
misses for each partition and slice in 128 counters of 16 bits, which
saturate at 65,535. It also keeps a miss total for each partition, of 16
bits and saturating, over all slices. A report on the pins in cycle R is
counted in cycle R + 1, and every rule below that names a window's cycle
means the cycle in which the report is counted.

A window lasts ``window_cycles`` cycles, and a value of 0 acts as 1. A
new value written in cycle X also applies to the window in progress. From
cycle X + 3 on, a window ends in the first cycle in which its length,
counting that cycle, reaches the new value, at once if it already has. The
first window starts in cycle 3 after ``rst_n`` rises (see Resets). In the
last cycle of a window the counters, including the reports counted in that
cycle, are copied to the snapshots and cleared, the miss totals are
cleared, and the window sequence number (16 bits, wrapping) is
incremented.

A partition crosses its threshold when its miss total goes from below a
non-zero ``threshold`` to at or above it. A crossing counted in cycle
R + 1 throttles the partition from cycle R + 2. The throttle reaches every ingress port two
cycles later, and no best-effort request of the partition is granted from
cycle R + 4 on without a token. So the last grant of such a request comes at
most 3 cycles after the crossing report. A partition stays throttled until
the end of its window. A crossing counted in the last 8 cycles of a window
keeps the throttle through the whole of the next window.

Each throttled partition has a token bucket at every ingress port. A
bucket is empty while its partition is not throttled. While throttled, it
gains a token each time the partition's rate generator overflows, up to
``bucket_depth`` tokens. The generator adds ``throttle_rate`` (in units of
1/256 of a request per cycle) to an 8-bit accumulator each cycle, and is
cleared while its partition is not throttled. The generator and the
buckets follow the throttle as the ports see it, from cycle R + 4. A carry
out of the generator's add in cycle t gives a token that a grant can spend
from cycle t + 2. Each cycle the arriving token is added and the count
capped at ``bucket_depth`` before the token of that cycle's grant is taken
off. A grant is decided on the count at the start of its cycle, and the
count never falls below zero. After a write of ``bucket_depth`` 0 in cycle
X, a throttled partition can still be granted in cycle X + 3, and not later
in the throttle. A token that reaches a full bucket is lost, even in a
cycle with a grant, and a ``bucket_depth`` of 1 allows at most one grant
every two cycles. A rate or depth of zero stops the partition's
best-effort requests for the rest of the throttle. A grant of a throttled
partition's best-effort request spends one token at its port.
High-priority requests are never throttled.

Configuration
-------------

A request with opcode 15 is a configuration packet. On port 0 it writes
one register, and on ports 1 to 7 it is dropped. Either way it spends its
credit and takes no slot, so the credit comes back. Its ``line_address``
holds the register address in bits 29:24 and the data in bits 23:0.
Addresses not listed are ignored.

.. list-table:: Configuration registers
   :header-rows: 1
   :widths: 14 30 12 44

   * - Address
     - Register
     - Reset
     - Data
   * - 0x00 + q
     - partition q's table entry
     - 0x00, 0xffff
     - ``slice_mask`` in bits 7:0, ``way_mask`` in bits 23:8
   * - 0x08
     - ``reserved_hp``
     - 16
     - bits 7:0; a value below 16 is taken as 16, above 48 as 48
   * - 0x09
     - ``be_quota``
     - 112
     - bits 7:0; a value below 8 is taken as 8, above 128 as 128
   * - 0x0a
     - ``window_cycles``
     - 10,000
     - bits 19:0
   * - 0x0b
     - ``bucket_depth``
     - 4
     - bits 3:0, in requests
   * - 0x10 + q
     - partition q's ``threshold``
     - 0
     - bits 15:0, misses in a window; 0 never throttles
   * - 0x18 + q
     - partition q's ``throttle_rate``
     - 0
     - bits 7:0, in 1/256 of a request per cycle

A packet on port 0's pins in cycle X writes its register at the end of
cycle X + 1. Port 0 looks up every request on its pins from cycle X + 1 on
with the new value. Every other use sees it one cycle later: ports 1 to 7
for requests on their pins from cycle X + 2 on, the flits on egress pins
from cycle X + 4 on, and the credit manager, monitor and buckets from cycle
X + 3 on. A request already past its lookup keeps its slice.

Software changes a partition's ``slice_mask`` only while none of the
partition's requests is in the block: it stops the partition at the
sender, waits until the last flit of the partition has left the egress
pins, writes the entry, and resumes from cycle X + 2 on (X + 1 on port 0).
A configuration packet is never held, so it does not count as a request in
the block. High-priority traffic is served first at every slice, so the
drain of a best-effort partition can take as long as that traffic fills
its slices.
A write that leaves the ``slice_mask`` as it is may change the
``way_mask`` at any time.

Management port
---------------

The management port reads the monitor. It runs on ``mgmt_clk`` with its own
reset. A request is taken in a ``mgmt_clk`` cycle in which
``mgmt_req_valid`` and ``mgmt_req_ready`` are both high. The port then
takes no other request until its response has been taken, in a cycle with
``mgmt_rsp_valid`` and ``mgmt_rsp_ready`` both high. ``mgmt_rsp_valid`` and
``mgmt_rsp_data`` hold until then. ``mgmt_req_ready`` is low from the cycle
after a request is taken through the cycle in which its response is taken.
While both domains are out of reset, a response is offered within 8
``mgmt_clk`` cycles plus 6 ``clk`` cycles of the request.

.. list-table:: Management addresses
   :header-rows: 1

   * - Address
     - Data
   * - 0x00 to 0x7f
     - snapshot counter: bits 6:4 the partition, bits 3:1 the slice, bit 0
       hit (0) or miss (1)
   * - 0x80
     - window sequence number
   * - 0x81
     - the partitions throttled now, in bits 7:0
   * - 0x82
     - release, major number in bits 15:8 and minor in bits 7:0. The
       1.2 GHz grade (release 1.2) reads 0x0102, the 1.1 GHz part
       (release 1.1) reads 0x0101, and release 1.0 reads 0.
   * - others
     - 0

The core samples the value in one ``clk`` cycle. A read sampled in the
last cycle of a window returns the snapshot of the window before, since the
snapshots change only at the end of that cycle. Software that needs a
consistent set reads the sequence number before and after.

Resets
------

Each reset is synchronized in its own domain and applied synchronously.
A reset must be held low for at least four cycles of its own clock. After
``rst_n`` falls, the block can still pulse credits and send flits for up
to three cycles while its synchronized reset takes hold. The first stage
and the slices are in reset by then and ignore them.
Counting the cycle that ends with the first rising edge of ``clk`` after
``rst_n`` rises as cycle 1, the core's registers take their first step out
of reset at the end of cycle 3. Link inputs are sampled from that edge on,
and are ignored at every earlier edge. The first stage and the slices reset
their link logic with ``rst_n`` and send nothing before cycle 4. A slice
credit or a report in cycle 4 is taken. Every sender starts with no credit
and counts credit pulses from cycle 4 on. The block pulses no ingress
credit before cycle 4, and its first ingress credits are on the pins in
cycle 4, so the earliest request is in cycle 5.

A reset of the core alone empties every queue, clears all credits, counters,
snapshots, throttles and buckets, and returns every configuration register
to its reset value. The management port still takes a read during it,
holds it, and answers once the core has left reset, with the values after
reset. A read that the core had already sampled before its reset answers
with that sample.

A reset of the management domain alone leaves traffic running. The core
side of the handshake returns to idle, and ``mgmt_req_ready`` is low while
the management domain is in reset. ``mgmt_rst_n`` is shared with the
requester, so a request in progress is dropped by both sides.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two ports offer to one slice in a cycle
     - high priority first, else round-robin per slice and class; the
       other port retries in the next cycle
   * - requests of one list
     - leave in arrival order
   * - requests of one port in different lists to one slice
     - the order is free
   * - requests of different ports, including the same line address
     - the order is free
   * - an arrival and a grant on one list in a cycle, the list holding
       one request
     - the arrival becomes the head, and both are served
   * - a slot freed and taken in one cycle
     - the freed slot is taken no earlier than the next cycle, so no slot
       is read and written at one edge
   * - a configuration write on port 0 against requests on port 0
     - requests on the pins from cycle X + 1 on use the new value
   * - a configuration write against requests on ports 1 to 7
     - requests on the pins from cycle X + 2 on use the new value
   * - a way-mask change against queued requests
     - flits on the pins from cycle X + 4 on carry the new mask
   * - a slice-mask change against requests of the partition
     - not allowed; the partition is drained first
   * - a management read against a window end
     - a read sampled in the last cycle gets the window before
   * - a crossing in the last 8 cycles of a window
     - the throttle holds through the next window
   * - reports of several slices for one partition in a cycle
     - all are counted in the same cycle
