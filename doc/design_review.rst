==========================
Zeolite-SPOL Design Review
==========================

1 Review of the Plan
====================

The plan of Zeolite-SPOL was reviewed before design work by reviewers who had
no part in it and worked from the requirements and the plan alone. They
worked concrete cases through the data path, the budgets, the clock and power
plans and the floorplan, and reported only faults that they could show with a
failing case. Every finding was checked against the plan and the kit's views,
and the plan was changed as its fix states. The Zeolite-SPOL Specification
holds the result, and the sections named in the tables are those of the
specification unless the Zeolite-SPOL Interface is named.

Serious findings give wrong results or miss a target. Minor findings concern
a corner case or an understated figure. A row stays open until its test or
run passes.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 34 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Taking the top 18 bits of each Stokes sum drops 15 bits from I and Q
       but 16 from U and V. A source with X = Y = 2\ :sup:`14` gives
       U/I = 0.5 instead of 1.
     - Serious
     - Every word is bits [2W+1 : 2W-16] of its (2W+2)-bit sum, rounded and
       saturated to 18 bits (section 2.6).
     - test=review, with X = Y (U = I) and Y = 0 (Q = I) against the model.
       Passes in the bench run of the sign-off command at commit f227243.
   * - R2
     - A rejected first spectrum of an integration either leaves the drained
       total in the plane, which then merges with the next integration, or
       is never drained. At length 1 each rejected spectrum repeats the
       previous result.
     - Serious
     - The drain does not depend on acceptance. The first spectrum writes the
       new word or zero, and later spectra write old plus new or old. The
       length counts spectrum times, and the accepted count is latched at the
       boundary (section 2.7).
     - test=review in the final revision, a rejected first spectrum at
       lengths 1 and 4 and a rejected middle spectrum (cases rfi_frame0,
       rfi_length4, rfi_frame2). Passes in the final revision's bench run (configuration of the final revision, commit 3bc7220).
   * - R3
     - With a divider inside the block, reset release sets the phase of
       ``aclk``. In the wrong phase a fabric output has 7.692 ns against
       7.7 ns of input delay and 0.23 ns of uncertainty, a slack of
       -0.24 ns.
     - Serious
     - ``aclk`` enters on ``s_axi_aclk``, divided by the chip's clock
       generator, and is created in phase with ``clk``. The trees are
       balanced, and the ``aclk`` domain has its own scan chain (section 4.1).
     - Sign-off timing of the ``s_axi_*`` budgets and ``clk``/``aclk`` hold at
       both corners. Every testbench run drives ``s_axi_aclk`` as ``clk``
       divided by two in phase. The testbench part passes (commit f227243).
       Sign-off timing of the routed layout passes every ``s_axi_*`` budget
       and hold at all three corners, worst hold +0.069 ns; the mean
       ``aclk`` arrival is 0.23 ns after ``clk`` at the slow corner (run
       signoff_01).
   * - R4
     - Valid flags loaded only with a valid item never clear. During a drain a
       three-cycle gap presents one bin four times to a neighbour without
       backpressure, and a gated input register repeats a sample into each
       gap.
     - Serious
     - Valid and tag flags, the input registers and the result registers load
       every cycle and are not gated. ``result_valid`` is high only with a new
       word (section 2).
     - test=gaps, random gaps in acquisition, integration and drain, with
       words, tags and count equal to the run without gaps. Passes in the bench run of the sign-off command at commit f227243.
   * - R5
     - Utilization over the core less macros ignores the halos, which take
       about 0.70 mm2. An 8% drop on 52% gives 56.2%, over the final limit.
     - Serious
     - Utilization is cell area over standard-cell row area, with rows cut
       around macros and halos. The drop is budgeted at 7.5% of the base cell
       area and synthesized for a trial count before the freeze (section
       7.1).
     - Utilization script on base and final revision, and the trial synthesis
       of the patch. Base at placement 52.04% (commit b62ad91). The trial
       synthesis added 3.0% of cell area, and the placed final revision
       fills 53.67% of the same rows (run rfi_layout_r0).
   * - R6
     - In the first sketch the west half was 1,400 um wide, but two FFT delay
       macros side by side need 1,446 um. The west stack then needs 2,292 um
       of height against 1,850 um.
     - Serious
     - Columns of about 1,510 um (west) and 1,290 um (east), with 1,042 um and
       1,106 um of macro height (section 7.2).
     - Floorplan check and layout picture. The check passes on the placed
       design and fails on a copy with a rotated macro (commit b62ad91). The
       picture of the placed design is in the README.
   * - R7
     - The lower sideband reaches the IF conjugated, so its V has the wrong
       sign and its bins run downwards in sky frequency.
     - Minor
     - The lower sideband's V is formed with the opposite sign, and the
       specification states both (section 2.6).
     - test=review, a circularly polarized tone in each sideband gives the
       same V. Passes in the bench run of the sign-off command at commit f227243.
   * - R8
     - After a stop the data path still reads the window and calibration
       macros while draining, so an AXI4-Lite write could meet a data-path
       read on a single-port macro.
     - Minor
     - Coefficient writes and memory reads are carried out only in STOPPED
       (Zeolite-SPOL Interface, section 7.2).
     - test=control, writes and reads of both memories during a drain return
       SLVERR and leave the memory unchanged. Passes in the bench run of the sign-off command at commit f227243.
   * - R9
     - A frame position that jumps at sync can make the history read and
       write-back hit one two-port address in one cycle, which the macro does
       not handle.
     - Minor
     - Memory enables stay low and every address counter starts at
       acquisition (section 2.1).
     - The same-address assertion of the two-port wrapper, active in every
       run, with a misplaced sync in test=sync_late. Passes in the bench run of the sign-off command at commit f227243.
   * - R10
     - Without sync, or with samples halted mid-integration, a stop that waits
       for the end of the integration never completes, and every coefficient
       access is refused until reset.
     - Minor
     - A stop before spectrum 3 reaches the planes returns at once, and an
       abort ends any state without a drain (section 2.9).
     - test=control, a stop with no sync and an abort with samples halted
       mid-integration. Passes in the bench run of the sign-off command at commit f227243.
   * - R11
     - The 15-bit length field also holds 0 and 16,385 to 32,767, and 16,385
       spectra can overflow a Q plane.
     - Minor
     - Such writes return SLVERR and leave the register unchanged
       (Zeolite-SPOL Interface, section 6.2).
     - test=control, writes of 0, 16,385 and 32,767. Passes in the bench run of the sign-off command at commit f227243.
   * - R12
     - The plan took the SRAM address hold (0.85 ns slow, 0.34 ns fast) for
       the data and mask pins, which need 1.03 to 1.05 ns and 0.40 to 0.41 ns.
     - Minor
     - Two delay cells per data and mask pin, about 2,100 cells and
       0.035 mm2, counted in the area budget (section 6).
     - Sign-off hold at slow and fast. Passes with +0.291 ns at slow and
       +0.069 ns at fast over all endpoints, SRAM inputs included (run
       signoff_01).
   * - R13
     - The 512-word read margins were taken at the best table entry. At a
       0.107 ns clock slew, 5 fF and a 0.30 ns flip-flop setup they are
       0.23 ns and 0.37 ns, not 0.58 ns and 0.72 ns.
     - Minor
     - The read registers of all eight 512-word macros take a clock about
       0.3 ns late, charged to the paths they launch (section 6).
     - Placed and routed timing of the 512-word read paths at the slow
       corner. At placement, with ideal clocks and no late clock yet, the
       2P 512x32 reads have about +0.21 ns and the 1P 512x64 reads +0.35 ns
       (commit b62ad91). Routed and extracted, with the read registers
       clocked 0.22 to 0.34 ns after their macro, the worst setup path of the
       block is a history read at +0.210 ns (run signoff_01).

