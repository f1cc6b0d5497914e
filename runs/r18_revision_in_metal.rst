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
change needs new metal masks only.

Not judged: the rtl, routing and drc groups. The first run (``--only
frozen,rtl,routing,drc,lvs``, 3 jobs) was stopped after its frozen and lvs
groups, and a second run of the other three (1 job) was stopped before any
of them ended, each time to free memory for the closing run R17 of release
1.1 beside it. No proof therefore shows yet that the rewired layout reads
0x0102. Its DEF shows the revision nets of bits 1 and 8 on tie-high cells
and every other bit on a tie-low cell, which reads 0x0102.
