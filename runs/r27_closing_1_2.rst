R27 Closing run of release 1.2
==============================

R27 is the closing run of the 1.2 GHz grade: ``make signoff`` from an
empty build folder, judging release 1.1 (``fibrolite_xbar_eco``) and the
grade (``fibrolite_xbar_1200``) side by side, then the project's own checks
on both routed layouts.

Commit 3014c75 was cloned afresh with an empty build folder, and the three
layouts were built with 8 threads (``make eco`` and ``make grade``, side by
side, 19:05 to 19:25). Before the sign-off command started, the clone was
moved to commit a568105, whose only change is the testbench's core reset
run (its monitor window sized in time, 5,600 ns of core cycles). No layout
input changed, so no stage ran again. Then::

    make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12 THREADS=8

ran from 19:35 to about 21:10. The DEFs:

.. list-table::
   :header-rows: 1

   * - Layout
     - MD5 of 6_final.def
   * - release 1.0
     - b89fea25b57a63cc3689547f24a4221d (as in R17)
   * - release 1.1, the ECO layout
     - 2cba168bf4af4144d017329184336a21 (as in R17)
   * - release 1.2, the grade
     - 684a1c02baaadfa0132cbe9cf7876da1

The grade's figures equal R26's, and every view that ``make grade-views``
built equals the committed ones (rebuilt group).

Sign-off command
----------------

An excerpt of the grade's output (signoff 1.6d)::

    PASS  frozen       3 of 3 items passed, 396 s
    PASS  slack        36 of 36 items passed, 574 s
    PASS  bench        16 of 16 items passed, 1221 s
    PASS  gatesim      24 of 24 items passed, 2176 s
    PASS  drc          3 of 3 items passed, 2479 s
    PASS  mutants      2 of 2 items passed, 2615 s
    PASS  clocks       16 of 16 items passed, 3471 s
    PASS  sdc          21 of 21 items passed, 3473 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS fibrolite_xbar_1200: 29 passed; not applicable: lock, antenna, levels, faults, record

and of release 1.1's::

    PASS  frozen       5 of 5 items passed, 403 s
    PASS  clocks       16 of 16 items passed, 4384 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS fibrolite_xbar_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

The lock group was not applicable because the clone stood outside the
project's usual place and found no lock to compare. ``signoff lock`` in the
working checkout said LOCK PASS, 0 of 20 locked files missing or changed.
The release run R28 compares the lock.

.. list-table:: The grade at sign-off
   :header-rows: 1

   * - Figure
     - R27
   * - setup at SS (ingress3_request[44] input)
     - +11.7 ps
   * - hold at FF
     - +6.0 ps
   * - port skew at SS, limit 41.65 ps
     - 17.7 ps
   * - clock slew at TT, limit 60 ps
     - 28.8 ps
   * - IR drop VDD, VSS
     - 1.25%, 1.70% (11.9 mV)
   * - requests a ns (goal 9.6)
     - 9.74
   * - synthesized cells
     - 87,104
   * - rtl group, points on random cycles
     - 1,123 of 77,433

The core reset run passed at 0.833 ns on the RTL and on both netlists,
and with it the coverage and mutants groups. The grade's four rows for it
left the pending list in commit a568105.

Own checks
----------

On release 1.1's layout all nine passed, with R17's figures: floorplan,
scan shift 16 of 16, reset X, SLVT 6.3%, SRAM clock 7.1 ps, layer RC -3.7% and
18.5% on 6,405 nets, no stage margin escape (0.8 ps needed at global
route), view check 0 faults, hold buffer report. On the grade's layout
ten of eleven passed: floorplan, scan shift 16 of 16, reset X, SLVT 12.7%,
SRAM clock 19.8 ps, layer RC -3.7% and 19.1% on 6,341 nets, no stage
margin escape (217.3, 94.8 and 1.4 ps needed against 220, 95 and 10
written), view check 0 faults, hold buffer report and endpoint classes
(no failing endpoint).

The routed-layout bad cases failed on the grade's layout. Three were
caught, but the moved-pin case stopped at its inputs, since the view check
looked for the technology set-up in the grade's build folder, where there
is none. Commit 3a7f1d2 passes the set-up's path from ``SETUP``, and the
same command on R27's build then caught all four::

    PASS  sram_clock_on_root: caught, sram_clock_offset_ps = 325.1
    PASS  layer_rc_scaled: caught, rc_p90_error_pct = 67.1
    PASS  signoff_slack_lowered: caught, stage_margin_groute_escapes = 398
    PASS  lef_pin_moved: caught, views_faults = 2

``make signoff`` itself ended with 24 of 25 steps passed, the bad cases
failing as above.

Unchecked
---------

* The rtl group is not a full proof, as in every run: 1,123 of 77,433
  compare points rest on 20,000 random cycles.
* The deck ran on 94 of the 468 windows and reported markers in 18 rules
  that stock blocks break too, which it does not judge.
* SRAM paths, power and IR drop rest on the SRAM's typical-only views and
  are estimates.
