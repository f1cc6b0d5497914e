R15 Closing run
===============

R15 is ``make signoff SIGNOFF_ARGS=--record`` on commit 3b6a9e5, in a
fresh checkout with an empty build folder, with 8 flow threads and 4
sign-off jobs. It is the first whole run of the scan enable repair of
commit 932cf9b (run R14). The flow took 17 minutes to GDS, the sign-off
command 170 minutes and the project's own checks 10. The sign-off command
shared the machine with a CI run at its start and with the release run
below for its last 17 minutes. Its last group, clocks, ended after 171
minutes, against 108 minutes for the whole command in R13.

The cause and fix of each class that R10 failed are in the record of R13,
and those of the slew on the scan enable network in R14's. R15 adds no
change to the design or the flow.

The flow repeats exactly at a fixed thread count, and R15 rebuilt the
layout of R14, which kept R13's placement and clock tree: the views built
from R15's layout equal, byte for byte, the committed ones, which were
built from R14's.

The sign-off command ended::

    PASS  electrical   13 of 13 items passed, 2717 s
    PASS  slack        36 of 36 items passed, 2728 s
    PASS  ir           2 of 2 items passed, 3094 s
    PASS  drc          3 of 3 items passed, 5907 s
    PASS  clocks       16 of 16 items passed, 10281 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS fibrolite_xbar: 29 passed; not applicable: frozen,
    antenna, levels, faults, record

The not applicable groups have nothing to judge here: the configuration
freezes nothing, the kit has no antenna rules, the block is the only level,
no fault is listed, and ``--record`` writes ``runs/signoff.csv`` in place
of comparing with it. The project's own checks then passed, 12 of 12
steps::

    PASS  utilization            48.9% of the core less the keep-out
    PASS  chains                 16 of 16 traced whole and shifted intact
    PASS  slvt share             6218 of 99300 cells are SLVT, 6.3%
    clock arrival: PASS, every SRAM clock within 30.0 ps of its registers' mean
    rc correlation: PASS, median -3.7%, 90th percentile 18.5% on 6402 nets
    groute     52834      0.0     47.1     15.4      0.8     10.0        0
    views: PASS, 0 faults, least arc margin 7.3 ps
    hold buffers: 2888, 182.5 um2, in 6_final.odb
    4 passed, 0 failed   (bad cases of the routed-layout checks)

Before and after
----------------

.. list-table:: R10, R13 and R15 (sign-off command and own checks)
   :header-rows: 1

   * - Figure
     - R10 (commit 9584ffe)
     - R13 (commit 1a00052)
     - R15 (commit 3b6a9e5)
   * - verdict
     - FAIL on slack, ir and drc
     - FAIL on electrical
     - PASS
   * - worst slew, SS
     - \-
     - 382 ps on 23 pins (limit 320)
     - 247 ps, no pin over
   * - setup, func SS
     - +7.1 ps
     - +15.4 ps
     - +16.8 ps (allocator loop)
   * - hold, func FF and SS
     - -2.3 ps at FF
     - +7.5 ps and +26.3 ps
     - +7.5 ps and +26.4 ps
   * - hold buffers, area
     - 6,180
     - 2,863, 180.9 um2
     - 2,888, 182.5 um2
   * - placed cells, cell area
     - 102,642, 17,039 um2
     - 99,274, 16,825 um2
     - 99,300, 16,826 um2
   * - power, workload at TT
     - 99.1 mW
     - 98.9 mW
     - 98.9 mW
   * - static drop, VDD and VSS
     - 1.37% and 2.24%
     - 1.00% and 1.89%
     - 1.00% and 1.89% (13.3 mV)
   * - deck markers
     - 425 (V6)
     - 0
     - 0
   * - SRAM clock against its registers
     - 21.3 ps
     - 7.7 ps
     - 7.1 ps
   * - layer RC, median and nine nets in ten
     - -3.1% and 18.1%
     - -4.0% and 18.6%
     - -3.7% and 18.5%
   * - global-route margin escapes
     - 0
     - 0 (2.3 ps needed against 10)
     - 0 (0.8 ps needed against 10)
   * - wire length
     - 574 mm
     - 571 mm
     - 571 mm

The 26 cells and 25 hold buffers over R13 come from the scan enable repair
at global route, which changed the routing and so the hold repair that
follows it. The VSS peak of 13.3 mV lies at the clock buffer
``clkbuf_4_12__f_clk`` at (15.93, 69.12) um, between the west SRAM column
and the west edge, as in R13, and VDD peaks at 6.98 mV on port 3's SRAM.

Release run
-----------

``signoff run signoff/fibrolite_xbar.toml --release`` then judged the same
build, with 4 jobs and an output folder of its own, started while the sign-off
command of R15 was in its last group.
It ended::

    PASS  exceptions   3 of 3 items passed, 8781 s
    PASS  clocks       16 of 16 items passed, 8784 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fibrolite_xbar: 30 passed; not applicable: frozen,
    antenna, levels, faults

Every group of the closing run passed again, and the record group compared
18 figures with ``runs/signoff.csv`` as R15 wrote it, all within 2%.

Unchecked
---------

* The deck ran on 94 of the 468 windows, as in every run. It reported
  55,239 markers in 18 rules that stock blocks break too, which it does not
  judge.
* SRAM paths, power and IR drop rest on the SRAM's typical-only views and
  are estimates.
* The equivalence of the RTL with the routed netlist (rtl group) was
  compared with ``scan_en`` at 0, and 1,108 of 77,433 compare points rest
  on 20,000 random cycles, as the sign-off command notes.
