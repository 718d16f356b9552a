.. ---------------------------------------------------------------------------
.. signoff_04.rst    Release 1.1 sign-off of both revisions
.. ---------------------------------------------------------------------------

Release 1.1 Sign-off of Both Revisions (signoff_04, rfi_signoff_03)
===================================================================

1 Run
-----

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 465f87b with an empty build folder. For each revision it rebuilt the
release 1.0 layout from the RTL, applied the metal ECO (run metal_eco_01),
built the views, ran the sign-off command on the ECO configuration and
then the project's own scripts: the base as run signoff_04
(``signoff/spol_metal_eco.toml``), then the final revision as run
rfi_signoff_03 (``signoff/spol_rfi_metal_eco.toml``). Both configurations
freeze the netlist, base layers, clock tree, ports, pins, pin order and
outline against their revision's release 1.0 final DEF, and time the
``shift`` mode with ``scan_en`` free. The rebuilt release 1.0 layouts were
identical to release 1.0's, DEF for DEF.

An earlier start at commit 4a3b46d was stopped after the base's layout,
once a trial of the own scripts had shown that the final revision's
floorplan check took the base's utilization band; commit 465f87b mends it.

2 Results
---------

Both runs gave SIGNOFF PASS. The lines of the base's run::

    PASS  bench        16 of 16 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 310 s
    PASS  coverage     137 of 137 items passed, 338 s
    PASS  slack        39 of 39 items passed, 459 s
    PASS  frozen       7 of 7 items passed, 698 s
    PASS  clocks       16 of 16 items passed, 799 s
    PASS  sdc          21 of 21 items passed, 814 s
    PASS  routing      6 of 6 items passed, 1384 s
    PASS  ir           2 of 2 items passed, 1595 s
    PASS  lvs          13 of 13 items passed, 1687 s
    PASS  drc          3 of 3 items passed, 1799 s
    PASS  rtl          7 of 7 items passed, 1868 s
    SIGNOFF PASS spol_metal_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

And of the final revision's::

    PASS  bench        16 of 16 items passed, 250 s
    PASS  slack        39 of 39 items passed, 524 s
    PASS  frozen       7 of 7 items passed, 547 s
    PASS  equiv        6 of 6 items passed, 784 s
    PASS  clocks       16 of 16 items passed, 1036 s
    PASS  sdc          21 of 21 items passed, 1040 s
    PASS  coverage     135 of 135 items passed, 1180 s
    PASS  lvs          13 of 13 items passed, 1660 s
    PASS  ir           2 of 2 items passed, 1772 s
    PASS  drc          3 of 3 items passed, 1845 s
    PASS  routing      6 of 6 items passed, 1904 s
    PASS  rtl          7 of 7 items passed, 2068 s
    SIGNOFF PASS spol_rfi_metal_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The table below gives the main figures, setup at slow and hold at fast,
with 5% OCV on extracted parasitics, against release 1.0 (runs signoff_03
and rfi_signoff_02).

============================================  ==================  ==================
Figure                                        Base, 1.0 / 1.1     Final, 1.0 / 1.1
============================================  ==================  ==================
Setup, func, slow (ns)                        +0.302 / +0.299     +0.386 / +0.385
Hold, func, fast (ns)                         +0.089 / +0.089     +0.127 / +0.127
Hold, func, slow (ns)                         +0.326 / +0.326     +0.363 / +0.362
Setup / hold, shift (ns)                      +24.73 / +0.089,    +25.27 / +0.127,
                                              +24.73 / +0.089     +25.30 / +0.127
clk / aclk arrival at slow (ns)               2.203 / 2.385,      2.118 / 2.322,
                                              2.212 / 2.385       2.118 / 2.322
Port register skew (ns)                       0.217 / 0.454       0.135 / 0.414
Cells added, removed, resized, moved          0, 0, 0, 0          0, 0, 0, 0
Nets rerouted against 1.0                     474                 532
Power, sustained workload (mW)                94.4 / 94.4         94.8 / 94.8
Static drop per rail                          0.102% / 0.102%     0.041% / 0.041%
Wire length (m)                               6.34 / 6.34         6.41 / 6.41
Router, DRC and LVS faults                    0 / 0               0 / 0
============================================  ==================  ==================

