.. ---------------------------------------------------------------------------
.. stream_power_01.rst    Power of the mission mode over the stream
.. ---------------------------------------------------------------------------

Power over the Stream Window (stream_power_01)
==============================================

The block's mission mode is a sustained stream, but the power workload
(``+test=workload``) spends about 63% of its run loading memories over
AXI4-Lite and reading them back. The sign-off command's power and drop
checks were therefore run again on the release 1.2 layouts of both
revisions and on the release 1.3 layout of the 150 MHz grade, over the
window between the figures ``stream_start_ns`` and ``stream_end_ns`` that
the workload run prints. The SRAMs were also taken from their access rates
over the same window (``scripts/macro_power.py``), because the power check
charges each access at the product of the enables' separate high times
(run power_diagnosis_01).

The runs used the working tree of commit a3beec6 and the layouts in the
build folder. The grade's final DEF has the digest that the sign-off run of
record grade_signoff_01 lists among its inputs. The final DEFs of the two
release 1.2 layouts were not compared with those of run signoff_07, whose
run folders are not on this machine.

1 Runs
------

The base's configuration is ``signoff/spol_recover_stream.toml``, a copy of
the base's release 1.2 configuration that includes ``signoff/spol_stream_power.toml``
(feed points and window, written by ``scripts/power_sources.py --window
stream_start_ns stream_end_ns`` from the base's final DEF). The final
revision and the grade were run from scratch copies of
``signoff/spol_rfi_recover.toml`` and ``signoff/spol_150.toml`` in
``build/stream_power/``, made in the same way from their own final DEFs and
not committed. All three power files hold the same 836 VDD and 858 VSS feed
points as the released ones. The runs went one at a time, at 4 threads::

    signoff run signoff/spol_recover_stream.toml -j 4 --only power,ir --out build/stream_power/base
    signoff run build/stream_power/spol_rfi_recover_stream.toml -j 4 --only power,ir --out build/stream_power/rfi
    signoff run build/stream_power/spol_150_stream.toml -j 4 --only power,ir --out build/stream_power/grade
    make stream-macro-power POWER_RUN=build/stream_power/base
    make stream-macro-power POWER_RUN=build/stream_power/rfi POWER_NETLIST=build/spol_rfi_recover/final/spol.v
    make stream-macro-power POWER_RUN=build/stream_power/grade POWER_NETLIST=build/spol_150/final/spol.v

Each sign-off run passed both checks and ended in SIGNOFF PARTIAL, as
``--only`` requires. The base's run printed::

    PASS  power        4 of 4 items passed, 258 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 347094 to 542424 ns of the run's 550613
    PASS  ir           2 of 2 items passed, 640 s
    figures: power_mw=318.52
    SIGNOFF PARTIAL spol_recover_stream (not signed off): 2 passed; not run: lock, design, ...

2 The window
------------

The bounds on the command line of the check's counting run
(``+so_from_ns`` and ``+so_to_ns`` in ``activity/run.log.cmd``) equal the
figures that the same run printed in ``activity/run.log``. Each window
holds the stream's 25,394 cycles of ``clk``, with ``sample_valid`` high in
every cycle and no AXI4-Lite write. The final revision's testbench reads a
register now and then during the stream (``s_axi_arvalid`` high 0.17% of
the time). The window of each layout is given below.

=====================  =========  ===============  =============  ============  =============
Layout                 Period     stream_start_ns  stream_end_ns  Window (ns)   Share of run
=====================  =========  ===============  =============  ============  =============
Base 1.2               7.692 ns   347,093.8        542,424.5      195,330.7     35.5%
Final revision 1.2     7.692 ns   347,401.5        542,732.1      195,330.6     35.5%
150 MHz grade 1.3      6.666 ns   301,063.2        470,339.6      169,276.4     35.5%
=====================  =========  ===============  =============  ============  =============

3 Power by group
----------------

The stream figures are the check's, split by ``scripts/power_groups.py``
(its sum equals the check's total in every run). The corrected total
replaces the check's SRAM figure with the access-rate figure of section 4.
The workload figures come from runs signoff_07 (totals, the check's SRAMs
and the drop of the worse rail), power_diagnosis_01 (SRAMs from their
access rates, the final revision's registers) and grade_signoff_01 (the
grade's groups). A blank cell is a figure that no record holds.

The base revision's release 1.2 layout gives these figures.

=============================================  ============  ==============
Group                                          Stream (mW)   Workload (mW)
=============================================  ============  ==============
SRAM macros, power check                       147.76        20.57
Registers                                      94.73
Logic                                          46.39
Clock leaf buffers                             16.79
Clock tree buffers                             10.54
Clock taps, late read, balance, edge buffers   1.00
Clock gates                                    0.71
Hold cells                                     0.53
Scan enable and reset trees                    0.06
Total, power check                             318.52        91.56
SRAM macros from their access rates            152.59        54.7
Total, corrected                               323.35        125.7
Static drop, VDD                               0.095%
Static drop, VSS                               0.097%
Static drop, worse rail                        0.097%        0.051%
=============================================  ============  ==============

The base's workload SRAM figure from access rates is that of the final
revision, since run power_diagnosis_01 did not measure the base and both
have the same macros and enables.

The final revision's release 1.2 layout gives these figures.

=============================================  ============  ==============
Group                                          Stream (mW)   Workload (mW)
=============================================  ============  ==============
SRAM macros, power check                       147.75        20.55
Registers                                      96.44         40.63
Logic                                          45.64
Clock leaf buffers                             18.21
Clock tree buffers                             12.77
Clock taps, late read, balance, edge buffers   0.82
Clock gates                                    0.81
Hold cells                                     0.14
Scan enable and reset trees                    0.07
Total, power check                             322.65        93.91
SRAM macros from their access rates            152.59        54.70
Total, corrected                               327.49        128.1
Static drop, VDD                               0.087%
Static drop, VSS                               0.067%
Static drop, worse rail                        0.087%        0.045%
=============================================  ============  ==============

The 150 MHz grade's release 1.3 layout gives these figures.

=============================================  ============  ==============
Group                                          Stream (mW)   Workload (mW)
=============================================  ============  ==============
SRAM macros, power check                       170.49        23.71
Registers                                      110.96        46.78
Logic                                          53.51         19.17
Clock leaf buffers                             20.68         9.62
Clock tree buffers                             15.18         8.05
Clock taps, late read, balance, edge buffers   2.50          1.97
Clock gates                                    0.93          0.50
Hold cells                                     0.24          0.08
Scan enable and reset trees                    0.09          0.03
Total, power check                             374.58        109.89
SRAM macros from their access rates            176.08        63.12
Total, corrected                               380.17        149.3
Static drop, VDD                               0.131%
Static drop, VSS                               0.084%
Static drop, worse rail                        0.131%        0.090%
=============================================  ============  ==============

The stream takes about 3.4 times the check's workload figure and 2.6 times
the corrected one. The SRAMs draw 152.6 mW at 130 MHz, as the sustained
estimate of run power_diagnosis_01 expected (153.1 mW), and 176.1 mW at
150 MHz, close to half of the block's power. The worst static drop is
0.131% (1.57 mV at ``fanout21038`` in the grade) against the limit of 3%.

4 Macros
--------

Over the stream the check and the access rates agree for every macro whose
enables are high in nearly every cycle: the polyphase histories, FFT
delays, reorder buffers, window and calibration memories are within 3.1%.
The eight accumulator planes are 20.6% to 23.3% low in all three layouts.
The figures per macro are given below in mW. Base and final revision have
the same access-rate figures to 0.001 mW.

============================================================  ==========  ======  ======  ==========  ======  ============
Macro                                                         Rates,      Check,  Check,  Rates,      Check,  Check off
                                                              7.692 ns    base    final   6.666 ns    grade   rates (%)
============================================================  ==========  ======  ======  ==========  ======  ============
``g_filter[0].u_pfb.u_history.g_512x32.u_macro``              10.18       10.31   10.31   11.75       11.90   +1.3
``g_filter[1].u_pfb.u_history.g_512x32.u_macro``              10.18       10.31   10.31   11.75       11.90   +1.3
``g_filter[2].u_pfb.u_history.g_512x32.u_macro``              10.18       10.31   10.31   11.75       11.90   +1.3
``g_filter[3].u_pfb.u_history.g_512x32.u_macro``              10.18       10.31   10.31   11.75       11.90   +1.3
``u_accum.g_plane[0].u_plane.g_256x32.u_macro``               3.51        2.69    2.69    4.05        3.11    -23.2
``u_accum.g_plane[1].u_plane.g_256x32.u_macro``               3.51        2.77    2.77    4.05        3.20    -20.9
``u_accum.g_plane[2].u_plane.g_256x32.u_macro``               3.51        2.76    2.76    4.05        3.18    -21.3
``u_accum.g_plane[3].u_plane.g_256x32.u_macro``               3.51        2.78    2.79    4.05        3.21    -20.6
``u_accum.g_plane[4].u_plane.g_256x32.u_macro``               3.51        2.69    2.69    4.05        3.11    -23.2 to -23.3
``u_accum.g_plane[5].u_plane.g_256x32.u_macro``               3.51        2.77    2.77    4.05        3.20    -20.9 to -21.0
``u_accum.g_plane[6].u_plane.g_256x32.u_macro``               3.51        2.76    2.76    4.05        3.19    -21.2
``u_accum.g_plane[7].u_plane.g_256x32.u_macro``               3.51        2.78    2.78    4.05        3.21    -20.8
``u_fft_x.u_stage1.u_delay.g_256x32.u_macro``                 7.73        7.91    7.91    8.91        9.12    +2.3
``u_fft_x.u_stage2.u_delay.g_256x32.u_macro``                 7.72        7.91    7.91    8.91        9.12    +2.3
``u_fft_x.u_stage3.u_delay.g_256x32.u_macro``                 7.72        7.90    7.90    8.91        9.11    +2.3
``u_fft_y.u_stage1.u_delay.g_256x32.u_macro``                 7.73        7.91    7.91    8.91        9.13    +2.4
``u_fft_y.u_stage2.u_delay.g_256x32.u_macro``                 7.72        7.90    7.90    8.91        9.12    +2.3
``u_fft_y.u_stage3.u_delay.g_256x32.u_macro``                 7.72        7.90    7.90    8.91        9.12    +2.3
``u_sideband.u_calibration.u_calibration.g_512x64.u_macro``   8.67        8.40    8.40    10.01       9.70    -3.1
``u_sideband.u_separate_x.u_reorder.g_512x32.u_macro``        9.92        9.84    9.84    11.44       11.36   -0.8
``u_sideband.u_separate_y.u_reorder.g_512x32.u_macro``        9.92        9.84    9.84    11.44       11.36   -0.7 to -0.8
``u_window.u_memory.g_512x64.u_macro``                        8.96        8.97    8.97    10.34       10.35   +0.2
All 22                                                        152.59      147.76  147.75  176.08      170.49  -3.2
============================================================  ==========  ======  ======  ==========  ======  ============

A plane alternates reads and writes cycle by cycle, so MEN is high in
0.907 of the stream's cycles and REN and WEN each in 0.454. Taken as a
product of these separate high times, the clock pin's read and write
conditions have a duty of 0.225 each instead of 0.454, and the condition
``A_MEN & A_WEN & A_REN`` (37.73 pJ), which the wrapper never raises, gets
0.187. The clock pin's conditions then give 2.66 mW for plane 0 at
7.692 ns, against 2.69 mW in the check's ``instances.tsv`` and 3.51 mW from
the access rates.

Over the whole workload every one of the 22 macros is 59% to 68% low
(``scripts/macro_power.py --differ 5`` on the grade's workload run in
``build/signoff/spol_150``, 109.89 mW as in run grade_signoff_01), so the pending row ``spol*:macro_power`` with its ``tool:``
reason stays as long as the release 1.2 and 1.3 configurations take their
power over the whole workload. For a configuration that takes it over the
stream, the row can be narrowed to the eight planes
(``u_accum.g_plane*``), the only macros more than 5% off.

5 Clock gates
-------------

The gates follow the stream (``scripts/clock_gate_activity.py --window
stream_start_ns stream_end_ns``). Most are open in more than 99.8% of the
cycles, the sideband and cross-multiplier gates in 96.8% to 97.8%, the
accumulator's read and sum gates in 90.7% and the result transit gate in
22.2%. The final revision's RFI detector gates are open in 1.6% (averages,
window) and 6.2% (decision, limit) of the cycles. The table gives the
summary for each layout.

=====================  =====  ===========  =================  =============
Layout                 Gates  Gated flops  Mean open share    Registers,
                                                              check (mW)
=====================  =====  ===========  =================  =============
Base 1.2               96     10,506       0.982              94.73
Final revision 1.2     116    10,923       0.959              96.44
150 MHz grade 1.3      116    10,923       0.959              110.96
=====================  =====  ===========  =================  =============

Gating by item valid therefore saves nothing in the stream, where every
item is valid.

6 Rebuilding the figures
------------------------

``make stream-power-base`` writes ``signoff/spol_stream_power.toml`` again
when the base's final DEF changes and runs the base's check into
``build/stream_power/base``. ``make stream-power-base THREADS=4
STREAM_LAYOUT=`` was run once with the layout already built: it wrote the
power file byte for byte equal to the committed one and repeated the run
of section 1 with the same figures. ``make stream-macro-power`` takes a run
folder (``POWER_RUN``), its layout netlist (``POWER_NETLIST``) and the
window (``POWER_WINDOW``, the stream by default), reads the clock period
from the run's command line and writes the group, macro and gate tables
beside the run folder. It then runs the three must-fail cases below, which
failed as they must on all three runs:

- ``scripts/macro_power.py`` and ``scripts/clock_gate_activity.py`` with
  the window's bounds swapped, against the run's activity
  (``window bound stream_end_ns is 542424.5 ns, but the activity was
  counted from 347093.8 to 542424.5 ns``).
- ``scripts/macro_power.py`` on ``tests/cases/macro_power_bad``, which
  lacks a read enable.

Both scripts failed with ``--window`` on the activity of the grade's
workload run, which was counted over the whole run, and
``scripts/macro_power.py`` failed on a figure that the run does not print
(``idle_end_ns``). Without ``--window`` both print exactly what they
printed before, as compared on the final revision's run.

7 Not checked
-------------

- Only the power and drop checks ran. No other check of the sign-off
  command, and no timing at the stream's activity, was run.
- The final revision's and the grade's configurations were scratch copies
  and are not in the repository. Their figures rebuild only by making the
  same copies.
- Glitch power is left out, as the check notes, because the activity comes
  from a run without cell delays.
- The workload records hold no power by group for the two release 1.2
  layouts and no drop per rail, so those cells are blank.
- The ECO layouts of release 1.4 were not measured here.
- ``make stream-power-base`` with its default ``STREAM_LAYOUT`` was not
  run, because it enters the base's layout make, which could lay the base
  out again, a run far heavier than this record allowed.
- The scripts' window option reads the bounds from the command line of the
  check's counting run. Should the check write that line otherwise, the
  option fails rather than passes.
- ``tests/cases/macro_power_bad`` runs only in ``make stream-macro-power``,
  which no CI step calls.

8 Mask layouts over the whole workload
--------------------------------------

The mask configurations of release 1.4 take power over the stream (runs
mask_signoff_01 and mask_signoff_150_01). For the duty-cycled case, the
power and drop checks ran once more on copies of them that include the
feed points without a window, at 3 threads each in the working tree of
commit 7c7d759 (the copies are what ``make workload-power-mask`` writes),
and ``scripts/macro_power.py`` ran on their activity:

=============================================  ==================  ==================
Figure, whole workload                         Final revision 1.4  Grade 1.4
=============================================  ==================  ==================
Power check total                              93.97 mW            109.97 mW
SRAMs, power check                             20.55 mW            23.71 mW
SRAMs, access rates                            54.70 mW            63.12 mW
Corrected total                                128.1 mW            149.4 mW
Static drop, worst rail                        0.042%              0.090%
=============================================  ==================  ==================

Both equal their start layouts' workload figures within 0.1 mW.
