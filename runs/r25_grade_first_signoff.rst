R25 The grade's first whole sign-off run
========================================

The grade's settings of commit 0c1b90a (SLVT registers, port buffers out
of hold repair, input delay cells trimmed, repair to 10 ps, tree skew bound
of 15 ps, and the M8 grid of R24) were built by ``make grade-views`` with
8 threads in the main build folder, and the whole sign-off command ran on
the layout with 10 jobs (``make grade-signoff-command``). The layout
reached the same figures as trial 3 of R23 at global route (+22.3 ps) and
+16.6 ps after the detailed route by the flow's extraction.

The run ended early: after 66 minutes the build disk filled, and the
routing, drc, sdc, exceptions, constrained and clocks groups stopped with
an error on files that could not be written (``no space left on device``).
Those groups have no verdict from this run. Of the others::

    PASS  lock, design, size, placement, structure, grid, equiv, crossings,
          parasitics, electrical, slack, corners, macros, lvs, power, ir, rtl
    OPEN  bench        15 of 16 items passed
          fail run/test=core_reset: BENCH FAIL cycle 12146: snapshot of
          partition 3's misses at slice 1 reads 0
    ERROR coverage     run test=core_reset of fibrolite_xbar_tb does not pass
    ERROR mutants      with no mutant on, run test=core_reset ... does not pass
    FAIL  gatesim      22 of 24 items passed (core_reset on both netlists)
    FAIL  frozen       1 of 3 items passed
          fail pins: 661 changes: egress3_flit[52] (was M4 171.528 159.072
          171.612 159.096, is M4 171.528 159.456 171.612 159.48) ...
          fail pin_order: 582 changes
    FAIL  rebuilt      views/eco/fibrolite_xbar.lef differs from
          build/grade/views/fibrolite_xbar.lef; no views/grade/ committed yet
    N/A   antenna      the kit has no antenna rules

.. list-table:: Sign-off figures of the layout
   :header-rows: 1

   * - Figure
     - R25
   * - setup, func, SS / TT / FF
     - +19.8 / +114.0 / +164.5 ps
   * - hold, func, SS / TT / FF
     - +22.8 / +12.6 / +7.1 ps
   * - static drop, VDD / VSS
     - 1.21%, 8.49 mV / 1.68%, 11.7 mV
   * - rtl group
     - 1,096 of 77,433 compare points on random cycles

Causes and fixes
----------------

- Pins. The pin placer places the pins from the netlist, in port order on
  each edge. With the grade's own netlist it put 661 of the 1,169 signal
  pins elsewhere on their edges than in release 1.1, so the grade was no
  drop-in. The grade now places every signal pin as release 1.1's
  committed abstract (``views/eco/fibrolite_xbar.lef``) gives it, before
  global placement (commit 1a715b5), and its LEF is built anew from that
  layout in run R26.
- The core reset run. The failure is the locked testbench's and is listed
  in ``tb/pending`` with coverage, mutants and the gate-level core reset
  runs, which need it (see the design review, section on release 1.2).
- The disk. The build folders of the trials, two release builds and the
  sign-off outputs filled the disk. Older build folders were removed
  before R26.

Unchecked
---------

- The groups that the full disk stopped were not judged on this layout.
- The VSS figure is the grade's own, 1.68% against 1.73% for release
  1.1's layout with the same grid (R24).
