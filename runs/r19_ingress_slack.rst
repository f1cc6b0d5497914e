R19 The ingress setup slack of R13 against R15
==============================================

The worst setup slack of an ingress input at SS fell from +39.7 ps in the
closing run R13 to +29.8 ps in the closing run R15, and R15's record left the
cause open. R19 rebuilt R13's layout from commit b25b553 in a build folder of
its own (``make gds``, 8 threads, about 18 minutes, 2,863 hold buffers as in
R13's record) and timed the ingress paths of both layouts the same way: one
session at SS per layout, ``constraints/func.sdc``, and each layout's own
extraction by the flow (``6_final.spef``). R13's sign-off extraction no
longer exists, so the sign-off figure of R13 was not reproduced. The timer of
the sign-off command, given R15's DEF and the sign-off command's SS
parasitics, gave +29.8 ps on the same path, as R15 did.

Cause
-----

Both layouts have the same synthesis netlist, placement and clock tree
(``2_place.def`` and ``3_cts.def`` are byte for byte the same). The worst
endpoint is ``g_port[6].u_ingress.input_partition[0]`` on both, fed by
``ingress6_request[11]`` and ``[13]``. The hold repair at global route made a
different choice on its port buffers:

- In R13 the port buffers ``input4731`` and ``input4733`` stay ``BUFx3`` and
  a separate ``HB1xp67`` follows each.
- In R15 the hold repair swapped the port buffers themselves to ``HB1xp67``.
  That weak cell drives the 31 um wire from the west edge to the input strip
  beside the SRAM column at 111 ps of slew, so the next hold buffer is slower
  too.

On the rising edge of ``ingress6_request[11]`` the port buffer and the next
cell take 129.4 ps in R13 and 153.0 ps in R15, 23.6 ps more, which made that
edge the worst of the endpoint. The wire, the capture register's place, its
clock arrival and the port reference moved by under 1 ps or 2 um.

The only layout step that differs between the two builds is the scan enable
repair at global route that commit 932cf9b added for run R14. It sizes 2
cells, adds 5 buffers and routes again, which changes the estimates that the
hold repair works from a few lines later. The hold repair then added 1,021
buffers instead of 998 and sized about 28 of the port buffers differently,
these two among them. No scan enable cell lies on an ingress path. The global
routes of these nets were not compared, and the hold repair was not run again
on R15's estimates, so this link rests on the two builds being the same up to
that step.

.. list-table:: Worst ingress endpoint, SS, each layout's flow extraction
   :header-rows: 1

   * - Figure
     - R13
     - R15
   * - worst ingress slack, sign-off
     - +39.7 ps (record)
     - +29.8 ps
   * - worst ingress slack, flow extraction
     - +36.2 ps (``[13]``, falling)
     - +27.3 ps (``[11]``, rising)
   * - port to D, ``[11]`` rising
     - 257.2 ps
     - 281.6 ps
   * - port buffer of ``[11]``
     - ``BUFx3``, 33.3 ps, then ``HB1xp67``
     - ``HB1xp67``, 70.3 ps, 111 ps slew
   * - clock at the capture register, late
     - 293.7 ps
     - 294.2 ps
   * - mean clock arrival, the budgets' base
     - 283.9 ps
     - 284.0 ps
   * - hold buffers in the block
     - 2,863
     - 2,888

The port path still meets its budget with 29.8 ps to spare, so
nothing was changed. A hold repair that could not take a port buffer as its
delay cell would keep the port's drive, and is a choice for a next layout,
not for release 1.0's frozen flow. Hold at FF on these ports was not timed
again here, since sign-off passed it on both runs.
