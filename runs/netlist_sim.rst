=========================================
Netlist simulation: scan shift and reset
=========================================

The layout's netlists were simulated in four states with the kit's cell models, the
project's SRAM models and the specify blocks off, so the runs are at zero delay and
check function alone. The LVT and SLVT cells take the RVT models of the kit under their
own names. Both checks ran with::

    make netlist-sim
    make netlist-sim-faults

The first target runs ``scan-sim-tile``, ``scan-sim-top``, ``xsim-tile`` and
``xsim-top``. Each copies its netlists into ``build/netlist_sim/`` before it reads them
and fails when a netlist is missing. The two targets took about 30 s together on two
threads.

Inputs
======

=============  =====================================  ==================================
Level          Netlist read                           Note
=============  =====================================  ==================================
``mlsd_tile``  ``build/mlsd_tile/views/mlsd_tile.v``  routed, written with the views
``mlsd_tile``  ``build/mlsd_tile/stitch.v``           after the scan stitch, run by hand
``mlsd_top``   ``build/mlsd_top/final/mlsd_top.v``    routed, with the routed tile
=============  =====================================  ==================================

The tile flow writes no ``final/mlsd_tile.v``, so the routed tile was taken from the
views, which are written from the final stage. The top's stitch writes no Verilog, so
only the routed top was run. The stitched tile was run by hand, with ``SIM`` as the
make fragment sets it, as
``TILE_NETLIST=build/mlsd_tile/stitch.v scripts/netlist_sim/run.sh scan tile OUT`` and
the same for ``reset``, and passed both.

Scan shift
==========

The chains are traced in the netlist from each ``scan_out`` back to its ``scan_in``
through buffers, inverters and scan flops. Each flop drives the next from ``QN``, so a
chain inverts once per flop and once per inverter. At the top, chains 0 to 15 must
enter ``u_tile<t>`` as tile chain ``c mod 2``. The flop counts are compared with the
counts that the stitch writes in its log, and every scan flop must stand on exactly one
chain. The stitch log of the tile holds the hash of ``stitch.v``, which matched. It
holds no hash of a routed netlist.

::

    scan flops in the netlist: 42104, on chains: 42104
    chains: PASS

=====  =====  ========  =======  =========  =======  ============
Chain  Flops  Reported  Buffers  Inverters  Inverts  Through
=====  =====  ========  =======  =========  =======  ============
0      2354   2354      1133     86         no       tile chain 0
1      2354   2354      1135     30         no       tile chain 1
16     1451   1451      460      0          yes      top core
17     1451   1451      70       0          yes      top core
18     1449   1449      44       0          yes      top core
19     89     89        2        0          yes      top ring
=====  =====  ========  =======  =========  =======  ============

The buffers and inverters of chains 0 and 1 are those of the routed tile. At the top,
chains 0 to 15 add 12 to 38 port and channel buffers and no flop to their tile chain.

With ``scan_en`` high, both clocks at 100 MHz and every functional input unknown, each
chain was given its own pseudo-random sequence for 2866 cycles, the longest chain and
512 more. Every ``scan_out`` returned its sequence after the chain's length, with the
expected polarity, in every cycle from then on (512 checked bits on a tile chain, 2777
on chain 19), with no unknown bit. The clock gates passed the clock on ``SE`` alone.

Reset
=====

The runs start from X everywhere, with both clocks at speed (``clk`` 1 ns,
``ring_clk`` 10 ns at an offset of 3.3 ns), ``scan_en`` low and the inputs idle at
zero. The tile's ``w_rst_n`` is held low for 64 cycles. At the top, ``rst_n`` is
released after 64 ``clk`` and 6 ``ring_clk`` rising edges and ``ring_rst_n`` after 6
``ring_clk`` and 4 ``clk`` rising edges. Every control output is then sampled in every
cycle of its clock for 400 ``clk`` cycles.

=============================================  =====  ==================  =======
Output                                         Level  Sampled cycles      Unknown
=============================================  =====  ==================  =======
``w_dec_valid``, ``w_dec_last``                tile   400                 0
``e_rst_n``, ``e_smp_sel``, ``e_smp_first``    tile   400                 0
``e_tap_sel``                                  tile   400                 0
``dec_valid``                                  top    401 of ``clk``      0
``ring_out``                                   top    41 of ``ring_clk``  0
control outputs of ``u_tile0`` to ``u_tile7``  top    401 of ``clk``      0
=============================================  =====  ==================  =======

The tile's control outputs were known from the fourth cycle of its reset. The data
outputs (``dec_data`` at the top, the buses and decision bits of the tile) were also
known at the end of both runs, with the data inputs at zero.

Faults
======

``make netlist-sim-faults`` copies the netlists of the clean shifts, puts one fault in
each copy and runs the check on it. A case passes only when the check fails with its
own message. A shift through a cut chain runs against the chains of the clean netlist.

=============================================  ===========  =========================
Fault                                          Check        Outcome
=============================================  ===========  =========================
tile chain 1 cut at ``u_field.metric[39]``     scan, tile   trace and shift fail
``SE`` of one tile clock gate tied low         scan, tile   trace passes, shift fails
``D`` of the ``w_dec_valid[0]`` register at X  reset, tile  fails in all 400 cycles
top chain 19 cut at ``u_ring.chain[35]``       scan, top    trace and shift fail
``D`` of the ``ring_out`` register at X        reset, top   fails in all 41 cycles
=============================================  ===========  =========================

::

    FAIL mlsd_tile: chain 1 reaches the constant or open net 1'b0
    ERROR: scripts/netlist_sim/scan_shift.sv:73: scan: 1 of 2 chains do not return their pattern
    ERROR: scripts/netlist_sim/tile_reset_tb.sv:120: reset: control outputs unknown in 400 sampled cycles after the reset
    FAIL mlsd_top: chain 19 reaches the constant or open net 1'b0
    ERROR: scripts/netlist_sim/top_reset_tb.sv:146: reset: control outputs unknown in 41 sampled cycles after the reset
    faults: PASS, every check fails on its bad netlist

A missing netlist or stitch log was also seen to stop each target.

Not checked
===========

- Timing. The runs are at zero delay, and hold along the chains is left to the
  sign-off timing. No race between the clock tree and the chain buffers was seen.
- The stitched top, which the layout does not write as Verilog.
- The reset with unknown data inputs. They were idle at zero.
- The ring's status bits. ``ring_en`` stayed low, so only bit 0 reached ``ring_out``.
- The netlists in Verilator, because the kit's cell models are built on UDP tables.
  The tile's reset bench was run in Verilator on the RTL alone, with a stand-in for the
  clock gate cell, to see that the bench itself runs there.
