Fibrolite-XBAR layout flow
==========================

Fibrolite-XBAR is laid out flat in ASAP7 as one block, ``fibrolite_xbar``,
with eight ``fakeregfile_128x64`` SRAMs in two columns near the west edge
and a keep-out in the south-east corner. The flow takes the synthesized
netlist (about 87,700 cells) through floorplan, placement, clock tree,
global route, detailed route and fill to GDS. From an empty build folder,
synthesis included, it takes about 17 minutes with 8 threads (the build of
run R15). It is written in OpenROAD commands, with odb scripts where no
command exists, and it is handed over here for the next block on the same
kit. The tool notes (*Tools*, section "Steps and versions") name the tool
that runs each step, and here we speak of synthesis, the router and the
simulator.

Every stage reads its settings from ``flow/settings.tcl`` and the kit from
the technology set-up, and ends with its own checks. A stage that finds a
fault stops with an error before it writes its database.

Technology set-up
-----------------

``flow/technology.tcl`` finds the kit under ``$FLOW_HOME/platforms/asap7``
and writes ``technology.tcl`` and ``tracks.tcl`` into the build folder's
``setup/``. Every cell that it names is looked up in the cell LEFs, and a
name that the kit lacks stops the set-up, so a kit update cannot drop a
cell from a list unseen.

.. list-table:: Kit files
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Files
   * - cell Liberty, SS, TT and FF
     - the NLDM sets SIMPLE, AO and OA (211120), INVBUF (220122) and SEQ
       (220123), each in LVT, RVT and SLVT
   * - SRAM
     - ``fakeregfile_128x64`` Liberty (typical only) and LEF
   * - technology LEF
     - ``asap7_tech_1x_201209``
   * - cell LEF and GDS
     - ``asap7sc7p5t_28_{L,R,SL}_1x_220121a``
   * - tracks
     - the kit's ``make_tracks.tcl``, M1 to M9 only, since a block has no
       use for the bump layer

All three threshold flavours are open to synthesis and repair. RVT is taken
where there is slack, LVT where it is short and SLVT on the latest paths.
SLVT must stay under 35% of the cells, and it came to 6.3% in run R15. The
RVT flavour also holds the one clock gate that the RTL instantiates.

.. list-table:: Layers
   :header-rows: 1
   :widths: 10 14 16 60

   * - Layer
     - Direction
     - Pitch (um)
     - Use
   * - M1
     - vertical
     - 0.036
     - cell pins and rails, no routed wire
   * - M2
     - horizontal
     - 7 tracks a row
     - rails and signals, the lowest routing layer
   * - M3
     - vertical
     - 0.036
     - signals
   * - M4
     - horizontal
     - 0.048
     - signals, west and east pins, SRAM pins and supply bars
   * - M5
     - vertical
     - 0.048
     - signals, north pins, the clock wire estimate before routing
   * - M6
     - horizontal
     - 0.064
     - signals, the lowest layer allowed over the keep-out
   * - M7
     - vertical
     - 0.064
     - signals, the top routing layer
   * - M8
     - horizontal
     - 0.080
     - ring and straps on every rail and SRAM bar, grid only
   * - M9
     - vertical
     - 0.080
     - ring and straps, grid only, and the straps are the block's supply pins

Clock nets are routed on M4 to M7 above their leaves.

Dont-use list
~~~~~~~~~~~~~

The set-up bars 278 cells in seven groups, each in all three flavours
unless the table says otherwise. The set-up writes each group's reason
above it in the generated file. The kit's own list bars ``*xp*``,
``*x1p*``, ``SDF*`` and ``ICG*``. We keep the first two whole, but for
fillers. Full scan needs ``SDFH``, which enters only through the layout's
swap, and clock gating needs ``ICGx1_ASAP7_75t_R``, which enters only
through ``clock_gate``, so those two are the only cells that the kit bars
and the flow uses.

.. list-table:: Dont-use groups
   :header-rows: 1
   :widths: 30 8 62

   * - Cells
     - Count
     - Reason
   * - every ``*xp*`` and ``*x1p*`` cell but fillers
     - 189
     - weak cells with crowded pins, which the kit bars to ease routing
       congestion
   * - ``DFFHQx4``, ``DFFLQx4``
     - 6
     - they have a Q output and no scan twin, so plain flip-flops must map
       to ``DFFHQN``, which swaps to ``SDFH``
   * - ``DFFLQNx1`` to ``x3``
     - 9
     - falling-edge flip-flops, and every register of the design is clocked
       on the rising edge
   * - ``DFFASRHQNx1``
     - 3
     - the set and reset flip-flop has no scan twin, and every reset here is
       synchronous
   * - ``DHLx1`` to ``x3``, ``DLLx1`` to ``x3``
     - 18
     - latches, of which the design has none, and no chain crosses a clock
       domain, so no lockup latch is needed
   * - ``SDFHx1`` to ``x4``, ``SDFLx1`` to ``x4``
     - 24
     - scan flip-flops come only from the layout's swap of ``DFFHQN``, so
       synthesis must never use their multiplexer as logic
   * - every ``ICG*`` but ``ICGx1_ASAP7_75t_R``
     - 29
     - clock gates enter only through ``clock_gate``, and no tool may add or
       resize one

