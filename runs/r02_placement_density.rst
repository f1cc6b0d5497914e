R02 Placement density
=====================

The first placements ran on an earlier netlist of the same RTL, with one
seed at each target density of global placement. Slack at the slow corner,
ideal clocks, 5% derates and 30 ps uncertainty:

.. list-table::
   :header-rows: 1

   * - Density
     - 0.50
     - 0.60
     - 0.75
     - 0.80
     - 0.85
     - 0.90
   * - WNS (ps)
     - -135
     - -48
     - -42
     - -31
     - -113
     - -39

We took 0.80. The spread between neighbouring densities is as large as the
trend, so one seed per point does not separate them, and the choice is
taken again from the paths and the congestion map at RTL freeze. At 0.50 the
loop's registers spread across the centre, and the long paths ran from the
queues to the allocator.
