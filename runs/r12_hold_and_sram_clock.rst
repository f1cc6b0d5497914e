R12 Port reference, scan order and SRAM clocks
==============================================

Run R10 missed hold at FF by 2.3 ps on 29 input registers of ports 6 and 7,
where the flow had read +5.4 ps. Run R11 hid the miss with a hold margin of
12 ps, for 8,948 hold buffers. We looked for the cause on the layouts of
both runs, timing each endpoint in the flow's own session and in a session
like sign-off's, one corner loaded and sign-off's extraction read.

The difference came from the port reference. The port budgets count from
the register nearest the mean clock arrival. The flow chose that register
while reading the constraints, before any wire was annotated, and one
register for both corners. On the layout of R10 it was
``g_port[7].u_queue.g_row[38].link[0]``, which arrives at 166.3 ps at FF
once the wires are there, against a mean of 158.8 ps. Every input path
therefore launched 7.5 ps later in the flow than at sign-off, and every
output path was held to a reference 7.5 ps late. The rest of the
difference, 1.8 ps on the worst endpoint, is the two extractions.

Commit 08313e4 gives each corner a mode of its own, finds each corner's own
register once the wires are estimated or extracted, and sets the hold
margin from what is left (plan, section "Clock tree and hold"):

.. list-table:: Flow hold against sign-off's, endpoints within 15 ps of failing, reference corrected
   :header-rows: 1

   * - Layout
     - Endpoints
     - Largest difference
     - 99th percentile
     - Median, all endpoints
   * - R10
     - 5,711
     - 3.9 ps
     - 2.0 ps
     - 0.5 ps
   * - R11
     - 3,267
     - 2.9 ps
     - 1.9 ps
     - 0.5 ps

The hold buffers were put in classes by the worst hold path through each
(``make report-hold``). On R11, 7,281 of 8,948 sat on scan shift paths: the
chains were stitched by location before the tree existed, and 16,694 shift
steps joined registers on different clock nets. The same commit reorders
each chain after the tree to take one clock net's flip-flops together
(2,798 steps between nets), and moves each SRAM clock pin onto a buffer of
its own, chosen by arrival.

R12 is the flow of that commit from the placement of R10 and R11 (the
placement is unchanged by it), with the clock-tree stage of an earlier state
of the commit in which each SRAM still had one buffer for both pins. The
sign-off command judged it with ``--only slack``::

    FAIL  slack        36 of 38 items passed, 483 s
          fail pending/hold/func/FF: nothing fails under the pending row
          fibrolite_xbar:slack:hold/func/FF: remove the row
    figures: period_ns=0.909 setup_slack_ns=0.012506 hold_slack_ns=0.004987

Every setup and hold item passed, and the two hold rows left the pending
list.

.. list-table:: R11 against R12
   :header-rows: 1

   * - Figure
     - R11 (margin 12 ps)
     - R12 (margin 6 ps)
   * - hold buffers, area
     - 8,948, 539.1 um2
     - 3,222, 203.3 um2
   * - of which on input ports
     - 818
     - 1,261
   * - of which on scan shift paths
     - 7,281
     - 1,073
   * - of which register to register
     - 848
     - 888
   * - placed cells without taps and fill (DEF count)
     - 105,533
     - 99,745
   * - setup, func SS
     - +14.0 ps
     - +12.5 ps
   * - hold, func FF
     - +2.3 ps
     - +5.0 ps
   * - hold, func SS
     - +32.0 ps
     - +26.7 ps

The input-port class grew, because the flow now sees the true hold at the
ports. The input registers sit on leaves that the tree reaches about 20 ps
after the mean (median skew 20.5 ps in the report), and each needs about
that much delay behind its port buffer. It is now the largest class, and
the only one whose skew comes from the port budget rather than the tree.

The SRAM clock choice was tried on two placements at the clock-tree stage,
that of R10 and that of R09, whose floorplan had the earlier grid:

.. list-table:: SRAM clock pins against their registers' mean, slow corner, after the tree (ps)
   :header-rows: 1

   * - Placement
     - On the parent of the nearest leaf, one buffer for each pin
     - Chosen by arrival and drive
   * - R10
     - +2.7 to +12.7
     - -1.5 to +2.4
   * - R09
     - +4.7 to +36.1
     - -0.7 to +8.0

Not run on R12: every group but slack, and the project's own checks. The
drc, ir and other groups are judged by the closing run.
