R31 The token bucket repair in releases 1.1 and 1.2
===================================================

R31 lays out the repair of the token bucket and signs off both current
parts again with the same limits.

Fault and fix
-------------

A grant's token is taken off the bucket one cycle after the grant, so the
count that the allocator sees is the bucket less the pending spend. A
write of ``bucket_depth`` 0 caps the bucket at 0, and when the cap comes in
the cycle of a grant the pending spend took the count from 0 to 15. The
throttled partition was then granted every cycle, and each grant set the
pending spend again, until its backlog had left. The count is now held at
zero when the bucket is empty (commit 5fe8870), and the interface
specification states that a grant is decided on the count at the start of
its cycle and that the count never falls below zero. Review row R27
records the case. The other registered decrements of the RTL (egress
slice credits, egress space counters, the credit manager's outstanding and
counted sums) were read for the same case. None of their counts is
lowered by a cap, clear or write between a grant and its decrement.

The ``depth_zero`` run (commit 49ee4fc) throttles partition 5 at rate 0
while port 3 holds 56 of its requests, writes a rate of 255, and writes
``bucket_depth`` 0 on port 0's pins in cycle X while the partition is
granted once a cycle. It checks at the egress pins that the grant of cycle
X + 3 leaves in cycle X + 8, that nothing of partition 5 leaves from
X + 9 to the end of the window, and that the backlog leaves after it. The
model now fails a grant of a throttled partition whose buckets saw a
depth of 0 in the cycle before (commit f180e3e). The run is chained behind
the latency run in the bench (``+test=latency +then=depth_zero``).

On the token bucket before 5fe8870, run alone at 0.909 ns::

    depth_zero: bucket_depth 0 on port 0's pins in cycle X = 273, flits of partition 5 in cycles 278 279 280 281 from grants in X to X + 3
    BENCH FAIL cycle 282: port 3 granted partition 5 best effort (request of cycle 121) in cycles 277..277 from a bucket emptied by bucket_depth 0
    depth_zero: partition 5 had 47 flits from X + 9 to the end of the window (cycle 20045), and 0 of the 0 requests held then left after it, in cycles
    BENCH FAIL: 48 mismatches

With the model of before f180e3e the bench's own check fails alone::

    BENCH FAIL cycle 20052: 47 flits of partition 5 left from cycle X + 9 = 282 before the end of the window (cycle 20045), in cycles 282 283 284 285 286 287 288 289 ... 328

The same fails at 0.833 ns. On the repaired token bucket::

    depth_zero: partition 5 had 0 flits from X + 9 to the end of the window (cycle 20045), and 47 of the 47 requests held then left after it, in cycles 20053 20054 20055 20056 20057 20058 20059 20060 ... 20099

Every bench entry passed in the simulator at 0.909 ns, and the new entry
at 0.833 ns as well. No other run of the bench fails on the old token
bucket: the throttle run and random seeds 1 to 8 pass on it.

Build
-----

All three layouts were built with 8 threads in one build folder, the block
from synthesis (85,211 cells, against 85,836 in R29), release 1.1's ECO on
it and the grade from its own synthesis. Every LEF equals release 1.1's.

.. list-table::
   :header-rows: 1

   * - Layout
     - MD5 of 6_final.def
   * - the block with the repaired RTL
     - 041773c3c189c0b7408c2e5b84b006a1
   * - release 1.1, the ECO on it (first run)
     - ec2e89e6738fcadf13afc0ff604b87a6
   * - release 1.1, the ECO with the wire-free room
     - 23d88daccca56fde041640fe68ed5426
   * - release 1.2, the grade
     - d0963881fa19037e4e945c0aea8e191b

