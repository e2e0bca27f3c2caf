=============================
Whole sign-off of both levels
=============================

Both levels were run through the whole sign-off on the frozen RTL (commit 539379a)
and the frozen outline, the tile first so that the top's check of levels could read
its run. The tile's layout is the one of ``make tile-final tile-views`` at its fixed 8
threads, and the top's the one of ``make top-final`` at 4 threads after the M8 change
of *Top level: static drop at the bumps*. The figures are in ``runs/signoff.csv``.

Tile
====

``signoff run signoff/mlsd_tile.toml`` (output in ``build/signoff/mlsd_tile``)::

    PASS  slack        setup/func/SS +0.040 ns, hold/func/FF +0.014 ns
    PASS  ir           0.32 % (at most 0.5)
    PASS  mutants      29 of 30, 20 of 20 in control logic
    PASS  drc          0 markers outside the rules that stock blocks break
    SIGNOFF PASS mlsd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Top
===

``signoff run signoff/mlsd_top.toml --record`` (output in ``build/signoff/mlsd_top``)::

    PASS  slack        36 of 36 items passed
    PASS  ir           drop/VDD 1.402 % (at most 2.5), drop/VSS 0.98643 % (at most 2.5)
    PASS  drc          3 of 3 items passed (184 of 920 windows)
    PASS  levels       1 of 1 items passed
    PASS  faults       3 of 3 items passed
    OPEN  mutants      with no mutant on, run test=workload of mlsd_tb does not pass on the RTL as Yosys reads it
    SIGNOFF OPEN mlsd_top (not signed off): 30 passed; open: mutants; not applicable: frozen, antenna, record

==================================  ==============  ==============
Figure                              Tile            Top
==================================  ==============  ==============
setup slack, func, SS               +40.0 ps        +36.4 ps
hold slack, FF                      +14.0 ps        +5.2 ps
setup slack, shift, SS              +4,598.6 ps     +754.4 ps
clock skew of the level's own regs  10.6 ps         19.7 ps
clock slew at typical               24.7 ps         22.0 ps
static drop                         0.32 %          1.40 %
power, workload at TT               11.3 mW         213.5 mW
synthesized cells                   23,565          15,669
placed cells                        29,328          21,987
die (um)                            76.248 x 92.6   919.62 x 98.01
==================================  ==============  ==============

The top's worst setup path is a tile scan input in the ``func`` mode
(``scan_in[8]`` to ``u_tile4/scan_in[0]``), which carries data only in shift mode.
Its power counts each tile with the 11.34 mW of the tile's own run, and the memories
with their locked loads and their Liberty power, so power and drop are estimates
that rest on typical-only memory views.

What stays open
===============

The top's mutant check stops before it draws a mutant. It first runs every bench run
with no mutant on, on the RTL as Yosys reads it and writes it back as Verilog. The
decision lanes' byte write ``memory_write_data[8 * byte_position +: 8]`` comes out as
a part-select with a negative start, which Verilator 5.046 reads as bits 7:0 with a
SELRANGE warning, so only byte 0 of every decision word is kept and run
test=workload fails. The same runs pass on the RTL, and Icarus simulates the written
netlist correctly. The item is pending with a ``tool:`` reason, and three faults
planted in the top's own units (``tests/faults/``) stand in for it through the
``faults`` check, which passed. The tile's mutant check runs, and its one survivor
(30, a sample-store enable that legal tile traffic cannot reach) is explained in
*bardiglio-mlsd verification*.

Not checked here: the DRC deck's windows outside its sample (the top's memory pin
edges are checked in full by ``make check-memory-edges``), current density, and
timing with the memories' real views, which the kit does not have.

The top's mutant check was made to run by the byte-write change recorded in the
specification, section Changes after freeze, and both levels then passed in one
clean run (*Clean sign-off run*).
