Runs
====

One row for each run that decided something. Slack is at the slow corner in
ps, hold at the corner named, area is standard-cell and SRAM area from
synthesis or placement in um2. A dash is a figure that the stage does not
give.

``runs/signoff.csv`` holds the figures of ``fibrolite_xbar`` (release
1.0), which R17 wrote with the same values as R15, of
``fibrolite_xbar_eco`` and ``fibrolite_xbar_1200``, releases 1.1 and 1.2
with the token bucket repair, written by R31. Releases 1.1 and 1.2 as
released were
recorded by R17 and R27, and their rows stand in the file at commits
37a9d56 and 21318b7. The sign-off command
writes it when run with ``--record``, and compares later runs with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - R01
     - before 1ef19ca
     - synthesis
     - +5 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 15,405
     - first synthesis, ``EGRESS_DEPTH``
   * - R02
     - before 1ef19ca
     - placement
     - -31 at 0.80
     - \-
     - \-
     - \-
     - \-
     - \-
     - placement density
   * - R03
     - 1ef19ca
     - placement
     - -5.8
     - -5.8
     - +17.6 (SS)
     - \-
     - \-
     - 17,960
     - placed timing and the allocator loop
   * - R04
     - f4a6d85
     - function checks and CI
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - bench, coverage and mutants under the sign-off command
   * - R05
     - see record
     - GDS
     - +19.1
     - 0
     - +7.0 (FF)
     - 6 gcells
     - 1
     - 18,765
     - first clock tree, route and GDS
   * - R06
     - 0c234ce
     - whole sign-off run
     - +23.2
     - 0
     - +7.1 (FF)
     - 0
     - 77 (V6 in the SRAM grid)
     - 18,593
     - first whole sign-off run
   * - R07
     - e99bf02
     - sign-off slack check
     - +25.3
     - 0
     - \-
     - \-
     - \-
     - \-
     - layer RC table and stage margins
   * - R08
     - 9584ffe
     - sign-off trial, grid, power, IR, routing
     - -2.1 (flow)
     - \-
     - \-
     - 103 edges with free tracks
     - 0 (router)
     - \-
     - static drop with a bump feed, M8 straps
   * - R09
     - 0243d33
     - whole sign-off run
     - +9.9
     - 0
     - +4.8 (FF)
     - 0
     - 49 (V6 in the SRAM grid)
     - 19,326
     - RTL freeze
   * - R10
     - 9584ffe
     - whole sign-off run
     - +7.1
     - 0
     - -2.3 (FF)
     - 87 edges with free tracks
     - 425 (V6 in the SRAM grid)
     - 19,286
     - M8 grid and bump feed
   * - R11
     - a6366c1
     - sign-off slack, electrical, routing, placement
     - +14.0
     - 0
     - +2.3 (FF)
     - \-
     - 0 (router)
     - 19,464
     - hold margin
   * - R12
     - 08313e4
     - sign-off slack
     - +12.5
     - 0
     - +5.0 (FF)
     - \-
     - 0 (router)
     - 19,273
     - port reference, scan order, SRAM clocks
   * - R13
     - 1a00052
     - whole sign-off run, SIGNOFF FAIL
     - +15.4
     - 0
     - +7.5 (FF)
     - \-
     - 0
     - 19,072
     - closing run
   * - R14
     - 932cf9b
     - sign-off electrical, slack, ir, routing, drc
     - +16.8
     - 0
     - +7.5 (FF)
     - \-
     - 0
     - \-
     - scan enable slew
   * - R15
     - 3b6a9e5
     - whole sign-off run, SIGNOFF PASS
     - +16.8
     - 0
     - +7.5 (FF)
     - \-
     - 0
     - 19,073
     - closing run and release run
   * - R16
     - 970caf7
     - ECO of release 1.1 on R15's database, sign-off groups without
       bench, decks, power and clocks
     - +16.8
     - 0
     - +7.5 (FF)
     - \-
     - 0 (router)
     - 19,078
     - trial of the revision ECO
   * - R17
     - 0f898bc
     - whole sign-off run of both releases, SIGNOFF PASS for each
     - +16.8
     - 0
     - +7.5 (FF)
     - \-
     - 0
     - 19,078
     - closing run of release 1.1
   * - R18
     - 970caf7
     - revision 0x0102 in metal on the ECO layout, sign-off frozen and lvs,
       then frozen, lvs, routing, rtl and drc in R17's build
     - +10.5 (flow)
     - 0
     - +7.6 (FF, flow)
     - \-
     - 0 (router)
     - 19,078
     - revision changed in metal alone, not released
   * - R19
     - b25b553
     - R13's layout built again, ingress paths timed on both layouts
     - +8.6 (flow)
     - 0
     - \-
     - \-
     - \-
     - \-
     - cause of the ingress slack fall from R13 to R15
   * - R20
     - aad34c4
     - both layouts built afresh, release run of the ECO configuration,
       SIGNOFF PASS
     - +16.8
     - 0
     - +7.5 (FF)
     - \-
     - 0
     - 19,078
     - release bars of release 1.1
   * - R21
     - f8d8084
     - release 1.1's routed layout (R20) timed at 833 ps at every corner
     - -59.4
     - -33,955
     - +7.4 (FF)
     - \-
     - \-
     - \-
     - where the grade's time goes, by class of endpoint
   * - R22
     - f8d8084
     - the grade laid out with the block's settings, sign-off slack,
       clocks and electrical groups
     - +9.6
     - 0
     - +7.3 (FF)
     - 37 gcell edges, 2 tracks at most
     - 0 (router)
     - 19,389
     - what the period alone gives, port buffers taken as delay cells
   * - R23
     - R22's placement, trial settings
     - the grade's settings in three trials to global route, trial 2 to
       sign-off slack
     - +18.8 (trial 2)
     - 0
     - +6.5 (FF, trial 2)
     - 36 gcell edges on M6, 1 track (trial 2)
     - 0 (router)
     - 19,409 (trial 2)
     - SLVT registers, port buffers out of hold repair, repair aim, tree
       skew bound
   * - R24
     - 0c1b90a
     - power and ir groups on copies of release 1.1's layout, with and
       without the grade's M8 change, drc on the changed copy
     - \-
     - \-
     - \-
     - \-
     - 0 (deck, 94 windows)
     - \-
     - the grade's grid below M9, VSS 2.03% to 1.73% at 833 ps
   * - R25
     - 0c1b90a
     - the grade's whole sign-off run, stopped early by a full disk
     - +19.8
     - 0
     - +7.1 (FF)
     - \-
     - \-
     - 19,533
     - the grade's pins moved by the pin placer, frozen pins failed
   * - R26
     - 1a715b5
     - the grade with release 1.1's pins, whole sign-off run, own checks
     - +11.7
     - 0
     - +6.0 (FF)
     - 52 gcell edges, 2 tracks at most
     - 0 (router and deck)
     - 19,374
     - the grade's layout, views and stage margins
   * - R27
     - a568105
     - closing run of release 1.2, both sign-off configurations and own
       checks
     - +11.7
     - 0
     - +6.0 (FF)
     - \-
     - 0 (router and deck)
     - 19,374
     - release 1.2's closing run, SIGNOFF PASS for both parts
   * - R28
     - 21318b7
     - release run of release 1.2 on R27's layouts
     - +11.7
     - 0
     - +6.0 (FF)
     - \-
     - 0 (router and deck)
     - 19,374
     - release 1.2's release bars, SIGNOFF PASS with the record
   * - R29
     - f8af70a
     - repaired releases 1.1 and 1.2, both sign-off configurations and own
       checks
     - +15.9 (1.1), +19.9 (1.2)
     - 0
     - +6.9, +6.8 (FF)
     - \-
     - 0 (router and deck)
     - \-
     - the credit repair and the kit's hold buffer, SIGNOFF PASS for both
   * - R30
     - ac657c2
     - release runs of the repaired releases 1.1 and 1.2 on R29's layouts
     - +15.9 (1.1), +19.9 (1.2)
     - 0
     - +6.9, +6.8 (FF)
     - \-
     - 0 (router and deck)
     - \-
     - the repaired parts' release bars, SIGNOFF PASS with the record
   * - R31
     - 5fe8870 to 4d64700
     - releases 1.1 and 1.2 with the token bucket repair, both sign-off
       configurations and own checks
     - +14.5 (1.1), +12.9 (1.2)
     - 0
     - +6.7, +6.3 (FF)
     - \-
     - 0 (router and deck)
     - \-
     - the token bucket repair; release 1.1 failed its goal of 64 rerouted
       nets with 65 until the ECO kept off wired fill, then SIGNOFF PASS
       for both
   * - R32
     - 305478b, e445961
     - release runs of releases 1.1 and 1.2 with the token bucket repair on
       R31's layouts
     - +14.5 (1.1), +12.9 (1.2)
     - 0
     - +6.7, +6.3 (FF)
     - \-
     - 0 (router and deck)
     - \-
     - the release bars, SIGNOFF PASS with the record for both