The reviewers also checked and found sound the reorder order and its in-place
schedule (largest read-ahead 254 items), the alternation of plane reads and
writes across gaps, the drain rate at length 1, the 32-bit plane width, the
pin counts and pitches, the port budgets and the one-cycle accumulation path.

2 Review of the Changes
=======================

The changes to the plan that followed, and the RFI rules of the final
revision, were reviewed in the same way. The cases below were settled in the
Zeolite-SPOL Specification.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 34 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - \(a)
     - Nulling the image with a gain ratio g between the mixer outputs needs
       C1 = j/g and C2 = jg. At g = 0.9 the magnitude of C1 is 1.11, which a
       coefficient format limited to 1 cannot hold.
     - Serious
     - C1 and C2 are Q2.14, from -2 to 2 - 2\ :sup:`-14`, which covers gain
       ratios between about 0.5 and 2 (section 2.5).
     - test=review, C1 = j/0.9 and C2 = 0.9j with a gain-imbalanced tone,
       against the model, at g = 0.9 and g = 1.1. Passes in the bench run of the sign-off command at commit f227243.
   * - \(b)
     - A flagged window in frame f that rejects only spectrum f lets its
       samples into spectra f+1 to f+3, where they pass through the middle
       taps of the window, which carry most of the weight.
     - Serious
     - A flagged window in frame f, on any stream, rejects spectra f to f+3
       (section 9.3).
     - test=review in the final revision, a flagged window in each of the
       four streams and in frames 0 to 3, with the ACCEPTED count (cases
       rfi_frame0 to rfi_frame3). Passes in the final revision's bench run (configuration of the final revision, commit 3bc7220).
   * - \(c)
     - If the first integration began at the first accepted spectrum, a
       rejected spectrum 3 would move every later boundary, and a stop
       before the first accepted spectrum would return at once after spectrum
       times had already been counted. Results would then cover a number of
       spectrum times that depends on blanking.
     - Minor
     - The first integration begins at spectrum 3 whether or not it is
       accepted, and the immediate stop uses the same point (sections 2.7 and
       2.9).
     - test=control, a stop before spectrum 3 reaches the planes returns at
       once, and a stop during an integration completes and drains it.
       Passes in the bench run of the sign-off command at commit f227243.
       A rejected spectrum 3, with the stop just after it, passes in the
       final revision's bench (cases rfi_frame0 and rfi_length4, commit
       3bc7220).
   * - \(d)
     - A running average that only unflagged windows update never follows a
       lasting step in power. Every later window is flagged, and no spectrum
       is accepted again until the next start.
     - Serious
     - An exponential average over 64 windows, started from the first window
       after acquisition and updated by every window, with a flagged window's
       contribution clipped to the threshold. A lasting step clears within a
       stated bound of windows (section 9.2).
     - test=review in the final revision, a 10 dB step held until the
       flagging ends, with the number of flagged windows within the bound
       (case rfi_step: 40 windows flagged against a bound of 78). Passes in the final revision's bench run (configuration of the final revision, commit 3bc7220).

