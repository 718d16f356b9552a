.. ---------------------------------------------------------------------------
.. signoff_06.rst    Release 1.2 sign-off of both revisions, reset repeaters
.. ---------------------------------------------------------------------------

Release 1.2 Sign-off With Reset Repeaters (signoff_06, rfi_signoff_05)
======================================================================

1 Run
-----

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 4efabe4 at ``/work/spol-c13``, with an empty build folder and the
locked files beside the checkout, so that the sign-off command's lock check
applied. The commit changes only the ECO's reset repeaters against the
run of signoff_05 (run recover_02). For each revision the target built
release 1.0 and the release 1.1 metal ECO (the [frozen] start of the 1.2
configurations), laid out release 1.2 with ``flow/recover.tcl``, built and
read back the views, ran the sign-off command on
``signoff/spol_recover.toml`` (run signoff_06) and
``signoff/spol_rfi_recover.toml`` (run rfi_signoff_05), and then the
project's own scripts. The target ended without error.

The rebuilt release 1.0 and 1.1 layouts of the base equal those of runs
signoff_03 and signoff_04 DEF for DEF (``146c8fe3...`` and
``3cdb3bd7...``), and the base's 1.2 layout equals the development layout
of run recover_02 byte for byte.

2 Base Revision (signoff_06)
----------------------------

The sign-off command gave SIGNOFF PASS::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 100 s
    PASS  electrical   19 of 19 items passed, 202 s
    PASS  slack        39 of 39 items passed, 208 s
    PASS  frozen       4 of 4 items passed, 403 s
    PASS  power        4 of 4 items passed, 737 s
    PASS  ir           2 of 2 items passed, 1140 s
    PASS  drc          3 of 3 items passed, 1297 s
    PASS  lvs          13 of 13 items passed, 1318 s
    PASS  rtl          7 of 7 items passed, 1541 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS spol_recover: 30 passed; not applicable: rebuilt, levels, faults, record

Figures (report.json of the run): setup +0.199 ns at slow, hold +0.042 ns
at fast and +0.196 ns at slow; shift mode setup +23.42 ns at slow; power
91.564 mW at the sustained workload; static drop 0.051% (0.62 mV); 111,826
placed cells; frozen
against release 1.1: ports, pins, pin order and outline equal.

