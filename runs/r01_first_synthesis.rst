R01 First synthesis and the egress depth
========================================

The first full-size synthesis ran on the RTL as integrated, at the slow
corner with LVT, RVT and SLVT cells, flat, with register names and polarity
kept. It gave 82,343 cells, 24,663 registers, 1,230 clock gates, the eight
SRAMs and 15,405 um2 of area. The layout estimate met 909 ps with 5 ps to
spare, while the ideal-clock report showed -632 ps on the free-slot and tail
nets of 128 to 151 loads, which placement buffers.

.. list-table:: Cells by unit (logic counted with the register it feeds)
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - request queues, 8, with the SRAMs
     - 39,510
     - 13,912
   * - monitor
     - 16,973
     - 4,451
   * - ingress ports, 8
     - 9,729
     - 2,008
   * - egress ports, 8, at depth 4
     - 6,359
     - 2,368
   * - allocator with 64 token buckets
     - 4,589
     - 496
   * - switch
     - 3,129
     - 848
   * - management port
     - 1,308
     - 57
   * - configuration
     - 724
     - 519
   * - reset synchronizers and scan port buffers
     - 22
     - 4
   * - total
     - 82,343
     - 24,663

The count is 27% above the plan's 65,000 and far above the customer's
estimate of 45,000 to 55,000. Two units account for most of it:

* The queues hold 10,240 link flip-flops, plus 720 for the second entry of
  each list, which takes the 128:1 link read out of the one-cycle loop.
* The monitor holds 2,048 counter and 2,048 snapshot flip-flops with their
  saturating incrementers, about 17,000 cells against the 9,000 planned.

``EGRESS_DEPTH`` stays at 4. The grant-to-release loop is four cycles, so
4 is the smallest depth that carries a flit a cycle on every slice, and a
depth below the loop is never taken. A depth of 2 would save about 2,400
cells and halve the throughput.

The RTL that followed (best-effort credit windows, synchronizers without a
reset) gave 82,302 cells, 24,727 registers and 15,478 um2 at commit 1ef19ca
(run R03).
