# Fibrolite-XBAR

Fibrolite-XBAR is the QoS-partitioned L2 request crossbar of an inference
GPU, in ASAP7 at 1.1 GHz. It joins the eight ports of the first crossbar
stage to eight L2 slices. Each ingress port looks up the request's partition,
hashes its line address to a slice within the partition's slice mask and
queues it in its own two-port SRAM, in nine lists (high priority, and best
effort per partition). A separable allocator grants one request per slice
per cycle, and the egress ports send 72-bit flits with the partition's way
mask against slice credits. A monitor counts the slices' hit and miss
reports per partition and throttles best-effort partitions at every ingress
port. The block is laid out flat as one level, `fibrolite_xbar`.

Release 1.1 adds a read-only revision register at management address 0x82
(0x0101, major and minor), built by a functional ECO into the block's
signed-off routed layout. Release 1.0 reads 0 there. Release 1.2 is a
1.2 GHz grade of release 1.1, reading 0x0102: the same function,
synthesized and laid out anew with `clk` at 833 ps, with the outline,
pins, keep-out and M9 straps of the 1.1 GHz part, so that the top level can
swap the two.

This commit's layouts of releases 1.1 and 1.2 carry three repairs of
faults found after release. A high-priority credit, or a best-effort
credit past a channel's own 8 slots, could take the slots that idle
best-effort channels still own, so a partition could stop for as long as
the high-priority list stayed full (review row R26). Hold repair used two
delay cells that the kit's dont-use list bars, and now uses the kit's hold
buffer alone. And a write of `bucket_depth` 0 while a throttled partition
was being granted wrapped its token count from 0 to 15, so the partition
drained its backlog while still throttled (review row R27). The block is
laid out anew with the repaired RTL, release 1.1's ECO adds the revision
register to it as before, and the grade is laid out anew from the same
RTL. Every layout keeps release 1.1's pins.

<img src="runs/routed.png" alt="Routed layout" width="300">

Routed block layout of run R31, with the repaired RTL: the SRAM columns at
the west, the allocator cluster at the centre, egress at the east and the
keep-out at the south-east, crossed only by M6 and M7.

The RTL was frozen at commit 0243d33 (run R09). From there on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. Two have been made since: the credit manager's counted total
(commit dbbfadd), for review row R26 and the `own_slots` run that fails
without it, and the token bucket's count held at zero (commit 5fe8870),
for review row R27 and the `depth_zero` run that fails without it. Release 1.1's revision register is a patch,
`eco/revision.patch`, that `make` applies to a copy of the RTL and bench.

## Releases

| Release | Commit | Change | Closing run | Sign-off | Release bars |
|---|---|---|---|---|---|
| 1.0 | 537238c (design, flow and views of 3b6a9e5) | the block | R15 | SIGNOFF PASS | SIGNOFF PASS |
| 1.1 | 37a9d56 (design, flow and views of 14c45fb) | revision register at 0x82, by ECO on release 1.0's routed layout | R17 | SIGNOFF PASS | SIGNOFF PASS (R20) |
| 1.2 | 21318b7 (design, flow and views of a568105) | 1.2 GHz grade, release 1.1 laid out anew at 833 ps, revision 0x0102 | R27 | SIGNOFF PASS | SIGNOFF PASS (R28) |
| 1.1 and 1.2 repaired | 87bd7fa (layouts and views of 0329886) | the credit rule of review R26, hold repair with the kit's hold buffer alone, release 1.1's pins placed by the block's flow | R29 | SIGNOFF PASS for both parts | SIGNOFF PASS for both (R30) |
| 1.1 and 1.2 with the token bucket repair | this commit (layouts and views of fc68166 and a8b1778) | the token bucket count of review R27, release 1.1's ECO on fill that no M1 or M2 wire crosses | R31 | SIGNOFF PASS for both parts | SIGNOFF PASS for both (R32) |

