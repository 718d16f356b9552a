.. ---------------------------------------------------------------------------
.. signoff_09.rst    make signoff of release 1.6 in a clean checkout
.. ---------------------------------------------------------------------------

Sign-off of Release 1.6 (signoff_09)
====================================

1 Run
-----

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit f00a91c with the locked files beside it. It synthesized the base and
the final revision, wrote the base's floorplan DEF, laid out the base, the
final revision and the grade, built and read back their views, built the
bench files, ran the three sign-off commands one at a time and then every
project script of each. It ended with ``all three layouts signed off`` and
exit 0 after 2 h 06 min (581 min of processor time)::

    SIGNOFF PASS spol_recover: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS spol_rfi_relayout: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS spol_150_relayout: 30 passed; not applicable: rebuilt, levels, faults, record

Each lock check read ``0 of 116 locked files are missing or changed``, and
each size check ``105000 planned`` with the synthesized cells (buffers and
ties aside) at most 1.575e+05. The three final DEFs are byte-equal to those
that the working tree laid out at five threads side by side (run
relayout_01). An earlier attempt, from commit ebbca68, stopped at its first
sign-off command on a pending row that it read as its own (``spol_recover:
macro_power must name one check of this configuration``); the rows now
take keys of their own, and that attempt was stopped.

2 Figures
---------

The table gives the sign-off command's figures (``report.json`` of each
run) and the project scripts' verdicts.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base
     - Final revision
     - Grade
   * - synthesized cells (buffers and ties aside)
     - 91,956 (90,018)
     - 95,614 (94,288)
     - 95,614 (94,288)
   * - placed cells
     - 109,444
     - 113,714
     - 114,622
   * - setup at slow (ns)
     - +0.239
     - +0.226
     - +0.083 at 6.666 ns
   * - hold at fast and slow (ns)
     - +0.039, +0.171
     - +0.046, +0.177
     - +0.043, +0.185
   * - power by the check (mW)
     - 90.73, workload
     - 320.80, stream
     - 371.47, stream
   * - power with macros from access rates (mW)
     - not computed
     - 325.64
     - 377.05
   * - static drop
     - 0.056%
     - 0.094%
     - 0.141%
   * - clock edge, worst pin at slow (ns)
     - 0.190
     - 0.178
     - 0.188
   * - utilization of the rows
     - 51.25% (OPEN)
     - 53.55%
     - 53.55%
   * - hold cells
     - 705, 5,211.0 um2
     - 492, 3,893.7 um2
     - 1,156, 8,903.3 um2
   * - ``clk`` chains
     - 14 of 760, 1 of 759
     - 5 of 793, 10 of 792
     - 5 of 793, 10 of 792
   * - flow against sign-off, 20 worst ends
     - 0.7 ps
     - 0.7 ps
     - 0.5 ps
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The power with macros from their access rates comes from ``make
stream-macro-power`` on each run's activity over the stream window
(``POWER_RUN=build/signoff/NAME``), which gives 152.59 and 176.08 mW for
the 22 macros against the check's 147.76 and 170.49 mW; the eight
accumulator planes differ by 20.5 to 23.2%, the other 14 macros by less
than 5%. The base's figure over the whole workload was not corrected.

The survivors are mutants 9, 13, 28, 98, 102 and 103 of the base's draw and
10, 14, 99, 103 and 104 of the final revision's (the grade has the final
revision's draw), the six sites of run mutants_01.

3 Project Scripts
-----------------

Every script passed on all three layouts, and every must-fail copy failed
(lines from the run's log)::

    RESET CHECK PASS: control outputs known in 1221 cycles after a 8-cycle reset
    SCAN SHIFT PASS: 16 chains, 128 bits each, longest chain 760
    scan trace failed the copy with unstitch, as it must
    CLOCK SLEW func/slow PASS: 16209 pins, worst 0.190 ns at clock_edge_buffer32775/A against 0.200 ns
    clock slew check failed limits at half their value, as it must
    MACRO RESET PASS: 274 pins of 2 macros traced to 46 registers, none with an asynchronous clear or set
    macro reset check failed build/spol_recover/1_synth/spol.v without the run state held, as it must
    CORRELATION PASS: largest difference 0.0007 ns
    OPEN  utilization            51.25% (1509142 um2 of cells in 2944543 um2 of rows) against 52.0% +- 0.5, listed in signoff/pending
    floorplan check: all targets met but 1 listed as open
    SHIFT fast PASS: setup 27.355 ns, hold 0.039 ns; scan_en setup 28.285 ns, hold 0.238 ns
    shift timing failed 30 ns of setup uncertainty, as it must
    frozen check: the final layout keeps the base's macros, pins, outline and grid
    frozen check failed the copy with move_macro, as it must
    noise estimate: no net flagged on build/spol_recover

The final revision and the grade give the same lines with their own
figures (the reset check after 1229 cycles, the longest chain 793).

4 Release Runs
--------------

The release runs (``signoff run NAME.toml -j 8 --release --out
build/release/NAME``) of the three configurations ran one after another in
the same checkout, the first beside the project scripts of section 3, and
each gave SIGNOFF PASS with nothing open, in 26 to 32 minutes::

    SIGNOFF PASS spol_recover: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS spol_rfi_relayout: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS spol_150_relayout: 31 passed; not applicable: rebuilt, levels, faults

Each lock check read ``0 of 116 locked files are missing or changed`` and
``0 pending rows are not on the locked list``, and each record check passed
19 of 19 against the figures that the run of section 1 wrote to
``runs/signoff.csv``.

5 Continuous Integration
------------------------

``.ci/run`` ran in a fresh clone of commit f00a91c under ``env -i`` with no
HOME, beside this run's layouts, and passed 12 of 12 steps in 15 min 3 s.
Its floorplan step printed the base's utilization as OPEN, listed in
``signoff/pending``.

6 Not Run
---------

The kit's extra DRC rules and density rules (a release of this size leaves
them out), glitch power, crossings in the scan mode, capture at the
functional clock rates, and the extra bench on the gate-level netlists,
since the gate-level check runs the design's own bench alone.
