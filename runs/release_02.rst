.. ---------------------------------------------------------------------------
.. release_02.rst    Release runs of release 1.1
.. ---------------------------------------------------------------------------

Release Runs of Release 1.1 (release_02, rfi_release_02)
========================================================

1 Run
-----

After runs signoff_04 and rfi_signoff_03 had written their figures to
``runs/signoff.csv``, the same clean checkout of commit 465f87b, with the
layouts that ``make signoff`` had built, was signed off with the release
bars, one configuration after the other::

    signoff run signoff/spol_metal_eco.toml -j 8 --release --out build/release/spol_metal_eco
    signoff run signoff/spol_rfi_metal_eco.toml -j 8 --release --out build/release/spol_rfi_metal_eco

A release run allows no open item, and its record check compares each main
figure with ``runs/signoff.csv``.

2 Results
---------

The base's ECO configuration gave SIGNOFF PASS, and the record check found
every figure within its bar of run signoff_04::

    PASS  slack        39 of 39 items passed, 273 s
    PASS  frozen       7 of 7 items passed, 654 s
    PASS  drc          3 of 3 items passed, 1786 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS spol_metal_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The final revision's ECO configuration also gave SIGNOFF PASS, with every
figure within its bar of run rfi_signoff_03::

    PASS  frozen       7 of 7 items passed, 591 s
    PASS  slack        39 of 39 items passed, 688 s
    PASS  drc          3 of 3 items passed, 2178 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS spol_rfi_metal_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Neither configuration lists a pending item, and the lock check is not
applicable in a clone without the locked limits beside it.

3 Not Checked
-------------

As in runs signoff_04 and rfi_signoff_03. The release leaves out the kit's
extra DRC rules, as it does for any design of over 10,000 cells, and the
density rules were not run.
