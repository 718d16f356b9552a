.. ---------------------------------------------------------------------------
.. grade_trial_01.rst    Trial and first layouts of the 150 MHz grade
.. ---------------------------------------------------------------------------

Trial and First Layouts of the 150 MHz Grade (grade_trial_01)
=============================================================

The 150 MHz grade runs the final revision at ``clk`` 6.666 ns and ``aclk``
13.332 ns in the footprint of its release 1.2 layout. This record gives the
trial that chose how to cut the design, the trial synthesis that counted its
cells, and the layouts that decided the reset and clock schedule. Each
layout ran at 7 to 12 threads on the working tree before the commit that
adds this record, with ``constraints/spol_150_func.sdc`` and the grade's
settings (``flow/spol_150.tcl``) as they stood at that attempt.

1 Trial of the released netlist
-------------------------------

The final revision's release 1.2 netlist (96,039 cells, 11,975 registers,
synthesized at 7.692 ns) was placed in the frozen floorplan with the grade's
constraints (``make grade-trial``, folder ``build/spol_150_trial``), with
scan flops, clock gates, 5% OCV and 0.23 ns of setup uncertainty, and taken
through the clock tree and its timing repair (``GRADE_TRIAL_STAGE=cts``).
Utilization at placement is 53.67% of the frozen rows, as in release 1.2.
``scripts/failing_paths.tcl`` lists the setup endpoints under 0.30 ns at
slow by unit and logic depth (``make grade-trial-paths``).

At placement, before timing repair, the worst path missed by 2.67 ns
(TNS -623 ns). It ran through chains of slew-repair buffers on wide control
nets, which the repair after the clock tree takes apart. After the tree and
its repair:

========================  ========  ====  =======  =======  ======
Endpoint unit             Start     Ends  Failing  Worst    Depth
========================  ========  ====  =======  =======  ======
Filter banks              macro     96    24       -0.195   0
Filter banks              register  18    2        -0.035   28
Sideband separators       macro     64    40       -0.070   0
Sideband calibration      macro     64    0        +0.041   0
FFT twiddle multipliers   register  111   0        +0.062   31
Cross-multiplier          register  37    0        +0.048   29
Sideband separators       register  17    0        +0.056   17
RFI detector              register  5     0        +0.080   18
FFT stages                register  12    0        +0.091   24
Sideband combiners        register  43    0        +0.097   28
Window                    macro     64    0        +0.184   0
Accumulator               both      22    0        +0.010   2
========================  ========  ====  =======  =======  ======

66 endpoints fail. 64 are reads of 512-word macros, which the clock
schedule is for. The other two are the filter bank's pair sums
(``product`` to ``pair_sum``, 23 cells deep) at -0.035 ns. No path of the
twiddle multipliers, butterflies, combiners or cross-multiplier fails, and
the slack under 0.3 ns is spread thinly over the units named in the plan.
The recovery paths of the core reset had +0.47 ns.

2 Trial synthesis at 6.666 ns
-----------------------------

The same RTL synthesized with the grade's constraints
(``build/spol_150_synth666``, kept out of the flow):

=================================  ===============  ===============
Figure                             At 7.692 ns      At 6.666 ns
=================================  ===============  ===============
Cells                              96,039           101,695
Standard-cell area (um2)           1,406,083        1,473,585
Utilization at placement           53.67%           55.96%
Setup after the tree, slow (ns)    -0.195           -1.026
Worst logic path after the tree    -0.035           -0.185
=================================  ===============  ===============

Synthesis at the grade's clock took 2.3 points of the 2.33 left under the
56% limit and placed no better: its tree stage failed on the reset's
recovery (-1.03 ns) and on the combiner's products behind a wide valid
enable (-0.19 ns).

The cuts of the plan were therefore not made. The trial lists no failing
logic path outside the filter bank's pair sums, and a cut after one
twiddle multiplier's products alone costs 128 flops. The grade's netlist is
the final revision's, synthesized with the final revision's constraints
(``SYNTH_SDC`` in ``eco/spol_150.mk``), so it equals the released netlist
byte for byte and its function, register map, testbench and latency are
those of the final revision. The layout's repair meets the logic paths.
Should a routed layout show a unit short, the cut goes into that unit, as
a patch on the final revision's RTL copy.

3 Reset recovery
----------------

