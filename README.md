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
(0x0101, major and minor), built by a functional ECO into release 1.0's
signed-off routed layout. Release 1.0 reads 0 there.

Release 1.2 is a 1.2 GHz grade of release 1.1, reading 0x0102 at 0x82: the
same function, synthesized and laid out anew with `clk` at 833 ps, with the
outline, pins, keep-out and M9 straps of the 1.1 GHz part, so that the top
level can swap the two. It is not signed off. Its layout passes the slack,
power and layout groups, but the locked testbench's core reset run fails at
833 ps (see Release 1.2 below).

<img src="runs/routed.png" alt="Routed layout" width="300">

Routed layout of run R15: the SRAM columns at the west, the allocator
cluster at the centre, egress at the east and the keep-out at the
south-east, crossed only by M6 and M7.

<img src="runs/eco_region.png" alt="ECO cells of release 1.1" width="180">

Release 1.1's ECO in run R17, 15 x 21 um near the north edge (x 122 to
137 um, y 219 to 240 um): the 53 new cells in green, among the management
port's registers. Signal wires are not drawn.

The RTL is frozen at commit 0243d33 (run R09). From there on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. None has been made since. Release 1.1's change is a patch,
`eco/revision.patch`, that `make` applies to a copy of the RTL and bench.

## Releases

| Release | Commit | Change | Closing run | Sign-off | Release bars |
|---|---|---|---|---|---|
| 1.0 | 537238c (design, flow and views of 3b6a9e5) | the block | R15 | SIGNOFF PASS | SIGNOFF PASS |
| 1.1 | 37a9d56 (design, flow and views of 14c45fb) | revision register at 0x82, by ECO on release 1.0's routed layout | R17 | SIGNOFF PASS | SIGNOFF PASS (R20) |
| 1.2 | not released; run R26 on the layout of commit 1a715b5 | 1.2 GHz grade, release 1.1 laid out anew at 833 ps, revision 0x0102 | none yet: R26 ran the grade's configuration alone | no verdict yet: bench, coverage, mutants and gatesim open on the core reset run, the timing audit unfinished (R26) | not run |

## Targets and results

The figures below are from the closing run R17 of release 1.1: the whole
sign-off command on the ECO layout (configuration `fibrolite_xbar_eco`),
built by `make` from an empty build folder on commit 0f898bc, with the
project's own checks on the same layout. The sign-off command said
SIGNOFF PASS (run record R17). Release 1.0's layout, rebuilt in the same
build folder, gave views equal to the committed ones byte for byte and the
figures that R15 recorded (see Release 1.0 below).

| Target | Limit | Measured | Status |
|---|---|---|---|
| Throughput, every port to its own slice | 8 requests a cycle | 8 | met |
| Idle latency | at most 10 cycles | 8 | met |
| Report to last grant of a throttled partition | at most 8 cycles | 3 | met |
| Coverage of lines and branches | 90% | 100% and 100% | met |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 100% and 100% | met |
| Revision at 0x82 | 0x0101 after reset, in traffic, after each reset | read after reset, in traffic, after a core reset and in the first cycle after a management reset, and checked against the model, on the RTL and on the routed netlist | met |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps with 30 ps uncertainty | +16.8 ps setup (allocator loop, as in release 1.0) | met |
| Hold at SS and FF, both modes | 10 ps uncertainty | +26.4 ps at SS, +7.5 ps at FF | met |
| Management clock and port budgets | 5 ns, 2.5 ns, the port delays | slack, sdc, constrained and clocks groups pass | met |
| Port skew at SS, clock slew at TT | 45.5 ps, 60 ps | 19.6 ps, 27.9 ps | met |
| Scan shift mode | 100 MHz | +533 ps setup at SS, hold as in func | met |
| Slew, capacitance, fanout | Liberty's and the SDC's | worst slew 247 ps against 320, no pin over | met |
| Cells | about 50,000 (45,000 to 55,000) | 87,712 synthesized for release 1.0 (86,712 for the patched copy), 99,353 placed | missed |
| Outline | 1.5 times taller than wide, 46% | 171.61 x 257.31 um (44,158 um2, goal 44,160), 49.0% routed | met |
| Keep-out, pin sides, SRAM columns, 16 scan chains | as planned | floorplan and scan check on the ECO DEF, scan shift of its routed netlist (16 of 16 chains) | met |
| SLVT share | at most 35% of cells | 6.3% (6,234 of 99,353) | met |
| Static IR drop, bump feed, 2.5 mW a SRAM | 2% a rail | VDD 1.00%, VSS 1.89% (13.3 mV) | met |
| Layer RC before routing against extraction, nets over 20 um | 10% median, 25% for nine in ten | -3.7% and 18.5% (6,405 nets) | met |
| Stage setup margins | written, no global-route escape | 200, 60 and 10 ps written, 0 escapes (0.8 ps needed at global route) | met |
| SRAM clock against its registers (own check) | within 30 ps of their mean | 7.1 ps | met |
| Router and DRC deck | no marker, no rule beyond stock blocks' | router 0, deck 0 (94 of 468 windows) | met |
| LVS, equivalence, gate-level simulation, crossings | pass | pass (rtl group: see known weaknesses) | met |
| Release 1.0's layout kept (`[frozen]`) | placement, clock tree, pins, pin order, outline | 5 of 5 kept | met |
| ECO size (goals) | 0 cells removed, 0 moved, at most 37 added and 64 nets rerouted | 0 removed, 0 moved, 0 resized, 37 added, 64 nets rerouted | met |
| Hand-off views | rebuilt views equal the committed ones | rebuilt check 6 of 6 (byte for byte), own view check 0 faults | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 groups, and 29 for release 1.0 in the same run; own checks 19 of 19 | met |
| Release bars | `signoff run --release`, nothing open | SIGNOFF PASS, 31 groups passed, the record of R17's figures 18 of 18 (run R20, a fresh clone of commit aad34c4) | met |

