R06 First whole sign-off run
============================

The layout of run R05's flow was built again from a clean build folder on
commit 0c234ce (the RTL of R05, before the review changes of R15 to R19)
and judged by the whole sign-off command, both modes and every corner, with
4 jobs. The run took 89 minutes. Most of it went to the timing audit behind
the exceptions and clocks groups, one session of about an hour, and to the
DRC deck. The flow had reached GDS in about 6 minutes with 8 threads.

The verdict was SIGNOFF FAIL, with 26 groups passed and three failed::

    FAIL  crossings    5 of 6 items passed
          fail other/rst_n: rst_n, mgmt_rst_n: matches no crossing that an
          earlier entry has not taken
          note: mode shift only shifts scan chains, and was not searched
    FAIL  drc          3 of 4 items passed
          fail rule/V6.S.1-2-3: 77 of 'Min. spacing between V6 : 45nm' at
          (29.75, 86.50) ... and 74 more
          note: the deck ran on 89 of the die's 442 windows
    ERROR record       runs/signoff.csv has no row for fibrolite_xbar

Causes and fixes:

- crossings. The configuration had a second reset entry for the shift mode.
  The command does not search the shift mode, so the entry matched nothing.
  It was removed (commit e99bf02), and the functional entry stands alone.
- drc. All 77 markers are V6 cuts 34 nm apart in the via arrays of the
  SRAM grid, which connect the SRAMs' M4 supply bars to the M9 straps with
  two cuts a layer. The deck wants 45 nm. The SRAM connection needs a cut
  pitch of its own (open in the next run, which keeps the same grid).
- record. No run had been recorded. The next whole run is made with
  ``--record``.

.. list-table:: Figures of the sign-off command
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS
     - +23.2 ps
   * - hold slack, func FF
     - +7.1 ps
   * - clock skew, port skew, clock slew at TT
     - 35.9 ps, 19.1 ps, 26.9 ps
   * - clock latency of ``clk`` at SS
     - 264 ps
   * - power at TT, workload run
     - 97.8 mW
   * - static drop, fed over the 32 M9 pin shapes of each net
     - 1.47% (10.3 mV)
   * - die, core
     - 168.70 x 252.99 um (42,678 um2), 166.54 x 250.83 um
   * - placed cells, cell area, utilisation
     - 96,145, 16,346 um2, 44.9% of the core
   * - wire length, vias
     - 547 mm, 998,776
   * - router violations, DRC markers judged
     - 0, 77
   * - timed endpoints, exceptions
     - 103,788, 18

Function groups passed as in R04: 11 runs, coverage 100% of lines and
branches, mutants 30 of 30 and 20 of 20, equivalence, gate-level
simulation, LVS (metal and vias traced to every pin, no device extracted),
power and IR.

The project's own checks were then run on this layout from their scripts:

.. list-table:: Own checks on the routed layout
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - floorplan and scan (routed DEF)
     - 16 chains traced, utilization 49.4% of the core less the keep-out
     - pass, after the chain tracer learned to pass inverters
   * - scan shift, routed netlist
     - ``scan_chains_passing = 16``
     - pass
   * - reset X, routed netlist
     - ``unknown_control_outputs = 0``
     - pass
   * - Vt mix
     - ``slvt_pct = 5.6``
     - pass
   * - SRAM clock against its registers
     - ``sram_clock_offset_ps = 20.4`` (limit 30)
     - pass

The floorplan check at first failed on the routed DEF: repair had put
inverters on some shift paths, and its chain tracer followed only buffers.
It now follows inverters too. The layer RC and the stage margins were
derived from this run (R07). The drop with a bump feed is in R08.