The port register skew rises because the ``shift`` mode now times
``scan_en``, whose registers are every scan flop of the block, so the skew
is taken across the whole tree rather than across the port registers of
release 1.0.

3 Own Scripts
-------------

The project's scripts passed on the base's ECO layout::

    RESET CHECK PASS: control outputs known in 1221 cycles after a 8-cycle reset   (RTL and netlist)
    SCAN SHIFT PASS: 16 chains, 128 bits each, longest chain 760
    CLOCK SLEW func/slow PASS: 16447 pins, worst 0.187 ns at clkbuf_2_1__f__001301_/A against 0.200 ns
    CLOCK SLEW shift/slow PASS: 16447 pins, worst 0.187 ns at clkbuf_2_1__f__001301_/A against 0.200 ns
    clock slew check failed limits at half their value, as it must
    CORRELATION PASS: largest difference 0.0001 ns
    floorplan check: all targets met
    SHIFT slow PASS: setup 24.731 ns, hold 0.326 ns; scan_en setup 26.903 ns, hold 0.711 ns
    SHIFT fast PASS: setup 27.746 ns, hold 0.089 ns; scan_en setup 28.528 ns, hold 0.292 ns
    shift timing failed 30 ns of setup uncertainty, as it must
    noise estimate: flagged 2 (1.0), reset_tree_1766_1_4 0.66, net21008 0.62
    noise estimate: flagged 1 (1.1), net21008 0.63

And on the final revision's, with the frozen check against the base's
floorplan DEF::

    RESET CHECK PASS: control outputs known in 1221 cycles after a 8-cycle reset   (RTL and netlist)
    SCAN SHIFT PASS: 16 chains, 128 bits each, longest chain 792
    CLOCK SLEW func/slow PASS: 17395 pins, worst 0.170 ns at clkbuf_0__001303_/A against 0.200 ns
    CLOCK SLEW shift/slow PASS: 17395 pins, worst 0.170 ns at clkbuf_0__001303_/A against 0.200 ns
    CORRELATION PASS: largest difference 0.0000 ns
    floorplan check: all targets met
    SHIFT slow PASS: setup 25.297 ns, hold 0.362 ns; scan_en setup 27.016 ns, hold 1.356 ns
    SHIFT fast PASS: setup 28.013 ns, hold 0.127 ns; scan_en setup 28.565 ns, hold 0.563 ns
    PASS  grid             89393 supply shapes against 89393, 0 missing and 0 added
    frozen check: the final layout keeps the base's macros, pins, outline and grid
    frozen check failed the copy with move_strap, as it must
    noise estimate: flagged 1 (1.0), net21566 0.69
    noise estimate: flagged 1 (1.1), reset_tree_1901_1_4 0.67

The scan-enable figures in the ``SHIFT`` lines of this run are those of the
first clock group that the search returned (``aclk``). Commit 16680e0 takes
the worst over both groups. Run again with it on the same layouts and the
sign-off run's parasitics, the script gives::

    base   SHIFT slow PASS: setup 24.731 ns, hold 0.326 ns; scan_en setup 25.896 ns, hold 0.505 ns
    base   SHIFT fast PASS: setup 27.746 ns, hold 0.089 ns; scan_en setup 27.963 ns, hold 0.188 ns
    final  SHIFT slow PASS: setup 25.297 ns, hold 0.362 ns; scan_en setup 26.032 ns, hold 1.226 ns
    final  SHIFT fast PASS: setup 28.013 ns, hold 0.127 ns; scan_en setup 28.140 ns, hold 0.493 ns

4 Not Checked
-------------

The kit's extra DRC rules and density were not run, as a release of this
size leaves them out. Power counts no glitches, crossings were not searched
in the scan mode, and 1,552 of 40,190 compare points of the base's RTL
check (1,662 of 41,624 in the final revision) rest on random cycles. No
sign-off check judges noise, and one reset-tree net of each revision stays
flagged by the router's estimate (run metal_eco_01).