Hold buffers
~~~~~~~~~~~~

``BUFx2_ASAP7_75t_R``, the kit's hold buffer, is kept for hold repair
alone. RVT gives the most delay for the area among the buffers that the
kit leaves usable. Synthesis, placement repair and setup repair bar it,
and the clock-tree and global-route stages free it only for their hold
repair.

Physical cells
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Use
     - Cells
     - Note
   * - tie high, tie low
     - ``TIEHIx1``, ``TIELOx1`` (LVT)
     -
   * - tap and end cap
     - ``TAPCELL_ASAP7_75t_L``
     - a checkerboard with a tap every 50 um in a row, shifted by half
       between rows, so no cell is more than 12.5 um from a tap (the kit
       allows 30, and sign-off read 12.42 um in R13 and R15)
   * - fill
     - ``DECAPx10``, ``x6``, ``x4``, ``x2``, ``x1``, ``FILLER``,
       ``FILLERxp5``
     - named in LVT and placed in every flavour, because fill must match the
       flavour beside it (DPL-0050)
   * - clock tree
     - ``BUFx4``, ``BUFx8``, ``BUFx12`` (LVT), root ``BUFx12``
     - SLVT would count against its 35% and leaks most, and RVT adds
       insertion delay
   * - port buffers, scan enable tree
     - ``BUFx4_ASAP7_75t_L``
     - from the settings

Layer RC
--------

Before detailed routing the flow estimates wires with its own layer RC
table, ``flow/layer_rc.tcl``, which the set-up names as the RC file. The
platform's table read the wire capacitance of the first route (run R06,
commit 0c234ce) 17.6% high at the median on the 5,915 nets routed over
20 um, with nine nets in ten within 35.0%. We fitted our table to that
layout's sign-off extraction at the slow corner (run R07, commit e99bf02).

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

M1 carries no routed wire and keeps the platform's values, as do the vias,
whose values equal those of the extraction rules. From the clock tree on,
clock wires are estimated with M5's values.

``scripts/fit_layer_rc.py`` fits the table from three inputs: the
global-route database, the routed DEF and the sign-off extraction
(``parasitics/SS.spef`` of the sign-off output). It runs one global-route
estimate with a unit value on a single layer for each layer, which gives
each net's estimated length by layer. The capacitances that minimize the
squared relative error against the extraction are then scaled together to
centre the median. Resistance is fitted to the drawn wires less the vias.
The signal and clock wire values come from a placement estimate in the same
way. A layer with less than 0.2% of the length keeps the platform's value.

``make layer-rc`` runs the fit on the build folder's routed layout and its
sign-off output and rewrites ``flow/layer_rc.tcl``. The flow must then run
again from synthesis, because synthesis reads the table too. Note that the
flow's own extraction (``6_final.spef``) read 8.7% more capacitance than
sign-off's in R07, so it is no reference for the fit.

Stage margins
-------------

A stage margin is the setup slack that an endpoint needs at the end of a
stage for sign-off to pass it. We compare each endpoint's setup slack at
the end of placement, clock tree and global route
(``endpoint_slack_STAGE.tsv`` in the reports) with its slack at sign-off,
at the slow corner in the func mode. No endpoint has failed sign-off in
any run so far, so the margin needed is the offset, stage minus sign-off, on
the endpoint closest to failing. Each written margin covers every run but
R31, whose clock tree needed 60.3 ps against the 60 written.

.. list-table:: Margin needed by run, ps
   :header-rows: 1

   * - Stage
     - R06 (re-timed)
     - R07 rerun
     - R09
     - R10
     - R13
     - R15
     - R29
     - R31
     - Written
   * - placement
     - 194.0
     - 31.1
     - 25.7
     - 45.8
     - 36.1
     - 34.6
     - 199.0
     - 198.3
     - 200
   * - clock tree
     - 32.5
     - 38.5
     - 28.9
     - 59.0
     - 9.3
     - 7.9
     - 34.9
     - 60.3
     - 60
   * - global route
     - 1.4
     - -3.5
     - 0.4
     - 2.5
     - 2.3
     - 0.8
     - -1.1
     - 6.5
     - 10

The R06 figures were taken from that layout's saved stage databases, timed
again with the fitted table as the flow sets up each stage. Placement is
timed with ideal clocks and before hold repair, so clock gate enables and
inputs that are later padded for hold read far ahead of sign-off. That
gives the large placement margin. The clock-tree margin was 40 ps until R10
needed 59.0 ps, and it is 60 ps since commit a6366c1.

