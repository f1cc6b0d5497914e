R22 The grade's first layout, with the block's settings
=======================================================

The grade's copy was synthesized and laid out anew at 833 ps with the
block's own settings and an empty ``flow/grade_1200.tcl`` (commit f8d8084's
stages, 8 threads, ``make grade-groute`` and then the detailed route, finish
and GDS stages by hand in ``build/grade``). It shows what the grade gets
from the period alone, before any setting of its own. The sign-off command
then ran its slack, clocks and electrical groups on the layout, with
6 jobs.

Synthesis gave 87,112 cells. Every stage met its route entry, and the
detailed route left no marker.

.. list-table:: Setup at SS and hold at FF in the functional mode (ps)
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
   * - placement (ideal clocks)
     - -8.6
     - \-
   * - clock tree, built
     - -83.5 (TNS -66,808)
     - -37.6
   * - clock tree, repaired
     - +2.0
     - +6.8
   * - global route, repaired
     - +12.9
     - +7.3
   * - detailed route (flow's extraction)
     - +0.6
     - +7.4
   * - sign-off
     - +9.6
     - +7.3

The slack and electrical groups passed (36 of 36 and 13 of 13). Hold at TT
read +13.0 ps.

What the block's settings do at 833 ps
--------------------------------------

- Repair took 30,439 cells to other threshold voltages but no register.
  24,606 of the 25,197 flip-flops stay RVT, as synthesis mapped them, so
  the clock to output of a launching register is about 99 ps at SS where an
  SLVT one takes 52 to 59 ps. The final SLVT share is 8.2%.
- Hold repair took 371 of the 1,161 port buffers as delay cells (309
  ``HB2xp67`` and 62 ``HB1xp67``) and sized 664 others down to ``BUFx3``
  RVT. This is the fault of run R19, now on a third of the ports.
- The worst path after the tree is an ingress input with two delay cells,
  one beside the port buffer and one at the register, 102 ps at SS
  together::

      ingress0_request[12] (in)                       806.8
      hold16325/Y (HB2xp67_ASAP7_75t_R)        54.9    861.8
      input5436/Y (BUFx4_ASAP7_75t_L)          39.1    900.9
      _097414_/Y (INVx1_ASAP7_75t_R)           29.1    930.0
      _097953_/Y (AND3x1_ASAP7_75t_R)          44.0    974.0
      hold14926/Y (HB2xp67_ASAP7_75t_R)        47.0   1021.0
      slack (MET)                                        2.0

  At FF the same path has 48.1 ps of hold to spare with them and about
  8 ps without them.
- The tree's skew is 29.5 ps by the tree builder and 73.4 ps apart at the
  registers as timed with the derates (CTS-0928). The input registers sit
  on ungated leaves about 20 ps before the mean arrival at SS and about
  3 ps after it at FF, without the derates. The mean lies later at SS
  because the gated branches hold an RVT clock gate.

Unchecked
---------

- The clocks group, the long timing audit, was stopped unfinished to free
  the machine for the trials of R23.
- Power, IR drop, DRC and the other groups were not run on this layout.
