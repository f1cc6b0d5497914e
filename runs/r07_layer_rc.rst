R07 Layer RC and stage margins
==============================

The first route to GDS (run R06, commit 0c234ce) estimated its wires with
the platform's layer RC.
Against the sign-off extraction (slow corner), the global-route estimate of
wire capacitance read 17.6% high at the median on the 5,915 nets routed over
20 um, and nine nets in ten fell within 35.0%. Both miss the specification's
correlation targets (10% and 25%). The same layout passed sign-off setup
with 23.2 ps at the slow corner, while global route had reported 12.9 ps.

We fitted a table of our own (flow/layer_rc.tcl, written by
scripts/fit_layer_rc.py) to that extraction. Capacitance is fitted to the
global-route estimate itself: one estimate with a unit value on each layer
gives each net's estimated length by layer, and the values that minimize the
squared relative error are then scaled together to centre the median.
Resistance is fitted to the drawn wires, less the vias, whose platform values
equal those of the extraction. M1 carries no routed wire and keeps the
platform's values. Note that the flow's own extraction (6_final.spef) reads
8.7% more capacitance than sign-off's, so it is no reference for the fit.

.. list-table:: Layer RC, kOhm and fF per um
   :header-rows: 1

   * - Layer
     - R platform
     - R fitted
     - C platform
     - C fitted
   * - M2
     - 0.0462
     - 0.0310
     - 0.185
     - 0.160
   * - M3
     - 0.0363
     - 0.0326
     - 0.154
     - 0.129
   * - M4
     - 0.0203
     - 0.0183
     - 0.189
     - 0.150
   * - M5
     - 0.0193
     - 0.0192
     - 0.172
     - 0.152
   * - M6
     - 0.0119
     - 0.0122
     - 0.176
     - 0.150
   * - M7
     - 0.0125
     - 0.0129
     - 0.147
     - 0.133
   * - signal wire
     - 0.0323
     - 0.0285
     - 0.173
     - 0.146
   * - clock wire
     - 0.0514
     - 0.0365
     - 0.145
     - 0.129

The flow was then run again from synthesis, on the same RTL with the fitted
table (commit e99bf02 carries the table and the checks), and timed by the
sign-off command's slack check (``--only slack``).

.. list-table:: Correlation, make check-rc
   :header-rows: 1

   * - Layout
     - Table
     - Nets
     - Median
     - 90th percentile
   * - first route
     - platform
     - 5,915
     - +17.6%
     - 35.0%
   * - first route
     - fitted (on the same data)
     - 5,915
     - 0.0%
     - 18.8%
   * - rerun
     - fitted
     - 5,783
     - -1.1%
     - 19.4%

Clock nets alone read 10% high on the rerun, since the tree's root nets are
routed at double spacing.

The stage margins compare each endpoint's setup slack at the end of a stage
with sign-off's. No endpoint failed sign-off on either layout, so the margin
needed is the offset on the endpoint closest to failing. We wrote margins that
cover both layouts (flow/settings.tcl).

.. list-table:: Stage offsets, stage minus sign-off slack in ps, make check-margins
   :header-rows: 1

   * - Stage
     - Median (first, rerun)
     - Worst (first, rerun)
     - Needed (first, rerun)
     - Margin
   * - placement
     - +11.5, +19.7
     - +283.3, +265.8
     - 194.0, 31.1
     - 200
   * - clock tree
     - +0.1, +1.1
     - +82.9, +169.8
     - 32.5, 38.5
     - 40
   * - global route
     - -0.5, -0.5
     - +37.5, +32.4
     - 1.4, -3.5
     - 10

The first layout's figures are from its saved stage databases, timed again
with the fitted table as the flow sets up each stage. Placement is timed with
ideal clocks and before hold repair, so clock gate enables and inputs that are
padded for hold later read far ahead of sign-off. On the rerun, sign-off gave
25.3 ps of setup slack, global route 18.9 ps, and no endpoint that met
margin_groute_ps at global route failed sign-off.

Only the slack check of the sign-off command was run on the rerun. Both
checks were seen to fail on bad inputs: the fitted table with every
capacitance scaled by 1.5 (median +48.3%, 90th percentile 71.4%), and
sign-off slack lowered by 40 ps (127 endpoints meet margin_groute_ps and fail
sign-off).