The margins are ``margin_place_ps``, ``margin_cts_ps`` and
``margin_groute_ps`` in ``flow/settings.tcl``. They set no repair target,
since setup repair runs with a margin of 0. They tell how far a stage's
timing can be trusted, and ``make check-margins`` holds them to the routed
run. Only the global-route margin is judged. An escape is an endpoint that
meets the margin at global route and fails sign-off, and none has been seen
(runs R07, R09, R10, R13, R15, R29 and R31). The R29 layout, with the
repaired RTL and the kit's hold buffer alone, needed 199.0 ps at
placement, 1.0 ps inside the written 200. The R31 layout, with the token
bucket repair as well, needed 198.3 ps at placement and 60.3 ps after the
clock tree, 0.3 ps over the written 60. The placement and clock-tree
margins are reported beside the judged one, and were not raised, since a
change of ``flow/settings.tcl`` would rebuild every layout.

Hold margin
~~~~~~~~~~~

Hold repair after the clock tree and at global route works to 6 ps
(``hold_margin``) at every scene. The margin covers the difference between
the flow's timing and sign-off's that remains once both find the port
reference register the same way (see the notes on the clock-tree stage). On
endpoints within 15 ps of failing, the flow's final timing read at most
3.9 ps more hold than sign-off on the layout of run R10 and 2.9 ps on that
of run R11, both timed again with the corrected reference. The margin is the
larger of the two plus 2 ps for the change from one layout to the next.

Before, the margins of 5 and 12 ps had to cover a difference of 7.5 ps at
every port, which came from the reference. With 5 ps, run R10 missed hold at
FF by 2.3 ps on 29 input registers. With 12 ps, run R11 passed by 2.3 ps but
took 8,948 hold buffers. With the reference corrected, the reordered scan
chains and 6 ps, run R12 passed by 5.0 ps at FF with 3,222. The closing run
R13 passed hold by 7.5 ps at FF with 2,863 hold buffers (180.9 um\ :sup:`2`),
and the closing run R15 by 7.5 ps with 2,888 (182.5 um\ :sup:`2`).

Correlation record
------------------

.. list-table:: Correlation with sign-off, closing run R15 (commit 3b6a9e5), the repaired release 1.1 in R29 (commit f8af70a) and with the token bucket repair in R31 (commit 4d64700)
   :header-rows: 1

   * - Figure
     - Target
     - R15
     - R29
     - R31
   * - wire capacitance at global route against extraction, median, nets
       over 20 um
     - within 10%
     - -3.7% (6,402 nets)
     - -3.8% (5,928 nets)
     - -4.0% (6,165 nets)
   * - the same, nine nets in ten
     - within 25%
     - 18.5%
     - 18.8%
     - 19.0%
   * - global-route margin escapes
     - 0
     - 0 (0.8 ps needed against 10)
     - 0 (-1.1 ps needed against 10)
     - 0 (6.5 ps needed against 10)

Both targets were met on each run that said SIGNOFF PASS. The clock nets
alone read +7.2% at the median and 17.4% for nine in ten.

Stages
------

The floorplan places the signal pins with the pin placer, in port order on
each edge, but where along the edge follows the netlist. Every layout since
release 1.1 is a drop-in for it, so the placement stage then moves each
signal pin to the layer and box of release 1.1's committed abstract
(``views/eco/fibrolite_xbar.lef``) before global placement, and the LEF of
every later layout equals release 1.1's. On a changed netlist the pin
placer had moved 661 of the 1,169 signal pins (run R25).

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Stage
     - Script
     - Work and repair
   * - set-up
     - ``flow/technology.tcl``
     - kit files, cell lists, tracks
   * - synthesis
     - in ``tools/``
     - flat netlist at SS with the three flavours, the dont-use list and the
       hold buffers barred
   * - floorplan
     - ``flow/floorplan.tcl``
     - flip-flops swapped to scan flip-flops, outline, keep-out, SRAM
       columns, taps, pins and the power grid (``flow/pdn.tcl``). No repair.
   * - placement
     - ``flow/place.tcl``
     - signal pins moved to release 1.1's places (``flow/pins.tcl``),
       timing-driven global placement, scan chains stitched by location
       with their enable tree, port buffers, repair of slew, capacitance
       and fanout, detailed placement
   * - clock tree
     - ``flow/cts.tcl``
     - trees of ``clk`` and ``mgmt_clk``, SRAM clock buffers balanced by
       arrival, scan chains reordered by clock net, constraints read again,
       setup repair, then hold repair to ``hold_margin`` at both modes and
       corners
   * - global route
     - ``flow/route.tcl``
     - global route, then repair of slew, capacitance, setup and hold on the
       routed estimate, with incremental routing
   * - detailed route
     - ``flow/route.tcl``
     - detailed route on M2 to M7 and extraction. No repair.
   * - finish
     - ``flow/finish.tcl``
     - fill, netlist, DEF and extraction. No repair.
   * - GDS
     - ``flow/gds.py``
     - the routed DEF merged with the kit's cell layouts in KLayout, with
       the SRAM as an empty black box

