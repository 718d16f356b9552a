.. ---------------------------------------------------------------------------
.. mask_signoff_01.rst    Sign-off of the final revision with the mask
.. ---------------------------------------------------------------------------

Sign-off of the Final Revision with the Stream Mask (mask_signoff_01)
=====================================================================

``make signoff-command-mask-rfi THREADS=7 SIGNOFF_FLAGS=--record`` ran in
the working tree of commit 5c738c8 on the ECO layout of run mask_eco_01,
with the locked files beside it, four minutes after the grade's run of
run mask_signoff_150_01 and beside it, and ``make signoff-scripts-mask-rfi
THREADS=4`` followed. The first regenerates the feed points from the ECO's
DEF (equal to the committed file) and compares the frozen check's
exceptions with the ECO's list of changes, then runs the sign-off command
on ``signoff/spol_rfi_mask.toml``.

1 Sign-off command
------------------

::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  bench        16 of 16 items passed, 344 s
    PASS  frozen       7 of 7 items passed, 370 s
    PASS  slack        39 of 39 items passed, 461 s
    PASS  power        4 of 4 items passed, 1460 s
    PASS  lvs          13 of 13 items passed, 1524 s
    PASS  drc          3 of 3 items passed, 1706 s
    PASS  gatesim      24 of 24 items passed, 1794 s
    PASS  ir           2 of 2 items passed, 1893 s
    PASS  mutants      2 of 2 items passed, 2035 s
    PASS  rtl          7 of 7 items passed, 2324 s
    SIGNOFF PASS spol_rfi_mask: 30 passed; not applicable: rebuilt, levels, faults, record

The record was not applicable because ``runs/signoff.csv`` had no row for
the configuration; ``--record`` wrote it. The frozen check kept ports,
pins, pin order, outline, placement and clock tree against the final
revision's release 1.2 layout, with the 68 swept gates, the four mask
registers and the 152 spare flops listed. Its figures: 2,000 cells added,
68 removed, 0 resized, 0 moved and 1,504 nets rerouted. Equivalence proved
the ECO netlist against the mask RTL's synthesized netlist. The bench and
gate-level runs carry the mask cases of run mask_bench_01, on the RTL, on
the synthesized netlist and on the final netlist.

=============================================  ==================  ==================
Figure                                         Final revision 1.4  Final revision 1.2
                                                                   (rfi_signoff_05)
=============================================  ==================  ==================
Setup slack, slow, 5% OCV, 7.692 ns            +0.058 ns           +0.182 ns
Hold slack, fast and slow                      +0.052, +0.198 ns   +0.052, +0.198 ns
Shift mode, setup and hold                     +24.06, +0.052 ns   +24.06, +0.052 ns
Placed cells, without fill                     114,669             112,737
Power, check, over                             322.74 mW, stream   93.91 mW, workload
Static drop, worst rail                        0.087%              0.045%
Router DRC, DRC, LVS, antennas                 clean               clean
=============================================  ==================  ==================

The worst setup path runs from the input ``scan_in[4]`` through the input
buffer and seven slew buffers to a scan input of
``u_sideband.u_separate_x.bin_im[7]``. All its cells are start cells; it
arrives 0.128 ns later than in release 1.2 because the wires of its buffers
were routed again beside the new nets. Power by group over the stream
(``make stream-macro-power POWER_RUN=build/signoff/spol_rfi_mask``, mW):
macros 147.75 by the check and 152.59 from their access rates, registers
96.50, logic 45.64, clock network 32.63, hold cells 0.14; 327.6 mW
corrected. The eight accumulator planes are the macros that the check puts
more than 5% low (2.69 to 2.79 against 3.51 mW each).

2 Own scripts
-------------

::

    RESET CHECK PASS: control outputs known in 1229 cycles after a 8-cycle reset
    CLOCK SLEW func/slow PASS: 17203 pins, worst 0.179 ns at clkbuf_4_8__f_clk/A against 0.200 ns
    CORRELATION PASS: largest difference 0.0004 ns
    SCAN CHAINS PASS: 16 chains traced
    SCAN SHIFT PASS: 16 chains, 128 bits each, longest chain 793
    PASS  utilization_limit      54.48% against at most 56.0%
    PASS  scan_flops             11979 scan flops and 152 spares, none plain
    SPARE REACH PASS: 152 groups, every site within 192.8 um, against at most 200 um
    SHIFT slow PASS: setup 24.061 ns, hold 0.198 ns; scan_en setup 25.490 ns, hold 1.411 ns
    SHIFT fast PASS: setup 27.399 ns, hold 0.052 ns; scan_en setup 28.016 ns, hold 0.554 ns
    frozen check: the final layout keeps the base's macros, pins, outline and grid
    noise estimate: no net flagged on build/spol_rfi_mask_eco

The reset check ran on the mask RTL and on its netlist, and the clock-edge
check at every corner in both modes. Every must-fail run failed as it must,
as listed in run mask_signoff_150_01, and the sign-off command's frozen
check failed the copy with the unlisted start gate ``_085238_`` moved by one
site::

    fail placement: 1 changes: _085238_ (was 48.0 1364.58 R0, is 48.48 1364.58 R0)

The hold cells are those of release 1.2: 395 cells, 3,072 um2. The views
were built and read back by ``make mask-views-rfi`` in the clean checkout of
the release runs (run release_06).