3 Review of the Implementation
==============================

The layout, the constraints, the flow and the run records of both
revisions were reviewed at commit 0bf12ce, when both had given SIGNOFF
PASS. The findings below were each traced to a cause in the flow, and the
runs named in the last column cover the fix. Serious findings put a margin
or a sign-off figure in doubt. Minor findings concern the records or a
check that could not fail. Items I10 and I11 were found in the layout,
constraints and hand-off of release 1.0 at commit c276b7e, and release 1.1
cures them without a change to the base layers.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 34 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - I1
     - The frozen outline was a fact of the records, not a goal that
       sign-off holds.
     - Minor
     - The locked limits hold it as a goal (die area at most
       6,553,155 um2), included by both configurations.
     - The goals check of runs signoff_03 and rfi_signoff_02.
   * - I2
     - The final revision's worst setup path read +0.290 ns in the flow and
       +0.063 ns at sign-off, so every repair worked on figures up to
       0.23 ns too good.
     - Serious
     - Wire values fitted to the extraction for each corner, routed stages
       extracted in OpenROAD with sign-off's corner scaling, and a
       comparison of the 20 worst setup and hold endpoints that fails beyond
       30 ps.
     - Run correlation_01: on the same layouts, the largest difference fell
       from 0.23 ns to under 1 ps.
   * - I3
     - The final revision's clk tree had 19 levels against 13 and reached
       the registers 0.68 ns later, which costs setup and hold under 5% OCV.
     - Serious
     - Trees priced with the fitted wire values and built to a clock-edge
       limit of 0.20 ns. The read registers of the 512-word SRAMs keep
       0.30 ns after their macro's clock.
     - Run clock_tree_01: 13 levels in both trees, the final revision's
       latency 0.09 ns under the base's at slow.
   * - I4
     - The final revision closed with +0.063 ns of setup, against +0.210 ns
       in the base.
     - Serious
     - Items I2 and I3, and repair to a setup margin of 0.1 ns.
     - Runs signoff_03 and rfi_signoff_02: +0.386 ns in the final revision
       against +0.302 ns in the base, hold +0.127 and +0.089 ns at fast.
   * - I5
     - ``make signoff`` covered the base alone, and the final revision was
       laid out from a second run of the floorplan scripts.
     - Minor
     - ``make signoff`` signs off both revisions and fails if either fails.
       The final revision starts from a floorplan DEF written from the
       base's gridded database, and its frozen checks compare with that
       file, the grid included.
     - Run signoff_03, from a clean checkout. The frozen check fails on a
       moved macro, swapped pins and a moved supply stripe.
   * - I6
     - The clock-slew script could never fail, because no SDC limited
       clock-path slew.
     - Minor
     - A limit of 0.20 ns at slow, derived in section 4.4 of the
       specification and set in both modes' SDC. The trees are built to
       it, the ECO buffers any clock net that still has a pin over
       0.19 ns, and the script holds it at every corner and mode.
     - ``make check-clock-slew`` in runs signoff_03 and rfi_signoff_02;
       ``make check-clock-slew-bad`` fails at half the limit.
   * - I7
     - By the router's repair, coupling could take five SRAM inputs over
       their slew aim and move a reset-tree net by 0.65 of the supply, and
       no check judges noise.
     - Serious
     - Reset trees of ``sg13g2_buf_8``, their weak repeaters upsized, long
       nets given repeaters and every tree net double spacing. SRAM inputs
       driven from far or by a smallest gate take a buffer beside the pin.
     - Run layout_r6 gives the router's figures before and after. What
       remains is listed in the README.
   * - I8
     - Three control mutants survived, argued equivalent or out of reach.
     - Minor
     - A proof that runs for each survivor that is equivalent: the mutated
       unit against the original, each with a sibling mutation that must
       fail (``make formal``, in CI).
     - Run mutants_01: five of the six survivors of each revision proved
       equivalent under the inputs that the block can receive. Mutant 103
       (104 in the final revision) stays open: no test reached an output
       difference and its proof holds only outside a one-cycle stop.
   * - I9
     - The hold cells were counted but not broken down, so no recovery of
       area or power could be planned.
     - Minor
     - A script that classes each hold cell by the endpoints it serves and
       gives each class's hold requirement.
     - Run hold_cells_01.
   * - I10
     - Reset-tree nets open to coupling by the router's estimate: 0.66 of
       the supply in the base (two nets) and 0.69 in the final revision
       (one net), each a ``sg13g2_buf_8`` net of over a millimetre with
       hundreds of microns on Metal1 beside the cells' pins. A glitch
       there resets registers in mid-integration.
     - Serious
     - Release 1.1, metal only: every reset-tree net over 150 um (168 and
       179 nets) rewired on Metal3 to Metal5 at triple spacing, with cells,
       fill and netlist unchanged. One net of each revision stays flagged
       (0.63 and 0.67); a ``sg13g2_buf_16`` driver cures each by the
       estimate, a base-layer change.
     - Run metal_eco_01 (diagnosis, eight settings, figures before and
       after) and the frozen check of runs signoff_04 and rfi_signoff_03.
   * - I11
     - The ``shift`` mode held ``scan_en`` at 1, so neither the
       scan-enable tree nor the capture cycle was timed, and the hand-off
       Liberty had no arcs on ``scan_en``.
     - Serious
     - Release 1.1's own shift constraints leave ``scan_en`` free under
       its 40% port budget with ``test_mode`` at 1, so shift, capture and
       the tree are timed together at 20 MHz. Release 1.0's constraints
       are unchanged.
     - Run shift_capture_01 on the 1.0 layouts (nothing fails), the shift
       mode of runs signoff_04 and rfi_signoff_03, and the shift models
       of run views_03 with ``scan_en`` arcs.