Notes on the stages:

- Every constraint file is read through a guard that stops the stage on any
  warning, because the reader drops a constraint that matches nothing and
  only warns. Each stage also stops on an unconstrained endpoint or port.
- The scan swap rebuilds each ``DFFHQN`` as its ``SDFH`` twin by odb, since
  the scan replace command crashes on ASAP7. The chains are stitched after
  global placement and placed again in detail.
- Repair resizes and removes buffers put in by hand, and on an earlier run it
  took the scan enable tree apart. That tree is therefore marked do-not-touch
  from the clock tree on, and checked at every later stage.
- The tree builder gives macros a tree of their own, which clocked an
  earlier block's SRAMs well ahead of its registers. The SRAM clock pins are
  therefore taken off their net for the build. Each pin then gets a buffer
  of its own beside it, whose tap net (within ``sram_tap_radius``) and drive
  (from ``sram_clock_buffer_sizes``) are chosen by arrival against the mean
  of the registers that exchange data with the SRAM. The plan, section
  "Clock tree and hold", gives the figures. In run R15 every SRAM clock pin
  was within 7.1 ps of that mean at both corners (7.7 ps in R13).
- Once the SRAMs hang on the tree, each scan chain is reordered to take one
  clock net's flip-flops together (``flow/scan_reorder.tcl``), so that few
  shift steps cross between clock nets and need hold buffers.
- A clock that the tree builder leaves on its port net gets a root buffer,
  so that every register sits behind a tree.
- The port budgets count from the register nearest the mean clock arrival,
  which exists only once the tree is built, so the clock-tree stage reads
  the constraints again before it repairs. Sign-off finds that register on
  extracted wires, one corner to a session. The flow times every corner in
  one session, so each scene has a mode of its own, whose constraints name
  that scene's own register, and every stage reads them after the wires are
  estimated or extracted (``read_mode_constraints_on``). Found before the
  wires, and one for both corners, the register arrived 7.5 ps after the
  mean at FF in run R10, and the flow read that much more hold at every
  port than sign-off.
- A quarter of every routing layer is kept back at global route. With that
  share the placed block used 18% of its tracks and 26% at most (M4). The
  detailed router repairs no timing, so global route stops the flow when
  setup is below -9 ps or hold below 0 ps after its repair.
- The west SRAM column's M4 pins end exactly on an M5 track, and the router
  once left 730 markers there. M5 is closed over a strip just inside every
  SRAM's pin edge while routing, and opened again after it.
- The detailed route stops after 3,600 s, and it and the finish stop on any
  design rule marker on a signal net, or on an antenna violation. Markers
  between supply shapes are left to the sign-off deck.
- Each scene reads the extracted parasitics on its own, since a single read
  left the fast scene's hold 6 ps off sign-off's.

Timing runs in both modes (``func``, ``shift``) at the slow and fast corners
from the clock tree on, so hold repair also sees the shift paths at the fast
corner. Placement is timed at the slow corner only. The SRAM has a typical
view only, which serves both corners under the derates of the constraints.

A new block
-----------

A block on the same kit keeps the set-up, the guards and the stage scripts,
and sets the following:

- Outline. Leave ``outline_sites`` empty, and the floorplan solves the die
  width from the netlist's area, ``core_utilization``, ``die_aspect``,
  ``core_margin`` and the keep-out shares. Fix the sites and rows in the
  settings at RTL freeze.
- Macro rows. The SRAM columns in ``flow/floorplan.tcl`` take the port index
  from the instance name (``g_port[N]``), put even ports west and odd ports
  east, and centre each macro on its port's band. A new block rewrites that
  section and sets ``sram_master``, ``sram_west_gap``, ``sram_halo`` and
  ``sram_snap``. Snap corners to a whole number of rows and M4 tracks, so
  the pins land on track. Rows narrower than 14 um beside a macro get no
  tap.
- Pin plan. The pin section of ``flow/floorplan.tcl`` names the port groups
  and their regions by edge. Keep the pin layers and the exclusion of any
  keep-out edge.
- Feed points. ``scripts/feed_points.py`` writes the sign-off feed points
  under the chip's bump array from a routed DEF (``signoff/feed_points.toml``,
  a bump every 50 um for each rail with a 16 um pad). Change its bump pitch
  and first bumps to the chip's bump map.
- Constraints. The stages read ``constraints/func.sdc`` and
  ``constraints/shift.sdc``, whose port budgets count from the mean clock
  arrival.
- The keys of ``flow/settings.tcl`` below.

