R32 The release bars of releases 1.1 and 1.2 with the token bucket repair
=========================================================================

R32 is the release run of both parts with the token bucket repair: the
sign-off command with ``--release`` on ``fibrolite_xbar_eco`` and
``fibrolite_xbar_1200``, judged against the rows of ``runs/signoff.csv``
that R31 wrote.

Commits 305478b (the grade's rows of R31) and e445961 (release 1.1's rows
as well) were cloned beside the working checkout, so that the lock group
could find the locked files, and given R31's build folder, whose layouts
and views are those of commits fc68166 and a8b1778. The two runs went side
by side with 6 jobs each, from 04:13 to 05:25::

    signoff run signoff/fibrolite_xbar_eco.toml -D build=build --release --out FOLDER -j 6
    signoff run signoff/fibrolite_xbar_1200.toml -D build=build --release --out FOLDER -j 6

Excerpts of their output (signoff 1.6d)::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      12 of 12 items passed, 8 s
    PASS  frozen       5 of 5 items passed, 365 s
    PASS  clocks       16 of 16 items passed, 4182 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fibrolite_xbar_eco: 31 passed; not applicable: antenna, levels, faults

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      6 of 6 items passed, 5 s
    PASS  frozen       3 of 3 items passed, 294 s
    PASS  clocks       16 of 16 items passed, 4310 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fibrolite_xbar_1200: 31 passed; not applicable: antenna, levels, faults

Every group of both configurations passed, the record group finding each
recorded figure within its bound of R31's (release 1.1: setup +14.5 ps,
hold +6.7 ps at FF; the grade: setup +12.9 ps, hold +6.3 ps, 9.75 requests
a ns).

A first start of both runs, from the clones without a build folder of
their own and with ``-D build`` pointing at the working checkout's, was
stopped after a few minutes: the design files of the patched copies are
named relative to the checkout, so the design, bench, coverage, mutants,
gatesim, rtl and macros groups could not find them and ended in errors.

Unchecked
---------

* The layouts were not rebuilt from an empty build folder for this run.
