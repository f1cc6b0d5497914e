R18 The revision changed in metal alone
=======================================

R18 tests the method of release 1.1's tie pairs: the revision of the ECO
layout was changed from 0x0101 to 0x0102 by its wiring alone. It is not
released. ``flow/eco_metal.tcl`` ran on the ECO layout of the trial run R16
(whose DEF equals the closing run's byte for byte) with 8 threads, by the
commands that ``make eco-metal ECO_METAL_REVISION=0x0102`` runs, on the
scripts of commit 970caf7 with the do-not-touch fix below::

    eco metal: revision 0x0102, bits 0, 1 rewired

Bit 0 moved from its tie-high to its tie-low, and bit 1 the other way. The
two nets were routed again in 3 s, with no routing or antenna violation and
no design rule marker on a signal net. The flow's timing of every scene was
the same as the ECO layout's (+10.5 ps setup at SS, +7.6 ps hold at FF on
the flow's extraction).

The first try stopped on the do-not-touch mark of the ties, which also
bars rewiring (ODB-0370). The script lifts the mark of a pair for the
change alone and sets it again.

The sign-off command judged the result with
``signoff/fibrolite_xbar_eco_metal.toml``, whose ``[frozen]`` table keeps
release 1.1's base layers, pins and outline, against a copy of the RTL with
``REVISION`` set to 0x0102::

    PASS  frozen       3 of 3 items passed, 481 s
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass outline: 0 changes
    PASS  lvs          7 of 7 items passed, 898 s

No cell was added, removed or moved, and the fill is unchanged, so the
change needs new metal masks only. The DEF's component sections of the two
layouts are equal byte for byte (R17's build). The sign-off command's
figures count 2 cells added, 2 removed and 2 nets rerouted, because it
counts only cells with a signal pin on a net: the two ties that lost their
load count as removed, and the two that gained one as added.

The first run (``--only frozen,rtl,routing,drc,lvs``, 3 jobs) was stopped
after its frozen and lvs groups, and a second run of the other three was
stopped before any of them ended, each time to free memory for the closing
run of release 1.1 beside it.

Second run
----------

The same five groups ran again in the build of the closing run R17, on
commit 14c45fb, with 4 jobs, by the commands that ``make
eco-metal-signoff`` runs, typed by hand so that ``make`` would not touch
the build that R17's sign-off commands were reading. ``flow/eco_metal.tcl``
printed the same line on R17's ECO layout, which equals R16's::

    eco metal: revision 0x0102, bits 0, 1 rewired

The sign-off command then said::

    PASS  frozen       3 of 3 items passed, 456 s
    PASS  lvs          7 of 7 items passed, 868 s
    PASS  routing      6 of 6 items passed, 1703 s
    PASS  rtl          7 of 7 items passed, 2106 s
            note: not a full proof: 1160 of 77433 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 3352 s
            note: the deck ran on 94 of the die's 468 windows; --seed draws others
            note: 55243 markers lie in 18 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL fibrolite_xbar_eco-metal (not signed off): 5 passed

All five groups that the method is judged by passed. The deck's count of
markers in stock rules is the ECO layout's (55,243), so the rewiring added
none.

The rtl group compares the rewired netlist with the copy of the RTL that
reads 0x0102, but it is not a proof of the new value: the registers
``u_mgmt.read_hold[0]``, ``[1]``, ``[2]`` and ``[6]`` to ``[11]`` are among
the points that rest on random cycles, and bits 0 and 1 are the two that
changed. In release 1.1's own run the same registers, but for bit 1, rest
on random cycles too, and there the gate-level simulation of the patched
bench checks the reads of 0x82 on the routed netlist. The metal
configuration's copy of the bench model kept the value 0x0101 until commit
b2bf4d3, which makes ``make eco-metal-source`` set the revision in the
model as well as in the RTL.

The gatesim group was then run alone on the metal configuration (``--only
gatesim``, 4 jobs, 13 minutes), with the model's copy set to 0x0102 by hand
as commit b2bf4d3 now does. Every run of the bench passed on the rewired
routed netlist, its reads of 0x82 returning 0x0102 as the model expects.
The same runs failed on the configuration's synthesized netlist, which is
release 1.1's and reads 0x0101, as they must (five of the twelve runs read
0x82)::

    FAIL  gatesim      19 of 24 items passed, 761 s
            pass final/test=mgmt passes from seed1, seed2, seed3, ones
            pass final/test=core_reset passes from seed1, seed2, seed3, ones
            pass final/test=mgmt_reset passes from seed1, seed2, seed3, ones
            fail synth/test=mgmt fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 79:
                 management read of 00000082 returned 0101, expected one of 0102

The metal configuration names no netlist synthesized from the 0x0102 copy,
so its gatesim group cannot pass as configured. It is not among the groups
that judge the method.

The wiring shows the value too. In the DEF of R17's metal layout, the nets ``eco_revision_bit_1`` and ``eco_revision_bit_8`` join
their mux inputs to tie-high cells and the other 14 to tie-low cells, which
reads 0x0102, and in the ECO layout's DEF bits 0 and 8 are on tie-high
cells, which reads 0x0101. This was read off the DEF files, not proved.
