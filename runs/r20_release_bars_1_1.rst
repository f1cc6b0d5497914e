R20 The release bars of release 1.1
===================================

R20 is the release run of release 1.1, the issue's third step: the sign-off
command with ``--release`` on the ECO configuration, run on a layout built
from committed files alone and judged against the committed
``runs/signoff.csv``.

Commit aad34c4 was cloned afresh, with an empty build folder. Its design,
flow, constraints, sign-off configurations and views are those of commit
0f898bc (the closing run R17); the commits after 0f898bc add release 1.1's
rows to ``runs/signoff.csv`` and change only records and documents. The
layouts were built with::

    make eco-views THREADS=8 -j 2

which built release 1.0's layout, the patched copy, its synthesis, the ECO
layout and its views in 23 minutes (16:54 to 17:17). The DEFs equal those of
R17 byte for byte (MD5 b89fea25b57a63cc3689547f24a4221d for release 1.0,
2cba168bf4af4144d017329184336a21 for the ECO layout), and the six views
built under ``build/eco/views`` equal the committed ones under
``views/eco/`` (``cmp``, and the rebuilt group below).

The release run followed in the same build, with 14 jobs::

    signoff run signoff/fibrolite_xbar_eco.toml -D build=build --release --out build/signoff/eco_release -j 14

It ran from 17:17 to 19:31 (2 h 14 min). The two single-threaded timing
audits took most of it; the groups clocks, sdc, constrained and exceptions,
which wait for them, were judged at 7,992 to 7,995 s. An excerpt of its output (signoff 1.6d)::

    PASS  lock         2 of 2 items passed, 2 s
    PASS  rebuilt      6 of 6 items passed, 8 s
    PASS  frozen       5 of 5 items passed, 983 s
    PASS  gatesim      24 of 24 items passed, 1153 s
    PASS  lvs          7 of 7 items passed, 1389 s
    PASS  drc          3 of 3 items passed, 2227 s
    PASS  rtl          7 of 7 items passed, 2425 s
    PASS  clocks       16 of 16 items passed, 7994 s
    PASS  sdc          21 of 21 items passed, 7995 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fibrolite_xbar_eco: 31 passed; not applicable: antenna, levels, faults

Every group of the configuration passed: the 30 that passed in R17 and the
record group, which a run with ``--record`` writes and does not judge. Antenna, levels and faults are not
applicable, as in R17 (the kit has no antenna rules, no macro is a hardened
block, and no fault is listed). The run's report lists no group as not run.

Record and goals
----------------

The record group compared the run's 16 figures with release 1.1's rows of
``runs/signoff.csv`` (written by R17): all 16 within their tolerance, none
missing and none unmeasured. The figures equal R17's: setup +16.8 ps and
hold +7.5 ps (FF), 37 cells added and 64 nets rerouted, 86,712 cells in the
patched copy's synthesis, cell area 16,831 um2, wire length 571,340 um,
power 98.87 mW. Goals 8 of 8: 0 cells removed, 0 moved, 37 added (at most
37), 64 nets rerouted (at most 64), the die area and the three bench
figures. Frozen 5 of 5 against release 1.0's database: placement, clock
tree, pins, pin order and outline with 0 changes.

Unchecked
---------

* The project's own checks were not run in R20; they ran on the same
  layout (equal DEF) in R17, 19 of 19.
* The rtl group is not a full proof: as in R17, 1,173 of 77,433 compare
  points rest on 20,000 random cycles.
* The deck ran on 94 of the 468 windows, as in every run, and reported
  55,243 markers in rules that stock blocks break too, which it does not
  judge.
* SRAM paths, power and IR drop rest on the SRAM's typical-only views and
  are estimates.
