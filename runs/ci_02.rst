.. ---------------------------------------------------------------------------
.. ci_02.rst    Continuous integration on the mended RTL
.. ---------------------------------------------------------------------------

Continuous Integration on the Mended RTL (ci_02)
================================================

1 First Run
-----------

``.ci/run`` ran in a fresh clone of commit ebbca68 under ``env -i`` with no
HOME, beside the first ``make signoff`` attempt of release 1.6, and passed
11 of 12 steps in 16 minutes 49 seconds. The base's floorplan check failed
on utilization alone::

    MISS  utilization            51.25% (1509142 um2 of cells in 2944543 um2 of rows) against 52.0% +- 0.5
    PASS  utilization_limit      51.25% against at most 56.0%
    floorplan check: 1 targets missed

The mended base netlist synthesizes 1.7% smaller than the release 1.5 one
with the same script (1,341,978 against 1,365,038 um2 of cells, 91,978
against 93,439 instances). The difference is spread over the gate choice
of the whole netlist (for example 135 against 301 ``sg13g2_nor2b_2`` and
210 against 612 ``sg13g2_inv_4``). The three changes keep every register
and change the logic of a few gates, so the difference comes from how
synthesis mapped the rest, which the cell counts alone do not explain
further. The outline and rows were fixed at RTL freeze for 52% with the
release 1.0 netlist, so the base now fills 51.25% of the same rows. The
band cannot be met again without a new outline, which the frozen
floorplan rules out, and adding cells to fill it would serve no function.

The miss is listed in ``signoff/pending`` (row
``floorplan_base_utilization``), and the floorplan check reports a listed
target as OPEN without failing. A listed target that is met fails the
check, so that the row is removed: the final revision's layout, at 53.55%
in its band, failed that way in a trial with the row applied to it.

The same run's other steps passed: the bench and ``flag-bench`` (now on
the release 1.6 configurations, with the extra bench in coverage and
mutants) in 698 and 740 s, the base's flow in 417 s and its layout checks
in 590 s.

2 Second Run
------------

See section 3 of runs/signoff_09.rst for the run of ``.ci/run`` on the
commit that lists the miss.
