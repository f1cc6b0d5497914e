R30 The release bars of the repaired releases 1.1 and 1.2
=========================================================

R30 is the release run of both repaired parts: the sign-off command with
``--release`` on ``fibrolite_xbar_eco`` and ``fibrolite_xbar_1200``,
judged against the rows of ``runs/signoff.csv`` that R29 wrote.

Commit ac657c2 (R29's record) was cloned beside the working checkout, so
that the lock group could find the locked files, and given R29's build
folder, whose layouts and views are those of commits f8af70a and 0329886.
The two runs went side by side with 6 jobs each, from 23:09 to 00:27::

    signoff run signoff/fibrolite_xbar_eco.toml -D build=build --release --out build/signoff/eco_release -j 6
    signoff run signoff/fibrolite_xbar_1200.toml -D build=build --release --out build/signoff/grade_release -j 6

Excerpts of their output (signoff 1.6d)::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      12 of 12 items passed, 6 s
    PASS  sdc          21 of 21 items passed, 4666 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fibrolite_xbar_eco: 31 passed; not applicable: antenna, levels, faults

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  sdc          21 of 21 items passed, 4265 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fibrolite_xbar_1200: 31 passed; not applicable: antenna, levels, faults

Every group of both configurations passed, the record group finding each
recorded figure equal to R29's (release 1.1 repaired: setup +15.9 ps, hold
+6.9 ps at FF; the grade repaired: setup +19.9 ps, hold +6.8 ps, 9.84
requests a ns).

Unchecked
---------

* The layouts were not rebuilt from an empty build folder for this run.
  R29 built them in one folder with 8 threads, and ``make signoff`` was not
  run as one command on them.
* The own checks were not run again; they ran on the same layouts in R29.
* SRAM paths, power and IR drop rest on the SRAM's typical-only views and
  are estimates. The deck sampled 94 of the 468 windows.
