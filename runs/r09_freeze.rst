R09 RTL freeze and its whole sign-off run
=========================================

RTL freeze is commit 0243d33. It carries the RTL of the review cases R15 to
R19 (commit 4aa281d), the testbench that covers them, the fitted layer RC
table of R07, and the outline solved from the freeze synthesis and fixed in
the settings (3,138 sites by 945 rows, a die of 171.61 x 257.31 um). The
flow was run from a clean build folder with 8 threads (about 6 minutes to
GDS) and the whole sign-off command with 4 jobs and ``--record`` (about 95
minutes).

The verdict was SIGNOFF FAIL with 27 groups passed and one failed::

    FAIL  drc          3 of 4 items passed, 4697 s
          fail rule/V6.S.1-2-3: 49 of 'Min. spacing between V6 : 45nm' at
          (29.10, 113.52) in fibrolite_xbar ... and 46 more
          note: the deck ran on 94 of the die's 468 windows

These are the V6 cuts of the SRAM stacks, 34 nm apart, as in R06. The grid
was not changed for this run. The crossing entry that failed in R06 is gone
and crossings passed.

.. list-table:: Slack by stage, func mode (ps)
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - placement (ideal clocks)
     - -31.2
     - +18.4
     - \-
     - \-
   * - clock tree
     - +21.2
     - +16.7
     - +207.2
     - +5.9
   * - global route
     - +8.9
     - +21.9
     - +205.9
     - +7.3
   * - detailed route
     - +0.6
     - +14.7
     - +206.6
     - +4.9
   * - sign-off
     - +9.9
     - +14.9
     - +202.6
     - +4.8

The placed allocator loop had -2.8 ps (``fetch_slot`` to ``fetch_slot`` in
port 2's queue) against +8.0 ps in R03, before the clock tree and repair.
The worst sign-off setup path now runs from a partition's slice mask in the
configuration unit to port 4's hash (+9.9 ps), and the allocator's egress
space counters follow at +12.6 ps. Global route left 23 gcell edges over
their adjusted capacity, all with free tracks, and detailed routing ended
with no marker on a signal net.

.. list-table:: Sign-off figures, R06 against R09
   :header-rows: 1

   * - Figure
     - R06 (0c234ce)
     - R09 (0243d33)
   * - synthesized cells, registers
     - 82,294, 24,727
     - 87,712, 25,197
   * - placed cells, cell area
     - 96,145, 16,346 um2
     - 103,088, 17,079 um2
   * - die
     - 42,678 um2
     - 44,157 um2
   * - setup SS, hold FF
     - +23.2 ps, +7.1 ps
     - +9.9 ps, +4.8 ps
   * - clock skew, port skew, clock slew (TT)
     - 35.9, 19.1, 26.9 ps
     - 36.6, 20.6, 29.6 ps
   * - power (TT, workload run)
     - 97.8 mW
     - 98.5 mW
   * - static drop, fed along the M9 pins
     - 1.47%
     - 1.47%
   * - wire length, vias
     - 547 mm, 998,776
     - 569 mm, 1,033,839
   * - DRC markers judged
     - 77
     - 49

The bench had 12 runs (coverage 100% of lines and branches, mutants 100%
and 100% in control logic), and the figures stayed at 8 requests a cycle,
an idle latency of 8 cycles and 3 cycles from report to last grant. The
figures are recorded in runs/signoff.csv.

.. list-table:: Own checks on the routed layout (make signoff's scripts)
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - floorplan and scan, routed DEF
     - utilization 49.6% of the core less the keep-out, 16 chains
     - pass
   * - scan shift, routed netlist
     - ``scan_chains_passing = 16``
     - pass
   * - reset X, routed netlist
     - ``unknown_control_outputs = 0``
     - pass
   * - Vt mix
     - ``slvt_pct = 4.6``
     - pass
   * - SRAM clock against its registers
     - ``sram_clock_offset_ps = 40.0`` (port 0's SRAM, limit 30)
     - fail
   * - layer RC, 6,151 nets over 20 um
     - ``rc_median_error_pct = -1.3``, ``rc_p90_error_pct = 18.6``
     - pass
   * - stage margins
     - ``stage_margin_groute_escapes = 0``
     - pass

Both correlation targets are met on this run. The margins needed here were
25.7 ps at placement, 28.9 ps after the clock tree and 0.4 ps at global
route, all inside the written 200, 40 and 10 ps.

The SRAM clocks arrive 15 to 40 ps after the mean of the registers that
write and read them, because each SRAM's own buffer hangs on the net above
its nearest register's leaf. Two trials on this placement did not help:
hanging the buffer one level higher made six SRAMs 34 to 44 ps early, and
putting the SRAM pins on the leaf with the leaf buffer upsized made them 31
to 49 ps late and broke hold at FF (-4.4 ps). Neither was kept.
