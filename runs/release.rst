===========
Release 1.0
===========

Release 1.0 is commit 3a591db. Its design files are those of commit 99e16b5,
whose clean run is recorded in *Clean sign-off run*, and the commits between
them change documents and run records only. On the release commit, ``make
signoff`` was run in a fresh clone with an empty build folder, with nothing
else on the machine, and then ``signoff run signoff/NAME.toml --release`` for
both levels, each into its own output folder.

Verdicts
========

``make signoff``::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_top: 32 passed; not applicable: frozen, antenna
    checks: 13 passed, 0 failed

``signoff run signoff/NAME.toml --release``::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_top: 32 passed; not applicable: frozen, antenna

Both release reports carry ``"release": true`` and no check left out.

The final DEFs of both levels, the tile's views and the read-back of the
hand-off views are byte for byte those of the clean run of 99e16b5, and so are
the sign-off figures and the project checks' lines. Every figure of the README
therefore holds for the release, with the same estimates and the same list of
what went unchecked as in *Clean sign-off run*.

Times
=====

=======================  ========  ========  ===============================
Part                     Start     Time      Note
=======================  ========  ========  ===============================
tile layout and views    07:37:40  68 s      synthesis to GDS, 8 threads
tile sign-off            07:38:48  4.6 min
top layout               07:43:24  1.3 min   synthesis to GDS, 4 threads
top sign-off             07:44:39  13.1 min  drc 737 s of it
project checks           07:57:42  43.7 min  check-top 1,845 s of it
``make signoff``         07:37:40  63.8 min  in all
tile release run         08:41:26  5.5 min
top release run          08:46:56  12.6 min
=======================  ========  ========  ===============================
