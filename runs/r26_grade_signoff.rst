R26 The grade with release 1.1's pins, whole sign-off run
=========================================================

The grade's settings of commit 1a715b5, which add the drop-in pins to
those of R25, were built with ``make grade-views`` and 8 threads in a build
folder of its own. The GDS merge and the views were then made by the same
commands by hand, because the disk had filled during the first merge and
the folder's floorplan stamp was lost with it. The whole sign-off command
ran on the layout with 14 jobs, and the project's own checks ran on the
same layout by the commands of the ``grade-check-*`` targets. The frozen
group ran again alone, with 2 jobs, because the first copy of release
1.1's DEF into the build folder had been cut short by the full disk
(``DEFPARS-6002: Incomplete def file``).

Sign-off
--------

::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  design, size, placement, structure, grid, macros, crossings,
          equiv, parasitics, electrical, slack (36 of 36), corners, lvs,
          power, ir, drc (0 markers, 94 of 468 windows), routing, rtl
    OPEN  bench        15 of 16 items passed
          fail run/test=core_reset: BENCH FAIL cycle 12146: snapshot of
          partition 3's misses at slice 1 reads 0
    OPEN  coverage     1 of 2 items passed (the core reset run)
    OPEN  mutants      0 of 1 items passed (the core reset run)
    OPEN  gatesim      22 of 24 items passed (core reset, both netlists)
    ERROR frozen       Incomplete def file ... eco/pnr/6_final.def
    PASS  frozen       3 of 3 items passed (run of its own, 300 s)

The timing audit of each mode, which gives the sdc, exceptions,
constrained and clocks groups, was still running after 75 minutes when this
record was written (it took about two hours in R20), so the run had not
given its verdict, and the goals, record and faults groups had not run.
The rtl group left 1,123 of 77,433 compare points to random cycles.

The bench, coverage, mutants and gate-level core reset items are the ones
listed in ``tb/pending``: the locked testbench's core reset run fails at
833 ps on the RTL and on both netlists alike (design review, section on
release 1.2).

.. list-table:: The grade against release 1.1's layout at 833 ps
   :header-rows: 1

   * - Figure
     - R21 (release 1.1 at 833 ps)
     - R25 (own pins)
     - R26 (release 1.1's pins)
   * - setup at SS, worst
     - -59.4 ps (allocator loop)
     - +19.8 ps
     - +11.7 ps (an ingress input)
   * - allocator loop
     - -59.4 ps
     - \-
     - +22.4 ps, common path credit 25.4 ps
   * - ingress inputs
     - -46.1 ps
     - \-
     - +11.6 ps
   * - credit managers
     - -56.9 ps
     - \-
     - met
   * - hold at FF
     - +7.4 ps
     - +7.1 ps
     - +6.0 ps
   * - static drop, VDD / VSS
     - VSS 2.03% (R24, release 1.1's grid)
     - 1.21% / 1.68%
     - 1.25% / 1.70% (11.9 mV)
   * - pins and pin order of release 1.1
     - \-
     - 661 and 582 changes
     - kept

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan check, routed DEF
     - pass
   * - scan shift of the routed netlist
     - 16 of 16 chains
   * - reset X
     - pass
   * - Vt mix
     - SLVT 12.7% (12,789 of 100,363 cells)
   * - SRAM clock arrival
     - 19.8 ps from the registers' mean, against 30
   * - layer RC, nets over 20 um
     - median -3.7%, nine in ten within 19.1% (6,341 nets)
   * - stage margins
     - needed 217.3, 94.8 and 1.4 ps, 0 escapes at global route
   * - view check
     - 0 faults, least arc margin 10.9 ps
   * - hold buffers
     - 3,646: 1,652 on input ports, 1,122 on scan shift, 850 at the SRAM
       pins
   * - endpoint classes at SS, TT and FF
     - no failing endpoint

The stage margins written for the grade (220, 95 and 10 ps, commit
3f99cc0) come from this run. The bad cases of the routed-layout checks
(``grade-check-routed-cases``) were not run on this layout.

Unchecked
---------

- The sdc, exceptions, constrained, clocks, goals and record groups had
  no result when this record was written, so the grade's port skew and
  clock slew and its throughput goal are not judged. The throughput by the
  run's figures is 8 / (0.833 - 0.0117) = 9.74 requests a ns.
- This is not the closing run: the layout was built outside ``make
  signoff``, release 1.1 was not judged beside it, and no record was
  written.
- The GDS and views were made by hand after the disk filled, by the same
  commands as the make targets.
- Power, IR drop and every SRAM path rest on the typical-only SRAM views.
