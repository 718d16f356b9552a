.. ---------------------------------------------------------------------------
.. power_diagnosis_01.rst    Macro and register power of release 1.2
.. ---------------------------------------------------------------------------

Macro and Register Power of Release 1.2 (power_diagnosis_01)
=============================================================

The power check of the final revision's release 1.2 sign-off (run
rfi_signoff_05, 93.91 mW at 7.692 ns) gave 20.55 mW for all 22 SRAM macros
and 40.63 mW for the 11,975 registers. Both figures were read against the
kit's Liberty and the workload's own activity. The inputs were that run's
``power/instances.tsv``, ``power/power.tcl``, ``activity/activity.tcl`` and
``report.json`` (clean checkout of commit 4efabe4), the layout netlist, the
SRAM wrappers and the workload test of the testbench. No layout, sign-off or
simulation was run for this record.

1 The workload window
---------------------

The power workload (``+test=workload``) is 71,622 cycles of ``clk``:

=========================  ==============  =======  =============================================
Phase                      ns              Share    Activity
=========================  ==============  =======  =============================================
Bus loading and readback   0 to 347,402    63.1%    2,048 AXI4-Lite writes of the window and
                                                    calibration words, all read back, then the
                                                    configuration registers
Stream                     347,402 to      35.5%    25,394 samples, ``sample_valid`` high in
                           542,732                  every cycle
Settle, abort, reset       to 550,920      1.5%
=========================  ==============  =======  =============================================

The datapath is therefore busy in 35.46% of the window
(``sample_valid`` has a high time of 0.354553).

2 Macros
--------

The 2P wrappers drive A_MEN and A_WEN from one write enable and B_MEN and
B_REN from one read enable. The 1P wrappers raise REN only with MEN, so a
port's reads per cycle are the high time of REN and its writes that of MEN
less that of REN. The Liberty's energy per access is on the clock pin, under
``when`` conditions on MEN, WEN and REN (typical corner):

==========  ===========  ============
Master      Read (pJ)    Write (pJ)
==========  ===========  ============
2P 512x32   36.01        42.32
2P 256x32   26.01        33.45
1P 512x64   68.90        80.02
1P 256x32   26.01        33.45
==========  ===========  ============

Accesses per cycle in the window and the power they imply at 130 MHz
(``scripts/macro_power.py``), against the power check. The sustained
column scales each port's accesses by 1/0.3546, at most one a cycle.

===================  =====  ======  =======  ===========  ==========  ===========
Macros               Count  Reads   Writes   Liberty      Power       Sustained
                            /cycle  /cycle   rates (mW)   check (mW)  stream (mW)
===================  =====  ======  =======  ===========  ==========  ===========
PFB history 2P 512   4      0.355   0.355    14.44        5.41        40.73
Reorder 2P 512       2      0.344   0.347    7.04         2.62        19.86
Window 1P 512x64     1      0.369   0.014    3.45         1.42        9.01
Calibration 1P 512   1      0.358   0.014    3.36         1.34        9.01
FFT delays 2P 256    6      0.355   0.355    16.45        6.37        46.38
Planes 1P 256        8      0.161   0.161    9.97         3.38        28.10
All                  22                      54.70        20.55       153.10
===================  =====  ======  =======  ===========  ==========  ===========

The check's figure is 0.376 of what the access rates give. For one history
macro (high time p = 0.3546 on all four enables) the power check's own
script reproduces to 0.02% when each ``when`` condition is taken as a
product of the pins' separate high times: the write condition
``A_MEN & A_WEN & !A_REN`` then has a duty of p x p = 0.1257, which gives
0.692 mW on port A and 0.589 mW on port B, 1.350 mW with the pins' small
terms, against 1.3498 mW in ``instances.tsv``. With the enables' true joint
duty (p, since MEN and the enable are one net) the clock pins alone give
3.610 mW. The understatement vanishes at p = 1, so the check and the access
count agree for a sustained stream, and differ by the factor p in any
window with idle cycles.

The check therefore understates the macros' access power of this workload,
and it is listed as pending with a reason that starts with ``tool:``. The
project's estimate (``scripts/macro_power.py``) stands in for the macro
figure: 54.70 mW at 7.692 ns in the workload window, so the final
revision's release 1.2 power at the workload is 93.91 - 20.55 + 54.70 =
128.1 mW, and the base's 91.56 - 20.5 + 54.7 = about 125.8 mW (the base
has the same macros and enables, not measured separately). The static drop
stays far below its limit at either figure (0.045% at 93.9 mW).

3 Registers
-----------

All 116 clock gates are on ``clk``. The share of cycles that each is open is
the toggle density of its GCLK over that of its CLK
(``scripts/clock_gate_activity.py``):

==========  =====  ======  =================================================
Open share  Gates  Flops   Gates
==========  =====  ======  =================================================
0.369       1      64      window read
0.362       1      224     calibration
0.355       94     8,685   filter banks, FFTs, sample input, window, RFI sums
0.347       4      640     combiners, separators
0.344       2      510     accumulator stage, cross-multiplier
0.322       2      393     accumulator read and sum
0.079       1      137     result transit
0.006-0.02  11     270     RFI decision, limit, averages and window
==========  =====  ======  =================================================

No gate is open in more than 36.9% of the cycles, and most are open exactly
while items flow (0.3546). 10,923 flops are behind gates, 954 on ungated
``clk`` (5.16 mW) and 98 on ``aclk`` (0.28 mW). Gating by item valid
therefore has nothing left to save behind the gates, and at most
(1 - 0.355) x 5.44 = 3.5 mW on the ungated flops, most of which are valid
flags, counters, control and port registers. In a sustained stream it saves
nothing.

The 3.39 uW per flop of the check (40.63 mW over 11,975 flops) comes from
data as well as clock: flops of the FFT delay lines with toggling data draw
about 3.1 uW on a gate open 35% of the time, and a flop with static data on
an equal gate 1.51 uW. The flop's clock pin in the Liberty has a group
without a ``when`` condition beside state groups of about the same energy,
and the check books the first on top of the others (about 42.6 fJ per
clocked cycle for a static flop, against about 21 fJ for either group
alone). Whether the Liberty means that group only for states that the
others leave out was not established, so no correction is made for it.

4 What limits power
-------------------

SRAM access energy is the largest single load: 54.7 mW in the workload
window and about 153 mW in a sustained stream, against 20.6 mW in the
check's figure. Register power is set by the number of flops and their data,
not by gates left open, since the gates already follow the item flow. Power
at the grade's period scales with the clock: 150/130 of the figures above
for the same workload, as a first estimate.

5 Not checked
-------------

- The check's figure was reproduced by arithmetic on its inputs; its
  installed code was not read.
- The register split between clock and data is an estimate from flops with
  static data; the check's table has no per-pin breakdown.
- ``scripts/macro_power.py`` fails on a missing enable pin
  (``tests/cases/macro_power_bad``), an unparsed activity line and a
  missing Liberty file; ``scripts/clock_gate_activity.py`` fails on a
  netlist without clock gates and on a missing GCLK activity. Each failure
  was seen once.