With the core reset synchronizer at the west edge by its pin, the grade's
first layout met setup after the tree (+0.385 ns) but missed the recovery
check at global routing by 0.42 ns
(``u_sideband.u_separate_y.position[2]``, RESET_B). The kept reset tree
crosses up to 4.2 mm from the synchronizer, and repair does not touch it.
``RESET_ROOT_AT_LOADS`` (``flow/place.tcl``) moves the driver of each reset
net and its synchronizer stages, after global placement and before scan
stitching, to the row point nearest the centroid of the net's loads
(1,447, 1,077 um for the core reset's 920 tree loads). The recovery paths
have not failed since. The clock tree of the moved layout came out
shallower, 2.146 ns at slow against 2.556 ns.

4 Clock schedule of the 512-word macros
---------------------------------------

``flow/sram_clock.tcl`` takes the SRAM clock pins off their leaves and
hangs them higher up the tree. The grade's settings give the 512-word
macros a lead of their own (``SRAM_CLOCK_LEAD_512``). Each attempt was
judged after the tree, and the later ones through the ECO:

===  =============================================  =============  ===================  ================================
#    Change                                         Setup slow     Latest 512-word      Outcome
                                                    after tree     macro clock (ns)
===  =============================================  =============  ===================  ================================
1    Lead 1.5 ns, tap by the arrival at the         +0.385         1.18                 recovery -0.42 at global route
     driver; reset at the west edge
2    Reset root at its loads                        -0.723         window not tapped    tree 2.146 ns deep, not 2.556
3    Earliest net with room where none is           +0.218         0.91                 clock pins at 0.51 ns
     early enough
4    Repeaters every 300 um                         -0.670         1.83                 repeaters ate the lead
5    Tap priced with 0.12 ns a repeater, 600 um     -0.280         1.43
6    A tap of its own for each macro                -0.262         1.42
7    buf_16 tap cells                               -0.152         1.36                 global route -0.162, stopped
8    Branch from the port's net beside the          -0.603         1.65
     root, 600 um
9    Same branch, repeaters every 1,000 um          -0.189         1.23                 clock pins at 0.39 ns
10   7 with the late read clock of release 1.0      +0.116         1.36                 final -0.041 (reorder reads)
11   10, chains grown to 1.3 ns after the macro     +0.116         1.36                 final +0.044; ECO all 4 rounds,
                                                                                        two clock pins at 0.26 ns
12   11, last repeater at the row point nearest     +0.149         1.36                 ECO ends at -0.24 after 6
     the clock pins                                                                     rounds (zig-zag, below)
13   12 with a lead of 1.0 ns                       +0.104         1.54                 final +0.073; ECO round 4 of 4
14   13 with repeaters every 450 um                 +0.204         1.54                 final +0.173; ECO round 2 of 4
===  =============================================  =============  ===================  ================================

Attempt 10 was the first to run the late read clock at all: the grade's
settings file had set ``LATE_READ_CLOCK`` after the release 1.2 settings
had already given it 0, and the first value stands. The grade's settings
now come first and read the release 1.2 settings last.

A lead of 1.5 ns needs a tree net near the top, and from there the way to
a macro whose clock pins face the bottom of a macro stack crosses the stack
where no rows are. In attempts 11 and 12 the history macro
``g_filter[2]`` (pins at 367, 359 um, rows 45 um below) was fed from
repeaters above its stack at y 922 um; the ECO's clock-edge step then put
a buffer halfway between driver and pins in each round, which the
legalizer put on one side of the stack or the other, so that the chain ran
up and down it and setup fell from -0.05 to -0.30 ns over six rounds.

With a lead of 1.0 ns the taps come from six to nine levels up, nearer
their macros, and the read registers take the rest of the offset through
the late-clock chain (80 growth buffers on the 288 read registers). The
macro clocks arrive 1.10 to 1.54 ns at slow, 0.6 to 1.0 ns ahead of the
registers' mean of 2.146 ns, and the read registers 1.3 ns or more after
their macro. With a repeater every 450 um, the last at the row point
nearest the clock pins, no clock pin was over 0.19 ns after the first ECO
round.

5 Result
--------

Attempt 14 is the committed setting (``flow/spol_150.tcl``). Its layout
in ``build/spol_150_s450`` and again in ``build/spol_150`` from the
committed files:

=====================================  ==============
Figure                                 Attempt 14
=====================================  ==============
Utilization at placement               53.67%
Setup, slow, after the tree            +0.204 ns
Setup, slow, routed and extracted      +0.205 ns
ECO rounds used                        2 of 4
Setup, slow, final                     +0.173 ns
Hold, fast and slow, final             +0.053, +0.209 ns
=====================================  ==============

The figures are the flow's. Sign-off's own figures for the layout are in
run grade_signoff_01.
