.. ---------------------------------------------------------------------------
.. signoff_05.rst    Release 1.2 sign-off of both revisions
.. ---------------------------------------------------------------------------

Release 1.2 Sign-off of Both Revisions (signoff_05, rfi_signoff_04)
===================================================================

1 Run
-----

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit ab5cd7c at ``/work/spol-c12``, with an empty build folder and the
locked files beside the checkout, so that the sign-off command's lock check
applied. For each revision it built release 1.0 and the release 1.1 metal
ECO (the [frozen] start of the 1.2 configurations), laid out release 1.2
with ``flow/recover.tcl`` (run recover_01), built and read back the views,
ran the sign-off command on ``signoff/spol_recover.toml`` (run signoff_05)
and ``signoff/spol_rfi_recover.toml`` (run rfi_signoff_04), and then the
project's own scripts. The rebuilt release 1.0 and 1.1 layouts of the base
equal theirs DEF for DEF (``146c8fe3...`` and ``3cdb3bd7...``).

Two earlier clean runs, at commits 3d5e6b6 and 399ef7f, were stopped after
the base; section 4 of run recover_01 gives why.

2 Base Revision (signoff_05)
----------------------------

The sign-off command gave SIGNOFF PASS::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 122 s
    PASS  electrical   19 of 19 items passed, 395 s
    PASS  slack        39 of 39 items passed, 422 s
    PASS  frozen       4 of 4 items passed, 521 s
    PASS  power        4 of 4 items passed, 766 s
    PASS  ir           2 of 2 items passed, 1381 s
    PASS  lvs          13 of 13 items passed, 1440 s
    PASS  drc          3 of 3 items passed, 1539 s
    PASS  rtl          7 of 7 items passed, 1670 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS spol_recover: 30 passed; not applicable: rebuilt, levels, faults, record

Figures (report.json of the run): setup +0.234 ns at slow, hold +0.042 ns
at fast and +0.196 ns at slow; shift mode setup +23.44 ns at slow; power
91.557 mW at the sustained workload; static drop 0.051% (0.61 mV); 111,824
placed cells; frozen against release 1.1: ports, pins, pin order and
outline equal (cells added 9,283, removed 12,738, resized 6,447, moved
21,140, nets rerouted 93,306, as a new layout has).

The project's own scripts, in the order of ``recover-signoff``:

- reset check on the RTL and the netlist: PASS, control outputs known 1,221
  cycles after an 8-cycle reset;
- scan: 16 chains traced and shifted (128 bits each, longest 760);
- clock edges: PASS at every corner and mode, worst 0.189 ns at slow
  (``u_fft_x.u_stage1.u_read_gate.u_cell/CLK``), 0.150 ns typical,
  0.133 ns fast; the check fails at half the limit, as it must;
- correlation of the flow's slack with sign-off's: largest difference
  0.0005 ns at the 20 worst setup and hold endpoints;
- floorplan: utilization 52.04% (52.0% +- 0.5), 16 chains
  (15 x 759 or 760 on clk, 98 on aclk), mean link 28.0 um, every other
  target met;
- shift and capture: slow setup +23.439 ns, hold +0.196 ns, ``scan_en``
  +25.570 / +1.012 ns; fast setup +27.099 ns, hold +0.042 ns, ``scan_en``
  +28.082 / +0.364 ns; the must-fail run with 30 ns of uncertainty failed;
- frozen macros, pins, outline and grid against the release 1.1 layout:
  PASS, and the three corrupted copies failed;
- hold cells (method of run hold_cells_01, fast parasitics of the run):
  1,342 cells, 10,632 um2, against 4,567 and 42,248 um2 in release 1.1
  (target at most 21,124 um2): SRAM address 5 (36 um2), SRAM data 16
  (120 um2), scan inputs 6 (44 um2), output ports 190 (1,379 um2),
  register D 1,125 (9,054 um2);
- noise estimate: **FAIL**, two nets flagged, ``reset_route29976`` at 0.72
  and ``reset_split22721`` at 0.62 of the supply. ``make signoff``
  therefore ended the base with an error and went on with the final
  revision. The must-fail run on release 1.1, which follows it in the
  target, did not run.

