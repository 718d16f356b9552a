.. ---------------------------------------------------------------------------
.. signoff_07.rst    Clean sign-off of release 1.3
.. ---------------------------------------------------------------------------

Clean Sign-off of Release 1.3 (signoff_07)
==========================================

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit a69bf96 with the locked files copied beside it and an empty build
folder. It built releases 1.0 and 1.1 of both revisions, laid out release
1.2 of both and the 150 MHz grade, built and read back their views, and
ran the sign-off command and the project's own scripts on all three. It
ended with "both revisions and the 150 MHz grade signed off" after 190
minutes.

1 Sign-off command
------------------

::

    SIGNOFF PASS spol_recover: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS spol_rfi_recover: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS spol_150: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ==============  ===================  ==============
Figure                          Base 1.2        Final revision 1.2   150 MHz grade
==============================  ==============  ===================  ==============
Clock period                    7.692 ns        7.692 ns             6.666 ns
Setup slack, slow               +0.199 ns       +0.182 ns            +0.173 ns
Hold slack, fast                +0.042 ns       +0.052 ns            +0.053 ns
Power, power check              91.56 mW        93.91 mW             109.89 mW
SRAMs, power check              20.57 mW        20.55 mW             23.71 mW
Static drop, at that power      0.051%          0.045%               0.090%
Placed cells, without fill      111,826         112,737              114,899
==============================  ==============  ===================  ==============

The figures equal those of runs signoff_06, rfi_signoff_05 and
grade_signoff_01, and ``runs/signoff.csv`` took the same rows.

2 Rebuilt layouts
-----------------

The final DEFs of releases 1.0, 1.1 and 1.2 of both revisions equal, byte
for byte, those of the clean run of commit 4efabe4 (run signoff_06), so the
flow options that the grade added change nothing for them. The grade's
final DEF equals that of run grade_signoff_01.

3 Project's own scripts
-----------------------

Every script passed on all three layouts, as in runs signoff_06 and
grade_signoff_01: the reset check on the RTL and the netlist, scan shift
through 16 chains, clock edges at every corner and mode (grade: worst
0.185 ns) with the must-fail run, the flow against sign-off (within
0.4 ps), floorplan and scan targets (utilization 52.04%, 53.67% and
53.67%), shift and capture with the must-fail run, the frozen checks with
their three must-fail copies, the hold-cell reports (1,342, 395 and 560
cells) and the noise estimate, which flags no net on the 1.2 layouts and
the grade and one net on each release 1.1 layout, as it must.

4 Release run of the grade
--------------------------

``signoff run signoff/spol_150.toml -j 10 --release --out
build/release/spol_150`` then ran in the same checkout, with the locked
files beside it, in 31 minutes (run release_05)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS spol_150: 31 passed; not applicable: rebuilt, levels, faults

The lock check's items read "0 of 116 locked files are missing or
changed", "0 pending rows are not on the locked list" and "0 locked limits
files of this name are not included". Nothing was open.

5 Not run
---------

``make signoff-1.1`` was not run again for release 1.3; its layouts were
rebuilt DEF for DEF here and it passed at commit 4efabe4 (run signoff_06,
section 8). The release runs of the two 1.2 configurations were not run
again, since their layouts and figures are unchanged (runs release_04 and
rfi_release_04).