Releases 1.0, 1.1 and 1.2, as released, carry the credit fault of review
row R26 and the token bucket fault of review row R27, and the repaired
releases of R29 carry the token bucket fault. The scripts of release 1.1's revision in metal (`make
eco-metal`, run R18) were written for release 1.1's layout of commit
37a9d56 and run there. No later layout needs them, and neither CI nor
`make signoff` runs them.

## Targets and results

The figures below are from run R31: the sign-off command on release 1.1
(configuration `fibrolite_xbar_eco`) and on the grade
(`fibrolite_xbar_1200`) with the repaired token bucket, and the project's
own checks on both layouts. The layouts were built with 8 threads, the
block and the grade from synthesis at commit 5fe8870 and release 1.1's ECO
at commit 4d64700, and their views committed in fc68166 and a8b1778. The
sign-off command said SIGNOFF PASS for both, release 1.1's in its second
run after the ECO change (run record R31), and the own checks passed on
both layouts, 9 of 9 and 11 of 11. The figures of releases 1.0 to 1.2 as
released are in their closing runs R15, R17 and R27, and those of the
repaired releases without the token bucket repair in R29.

| Target | Limit | Release 1.1 | Release 1.2 | Status |
|---|---|---|---|---|
| Throughput, every port to its own slice | 8 requests a cycle; 9.6 a ns for 1.2 | 8 | 8, 9.75 requests a ns | met |
| Idle latency | at most 10 cycles | 8 | 8 | met |
| Report to last grant of a throttled partition | at most 8 cycles | 3 | 3 | met |
| No grant of a throttled partition after a write of `bucket_depth` 0 | none after cycle X + 3 | `depth_zero`: 0 flits of the partition from X + 9 to the window end, 47 of 47 held requests after it | the same run at 0.833 ns | met |
| Best-effort channel back to its own 8 slots with the high-priority list full | the bound table of the interface specification | `own_slots`: 60 requests in 68 cycles beside 64 high-priority slots | the same run at 0.833 ns | met |
| Coverage of lines and branches | 90% | 100% and 100% | 100% and 100% | met |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 100% and 100% | 100% and 100% | met |
| Revision at 0x82 | 0x0101, and 0x0102 for 1.2 | read after reset, in traffic and after each reset, on the RTL and both netlists | the same | met |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps, 833 ps for 1.2, 30 ps uncertainty | +14.5 ps setup (an ingress input) | +12.9 ps (an ingress input) | met |
| Hold at SS, TT and FF, both modes | 10 ps uncertainty | +26.4 ps at SS, +12.0 at TT, +6.7 at FF | +21.0 at SS, +12.0 at TT, +6.3 at FF | met |
| Management clock and port budgets | 5 ns, 2.5 ns, the port delays | slack, sdc, constrained and clocks groups pass | the same | met |
| Port skew at SS, clock slew at TT | 5% of the period (45.5, 41.65 ps), 60 ps | 10.0 ps, 28.5 ps | 16.3 ps, 29.2 ps | met |
| Scan shift mode | 100 MHz | +518 ps at SS | +437 ps at SS | met |
| Slew, capacitance, fanout | Liberty's and the SDC's | no pin over | no pin over | met |
| Cells | about 50,000 (45,000 to 55,000) | 85,211 synthesized for the block, 97,259 placed | 86,545 synthesized, 99,648 placed | missed |
| Outline | 1.5 times taller than wide, 46% | 171.61 x 257.31 um (44,157 um2, goal 44,160), 48.7% routed | the same outline, 49.4% routed | met |
| Pins, pin order and outline of release 1.1 | kept | LEF equal to release 1.1's | frozen 3 of 3, LEF equal | met |
| Keep-out, pin sides, SRAM columns, 16 scan chains | as planned | floorplan and scan check, scan shift 16 of 16, reset X | the same | met |
| SLVT share | at most 35% of cells | 6.4% | 8.4% | met |
| Static IR drop, bump feed, 2.5 mW a SRAM | 2% a rail | VDD 1.02%, VSS 1.86% (13.0 mV) | VDD 1.41%, VSS 1.87% (13.1 mV) | met |
| Layer RC before routing against extraction, nets over 20 um | 10% median, 25% for nine in ten | -4.0% and 19.0% (6,165 nets) | -4.3% and 19.4% (6,566 nets) | met |
| Stage setup margins | written, no global-route escape | 200, 60, 10 ps written, 198.3, 60.3, 6.5 needed, 0 escapes | 220, 95, 10 written, 130.5, 30.7, -1.2 needed, 0 escapes | met |
| SRAM clock against its registers (own check) | within 30 ps of their mean | 6.9 ps | 4.5 ps | met |
| Router and DRC deck | no marker, no rule beyond stock blocks' | router 0, deck 0 (94 of 468 windows) | the same | met |
| LVS, equivalence, rtl proof, gate-level simulation, crossings | pass | pass, the rtl group a full proof | pass, a full proof | met |
| Hold repair cells | the kit's dont-use list | 3,426 `BUFx2` RVT, no `HB*xp67` | 3,857 `BUFx2` RVT | met |
| ECO on the block's layout (`[frozen]`, goals) | no start cell removed or moved, at most 37 added, 64 nets | 5 of 5 kept, 0 removed, 0 moved, 37 added, 62 nets | \- | met |
| Hand-off views | rebuilt equal to the committed ones | rebuilt 12 of 12, view check 0 faults | rebuilt 6 of 6, view check 0 faults | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 groups, own checks 9 of 9 | SIGNOFF PASS, 30 groups, own checks 11 of 11 | met |
| Release bars | `signoff run --release`, nothing open | SIGNOFF PASS, 31 groups, record 18 of 18 (R32) | SIGNOFF PASS, 31 groups, record 19 of 19 (R32) | met |

## Closed and open

Closed:

- the specification, the plan with its review tables (R1 to R27, E1 to E5
  for release 1.1 and G1 to G5 for release 1.2), the delivered flow
  (`doc/flow.rst`, with sections on ECOs and on the grade) and the
  integration notes
- the full-size RTL, frozen at commit 0243d33 but for the credit and token
  bucket repairs, and its testbench of 12 bench entries (14 runs,
  `depth_zero` chained behind `latency` and `own_slots` before
  `starvation`) with full coverage and every drawn mutant caught;
  CI also drives all 128 monitor counters to saturation in the simulator
- constraints for both modes, synthesis, and the flow to GDS with its
  guards, the fitted layer RC table, the written stage margins and a hold
  margin derived from measured flow-to-sign-off differences
- releases 1.0, 1.1 and 1.2, each with SIGNOFF PASS on its closing run and
  its release bars (R15, R17 and R20, R27 and R28)
- the credit repair (review row R26): the counted total in the credit
  manager, the bound table of the interface specification and the plan's
  section "Credits", the `own_slots` run and the model's check of the
  counted total, which both fail on the old credit manager
- hold repair with `BUFx2_ASAP7_75t_R` alone, the kit's dont-use list kept
  whole but for fillers, `SDFH` and `ICGx1_ASAP7_75t_R`
- release 1.1's pins in the block's flow (`flow/pins.tcl`), so every LEF
  equals release 1.1's
- the repaired releases 1.1 and 1.2 (run R29): SIGNOFF PASS for
  `fibrolite_xbar_eco` and `fibrolite_xbar_1200`, the own checks on both
  layouts and both correlation targets met on each, and the release bars
  of both (run R30)
- the token bucket repair (review row R27): the count held at zero in
  `rtl/token_bucket.v`, the statement in the interface specification's
  section on token buckets, the `depth_zero` run and the model's check,
  which both fail on the old token bucket
- release 1.1's ECO on fill that no M1 or M2 signal wire crosses, so that
  the router moves no neighbour's wire (62 nets rerouted, the 62 whose pins
  the edit changes)
- both parts with the token bucket repair (run R31): SIGNOFF PASS for
  `fibrolite_xbar_eco` and `fibrolite_xbar_1200`, the own checks on both
  layouts with both correlation targets met on each, and the release bars
  of both (run R32)

Open:

- `cells-estimate`, in `tb/pending` with its figure: 85,211 synthesized
  cells for the block against the customer's estimate of 45,000 to 55,000.
- the closing run of the current parts as one `make signoff` from an
  empty build folder has not been made. R31 ran `make signoff` on layouts
  built in one folder, and release 1.1's sign-off command a second time
  alone after the ECO change.

Known weaknesses:

- The SRAM views are typical only, so every figure on an SRAM path, power
  and IR drop included, is an estimate.
- The rtl group of the sign-off command, which compares the RTL with the
  routed netlist, was not a full proof up to release 1.2: 1,108 of 77,433
  points in release 1.0 (R15), 1,173 in release 1.1 (R17) and 1,123 in
  release 1.2 (R27) rested on 20,000 random cycles. On the layouts of R29
  and R31 the group proved every compare point.
- The sign-off command's bench saturates 5 of the 128 monitor counters,
  because all 128 take about 114 s in its simulator; `make saturation`
  covers all of them in CI instead. The bench matches management reads
  within a window of cycles.
- The sign-off bench takes 12 entries, so the `own_slots` run is chained
  before the starvation run in one entry (`+test=own_slots
  +then=starvation`). Its per-cycle check that a channel below its own 8
  slots gets a credit within 8 cycles uses a bound that the bench chose,
  since the specification gives none. It drives one port and one
  partition past the own slots.
- The model leaves up to 5 requests uncounted at a slice that has run out
  of credit, so its counted-total check misses the first high-priority
  credit past the bound there and flags the second; the `own_slots` run's
  exact use checks cover that case.
- The counted sums in the credit manager are registers, stepped with each
  credit and freed slot, so a sender that broke the link protocol would
  leave them wrong until a reset, as the channel counts already were.
- The `depth_zero` run is the only bench run that fails on the old token
  bucket. The throttle run and random seeds 1 to 8 pass on it, since none
  writes a depth of 0 while a throttled partition is being granted. The
  run drives one port and one partition, with the write in one cycle of
  the grant stream.
- The model's check of a grant after a depth of 0 judges only grants whose
  cycle it knows exactly. After a slice-credit stall it fails a grant only
  if every cycle in which it could have been made followed a depth of 0.
  The model prints at most 40 failure messages, and counts the rest.
- A measurement made while the `depth_zero` run was written found that
  the bench's `next_window_end()` gives one cycle before the window's last
  cycle (22,412 for a window that ended in cycle 22,413). Read against the
  throttle run, this puts its crossing "in the last cycle" of a window in
  the last but one, and its two crossings at the 8-cycle edge one cycle
  further from the end than its comments say. The throttle run was not
  run again to show it, and the bench was not changed with the token
  bucket repair. The `depth_zero` run allows for the offset.
- Release 1.1's written clock-tree margin of 60 ps was short by 0.3 ps in
  R31 (60.3 ps needed). Only the global-route margin is judged, and no
  endpoint escaped it (6.5 ps needed against 10). Its placement margin
  was met by 1.7 ps (198.3 needed against 200). The VSS drop of both parts
  has about 1 mV of margin (13.0 and 13.1 mV against 14.0).
- The largest class of hold buffers is the input ports (1,510 of 3,426 on
  release 1.1, 1,603 of 3,857 on the grade), whose registers sit on leaves
  after the mean clock arrival at FF.
- The DRC deck samples: it ran on 94 of the die's 468 windows in each run.
- The placement density of 0.80 comes from a single-seed trial (R02).
- The ECO stage is written for this change. It finds the sample enable from
  the form that synthesis gave 7 of the 16 `read_hold` registers and builds
  the decode for an address with two set bits; another form stops it, and
  the proof against the resynthesized RTL covers the other nine registers.
- The frozen table of the ECO has no exception for the displaced fill
  cells, because the placement check does not count fill.
- The ECO's goal of 64 rerouted nets comes from the trial run R16 on
  release 1.0's layout. The first ECO on R31's block layout rerouted 65
  and failed it, until the stage kept its new cells off fill under M1 and
  M2 signal wires. The stage leaves any fill under such a wire in place,
  so it may reach further from the registers on another layout.
- The 16 spare ties have no load, so the sign-off command does not count
  them among the added cells.
- The grade's pins follow release 1.1's, which were placed for release
  1.1's netlist. They cost the grade about 8 ps of setup at sign-off
  against its own pin placement (R25 against R26).
- `flow/eco.tcl` repeats the SRAM pin access strips of `flow/route.tcl`,
  and `flow/eco_metal.tcl` routes its two nets without them.

## Release 1.0

Release 1.0 is commit 537238c. Its design, flow,
constraints, sign-off configuration and committed views are those of
commit 3b6a9e5, and the commits after it change only the run records and
documents. From a fresh checkout of commit 3b6a9e5 with an empty build
folder:

1. `make ci` passed, 11 of 11 steps (also on commit ba26d14, the records
   of R15).
2. `make signoff SIGNOFF_ARGS=--record` said SIGNOFF PASS, and the
   project's own checks passed, 12 of 12 (run R15).
3. `make views` rebuilt the views as part of that run, and the rebuilt
   check passed: they equal the committed ones byte for byte.
4. `signoff run signoff/fibrolite_xbar.toml --release` on the same build
   said SIGNOFF PASS, 30 groups passed, the record of R15's figures among
   them (18 of 18), in 146 minutes with 4 jobs.

## Release 1.1

Release 1.1 is commit 37a9d56. Its design, flow, constraints, sign-off
configuration and committed views are those of commit 14c45fb. The commits
from 14c45fb to 37a9d56 add the ECO picture's make target and set the new
revision in the bench model's copy of the metal configuration (run R18),
both in the Makefile and changing neither layout, and otherwise change only
run records and documents. The closing run R17 ran on commit 0f898bc and
the release run R20 on commit aad34c4, both among them. From a fresh checkout with
an empty build folder:

1. `make ci` passed, 12 of 12 steps, the patched bench among them, on
   commit 0f898bc, in 26 minutes with 4 sign-off jobs beside the sign-off
   runs of R17.
2. `make signoff SIGNOFF_ARGS=--record` on commit 0f898bc (run R17) built
   both layouts and both sets of views, and the sign-off command said
   SIGNOFF PASS for `fibrolite_xbar` (29 groups passed; frozen, antenna,
   levels, faults and record not applicable) and for `fibrolite_xbar_eco`
   (30 passed; antenna, levels, faults and record not applicable, since a
   run with `--record` writes the figures and compares none). The
   project's own checks passed on both layouts, 19 of 19, with both
   correlation targets met on each: layer RC -3.7% and 18.5% (6,405 nets
   of the ECO layout, 6,402 of release 1.0's) and no stage margin escape.
3. `signoff run signoff/fibrolite_xbar_eco.toml --release` said SIGNOFF
   PASS in run R20, on a fresh clone of commit aad34c4 (0f898bc with
   release 1.1's rows in `runs/signoff.csv` and documents) with an empty
   build folder: `make eco-views` built both layouts, equal to R17's byte
   for byte, and the release run passed 31 groups, the record group among
   them (18 of 18 against R17's rows); antenna, levels and faults are not
   applicable. It took 2 h 14 min with 14 jobs. Two earlier release runs on
   R17's build did not give the verdict: the first said SIGNOFF FAIL on its
   record group alone, judged 46 seconds before the closing command wrote
   release 1.1's rows to `runs/signoff.csv`, with the other 30 groups
   passed; the second was stopped unfinished at the end of that session,
   with 25 groups passed and none failed (run record R17).
4. The views of release 1.1 were built by `make eco-views` from the ECO
   layout and committed under `views/eco/` (rebuilt 6 of 6 in R17). They
   stand at commit 37a9d56. Commit 0329886 replaced their Liberty and SDC
   files with the repaired layout's, and the LEF is unchanged.

## Release 1.2

Release 1.2 is commit 21318b7. Its design, flow, constraints, sign-off
configuration and committed views are those of commit a568105, and the
commits between change only documents, run records and the bad cases'
harness.

<img src="runs/grade_routed.png" alt="Routed layout of the 1.2 GHz grade" width="300">

Routed layout of the grade in runs R26 and R27, with release 1.1's outline,
pins, keep-out and M9 straps.

The grade is release 1.1's patched copy with `REVISION` set to 0x0102 in
the RTL and in the bench model, and with both modes' constraints at 833 ps.
`make grade` synthesizes the copy and runs the block's stages on it in
`build/grade`, with `flow/grade_1200.tcl` after the block's settings. The
grade's own settings are its SLVT registers, its port buffers kept out of
hold repair, the input hold buffers that the hold margin does not need
taken out, setup repair to 10 ps, a tree skew bound of 15 ps and VSS
taking a larger share of M8 west of the VSS bumps (`doc/flow.rst`, section
"The 1.2 GHz grade", and runs R21 to R26).

1. `make ci` passed 13 of 13 steps on commit 5129172, the last before
   a568105 that changes more than documents, in 28 minutes beside R26.
   Commit a568105 changes only the testbench and documents.
2. `make signoff SIGNOFF_ARGS=--record` (run R27), from a fresh clone of
   commit 3014c75 with an empty build folder, moved to a568105 before the
   sign-off command started, said SIGNOFF PASS for `fibrolite_xbar_1200`
   (29 groups) and for `fibrolite_xbar_eco` (29 groups). The lock group
   was not applicable there, since the clone stood apart from the locked
   files. The own checks passed on both layouts but for the moved-pin bad
   case on the grade's layout, whose harness looked for the set-up in the
   grade's build folder. Commit 3a7f1d2 mended the harness, and the four
   bad cases were then caught on R27's build. Release 1.0's and 1.1's DEFs
   kept R17's MD5s, and the grade's is 684a1c02baaadfa0132cbe9cf7876da1.
3. `signoff run signoff/fibrolite_xbar_1200.toml --release` on commit
   21318b7 and R27's build said SIGNOFF PASS, 31 groups with lock and
   record, every recorded figure equal to R27's (run R28, 1 hour with 8
   jobs).
4. The grade's views were built from the same layout by `make grade-views`
   and committed under `views/grade/` (rebuilt group 6 of 6 in R27 and
   R28). Commit 0329886 replaced them with the repaired grade's.

## Repair of releases 1.1 and 1.2

The repair is the RTL of commit dbbfadd, the hold buffer list of commit
13ec7ab and the pin step of commit f8af70a, laid out in run R29. Its
layouts and views are those of commit 0329886.

`make eco` builds the block with the repaired RTL and the kit's hold buffer
alone, with every signal pin placed as in release 1.1's abstract, and
applies release 1.1's ECO to it as before (53 cells, 62 nets). `make grade`
lays out the grade from the same RTL. Both LEFs equal release 1.1's.

1. `make ci` passed 13 of 13 steps on commit 0329886, in 15 minutes with 4
   jobs beside R29.
2. The sign-off command said SIGNOFF PASS for `fibrolite_xbar_eco` (30
   groups with lock, rebuilt 12 of 12 against the views of commit 0329886)
   and for `fibrolite_xbar_1200` (30 groups), with `--record`, which
   renewed their rows in `runs/signoff.csv`. The own checks passed, 9 of 9
   and 11 of 11, the four routed-layout bad cases caught on the grade's
   layout (run R29).
3. `signoff run --release` on both configurations, on a clone of commit
   ac657c2 (R29's rows in `runs/signoff.csv`) with R29's build, said
   SIGNOFF PASS, 31 groups each with lock and record (run R30). The
   closing run as one `make signoff` from an empty build folder has not
   been made.
4. Release 1.0's configuration was not run on the repaired block layout,
   which is the start of the ECO and no release of its own. Release 1.0's
   committed views under `views/` were those of that layout until commit
   fc68166.

## Token bucket repair

The repair is the RTL of commit 5fe8870, its test in the bench and model
(commits 49ee4fc to e14caa6), and the ECO stage's wire-free room of commit
4d64700, laid out in run R31. Its layouts and views are those of commits
fc68166 (the block and the grade) and a8b1778 (release 1.1).

1. `make ci` passed 13 of 13 steps on commit a8b1778, from a fresh clone
   with an empty HOME, in 15 minutes with 4 jobs beside release 1.1's
   sign-off command.
2. `make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12` on commit 25aadf7
   (run R31), on layouts built in the same build folder, said SIGNOFF PASS
   for `fibrolite_xbar_1200` (30 groups) and SIGNOFF FAIL for
   `fibrolite_xbar_eco` on one goal, `nets_rerouted` 65 against 64, with
   the other 29 groups passed. The own checks passed, 9 of 9 on that ECO
   layout and 11 of 11 on the grade's, the four routed-layout bad cases
   caught.
3. Commit 4d64700 kept the ECO's new cells off fill under M1 and M2
   signal wires. `make eco` and `make eco-views` rebuilt release 1.1's
   layout and views (committed in a8b1778), and `make eco-signoff-command
   SIGNOFF_ARGS=--record` with 10 jobs said SIGNOFF PASS for
   `fibrolite_xbar_eco` (30 groups, 62 nets rerouted). Its 9 own checks
   passed on the new layout.
4. `signoff run --release` on both configurations, on clones of commits
   305478b and e445961 (R31's rows in `runs/signoff.csv`) with R31's
   build, 6 jobs each side by side, said SIGNOFF PASS, 31 groups each with
   lock and record (run R32).
5. Release 1.0's configuration was not run on the block layout, which is
   the start of the ECO and no release of its own. Release 1.0's committed
   views under `views/` are now those of that layout.

## Hand-off views

`make views` builds the views from the routed layout in the build folder,
and `make check-views` holds them against the layout and the sign-off run.
The LEF, Liberty and SDC files are committed under `views/`, and the
sign-off command checks that they equal the ones just built. The GDS, the
netlists and the SPEF files are rebuilt by `make views` and never committed,
since the repository holds no netlist, GDS or SPEF.

| View | File | Contents |
|---|---|---|
| LEF | `views/fibrolite_xbar.lef` | outline, every pin on its edge and layer, VDD and VSS on the M9 straps and the M8 ring, M1 to M7 closed over the die and the keep-out |
| Liberty | `views/fibrolite_xbar_{SS,TT,FF}.lib` | timing models, each from a session with that corner alone and constraints without `set_driving_cell` |
| SDC | `views/fibrolite_xbar_{func,shift}.sdc` | each mode as timed at sign-off, port budgets resolved on this layout |
| GDS | `build/views/fibrolite_xbar.gds` | the merged, filled layout, the SRAM as a black box |
| netlist | `build/views/fibrolite_xbar.v`, `fibrolite_xbar_physical.v` | the routed Verilog without and with the physical-only cells |
| SPEF | `build/views/fibrolite_xbar_{SS,TT,FF}.spef` | the routed layout's extraction, one a corner |

Release 1.1's views are built by `make eco-views` into `build/eco/views/`,
and its LEF, Liberty and SDC files are committed under `views/eco/`. Every
layout places its signal pins from that LEF, so the block's and the
grade's LEFs equal it. Release 1.2's views are built by `make grade-views`
into `build/grade/views/`, and its Liberty and SDC files are committed under
`views/grade/`. Its LEF equals release 1.1's, which the grade's sign-off
configuration holds it to, so it is not committed again.

The integration notes (`doc/integration.rst`) give the pin map, port timing,
clocks, scan chains, resets, feed points and keep-out for the top level.

## Using it

The tools the project needs are the sign-off command `signoff`, and the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD and KLayout. The test
command is

    make ci

which runs the sign-off command's function groups (lock, design, bench,
coverage, mutants), the full saturation of all 128 monitor counters in the
simulator, the bench of release 1.1's patched copy, the bench of release
1.2's copy at 0.833 ns, the
flow through placement with its guards, which also read release 1.2's
constraints, the floorplan and scan checks, the scan shift, reset X, Vt
and revision checks with their bad cases, the early constraint check on
the placed DEF and the equivalence proof of the placed netlist. It took
15 minutes for commit a8b1778 with 4 jobs beside R31, 15 for commit
0329886 with 4 jobs beside R29, 28 minutes for
commit 5129172, 31 for commit 6234c1c and 40 for commit
affa11f, with 4 jobs beside the grade's sign-off and layout runs, 22 for commit aad34c4 with 4
beside the release run of R20, and about 13 for commit 3b6a9e5 with 8.

`make place` builds the layout through placement in `build/`, and `make gds`
carries it through the clock tree, routing and fill to GDS (about 10
minutes with 8 threads from synthesis in R31, and about 30 from an empty
build folder in R29, beside other runs). `make eco` applies release 1.1's patch to a
copy, synthesizes it as the reference of the proof and runs the ECO on the
block's routed database into `build/eco/` (a few minutes). `make
eco-metal` changes the revision in metal alone on release 1.1's layout of
commit 37a9d56, where it runs (see `doc/flow.rst`, section "ECOs"). `make views`
and `make eco-views` build the hand-off views of each release.

`make grade` builds release 1.2's layout in `build/grade` (about 10
minutes with 8 threads from its netlist to GDS in R31, and about 20 in R27
and R29), and `make grade-views` its views.

`make signoff` rebuilds what changed up to the three GDS files, builds the
three sets of views, runs the sign-off command on release 1.1 (the ECO)
and on release 1.2 (the grade) side by side with half of `SIGNOFF_CORES`
jobs each, and then the project's own checks on both routed layouts: the
floorplan and scan check, scan shift and reset X simulations of the routed
netlist, the Vt mix, the SRAM clock check, the layer RC and stage margin
checks, the view check, the hold buffer report and, on the grade, the
endpoint classes and the bad cases of the routed-layout checks. Release
1.0's own configuration runs alone (`make signoff-command`) when the frozen
flow changes. In R27 the whole of `make signoff` took about 1 hour 40
minutes after the layouts, with 12 sign-off jobs, and in R31 about 1
hour 20 minutes. In R17, with release 1.0
and the ECO, it took about 4 hours 10 minutes from an empty build folder, with 8 flow threads and 10 sign-off jobs: 28
minutes to both GDS files, 3 for the views, 3 hours 15 for the two
commands and 20 for the own checks. The single-threaded timing audit of
each mode is the long pole, so give each command at least 4 jobs, so that
both modes' audits start early. The two commands with a release run beside
them held 48 GB of memory and 32.5 GB of swap on a machine of 48 GB: give
such a machine about 64 GB of swap, or run less beside them. `make signoff
SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. A release run
(`signoff run signoff/fibrolite_xbar_eco.toml -D build=build --release`)
judges the record against the committed `runs/signoff.csv`, so start it
only once that file holds the rows; after `make eco-views` it took 2 hours
14 minutes with 14 jobs (R20). `make layer-rc` refits
the RC table to a routed run and its sign-off extraction, `make
picture-routed` draws the routed block and `make picture-eco` the ECO's
region.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, and the SRAM model |
| `eco/` | release 1.1's patch to the RTL, bench and model |
| `tb/` | the testbench, the reference model and the list of open items (`tb/pending`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | technology set-up, layer RC table, the place-and-route stages, the ECO, the views and the 1.2 GHz grade's settings |
| `tools/` | tool commands, the synthesis script and tool notes |
| `scripts/` | the project's own checks, reports, CI and sign-off steps |
| `tests/` | bad cases that each own check must catch |
| `signoff/` | sign-off configurations, locked limits and feed points |
| `views/` | the committed hand-off views, release 1.1's under `views/eco/` and release 1.2's under `views/grade/` |
| `doc/` | plan, interface specification, review table, delivered flow, integration notes |
| `runs/` | run table, run records, the recorded sign-off figures and the layout picture |
