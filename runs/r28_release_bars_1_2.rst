R28 The release bars of release 1.2
===================================

R28 is the release run of the 1.2 GHz grade: the sign-off command with
``--release`` on the grade's configuration, judged against the rows of
``runs/signoff.csv`` that the closing run R27 wrote.

Commit 21318b7 (R27's record) was cloned beside the working checkout, so
that the lock group could find the locked files, and given R27's build
folder. The layouts and views of that folder were built from commit
3014c75 with an empty build folder, and no input of theirs differs at
commit 21318b7 (R27). The run, from 21:05 to 22:05, was::

    signoff run signoff/fibrolite_xbar_1200.toml -D build=build --release --out build/signoff/grade_release -j 8

An excerpt of its output (signoff 1.6d)::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  frozen       3 of 3 items passed, 322 s
    PASS  bench        16 of 16 items passed, 480 s
    PASS  gatesim      24 of 24 items passed, 1398 s
    PASS  drc          3 of 3 items passed, 1912 s
    PASS  mutants      2 of 2 items passed, 1938 s
    PASS  rtl          7 of 7 items passed, 1978 s
    PASS  clocks       16 of 16 items passed, 3480 s
    PASS  sdc          21 of 21 items passed, 3482 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fibrolite_xbar_1200: 31 passed; not applicable: antenna, levels, faults

Every group of the configuration passed. The record group found each of
the 17 recorded figures measured and equal to R27's (setup +11.7 ps, hold
+6.0 ps at FF, 9.74 requests a ns, 87,104 synthesized cells, cell area
16,952 um2, power 108.75 mW). Antenna, levels and faults are not
applicable: the kit has no antenna rules, no macro is a hardened block,
and no fault is listed.

Unchecked
---------

* The own checks were not run again; they ran on the same layout in R27.
* The layouts were not rebuilt for this run. R27 built them from an empty
  build folder with 8 threads, and the grade's DEF is
  684a1c02baaadfa0132cbe9cf7876da1.
* As in every run, the rtl group leaves 1,123 of 77,433 compare points to
  random cycles, the deck samples 94 of 468 windows, and SRAM paths, power
  and IR drop are estimates on typical-only SRAM views.