ECO goal
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` ran both
configurations side by side with 6 jobs each. The grade said SIGNOFF PASS.
Release 1.1 failed one goal::

    FAIL  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 65 (at most 64)
    SIGNOFF FAIL fibrolite_xbar_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record

The ECO changed the pins of 25 nets and made 37, as on release 1.0's
layout. The other three (``_003646_``, ``_046226_`` and ``_046446_``) are
neighbours whose M2 wires crossed fill cells near x = 132 um, y = 215 to
217 um, where the new cells were placed. The router moved those wires off
the new cells' pins. The trial run R16 had moved two such neighbours,
which is where the goal of 64 comes from.

The stage now takes as room only fill that no signal wire on M1 or M2
crosses (commit 4d64700, ``eco_clear_layers`` in
``flow/eco_settings.tcl``). On the same start layout it found 61.03 um2 of
such room in 390 fill cells within the first reach of 4 um, placed the 53
cells there, and rerouted exactly the 62 nets whose pins it changed (a
comparison of the start and final DEF, 25 changed and 37 new). The flow's
own final timing of the ECO layout moved from +10.5 to +9.8 ps setup. The
layout was the same at 4 and 8 threads. Its views were committed in
a8b1778 and release 1.1's configuration ran again alone with 10 jobs.

Sign-off command
----------------

Release 1.1, second run::

    PASS  rebuilt      12 of 12 items passed, 8 s
    PASS  frozen       5 of 5 items passed, 389 s
    PASS  rtl          6 of 6 items passed, 1113 s
    PASS  clocks       16 of 16 items passed, 3669 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS fibrolite_xbar_eco: 30 passed; not applicable: antenna, levels, faults, record

Its goals read 0 cells removed, 0 moved, 37 added and 62 nets rerouted.

The grade::

    PASS  slack        36 of 36 items passed, 692 s
    PASS  rtl          6 of 6 items passed, 947 s
    PASS  bench        16 of 16 items passed, 1298 s
    PASS  mutants      2 of 2 items passed, 2408 s
    PASS  clocks       16 of 16 items passed, 4064 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS fibrolite_xbar_1200: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 1.1 (R29)
     - 1.1 (R31)
     - 1.2 (R29)
     - 1.2 (R31)
   * - setup at SS
     - +15.9 ps
     - +14.5 ps (ingress input)
     - +19.9 ps
     - +12.9 ps (ingress input)
   * - hold at FF
     - +6.9 ps
     - +6.7 ps
     - +6.8 ps
     - +6.3 ps
   * - port skew at SS, clock slew at TT
     - 18.6, 29.2 ps
     - 10.0, 28.5 ps
     - 17.2, 28.1 ps
     - 16.3, 29.2 ps
   * - IR drop VDD, VSS
     - 1.00%, 1.85% (12.9 mV)
     - 1.02%, 1.86% (13.0 mV)
     - 1.21%, 1.76% (12.3 mV)
     - 1.41%, 1.87% (13.1 mV)
   * - synthesized cells
     - 86,264
     - 85,211
     - 86,973
     - 86,545
   * - cell area, um2
     - 16,771
     - 16,747
     - 17,141
     - 17,000
   * - power at TT, mW
     - 99.27
     - 99.67
     - 109.36
     - 107.53
   * - requests a ns
     - \-
     - \-
     - 9.84
     - 9.75
   * - SLVT share
     - 4.3%
     - 6.4%
     - 12.1%
     - 8.4%
   * - hold buffers
     - 3,575
     - 3,426
     - 4,259
     - 3,857
   * - ECO nets rerouted
     - 62
     - 65, then 62
     - \-
     - \-

The grade lost 7.0 ps of setup against R29 on its worst ingress input
path. It has 12.9 ps to spare and was not tuned further.

Own checks
----------

Release 1.1, 9 of 9, on the layout of the second ECO run: floorplan
(utilization 48.7%), scan shift 16 of 16, reset X, SLVT 6.4% of 97,259
cells, SRAM clock 6.9 ps, layer RC -4.0% and 19.0% on 6,165 nets, stage
margins with no escape (198.3, 60.3 and 6.5 ps needed against 200, 60
and 10 written), view check 0 faults, hold buffer report (1,510 of 3,426
on input ports, 1,038 at the SRAM pins, 856 on scan shift paths). The same
9 had passed on the first ECO layout within ``make signoff``.

The grade, 11 of 11: floorplan (utilization 49.4%), scan shift 16 of 16,
reset X, SLVT 8.4% of 99,648 cells, SRAM clock 4.5 ps, layer RC -4.3% and
19.4% on 6,566 nets, stage margins with no escape (130.5, 30.7 and -1.2 ps
needed against 220, 95 and 10), view check 0 faults, hold buffer report
(1,603 of 3,857 on input ports), endpoint classes with no failing
endpoint, and the four routed-layout bad cases caught.

Release 1.1's clock-tree margin was short by 0.3 ps: one endpoint needed
60.3 ps against the 60 written. Only the global-route margin is judged,
and it had no escape.

Unchecked
---------

* The layouts were built in one build folder, and release 1.1's
  configuration ran a second time alone after the ECO change, so the
  closing run was not one ``make signoff`` from an empty build folder.
* Release 1.0's own configuration was not run on the block layout, which
  is no release.
* SRAM paths, power and IR drop rest on the SRAM's typical-only views and
  are estimates. The deck sampled 94 of the 468 windows.
