Fibrolite-XBAR design review
============================

The plan of Fibrolite-XBAR was reviewed against its requirements before
design work. Concrete cases were worked through it step by step, its budgets
were recomputed, and only faults with a failing case were kept. Every fix
below is in the plan, and each finding is covered by the testbench run or
flow run named in the last column.

A second review of the plan, made by reading it against the requirements
once the RTL stood, found R15 to R19. R19 was already handled by the
specification and is kept with the run that now shows it. R20 to R25
came from the sign-off runs of the routed block and changed the plan's
clock tree, hold margin, power grid and scan enable repair. R26 was found
in release 1.1 and changed the credit rule. R27 was found in the repaired
release 1.1 and changed the token bucket's count.

Severity is high where a target or a function failed, medium where the
design worked only with a fix that the plan did not state, and low where a
figure or rule was wrong but no target failed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Partitions 1 and 3 share port 2's one best-effort list. Partition 1 is
       throttled at rate 0 with its request at the head, so partition 3
       waits for the rest of the window, and the full list then stops
       partition 3's credits too.
     - high
     - One best-effort list and one credit channel per partition
       (``ingress<p>_credit_be[7:0]``), with the bound ``be_quota`` for
       each.
     - throttle run: partition A throttled at rate 0 while partition B
       streams on the same ports. B keeps its rate and A is not granted.
   * - R2
     - With a tail register, a request that enters an empty list and is
       granted at once leaves its successor waiting for a link. The head
       refill reads a stale word, and the successor is lost or sent wrong.
       The kit's model also has single-port pins and ORs each write into
       the old word.
     - medium
     - Links in flip-flop arrays, every request written on arrival and read
       once after its grant, a slot freed only after that read, and our own
       two-port SRAM model that replaces the word and gives unknown data on
       a same-edge read and write.
     - bounds run: two requests then silence, three back to back, and an
       arrival in the same cycle as a grant on the same list. random runs.
   * - R3
     - With ``reserved_hp`` = 4 and the best-effort lists at their bound,
       the high-priority channel holds 4 credits against a round trip of at
       least 5 cycles, so a port carries at most 0.8 high-priority request
       a cycle. The same holds while a raise of ``reserved_hp`` waits for
       best-effort credits already granted.
     - medium
     - At most 16 credits outstanding on each channel, ``reserved_hp`` at
       least 16 and reset to 16, and a raise that takes effect as granted
       credits are spent.
     - bounds run: high-priority throughput with the best-effort lists at
       their bound, and a raise of ``reserved_hp`` under best-effort load.
   * - R4
     - A report in cycle 9,999 of a 10,000-cycle window crosses the
       threshold. The throttle holds for the rest of the window, which is
       no cycle, while the broadcast needs up to 8.
     - high
     - A throttle set in the last 8 cycles of a window is kept through the
       next window.
     - throttle run: a crossing in the last cycle of a window, checked with
       ``throttle_cycles`` and through the next window.
   * - R5
     - A slice pulses its initial credits in cycles 1 to 4 after ``rst_n``
       rises, but the block's counter is held in reset until cycle 2, so two
       credits are lost and a slice with two entries hangs its egress port.
       A sender that is not reset keeps 20 unused credits on top of a fresh
       112 and overflows the 128 slots.
     - high
     - The first stage and the slices reset their link logic with
       ``rst_n`` and send nothing before the fourth cycle after its
       release. The block ignores link inputs while its core is in reset.
     - core_reset run: a core reset in mid-traffic, a slice credit and a
       report in exactly the fourth cycle, and a request in the fifth, the
       first cycle after the first credit.
   * - R6
     - A read offered at the first ``mgmt_clk`` edge after ``rst_n`` falls
       is taken while the core is in reset, because the core reset reaches
       ``mgmt_clk`` only through a synchronizer.
     - medium
     - During a core reset the port takes and holds a read and answers it
       after the reset with the values after reset. ``mgmt_req_ready`` is
       low only while the management domain is in reset, and
       ``mgmt_rst_n`` is shared with the requester.
     - core_reset run: a read during a core reset. mgmt_reset run: a
       management reset during a read. Both: a read in the first cycle
       after each reset ends.
   * - R7
     - With the head tags in the port bands, port 0's head is about 127 um
       from a centred allocator each way, and the loop sums to 943 ps
       against 909 at the slow corner.
     - high
     - Head tags, link arrays, token buckets and egress space counters in
       one cluster around the allocator. Only off-loop signals cross to the
       west.
     - placed timing at the slow corner, with the loop's worst path in the
       run records.
   * - R8
     - An egress entry is reserved at grant and released at least 4 cycles
       later, so a depth of 2 carries at most 2/4 flit per slice a cycle,
       4 requests a cycle for the block.
     - medium
     - ``EGRESS_DEPTH`` at least the grant-to-release loop, which is 4, with
       an assertion in the RTL.
     - workload run: ``requests_per_cycle`` of 8.0 at depth 4. bounds run:
       egress buffer full under slice back-pressure.
   * - R9
     - The size table gave the egress ports 5,000 cells, although their
       fixed part needs about 2,100 and each entry about 1,200, and the
       table did not add up.
     - medium
     - Size rebuilt by unit without taps and fill, and corrected from the
       first synthesis.
     - first synthesis's count by unit, recorded in the run records with
       the chosen depth.
   * - R10
     - 13,000 um\ :sup:`2` at 46% of the whole core is 48% of the area that
       cells can use once the keep-out is taken out.
     - low
     - Utilization is cell and SRAM area over the core less the keep-out,
       and the outline is solved from it at RTL freeze.
     - floorplan check in CI.
   * - R11
     - A 33.6 um macro does not fit a port band, and in staggered columns
       each inner macro's pin edge faces the back of another, leaving about
       55 signals to escape through a 4 um channel.
     - low
     - Two columns back to back facing outward, even ports west and odd
       ports east, with the end macros moved inward.
     - floorplan check in CI and the layout picture.
   * - R12
     - A partition moved to best effort in the table while its sender still
       uses the high-priority channel is throttled but never gated. A store
       and a later load of one line can pass each other in different lists.
     - low
     - The link channel is the only source of a request's class, the table
       has no class bit, and a partition's class changes only while none of
       its requests is in the block.
     - throttle run: high-priority requests of a throttled partition are
       not gated.
   * - R13
     - A sender streams one best-effort partition on a port. The other
       seven channels take round-robin credits up to 16 each, 112 in all,
       which fills the class share of 128 less a ``reserved_hp`` of 16, so
       the streaming partition gets no credit and its port stops.
     - high
     - Each best-effort window is an eighth of the class share, 14 after
       reset, so idle channels hold at most 98 credits.
     - workload run, in which every port streams a single best-effort
       partition.
   * - R14
     - An egress release seen by the allocator one cycle later holds each
       entry for five cycles, so a depth of 4 carries 0.8 flits a cycle per
       slice and 6.4 requests a cycle for the block.
     - high
     - The release, computed from egress registers only, counts as a free
       entry in its own cycle, so the loop is four cycles.
     - workload run (``requests_per_cycle`` of 8.0).
   * - R15
     - Only partition 0 sends on a port. The seven idle best-effort
       channels hold 14 credits each, 98 in all. A raise of
       ``reserved_hp`` to 64 lowers the class bound to 64, which the idle
       credits alone exceed, and no credit is taken back, so partition 0
       never gets another credit.
     - high
     - A best-effort window of 8 and 8 slots of its own for each channel.
       Beyond 8 a channel draws on a shared part, checked with every
       channel counted as at least 8. ``reserved_hp`` is limited to 16 to
       48 and ``be_quota`` to 8 to 128.
     - starvation run: partition 0 streams alone through a raise of
       ``reserved_hp`` and a ``be_quota`` of 16, and the idle channels hold
       exactly 8. Pin assertion on every channel's window.
   * - R16
     - Ports 0 and 2 offer best-effort requests to slice 0 in every cycle
       and port 1 only in even cycles. A pointer that moves past the
       winner is always past port 1 when it offers, so port 1 is never
       granted.
     - high
     - Least-recently-granted order at each slice and class, and among the
       best-effort heads of each port, so that an absent requester keeps
       its place.
     - starvation run: the alternating pattern, with port 1 granted within
       8 of its offers. latency run: the order of grants.
   * - R17
     - The start of ingress credits after a reset was open. A sender that
       starts with 16 credits a channel holds 144 for 128 slots, and
       pulses sent while the sender is still in reset are lost but stay
       counted as outstanding.
     - medium
     - Every sender starts with no credit and counts pulses from cycle 4.
       The block pulses no ingress credit before cycle 4 and gives its
       first credits in cycle 4.
     - core_reset run: a request on its first credit in cycle 5 on every
       port, slice credit and report in cycle 4. Pin assertion: no credit
       before cycle 4.
   * - R18
     - A partition's requests for slice 0 are queued when its slice mask
       moves to slices 4 to 7 with all 16 ways. They keep slice 0 but
       leave with the new way mask, so they allocate in ways that belong
       to another partition at that slice.
     - high
     - A partition's ``slice_mask`` changes only while none of its
       requests is in the block. A way mask alone may change at any time.
     - config run: drain, move and resume of a partition's slice mask, and
       both random runs. Bench assertion: every flit's slice lies in its
       partition's slice mask.
   * - R19
     - A bound of occupied slots plus outstanding credits against free
       slots counts each held request twice, and stops high-priority
       credits while best-effort requests wait behind a throttle.
     - medium
     - None needed. The bounds count use (held plus outstanding) against
       128, the class share and ``be_quota``.
     - bounds run: seven throttled partitions at the class bound while the
       high-priority channel keeps its 16 credits and its rate.
   * - R20
     - The flow found the port reference register before any wire was
       annotated, and one for both corners. At FF it arrived 7.5 ps after
       the mean, so the flow's hold repair read 7.5 ps more hold at every
       port than sign-off, and 29 input registers of ports 6 and 7 missed
       by 2.3 ps in run R10.
     - high
     - Each corner finds its own reference register once the wires are
       annotated. The hold margin of 6 ps is the largest remaining
       difference on runs R10 and R11 (3.9 ps) plus 2 ps (plan, "Clock tree
       and hold").
     - run R12 (sign-off slack, hold +5.0 ps at FF), run R13 and the
       closing run R15 (+7.5 ps at FF in both)
   * - R21
     - Each SRAM's clock hung on the parent of the nearest register's leaf,
       which sits one or two levels above the registers, so the SRAM clocks
       came 10 to 40 ps after the registers that they exchange data with
       and moved by 20 ps between placements (40.0 ps in run R09 against
       the own check's 30 ps).
     - medium
     - A buffer for each SRAM clock pin, with its tap net and drive chosen
       by arrival against those registers' mean.
     - the clock tree stage on the placements of runs R09 and R10 (within
       -0.7 to +8.0 ps), and the SRAM clock check of runs R13 (7.7 ps) and
       R15 (7.1 ps)
   * - R22
     - Scan chains stitched by location before the tree crossed between
       clock nets at 16,694 shift steps, and hold repair put 7,281 of its
       8,948 buffers (run R11) on those shift paths.
     - medium
     - Each chain is reordered after the tree to take one clock net's
       flip-flops together (2,798 crossings).
     - the hold buffer report of runs R12, R13 and R15, and the scan shift
       simulation of the routed netlist
   * - R23
     - With the bump feed, VSS dropped 2.24% at the west edge, where the grid
       generator leaves out the first VSS strap beside the ring (run R10),
       and then 2.18% at the SRAM halos, where it leaves 347 rail ends
       under a strap without their stack.
     - high
     - A narrow VSS strap at the west edge, the missing rail stacks copied
       from their neighbours, and stacks along the rails that end at a
       halo (plan, "Power").
     - runs R13, R14 and R15 (VDD 1.00%, VSS 1.89% in each)
   * - R24
     - The SRAM stacks' V6 cuts stood 34 nm apart against the deck's 45
       (425 markers in run R10).
     - high
     - A cut pitch of 0.078 um for the SRAM stacks, with the added V5 cuts
       laid from the pads.
     - runs R13, R14 and R15 (no marker), and a second draw of windows on
       the same stacks
   * - R25
     - scan_en is held by case analysis in both modes, so the flow saw no
       slew on its network, and 23 clock-gate enables of the monitor came
       to 382 ps against 320 in run R13.
     - medium
     - Global route repairs the scan enable network with the case lifted,
       and the final stage reports its limits that way.
     - run R14 (electrical, slack, ir, routing and drc) and the closing
       run R15 (no pin over its slew limit)
   * - R26
     - On one port every best-effort channel holds its 8 credits, slice 1
       returns none, and 64 high-priority requests for slice 1 wait, so
       the port's use is 128. Partition 3 then sends 60 requests to an
       open slice. Each slot that its first 8 free goes to a high-priority
       credit, since that credit was checked against the plain total only,
       and partition 3 gets no credit again. A best-effort credit past 8
       could take an idle channel's last own slot the same way.
     - high
     - Every high-priority credit and every best-effort credit past a
       channel's own 8 is checked against the total with each best-effort
       channel counted as at least 8. With the best-effort channels idle
       the high-priority channel holds at most 64 slots.
     - own_slots run (in the bench entry with the starvation run), and the
       model's check of the counted total on every credit
   * - R27
     - Partition 5 is throttled with a rate of 0 while port 3 holds 56 of
       its requests. A rate of 255 is written, and the partition is
       granted about once a cycle. A write of ``bucket_depth`` 0 in cycle X
       caps the bucket at 0 in the cycle of a grant, the pending spend then
       takes the count from 0 to 15, and the backlog leaves the egress pins
       from cycle X + 9 on while the partition is still throttled.
     - high
     - The count that the allocator sees stops at zero, so no grant
       follows the one in cycle X + 3 until the throttle ends.
     - depth_zero run (in the bench entry with the latency run), and the
       model's check that no grant follows a cap to a depth of 0

Release 1.1
-----------

The plan's section on release 1.1, the revision register by functional ECO,
was reviewed in the same way against the requirements and the whole design.
E1 to E4 were accepted and the plan fixed. E5 was disproved by a run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The only register whose next state changes is ``read_hold``, whose
       fan-in cone in the resynthesized netlist is the whole monitor read
       mux. Gate names differ between the netlists, so a copy of the cone
       replaces the old mux and every swept gate is a removed start cell.
     - high
     - The change only adds cells, a 2:1 mux at each ``read_hold`` D pin
       selected by a decode of 0x82, and the RTL patch has that form.
     - the frozen group and the goal of no removed cell (runs R16 and
       R17)
   * - E2
     - The constant 0x0101 is folded by synthesis, so 14 bits get no tie
       cell, and a later value would need new cells.
     - medium
     - The ECO stage builds the 16 muxes with a tie-high and tie-low pair
       for each bit, do-not-touch, each mux input on one cell of its pair.
     - the tie pair check of the ECO stage, the equiv group against the
       resynthesized patched RTL (runs R16 and R17), and the revision
       changed in metal alone (run R18)
   * - E3
     - Repair after the only reroute left unrouted buffers and resized start
       cells under stale wires, and legalization moved the resized cells.
     - medium
     - The round order of the flow notes (section "ECOs"). Start cells keep
       master and place, repair adds buffers and sizes new cells only, and
       each repair is followed by its own route.
     - the routing and frozen groups (run R16), and the routing, drc, lvs
       and frozen groups (run R17)
   * - E4
     - The router also moves neighbouring nets and clock trunks, so paths
       that the stage did not repair can change.
     - medium
     - After each ECO route the whole block is extracted and timed at every
       scene, and a miss starts a repair round. ``nets_rerouted`` is bounded
       from a trial run.
     - the timing of every scene after each ECO route (runs R16 and R17),
       and the slack, clocks and electrical groups (run R17)

E5 read the lock rule as asking for a locked limits file named after each
configuration. It is not a fault of the plan. The lock carries a copy of the
block's limits under the ECO configuration's name, so that the variant is
held to the same limits by the lock and not only by its include line, and
the ECO configuration's lock group passes with it (runs R16 and R17).

The following were recomputed and found sound:

* the 72-bit flit with even parity over four 17-bit quarters
* the hash index range
* the edge pin counts, 472 west pins on about 4,690 M4 tracks and 632 east
  pins on about 3,750 tracks above the keep-out
* the SRAM read and write paths, and the port budgets with registers at the
  edge
* the management port budget of 2.5 ns
* the throttle path within 8 cycles (throttle run) and the idle latency of 8
  cycles (latency run)
* a static drop near 5 mV with M9 via stacks every 20 um or less

Release 1.2
-----------

The plan's section on release 1.2, the 1.2 GHz grade, was reviewed in the
same way against the requirements, the whole design and release 1.1's
routed layout timed at 833 ps. G1 to G5 were accepted and fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Release 1.1's patch leaves the locked bench model answering 0x0101
       at 0x82, while the grade's RTL answers 0x0102. The management run,
       gate-level simulation and the mutants would all fail on the reads
       of 0x82.
     - high
     - ``make grade-source`` sets ``REVISION`` to 0x0102 in the RTL and in
       the model of the grade's copy. The grade's bench differs from
       release 1.1's in that value alone.
     - ``make grade-bench`` in CI, the bad case ``grade_revision_wrong``
       (0x0101 in the grade's RTL is caught at 0.833 ns, where 2 reads of
       0x82 return 0x0101 against 0x0102), and the bench and gatesim
       groups of the grade's whole sign-off runs
   * - G2
     - Timed with 5% OCV on release 1.1's layout, the allocator loop's
       launch clock arrives at 304 ps and its capture clock at 252 ps.
       Without derates they differ by about 24 ps, and the rest is derate
       on the unshared clock path. Equal leaf depth then gains about
       25 ps, not 52, and the loop stays near -34 ps at 833 ps.
     - high
     - The plan budgets the loop at -34 ps after the tree and looks for
       the rest in shared leaf drivers, threshold voltage and placement.
     - run R21 (release 1.1's routed layout at 833 ps, loop at -59.4 ps,
       launch 306.1 ps and capture 252.9 ps through 5 buffers each,
       9.3 ps of common path credit), and the grade's runs R22 and R23, in
       which SLVT registers and a tree skew bound of 15 ps took the loop
       out of the ten worst paths
   * - G3
     - The input registers' leaves arrive 20 ps after the mean clock
       arrival, which gives their paths 20 ps of setup credit. Moving
       their clock to the mean takes the ingress inputs from -46 to about
       -66 ps, and hold at FF must still be met with a minimum input delay
       of 0 ps.
     - high
     - Each input path is budgeted as one window, setup at SS against
       500 ps and hold at FF against 0 ps. The register's clock is offset
       within the port skew limit of 41.7 ps where the window needs it.
       The port buffer keeps its drive, and hold repair may not take it as
       a delay cell, which cost 24 ps in run R19.
     - runs R21 (ingress inputs at -46.1 ps on release 1.1's layout at
       833 ps), R22 (371 port buffers taken as delay cells) and R23, and
       the slack, clocks and electrical groups of R26
   * - G4
     - Three sign-off commands of up to 16 GB each fill the machine's
       48 GB and take up to 10.5 hours one after another. A layout built
       at a thread count other than R17's 8 need not repeat R17's DEF.
     - medium
     - ``make signoff`` judges the two current parts,
       ``fibrolite_xbar_eco`` and ``fibrolite_xbar_1200``, side by side.
       Release 1.0's layout is held by the ECO configuration's frozen table
       and its MD5, and its views by that configuration's rebuilt group,
       which now compares release 1.0's committed views too. Layouts are
       built at 8 threads. The grade's changes stay in files of its own,
       and a frozen script gains a setting only where both older layouts
       stay the same byte for byte.
     - the MD5s of both older DEFs after each frozen script gained the
       grade's steps (commits f8d8084 and 0c1b90a); the frozen and rebuilt
       groups of the ECO configuration in the closing run, which has not
       run yet
   * - G5
     - Eight requests a cycle at 833 ps are 9.604 requests a ns whether
       the setup slack is +5 or -34 ps, so a throughput goal at the
       constrained period passes with a listed setup miss.
     - medium
     - The locked goal is
       ``bench_requests_per_cycle / (period_ns - setup_slack_ns)``, at
       least 9.6.
     - the goals group of R26

The following were recomputed or checked and found sound:

* the plan's estimates at 833 ps of -59 ps on the allocator loop and -46 ps
  on the ingress inputs
* the port skew limit of 41.65 ps
* the workload power of about 108 mW and the VSS drop of 2.03 to 2.06% on
  release 1.1's grid
* the two limits files, which differ only in the period and the throughput
  goal
* the die, the cell ceiling, and the management and shift periods
* the bench, which takes ``+period_ns`` and so runs at 0.833 ns
* ``pins``, ``pin_order`` and ``outline`` as keys of the frozen table
* the ``*`` row of the pending list, which lets the list move to
  ``tb/pending``

One more fault was found after the review, in the testbench. Its
core_reset run set a monitor window of 5,400 core cycles so that it could
read every snapshot within one window, but its 131 management reads take a
fixed time on the 5 ns management clock. At 0.833 ns the last read (0x33)
ended in core cycle 12,146, after the window had turned over at 12,045,
and read the new window's 0. The RTL behaves as the interface
specification says. The run now sets the window to 5,600 ns worth of core
cycles (6,160 at 0.909 ns, 6,722 at 0.833 ns), and passes at both periods.