Worst paths in mode ``func`` (the run's ``timing/func`` reports): setup
at slow +0.199 ns, ``g_filter[1].u_pfb.operand_sample[1][4]`` to
``g_filter[1].u_pfb.product[1][21]``, a filter-bank multiply; hold at fast
+0.042 ns, ``scan_in[15]`` to the first flop of the aclk chain
(``u_axil.s_axi_bresp[1]``), then +0.047 ns from ``s_axi_awaddr[4]``;
hold at slow +0.196 ns, ``s_axi_awaddr[12]`` to
``u_axil.request_address[12]``.

The ECO put 6 reset repeaters in its first round and 2 in its second, and
ended in its fourth and last round with no clock pin over 0.19 ns, no net
over a slew or capacitance limit and no reset net left to cut (ECO setup
+0.150 ns, hold +0.042 ns). It needed every round that ``ECO_ROUNDS``
allows; one more would have ended the ECO with its targets open, which
the project's clock-edge check would then have failed.

The project's own scripts, in the order of ``recover-signoff``, all passed:

- reset check on the RTL and the netlist: PASS, control outputs known 1,221
  cycles after an 8-cycle reset;
- scan: 16 chains traced and shifted (128 bits each, longest 760);
- clock edges: PASS at every corner and mode, worst 0.179 ns at slow
  (``sram_clock_tap23592/A``), 0.150 ns typical, 0.133 ns fast; the check
  fails at half the limit, as it must;
- correlation of the flow's slack with sign-off's: largest difference
  0.0002 ns at the 20 worst setup and hold endpoints;
- floorplan: utilization 52.04% (52.0% +- 0.5), 16 chains (15 x 759 or
  760 on clk, 98 on aclk), mean link 28.0 um, every other target met;
- shift and capture: slow setup +23.420 ns, hold +0.196 ns, ``scan_en``
  +25.580 / +1.029 ns; fast setup +27.090 ns, hold +0.042 ns, ``scan_en``
  +28.082 / +0.368 ns; the must-fail run with 30 ns of uncertainty failed;
- frozen macros, pins, outline and grid against the release 1.1 layout:
  PASS, and the three corrupted copies failed;
- hold cells (method of run hold_cells_01): 1,342 cells, 10,632 um2, as in
  run signoff_05 (release 1.1: 4,567 and 42,248 um2; target at most
  21,124 um2);
- noise estimate: no net flagged; the same check on the release 1.1
  layout flagged ``net21008`` at 0.63 and failed, as it must.

Power by group (``scripts/power_groups.py`` on the run's folder), against
run signoff_05:

=============================================  ==========  ==========
Group                                          signoff_05  signoff_06
=============================================  ==========  ==========
Registers                                      39.784      39.784
Macros                                         20.568      20.568
Logic                                          16.636      16.626
Clock network                                  14.357      14.374
Hold cells                                     0.189       0.189
Other (scan-enable and reset trees)            0.022       0.022
Total                                          91.557      91.564
=============================================  ==========  ==========

The total is 3.0% below release 1.1's 94.379 mW, against the target of 5%
(89.6 mW). The clock tree equals that of signoff_05 but for one more
clock-edge buffer (``scripts/clock_tree.tcl`` at slow on the final
parasitics: 2,197 cells against 2,196, 11,433 sinks, 96 clock gates; mean
sink arrival 2.157 ns against 2.155 ns). Mean register arrival at slow by
the sign-off command: clk 2.056 ns, aclk 2.143 ns.

3 Final Revision (rfi_signoff_05)
---------------------------------

The sign-off command gave SIGNOFF PASS::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 179 s
    PASS  frozen       4 of 4 items passed, 394 s
    PASS  electrical   19 of 19 items passed, 521 s
    PASS  slack        39 of 39 items passed, 523 s
    PASS  power        4 of 4 items passed, 816 s
    PASS  drc          3 of 3 items passed, 1444 s
    PASS  lvs          13 of 13 items passed, 1447 s
    PASS  ir           2 of 2 items passed, 1460 s
    PASS  rtl          7 of 7 items passed, 1806 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS spol_rfi_recover: 30 passed; not applicable: rebuilt, levels, faults, record

Figures: setup +0.182 ns at slow (+0.158 in rfi_signoff_04), hold
+0.052 ns at fast and +0.198 ns at slow; shift mode setup +24.06 ns at
slow; power 93.908 mW; static drop 0.045% (0.53 mV); 112,737 placed cells;
ports, pins, pin order and outline equal to release 1.1. The rebuilt
release 1.0 and 1.1 layouts equal those of runs rfi_signoff_02 and
rfi_signoff_03 DEF for DEF (``96e66f0e...`` and ``37db45bd...``), and the
1.2 layout equals the development layout of run recover_02.

Worst paths in mode ``func``: setup at slow +0.182 ns, ``scan_in[4]`` to
the head of its chain (``u_sideband.u_separate_x.bin_im[7]``), a port path
under the scan ports' 40% budget, then +0.240 ns inside the twiddle
multiplier of ``u_fft_x.u_twiddle2``; hold at fast +0.052 ns,
``s_axi_awaddr[4]`` to ``u_axil.request_address[4]``.

The ECO put 4 reset repeaters in its first round and 1 in its second, and
ended in its third round with all its targets met (ECO setup +0.119 ns,
hold +0.053 ns).

The project's own scripts all passed: reset check on the RTL and the
netlist; 16 chains traced and shifted (longest 792); clock edges worst
0.179 ns at slow (``clkbuf_4_8__f_clk/A``), 0.150 ns typical, 0.134 ns
fast; correlation within 0.0004 ns; utilization 53.67% in the band of
54.0% +- 2.0; shift and capture at slow +24.064 / +0.198 ns (``scan_en``
+25.542 / +1.404 ns) and at fast +27.400 / +0.052 ns (``scan_en``
+28.020 / +0.551 ns); frozen macros, pins, outline and grid against
release 1.1 and its three must-fail copies; hold cells 395, 3,072 um2, as
in rfi_signoff_04 (release 1.1: 4,292 and 38,846 um2; target at most
19,423 um2); noise estimate: no net flagged, and the same check failed
release 1.1, which has ``reset_tree_1901_1_4`` at 0.67, as it must. As in
release 1.1, the final revision's part of the target runs neither the
clock-edge nor the shift must-fail run, which the base's part runs on the
same scripts.

Power by group, against run rfi_signoff_04:

=============================================  ==============  ==============
Group                                          rfi_signoff_04  rfi_signoff_05
=============================================  ==============  ==============
Registers                                      40.631          40.631
Macros                                         20.545          20.545
Logic                                          16.345          16.351
Clock network                                  16.283          16.304
Hold cells                                     0.050           0.050
Other (scan-enable and reset trees)            0.026           0.026
Total                                          93.880          93.908
=============================================  ==============  ==============

The total is 0.9% below release 1.1's 94.755 mW, against the target of 5%
(90.0 mW). The clock tree equals that of rfi_signoff_04 but for one more
clock-edge buffer (2,563 cells against 2,562, 11,911 sinks; mean sink
arrival 2.206 ns against 2.207 ns). Mean register arrival at slow: clk
2.103 ns, aclk 2.159 ns.

Clock arrival at the port registers (``make recover-port-skew`` on the
final DEFs and the runs' parasitics; mean of early and late arrival, ns):

==============  ===============  ===============  ===============
Ports           Slow             Typical          Fast
==============  ===============  ===============  ===============
base sample     2.124 - 2.164    1.369 - 1.396    0.944 - 0.963
base result     1.841 - 1.992    1.215 - 1.310    0.850 - 0.917
base AXI        2.140 - 2.147    1.342 - 1.349    0.919 - 0.926
final sample    2.009 - 2.078    1.301 - 1.345    0.899 - 0.929
final result    2.047 - 2.190    1.319 - 1.431    0.901 - 0.997
final AXI       2.155 - 2.165    1.337 - 1.348    0.901 - 0.913
==============  ===============  ===============  ===============

The base's sample registers are clocked about 15 ps later than in run
signoff_05 at every corner (2.109 - 2.149 ns at slow there); every other
group is within 5 ps of runs signoff_05 and rfi_signoff_04.

4 Views
-------

The views of both 1.2 layouts were built by ``recover-views`` and
``rfi-recover-views`` (each timing model in a session of its own, with one
corner loaded) and read back into an empty chip against the block's flat
timing, in both modes at slow and fast, flat and as a block: all 16
``VIEWS ... PASS`` lines passed.

5 What Was Not Met
------------------

- Power: 3.0% and 0.9% below release 1.1 against 5%, as in signoff_05.
  Run recover_01 gives the three attempts and what limits the figure:
  registers and macros take 64% of the power, which only clock gating in
  the RTL would reduce. The totals of this run are 0.007 and
  0.028 mW above those of signoff_05 and rfi_signoff_04.
- The base's ECO closed in the last of its four rounds (section 2).

6 Release Runs
--------------

After the record, ``signoff run signoff/spol_recover.toml --release --out
build/release/spol_recover`` (run release_04) and the same for
``signoff/spol_rfi_recover.toml`` (run rfi_release_04) were started in the
same checkout, at six threads each and side by side, each with its own
output folder so that the record's folders stayed whole. The lock check
applied (``0 of 5 locked files are missing or changed``, ``0 pending rows
are not on the locked list``).

Run release_04 gave SIGNOFF PASS with nothing open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 472 s
    PASS  frozen       4 of 4 items passed, 525 s
    PASS  clocks       16 of 16 items passed, 835 s
    PASS  power        4 of 4 items passed, 1037 s
    PASS  rtl          7 of 7 items passed, 2385 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS spol_recover: 31 passed; not applicable: rebuilt, levels, faults

Run rfi_release_04 gave SIGNOFF PASS with nothing open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 500 s
    PASS  slack        39 of 39 items passed, 1157 s
    PASS  power        4 of 4 items passed, 1238 s
    PASS  clocks       16 of 16 items passed, 2028 s
    PASS  rtl          7 of 7 items passed, 2667 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS spol_rfi_recover: 31 passed; not applicable: rebuilt, levels, faults

7 Continuous Integration
------------------------

``.ci/run`` ran in another fresh clone of commit 4efabe4, under ``env -i``
with only ``PATH`` and an empty ``HOME``, at low priority beside the clean
sign-off: all 12 steps passed (``12 passed, 0 failed``) in 28 minutes,
including the release 1.2 layout of the base.

8 Release 1.1 at This Commit
----------------------------

After the release runs, ``make signoff-1.1 THREADS=8`` ran in the same
clean checkout of commit 4efabe4, on the release 1.0 and 1.1 layouts that
``make signoff`` had rebuilt there DEF for DEF. It built the 1.1 views and
gave SIGNOFF PASS for ``signoff/spol_metal_eco.toml`` and
``signoff/spol_rfi_metal_eco.toml`` (31 passed each, lock applied), ran
the project's own scripts of release 1.1, and ended with ``both revisions
signed off`` after 69 minutes. Its shift and capture, clock-edge,
correlation, scan and reset figures equal those of release 1.1 (runs
signoff_04 and rfi_signoff_03), and its noise estimates name the same nets
at the same figures on the 1.0 and 1.1 layouts as run signoff_04 does.
