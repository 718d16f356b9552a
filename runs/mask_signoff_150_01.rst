.. ---------------------------------------------------------------------------
.. mask_signoff_150_01.rst    Sign-off of the grade with the stream mask
.. ---------------------------------------------------------------------------

Sign-off of the 150 MHz Grade with the Stream Mask (mask_signoff_150_01)
========================================================================

``make signoff-command-mask-grade THREADS=7 SIGNOFF_FLAGS=--record`` ran in
the working tree of commit 5c738c8 on the ECO layout of run mask_eco_01,
with the locked files beside it, and ``make signoff-scripts-mask-grade
THREADS=4`` followed. The first regenerates the feed points from the ECO's
DEF (equal to the committed file) and compares the frozen check's
exceptions with the ECO's list of changes, then runs the sign-off command
on ``signoff/spol_150_mask.toml``.

1 Sign-off command
------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 332 s
            note: placement: frozen.except allows 69 changes
            note: clock_tree: frozen.except allows 156 changes
    PASS  equiv        6 of 6 items passed, 393 s
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed, 1203 s
    PASS  gatesim      24 of 24 items passed, 1718 s
    PASS  ir           2 of 2 items passed, 1939 s
    PASS  mutants      2 of 2 items passed, 2007 s
    PASS  rtl          7 of 7 items passed, 2218 s
    SIGNOFF PASS spol_150_mask: 30 passed; not applicable: rebuilt, levels, faults, record

The record was not applicable because ``runs/signoff.csv`` had no row for
the configuration; ``--record`` wrote it. The frozen check kept ports,
pins, pin order, outline, placement and clock tree against the grade's
release 1.3 layout, with the 69 swept gates, the four mask registers and
the 152 spare flops listed. Its figures: 2,065 cells added, 69 removed, 0
resized, 0 moved and 1,573 nets rerouted. Equivalence proved the ECO
netlist against the mask RTL's synthesized netlist, so no register other
than the eight named in run mask_eco_01 changed. The bench and gate-level
runs carry the mask cases of run mask_bench_01.

=============================================  ==================  ==================
Figure                                         Grade 1.4, mask     Grade 1.3
                                                                   (grade_signoff_01)
=============================================  ==================  ==================
Setup slack, slow, 5% OCV, 6.666 ns            +0.166 ns           +0.173 ns
Hold slack, fast and slow                      +0.053, +0.209 ns   +0.053, +0.209 ns
Shift mode, setup and hold                     +23.97, +0.053 ns   +24.14, +0.053 ns
Placed cells, without fill                     116,895             114,899
Power, check, over                             374.70 mW, stream   109.89 mW, workload
Static drop, worst rail                        0.131%              0.090%
Router DRC, DRC, LVS, antennas                 clean               clean
=============================================  ==================  ==================

Power by group over the stream (``make stream-macro-power
POWER_RUN=build/signoff/spol_150_mask``, mW): macros 170.49 by the check and
176.08 from their access rates, registers 111.03, logic 53.53, clock
network 39.33, hold cells 0.24; 380.3 mW corrected. The eight accumulator
planes are the macros that the check puts more than 5% low (3.11 to 3.21
against 4.05 mW each).

2 Own scripts
-------------

::

    RESET CHECK PASS: control outputs known in 1229 cycles after a 8-cycle reset
    CLOCK SLEW func/slow PASS: 17535 pins, worst 0.185 ns at clkbuf_1_1_0_clk/A against 0.200 ns
    CORRELATION PASS: largest difference 0.0001 ns
    SCAN CHAINS PASS: 16 chains traced
    SCAN SHIFT PASS: 16 chains, 128 bits each, longest chain 793
    PASS  utilization_limit      54.51% against at most 56.0%
    PASS  scan_flops             11979 scan flops and 152 spares, none plain
    SPARE REACH PASS: 152 groups, every site within 192.5 um, against at most 200 um
    SHIFT slow PASS: setup 23.966 ns, hold 0.209 ns; scan_en setup 26.535 ns, hold 0.528 ns
    SHIFT fast PASS: setup 27.402 ns, hold 0.053 ns; scan_en setup 28.376 ns, hold 0.207 ns
    frozen check: the final layout keeps the base's macros, pins, outline and grid
    noise estimate: no net flagged on build/spol_150_mask_eco

The reset check ran on the mask RTL and on its netlist, and the clock-edge
check at every corner in both modes. Every must-fail run failed as it
must: the clock-edge limit at half its value, the scan trace on copies with
a flop unstitched and with a flop moved between chains, the floorplan
check on a copy with one flop off its chain and on one with cells one point
over 56%, the spare reach without the groups of the south-west quarter
(1,453.9 um), shift timing with 30 ns of uncertainty, the macro and grid
check on three damaged copies, the noise estimate on the final revision's
release 1.1 layout, and the sign-off command's frozen check on a copy with
the unlisted start gate ``_085238_`` moved by one site::

    fail placement: 1 changes: _085238_ (was 48.0 1364.58 R0, is 48.48 1364.58 R0)

The hold cells are those of release 1.3: 560 cells, 4,264 um2. The
views were built and read back by ``make mask-views-grade`` in the clean
checkout of the release runs (run release_06).
