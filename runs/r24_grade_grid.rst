R24 The grade's power grid below M9
===================================

At the grade's workload power the block's grid fails the static drop limit
on VSS. The sign-off command's power and ir groups ran on copies of release
1.1's routed layout (R20's build): as built, and with the grade's M8 change
drawn onto the copy by ``share_m8_with_ground`` of
``flow/grade_1200_grid.tcl``. M8 carries no signal wire, so the change
could be judged on the routed copy. The 833 ps runs used the grade's
configuration with a copy of release 1.1's source at 833 ps, so the power
is the grade's workload on release 1.1's netlist.

Cause
-----

The workload power rises from 98.87 mW at 909 ps to 105.96 mW at 833 ps,
and the VSS peak, at the clock buffer ``clkbuf_4_12__f_clk`` (15.93,
69.12) um between the west SRAM column and the west edge, from 13.25 to
14.21 mV::

    fail drop/VSS: 2.0303 % (at most 2), 14.2 mV at clkbuf_4_12__f_clk (15.93, 69.12)

The VSS bumps nearest the west edge stand at x = 50 um, while VDD has a
bump column over the SRAMs, so the west strip draws its VSS current along
M8 and M9 from further away than its VDD current.

Fix
---

West of x = 57.78 um, between the third VSS bump strap and the next VDD
strap, every M8 VSS strap is widened and every VDD strap narrowed by the
same amount about its centre line, so the 40 nm gap between them stays.
Rail straps go from 0.23 um to 0.32 um (VSS) and 0.14 um (VDD), the SRAM
bar straps from 0.344 um to 0.424 and 0.264 um. The via arrays to M9 are
drawn again for the new widths at the 0.114 um cut pitch, and a widened
strap stops 80 nm clear of any shape that it would come too close to.
1,294 straps of each net changed and 5,611 arrays were drawn again. VSS
M8 west of the line grows from 6,077 to 8,252 um2 and VDD M8 falls from
5,891 to 3,747 um2. The M9 straps, the ring and the feed points are the
block's, and no shape below M8 changes.

.. list-table:: Static drop on release 1.1's routed layout
   :header-rows: 1

   * - Grid
     - Period
     - Power
     - VDD
     - VSS
   * - block
     - 909 ps
     - 98.87 mW
     - 0.997%, 6.98 mV
     - 1.893%, 13.25 mV
   * - block
     - 833 ps
     - 105.96 mW
     - 1.062%, 7.44 mV
     - 2.030%, 14.21 mV (fails)
   * - grade
     - 909 ps
     - 98.87 mW
     - 1.125%, 7.88 mV
     - 1.616%, 11.31 mV
   * - grade
     - 833 ps
     - 105.96 mW
     - 1.198%, 8.39 mV
     - 1.735%, 12.14 mV

.. list-table:: Worst VSS drop at 833 ps by place (mV)
   :header-rows: 1

   * - Place
     - Block grid
     - Grade grid
     - Change
   * - west strip
     - 14.21
     - 12.14
     - -14.6%
   * - SRAM halos
     - 12.51
     - 10.46
     - -16.4%
   * - inside the SRAMs
     - 12.68
     - 10.84
     - -14.5%
   * - between the SRAM columns
     - 12.90
     - 11.10
     - -14.0%

VDD gives up 0.95 mV and stays at 1.2%. The drc group passed on a GDS
merged from the changed copy (0 markers in 258 rules, the GDS equal to the
database), and the grid group found every shape connected. Release 1.0's
netlist laid out again with the change gave components, pins and signal
nets equal to release 1.0's DEF byte for byte, so the change takes no
track.

A second change was tried and left out: one more M2 to M8 VSS stack under
each VDD strap west of x = 45.63 um (1,740 stacks) took VSS at 833 ps to
11.19 mV, but cost global route 2,311 M4 and 5,283 M6 resources, and on a
layout of release 1.0's netlist overflow rose from 82 to 99 gcell edges and
the worst setup slack fell from +10.5 to +4.0 ps.

Unchecked
---------

- The deck ran on 94 of the die's 468 windows, 32 of them over the changed
  area. The M8 wide-metal spacing rules are among those that stock blocks
  break and that the command does not judge. Their marker counts moved
  little (M8.S.8 from 818 to 481, S.6 from 1,202 to 1,199, S.3 from 100 to
  105).
- The grade places its cells anew, so its own peaks lie elsewhere. Its own
  figure is the ir group of run R25.