.. list-table:: Settings, by stage
   :header-rows: 1
   :widths: 30 20 50

   * - Key
     - Value here
     - Meaning
   * - ``design_top``
     - ``fibrolite_xbar``
     -
   * - ``threads``
     - ``THREADS``, at most 8
     -
   * - ``core_utilization``
     - 46.0
     - cell and SRAM area over the core less the keep-out, in %
   * - ``die_aspect``
     - 1.5
     - height over width
   * - ``core_margin``
     - 1.08 um
     - 20 sites and 4 rows, so rows and tracks stay in step with the die
   * - ``outline_sites``, ``outline_rows``
     - 3,138, 945
     - core size, fixed at RTL freeze (commit 0243d33)
   * - ``keepout_width_share``, ``keepout_height_share``
     - 0.5, 0.2
     - south-east keep-out as shares of the die
   * - ``port_count``
     - 8
     - port bands on the west and east edges
   * - ``sram_master``, ``sram_west_gap``, ``sram_halo``, ``sram_snap``
     - ``fakeregfile_128x64``, 20.0, 2.0, 2.16 um
     - SRAM columns
   * - ``tap_distance``
     - 25.0 um
     - tap checkerboard
   * - ``pin_horizontal_layer``, ``pin_vertical_layer``
     - M4, M5
     -
   * - ``north_centre_span``, ``management_pin_share``
     - 12.0 um, 0.25
     - ``clk``, ``rst_n`` and ``scan_en`` around the middle of the north
       edge, management pins in its east quarter
   * - ``rail_width``
     - 0.018 um
     - M1 and M2 rails
   * - ``ring_width``, ``ring_spacing``, ``ring_offset``
     - 0.4, 0.1, 0.1 um
     - M8 and M9 ring in the core margin
   * - ``m9_strap_width``, ``m9_strap_pitch``
     - 1.7, 5.4 um
     - widest strap with the 1 um wide-metal spacing, and a pitch that puts
       a strap of each net over every SRAM
   * - ``m8_m9_cut_pitch``, ``v5_cut_pitch``
     - 0.114, 0.058 um
     - via arrays within the deck's cut spacing
   * - ``m8_rail_strap_width``, ``m8_bar_strap_width``, ``m8_spacing``,
       ``m8_short_edge_spacing``
     - 0.23, 0.344, 0.04, 0.08 um
     - M8 straps on the rails and SRAM bars
   * - ``sram_via_columns``
     - 6
     - cuts along each SRAM bar under an M9 strap
   * - ``scan_chain_count``, ``scan_management_chain``,
       ``scan_management_clock``
     - 16, 15, ``mgmt_clk``
     - chains 0 to 14 on ``clk``
   * - ``scan_flop_pattern``, ``synchronizer_first_stage``
     - ``^SDF[HL]x``, ``*first_stage*``
     - no chain ends on a synchronizer's first stage
   * - ``scan_enable_fanout``, ``scan_enable_buffer``
     - 24, ``BUFx4_ASAP7_75t_L``
     - scan enable tree
   * - ``place_density``, ``place_seed``
     - 0.80, 1
     - from a single-seed trial (run R02)
   * - ``port_buffer``
     - ``BUFx4_ASAP7_75t_L``
     -
   * - ``allocator_loop_cells``
     - allocator and queues
     - registers of the loop report at placement
   * - ``margin_place_ps``
     - 200
     - stage margin
   * - ``check_utilization_below``, ``check_utilization_above``
     - 2.0, 8.0 points
     - floorplan check around the target utilization
   * - ``check_aspect_tolerance``, ``check_centre_tolerance``
     - 0.05, 0.125
     - floorplan check of the outline and of ``clk`` and ``rst_n``
   * - ``timing_modes``
     - ``func``, ``shift``
     - modes and their constraint files
   * - ``clock_wire_layer``
     - M5
     - clock wire estimate until routed
   * - ``clock_max_skew``, ``clock_max_sink_slew``
     - 30, 60 ps
     - the tree's own skew with a reserve for routing, and the sign-off
       slew limit at TT
   * - ``sram_tap_radius``, ``sram_clock_buffer_sizes``
     - 60 um, BUFx6f to BUFx24
     - where and how each SRAM clock buffer may meet the tree
   * - ``setup_margin``, ``hold_margin``
     - 0, 6 ps
     - repair targets
   * - ``margin_cts_ps``
     - 60
     - stage margin
   * - ``clock_route_layers``
     - M4-M7
     -
   * - ``route_layer_adjustments``
     - 0.25 on M2 to M7
     - share kept back for the detailed router
   * - ``route_entry_setup_slack``, ``route_entry_hold_slack``
     - -9, 0 ps
     - worst slack allowed into detailed routing
   * - ``margin_groute_ps``
     - 10
     - stage margin, judged
   * - ``route_time_limit``
     - 3,600 s
     -
   * - ``sram_access_strip_layer``, ``sram_access_strip``
     - M5, 0.012 to 0.112 um
     - strip inside the SRAM pin edge closed while routing

ECOs
----

A functional ECO edits a signed-off routed database in place, so that the
placement, the clock tree and most wires of the release stay as they were.
Release 1.1 is the first. It adds the revision register at management
address 0x82 to release 1.0's ``6_final.odb`` (plan, section "Release 1.1:
the revision register by functional ECO").

