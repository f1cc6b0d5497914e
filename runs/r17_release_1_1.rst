R17 Closing run of release 1.1
===============================

R17 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10 THREADS=8`` on
commit 0f898bc, in a fresh checkout with an empty build folder. Its design,
flow, constraints and sign-off configuration are those of commit 14c45fb;
the commits after it add the ECO picture's make target, set the new
revision in the bench model's copy for the metal configuration, and change
run records. ``make`` built release 1.0's layout, the patched copy and its
synthesis, the ECO layout and both GDS files, and both sets of views, in
28 minutes to both GDS files and 3 more for the views. The two sign-off
commands then ran side by side from 11:41 to 14:56 with 5 jobs each,
followed by the project's own checks on both layouts, to 15:16.

The layout repeats exactly. The ECO layout's DEF equals the trial's (R16)
byte for byte (MD5 2cba168bf4af4144d017329184336a21), and the views of both
releases equal the committed ones (the rebuilt group, 6 of 6 in both
configurations). Release 1.0's layout gave the 16 recorded figures of R15
unchanged; its DEF's MD5 in R17 is b89fea25b57a63cc3689547f24a4221d, for
later runs to compare, since no earlier record gives one. The stage printed
the same lines as in R16::

    eco: the sample enable is net _050398_, by 7 of 16 registers
    eco: 53 new cells, 4.27 um2, in room of 129.73 um2 freed from 1541 fill cells within 4.0 um
    eco round 1: wires of 62 changed nets removed
    eco round 1: route 0 left no violations and 0 antenna violations
    eco: 1 rounds, 87 cells added, 42 fill cells displaced (displaced_fill.txt), 62 nets rerouted by the stage

Three earlier tries of this run gave no result. In the first, on commit
9a00f45, a CI run was started beside the two sign-off commands, and the
kernel stopped the ECO's sign-off process for lack of memory 39 minutes in,
when it held 15.6 GB of the machine's 48 GB. The second ran the ECO's
command alone and ended with that machine. The third, on commit 14c45fb
with 3 jobs a command and a swap file of 32 GB, ended with its machine
four and a half hours into the sign-off, before either command had
finished its timing audits, whose groups (clocks, sdc, constrained,
exceptions, goals, record, levels, faults) are judged last; its reports
went with the machine. R17 ran on a new machine with 64 GB of swap files
and 5 jobs a command in place of 3, so that each command's audits of both
modes run at once.

A first start with 12 sign-off cores was stopped a minute after its two
commands had started, and started again with 10, so that a release run
could go beside it; the second start found both layouts built and rebuilt
only the views.

Result
------

The two sign-off commands ended::

    SIGNOFF PASS fibrolite_xbar: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS fibrolite_xbar_eco: 30 passed; not applicable: antenna, levels, faults, record

The record group is not applicable in a run with ``--record``: it wrote the
16 figures of each configuration to ``runs/signoff.csv`` and compared none.
Release 1.0's rows came out equal to R15's.

``make signoff`` then ran the project's own checks on both layouts, and
ended at 15:16 with ``23 passed, 0 failed``: the two view builds, the two
commands and the 19 own checks. The correlation targets were met on both
layouts in the same run. Release 1.0's checks printed::

    rc correlation: PASS, median -3.7%, 90th percentile 18.5% on 6402 nets
    stage margins: PASS, 0 endpoints meet margin_groute_ps 10 and fail sign-off

and release 1.1's::

    scan shift: PASS, 16 of 16 chains traced whole and shifted intact
    vt mix: PASS, SLVT 6.3% of 99353 cells in 6_final.def
    clock arrival: PASS, every SRAM clock within 30.0 ps of its registers' mean
    rc correlation: PASS, median -3.7%, 90th percentile 18.5% on 6405 nets
    stage margins: PASS, 0 endpoints meet margin_groute_ps 10 and fail sign-off
    views: PASS, 0 faults, least arc margin 7.3 ps

