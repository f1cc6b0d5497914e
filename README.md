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

<img src="runs/placed.png" alt="Placed layout" width="300">

Placed layout of run R10: the SRAM columns at the west, the allocator
cluster at the centre, egress at the east and the keep-out at the south-east.

The RTL is frozen at commit 0243d33 (run R09). From there on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

## Targets and results

Figures are from the whole sign-off run R10 on commit 9584ffe (the frozen RTL
with the M8 power grid) and from `make signoff`'s own checks on the same
layout, unless a row names run R09 (commit 0243d33, the frozen RTL with the
earlier grid). The design is not signed off.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Throughput, every port to its own slice | 8 requests a cycle | 8 | met |
| Idle latency | at most 10 cycles | 8 | met |
| Report to last grant of a throttled partition | at most 8 cycles | 3 | met |
| Coverage of lines and branches | 90% | 100% and 100%, judged in CI | met |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 100% and 100% | met |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps with 30 ps uncertainty | +7.1 ps setup | met |
| Hold at SS and FF | 10 ps uncertainty | +17.0 ps at SS, -2.3 ps at FF on 29 input registers of ports 6 and 7; +2.3 ps at FF after the hold margin change (R11, slack check only) | open |
| Management clock and port budgets | 5 ns, 2.5 ns, the port delays | slack, sdc and clocks groups pass | met |
| Clock skew, port skew, clock slew (TT) | sign-off limits | 37.7 ps, 18.7 ps, 26.2 ps | met |
| Scan shift mode | 100 MHz | +524 ps setup at SS, hold as in func | met in setup, open in hold |
| Cells | about 50,000 (45,000 to 55,000) | 87,712 synthesized, 102,642 placed | missed |
| Outline | 1.5 times taller than wide, 46% | 171.61 x 257.31 um (44,158 um2), 46.0% at the floorplan, 49.5% routed | met |
| Keep-out, pin sides, SRAM columns, 16 scan chains | as planned | floorplan and scan check on the routed DEF, scan shift of the routed netlist | met |
| SLVT share | at most 35% of cells | 3.8% | met |
| Static IR drop, bump feed, 2.5 mW a SRAM | 2% a rail | VDD 1.37%, VSS 2.24% | open |
| Layer RC before routing against extraction, nets over 20 um | 10% median, 25% for nine in ten | -3.1% and 18.1% on 6,414 nets | met |
| Stage setup margins | written, no global-route escape | 200, 60 and 10 ps written, 0 escapes | met |
| SRAM clock against its registers (own check) | within 30 ps of their mean | 21.3 ps (40.0 ps in R09) | met here |
| Router and DRC deck | no marker, no rule beyond stock blocks' | router 0; deck 425 V6 spacing markers in the SRAM stacks | open |
| LVS, equivalence, gate-level simulation, crossings | pass | pass | met |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack (hold), ir, drc | open |

## Closed and open

Closed:

- the specification, the plan with its review table (R1 to R19) and the
  integration notes
- the full-size RTL, frozen at commit 0243d33, and its testbench of 12 runs
  with full coverage and every drawn mutant caught
- constraints for both modes, synthesis, and the flow to GDS with its
  guards, the fitted layer RC table and the written stage margins
- `make signoff`, with the whole sign-off command and the project's own
  checks on the routed layout, each seen failing on a bad case
- whole sign-off runs on three layouts (R06, R09, R10), recorded in `runs/`
  with the figures of R10 in `runs/signoff.csv`

Open, each in `signoff/pending` with its figure:

- hold at FF on the input registers of ports 6 and 7 (-2.3 ps in R10). The
  flow's hold margin is now 12 ps and the slack check passes on that layout
  (R11), but no whole run has been made of commit a6366c1
- the VSS drop with the bump feed (2.24%), at the west edge where the first
  VSS strap is left out next to the ring
- the V6 spacing of the SRAM stacks' via arrays (425 markers)
- the size, far above the customer's estimate, and the locked planned size
  of 100,000 cells, which misstates the requirements

Known weaknesses:

- The SRAM clocks arrive 15 to 40 ps after their registers, and the figure
  moves by about 20 ps from one placement to the next (R09, R10).
- The SRAM views are typical only, so every figure on an SRAM path, power
  and IR drop included, is an estimate.
- The saturation run drives only 5 of the 128 counters to their limit, and
  the bench matches management reads within a window of cycles.
- The placement density of 0.80 comes from a single-seed trial (R02).
- The DRC deck ran on about a fifth of the die's windows in each run.
- The hand-off LEF and Liberty views are not built yet.

The design is not signed off.

## Using it

The tools the project needs are the sign-off command `signoff`, and the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD and KLayout. The test
command is

    make ci

which runs the sign-off command's function groups (design, bench, coverage,
mutants, goals), the flow through placement with its guards, the floorplan
and scan checks, the scan shift, reset X and Vt checks with their bad cases,
the early constraint check on the placed DEF and the equivalence proof of
the placed netlist. It took about 15 minutes on 15 cores for commit a6366c1.
Coverage is judged in the bench step, at 90% of lines and branches or more.

`make place` builds the layout through placement in `build/`, and `make gds`
carries it through the clock tree, routing and fill to GDS (about 6 minutes
with 8 threads). `make signoff` rebuilds what changed up to GDS and then
runs the whole sign-off command (about 100 minutes with 4 jobs), the
floorplan and scan check, scan shift and reset X simulations of the routed
netlist, the Vt mix, the SRAM clock check, the layer RC and stage margin
checks, and the bad cases of the routed-layout checks. `make layer-rc`
refits the RC table to a routed run and its sign-off extraction.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, and the SRAM model |
| `tb/` | the testbench and the reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | technology set-up, layer RC table and the place-and-route stages |
| `tools/` | tool commands, the synthesis script and tool notes |
| `scripts/` | the project's own checks, CI and sign-off steps |
| `tests/` | bad cases that each own check must catch |
| `signoff/` | sign-off configuration, locked limits, feed points and open items |
| `doc/` | plan, interface specification, review table, integration notes |
| `runs/` | run table, run records and the recorded sign-off figures |
