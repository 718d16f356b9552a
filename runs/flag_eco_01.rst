.. ---------------------------------------------------------------------------
.. flag_eco_01.rst    Status bit ECO of both release 1.4 layouts
.. ---------------------------------------------------------------------------

Status Bit ECO of Both Release 1.4 Layouts (flag_eco_01)
========================================================

The status bits were added to the final revision's and the 150 MHz
grade's release 1.4 layouts in the working tree, at 6 threads, between
commits 3a817bd and 2bddc7f. The final revision took them as a metal-only
ECO from the spare cells (``make flag-eco-rfi``, ``flow/flag_eco.tcl``).
No metal-only attempt closed at the grade's 6.666 ns, so the grade took
them by the placement-frozen method of release 1.4 (``make flag-eco-grade``,
``flow/flag_frozen.tcl``). Timing figures in sections 1 to 4 are the
flow's, with ``scan_en`` free (start: +0.027 ns for the final revision,
+0.109 ns for the grade), and the functional ones of the extraction that
follows (``final/extracted_timing.log``), with ``scan_en`` held low.

1 Difference
------------

The patched RTL is synthesized with the final revision's script
(``make flag-synth``; 96,411 cells). A full synthesis restructures the
read data multiplexer of ``u_ctrl``, so a structural comparison of the
changed registers' cones found 136 gates of the new netlist without a
start net (279 spare gates once mapped). ``scripts/eco_spares.py``
therefore works on functions. Both netlists are simulated on 65,536
random patterns with equal leaf values, and the solver adds patterns
under which each changed register's next state differs, so that rare
address decodes are exercised. A new net that equals a start net or its
complement, proved by the solver, is reused.

A changed register is then patched inside its start cone: at a net ``m``
whose loads lead to this register alone, ``m`` becomes ``m | T`` or
``m & T``, where ``T`` is a start net, its complement, or its AND with a
new status register. Each candidate is found by simulation against the
cofactors of the cone and proved before it is used, and the one with the
best estimated slack is taken from the start layout's setup slack and
arrival of ``m`` and ``T`` (``flow/flag_timing.tcl``), with 0.6 ns for each
spare gate and its wire. The seven registers of the final revision:

===================  ================  ===========  ==============================  ==========
Register             Net ``m``         Slack of m   Patch                           Estimate
===================  ================  ===========  ==============================  ==========
response_rdata[0]    eco_mask__001594_ 2.575 ns     m & _002108_                    1.375 ns
response_rdata[1]    eco_mask__028952_ 4.171 ns     m | _019285_                    2.971 ns
response_rdata[2]    eco_mask__029017_ 4.061 ns     m | _019285_                    2.861 ns
response_rdata[8]    _029331_          4.143 ns     m | (_019314_ & flagged[0])     2.710 ns
response_rdata[9]    _002149_          3.349 ns     m & !(_002114_ & flagged[1])    2.012 ns
response_rdata[10]   _019291_          3.419 ns     m & !(_019314_ & flagged[2])    1.896 ns
response_rdata[11]   _019294_          3.409 ns     m & !(_019314_ & flagged[3])    1.892 ns
===================  ================  ===========  ==============================  ==========

The four status registers take the new netlist's cones, with the
detector's decision, the state decode and the start term reused. In all,
38 spare gates (9 inverters, 23 NAND2, 6 NOR2) and 4 spare flops. A patch
at the register's own D pin, as first tried, failed by 1.87 ns on
``response_rdata[2]``, whose D net had 0.147 ns of slack at the start
(attempt 2 in section 5).

2 Spare cells of the final revision
-----------------------------------

The spare flops stand beside the register block, as the trial route
chose (section 3). Each takes the nearest free spare flop from the read
data registers at which all four control nets are legal:

=====================  ===============  =======================================  ================  ========================
Register               Spare flop       Clock leaf (sinks, edge, fast hold)      Reset leaf        Chain (length), link
=====================  ===============  =======================================  ================  ========================
stream_flagged[0]      spare_103_flop   clknet_leaf_120 (8, 0.052, 0.209 ns)     net21558          scan_in[10] (793), 116 um
stream_flagged[1]      spare_097_flop   clknet_leaf_231 (8, 0.104, 0.163 ns)     reset_tree_0_41   scan_in[14] (793), 10 um
stream_flagged[2]      spare_098_flop   clknet_leaf_239 (8, 0.128, 0.175 ns)     reset_tree_0_24   scan_in[6] (793), 7 um
stream_flagged[3]      spare_085_flop   clknet_leaf_116 (5, 0.109, 0.191 ns)     reset_tree_0_24   scan_in[7] (793), 181 um
=====================  ===============  =======================================  ================  ========================

The clock leaves are plain: reached from the port by buffers alone, with
no clock gate, SRAM tap, repeater or late read clock, each with room under
the fanout limit of 8, a start edge under 0.17 ns and a fast hold slack
of at least 0.08 ns at its sinks (149 of 1,714 leaves qualify). The reset
leaves feed register block resets and had fewer than eight loads; the
scan enable nets had room. The chains are the shortest (792) with a
member within 300 um, and end at 10 of 792 and 5 of 793, within one
flop. The two mask registers with long links stay where release 1.4 put
them.

Start nets at the fanout limit (``u_ctrl.state[1]`` and ``_019314_``) hand
their load with the most setup slack to a spare buffer (6.19 and 3.37 ns
of slack), and a start net more than 120 um from the gate that taps it
takes the signal through a spare buffer beside it. ECO nets with a run
over 300 um take spare buffers, five of them. The spares are assigned to
the median of their neighbours and improved by a local search of moves
and swaps that counts wire round the macros, since vertical runs cross
the macro field only in the channel near x = 755 um or east of 1,460 um.

