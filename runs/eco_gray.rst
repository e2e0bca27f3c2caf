=================================
ECO: Gray-coded decision symbols
=================================

Release 1.1 sends each decided symbol on ``dec_data`` as its Gray code. The
change was made by ``eco/gray_symbols.tcl`` on release 1.0's final top
database, with ``eco/gray_symbols.patch`` applied to a copy of the sources for
the bench, the synthesis that the equivalence check compares with, and the
reference model. The figures below come from the clean ``make signoff`` of
commit a089cb0 (run record *Release 1.1*).

What the script changed
=======================

In release 1.0's netlist each ``dec_data`` register takes its row bit through
an inverter on the row register's ``QN`` and an AO32 gate, which also holds the
register. The inverter's output also feeds the row register's own hold path,
so the script does not touch the inverter. It gives the AO32's row input, the
only input that reaches ``dec_data[2i]`` alone, the XNOR of the inverter's
output with ``QN`` of row bit ``2i+1``. One XNOR2x1 was added for each of the
eight symbols:

==============  ================  ==========  ===================
Gate            Place (um)        Fill taken  Load
==============  ================  ==========  ===================
``eco_gray_0``   25.056, 72.90    2           ``dec_data[0]``
``eco_gray_2``   27.162, 67.50    2           ``dec_data[2]``
``eco_gray_4``   21.492, 71.55    2           ``dec_data[4]``
``eco_gray_6``   22.896, 68.58    2           ``dec_data[6]``
``eco_gray_8``   25.056, 68.58    2           ``dec_data[8]``
``eco_gray_10``  21.492, 74.52    2           ``dec_data[10]``
``eco_gray_12``  21.492, 73.17    1           ``dec_data[12]``
``eco_gray_14``  23.868, 65.61    2           ``dec_data[14]``
==============  ================  ==========  ===================

Each gate went into the nearest run of fill that covers its 12 sites. Seven
runs ended flush with the gate. The eighth left a gap of two sites, which the
fill stage closed with one ``FILLER`` cell (``ECO_FILLER_271_410``). 15 fill
and decap cells were taken out in all. The script unwired 24 nets (for each
gate the inverter's output, the high row bit's ``QN`` and the new net), and the
incremental global route and the detailed route joined them again with 3
router violations after the first pass and 0 after the second. The whole
stage took 8 s on 4 threads.

The sign-off's frozen check compared the ECO's DEF with release 1.0's:

==============  ======  =====
Figure          Value   Goal
==============  ======  =====
cells_added     8       32
cells_removed   0       0
cells_resized   0
cells_moved     0       0
nets_rerouted   27      64
==============  ======  =====

Ports, pins, pin order, outline, clock tree and placement had 0 changes. The
check leaves fill and decap out of its cell counts, so the 15 cells taken and
the one put back count in neither. The detailed router rerouted 3 nets beyond
the 24 that the script unwired.

Timing before and after
=======================

Both columns are the sign-off's, release 1.0's from its clean run and the
ECO's from the clean run of a089cb0.

======================  ==============  ==============
Slack                   1.0             1.1 (ECO)
======================  ==============  ==============
setup, func, SS         +36.4 ps        +36.3 ps
hold, func, SS          +16.5 ps        +16.5 ps
setup, func, FF         +320.4 ps       +320.4 ps
hold, func, FF          +5.2 ps         +5.2 ps
setup, shift, SS        +754.4 ps       +754.4 ps
======================  ==============  ==============

The worst setup path moved by 0.02 ps, from coupling to the rerouted wires. In
the script's own timing on the extracted wires, setup (+58.3 ps) and hold
(+6.3 ps) were the same before and after. The paths through the new gates have
a setup slack of +711.4 ps and a hold slack of +47.0 ps.

Unchecked
=========

The DRC deck ran on its sample of 184 windows, and the memory edges were
checked in full (M4.S.2 0). The window of the new gates is not known to be in
the sample. The timing of paths through the SRAMs rests on their typical-only
views, as in release 1.0.
