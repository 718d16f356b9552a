.. ---------------------------------------------------------------------------
.. grade_signoff_01.rst    Sign-off of the 150 MHz grade
.. ---------------------------------------------------------------------------

Sign-off of the 150 MHz Grade (grade_signoff_01)
================================================

``make grade-signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in the working
tree of commit a69bf96, with the locked files beside it. It laid out the
grade with the settings of run grade_trial_01 (attempt 14), built and read
back its views, ran the sign-off command on ``signoff/spol_150.toml`` and
then the project's own scripts. The final revision's release 1.0, 1.1 and
1.2 layouts, which the target builds first, came out DEF for DEF equal to
those of commit 4efabe4.

1 Sign-off command
------------------

::

    PASS  slack        39 of 39 items passed, 552 s
    PASS  frozen       4 of 4 items passed, 578 s
    PASS  power        4 of 4 items passed, 1172 s
    PASS  ir           2 of 2 items passed, 2091 s
    PASS  drc          3 of 3 items passed, 2095 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS spol_150: 30 passed; not applicable: rebuilt, levels, faults, record

The lock check compared the three locked files that the grade reads, and
the design check found ``period_ns is 6.666; the runs applied 6.666 ns``
for every testbench run, the power workload among them.

=============================================  ==================  ==========================
Figure                                         Grade, 6.666 ns     Final revision 1.2,
                                                                   7.692 ns (rfi_signoff_05)
=============================================  ==================  ==========================
Setup slack, slow, 5% OCV, extracted           +0.173 ns           +0.182 ns
Hold slack, fast and slow                      +0.053, +0.209 ns   +0.052, +0.198 ns
Throughput                                     512 and 256         512 and 256
Placed cells, without fill                     114,899             112,737
Power at the workload, power check             109.89 mW           93.91 mW
SRAMs in it, power check                       23.71 mW            20.55 mW
SRAMs from their access rates                  63.12 mW            54.70 mW
Power at the workload, corrected               149.3 mW            128.1 mW
Static drop per rail, at the check's power     0.090%              0.045%
Router DRC, DRC, LVS, antennas                 clean               clean
=============================================  ==================  ==========================

The corrected power replaces the check's SRAM figure with the estimate of
``scripts/macro_power.py`` on this run's activity (run
power_diagnosis_01 gives the reason). Power by group
(``scripts/power_groups.py``, the check's figures, mW):

=============================================  =======  ===========
Group                                          Cells    Power (mW)
=============================================  =======  ===========
Registers                                      11,975   46.78
SRAM macros (check's figure)                   22       23.71
Logic                                          97,794   19.17
Clock leaf buffers                             1,801    9.62
Clock tree buffers                             626      8.05
Clock taps, late read, balance, edge buffers   218      1.97
Clock gates                                    116      0.50
Hold cells                                     560      0.08
Scan enable and reset trees                    1,807    0.03
Total                                                   109.89
=============================================  =======  ===========

2 Project's own scripts
-----------------------

All passed on the grade's layout:

- Four-state reset on the RTL and the netlist: control outputs known 1,221
  cycles after an 8-cycle reset.
- Scan shift: 16 chains traced, 128 bits through each, longest 792.
- Clock edges at every corner and mode: worst 0.185 ns at slow, on
  ``clkbuf_1_1_0_clk/A``, against 0.20 ns; the run at half the limits
  failed, as it must.
- Flow against sign-off at the 20 worst setup and hold ends: within
  0.1 ps.
- Floorplan and scan targets: utilization 53.67% of the frozen rows
  (at most 56%), mean scan link 29.9 um, every data-pin edge facing rows.
- Shift and capture at slow and fast: setup +24.14 ns, hold +0.053 ns,
  ``scan_en`` +26.54 and +0.209 ns; the run with 30 ns of uncertainty
  failed, as it must.
- Frozen check of macros, pins, outline and grid against the final
  revision's release 1.2 layout, and its three must-fail copies.
- Noise estimate: no net flagged; on the final revision's release 1.1
  layout it flags ``reset_tree_1901_1_4`` (0.67), as it must.
- Hand-off views at three corners and two modes, read back: port timing
  within 5.1 ps pessimistic and 0.1 ps optimistic, 321 pins equal.

The ECO met its targets in round 2 of its 4 (round 1: setup +0.081 ns,
hold +0.054 ns, one kept reset net over 700 um; round 2: +0.105 and
+0.054 ns, nothing left).

3 Hold cells
------------

560 cells, 4,264 um2, by the class of the endpoint they serve (fast
parasitics of this run):

===============  =====  =========  =========
Class            Cells  Area um2   Endpoints
===============  =====  =========  =========
SRAM address     40     397        26
SRAM data        18     131        15
Scan input       13     118        9
Output port      88     639        66
Register D       401    2,979      249
===============  =====  =========  =========

4 Clock schedule of the 512-word SRAMs
--------------------------------------

``make grade-sram-schedule`` (``scripts/sram_schedule.tcl``, this run's slow
parasitics). The registers' mean clock arrival is 2.117 ns. Lead is that
mean less the macro's clock, levels count the buffers from the clock port,
read and input are the worst setup slack of the macro's reads and of the
paths into it, and register is the clock of its worst read's register:

==========================  =====  =====  =====  ======  =====  =====  ========
Macro                       Clock  Lead   Edge   Levels  Read   Input  Register
==========================  =====  =====  =====  ======  =====  =====  ========
history, filter 0           1.107  1.011  0.053  5       0.319  2.425  2.342
history, filter 1           1.038  1.080  0.061  5       0.294  2.844  2.288
history, filter 2           1.181  0.936  0.046  5       0.373  3.765  2.439
history, filter 3           1.320  0.797  0.139  6       0.205  3.811  2.518
calibration                 1.301  0.817  0.049  6       0.472  0.496  2.566
reorder, x                  1.324  0.794  0.101  6       0.322  1.164  2.607
reorder, y                  1.468  0.649  0.089  7       0.282  1.231  2.688
window                      1.112  1.005  0.058  5       0.527  1.951  2.424
==========================  =====  =====  =====  ======  =====  =====  ========

Every read has between 0.205 and 0.527 ns of slack, each macro's clock
leads its worst read's register by 1.22 to 1.27 ns, and the paths into the
macros keep 0.50 to 3.81 ns. The calibration memory's inputs are the
tightest.

5 Not checked
-------------

The kit's extra DRC and density rules were not run, as for the other
releases. Glitch power is not counted. The power check's SRAM figure is
pending with a ``tool:`` reason, and the corrected power is the project's
estimate, not a simulated figure.
