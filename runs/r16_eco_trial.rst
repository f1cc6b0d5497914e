R16 Trial of the revision ECO
=============================

R16 is the trial of the ECO stage (``flow/eco.tcl``) on release 1.0's routed
database, the layout of run R15, before the closing run of release 1.1. The
stage was run by hand with the command that ``make eco`` runs, with 8
threads, on scripts that differ from commit 970caf7 only as the last fix
below says. The sign-off command then judged the ECO layout with
``--only lock,design,frozen,structure,equiv,rtl,placement,routing,macros,grid,goals,slack,electrical``,
4 jobs, and set the goals of the ECO configuration. The views of release 1.1
under ``views/eco/`` were built from this layout.

The stage took about 7 minutes, most of it to read the libraries and the
constraints. The incremental global route took 5 s and the detailed route
3 s::

    eco: the sample enable is net _050398_, by 7 of 16 registers
    eco: 53 new cells, 4.27 um2, in room of 129.73 um2 freed from 1541 fill cells within 4.0 um
    eco round 1: wires of 62 changed nets removed
    eco round 1: route 0 left no violations and 0 antenna violations
    eco round 1: 42 fill cells displaced
    eco checks: 0 design rule markers on signal nets, 0 antenna violations
    eco: 1 rounds, 87 cells added, 42 fill cells displaced (displaced_fill.txt), 62 nets rerouted by the stage

Faults found and fixed on the way
---------------------------------

- Synthesis built the enable of only 7 of the 16 ``read_hold`` registers as
  an ``OAI22`` that holds on the register's own ``QN``, and the other nine
  through an inverter. The stage now takes the enable from the registers
  that show it, requires them to agree, and leaves the rest to the proof.
- The legalizer placed the two cells of a tie pair apart. Each pair now takes
  the place of one fill cell next to its register.
- The decode cells had the names of their output nets, and the sign-off
  command's netlist reader stopped on a cell and a net of one name
  (``eco_revision_high``). The cells are now ``eco_revision_decode_*``.
- The first trial used an RVT ``AO22``. It added 48 ps on the monitor's read
  path into ``read_hold``, which left 4.0 ps of setup at the slow corner on
  the flow's extraction (read_address[4] to read_hold[3]). With an SLVT
  ``AO22`` the block's worst path is again the allocator loop, as in
  release 1.0.
- The ``[frozen]`` table listed the 42 displaced fill cells as exceptions.
  The placement check does not count fill, so it failed them as names that
  match no change. The list was dropped (commit 9a00f45).

Sign-off groups on the trial layout
-----------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 126 s
    PASS  structure    6 of 6 items passed, 128 s
    FAIL  frozen       5 of 6 items passed, 595 s
            fail listed: 42 frozen.except names that match no change: ...
    PASS  equiv        6 of 6 items passed, 948 s
    PASS  electrical   13 of 13 items passed, 1412 s
    PASS  slack        36 of 36 items passed, 1416 s
    PASS  routing      6 of 6 items passed, 1701 s
    PASS  rtl          7 of 7 items passed, 1800 s
            note: not a full proof: 1173 of 77433 compare points rest on 20000 random cycles
    figures: cells_added=37 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=64

The frozen group passed placement, clock tree, pins, pin order and outline
with no change. The goals group failed only on the bench figures, since the
bench did not run. The ECO configuration's goals were set from these
figures: ``cells_added`` at most 37 (the five decode cells, the 16 muxes and
the 16 ties in use) and ``nets_rerouted`` at most 64 (the 62 nets that the
edit changed and two neighbours that the router moved).

.. list-table:: Release 1.0 (R15) against the trial ECO layout (R16), sign-off command
   :header-rows: 1

   * - Figure
     - R15
     - R16
   * - setup, func SS
     - +16.8 ps (allocator loop)
     - +16.8 ps (allocator loop)
   * - hold, func FF
     - +7.5 ps
     - +7.5 ps
   * - hold, func SS
     - +26.4 ps
     - +26.4 ps
   * - placed cells
     - 99,300
     - 99,353
   * - rtl compare points on random cycles
     - 1,108 of 77,433
     - 1,173 of 77,433

Not run on the trial layout: bench, coverage, mutants, gate simulation,
crossings, power, IR drop, DRC, LVS, clocks, constraints and the project's
own checks. The closing run of release 1.1 runs them all.