### Release 1.2 beside release 1.1

The grade's figures are from run R26: the whole sign-off command on the
grade's layout (configuration `fibrolite_xbar_1200`) with 14 jobs, and the
project's own checks on the same layout. The layout was built with 8
threads from commit 1a715b5, outside a closing run. The later changes to
the grade's settings (commits 3f99cc0 and 5129172) write its stage margins
and tidy its grid script, and leave its layout as it is. Release 1.1's
figures are those of the table above (R17). No closing run of `make
signoff` has been made for release 1.2.

| Target | Limit | Release 1.1 (R17) | Release 1.2 (R26) | Status of 1.2 |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps, and 833 ps for 1.2, with 30 ps uncertainty | +16.8 ps (allocator loop) | +11.7 ps (an ingress input; the allocator loop +22.4 ps) | met |
| Throughput at the period reached | 1.2: at least 9.6 requests a ns | 8 a cycle | 8 a cycle at 0.833 - 0.0117 ns, 9.74 requests a ns (the goals group had not run) | met by the figures |
| Hold at SS, TT and FF, both modes | 10 ps uncertainty | +26.4 ps at SS, +7.5 ps at FF | +22.6 ps at SS, +12.2 at TT, +6.0 at FF | met |
| Port skew, clock slew at TT | 5% of the period (45.5 ps, 41.7 ps), 60 ps | 19.6 ps, 27.9 ps | the clocks group had not finished | not judged |
| Scan shift mode | 100 MHz | +533 ps at SS | +447 ps at SS | met |
| Slew, capacitance, fanout | Liberty's and the SDC's | no pin over | no pin over (13 of 13) | met |
| Function groups | the bench, coverage and mutants pass | pass | bench 15 of 16 runs, the core reset run failing; coverage and mutants stop on it | open |
| Gate-level simulation | every run on both netlists | pass | 22 of 24, the core reset run failing on both | open |
| Equivalence, rtl, LVS, crossings | pass | pass | pass (rtl: 1,123 of 77,433 points on random cycles) | met |
| Cells | 45,000 to 55,000 | 86,712 synthesized | 87,112 synthesized, 100,363 placed | missed |
| Pins, pin order, outline of release 1.1 (`[frozen]`) | kept | \- | 3 of 3 kept | met |
| LEF equal to release 1.1's | byte for byte | \- | equal (rebuilt group 6 of 6) | met |
| Keep-out, pin sides, SRAM columns, 16 scan chains | as planned | met | floorplan check on the grade's DEF, scan shift of its routed netlist 16 of 16 chains, reset X clean | met |
| SLVT share | at most 35% of cells | 6.3% | 12.7% (12,789 of 100,363) | met |
| Static IR drop, bump feed, 2.5 mW a SRAM | 2% a rail | VDD 1.00%, VSS 1.89% | VDD 1.25% (8.77 mV), VSS 1.70% (11.9 mV) | met |
| Layer RC against extraction, nets over 20 um | 10% median, 25% for nine in ten | -3.7% and 18.5% | -3.7% and 19.1% (6,341 nets) | met |
| Stage setup margins | written, no global-route escape | 200, 60 and 10 ps, 0 escapes | 220, 95 and 10 ps written from R26, 0 escapes (1.4 ps needed at global route) | met |
| SRAM clock against its registers (own check) | within 30 ps of their mean | 7.1 ps | 19.8 ps | met |
| Router and DRC deck | no marker, no rule beyond stock blocks' | router 0, deck 0 | router 0, deck 0 (94 of 468 windows) | met |
| Hand-off views | rebuilt equal to the committed ones | 6 of 6, view check 0 faults | 6 of 6 (views built from this layout), view check 0 faults | met |