4 Review of Release 1.1
=======================

What landed for release 1.1 was reviewed at commit b59a935: the records,
the README, the ECO configurations, the shift-capture constraints and the
layout picture. The four items below are taken up by release 1.2, a
re-layout of both revisions from the same synthesis in the frozen
floorplan (run recover_01).

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 34 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The layouts held 4,567 and 4,292 hold cells (42,248 and
       38,846 um2), half of them on scan links and a third of the area on
       SRAM inputs, each switching with its data, and the repair added a
       margin of 0.1 ns at every stage.
     - Minor
     - SRAM clock pins tapped higher up the tree, 0.40 ns ahead of the
       registers at fast, so the macros' hold is covered in skew; chains
       restitched in the order of the clock tree; hold margins of 0.03 ns
       before extraction and 0.01 ns after it, from the drift measured
       between the stages.
     - Run recover_01 (diagnosis, trials, drift); the hold-cell reports of
       runs signoff_06 and rfi_signoff_05 (as in signoff_05 and
       rfi_signoff_04) against the targets of at most 21,124 and
       19,423 um2.
   * - R2
     - Both clock trees had 13 levels and 2.2 to 2.4 ns of latency, and
       took 15.8 and 16.1 mW, a sixth of the power.
     - Minor
     - Leaves of ``sg13g2_buf_2`` where the slew aim allows, no late read
       clock (the SRAM taps give the read paths their time), post-route
       power recovery down to a setup floor of 0.15 ns. Register power
       (42%) was put down to clock gating; H1 in section 5 finds the
       gates already closed in every idle cycle.
     - Runs signoff_06 and rfi_signoff_05 (power check and levels; not
       met, 3.0% and 0.9%) against the 5% target; run recover_01 for the
       three attempts and what limits the figure.
   * - R3
     - The router's estimate still flagged one reset-tree net in each
       revision, each a ``sg13g2_buf_8`` over a millimetre, and the tree
       walk that keeps the reset trees from repair missed the base's root.
     - Serious
     - The walk starts at the root and runs again after the repeaters;
       buf_16 drivers, splits and repeaters on long kept nets at
       placement; in the ECO, buf_16 repeaters along the routed path of
       each kept net whose path to its farthest load is over 700 um,
       placed in rows only (run recover_02), in every round until none is
       left.
     - The noise estimate of runs signoff_06 and rfi_signoff_05 (no net
       flagged in either), which must fail on the release 1.1 layouts;
       run signoff_05, at commit ab5cd7c with one halfway repeater, left
       two nets of the base flagged.
   * - R4
     - The release runs of 1.1 reported the lock check as not applicable,
       since no locked files stood beside the checkout where they ran.
     - Minor
     - The record and release runs of 1.2, and the rebuild of 1.1, run in
       a clean checkout with the locked files beside it; the testbench
       files equal the locked copies.
     - Runs signoff_06, rfi_signoff_05, release_04 and rfi_release_04
       (lock check applied), as runs signoff_05, rfi_signoff_04,
       release_03 and rfi_release_03 before them, and the 1.1 rebuilds of
       runs signoff_05 and signoff_06.

