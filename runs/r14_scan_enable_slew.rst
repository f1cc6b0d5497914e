R14 Slew on the scan enable network
===================================

The closing run R13 failed one group of the sign-off command, electrical,
on 23 clock-gate enables of the monitor::

    FAIL  electrical   11 of 13 items passed, 1243 s
          fail slew/func/SS: 23 pins over; worst
          u_monitor.g_counter[82].u_gate.u_icg/SE 0.3823 ns (at most 0.32)

Placement's design repair had rebuffered one branch of the scan enable tree
(``scan_enable_0_760``) with a ``BUFx2``, an ``INVx2`` and four ``INVx1``
cells, one of which drives 22 enables. The flow reported no slew violation
at any stage, because ``scan_en`` is held by case analysis in both modes and
the timer then gives its network no slew. Timed again with the case lifted,
the flow sees the same pins (410 ps on its own extraction, 46 violations in
the two modes).

Commit 932cf9b lifts the case for one design repair at global route, before
the usual repair, and reports the final limits both ways. The placement and
clock tree of R13 are unchanged by it, so R14 ran global route, detailed
route, finish and GDS again from R13's clock-tree database (commit 932cf9b,
8 threads). The flow saw 23 slew violations at global route with the case
lifted, and none after its repair or at the end. The sign-off command then
judged the new layout with ``--only electrical,slack,ir``::

    PASS  electrical   13 of 13 items passed, 913 s
    PASS  slack        36 of 36 items passed, 915 s
    PASS  ir           2 of 2 items passed, 1452 s
    figures: period_ns=0.909 setup_slack_ns=0.016844 hold_slack_ns=0.00754

.. list-table:: R13 against R14 (sign-off command)
   :header-rows: 1

   * - Figure
     - R13
     - R14
   * - slew over the limit, func and shift at SS
     - 23 pins, worst 382 ps against 320
     - none
   * - setup, func SS
     - +15.4 ps
     - +16.8 ps
   * - hold, func FF
     - +7.5 ps
     - +7.5 ps
   * - static drop, VDD and VSS
     - 1.00% and 1.89% (13.2 mV)
     - 1.00% and 1.89% (13.3 mV)

The routing and drc groups passed on it too (``--only drc,routing,antenna``,
antenna not applicable on this kit), with no deck marker in 94 windows,
and the view check passed on views built from it (0 faults). The committed
views are those of this layout, which commit 932cf9b and later build.

No whole run has been made of commit 932cf9b, so the electrical rows stay
in the pending list with this run named.