## Closed and open

Closed:

- the specification, the plan with its review tables (R1 to R25, and E1 to
  E5 for release 1.1), the delivered flow (`doc/flow.rst`, with a section on
  ECOs) and the integration notes
- the full-size RTL, frozen at commit 0243d33, and its testbench of 12 runs
  with full coverage and every drawn mutant caught; CI also drives all 128
  monitor counters to saturation in the simulator
- constraints for both modes, synthesis, and the flow to GDS with its
  guards, the fitted layer RC table, the written stage margins and a hold
  margin derived from measured flow-to-sign-off differences
- hold at FF, the VSS drop at the west edge and at the SRAM halos, the V6
  spacing of the SRAM stacks, the SRAM clock arrival and the slew on the
  scan enable network, each at its cause (runs R12 to R15)
- release 1.0: SIGNOFF PASS and the release bars on the closing run R15
- release 1.1's patch (`eco/revision.patch`), with reads of 0x82 at four
  points of the bench checked against the model and a wrong revision caught
  as a bad case; CI applies the patch and runs the patched bench
- the ECO stage (`make eco`, `flow/eco.tcl`): 53 cells added to release
  1.0's routed layout, no start cell removed, moved or resized, 64 nets
  routed again; the ECO configuration with its frozen table and goals
- release 1.1's views, built from the ECO layout and committed under
  `views/eco/`
- the cause of the ingress setup fall from R13 to R15 (run R19)
- release 1.1: SIGNOFF PASS for `fibrolite_xbar` and for
  `fibrolite_xbar_eco` in one run of `make signoff` (R17), with the
  project's own checks on both layouts, 19 of 19, and both correlation
  targets (layer RC and stage margins) met on each
- the revision changed in metal alone (run R18): the frozen base layers,
  lvs, routing, rtl and drc groups pass