The RTL and bench of the frozen design are never edited. The change is a
patch, ``eco/revision.patch``, which ``make eco-source`` applies to a copy
in ``BUILD/eco/source`` with a ``design.json`` that points into it.
``make eco`` synthesizes that copy with the frozen design's synthesis script
as the reference of the proof, and then runs ``flow/eco.tcl`` on release
1.0's routed database, which ``make`` builds first. Its settings are in
``flow/eco_settings.tcl``, apart from the frozen flow's, so that release
1.0's stages keep their inputs and are not redone. The stage writes its
database, DEF, netlist, SPEF and reports into ``BUILD/eco/pnr``, and
``make eco-views`` writes the views of release 1.1 into ``BUILD/eco/views``.

The round
~~~~~~~~~

``flow/eco.tcl`` works in this order:

1. Incremental global route is opened on the start database.
2. The edits. The stage finds the 16 ``read_hold`` and 8 ``read_address``
   registers by name, and the sample enable from the ``OAI22`` that holds
   most ``read_hold`` registers on their own ``QN``. It builds the decode of
   0x82 from the address registers' ``QN`` outputs and the enable (five
   cells), one ``AO22`` in front of each ``read_hold`` D pin, and a tie-high
   and tie-low pair for each bit. Each mux takes its revision bit from one
   cell of its pair. The ties are marked do-not-touch.
3. Placement. Fill within ``eco_fill_reach`` of the registers makes room,
   except fill that a signal wire on ``eco_clear_layers`` (M1 and M2)
   crosses. A new cell under another net's wire puts its pins under that
   wire, and the router then moves the neighbour (three nets in run R31,
   one over the goal). Each tie pair takes the place of one fill cell next
   to its register, so the two stand side by side. Every start cell is
   locked and the other new cells are legalized next to their registers.
4. Global route closes the incremental session, and its database is written
   (``eco_groute.odb``), so that the layer RC check can estimate every net
   of the ECO layout. The wires of every net whose pins changed or moved are
   removed.
5. Detailed route, then antenna check. Antenna repair, if any, is followed by
   a route of its own, up to ``eco_antenna_passes`` times.
6. Fill goes back. Removed fill that no new cell overlaps returns with its
   own name and place, the rest of the gaps get new fill (``ECO_FILL_``),
   and the supplies are joined.
7. The whole block is extracted and timed at every scene. If a scene misses
   setup or hold, the next round repairs with every start cell held
   do-not-touch, so that only buffers are added and new cells sized, and
   routes again. After ``eco_rounds`` rounds the stage stops with an error.

The stage took about 7 minutes with 8 threads in run R16, most of it to
read the libraries and constraints. The incremental global route took 5 s
and the detailed route 3 s.

The stage also stops when a start cell was removed, moved or resized, when
a tie pair does not stand side by side, and on any design rule marker on a
signal net or antenna violation. It writes the displaced fill cells to
``reports/displaced_fill.txt``. Those names are the only exception of the
``[frozen]`` table of ``signoff/fibrolite_xbar_eco.toml``, which holds the
ECO layout to release 1.0's placement, clock tree, pins, pin order and
outline.

The revision in metal
~~~~~~~~~~~~~~~~~~~~~

Each revision bit can change by its wires alone. ``flow/eco_metal.tcl``
moves each changed bit's mux input to the other cell of its tie pair,
removes that net's wires and routes it again, and adds, removes or moves no
cell. ``make eco-metal ECO_METAL_REVISION=0x0102`` runs it on the ECO layout
into ``BUILD/eco/metal``, and ``make eco-metal-signoff`` judges the result
with ``signoff/fibrolite_xbar_eco_metal.toml``, whose ``[frozen]`` table
keeps the base layers of release 1.1, and with the rtl, routing, drc and lvs
groups against a copy of the RTL with that revision. This is a test of the
method and is not released.

What the method cannot do
~~~~~~~~~~~~~~~~~~~~~~~~~

- It adds cells only. A change that removes or replaces logic, or needs a new
  flip-flop, a new clock gate or a change of the clock tree or scan chains,
  needs a new placement.
- The edits are written for this change. The decode is built for an address
  with two set bits, and the enable is found from the ``OAI22`` form that
  synthesis gave the ``read_hold`` registers. Another netlist form stops the
  stage. The proof against the resynthesized patched RTL, not the stage,
  shows that the edit matches the RTL.
- Repair cannot size or move a start cell. A path that needs more than
  buffers, or a buffer with no free site near it, is left failing and stops
  the stage.
- The detailed router works over the whole block, even for a small change,
  and may move nearby wires and clock trunks. The frozen check counts those
  nets as rerouted.

The 1.2 GHz grade
-----------------