Power by group (``scripts/power_groups.py`` on the run's folder):

=============================================  ==========  ==========
Group                                          1.1, mW     1.2, mW
=============================================  ==========  ==========
Registers                                      40.117      39.784
Macros                                         20.567      20.568
Logic                                          17.006      16.636
Clock network                                  15.843      14.357
Hold cells                                     0.841       0.189
Other (scan-enable and reset trees)            0.005       0.022
Total                                          94.379      91.557
=============================================  ==========  ==========

The total is 3.0% below release 1.1's, against the target of 5%
(89.6 mW). The clock tree has 12 levels (13 in 1.1), 2,091 buffers (2,220)
and 1,650 leaf buffers, with a latency of 1.99 to 2.17 ns by the tree
builder (2.23 to 2.38 ns). Mean register arrival at slow: clk 2.054 ns,
aclk 2.143 ns (2.212 and 2.385 in 1.1).

Clock arrival at the port registers (``scripts/port_skew.tcl`` on the
final DEF and the run's parasitics; mean of early and late arrival, ns):

=======  ===============  ===============  ===============
Ports    Slow             Typical          Fast
=======  ===============  ===============  ===============
sample   2.109 - 2.149    1.355 - 1.381    0.929 - 0.948
result   1.840 - 1.990    1.215 - 1.309    0.850 - 0.916
AXI      2.140 - 2.147    1.342 - 1.349    0.919 - 0.926
=======  ===============  ===============  ===============

3 Final Revision (rfi_signoff_04)
---------------------------------

The sign-off command gave SIGNOFF PASS::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 394 s
    PASS  electrical   19 of 19 items passed, 504 s
    PASS  slack        39 of 39 items passed, 510 s
    PASS  frozen       4 of 4 items passed, 531 s
    PASS  power        4 of 4 items passed, 1077 s
    PASS  lvs          13 of 13 items passed, 1697 s
    PASS  drc          3 of 3 items passed, 1848 s
    PASS  ir           2 of 2 items passed, 1949 s
    PASS  rtl          7 of 7 items passed, 2387 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS spol_rfi_recover: 30 passed; not applicable: rebuilt, levels, faults, record

Figures: setup +0.158 ns at slow, hold +0.052 ns at fast and +0.198 ns at
slow; shift mode setup +24.06 ns at slow; power 93.880 mW; static drop
0.045% (0.53 mV); 112,733 placed cells; ports, pins, pin order and outline
equal to release 1.1.

The project's own scripts all passed: reset check on the RTL and the
netlist; 16 chains traced and shifted (longest 792); clock edges worst
0.185 ns at slow (``u_accum.g_plane[3].u_plane.g_256x32.u_macro/A_CLK``),
0.150 ns typical, 0.134 ns fast; correlation within 0.0006 ns;
utilization 53.67% in the band of 54.0% +- 2.0; shift and capture at slow
+24.064 / +0.198 ns (``scan_en`` +25.541 / +1.405 ns) and at fast
+27.400 / +0.052 ns (``scan_en`` +28.019 / +0.552 ns); frozen macros, pins,
outline and grid against release 1.1 and its three must-fail copies; hold
cells 395, 3,072 um2 (release 1.1: 4,292 and 38,846 um2; target at most
19,423 um2), no SRAM class left; noise estimate: no net flagged, and the
same check failed release 1.1, which has ``reset_tree_1901_1_4`` at 0.67,
as it must. ``make signoff`` ended with ``sign-off failed`` because of the
base's noise check.

Power by group:

=============================================  ==========  ==========
Group                                          1.1, mW     1.2, mW
=============================================  ==========  ==========
Registers                                      40.832      40.631
Macros                                         20.543      20.545
Logic                                          16.412      16.345
Clock network                                  16.122      16.283
Hold cells                                     0.840       0.050
Other (scan-enable and reset trees)            0.006       0.026
Total                                          94.755      93.880
=============================================  ==========  ==========

The total is 0.9% below release 1.1's, against the target of 5% (90.0 mW).
The clock network took more than in 1.1: the tree builder made 13 levels
and 2,445 buffers here (12 and 2,091 in the base), with 620 buffers above
the leaves taking 6.62 mW against 5.96 mW, and the SRAM taps and clock-edge
buffers another 0.80 mW. Mean register arrival at slow: clk 2.104 ns, aclk
2.159 ns (2.118 and 2.322 in 1.1).

Clock arrival at the port registers (ns):

=======  ===============  ===============  ===============
Ports    Slow             Typical          Fast
=======  ===============  ===============  ===============
sample   2.014 - 2.083    1.304 - 1.348    0.901 - 0.931
result   2.046 - 2.193    1.318 - 1.434    0.901 - 1.000
AXI      2.155 - 2.165    1.337 - 1.348    0.901 - 0.913
=======  ===============  ===============  ===============

4 Views
-------

``make signoff`` built the views of both 1.2 layouts and read them back
into an empty chip against the block's flat timing, in both modes at slow
and fast: every comparison passed (``VIEWS ... PASS``, 16 lines).

5 What Was Not Met
------------------

- Power: 3.0% and 0.9% below release 1.1 against 5%. Run recover_01 gives
  the attempts (the 1.2 cures together; recovery on all paths, bound by
  the setup floor; slower repair slews, which cost more) and what limits
  the figure: registers and macros take 64% of the power, which only clock
  gating in the RTL would reduce.
- Base noise: two reset nets flagged, ``reset_route29976`` (346 um
  between its pins, below and above the SRAM ``u_window.u_memory``, routed
  round it over 1.9 mm) and ``reset_split22721`` (pins 748 um apart across
  the SRAM rows of the filter banks, routed over 1.2 mm). The reset tree
  groups its loads by place alone, so a group can straddle a macro; a
  repeater along the routed path, or groups that keep to one side of a
  macro, were not tried.


6 Release Runs
--------------

After the record, ``signoff run signoff/spol_recover.toml --release`` (run
release_03) and ``signoff run signoff/spol_rfi_recover.toml --release``
(run rfi_release_03) were started in the same checkout, at six threads each
and side by side. The lock check applied (``0 of 5 locked files are
missing or changed``, ``0 pending rows are not on the locked list``).

Run release_03 gave SIGNOFF PASS with nothing open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 400 s
    PASS  frozen       4 of 4 items passed, 478 s
    PASS  clocks       16 of 16 items passed, 693 s
    PASS  power        4 of 4 items passed, 1072 s
    PASS  rtl          7 of 7 items passed, 1542 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS spol_recover: 31 passed; not applicable: rebuilt, levels, faults

Run rfi_release_03 gave SIGNOFF PASS with nothing open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 499 s
    PASS  slack        39 of 39 items passed, 569 s
    PASS  clocks       16 of 16 items passed, 962 s
    PASS  power        4 of 4 items passed, 1030 s
    PASS  rtl          7 of 7 items passed, 2165 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS spol_rfi_recover: 31 passed; not applicable: rebuilt, levels, faults

