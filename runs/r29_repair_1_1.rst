R29 The repaired layouts of releases 1.1 and 1.2
================================================

R29 lays out the repair of release 1.1 and signs it off, with the grade
laid out anew from the same RTL. Two faults are mended together:

* The credit manager checked a high-priority credit, and a best-effort
  credit past a channel's own 8 slots, against the plain total of 128. With
  the high-priority list full, those credits took the slots that idle
  best-effort channels still own, and a partition that had spent its 8
  credits got none again (review row R26). The credit manager now keeps the
  total with each best-effort channel counted as at least 8 in a register,
  and checks every such credit against it (commit dbbfadd).
* The technology set-up took ``HB1xp67`` and ``HB2xp67`` out of the kit's
  bar on weak cells for hold repair. Hold repair now uses the kit's hold
  buffer ``BUFx2_ASAP7_75t_R`` alone (commit 13ec7ab).

On the first layout with the repaired RTL the pin placer moved 682 of the
1,169 signal pins along their edges, so the block's LEF no longer matched
release 1.1's. The drop-in pin step that the grade used moved into the
block's placement stage (``flow/pins.tcl``, commit f8af70a), and the
layouts were built again from placement.

Build
-----

All three layouts were built with 8 threads in one build folder, the block
from synthesis and, after the pin change, from placement (``make eco``
and ``make grade`` side by side), then their views (``make views
eco-views grade-views``), committed in 0329886. Every LEF equals release
1.1's committed one byte for byte.

.. list-table::
   :header-rows: 1

   * - Layout
     - MD5 of 6_final.def
     - Hold buffers
   * - the block, repaired RTL
     - a66dbcd6f2ebaa83e32840c99562be22
     - \-
   * - release 1.1 repaired, the ECO on it
     - 1d6e9f425097d893fae485a80cc27b75
     - 3,575 ``BUFx2`` RVT, 306 um2
   * - release 1.2 repaired, the grade
     - c6429186b0463b70926d03e38a397533
     - 4,259 ``BUFx2`` RVT, 363 um2

Release 1.0's layout, the start of R17's ECO, held 3,269 delay cells
(1,997 ``HB1xp67`` and 1,272 ``HB2xp67``). Neither repaired layout holds
an ``HB*xp67`` cell. The ECO added its 53 cells (37 counted by the command,
and 16 spare ties) and rerouted 62 nets, as on release 1.0's layout.

Sign-off command
----------------

The sign-off command ran on each configuration with 6 jobs and
``--record``, release 1.1's from 21:12 to 22:31 beside R28, and the
grade's from 22:06 to 23:08, since both beside R28 would not have fitted
the machine's memory. Neither ran through ``make signoff``, whose steps
were run one by one with the same targets.

Release 1.1 repaired::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      12 of 12 items passed, 7 s
    PASS  frozen       5 of 5 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS fibrolite_xbar_eco: 30 passed; not applicable: antenna, levels, faults, record

The grade repaired::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      6 of 6 items passed, 5 s
    PASS  frozen       3 of 3 items passed, 355 s
    PASS  slack        36 of 36 items passed, 675 s
    PASS  bench        16 of 16 items passed, 1316 s
    PASS  gatesim      24 of 24 items passed, 2057 s
    PASS  mutants      2 of 2 items passed, 2512 s
    PASS  clocks       16 of 16 items passed, 3670 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS fibrolite_xbar_1200: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 1.1 (R17)
     - 1.1 repaired (R29)
     - 1.2 (R27)
     - 1.2 repaired (R29)
   * - setup at SS
     - +16.8 ps
     - +15.9 ps (ingress input)
     - +11.7 ps
     - +19.9 ps (ingress input)
   * - hold at FF
     - +7.5 ps
     - +6.9 ps
     - +6.0 ps
     - +6.8 ps
   * - port skew at SS, clock slew at TT
     - 19.6, 27.9 ps
     - 18.6, 29.2 ps
     - 17.7, 28.8 ps
     - 17.2, 28.1 ps
   * - IR drop VDD, VSS
     - 1.00%, 1.89%
     - 1.00%, 1.85% (12.9 mV)
     - 1.25%, 1.70%
     - 1.21%, 1.76% (12.3 mV)
   * - synthesized cells
     - 86,712
     - 86,264
     - 87,104
     - 86,973
   * - cell area, um2
     - 16,831
     - 16,771
     - 16,952
     - 17,141
   * - power at TT, mW
     - 98.87
     - 99.27
     - 108.75
     - 109.36
   * - requests a ns
     - \-
     - \-
     - 9.74
     - 9.84
   * - SLVT share
     - 6.3%
     - 4.3%
     - 12.7%
     - 12.1%
   * - rtl group, points on random cycles
     - 1,173
     - 0
     - 1,123
     - 0

The rtl group is now a full proof on both layouts: every one of the
25,325 registers' next states is proved, where R17 and R27 left over 1,100
compare points to random cycles.

Own checks
----------

Release 1.1 repaired, 9 of 9: floorplan (utilization 48.8%), scan shift
16 of 16, reset X, SLVT 4.3% of 97,507 cells, SRAM clock 6.1 ps, layer RC
-3.8% and 18.8% on 5,928 nets, stage margins with no escape (199.0, 34.9
and -1.1 ps needed against 200, 60 and 10 written), view check 0 faults,
hold buffer report (1,481 on input ports, 1,079 at the SRAM pins, 1,004
on scan shift paths).

The grade repaired, 11 of 11: floorplan, scan shift 16 of 16, reset X,
SLVT 12.1% of 101,171 cells, SRAM clock 19.5 ps, layer RC -3.8% and 19.1%
on 6,270 nets, stage margins with no escape (115.6, 11.3 and 3.0 ps
needed against 220, 95 and 10), view check 0 faults, hold buffer report
(1,753 of 4,259 on input ports), endpoint classes with no failing
endpoint, and the four routed-layout bad cases caught.

The placement margin of release 1.1 is met by 1.0 ps only: one endpoint
needed 199.0 ps of the 200 written.

Unchecked
---------

* The layouts were built incrementally in one build folder, not from an
  empty one, and ``make signoff`` was not run as one command.
* The release run of the repaired parts was not made.
* Release 1.0's own configuration was not run on the repaired block
  layout, which is no release.
* SRAM paths, power and IR drop rest on the SRAM's typical-only views and
  are estimates. The deck sampled 94 of the 468 windows.
