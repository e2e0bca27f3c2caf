===============================
ECO stage on the routed layouts
===============================

The ECO stage (``make tile-eco``, ``make top-eco``) sits between routing and the
final stage of each level. It reads the routed database, extracts it, reads the
parasitics for the slow and the fast corner, and repairs only what is left:
setup at the slow corner, hold at the fast one (the top's with ``scan_en`` free,
so that shift paths count), and slew, capacitance and fanout misses. Hop nets
and the tile's port nets are kept from repair. Where something is repaired, the
new and resized cells are legalised with every other cell locked, the nets on
their pins lose their wires, and an incremental global route and a detailed
route join them again. ``reports/eco.changes.rpt`` lists every change.

Present layouts
===============

On the layouts of the frozen RTL (tile at 8 threads, top at 4), the stage found
nothing to repair at either level and passed the routed database on unchanged,
so the final databases, the GDS and the views are the ones of the routed
stage::

    mlsd_tile  eco: before: setup 32.0 ps, hold 14.4 ps, slew 0, capacitance 0, fanout 0
    mlsd_tile  eco: 0 inserted, 0 resized, 0 moved, 0 removed
    mlsd_top   eco: before: setup 58.3 ps, hold 6.3 ps, slew 0, capacitance 0, fanout 0; hold with scan_en free 6.3 ps
    mlsd_top   eco: 0 inserted, 0 resized, 0 moved, 0 removed

Since nothing changed, the whole sign-off was not run again for this stage. The
clean run that followed includes it (*Clean sign-off run*).

Trials of the repair path
=========================

To see the repair, legalisation and reroute run on these layouts, each level's
stage was run once on a copy of its routed database with margins that give it
work (``make tile-eco-trial``, ``make top-eco-trial``). The trials' databases
are not used further.

==========  ====================  ==============  ==============  =====================  ===============
Level       Margins (setup/hold)  Before (ps)     After (ps)      Changes                Route DRC
==========  ====================  ==============  ==============  =====================  ===============
mlsd_tile   50 / 18 ps            +32.0 / +14.4   +48.8 / +16.1   426 inserted,          0
                                                                  477 resized, 2 moved
mlsd_top    70 / 10 ps            +58.3 / +6.3    +37.1 / +15.0   903 inserted,          0, no antenna
                                                                  257 resized            violation
==========  ====================  ==============  ==============  =====================  ===============

Both reroutes ended with no violations (1,082 nets unwired in the tile and 408
in the top), each in well under a minute. In the top trial setup fell from
+58.3 to +37.1 ps while hold rose to its 10 ps margin. That cause was not
traced, because the trial only exercises the stage and its own margins are
zero. The two moved cells of the tile trial were moved by the timing repair
itself. Neither trial was taken through sign-off.
