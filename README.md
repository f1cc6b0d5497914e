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

<img src="runs/routed.png" alt="Routed layout" width="300">

Routed layout of run R15: the SRAM columns at the west, the allocator
cluster at the centre, egress at the east and the keep-out at the
south-east, crossed only by M6 and M7.

The RTL is frozen at commit 0243d33 (run R09). From there on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit. None has been made since. Release 1.1's change is a patch,
`eco/revision.patch`, that `make` applies to a copy of the RTL and bench.

## Releases

| Release | Commit | Change | Closing run | Sign-off | Release bars |
|---|---|---|---|---|---|
| 1.0 | 537238c (design, flow and views of 3b6a9e5) | the block | R15 | SIGNOFF PASS | SIGNOFF PASS |
| 1.1 | @@COMMIT@@ | revision register at 0x82, by ECO on release 1.0's routed layout | R17 | @@ECO_VERDICT@@ | @@ECO_RELEASE@@ |

## Targets and results

The figures below are from the closing run R15 on commit 3b6a9e5, the
whole sign-off command with `make signoff`'s own checks on the same layout,
built from an empty build folder. The sign-off command said **SIGNOFF
PASS**, and the project's own checks passed, 12 of 12, the layer RC and
stage margin targets among them (run record R15). This is release 1.0 (see
Release 1.0 below).

| Target | Limit | Measured | Status |
|---|---|---|---|
| Throughput, every port to its own slice | 8 requests a cycle | 8 | met |
| Idle latency | at most 10 cycles | 8 | met |
| Report to last grant of a throttled partition | at most 8 cycles | 3 | met |
| Coverage of lines and branches | 90% | 100% and 100% | met |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 100% and 100% | met |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps with 30 ps uncertainty | +16.8 ps setup (allocator loop) | met |
| Hold at SS and FF, both modes | 10 ps uncertainty | +26.4 ps at SS, +7.5 ps at FF | met |
| Management clock and port budgets | 5 ns, 2.5 ns, the port delays | slack, sdc and clocks groups pass | met |
| Port skew at SS, clock slew at TT | 45.5 ps, 60 ps | 19.7 ps, 27.9 ps | met |
| Scan shift mode | 100 MHz | +533 ps setup at SS, hold as in func | met |
| Slew, capacitance, fanout | Liberty's and the SDC's | worst slew 247 ps against 320, no pin over | met |
| Cells | about 50,000 (45,000 to 55,000) | 87,712 synthesized, 99,300 placed | missed |
| Outline | 1.5 times taller than wide, 46% | 171.61 x 257.31 um (44,158 um2, goal 44,160), 46.0% at the floorplan, 48.9% routed | met |
| Keep-out, pin sides, SRAM columns, 16 scan chains | as planned | floorplan and scan check on the routed DEF, scan shift of the routed netlist | met |
| SLVT share | at most 35% of cells | 6.3% | met |
| Static IR drop, bump feed, 2.5 mW a SRAM | 2% a rail | VDD 1.00%, VSS 1.89% (13.3 mV) | met |
| Layer RC before routing against extraction, nets over 20 um | 10% median, 25% for nine in ten | -3.7% and 18.5% (6,402 nets) | met |
| Stage setup margins | written, no global-route escape | 200, 60 and 10 ps written, 0 escapes (0.8 ps needed at global route) | met |
| SRAM clock against its registers (own check) | within 30 ps of their mean | 7.1 ps | met |
| Router and DRC deck | no marker, no rule beyond stock blocks' | router 0, deck 0 (94 of 468 windows) | met |
| LVS, equivalence, gate-level simulation, crossings | pass | pass | met |
| Hand-off views | rebuilt views equal the committed ones | rebuilt check 6 of 6 (byte for byte), own view check 0 faults | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 groups, own checks 12 of 12 | met |
| Release bars | `signoff run --release`, nothing open | SIGNOFF PASS, 30 groups, record 18 of 18 | met |

