R08 Static drop with a bump feed
================================

The sign-off command feeds each supply over the block's pins unless it is
given feed points. Our pins are the whole M9 straps, so the first whole run
(R06) was in effect fed along every strap and read 1.47%. The chip feeds the
block from bumps, so we gave the command a bump array as ``power.sources``:
a bump every 50 um for each rail, VSS offset from VDD by half a pitch in
both directions, and a 16 um pad that feeds every M9 strap of its net under
it (``scripts/feed_points.py`` writes the points from the routed DEF).

On the layout of R06 (commit 0c234ce) the command then reported::

    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 4.7951 % (at most 2), 33.6 mV at
          g_port[1].u_queue.u_sram.u_macro (33.6, 204.864)
          fail drop/VSS: 50.079 % (at most 2), 351 mV at
          g_port[7].u_ingress.arrival_request[47]$_DFF_P_ (26.595, 22.14)

The grid had only vertical M9 straps above the rails. A strap that no bump
covers gets its current through the M1 and M2 rails, and the SRAM columns
cut those rails, so the strip west of the SRAMs (x < 40 um) was fed almost
only through the ring. The drop map showed 265 to 351 mV on VSS there and
under 20 mV east of x = 60 um.

The fix needs lateral M8 straps. The grid generator stops with PDN-0178
("Remaining channel") and PDN-0179 as soon as the core grid has an M8 strap
layer, with or without an M2 to M8 connection, because its rail stacks do
not pass an M8 strap layer. The M8 straps are therefore drawn by the grid
script after the generator:

- an M8 strap on every rail (0.23 um) and on every SRAM supply bar
  (0.344 um), each covering the M8 pads of its own stacks and cut around
  every other M8 shape, with via arrays (0.114 um cut pitch) where it
  crosses an M9 strap of its net
- M9 straps 1.7 um wide instead of 1.2, the widest that keeps the 1 um
  wide-metal spacing at a pitch of 5.4 um
- six cut columns in each SRAM stack, four more V5 cuts beside the kit's
  single one, and one more stack on each bar at the middle of its macro,
  where the solver draws the bar's current
- rail straps brought up to the macro edge, or bar straps run through the
  halo, so that the two strap patterns join over the SRAM columns

.. list-table:: Static drop with the bump feed, sign-off command (``--only grid,power,ir,routing``)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M9 straps only (layout of R06)
     - 4.80%, 33.6 mV
     - 50.1%, 351 mV
   * - with the M8 straps (frozen RTL)
     - 1.57%, 11.0 mV
     - 2.27%, 15.9 mV at (1.30, 48.06)

VSS still misses 2% at the west edge. The grid generator drops the first
VSS strap (x = 2.43 um), because a strap 1 um or wider must stand 1 um off
the ring. A narrower first strap, or an offset that moves the straps 0.65
um east, were tried and not kept: the offset broke the added SRAM stack
cuts, which then floated (PSM-0069), and the narrow strap made the
generator drop the first VDD strap instead.

The wider straps close M7 under them, since the generator draws the M6 and
M7 pads of each rail stack as wide as the strap. Against a build of the
same frozen RTL with the old grid, global route had 103 gcell edges over
their adjusted capacity instead of 17 (all with free tracks), the wire grew
0.2%, and the flow's final setup slack went from +0.6 to -2.1 ps. The
router's checker does not judge spacing between supply shapes, so the new
shapes were left to the DRC deck of the next whole run (R10). The second
trial used the grid of commit 9584ffe without the keep-out row change of
commit f0d3f16.