.. list-table:: Release 1.0 against release 1.1 in R17, sign-off command
   :header-rows: 1

   * - Figure
     - release 1.0
     - release 1.1
   * - setup, func, SS
     - +16.8 ps
     - +16.8 ps
   * - hold, func, SS and FF
     - +26.4 ps, +7.54 ps
     - +26.4 ps, +7.54 ps
   * - setup, shift, SS
     - +532.7 ps
     - +532.7 ps
   * - port skew at SS, clock slew at TT
     - 19.7 ps, 27.9 ps
     - 19.6 ps, 27.9 ps
   * - power (workload, TT)
     - 98.865 mW
     - 98.866 mW
   * - static drop, VDD and VSS
     - 1.00%, 1.89% (13.3 mV)
     - 1.00%, 1.89% (13.3 mV)
   * - placed cells, cell area
     - 99,300, 16,826.2 um2
     - 99,353, 16,830.5 um2
   * - wire length, vias
     - 571,122 um, 1,015,847
     - 571,340 um, 1,016,183
   * - ECO size (goals group)
     - \-
     - 0 removed, 0 moved, 0 resized, 37 added, 64 nets rerouted
   * - rtl group, points on random cycles
     - 1,108 of 77,433
     - 1,173 of 77,433
   * - deck markers in rules that stock blocks break
     - 55,239
     - 55,243

Release 1.0's figures equal R15's. The setup path of release 1.1 is the
allocator loop of release 1.0, and its worst hold is at the management
address input at FF; the ECO's cells are on no worst path.

The long pole was the timing audit of each mode, single-threaded: with 5
jobs a command, both modes' audits of each command ran at once: they
started between 12:15 and 12:31 and ended between 14:40 and 14:55. The groups judged after them
(clocks, sdc, constrained, exceptions, goals, record) took seconds. In the
third earlier try, with 3 jobs a command, the shift audit waited for the
func audit.

Memory: the two commands and the release run beside them held up to 48 GB
of memory and 32.5 GB of swap (at 12:34 and 12:39, read once a minute);
no process was stopped. The CI run of commit 0f898bc ran beside them from
13:50 to 14:16 with 4 jobs, when little beyond the audits was left, and
passed, 12 of 12.

Release run
-----------

``signoff run signoff/fibrolite_xbar_eco.toml -D build=build --release``
ran on the same build, started at 11:55, 14 minutes after the two
commands, with 5 jobs. It ended at 14:55:19 with::

    SIGNOFF FAIL fibrolite_xbar_eco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
    error run: runs/signoff.csv has no row for fibrolite_xbar_eco: run once with --record, and commit it

Every other group passed, with the closing command's figures. The record
group reads ``runs/signoff.csv`` when it is judged, at the end of the run,
and the closing command wrote release 1.1's rows 46 seconds after it
(14:56:05). The start was 14 minutes behind the command's, too little.

A second release run, the same command with ``--out`` of its own and 10
jobs, was started at 15:01 on the same build, with release 1.1's rows in
``runs/signoff.csv``. When this record was written (15:56), 25 of its groups
had passed and antenna was not applicable, with none failed; the two timing
audits, which the groups clocks, sdc, constrained, exceptions, goals,
record, levels and faults wait for, were still running, at port 950 of 1166
in the first of their two passes, by their rate so far about 100 minutes
from their end. It was stopped unfinished when the work landed, since it
would have ended after the session's time for landing.

Unchecked
---------

* The release bars of release 1.1 are not met in this run. The first
  release run failed on its record group alone, and the second did not end
  (see Release run). A later release run on a fresh clone passed (run
  R20).
* The rtl group is not a full proof: 1,173 of 77,433 compare points of the
  ECO layout rest on 20,000 random cycles (1,108 on release 1.0's), among
  them ``u_mgmt.read_hold`` bits 0, 2 and 6 to 11. The equiv group proved
  the routed netlist equal to the resynthesized patched one, with no
  undecided point, and the gate-level runs of the bench read 0x82 from the
  routed netlist.
* The deck ran on 94 of the 468 windows, as in every run, and reported
  55,243 markers in 18 rules that stock blocks break too (55,239 on release
  1.0's layout), which it does not judge.
* SRAM paths, power and IR drop rest on the SRAM's typical-only views and
  are estimates.
