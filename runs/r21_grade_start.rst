R21 Release 1.1's layout timed at 833 ps
=========================================

The 1.2 GHz grade starts from this figure: release 1.1's routed ECO layout,
as rebuilt in run R20, timed at the grade's period before any change. Each
corner was timed in a session of its own with
``scripts/classify_endpoints.tcl`` (``make grade-start-classes`` does the
same in a build folder), from the sign-off command's own extraction of that
layout (R20's ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``), with the
grade's copy of both modes' constraints (``make grade-source``: the core
period and the one-period bounds at 833 ps). Every failing endpoint is put
in the class of its worst path.

The same script at 909 ps read +16.6 ps of setup at SS and +7.4 ps of hold
at FF, where R20's sign-off run read +16.8 and +7.5, so its figures at
833 ps stand for the sign-off command's.

Where the time goes
-------------------

Setup at SS in the functional mode fails on 1,613 endpoints. Every other
check passes at every corner: setup at TT (+70.3 ps) and FF (+132.7 ps),
shift setup (+456.8 ps at SS), and hold in both modes (+26.4 ps at SS,
+12.9 at TT, +7.4 at FF), which the period does not move.

.. list-table:: Failing setup endpoints at SS, 833 ps, by class
   :header-rows: 1

   * - Class
     - Endpoints
     - WNS (ps)
     - TNS (ps)
   * - allocator loop
     - 983
     - -59.4
     - -18,170.0
   * - ingress inputs
     - 10
     - -46.1
     - -192.1
   * - egress and report ports
     - 0
     - \-
     - 0
   * - SRAM paths
     - 0
     - \-
     - 0
   * - other register paths
     - 620
     - -56.9
     - -15,592.7
   * - all
     - 1,613
     - -59.4
     - -33,954.6

Of the other register paths, 495 start and end in the credit managers
(``g_port[*].u_ingress.u_credit``, -56.9 ps), 23 end in the slice hash
(-54.4 ps), and the rest are spread over the queues, the monitor, the
management port and the egress ports. The plan did not name the credit
managers, and they are the second class by total.

Clocks of the worst paths
-------------------------

::

    allocator loop: -59.4 ps, u_allocator.g_slice[0].space[2] to g_port[4].u_queue.head_slice_of[1][3]
      launch    306.1 ps, 5 levels (5 buffers, 0 ICG)
      capture   252.9 ps, 5 levels (5 buffers, 0 ICG), common path credit 9.3 ps
    ingress inputs: -46.1 ps, ingress6_request[11] to g_port[6].u_ingress.input_partition[0]
      launch    307.7 ps at the port reference u_monitor.g_counter[6].count[5], 6 levels (5 buffers, 1 ICG)
      capture   257.7 ps, 5 levels (5 buffers, 0 ICG), common path credit 0.0 ps

The loop's launch and capture have the same depth here, five buffers each,
so the 53 ps between them is not an extra level. The two branches part at
the first buffer below the root. The capture side runs through three BUFx12
and two BUFx8, the launch side through a BUFx8 at the second level, and the
5% derates on the branches that they do not share make up about half of the
difference (review G2). The ingress paths count from the mean arrival, which
lies on a branch behind a clock gate, while the input registers sit on
ungated leaves 50 ps earlier as timed.

The loop's first cell is an SLVT flip-flop in this path, but most flip-flops
of the block are RVT (24,606 of 25,197 after the swap to scan flip-flops),
since synthesis maps them so and repair never resizes a register. An RVT
scan flip-flop takes about 99 ps from clock to output at SS, an SLVT one
about 52 ps.

Unchecked
---------

- The figures rest on the typical-only SRAM views, like every SRAM path of
  the block, but no SRAM path fails.
- The script classifies by the worst path of each endpoint. A class that
  only ever comes second at an endpoint is not counted.
