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

Placed layout (run R03): the SRAM columns at the west, the allocator
cluster at the centre, egress at the east and the keep-out at the south-east.

## Targets and results

Bench figures are from the sign-off command's bench groups on commit
f4a6d85 (run R04). Placement figures are from commit 1ef19ca's RTL (runs R01
and R03), and routed figures from the first run to GDS on the same RTL (run
R05), as the layout stages report them. No sign-off run of the layout has
made yet; the slack, clocks, electrical, routing, placement, macros and grid groups pass on the routed layout (R05).

| Target | Limit | Measured | Status |
|---|---|---|---|
| Throughput, every port to its own slice | 8 requests a cycle | 8.000 (R04) | met |
| Idle latency | at most 10 cycles | 8 (R04) | met |
| Report to last grant of a throttled partition | at most 8 cycles | 3 (R04) | met |
| Coverage of lines and branches | 90% | 100% and 100% (R04) | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 (R04) | met |
| Core clock at SS, 0.63 V, 100 C | 909 ps | +23.2 ps, sign-off slack group on the routed layout (R05) | met in the layout groups; whole run open |
| Management clock, port budget | 5 ns, 2.5 ns | no failing path routed (R05) | open until sign-off |
| Hold at SS and FF | 10 ps uncertainty | +21.9 ps at SS, +7.1 ps at FF, sign-off slack group (R05) | met in the layout groups; whole run open |
| Cells | about 50,000 (45,000 to 55,000) | 82,302 synthesized (R03) | missed, see R01 |
| Outline | 1.5 times taller than wide, 46% utilization | 164.4 x 246.5 um die, 46% at floorplan (R03) | met at floorplan |
| Keep-out, pins, SRAM columns, 16 scan chains | as planned | floorplan check and scan shift pass (R04) | met at placement |
| SLVT share | at most 35% of cells | 5.6% placed (`make check-vt`) | met at placement |
| Static IR drop | 2% a rail, 2.5 mW a SRAM | not run | open |
| Layer RC against extraction | 10% median, 25% for nine in ten | not run | open |
| Stage setup margins | written, none failing at sign-off | not derived | open |
| Router DRC | none | 1 marker at the keep-out corner (R05) | open |
| Sign-off | SIGNOFF PASS | function groups and early checks pass; whole run not made | open |

## Closed and open

Closed: the specification and plan, the full-size RTL with its testbench
(eleven runs, passing under the sign-off command with full coverage and
every drawn mutant caught), constraints for both modes, synthesis, and the
flow through placement with its guards, floorplan and scan checks, reset X
check, Vt mix and equivalence proof.

Open: a whole sign-off run of the routed layout (the stages run to GDS,
run R05, and the router leaves one DRC marker); the own checks for IR drop,
layer RC and stage margins; RTL freeze; the size, which is far above the
customer's estimate; the locked planned size of 100,000 cells, which
misstates the requirements (both in `signoff/pending`). The design is not
signed off.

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
the placed netlist. It takes about 20 minutes on 15 cores. `make place`
builds the layout through placement in `build/`, `make gds` carries it
through the clock tree, routing and fill to GDS (about 12 minutes on 6
threads), and `make signoff` runs the whole sign-off command on it.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, and the SRAM model |
| `tb/` | the testbench and the reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | technology set-up and the place-and-route stages |
| `tools/` | tool commands, the synthesis script and tool notes |
| `scripts/` | the project's own checks and CI steps |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface specification, review table, integration notes |
| `runs/` | run table and run records |