## Closed and open

Closed:

- the specification, the plan with its review table (R1 to R25), the
  delivered flow (`doc/flow.rst`) and the integration notes
- the full-size RTL, frozen at commit 0243d33, and its testbench of 12 runs
  with full coverage and every drawn mutant caught; CI also drives all 128
  monitor counters to saturation in the simulator
- constraints for both modes, synthesis, and the flow to GDS with its
  guards, the fitted layer RC table, the written stage margins and a hold
  margin derived from measured flow-to-sign-off differences
- hold at FF (the port reference is found per corner on annotated wires),
  the VSS drop at the west edge and at the SRAM halos, the V6 spacing of the
  SRAM stacks, the SRAM clock arrival and the slew on the scan enable
  network, each at its cause (runs R12 to R15)
- hold buffers down from 8,948 to 2,888 by the scan chain reorder and the
  derived margin (`make report-hold` gives them by class)
- sign-off: SIGNOFF PASS in both modes on the closing run R15
- release 1.0: the release bars pass on the closing run's build
- the hand-off views, `make views` and their check
- `make signoff`, with the whole sign-off command and the project's own
  checks on the routed layout, each seen failing on a bad case

Open, in `signoff/pending` with its figure:

- the size, far above the customer's estimate (`cells-estimate`: 87,712
  synthesized cells against 45,000 to 55,000)

The release bars (`signoff run --release`) passed on the same build, with
this row open as the project's own item.

Known weaknesses:

- The SRAM views are typical only, so every figure on an SRAM path, power
  and IR drop included, is an estimate.
- The sign-off command's bench saturates 5 of the 128 monitor counters,
  because all 128 take about 114 s in its simulator; `make saturation`
  covers all of them in CI instead. The bench matches management reads
  within a window of cycles.
- The static VSS drop has 0.7 mV of margin (13.3 mV against 14.0).
- The DRC deck samples: it ran on 94 of the die's 468 windows in each run
  (two draws on the present stacks).
- The placement density of 0.80 comes from a single-seed trial (R02).
- The largest class of hold buffers is now the input ports, whose registers
  sit on leaves about 20 ps after the mean clock arrival.

## Release 1.0

Release 1.0 is the commit that carries this section. Its design, flow,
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
simulator, the flow through placement with its guards, the floorplan and
scan checks, the scan shift, reset X and Vt checks with their bad cases, the
early constraint check on the placed DEF and the equivalence proof of the
placed netlist. It took about 13 minutes for commit 3b6a9e5.

`make place` builds the layout through placement in `build/`, and `make gds`
carries it through the clock tree, routing and fill to GDS (about 16
minutes with 8 threads from an empty build folder, synthesis included).
`make views` builds the hand-off views. `make signoff` rebuilds what changed
up to GDS, builds the views, and runs the whole sign-off command (108
minutes with 4 jobs on an idle machine in R13, 170 in R15 beside other runs) and then the project's own checks on
the routed layout: the floorplan and scan check, scan shift and reset X
simulations of the routed netlist, the Vt mix, the SRAM clock check, the
layer RC and stage margin checks, the view check, the hold buffer report and
the bad cases of the routed-layout checks. `make signoff
SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make layer-rc` refits the
RC table to a routed run and its sign-off extraction, and `make
picture-routed` draws the routed block.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, and the SRAM model |
| `tb/` | the testbench and the reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | technology set-up, layer RC table, the place-and-route stages and the views |
| `tools/` | tool commands, the synthesis script and tool notes |
| `scripts/` | the project's own checks, reports, CI and sign-off steps |
| `tests/` | bad cases that each own check must catch |
| `signoff/` | sign-off configuration, locked limits, feed points and open items |
| `views/` | the committed hand-off views |
| `doc/` | plan, interface specification, review table, delivered flow, integration notes |
| `runs/` | run table, run records, the recorded sign-off figures and the layout picture |
