=====================================
Tile: threshold mix after synthesis
=====================================

The tile is synthesized at the slow corner from the RVT, LVT and SLVT libraries
together, and SLVT may take at most 25% of the cells. The first synthesis of the full
tile RTL, from a working copy ahead of commit 396cbf2, gave 27.9% SLVT cells. The
synthesis script now prices the leakier twin of each cell 20% larger, which moved the
choice to LVT where the path allowed it.

Both settings were then taken through placement on the RTL of commit 396cbf2 with
``make tile-place``. The placement's setup repair brings SLVT cells back where the
placed paths need them, so the share after placement is what counts.

=======================  ==========  ==========  ============  =========  ===========
Leak price               Cells       SLVT        Setup after   SLVT       Die (um2)
                         (synth)     (synth)     place (ps)    (place)
=======================  ==========  ==========  ============  =========  ===========
default                  21,789      18.3 %      +32.2         18.1 %     6,700
0.2                      22,289      4.4 %       +43.8         15.1 %     6,795
=======================  ==========  ==========  ============  =========  ===========

The priced run places with 11.6 ps more setup slack and three points less SLVT, for 1.4%
more die area. The estimate of synthesis itself met the clock with 1 to 2 ps to spare in
both runs.

Not checked: leakage and power, which need the routed tile and the workload's activity.
The CI check after the scan stitch fails if the share passes 25%.