5 Review of Release 1.2 and the 150 MHz Grade
=============================================

What landed for release 1.2 was read at commit cde107e (the README, runs
recover_01, recover_02 and signoff_06, and the picture), and the plan's
section on the 150 MHz grade was reviewed in the same way as the plan. The
H items come from the first reading, the S items from the second. The
grade is laid out from the final revision's netlist in the final
revision's release 1.2 footprint (run grade_trial_01).

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 34 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - The registers' 40.1 mW over about 11,500 flops is the full-rate
       power of a scan flop's clock pin, so the clock gates would be open
       in nearly every cycle, and gating by item valid would save nothing.
     - Minor
     - None needed: the 116 gates are open in 0.6% to 36.9% of the
       cycles, most exactly while items flow (35.5% of the workload), and
       the per-flop figure comes from data and from the clock pin's
       energy as the power check books it. The README no longer says that
       gating in the RTL would cut the registers' power.
     - Run power_diagnosis_01 (``scripts/clock_gate_activity.py`` on the
       activity of run rfi_signoff_05).
   * - H2
     - The base's ECO of release 1.2 met its targets only in its fourth
       and last round, which leaves no room for a later change.
     - Minor
     - The grade's ECO is held to the same rule: it must end with a
       round to spare, or its limit is raised with the reason. The base's
       1.2 layout is kept as released.
     - Run grade_signoff_01: the grade's ECO ended in round 2 of 4, after
       attempts that took all four rounds (run grade_trial_01).
   * - H3
     - The channels between the SRAM columns, about 95 um wide, have no
       placement rows, so a long net in them cannot be buffered.
     - Minor
     - Repeaters of the reset nets (run recover_02) and of the grade's
       SRAM clock taps are placed in rows and legalized there; a net that
       must climb a channel is cut below and above it.
     - Runs recover_02 and grade_signoff_01 (clock-edge limit at every
       corner and mode).
   * - H4
     - The macros' 20.6 mW is far below the kit's Liberty: one 2P 512x32
       read and written every cycle at 130 MHz draws 10.2 mW.
     - Serious
     - The power check charges each SRAM access at p x p of the enables'
       high time. The access rates of the workload and the Liberty's
       energies give 54.7 mW for the 22 macros at 130 MHz (128.1 mW for
       the final revision, against 93.9 mW). ``scripts/macro_power.py``
       stands in for the macro figure, and the check's figure is listed
       as pending with a ``tool:`` reason. README and integration notes
       carry the corrected figures.
     - Run power_diagnosis_01 (the check's 1.3498 mW for one history
       macro reproduced from p x p, 3.610 mW from p).
   * - S1
     - Every added register is a 63.5 um2 scan flop; the plan's 1,500
       registers take 2.8 points of utilization, which gives 56.5% from
       the measured 53.67%.
     - Serious
     - Cuts chosen from placed timing at 6.666 ns. The trial failed no
       logic path but the filter bank's pair sums (-0.035 ns) after the
       tree, and synthesis at 6.666 ns took 55.96% without placing
       better, so no register was added: the grade's netlist is the final
       revision's, at 53.67%.
     - Run grade_trial_01 (trial placement, trial synthesis, failing
       paths by unit and depth); floorplan check of run
       grade_signoff_01.
   * - S2
     - Macro power below the kit's access energy (H4); the plan's 110 mW
       scales the wrong figure.
     - Serious
     - As H4. The grade's power is reported with the macros taken from
       their access rates.
     - Runs power_diagnosis_01 and grade_signoff_01.
   * - S3
     - The testbench runs at 7.692 ns unless told otherwise, and the power
       check needs the workload within 1% of 6.666 ns.
     - Minor
     - The grade's design file gives ``clk`` 6.666 ns, which the sign-off
       command passes to every bench run as ``+period_ns``.
     - Design and bench checks of ``signoff/spol_150.toml`` ("period_ns
       is 6.666; the runs applied 6.666 ns"); the grade's power check.
   * - S4
     - With a read register setup of 0.34 ns and 5% derate on the
       divergent clock paths, a lead of 1.2 ns leaves under 0.3 ns for a
       register tree deeper than 1.16 ns.
     - Minor
     - The offset is split. The macros are tapped about 1.0 ns ahead of
       the registers' mean (0.65 to 1.08 ns at slow), and their read
       registers clock 1.2 ns or more after their macro through the late
       chain of release 1.0, grown by up to three buffers. A lead of
       1.5 ns from the tree needed nets near its top, and the repeaters
       from there crossed macro stacks without rows, which broke the
       clock-edge limit (run grade_trial_01).
     - Read slack of all eight 512-word macros at slow in run
       grade_signoff_01.

6 Review of Release 1.3 and of the Stream Mask ECO
==================================================

What landed for release 1.3 was read at commit a3beec6 (the README, runs
grade_trial_01, grade_signoff_01, power_diagnosis_01 and signoff_07, the
pending list, the configurations and the grade's picture), and the plan's
section on the stream mask was reviewed in the same way as the plan. The K
items come from the reading, the M items from the review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 34 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - Every power figure handed over is taken over the whole workload,
       which loads memories over AXI4-Lite for 63% of its window, so the
       power of the mission mode, a sustained stream, is not measured and
       the static drop is checked at a third of it.
     - Serious
     - The ECO configurations take power and drop over the stream window
       (``power.from_ns`` and ``power.to_ns`` name the workload run's
       ``stream_start_ns`` and ``stream_end_ns``), the base's release 1.2
       layout is measured over the same window, and the macro estimate
       runs on it too. README and integration notes give the stream
       figures, with the whole workload beside them.
     - Runs stream_power_01, mask_signoff_01 and mask_signoff_150_01.
   * - K2
     - CI took 61 minutes against an aim of 30, its steps one after
       another at 8 threads on a 15-core machine.
     - Minor
     - The steps run side by side at pinned thread counts (at most 15
       threads), with one full-size flow and the bench, coverage and
       mutants of each shipped RTL.
     - Run ci_01.
   * - M1
     - About 150 spare flops with clock and scan pins tied fail the
       floorplan and scan check (scan input from a tie cell, not on a
       chain) and the scan-shift trace.
     - Serious
     - Both checks tell a spare flop (spare name, clock and scan enable
       tied, output unloaded) from a functional flop off its chain, count
       spares apart, and still fail any other flop off a chain.
     - Runs mask_signoff_01 and mask_signoff_150_01 (152 spares counted
       apart on each), with must-fail copies with one functional flop off
       its chain.
   * - M2
     - Copying the changed cones sweeps start cells, which the frozen
       placement item counts as removed, and the ECO stage of release 1.2
       runs power recovery and upsizing, which resize and may move start
       cells.
     - Serious
     - Power recovery off; start cells dont_touch and locked through
       repair, so that none is resized or moved; the clock-edge step
       looks only at the leaves of the new registers. Swept cells, new
       registers and spare flops are listed under ``except`` from the
       ECO's own list of changes, which make compares with the
       configuration before each run.
     - Runs mask_eco_01 and mask_signoff_01 (frozen check, and its
       must-fail copy with one unlisted start cell moved by one site).
   * - M3
     - Release 1.2 ignores bits [4:1] on write, so software that enables
       blanking with an all-ones word masks every stream in release 1.4,
       and ``ID`` cannot tell the two apart.
     - Minor
     - ``ID`` becomes 0x53504C03, and the interface states the new bits
       and what software for the 1.2 map must write.
     - Run mask_bench_01 (``ID`` read, all ones read back as 0x1F, all
       streams masked with ``ACCEPTED`` equal to L).
   * - M4
     - Masking only the frame flag and the current rejection lets a masked
       stream's frame-end window reject spectra f+1 to f+3 through the
       earlier-frame flags.
     - Minor
     - One masked flag in all three uses.
     - Run mask_bench_01 (case ``mask_frame_end``: only window 7 of
       stream 3 flagged in frame f, spectra f to f+3 accepted).
   * - M5
     - The floorplan check of an ECO reads the start's floorplan and would
       print 53.67% whatever is added; one point of the rows is 0.0294
       mm2.
     - Minor
     - The ECO's utilization is the start's cells plus the added less the
       removed, over the same 2,944,543 um2 of rows.
     - Runs mask_signoff_01 and mask_signoff_150_01 (54.48% and 54.50%),
       with a must-fail copy one point over 56%.
   * - M6
     - Four flops added to the nearest chains could leave 794 against 791.
     - Minor
     - Shortest ``clk`` chains first, then the nearest; the scan trace
       fails when the ``clk`` chains differ by more than one flop.
     - Run mask_eco_01 (14 chains of 792 and one of 793 in each layout),
       with a must-fail copy with one flop moved between chains.

7 Review of Release 1.4 and of the Status Bit ECO
=================================================

What landed for release 1.4 was read at commit 022740b (the README, runs
mask_eco_01, mask_signoff_01, release_06, stream_power_01 and
mask_bench_01, the pending list, the configurations and the picture), and
the plan's section on the status bits was reviewed in the same way as the
plan. The N items come from the reading, the P items from the review of
the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 34 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - Of about 1,700 leaf buffers only 149 (final revision) and 195
       (grade) are plain. A spare flop on the detector's gated clock gets no
       edge while the block is stopped, so START cannot clear its bit, and
       in the grade an SRAM tap or early branch moves its clock by up to
       1.1 ns.
     - Serious
     - The clock comes from the nearest leaf reached from the port by
       buffers alone, with no clock gate, SRAM tap, repeater or late read
       clock on the way, with room under the fanout limit, a start edge
       under 0.17 ns and fast hold of at least 0.08 ns at its sinks.
     - Run flag_eco_01 (149 plain leaves of 1,714; the four leaves taken),
       and the equivalence and clock-edge checks of release_07.
   * - P2
     - The reset trees are built in groups of eight, the fanout limit, and
       a spare buffer cannot drive a reset branch.
     - Serious
     - The reset comes from a leaf of the register block's reset tree with
       fewer than eight loads, within 150 um, as a condition of the choice
       of the spare flop.
     - Run flag_eco_01 (added spans 7.6 to 95.6 um), and the electrical
       check and noise estimate of release_07.
   * - P3
     - Moving the far mask registers out of their chains leaves 791 where
       no spare flop can reach, a spread of two.
     - Serious
     - The mask registers stay. Used spare flops join the shortest chains
       with a member within 300 um; the scan checks count a used spare
       flop as a functional flop that must be on its chain.
     - Run flag_eco_01 (chains of 792 and 793), and the scan trace of
       release_07 with a must-fail copy that takes a used spare flop off
       its chain.
   * - P4
     - The testbench sets ``ID`` to 0x53504C03 and compares ``STATUS``
       through bits [6:0], and no case file can state bits [11:8].
     - Serious
     - A testbench patch of its own sets the new ``ID``, widens the
       compare to bits [11:8] and reads each case's expected bits from a
       new file that the model's generator writes.
     - Run flag_bench_01 (cases ``flag_*`` on the RTL), and the gate-level
       runs of release_07 on both netlists.
   * - P5
     - An ABORT in the last window of a run, followed at once by START,
       delivers stream 3's flag in the new run's ACQUIRE and sets bit 11.
     - Serious
     - The bits are set only while ``STATUS.acquired`` is 1.
     - Run flag_bench_01 (case ``flag_abort``).
   * - P6
     - North-south nets cross the macro field only in the channel near
       x = 700 um or east of x = 1,440 um, with 700 um or more unbuffered.
     - Minor
     - Both sides of the status registers were routed and timed on the
       frozen base before the choice; the register block's side needs the
       early detector outputs to cross, the detector's side the late start
       term.
     - Run flag_eco_01, section 3 (-1.532 ns beside the detector, +0.008
       ns beside the register block).
   * - P7
     - The final revision has +0.058 ns, and release 1.4's reroute cost a
       start-cell path 0.128 ns.
     - Minor
     - After each round the start nets that the router moved are listed
       with their slack at the start and after; one on a path within 0.15
       ns that lost slack is routed again on Metal4 and Metal5.
     - Run flag_eco_01, section 4 (45 moved, none within 0.25 ns at the
       start, worst setup 0.583 ns and hold 0.164 ns after).
   * - P8
     - An added sink delays the leaf's other sinks while fast hold has
       +0.052 ns.
     - Minor
     - The leaf's fast hold slack is part of the choice (at least 0.08 ns).
     - Run flag_eco_01 (leaves with 0.163 to 0.209 ns), and hold at fast
       of release_07.
   * - N1
     - ``make signoff`` of release 1.4 never passed as one run.
     - Serious
     - The target runs the sign-off commands one at a time.
     - Run signoff_08 (release 1.4 as one run), and release_07 (release
       1.5 as one run).
   * - N2
     - The final revision lost 0.124 ns of setup on a path of start cells
       alone, because the router moved its wires beside 1,504 rerouted
       nets.
     - Serious
     - P7's rule, and a metal change that touches 159 nets.
     - Run flag_eco_01 (functional setup +0.055 ns against +0.058 ns at
       the start).
   * - N3
     - Two mask registers per layout have scan links of 1.0 to 1.7 mm.
     - Minor
     - None in release 1.5: their link buffers are start cells that a
       metal change cannot remove. Listed in the README until a
       re-layout.
     - README, open items.
   * - N4
     - The README is 24,000 characters and carries five releases.
     - Minor
     - The README holds release 1.5 alone; earlier releases are in the
       release history.
     - ``doc/release_history.rst``.

8 Faults of Release 1.5
=======================

Three faults of the release 1.5 RTL were found in the base revision, the
final revision and its grade. The first two were seen at the ports, and the
third follows from the reset paths of the coefficient memories, which no
zero-delay simulation shows. Release 1.6 mends each in the base RTL and in
the final revision's patches, and lays out all three designs again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - ABORT at count 5 of an integration of length 6 reads ``STATUS`` =
       0x00000000, although the spectra count is kept when the block
       stops (Interface, section 6.2).
     - Serious
     - The halt that ABORT shares with the immediate STOP no longer clears
       the count; START still does.
     - Extra bench ``spol_stop_tb``, run ``+test=count`` (fails on the
       release 1.5 RTL); run relayout_01.
   * - F2
     - Saturating input, ABORT 0 to 10 items into frame 3 and START 0 to 6
       ``aclk`` cycles after its response: after four frames of zeros
       ``STATUS`` reads 0x00000035, with both overflow bits set.
     - Serious
     - The overflow bits take the FFT's reports only in RUN and DRAIN, as
       the flagged bits do. The FFT ignores the items in flight after its
       restart at acquisition.
     - Extra bench ``spol_stop_tb``, runs ``+test=overflow`` with seeds 1
       to 3, all 77 pairs (each fails on the release 1.5 RTL); run
       relayout_01.
   * - F3
     - A reset within the macro's setup time before the edge of a window
       or calibration write clears ``access_word``, ``access_strobe`` and
       ``access_wdata`` bit by bit while ``A_MEN`` and ``A_WEN`` are high,
       so another word can take zeros or part of the data.
     - Serious
     - The address, data and strobe registers have no reset; a reset drops
       only the access valids and the write enable.
     - ``scripts/macro_reset.py`` on the synthesized and layout netlists of
       each configuration (fails on the release 1.5 netlist with 46
       registers); run relayout_01.
   * - F4
     - The ECOs of releases 1.1 to 1.5 worked on layouts of the release
       1.5 RTL, which the mended RTL changes.
     - Minor
     - All three designs are laid out again from their RTL in the base's
       floorplan DEF, which is unchanged byte for byte; the ECO scripts
       stay in the tree and run at commit d23b55f.
     - Frozen checks of every configuration against that DEF; run
       signoff_09.
   * - F5
     - The mended base netlist synthesizes 1.7% smaller and fills 51.25%
       of the rows that were sized at RTL freeze for 52% +- 0.5.
     - Minor
     - None: the outline is frozen, and the final revision's 56% limit
       holds. Listed as open in ``signoff/pending``.
     - Runs ci_02 and signoff_09 (floorplan check reports it as OPEN).
