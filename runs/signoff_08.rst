.. ---------------------------------------------------------------------------
.. signoff_08.rst    Release 1.4 signed off as one make run
.. ---------------------------------------------------------------------------

Release 1.4 Signed Off as One Run (signoff_08)
==============================================

A fresh clone of the repository was made at commit 022740b, with the
locked files beside it and an empty build folder, and
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in it once, from
19:48 to 22:10 (2 h 21 min wall clock, 13.2 GB largest resident set). At
that commit ``make signoff`` is release 1.4: it builds every layout from
committed files, the views and the benches, then runs the three sign-off
commands one at a time at 8 threads, then the project's scripts of each
layout. It ended::

    the base and both mask layouts signed off

with exit status 0. This is the run that release_06 could not make, where
two and three commands side by side ran out of memory.

1 Sign-off commands
-------------------

Each command applied the lock (``0 of 116 locked files are missing or
changed``, ``0 pending rows are not on the locked list``) and wrote its
figures to ``runs/signoff.csv``, which came out unchanged::

    SIGNOFF PASS spol_recover: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS spol_rfi_mask: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS spol_150_mask: 30 passed; not applicable: rebuilt, levels, faults, record

The table gives the figures of the three commands, which equal those of
release_06.

=====================================  ============  ==============  ==============
Figure                                 Base 1.2      Final rev 1.4   Grade 1.4
=====================================  ============  ==============  ==============
Setup at slow, functional              +0.199 ns     +0.058 ns       +0.166 ns
Hold at fast, functional               +0.042 ns     +0.052 ns       +0.053 ns
Power (check's figure)                 91.56 mW      322.74 mW       374.70 mW
Static drop                            0.051%        0.087%          0.131%
Cells added, removed, to the start     9,285, 12,738 2,000, 68       2,065, 69
Nets rerouted                          93,327        1,504           1,573
Command wall time                      36 min        32 min          32 min
=====================================  ============  ==============  ==============

2 Own scripts
-------------

Every script of the three layouts passed and every must-fail copy failed
as it must (30 such lines). The main lines of the final revision::

    RESET CHECK PASS: control outputs known in 1229 cycles after a 8-cycle reset
    CLOCK SLEW func/slow PASS: 17203 pins, worst 0.179 ns at clkbuf_4_8__f_clk/A against 0.200 ns
    CORRELATION PASS: largest difference 0.0004 ns
    SCAN SHIFT PASS: 16 chains, 128 bits each, longest chain 793
    PASS  utilization_limit      54.48% against at most 56.0%
    SPARE REACH PASS: 152 groups, every site within 192.8 um, against at most 200 um
    SHIFT slow PASS: setup 24.061 ns, hold 0.198 ns; scan_en setup 25.490 ns, hold 1.411 ns
    noise estimate: no net flagged on build/spol_rfi_mask_eco

3 Not run
---------

The release bars (``--release``) were not run again; they passed in
release_06 on the same layouts.
