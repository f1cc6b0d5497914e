R05 First clock tree, route and GDS
===================================

The clock-tree, routing and finishing stages ran after the placement of run
R03's flow on the same RTL, with 8 threads: the tree for ``clk`` and
``mgmt_clk`` with the SRAM clock pins taken off the net for the build and
hung on a root buffer of their own after it, the SDC read again once the
tree was built, setup and hold repair at the slow and fast corners, global
route with a quarter of each layer kept back, repair at global route,
detailed route on M1 to M7, fill and the GDS merge. Timing is the stages'
own, with estimated and then extracted parasitics, in both modes at both
corners. The sign-off command then judged this layout with ``--only
slack,electrical,clocks,routing,placement,macros,grid``: all seven groups
passed (SIGNOFF PARTIAL, since the other groups were not run). It gave
setup +23.2 ps at SS and hold +7.1 ps at FF, clock skew 35.9 ps, clock slew
26.9 ps at TT, port skew 19.1 ps and no router violation. The clocks group
alone took 2.6 hours, so it cannot join CI.

.. list-table:: Slack by stage (ps)
   :header-rows: 1

   * - Stage
     - Setup, func SS
     - Hold, func SS
     - Setup, func FF
     - Hold, func FF
   * - placement (ideal clocks)
     - -5.8
     - +17.6
     - \-
     - \-
   * - clock tree
     - +18.6
     - +22.4
     - +214.9
     - +5.6
   * - global route
     - +12.9
     - +21.7
     - +217.2
     - +1.2
   * - detailed route
     - +19.2
     - +21.7
     - +208.5
     - +7.0
   * - final
     - +19.1
     - +21.7
     - +208.5
     - +7.0

The shift mode has more than 500 ps of setup slack at both corners and the
same hold slack as the functional mode. The final worst setup path runs
from a token bucket's spend register to a queue's head slice, which is the
allocator loop::

    u_allocator.g_port[2].g_bucket[0].u_bucket.spent
      -> g_port[6].u_queue.head_slice_of[6][6]        19.1 ps (MET)

Global route used 17.5% of the tracks, 25.6% at most on M4, with six gcells
over capacity in the final report (five on M6), which the detailed router
cleared: it ended with no violation and no slew, capacitance or fanout
violation. The final DRC report of the router holds one marker, an M2
end-of-line keep-out of the VSS rail at the north-west corner of the
keep-out (84.33, 50.76 um), which is left for the next run.

Not checked here: drc and lvs, power and IR drop, equivalence of the final
netlist and the scan shift on the routed netlist. The stages' own skew
report names the monitor's snapshot clock gate, whose clock pin is reached
about 130 ps before the registers around it, as the widest pair.