- release 1.1's release bars: `signoff run signoff/fibrolite_xbar_eco.toml
  --release` said SIGNOFF PASS on a fresh clone of commit aad34c4 with an
  empty build folder, 31 groups passed, the record group among them (run
  R20)

- release 1.2's source, constraints and flow: the grade's copy with the
  revision 0x0102 and both modes at 833 ps (`make grade-source`), its bench
  and constraints in CI with a wrong revision caught, and its layout built
  by the block's stages with `flow/grade_1200.tcl`, while release 1.0's and
  1.1's DEFs keep R17's MD5s
- where the grade's time goes (run R21), and each class fixed at its cause
  in the grade's settings (runs R22 to R25): SLVT registers, port buffers
  out of hold repair, the tree's skew bound, the M8 grid towards VSS and
  the drop-in pins; the grade's views, its LEF equal to release 1.1's
- the grade's layout (run R26): setup, hold, electrical, power, IR drop,
  DRC, LVS, frozen pins and outline, rebuilt views, layer RC and stage
  margins pass, and so do the own checks that ran on it (the bad cases of
  the routed-layout checks were not run)

Open:

- `cells-estimate`, in `tb/pending` with its figure: 87,712
  synthesized cells against the customer's estimate of 45,000 to 55,000.
- release 1.2's core reset run, in `tb/pending` with the coverage, mutants
  and gate-level rows that need it: the locked testbench reads every
  snapshot within one monitor window of 5,400 core cycles, and at 833 ps
  its last management read ends after the window has turned over (cycle
  12,146 against 12,045). It passes at 0.85 ns and above. The RTL is not
  at fault, and the testbench is locked for this release.
- release 1.2's closing run (`make signoff SIGNOFF_ARGS=--record` from a
  fresh clone, judging `fibrolite_xbar_eco` and `fibrolite_xbar_1200` side
  by side) and its release run have not been made.
- R26's timing audit, from which the sign-off command's sdc, exceptions,
  constrained and clocks groups come, had not finished when this commit
  was made (it took about two hours in R20). The grade's port skew, clock
  slew and constraint checks at its sign-off are therefore not judged yet.
  The early check passed the grade's sdc, constrained and exceptions
  groups on its netlist, and the guards read its constraints on the
  placed layout in CI.

Known weaknesses:

- The SRAM views are typical only, so every figure on an SRAM path, power
  and IR drop included, is an estimate.
- The rtl group of the sign-off command, which compares the RTL with the
  routed netlist, is not a full proof. It proves most compare points, and
  the others rest on 20,000 random cycles: 1,108 of 77,433 points in release
  1.0 (R15), 1,173 of 77,433 in release 1.1 (R17) and 1,123 of 77,433 in
  release 1.2 (R26). The row
  "LVS, equivalence, gate-level simulation, crossings" in the table above
  counts the group as passed, as the command does. In release 1.1 the
  points on random cycles include `u_mgmt.read_hold` bits 0, 2 and 6 to 11,
  so the revision's value on the routed netlist rests on the full proof
  against the resynthesized netlist (equiv group) and on the bench's reads
  of 0x82 in gate-level simulation, not on the rtl group.
- The sign-off command's bench saturates 5 of the 128 monitor counters,
  because all 128 take about 114 s in its simulator; `make saturation`
  covers all of them in CI instead. The bench matches management reads
  within a window of cycles.
- The static VSS drop has 0.7 mV of margin (13.3 mV against 14.0).
- The DRC deck samples: it ran on 94 of the die's 468 windows in each run.
- The placement density of 0.80 comes from a single-seed trial (R02).
- The largest class of hold buffers is the input ports, whose registers sit
  on leaves about 20 ps after the mean clock arrival. The hold repair also
  took two port buffers of port 6 as delay cells, which cost their inputs
  10 ps of setup (run R19).
- The ECO stage is written for this change. It finds the sample enable from
  the form that synthesis gave 7 of the 16 `read_hold` registers and builds
  the decode for an address with two set bits; another form stops it, and
  the proof against the resynthesized RTL covers the other nine registers.
- The frozen table of the ECO has no exception for the 42 displaced fill
  cells, because the placement check does not count fill.
- The 16 spare ties have no load, so the sign-off command does not count
  them among the added cells.
- The revision in metal (run R18) is judged by the frozen, lvs, routing,
  rtl and drc groups, which passed. Its rtl group leaves the two changed
  bits of `read_hold` to random cycles, and the new value was checked by
  the bench in gate-level simulation of the rewired netlist, in a run of
  the gatesim group alone that fails as configured, since the metal
  configuration names release 1.1's synthesized netlist.
- The grade's ingress inputs carry most of its hold buffers (1,652 of
  3,646), because its input registers sit about 28 ps after the port
  reference at FF. The worst setup path of the grade is such an input, with
  four delay cells (182 ps at SS) behind its port buffer. Setup repair sized
  609 of the 1,161 port buffers down to `BUFx3` RVT where their paths had
  slack.
- The grade's pins follow release 1.1's, which were placed for release
  1.1's netlist. They cost the grade about 8 ps of setup at sign-off
  against its own pin placement (R25 against R26).
- `flow/eco.tcl` repeats the SRAM pin access strips of `flow/route.tcl`,
  since the frozen flow's scripts stay as they are, and `flow/eco_metal.tcl`
  routes its two nets without them.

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
4. The views of release 1.1 are built by `make eco-views` from the ECO
   layout and are committed under `views/eco/`. The rebuilt group of the
   ECO configuration compares them with the ones just built, and that of
   the base configuration compares release 1.0's under `views/` (6 of 6
   each in R17).

## Release 1.2

Release 1.2 is not released yet. Its layout is that of commit 1a715b5
(run R26), its views were committed in 6234c1c, and the grade's settings
gained their stage margins from R26 in commit 3f99cc0.

<img src="runs/grade_routed.png" alt="Routed layout of the 1.2 GHz grade" width="300">

Routed layout of the grade in run R26, with release 1.1's outline, pins,
keep-out and M9 straps.

The grade is release 1.1's patched copy with `REVISION` set to 0x0102 in
the RTL and in the bench model, and with both modes' constraints at 833 ps.
`make grade` synthesizes the copy and runs the block's stages on it in
`build/grade`, with `flow/grade_1200.tcl` after the block's settings. The
grade's own settings are its SLVT registers, its port buffers kept out of
hold repair, the input delay cells that the hold margin does not need
taken out, setup repair to 10 ps, a tree skew bound of 15 ps, VSS taking a
larger share of M8 west of the VSS bumps, and every signal pin placed as
in release 1.1's LEF (`doc/flow.rst`, section "The 1.2 GHz grade", and
runs R21 to R26). The released flow runs the same stages with none of it:
after each change to a released script, `make eco THREADS=8` gave release
1.0's and release 1.1's DEFs with R17's MD5s (commits f8d8084 and
0c1b90a).

What stands of the release steps:

1. `make ci` passed 13 of 13 steps on commit affa11f, in 40 minutes with 4
   jobs beside the grade's layout runs, on commit 6234c1c, in 31 minutes
   beside R26, and on commit 5129172, the last that changes more than
   documents, in 28 minutes beside R26.
2. The closing run of `make signoff SIGNOFF_ARGS=--record` has not been
   made. R26 ran the grade's configuration alone on a layout built outside
   it. When this commit was made it had passed 20 groups (lock, rebuilt,
   design, size, placement, structure, grid, macros, crossings, equiv,
   parasitics, electrical, slack, corners, lvs, power, ir, drc, routing and
   rtl), and frozen passed in a run of its own after the first copy of
   release 1.1's DEF was cut short by a full disk. It left the bench,
   coverage, mutants and gatesim groups open on the core reset run, and was
   still in its timing audit, so it had given no verdict.
3. The release run of the grade cannot pass while its testbench's core
   reset run fails, and was not made.
4. The grade's views were built from R26's layout by the steps of `make
   grade-views` and are committed under `views/grade/`. The rebuilt group
   passed 6 of 6 in R26, its LEF against release 1.1's committed LEF.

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
and its LEF, Liberty and SDC files are committed under `views/eco/`. The LEF
equals release 1.0's. Release 1.2's views are built by `make grade-views`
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
1.2's copy at 0.833 ns (open on its core reset run, see Release 1.2), the
flow through placement with its guards, which also read release 1.2's
constraints, the floorplan and scan checks, the scan shift, reset X, Vt
and revision checks with their bad cases, the early constraint check on
the placed DEF and the equivalence proof of the placed netlist. It took
28 minutes for commit 5129172, 31 for commit 6234c1c and 40 for commit
affa11f, with 4 jobs beside the grade's sign-off and layout runs, 22 for commit aad34c4 with 4
beside the release run of R20, and about 13 for commit 3b6a9e5 with 8.

`make place` builds the layout through placement in `build/`, and `make gds`
carries it through the clock tree, routing and fill to GDS (about 16
minutes with 8 threads from an empty build folder, synthesis included).
`make eco` applies release 1.1's patch to a copy, synthesizes it as the
reference of the proof and runs the ECO on release 1.0's routed database
into `build/eco/` (about 7 minutes), and `make eco-metal` changes the
revision in metal alone (see `doc/flow.rst`, section "ECOs"). `make views`
and `make eco-views` build the hand-off views of each release.

`make grade` builds release 1.2's layout in `build/grade` (about 35
minutes with 8 threads from its netlist to GDS in R25), and `make
grade-views` its views.

`make signoff` rebuilds what changed up to the three GDS files, builds the
three sets of views, runs the sign-off command on release 1.1 (the ECO)
and on release 1.2 (the grade) side by side with half of `SIGNOFF_CORES`
jobs each, and then the project's own checks on both routed layouts: the
floorplan and scan check, scan shift and reset X simulations of the routed
netlist, the Vt mix, the SRAM clock check, the layer RC and stage margin
checks, the view check, the hold buffer report and, on the grade, the
endpoint classes and the bad cases of the routed-layout checks. Release
1.0's own configuration runs alone (`make signoff-command`) when the frozen
flow changes. In R17, with release 1.0 and the ECO, the whole of `make signoff` took about 4 hours 10 minutes
from an empty build folder, with 8 flow threads and 10 sign-off jobs: 28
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
| `rtl/` | the RTL of release 1.0, one module per file, and the SRAM model |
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