The spare use report (``scripts/spare_use.py``) lists 66 cells taken in 26
groups and no start gate left without loads. The reach after the ECO, the
largest distance from a row site to the nearest untaken spare::

    sg13g2_buf_1              128  586.3 um at (904.08, 1305.99) um
    sg13g2_inv_1              295  374.3 um at (784.56, 1317.33) um
    sg13g2_mux2_1             152  166.1 um at (1242.96, 1869.21) um
    sg13g2_nand2_1            281  567.3 um at (803.76, 1362.69) um
    sg13g2_nor2_1             298  245.3 um at (10.32, 315.63) um
    sg13g2_sdfrbpq_1          148  382.9 um at (806.16, 1328.67) um
    whole groups              126  671.2 um at (674.16, 1317.33) um

The register block has used the spares around it: a next change there
has NAND2 and buffers within about 570 um, and whole groups within 670 um.

3 Side of the status registers
------------------------------

The same script was run with the registers beside the detector
(``FLAG_ECO_SIDE=detector``, anchor at 159, 205 um) and beside the read
data registers (anchor at 752, 1,383 um):

==========================  =======================  ======================
Side                        Round 1 setup            Worst path
==========================  =======================  ======================
Detector                    -1.532 ns                status select into
                                                     response_rdata[8]
Register block              +0.008 ns                none failing
==========================  =======================  ======================

Beside the detector, the start term (arriving at 5.87 ns), the state
decode and the four flag outputs cross the macro field, six nets; beside
the register block, only the detector's flag, valid and stream decode
cross, from registers that are early (3.4 ns).

4 Results
---------

=========================================  =====================  =====================
Figure                                     Final revision         150 MHz grade
=========================================  =====================  =====================
Method                                     metal only, spares     placement frozen
Cells added, removed, resized, moved       0, 0, 0, 0             392, 81, 0, 0
Nets rerouted (flow)                       159                    1,050
Repair rounds used                         1 of 6                 2 of 4
Flow setup, start and end                  +0.027, +0.008 ns      +0.109, +0.093 ns
Functional setup at slow                   +0.055 ns              +0.157 ns
Functional hold at fast and slow           +0.052, +0.198 ns      +0.053, +0.209 ns
Electrical violations, clock pins >0.19    0, 0                   0, 0
Antenna nets                               0                      0
=========================================  =====================  =====================

The router moved 45 start nets of the final revision beside the new
ones (``flag_eco/moved_nets.txt``). None lay on a path within 0.25 ns of
its limit at the start, and after the ECO the worst setup slack through
them is 0.583 ns and the worst hold slack 0.164 ns, so no neighbour needed
another layer. The grade's ECO copies the cones of the same eleven
registers from the new netlist (``scripts/eco_cones.py``, 165 gates), puts
the four status registers on one plain clk leaf (``clknet_leaf_108``) and
moves one load of ``u_rfi.decision_valid``, whose buffer tree had no room,
behind a new buffer with it (4.49 ns of setup slack). No spare cell of the
grade is taken.

5 Attempts
----------

Final revision, each run on the same difference unless stated:

=======  ==========================================================  ==============
Attempt  Change                                                      Round 1 setup
=======  ==========================================================  ==============
1        patch at each D pin, gates at the mean of their neighbours  -1.917 ns,
                                                                     9 slew misses
2        medians, start taps through buffers, repeaters before       -1.870 ns
         routing
3        repair rounds route failing ECO nets on Metal4 and Metal5   -1.86 to -3.63
4        local search of spare places                                -1.238 ns
5        patches inside the cones (section 1)                        -0.040 ns
6        arrival-weighted places                                     -0.369 ns
7        moves only, no swaps                                        -0.204 ns
8        spare gates on failing paths moved in the rounds            -0.204 to -1.600
9        attempt 5 with one tap buffer per group of loads            +0.008 ns
=======  ==========================================================  ==============

Attempt 3 routed the ECO's own nets on Metal4 and Metal5, which detour
round the macros, and attempt 8 moved a gate for one path at the cost of
another; both grew worse in every round. Attempt 5 failed on the start
term's tap buffer, which drove four status registers 600 um apart with a
1.1 ns edge; attempt 9 gives each group of loads its own tap.

150 MHz grade, metal only, with the script of attempt 9 and the grade's
own difference (the same seven patch points):

=======  ==========================================================  ==============
Attempt  Change                                                      Flow setup
=======  ==========================================================  ==============
G1       as the final revision (``make flag-metal-grade``)           -0.659 ns
G2       registers nearer the anchor (clock reach 85 um), taps up    -0.387 ns
         to 250 um
G3       clock reach 85 um alone                                     -1.338 ns
G4       spare MUX2 as buffers for taps and repeaters, taps within   -2.727 ns
         60 um
=======  ==========================================================  ==============

Each failed on the status select (``_019314_``, arriving at 7.0 ns where
the grade's read data registers need their data by 8.1 ns), the start
term, or the flag path from the detector: the grade leaves about 1.1 ns
for the tap, two spare gates of the smallest drive and their wires, and
the register block's spare groups are 150 to 300 um apart. G2 also eroded
two start paths by 0.45 ns through the longer taps. The grade therefore
takes the placement-frozen ECO of section 4, and release 1.5 is not
metal-only for the grade.

6 Not run
---------

The trials of section 3 and the grade's attempts G2 to G4 ran as direct
script runs in scratch folders, which were not kept; their logs' figures
are quoted above. A detector-side trial of the grade was not run.
