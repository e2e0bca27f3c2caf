====
Runs
====

Each row is a layout run that decided something, with its record beside this file.
Slack is at the slow corner, before the clock tree unless the stage says otherwise.
Behind the clock tree, hold is at the fast corner. Area is the die.

=================  =========  ==============  ========  ========  =========  ========  =====  ==========
Record             Level      Stage reached   WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
=================  =========  ==============  ========  ========  =========  ========  =====  ==========
top_place.rst      mlsd_top   legalization    none      none      none       0.088     none   83,320
top_place.rst      mlsd_top   placement       +17.3     0         -6.3       0.099     none   84,416
top_grid.rst       mlsd_top   placement       -0.1      -0.1      -5.6       0.096     none   84,416
top_route.rst      mlsd_top   route, SPEF     -328.7    -4873.9   +25.3      none      0      90,132
top_ir.rst         mlsd_top   route, SPEF     +54.8     0         +4.7       none      0      90,132
tile_synth.rst     mlsd_tile  placement       +32.2     0         -32.7      0         none   6,700
tile_synth.rst     mlsd_tile  placement       +43.8     0         -32.5      0         none   6,795
tile_place.rst     mlsd_tile  placement       -15.8     -90.7     -44.7      0         none   6,795
tile_place.rst     mlsd_tile  placement       +43.8     0         -32.5      0         none   6,795
tile_route.rst     mlsd_tile  clock tree      +6.6      0         +15.0      none      none   7,061
tile_route.rst     mlsd_tile  global route    +24.5     0         +15.0      0         none   7,061
tile_route.rst     mlsd_tile  detailed route  +32.0     0         +14.4      0         0      7,061
tile_route.rst     mlsd_tile  sign-off        +40.0     0         +14.0      0         0      7,061
signoff.rst        mlsd_tile  sign-off        +40.0     0         +14.0      0         0      7,061
signoff.rst        mlsd_top   sign-off        +36.4     0         +5.2       0         0      90,132
eco.rst            mlsd_tile  ECO, no change  +32.0     0         +14.4      none      0      7,061
eco.rst            mlsd_top   ECO, no change  +58.3     0         +6.3       none      0      90,132
eco.rst            mlsd_tile  ECO trial       +48.8     0         +16.1      none      0      7,061
eco.rst            mlsd_top   ECO trial       +37.1     0         +15.0      none      0      90,132
clean_signoff.rst  mlsd_tile  sign-off        +40.0     0         +14.0      0         0      7,061
clean_signoff.rst  mlsd_top   sign-off        +36.4     0         +5.2       0         0      90,132
clean_signoff.rst  flat       flat timing     +32.3     0         +11.3      none      none   90,132
release.rst        mlsd_tile  release         +40.0     0         +14.0      0         0      7,061
release.rst        mlsd_top   release         +36.4     0         +5.2       0         0      90,132
eco_gray.rst       mlsd_top   ECO, 8 gates    +58.3     0         +6.3       none      0      90,132
eco_gray.rst       mlsd_top   ECO sign-off    +36.3     0         +5.2       0         0      90,132
release_1_1.rst    mlsd_tile  sign-off        +40.0     0         +14.0      0         0      7,061
release_1_1.rst    mlsd_top   sign-off, 1.0   +36.4     0         +5.2       0         0      90,132
release_1_1.rst    mlsd_top   sign-off, 1.1   +36.3     0         +5.2       0         0      90,132
release_1_1.rst    mlsd_tile  release         +40.0     0         +14.0      0         0      7,061
release_1_1.rst    mlsd_top   release, 1.0    +36.4     0         +5.2       0         0      90,132
release_1_1.rst    mlsd_top   release, 1.1    +36.3     0         +5.2       0         0      90,132
tile_r12.rst       mlsd_tile  clock tree      +25.5     0         +7.5       none      none   7,061
tile_r12.rst       mlsd_tile  global route    +23.3     0         +12.7      0         none   7,061
tile_r12.rst       mlsd_tile  detailed route  +26.6     0         +12.1      0         0      7,061
tile_r12.rst       mlsd_tile  sign-off        +34.8     0         +12.0      0         0      7,061
top_r12.rst        mlsd_top   ECO, 18 groups  +39.7     0         +6.3       none      0      90,132
top_r12.rst        mlsd_top   ECO sign-off    +17.8     0         +5.2       0         0      90,132
release_1_2.rst    mlsd_tile  sign-off        +40.0     0         +14.0      0         0      7,061
release_1_2.rst    mlsd_top   sign-off, 1.0   +36.4     0         +5.2       0         0      90,132
release_1_2.rst    mlsd_top   sign-off, 1.1   +36.3     0         +5.2       0         0      90,132
release_1_2.rst    mlsd_tile  sign-off, 1.2   +34.8     0         +12.0      0         0      7,061
release_1_2.rst    mlsd_top   sign-off, 1.2   +17.8     0         +5.2       0         0      90,132
release_1_2.rst    mlsd_tile  release         +40.0     0         +14.0      0         0      7,061
release_1_2.rst    mlsd_top   release, 1.0    +36.4     0         +5.2       0         0      90,132
release_1_2.rst    mlsd_top   release, 1.1    +36.3     0         +5.2       0         0      90,132
release_1_2.rst    mlsd_tile  release, 1.2    +34.8     0         +12.0      0         0      7,061
release_1_2.rst    mlsd_top   release, 1.2    +17.8     0         +5.2       0         0      90,132
top_r13.rst        mlsd_top   ECO, 16 pins    +36.3     0         +4.7       none      0      90,132
top_r13.rst        mlsd_top   ECO sign-off    +17.8     0         +5.2       0         0      90,132
release_1_3.rst    mlsd_tile  sign-off        +40.0     0         +14.0      0         0      7,061
release_1_3.rst    mlsd_top   sign-off, 1.0   +36.4     0         +5.2       0         0      90,132
release_1_3.rst    mlsd_top   sign-off, 1.1   +36.3     0         +5.2       0         0      90,132
release_1_3.rst    mlsd_tile  sign-off, 1.2   +34.8     0         +12.0      0         0      7,061
release_1_3.rst    mlsd_top   sign-off, 1.2   +17.8     0         +5.2       0         0      90,132
release_1_3.rst    mlsd_top   sign-off, 1.3   +17.8     0         +5.2       0         0      90,132
release_1_3.rst    mlsd_tile  release         +40.0     0         +14.0      0         0      7,061
release_1_3.rst    mlsd_top   release, 1.0    +36.4     0         +5.2       0         0      90,132
release_1_3.rst    mlsd_top   release, 1.1    +36.3     0         +5.2       0         0      90,132
release_1_3.rst    mlsd_tile  release, 1.2    +34.8     0         +12.0      0         0      7,061
release_1_3.rst    mlsd_top   release, 1.2    +17.8     0         +5.2       0         0      90,132
release_1_3.rst    mlsd_top   release, 1.3    +17.8     0         +5.2       0         0      90,132
g11_measure.rst    mlsd_tile  1.2 at 909 ps   -56.2     -10520    none       none      none   7,061
g11_measure.rst    mlsd_top   1.3 at 909 ps   -73.2     -192.9    none       none      none   90,132
tile_g11.rst       mlsd_tile  sign-off, 1     +29.9     0         +13.0      0         0      7,061
tile_g11.rst       mlsd_tile  sign-off, 2     +21.3     0         +11.5      0         0      7,061
tile_g11.rst       mlsd_tile  sign-off, 3     +18.5     0         +12.7      0         0      7,061
top_g11.rst        mlsd_top   repair, 1       -157.7    -1890.2   +10.1      none      none   90,132
top_g11.rst        mlsd_top   final, 2        +73.5     0         +3.7       none      0      90,132
top_g11.rst        mlsd_top   sign-off, 3     +70.6     0         +7.3       0         0      90,132
release_2_0.rst    mlsd_tile  sign-off        +40.0     0         +14.0      0         0      7,061
release_2_0.rst    mlsd_top   sign-off, 1.0   +36.4     0         +5.2       0         0      90,132
release_2_0.rst    mlsd_top   sign-off, 1.1   +36.3     0         +5.2       0         0      90,132
release_2_0.rst    mlsd_tile  sign-off, 1.2   +34.8     0         +12.0      0         0      7,061
release_2_0.rst    mlsd_top   sign-off, 1.2   +17.8     0         +5.2       0         0      90,132
release_2_0.rst    mlsd_top   sign-off, 1.3   +17.8     0         +5.2       0         0      90,132
release_2_0.rst    mlsd_tile  sign-off, 2.0   +18.5     0         +12.7      0         0      7,061
release_2_0.rst    mlsd_top   sign-off, 2.0   +70.6     0         +7.3       0         0      90,132
release_2_0.rst    mlsd_tile  release         +40.0     0         +14.0      0         0      7,061
release_2_0.rst    mlsd_top   release, 1.0    +36.4     0         +5.2       0         0      90,132
release_2_0.rst    mlsd_top   release, 1.1    +36.3     0         +5.2       0         0      90,132
release_2_0.rst    mlsd_tile  release, 1.2    +34.8     0         +12.0      0         0      7,061
release_2_0.rst    mlsd_top   release, 1.2    +17.8     0         +5.2       0         0      90,132
release_2_0.rst    mlsd_top   release, 1.3    +17.8     0         +5.2       0         0      90,132
release_2_0.rst    mlsd_tile  release, 2.0    +18.5     0         +12.7      0         0      7,061
release_2_0.rst    mlsd_top   release, 2.0    +70.6     0         +7.3       0         0      90,132
tile_h130.rst      mlsd_tile  sign-off, 1     +30.0     0         +6.9       0         0      7,084
tile_h130.rst      mlsd_tile  sign-off, 2     +32.7     0         +10.9      0         0      7,084
top_h130.rst       mlsd_top   route, 1        +63.9     0         +5.8       none      1      91,961
top_h130.rst       mlsd_top   final, 6        +103.3    0         +6.2       none      0      91,961
top_h130.rst       mlsd_top   sign-off, 6     +112.7    0         +6.0       0         0      91,961
release_3_0.rst    mlsd_tile  sign-off, 3.0   +32.7     0         +10.9      0         0      7,084
release_3_0.rst    mlsd_top   sign-off, 3.0   +112.7    0         +6.0       0         0      91,961
release_3_0.rst    mlsd_tile  release, 3.0    +32.7     0         +10.9      0         0      7,084
release_3_0.rst    mlsd_top   release, 3.0    +112.7    0         +6.0       0         0      91,961
tile_r21.rst       mlsd_tile  sign-off, 1     +34.8     0         +11.8      none      none   7,061
tile_r21.rst       mlsd_tile  sign-off, 2     +17.4     0         none       none      none   7,061
tile_r21.rst       mlsd_tile  ECO, 3          +21.5     0         none       none      0      7,061
tile_r21.rst       mlsd_tile  sign-off, 4     +28.8     0         +10.7      0         0      7,061
tile_r21.rst       mlsd_top   sign-off, 2.1   +70.6     0         +7.3       0         0      90,132
tile_r21.rst       flat       flat timing     +13.3     0         +7.8       none      none   90,132
release_2_1.rst    mlsd_tile  release, 2.1    +28.8     0         +10.7      0         0      7,061
release_2_1.rst    mlsd_top   release, 2.1    +70.6     0         +7.3       0         0      90,132
frame_reset.rst    mlsd_top   ECO, 1.4        +39.7     0         +6.3       none      0      90,132
frame_reset.rst    mlsd_top   sign-off, 1.4   +17.8     0         +5.2       0         0      90,132
frame_reset.rst    flat       flat timing     +26.6     0         +11.2      none      none   90,132
frame_reset.rst    mlsd_top   ECO, 2.2        +69.3     0         +7.8       none      0      90,132
frame_reset.rst    mlsd_top   sign-off, 2.2   +70.3     0         +7.3       0         0      90,132
frame_reset.rst    flat       flat timing     +13.3     0         +7.8       none      none   90,132
frame_reset.rst    mlsd_top   ECO, 3.1        +103.3    0         +6.2       none      0      91,961
frame_reset.rst    mlsd_top   sign-off, 3.1   +112.7    0         +6.0       0         0      91,961
frame_reset.rst    flat       flat timing     +26.5     0         +6.2       none      none   91,961
frame_reset.rst    mlsd_top   release, 1.4    +17.8     0         +5.2       0         0      90,132
frame_reset.rst    mlsd_top   release, 2.2    +70.3     0         +7.3       0         0      90,132
frame_reset.rst    mlsd_top   release, 3.1    +112.7    0         +6.0       0         0      91,961
=================  =========  ==============  ========  ========  =========  ========  =====  ==========
