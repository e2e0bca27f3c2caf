==========================================
Top level: M4 spacing at the memory pins
==========================================

The sign-off DRC of the routed top (``signoff run signoff/mlsd_top.toml --only drc``)
failed on a single rule, M4.S.2, in the 184 windows that it drew out of 920::

    rule/M4.S.2  fail
    388 of 'Min. horizontal spacing between M4 : 40nm' at (97.51, 41.10) in mlsd_top,
    (97.51, 39.61) in mlsd_top, (97.54, 41.10) in mlsd_top and 385 more; stock blocks have none

Every marker lay on the pin edge of a memory. Each of the 194 marker pairs was traced
to the shapes that it joins in the merged GDS. In all of them a signal pin of the
memory, together with the top's M4 wire that lands on it, faces a supply strap of the
same memory on the same track, 24 nm away. At ``u_sample_bank2`` (N at x = 97.49 um)
the shapes at y = 41.088 um are:

=================================  ======================  ==========================
Shape                              x (um)                  y (um)
=================================  ======================  ==========================
top's M4 wire to the pin           97.377 to 97.514        41.088 to 41.112
signal pin of the memory           97.490 to 97.514        41.088 to 41.112
VSS strap of the memory            97.538 to 114.162       41.088 to 41.184
=================================  ======================  ==========================

Cause
=====

The wire ends at the pin's inner edge, so the router adds no metal closer to the strap
than the pin itself. The gap lies in the memory's own LEF. In ``fakeram_256x64`` and
``fakeram7_128x64`` the M4 supply straps (96 nm tall, one every 0.384 um) run from
48 nm off the pin edge, while the signal pins reach 24 nm in. Every pin whose track
lies under a strap is then 24 nm from it, which is 35 pins of ``fakeram_256x64`` and
34 of ``fakeram7_128x64``. ``fakeram7_64x256`` starts its straps 60 nm from its 36 nm
pins and is clean. The kit has no layout of these memories, so the flow draws each as
a black box of its LEF pins (``flow/top/memory_boxes.py``), and the sign-off reads
those pin shapes as metal. The fault is therefore in the drawing of the boxes, and no
change of routing or pin access could remove it.

Fix
===

The memory boxes now pull each supply strap end back to 40 nm from a pin of another
net on the same track, which is the spacing of M4.S.2 and the ENDTOEND value of the
technology LEF. A memory that carried these pins would have to meet the rule in its
own layout, so its straps could not reach closer than that. The boxes draw what the
LEF gives apart from a strip of 16 x 96 nm at 69 strap ends, and the signal pins and
labels are untouched. The top reaches the straps only through the V4 cuts under the
memory grid's M5 stripes, the nearest of which is 0.299 um from the pin edge, so every
connection stays in place. The script reports what it moved::

    memory_boxes: fakeram_256x64 M4.PIN, 35 supply straps pulled back
    memory_boxes: fakeram7_128x64 M4.PIN, 34 supply straps pulled back

The router still sees the LEF as it is. Only the GDS changed. ``make top-final``
streamed it again from the same DEF, and the DEF, netlist and parasitics kept their
hashes, so no timing or routing figure moved. The route still ends with no violation
(263,797 um of wire, 223,465 vias), and the final summary still reads 24.3 ps of setup
slack at SS and 2.5 ps of hold slack at FF.

Results
=======

``make check-memory-edges`` cuts a window around the pin column of every memory (the
column plus 2 um on each side and 1 um above and below), runs the platform's KLayout
deck on each and counts the markers inside. The pin shapes go on the metal's datatype,
since the deck reads datatype 0 alone. On the GDS from before the fix it failed with
976 markers, and on the new GDS it passes.

===================  ===============  ===========  ======  =====
Memory               Cell             Orientation  Before  After
===================  ===============  ===========  ======  =====
``u_tap_ring``       fakeram7_64x256  FN           0       0
``u_sample_bank0``   fakeram_256x64   N            70      0
``u_sample_bank1``   fakeram_256x64   FN           70      0
``u_sample_bank2``   fakeram_256x64   N            70      0
``u_sample_bank3``   fakeram_256x64   FN           70      0
``u_decision0``      fakeram_256x64   N            70      0
``u_decision1``      fakeram_256x64   FN           70      0
``u_decision2``      fakeram_256x64   N            70      0
``u_decision3``      fakeram_256x64   N            70      0
``u_decision4``      fakeram_256x64   FN           70      0
``u_decision5``      fakeram_256x64   N            70      0
``u_decision6``      fakeram_256x64   FN           70      0
``u_decision7``      fakeram_256x64   N            70      0
``u_reorder_bank0``  fakeram7_128x64  FN           68      0
``u_reorder_bank1``  fakeram7_128x64  N            68      0
All 15 pin edges                                   976     0
===================  ===============  ===========  ======  =====

The memory windows held 1,705 markers of M4.S.3 (tip to tip on adjacent tracks)
before and 967 after. Stock blocks also break that rule, and the sign-off does not
judge it. No other rule changed its count in these windows.

The sign-off DRC of the new GDS passed with no M4.S.2 marker. It drew a different
sample of 184 windows from the failing run, so its counts of the other rules cannot be
set against that run's::

    PASS  drc          3 of 3 items passed, 1580 s
            note: the deck ran on 184 of the die's 920 windows; --seed draws others

Not checked
===========

LVS was not run on the new GDS. The supply pins keep their labels, and the deck's
V4.AUX.1 found no V4 cut outside M4 in the memory windows, but the sign-off's tracing
of the supplies to the memory pins has not been repeated. Away from the memories, the
new GDS was checked only in the sign-off's own sample of windows.
