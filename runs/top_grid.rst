=====================================
Top level: grid over the memory rows
=====================================

The first top grid had M7 straps at a 10.8 um pitch that reached the memories' M4
supply pins through stacked vias alone. A drop analysis of the placed top, fed from
the M9 supply pins at the default activity, put the worst node on a reorder bank::

    u_reorder_bank0.u_macro,VDD,M1,17.0000,87.1680,0.597812
    Worstcase IR drop: 3.22e-02 V
    Percentage drop  : 5.11 %

Each memory then had 110 stacks per net, and a 16.72 um wide memory met one or two
M7 straps of each net. The memory grid now lays M5 straps at 2.16 um and M6 straps
at 4.32 um over each memory, which join its M4 pins and rise to M7. The M7 pitch was
then halved to 5.4 um, which takes about a fifth of the M7 tracks over the strip.

=====================================  ============  ============
Grid                                   VDD drop      VSS drop
=====================================  ============  ============
M7 at 10.8 um, stacked vias to M4      5.11 %        2.40 %
M5 and M6 over memories, M7 at 10.8    2.85 %        not run
M5 and M6 over memories, M7 at 5.4     1.65 %        0.79 %
=====================================  ============  ============

The limit at the top is 2.5%. These figures are early estimates only. The tiles have
no Liberty yet and draw nothing, the memories draw what their typical views give at
the default activity (59 mW in all), and sign-off feeds the grid at the bump sites,
not over every M9 pin. The placed setup slack moved from +17.3 to -0.1 ps between
these runs, but the RTL of the top changed in the same interval, so no part of that
is put down to the grid.

Not checked: vias against the design rules, current density, and the tiles' own
M6 pins beyond ``check_power_grid``, which found every shape of both nets joined.
