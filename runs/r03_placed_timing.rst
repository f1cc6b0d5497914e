R03 Placed timing at the slow corner
====================================

``make place`` on commit 1ef19ca's RTL, 6 threads: synthesis, floorplan,
scan swap, timing-driven global placement at density 0.80, scan stitching
into 16 chains, port buffers, ``repair_design`` and detailed placement.
Timing is at SS with scan flip-flops, clock gates, 5% derates, 30 ps setup
uncertainty, ideal clocks and placement parasitics. The flow through
placement took 1 min 32 s and the equivalence proof of the placed netlist
another minute.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells synthesized
     - 82,302
   * - die
     - 164.4 x 246.5 um
   * - utilization, cells and SRAMs over the core less the keep-out
     - 46% at the floorplan
   * - WNS / TNS (setup)
     - -5.8 ps / -5.8 ps
   * - worst hold slack
     - +17.6 ps
   * - scan chains
     - 15 core chains of about 1,650 flip-flops and one management chain of
       31

The one failing endpoint is an egress output register, from the buffer's
read pointer through the entry multiplexer and the parity tree::

    g_slice[3].u_egress.read_pointer[0] -> g_slice[3].u_egress.out_flit[71]
                             844.0   data required time
                            -849.8   data arrival time
                              -5.8   slack (VIOLATED)

The allocator loop (R7 of the review) closes. Its worst path runs from a
queue's fetch address through the link read into the next head::

    g_port[2].u_queue.fetch_slot[1] -> g_port[2].u_queue.fetch_slot[0]
                             816.8   data required time
                            -808.8   data arrival time
                               8.0   slack (MET)

The hash of the ingress ports (input partition to rank) follows at 2.5 ps.
These paths are within 1% of the period, against the target of 5%, so no
RTL change is made now. Placement runs ``repair_design`` only, and timing
repair comes with the clock tree.

Not checked here: hold at the fast corner, the clock tree, routing and
congestion beyond a trial global route (16% usage, one overflowing cell on
M6, on an earlier netlist).
