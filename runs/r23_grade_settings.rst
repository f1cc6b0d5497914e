R23 The grade's settings, judged at global route
================================================

Three trials of ``flow/grade_1200.tcl`` ran from R22's placement, which the
settings below do not change. Trial 1 ran every stage through global route
with 4 threads in a build folder of its own, and its built tree equals
R22's. Trials 2 and 3 started from trial 1's placement and ran the clock
tree and both routes by hand, with 8 and 6 threads. Each idea was judged at
global route, and trial 2 was carried through the detailed route and the
sign-off command's slack, clocks and electrical groups.

Causes and fixes
----------------

- Registers. R22's repair left the flip-flops RVT. Once the tree is built,
  the registers at either end of a path within the clock tree margin of
  60 ps now take SLVT. Trial 1 split them into SLVT below 0 ps and LVT up
  to 60 ps (1,772 and 908 registers), and trial 2 took all of them to SLVT
  (2,907 registers, SLVT at 10.2% of cells after the swap).
- Port buffers. The layout's 1,161 port buffers, found by the names that
  placement gave them, are set dont-touch for hold repair alone, at the
  clock tree and at global route. No port buffer is a delay cell in trials
  2 and 3, against 371 in R22. Trial 1 found them by the port nets, which
  missed the 23 that a delay cell already stood in front of.
- Input delay cells. Before the repair at global route, a delay cell on a
  path from an input port is taken out where the hold margin holds at
  every fast scene without it. This took out 95 of 897 in trial 1 and 90
  of 915 in trial 2. The others are needed, so the input paths stay the
  first class after the repair.
- Repair aim. Trial 2 repairs setup to 10 ps, the global route stage
  margin, at the clock tree and at global route. The hold repair that
  follows it at the clock tree still takes the input paths back to
  +1.5 ps, but global route then ends at +19.4 ps.
- Tree skew. Trial 3 lowers the tree's bound from 30 to 15 ps. The tree
  then has 12.6 ps of skew (62.1 ps apart as timed, against 73.4), the
  built tree's worst slack rises from -83.5 to -43.5 ps and its insertion
  delay from 272 to 302 ps to 304 to 317 ps.

.. list-table:: Setup at SS and hold at FF in the functional mode (ps)
   :header-rows: 1

   * - Stage
     - R22
     - trial 1
     - trial 2
     - trial 3
   * - clock tree, repaired
     - +2.0 / +6.8
     - +1.7 / +6.1
     - +1.5 / +6.0
     - +0.7 / +6.3
   * - global route, repaired
     - +12.9 / +7.3
     - +9.8 / +7.0
     - +19.4 / +6.5
     - +22.3 / +7.2
   * - detailed route (flow)
     - +0.6 / +7.4
     - \-
     - +11.5 / +6.7
     - +16.6 / +7.2
   * - sign-off
     - +9.6 / +7.3
     - \-
     - +18.8 / +6.5
     - \-
   * - SLVT share, routed
     - 8.2%
     - \-
     - 12.3%
     - 11.7%
   * - hold buffers, routed
     - 3,266
     - \-
     - 3,658
     - 3,766

Trial 2's slack and electrical groups passed (36 of 36 and 13 of 13). The
grade's settings keep all of trial 3: SLVT registers within 60 ps, the port
buffers out of hold repair, the input delay cells taken out where they are
not needed, repair to 10 ps, and the tree's bound of 15 ps.

The allocator loop is not among the ten worst paths at global route in any
trial. With the launching registers on SLVT the tree was not changed
further for it: in R21 its launch and capture already had the same depth,
five buffers each.

Unchecked
---------

- The clocks group of trial 2 stopped with an error when the build disk
  filled during R25, so it has no result.
- Trials 2 and 3 ran with other thread counts than the closing flow's 8,
  from a placement made with 4, so their figures need not repeat.
