R13 Closing run
===============

R13 is ``make signoff SIGNOFF_ARGS=--record`` on commit 1a00052. The layout
was built from an empty build folder by ``make gds`` on commit b25b553, the
views by ``make views`` on commit b3a1c3b, and the commits between them and
1a00052 change no input of the layout (documents, the views' own headers,
the committed views). The whole run took 108 minutes with 4 jobs, and the
project's own checks another 7.

The sign-off command ended::

    FAIL  electrical   11 of 13 items passed, 1243 s
          fail slew/func/SS: 23 pins over; worst
          u_monitor.g_counter[82].u_gate.u_icg/SE 0.3823 ns (at most 0.32)
          fail slew/shift/SS: the same 23 pins
    PASS  slack        36 of 36 items passed, 1248 s
    PASS  ir           2 of 2 items passed, 2230 s
    PASS  drc          3 of 3 items passed, 5461 s
    PASS  clocks       16 of 16 items passed, 6429 s
    SIGNOFF FAIL fibrolite_xbar (not signed off): 28 passed; failed:
    electrical; not applicable: frozen, antenna, levels, faults, record

Every other group passed, the lock with the outline goal and the rebuilt
check of the committed views among them. Of the project's own checks, ten
passed and the routed bad cases failed, because one case stopped in the
constraint guard before its figure (fixed in commit 68d9edf, and the four
cases then passed on this layout).

Cause and fix by class
----------------------

* Hold at FF (R10: -2.3 ps on 29 input registers). The flow found the port
  reference register before the wires were annotated and one for both
  corners, 7.5 ps late at FF (run R12). Each corner now finds its own, and
  the hold margin of 6 ps is derived from the remaining difference on R10
  and R11. R13: +7.5 ps at FF, +26.3 ps at SS, both modes.
* Hold buffers (R11: 8,948). The scan chains crossed between clock nets at
  16,694 shift steps. They are reordered by clock net after the tree
  (2,821 steps on this layout). R13: 2,863 hold buffers.
* VSS drop (R10: 2.24%). A narrow VSS strap stands at the west edge, where
  pdngen leaves out the pattern's first strap, and 347 rail ends under a
  strap got the stack that pdngen had left out, with stacks along the rails
  that end at a SRAM halo. R13: VDD 1.00%, VSS 1.89% (13.2 mV).
* V6 spacing (R10: 425 markers). The SRAM stacks take a cut pitch of
  0.078 um and their added V5 cuts follow the pads. R13: no marker. The
  deck ran on 94 of 468 windows here, and on another 94 drawn with
  ``--seed 2`` on the layout of commit f32a328, which has the same stacks;
  a spacing probe over the whole GDS found no pair under the rule.
* SRAM clock arrival (R09: 40.0 ps, R10: 21.3 ps). Each pin has its own
  buffer, chosen by arrival and drive. R13: 7.7 ps at most, over both
  corners, from the SRAM clock check of the routed layout.
* New in R13: slew on 23 clock-gate enables (run R14 gives the cause and
  the fix, which has had no whole run).

Before and after
----------------

.. list-table:: R10 against R13 (sign-off command and own checks)
   :header-rows: 1

   * - Figure
     - R10 (commit 9584ffe)
     - R13 (commit 1a00052)
   * - verdict
     - FAIL on slack, ir and drc
     - FAIL on electrical
   * - setup, func SS
     - +7.1 ps
     - +15.4 ps
   * - hold, func FF
     - -2.3 ps
     - +7.5 ps
   * - hold buffers, area
     - 6,180
     - 2,863, 180.9 um2
   * - placed cells, cell area
     - 102,642, 17,039 um2
     - 99,274, 16,825 um2
   * - power, workload at TT
     - 99.1 mW
     - 98.9 mW
   * - static drop, VDD and VSS
     - 1.37% and 2.24%
     - 1.00% and 1.89%
   * - deck markers
     - 425 (V6)
     - 0
   * - SRAM clock against its registers
     - 21.3 ps
     - 7.7 ps
   * - layer RC, median and nine nets in ten
     - -3.1% and 18.1%
     - -4.0% and 18.6%
   * - global-route margin escapes
     - 0
     - 0 (2.3 ps needed against 10)
   * - wire length
     - 574 mm
     - 571 mm

.. list-table:: Hold buffers of R13 by class (``make report-hold``)
   :header-rows: 1

   * - Class
     - Buffers
     - Endpoints
     - Median skew
   * - input ports
     - 1,100
     - 486
     - 19.8 ps
   * - scan shift
     - 1,029
     - 872
     - 14.6 ps
   * - SRAM pins
     - 721
     - 428
     - 14.3 ps
   * - register to register
     - 13
     - 13
     - 12.2 ps

The input-port class is now the largest. Its registers sit on leaves that
the tree reaches about 20 ps after the mean arrival that the port budgets
count from, so each needs that much delay behind its port buffer. The SRAM
class comes from the SRAM's own hold time of 50 ps on its typical view.
Neither was changed in this work.

Unchecked
---------

* The deck samples a fifth of the windows in each run (two samples here).
* The electrical fix of commit 932cf9b has had the electrical, slack, ir,
  routing and drc groups only (run R14).
* ``signoff run --release`` was not run, because R13 did not pass.
