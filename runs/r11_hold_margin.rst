R11 Hold margin
===============

Run R10 missed hold at FF on the input registers of ports 6 and 7::

    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.00229 ns (at least 0), ingress7_request[6]
          to g_port[7].u_ingress.input_request[6]$_DFF_P_/D; 29 of 52140
          endpoints miss, by 0.03098 ns in all

An input's early arrival is the mean clock arrival at the registers, and
these registers sit on leaves that the tree reaches late, so their hold
window is the narrowest. The flow had read +5.4 ps there after its own
extraction, against -2.3 ps at sign-off, so its hold margin of 5 ps covered
less than the 7.7 ps by which the two differ. We raised the margin to 12 ps
(commit a6366c1) and ran the flow again from the same placement, which came
out identical, so only the hold repair differs. The sign-off command then
judged the new layout with ``--only slack,electrical,routing,placement``,
and all four groups passed (SIGNOFF PARTIAL, since the others were not run).

.. list-table:: R10 against R11 (sign-off command)
   :header-rows: 1

   * - Figure
     - R10 (hold margin 5 ps)
     - R11 (hold margin 12 ps)
   * - hold buffers, tree and global route
     - 6,180
     - 8,948
   * - placed cells, cell area
     - 102,642, 17,039 um2
     - 105,525, 17,217 um2
   * - setup, func SS
     - +7.1 ps
     - +14.0 ps
   * - hold, func FF
     - -2.3 ps, 29 endpoints
     - +2.3 ps
   * - hold, func SS
     - +17.0 ps
     - +32.0 ps
   * - wire length
     - 574 mm
     - 576 mm

The drc, ir and the other groups were not run on this layout, so the whole
run of R10 stands for them. The pending rows for hold stay until a whole run
confirms the fix.