Release 1.2 is the block at 833 ps (plan, section "Release 1.2: the 1.2 GHz
grade"). It runs the same stages as the block from its own synthesis, in
``BUILD/grade``. ``make grade-source`` copies release 1.1's patched source,
sets ``REVISION`` to 0x0102 in the RTL and the model, and writes both modes'
constraints with the core period and the one-period bounds at 833 ps.
``make grade`` then calls the block's stages with the grade's netlist,
constraints and build folder, and with ``GRADE_SETTINGS`` naming
``flow/grade_1200.tcl``. ``flow/settings.tcl`` sources that file after its
own values, and the stages call ``grade_step`` at named points
(``floorplan_grid``, ``place_start``, ``place_repaired``,
``cts_tree_built``, ``cts_before_repair``, ``cts_before_hold``,
``groute_before_repair`` and ``groute_before_hold``), which does nothing
for the released layouts. Their DEFs kept R17's MD5s after each of these
steps was added. The grade's stamps also hold its settings files, so a
change there redoes its stages from the floorplan.

Each setting of the grade answers a cause seen at 833 ps (runs R21 to R26):

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Setting
     - Block
     - Grade
   * - tree skew bound
     - 30 ps
     - 15 ps
   * - setup repair aim
     - 0 ps
     - 10 ps, the global route margin
   * - register threshold voltage
     - as synthesized, mostly RVT
     - SLVT at both ends of every path within 60 ps after the tree
   * - port buffers in hold repair
     - free
     - dont-touch
   * - hold buffers on input paths
     - as repaired
     - taken out before the repair at global route where hold keeps its
       margin without them
   * - M8 west of x = 57.78 um
     - VDD and VSS straps of equal width
     - VSS straps widened and VDD straps narrowed
   * - stage margins (placement, clock tree, global route)
     - 200, 60 and 10 ps
     - 220, 95 and 10 ps

Clock tree
~~~~~~~~~~

The tree builder kept the block's tree within 30 ps of skew, which the
derates on the unshared branches spread to 73 ps between registers at SS.
The allocator loop and the input registers lose most of that. The grade
bounds the tree at 15 ps, which gave 12.6 ps of skew and 62 ps as timed,
for about 30 ps more insertion delay. The loop's registers already sit at
the same depth (five buffers on either side in R21), so no other change was
made to the tree. The SRAM clock buffers are balanced as in the block.

Threshold voltage
~~~~~~~~~~~~~~~~~

Repair changes the threshold voltage of logic cells but never of a
register, and synthesis maps most flip-flops to RVT, whose clock to output
at SS is about 99 ps against 52 to 59 ps for SLVT. After the tree is built,
``swap_register_vt`` takes the registers at both ends of every path with
less than 60 ps of setup slack at SS to the SLVT twin of the same size,
and stops the stage if SLVT would pass 25% of the cells. In R26 it swapped
2,649 registers, and the routed grade holds 12.7% SLVT. Hold at FF is then
repaired with the registers in place. With its launching registers on SLVT
the allocator loop reached +22.4 ps at sign-off, from -59.4 ps on release
1.1's layout, and the tree shared 25.4 ps of its clock path, against
9.3 ps.

Input windows
~~~~~~~~~~~~~

An input path is one window: setup at SS against the 500 ps input delay
and hold at FF against 0 ps, both counted from the mean clock arrival. The
input registers sit on ungated leaves, about 20 ps before the mean at SS
and about 3 ps after it at FF, because the mean lies on gated branches
whose RVT clock gate slows more at SS. Hold repair therefore adds hold
buffers at FF that cost setup at SS.

- The port buffers keep their drive. They are dont-touch for hold repair at
  the clock tree and at global route, which puts its hold buffers beside
  them, and free for setup repair.
- Before the repair at global route, each hold buffer on a path from an
  input port is taken out where every path through it keeps the hold
  margin at each fast scene without it. The repair then adds back what the
  global routes need.

The input registers' clock is not moved. In R31 the input paths hold
1,603 of the grade's 3,857 hold buffers (``BUFx2`` RVT), and the worst
setup path is an ingress input (+12.9 ps at sign-off). The clocks group
held the input registers within the port skew limit of 41.65 ps (16.3 ps
at SS).

Power grid
~~~~~~~~~~

The same grid drops VSS by 2.03% (14.2 mV) at the grade's workload power
of 106 mW, against 1.89% at 909 ps. The VSS bumps nearest the west edge
stand at x = 50 um, while VDD has a bump column over the SRAMs, so the west
strip and the SRAM halos draw their VSS current along the rails to the
nearest VSS strap. West of x = 57.78 um every M8 VSS strap is widened and
every VDD strap narrowed by the same amount about its centre line (rail
straps to 0.32 and 0.14 um, SRAM bar straps to 0.424 and 0.264 um), so the
40 nm gap and the via arrays to M9 stay in step. M8 holds no signals, so
no track is lost. The M9 straps, the ring and the feed points are the
block's. On release 1.1's routed layout with the grade's power, this took
VSS from 14.2 to 12.1 mV (1.73%) and VDD from 7.44 to 8.39 mV (1.20%)
(run R24). On the grade's own layout VSS read 1.70% (11.9 mV) and VDD
1.25% (8.77 mV) in run R27, 1.76% (12.3 mV) and 1.21% with the
repaired RTL in run R29, and 1.87% (13.1 mV) and 1.41% with the token
bucket repair in run R31.

Stage margins
~~~~~~~~~~~~~

The grade's stage margins are written from its own run R26 and set in its
settings file.

.. list-table::
   :header-rows: 1

   * - Stage
     - Needed (R26)
     - Needed (R29)
     - Needed (R31)
     - Written
     - Escapes
   * - placement
     - 217.3 ps
     - 115.6 ps
     - 130.5 ps
     - 220 ps
     - 0
   * - clock tree
     - 94.8 ps
     - 11.3 ps
     - 30.7 ps
     - 95 ps
     - 0
   * - global route
     - 1.4 ps
     - 3.0 ps
     - -1.2 ps
     - 10 ps
     - 0

Placement and the clock tree ran further ahead of sign-off than in the
block (194 and 59 ps) in R26, because repair after them does more at
833 ps. With the repaired RTL (R29 and R31) they needed less, and the
written margins were kept.
Global route stays within the block's 10 ps, so the route entry and the
repair aim are unchanged.

Running it
----------

The Makefile runs the stages through the make include in ``tools/``.
``BUILD`` names the build folder (``build`` by default) and ``THREADS`` the
thread count (8 by default).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Work
   * - ``setup``, ``synth``
     - technology set-up and synthesis
   * - ``floorplan``, ``place``, ``cts``, ``groute``, ``route``, ``final``
     - one layout stage each, and all before it that changed
   * - ``gds``
     - the GDS, and every stage before it
   * - ``signoff``
     - the GDS of release 1.0, of the ECO and of the grade, their views,
       then the sign-off command on release 1.1 and on the grade side by
       side, with half of ``SIGNOFF_CORES`` jobs each, and the project's own
       checks on both layouts
   * - ``signoff-command``
     - the sign-off command alone, into ``SIGNOFF_OUT``
   * - ``check-rc``, ``check-margins``
     - the layer RC and stage margin checks against ``SIGNOFF_OUT``
   * - ``layer-rc``
     - the fit of the layer RC table to a routed run and its sign-off
   * - ``check-floorplan``, ``check-scan``, ``check-vt``, ``check-xstate``,
       ``check-guards``, ``check-cases``, ``early``, ``equiv``
     - checks on the placed layout, as in CI
   * - ``picture``
     - a picture of the placed layout (OpenROAD)
   * - ``ci``
     - the whole CI run
   * - ``eco-source``, ``eco-bench``
     - the patched copy of release 1.1, and its bench under the sign-off
       command
   * - ``eco``, ``eco-views``
     - the ECO layout of release 1.1 with its GDS, and its views
   * - ``eco-signoff-command``, ``eco-check-*``
     - the sign-off command and the project's own checks on the ECO layout
   * - ``eco-metal``, ``eco-metal-signoff``
     - the revision changed in metal alone, and its judgement
   * - ``grade-source``, ``grade-bench``, ``grade-early``
     - the grade's copy, its bench and its early check on its netlist
   * - ``grade``, ``grade-views``
     - the grade's layout in ``BUILD/grade`` with its GDS, and its views
   * - ``grade-signoff-command``, ``grade-check-*``, ``grade-classes``
     - the sign-off command, the project's own checks and the endpoint
       classes on the grade's layout
   * - ``grade-start-classes``
     - release 1.1's routed layout timed at 833 ps, by class of endpoint

Each stage writes its database and DEF into ``BUILD/pnr`` and its reports
into ``BUILD/pnr/reports``. The router's databases cannot be read by
OpenROAD, so the two exchange DEF.

.. list-table:: Stage outputs
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Files in ``BUILD/pnr``
   * - floorplan
     - ``1_floorplan.odb``, ``.def``
   * - placement
     - ``2_place.odb``, ``.def``
   * - clock tree
     - ``3_cts.odb``, ``.def``
   * - global route
     - ``4_groute.odb``, ``.def``
   * - detailed route
     - ``5_route.odb``, ``.def``, ``.spef``
   * - finish
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef``
   * - GDS
     - ``6_final.gds``

A stage is redone when the content of one of its inputs changes, and never
for a date alone. Each stage depends on a stamp in ``BUILD/stamps``, which
holds a checksum of the stage's inputs. These are the netlist or the
previous database, the set-up, the constraints, the settings, the guards and
the stage's own scripts, and from placement on the RC table.
``scripts/content_sum.sh`` rewrites a stamp only when that checksum changes,
so a ``make`` after an edit redoes the edited stage and those after it. A
change to the RC table or the func constraints also redoes synthesis.

Run only one heavy job at a time on a build folder. The whole sign-off run
took 108 minutes with 4 jobs in R13 on an otherwise idle machine, and the
project's own checks another 7. In R15, beside a CI run and the release
run, the same took 170 and 10 minutes.
