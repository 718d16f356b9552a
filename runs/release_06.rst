.. ---------------------------------------------------------------------------
.. release_06.rst    Release runs of release 1.4 in a clean checkout
.. ---------------------------------------------------------------------------

Release Runs of Release 1.4 (release_06)
========================================

A fresh clone of the repository was made at commit 5c738c8, with the locked
files beside it, and brought to commit 7c7d759 (records and documents only)
before the sign-off commands ran. Every layout was built in it from
committed files at 4 threads: the base's releases 1.0, 1.1 and 1.2, the
final revision's releases 1.0, 1.1 and 1.2, the grade's release 1.3 and
both mask ECOs, with their views, which were read back.

1 Rebuilt layouts
-----------------

The final DEFs of the clone equal those of the working tree byte for byte:
``spol``, ``spol_metal_eco``, ``spol_recover``, ``spol_rfi``,
``spol_rfi_metal_eco``, ``spol_rfi_recover``, ``spol_150``,
``spol_rfi_mask_eco`` and ``spol_150_mask_eco``, so releases 1.0 to 1.3 and
both mask layouts rebuild unchanged. The synthesized netlists are
independent of the thread count (the base's at 4 threads equals the one
built at 6). The mask ECOs' lists of changes are equal too, and
``scripts/frozen_except.py`` found every change listed in both
configurations.

2 Sign-off commands with the release bars
-----------------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=4`` built nothing new and
ran the three sign-off commands side by side at 5 threads each. The base's
and the grade's passed::

    SIGNOFF PASS spol_recover: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS spol_150_mask: 31 passed; not applicable: rebuilt, levels, faults

Their lock check read ``0 of 116 locked files are missing or changed`` and
``0 pending rows are not on the locked list``, and their record check
``19 of 19`` figures within their bounds of ``runs/signoff.csv``. The final
revision's command was killed by the kernel when the three runs together
took the machine's 47 GB, so ``make signoff`` ended with ``sign-off failed,
see above`` after 68 minutes. The Makefile now runs two commands at a time
(commit 3db4010). The final revision's command then ran alone in the same
checkout, brought to commit 3db4010 for the Makefile change alone
(``make signoff-command-mask-rfi SIGNOFF_FLAGS=--release THREADS=8``, 30
minutes)::

    SIGNOFF PASS spol_rfi_mask: 31 passed; not applicable: rebuilt, levels, faults

with the same lock line and record 19 of 19. The figures equal those of the
working tree's runs: setup +0.058 ns, hold +0.052 ns, 322.74 mW and 0.087%
for the final revision, +0.166 ns, +0.053 ns, 374.70 mW and 0.131% for the
grade, and +0.199 ns, +0.042 ns, 91.56 mW and 0.051% for the base.

3 Own scripts
-------------

In the same ``make signoff``, the scripts of all three layouts ran after the
commands. Those of the base and the grade passed, with every must-fail run
failing as it must. Those of the final revision ran on the parasitics that
its killed run had already written, and passed; they ran again after its
release run (``make signoff-scripts-mask-rfi``)::

    RESET CHECK PASS: control outputs known in 1229 cycles after a 8-cycle reset
    CLOCK SLEW func/slow PASS: 17203 pins, worst 0.179 ns at clkbuf_4_8__f_clk/A against 0.200 ns
    CORRELATION PASS: largest difference 0.0004 ns
    SCAN SHIFT PASS: 16 chains, 128 bits each, longest chain 793
    PASS  utilization_limit      54.48% against at most 56.0%
    SPARE REACH PASS: 152 groups, every site within 192.8 um, against at most 200 um
    SHIFT slow PASS: setup 24.061 ns, hold 0.198 ns; scan_en setup 25.490 ns, hold 1.411 ns
    frozen check: the final layout keeps the base's macros, pins, outline and grid
    noise estimate: no net flagged on build/spol_rfi_mask_eco
    frozen check failed the copy with a start cell moved, as it must

Every other must-fail run of the list in run mask_signoff_150_01 failed as
it must, in 5.6 minutes.

Views of both mask layouts (GDS, LEF, Liberty of both modes at three
corners, netlist, SPEF and SDC) were built and read back in the layout
phase, as in run views_03. At each read-back corner and mode the models'
port timing is within 5.5 ps of the flat timing on the pessimistic side and
0.1 ps on the optimistic side (5.1 and 0.1 ps for the grade), and the
abstract's 321 pins equal the DEF's::

    PASS  port timing  620 checks, most pessimistic 0.0055 ns (scan_out[14] output max clk),
                       most optimistic 0.0001 ns (sample_data[24] setup max clk)
    PASS  pins         321 in the abstract, 321 in the DEF, on Metal3, Metal4, TopMetal1, 0 differ

4 A second whole run
--------------------

A second ``make signoff SIGNOFF_FLAGS=--release THREADS=4`` in the same
checkout at commit 7043fdd, with two commands at a time at 7 threads, lost
the base's command to the kernel 15 minutes in, after its slack check had
passed::

    Out of memory: Killed process 30423 (python3) total-vm:15963368kB, anon-rss:11559608kB
    make[1]: *** [eco/recover.mk:92: signoff-command-recover] Killed

The run was stopped there. ``make signoff`` now runs the commands one at a
time at 8 threads (``SIGNOFF_JOBS``), as the final revision's ran in
section 2, and that form was not run as a whole.

5 Not run
---------

``make signoff-1.3``, ``make signoff-1.1`` and ``make signoff-1.0`` were not
run; their layouts were rebuilt byte for byte by this run.
