============================
Zeolite-SPOL Release History
============================

1 Design
========

Zeolite-SPOL is the full-Stokes, sideband-separating spectropolarimeter of
one receiver beam, delivered as one flat block named ``spol`` in IHP SG13G2
with 22 SRAM macros. The base revision and the final revision with RFI
blanking run at 130 MHz, and the final revision also comes in a 150 MHz
grade. Every release keeps the base's outline, pins, pin order, macro
placement and supply grid, so the chip's integration does not change from
one release to the next. The function is defined in the Zeolite-SPOL
Specification, the ports in the Zeolite-SPOL Interface and the hand-off in
the Zeolite-SPOL Integration Notes.

The releases are listed below with the layouts they ship, how those were
built, and the commit and runs that their figures come from. Every run
named in this document has its record in ``runs/``. The make targets that
built releases 1.0 to 1.5 (``make signoff-1.0`` to ``make signoff-1.4``, and
``make signoff`` of release 1.5) run at commit d23b55f. Later commits build
only the current release, because its RTL differs from theirs.

.. list-table::
   :header-rows: 1
   :widths: 8 27 27 10 28

   * - Release
     - Layouts
     - Built as
     - Commit
     - Runs
   * - 1.0
     - base, final revision
     - from the RTL to GDS
     - f487175
     - signoff_03, rfi_signoff_02, release_01, rfi_release_01
   * - 1.1
     - base, final revision
     - metal-only ECO of release 1.0
     - 465f87b
     - signoff_04, rfi_signoff_03, release_02, rfi_release_02
   * - 1.2
     - base, final revision
     - laid out again from the RTL and synthesis of release 1.0
     - 4efabe4
     - signoff_06, rfi_signoff_05, release_04, rfi_release_04
   * - 1.3
     - base and final revision of release 1.2, 150 MHz grade
     - grade laid out in the final revision's release 1.2 footprint
     - a69bf96
     - grade_signoff_01, signoff_07, release_05
   * - 1.4
     - base of release 1.2, final revision and grade with the stream mask
     - functional ECO of the final revision's release 1.2 layout and of
       the grade's release 1.3 layout
     - 5c738c8
     - mask_signoff_01, mask_signoff_150_01, stream_power_01, release_06
   * - 1.5
     - base of release 1.2, final revision and grade with the flagged bits
     - metal-only ECO of the final revision's release 1.4 layout,
       placement-frozen ECO of the grade's
     - 19223b5
     - flag_eco_01, flag_bench_01, signoff_08, release_07
   * - 1.6
     - base, final revision and grade, each with the mended control
     - all three laid out again from the RTL in the base's floorplan DEF
     - f00a91c
     - relayout_01, ci_02, signoff_09

2 Release 1.0
=============

2.1 Changes
-----------

Release 1.0 is the first release of both revisions. Each was built from the
RTL to GDS, and the final revision was laid out in the base's floorplan DEF,
so its outline, pins, pin order, macro placement and supply grid are the
base's.

Its figures come from commit f487175: one ``make signoff`` from a clean
checkout of it, which built both revisions from the RTL to GDS, ran the
sign-off command on each, and then the project's own scripts (runs
signoff_03 and rfi_signoff_02), followed by ``signoff run ... --release`` on
each revision, which gave SIGNOFF PASS with nothing open and every figure
within its bar of the record (runs release_01 and rfi_release_01).

The final revision's frozen check confirms the base's ports, pins, pin order
and outline. The project's own scripts pass on both layouts. They are the
four-state reset check on the RTL and the synthesized netlist, scan shift
through all 16 chains, the clock-edge limit of 0.20 ns at every corner and
mode (and its must-fail run at half the limit), the floorplan and scan
targets, the frozen check of macros, pins, outline and supply grid against
the base's floorplan DEF (and its three must-fail copies), and the
comparison of the flow's slack with sign-off's at the 20 worst setup and
hold endpoints, which agree within 1 ps (run correlation_01). The hand-off
views of both revisions were built and read back into an empty chip (run
views_02). Five of the six mutant survivors are proved equivalent at the
level of their unit by ``make formal``, under the inputs that the block can
receive (run mutants_01).

2.2 Targets
-----------

The targets of release 1.0 are given below with the figures of both
revisions.

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - Target
     - Specification
     - Base
     - Final revision
   * - Core clock, setup at slow corner, 5% OCV, extracted
     - 7.692 ns, slack >= 0
     - +0.302 ns
     - +0.386 ns
   * - AXI4-Lite clock and port budgets
     - 15.384 ns, 7.7 ns in and out
     - met, in the slack above
     - met, in the slack above
   * - Hold at fast and slow corners
     - slack >= 0
     - +0.089 ns, +0.326 ns
     - +0.127 ns, +0.363 ns
   * - Scan shift mode, 20 MHz
     - slack >= 0
     - setup +24.73 ns, hold +0.089 ns
     - setup +25.27 ns, hold +0.127 ns
   * - Clock edges on every clock pin
     - 0.20 ns at slow
     - 0.187 ns worst
     - 0.170 ns worst
   * - Throughput at the result port
     - 512 cycles per spectrum, 256 bins per sideband
     - 512 and 256
     - 512 and 256
   * - Instances
     - about 105,000
     - 93,417 synthesized, 115,278 placed
     - 96,017 synthesized, 115,996 placed
   * - Utilization at placement
     - 52% base, at most 56% final
     - 52.04%
     - 53.67% of the same rows
   * - Outline
     - under 7 mm2, near 1.3:1, frozen
     - 2,919 x 2,245 um, 6.553 mm2
     - the same, frozen check passed
   * - Static IR drop per rail
     - 3%
     - 0.102% at 94.4 mW
     - 0.041% at 94.8 mW
   * - Router DRC, antennas, DRC, LVS
     - clean
     - clean
     - clean
   * - Coverage and mutants
     - 90%, 85% and 70%
     - 100%, 27 of 30, 17 of 20
     - 100%, 27 of 30, 17 of 20
   * - Flow against sign-off, 20 worst ends
     - within 30 ps
     - within 0.1 ps
     - within 0.1 ps
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks (signoff_03)
     - SIGNOFF PASS, 29 checks (rfi_signoff_02)

2.3 Open Items
--------------

The following items stayed open in release 1.0:

- Noise is judged by no sign-off check. The router's own estimate flagged
  reset-tree nets that coupling could move by 0.66 of the supply in the
  base (two nets) and 0.70 in the final revision (one net), after double
  spacing, stronger drivers and repeaters (run layout_r6). SRAM inputs were
  no longer flagged.
- Mutant 103 (104 in the final revision) survives. A START just after a
  drain leaves an item in filter 3, whose extra history write is
  overwritten before any read, and no test reached an output difference.
  Its proof holds only outside that one-cycle stop (run mutants_01). The
  mutant bars are met (27 of 30, 17 of 20).
- The kit's extra DRC rules and density rules were not run, as a release of
  this size leaves them out. Glitch power and crossings in shift mode were
  not checked either. 1,552 of 40,190 compare points of the RTL check rest
  on random cycles.
- The SRAM timing rests on the kit's Liberty views, and ``scan_en`` and
  ``test_mode`` are untimed in the hand-off models, since both modes hold
  them by case analysis.

3 Release 1.1
=============

3.1 Changes
-----------

Release 1.1 is a metal-only ECO of release 1.0 for both revisions. Its
cells, fill cells, their places and the netlist equal release 1.0's, so the
base layers are unchanged. The long reset-tree nets are rewired on Metal3 to
Metal5 at triple spacing (run metal_eco_01), and the scan mode now times
shift, capture and the scan-enable tree together (run shift_capture_01).

The figures come from commit 465f87b: one ``make signoff`` from a clean
checkout of it, which rebuilt both release 1.0 layouts exactly, applied the
ECO to each, and ran the sign-off command and the project's own scripts on
both (runs signoff_04 and rfi_signoff_03), which wrote their figures to
``runs/signoff.csv``. The release runs (``signoff run ... --release``) of
both ECO configurations then gave SIGNOFF PASS with nothing open and record
19 of 19 (runs release_02 and rfi_release_02). Release 1.0's figures stay in
runs signoff_03, rfi_signoff_02, release_01 and rfi_release_01.

Both ECO configurations start from their revision's release 1.0 final layout
and keep its netlist, base layers, clock tree, ports, pins, pin order and
outline, which the frozen check confirms. The project's own scripts pass on
both ECO layouts, with shift and capture timing at slow and fast (and its
must-fail run) added to those of release 1.0. The hand-off views of both
were built from the ECO layouts and read back into an empty chip (run
views_03). ``make signoff-1.1`` later passed again in the clean checkout of
commit 4efabe4 (run signoff_06, section 8).

3.2 Targets
-----------

The targets of release 1.1 are given below with the figures of both
revisions.

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - Target
     - Specification
     - Base
     - Final revision
   * - Core clock, setup at slow corner, 5% OCV, extracted
     - 7.692 ns, slack >= 0
     - +0.299 ns
     - +0.385 ns
   * - AXI4-Lite clock and port budgets
     - 15.384 ns, 7.7 ns in and out
     - met, in the slack above
     - met, in the slack above
   * - Hold at fast and slow corners
     - slack >= 0
     - +0.089 ns, +0.326 ns
     - +0.127 ns, +0.362 ns
   * - Scan mode, 20 MHz, shift and capture with ``scan_en`` free
     - slack >= 0
     - setup +24.73 ns, hold +0.089 ns
     - setup +25.30 ns, hold +0.127 ns
   * - ``scan_en`` paths, 40% port budget
     - slack >= 0
     - setup +25.90 ns, hold +0.19 ns
     - setup +26.03 ns, hold +0.49 ns
   * - Clock edges on every clock pin
     - 0.20 ns at slow
     - 0.187 ns worst
     - 0.170 ns worst
   * - Throughput at the result port
     - 512 cycles per spectrum, 256 bins per sideband
     - 512 and 256
     - 512 and 256
   * - Instances
     - about 105,000
     - 93,417 synthesized, 115,278 placed
     - 96,017 synthesized, 115,996 placed
   * - Utilization at placement
     - 52% base, at most 56% final
     - 52.04%
     - 53.67% of the same rows
   * - Outline
     - under 7 mm2, near 1.3:1, frozen
     - 2,919 x 2,245 um, 6.553 mm2
     - the same, frozen check passed
   * - Base layers and netlist
     - equal to release 1.0
     - frozen check passed, 474 nets rerouted
     - frozen check passed, 532 nets rerouted
   * - Static IR drop per rail
     - 3%
     - 0.102% at 94.4 mW
     - 0.041% at 94.8 mW
   * - Router DRC, antennas, DRC, LVS
     - clean
     - clean
     - clean
   * - Coverage and mutants
     - 90%, 85% and 70%
     - 100%, 27 of 30, 17 of 20
     - 100%, 27 of 30, 17 of 20
   * - Flow against sign-off, 20 worst ends
     - within 30 ps
     - within 0.1 ps
     - within 0.1 ps
   * - Reset nets flagged by the router's coupling estimate
     - none (no sign-off bar)
     - 1 net, 0.63 of the supply
     - 1 net, 0.67 of the supply
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks (signoff_04)
     - SIGNOFF PASS, 29 checks incl. frozen (rfi_signoff_03)

3.3 Open Items
--------------

The following items stayed open in release 1.1:

- Noise is judged by no sign-off check. The router's own estimate still
  flagged one reset-tree net of each revision, each driven by a
  ``sg13g2_buf_8`` over more than a millimetre: ``net21008`` in the base at
  0.63 of the supply (1,169 um) and ``reset_tree_1901_1_4`` in the final
  revision at 0.67 (1,883 um, which the rewiring lengthened from 817 um).
  The estimate counts the driver's holding resistance, and a
  ``sg13g2_buf_16`` driver alone clears each. No wiring setting that was
  tried cleared the base's net. An ECO that bounds a rewired net's detour
  might clear the final revision's, which was not tried. A stronger driver
  or a repeater halfway along each needs a change to the base layers (run
  metal_eco_01). Release 1.2 made that change (section 4.1).
- Mutant 103 (104 in the final revision) survives, as in release 1.0 (run
  mutants_01). The mutant bars are met (27 of 30, 17 of 20).
- The kit's extra DRC rules and density rules were not run, as a release of
  this size leaves them out. Glitch power, crossings in the scan mode and
  capture at the functional clock rates were not checked. ``make
  signoff-1.0`` was not run again for release 1.1. 1,552 of 40,190 compare
  points of the RTL check rest on random cycles.
- The SRAM timing rests on the kit's Liberty views, and ``test_mode`` is
  untimed in the hand-off models, since both modes hold it by case analysis.

4 Release 1.2
=============

4.1 Changes
-----------

Release 1.2 lays out both revisions again from the same RTL and synthesis
as releases 1.0 and 1.1, in the same outline, pins, pin order, macro
placement and supply grid, so the chip's integration is unchanged and the
base layers change. The SRAM clock pins are tapped higher up the clock
tree, so that the macros' hold is met in skew instead of by delay cells.
The scan chains follow the clock tree, and the tree's leaves are smaller.
The hold repair's margins come from the drift measured between stages, and
cells on paths with setup slack are made smaller after routing, down to a
floor of +0.15 ns at slow. The reset trees have stronger drivers, and
repeaters along the routed path of long nets (runs recover_01, with the
diagnosis of release 1.1, and recover_02).

The figures come from commit 4efabe4: one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of it, with the locked files
beside it, which built release 1.0 and 1.1 of both revisions, laid out
release 1.2 of both and ran the sign-off command and the project's own
scripts on both (runs signoff_06 and rfi_signoff_05), writing their figures
to ``runs/signoff.csv``, and ended without error. The release runs
(``signoff run ... --release``) of both 1.2 configurations in the same
checkout then gave SIGNOFF PASS with nothing open, the lock check applied
(0 of 5 locked files missing or changed) and record 19 of 19 (runs
release_04 and rfi_release_04). The earlier 1.2 runs of commit ab5cd7c
(signoff_05, rfi_signoff_04, release_03, rfi_release_03) left two reset
nets of the base flagged.

Each 1.2 configuration is frozen against its revision's release 1.1 layout
for ports, pins, pin order and outline. The project's own scripts pass on
both 1.2 layouts, among them the router's noise estimate, which flags no
reset net and fails on the release 1.1 layouts, and the hold-cell report.
The hand-off views of both were built from the 1.2 layouts and read back
(run signoff_06, section 4).

Against the targets of release 1.2, the hold-cell area was met: 10,632 um2
in the base (at most 21,124) and 3,072 um2 in the final revision (at most
19,423), from 42,248 and 38,846 um2. The hold cells of the SRAM classes
fell from 1,261 and 1,205 to 21 and none, and those of the scan links from
2,255 and 2,100 to 6 and 1. No reset net is flagged by the router's
estimate, where release 1.1 had one in each revision. Commit 4efabe4 puts
``buf_16`` repeaters along the routed path of each kept reset net whose
path to its farthest load is over 700 um, in placement rows only, in every
ECO round (run recover_02). The power recovery stops at +0.15 ns at slow,
and the signed-off slack is +0.199 and +0.182 ns. The power target was not
met (section 4.3).

4.2 Targets
-----------

The targets of release 1.2 are given below, with release 1.1's figures in
brackets.

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - Target
     - Specification
     - Base 1.2 (1.1)
     - Final revision 1.2 (1.1)
   * - Core clock, setup at slow corner, 5% OCV, extracted
     - 7.692 ns, slack >= 0
     - +0.199 ns (+0.299)
     - +0.182 ns (+0.385)
   * - Hold at fast and slow corners
     - slack >= 0
     - +0.042, +0.196 ns (+0.089, +0.326)
     - +0.052, +0.198 ns (+0.127, +0.362)
   * - Scan mode, 20 MHz, shift and capture with ``scan_en`` free
     - slack >= 0
     - setup +23.42 ns, hold +0.042 ns (+24.73, +0.089)
     - setup +24.06 ns, hold +0.052 ns (+25.30, +0.127)
   * - ``scan_en`` paths, 40% port budget
     - slack >= 0
     - setup +25.58 ns, hold +0.37 ns (+25.90, +0.19)
     - setup +25.54 ns, hold +0.55 ns (+26.03, +0.49)
   * - Clock edges on every clock pin
     - 0.20 ns at slow
     - 0.179 ns worst (0.187)
     - 0.179 ns worst (0.170)
   * - Throughput at the result port
     - 512 cycles per spectrum, 256 bins per sideband
     - 512 and 256
     - 512 and 256
   * - Utilization at placement
     - 52% base, at most 56% final
     - 52.04%
     - 53.67% of the same rows
   * - Outline, pins, macros, grid
     - equal to release 1.1
     - frozen checks passed
     - frozen checks passed
   * - Hold-cell area
     - at most half of 1.1's
     - 10,632 um2, 1,342 cells (42,248, 4,567)
     - 3,072 um2, 395 cells (38,846, 4,292)
   * - Power at the workload, power check
     - at least 5% below 1.1's
     - 91.56 mW, 3.0% below (94.38)
     - 93.91 mW, 0.9% below (94.76)
   * - Setup floor of the power recovery
     - stated, at least +0.10 ns
     - +0.15 ns in the ECO, +0.199 ns signed off
     - +0.15 ns in the ECO, +0.182 ns signed off
   * - Clock tree
     - shallower
     - 12 levels, clk 2.056 ns at slow (13, 2.212)
     - 13 levels, clk 2.103 ns at slow (13, 2.118)
   * - Static IR drop per rail
     - 3%
     - 0.051% (0.102%)
     - 0.045% (0.041%)
   * - Router DRC, antennas, DRC, LVS
     - clean
     - clean
     - clean
   * - Flow against sign-off, 20 worst ends
     - within 30 ps
     - within 0.2 ps
     - within 0.4 ps
   * - Reset nets flagged by the router's coupling estimate
     - none
     - none (1 net, 0.63)
     - none (1 net, 0.67)
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks incl. lock and frozen (signoff_06); release bars, 31 (release_04)
     - SIGNOFF PASS, 30 checks incl. lock and frozen (rfi_signoff_05); release bars, 31 (rfi_release_04)

4.3 Open Items
--------------

The following items stayed open in release 1.2:

- The power target (at least 5% below release 1.1) is not met. The base
  takes 91.56 mW (3.0% below 94.38, target 89.6) and the final revision
  93.91 mW (0.9% below 94.76, target 90.0). Three attempts are recorded in
  run recover_01: the 1.2 cures together (best base layout 90.84 mW),
  power recovery on every path with slack (no change, since the setup floor
  ends it), and slower repair slews (91.66 mW, worse). The registers (39.8
  and 40.6 mW, nearly all their clock pins' internal power) and the macros
  (20.6 mW) take 64%, which only clock gating in the RTL would reduce. The
  hold cells took under 1 mW. In the final revision the tree builder made a
  deeper tree than in the base (13 levels and 620 upper buffers against 12
  and 455), which ate the leaves' saving. These are the power check's
  figures, which release 1.3 found to understate the macros (section 5.1).
- The base's ECO met its targets only in the last of its four rounds (run
  signoff_06, section 2). A change that needs a fifth round would end the
  ECO with its targets open, which the project's clock-edge and noise
  checks would then report.
- Mutant 103 (104 in the final revision) survives, as in release 1.0 (run
  mutants_01). The mutant bars are met (27 of 30, 17 of 20).
- The kit's extra DRC rules and density rules were not run, as a release of
  this size leaves them out. Glitch power, crossings in the scan mode and
  capture at the functional clock rates were not checked. ``make
  signoff-1.0`` was not run again for release 1.2, since its ``make
  signoff`` rebuilt the release 1.0 layouts identically. 1,556 of 40,190
  compare points of the RTL check rest on random cycles.
- The SRAM timing rests on the kit's Liberty views, and ``test_mode`` is
  untimed in the hand-off models, since both modes hold it by case analysis.

5 Release 1.3
=============

5.1 Changes
-----------

Release 1.3 is release 1.2 of both revisions, unchanged, and the 150 MHz
grade of the final revision. The grade runs ``clk`` at 6.666 ns and
``aclk`` at 13.332 ns with the final revision's netlist, function, register
map, testbench and latency in cycles. It is laid out in the final
revision's release 1.2 footprint, with equal outline, pins, pin order,
macro placement and supply grid, and is signed off against its own locked
limits (``signoff/spol_150.toml``). How it was clocked, and why no RTL cut
was made, is in run grade_trial_01, and its sign-off in run
grade_signoff_01.

The grade's figures come from commit a69bf96: ``make grade-signoff
SIGNOFF_FLAGS=--record`` in a checkout of it with the locked files beside
it (run grade_signoff_01), which rebuilt the final revision's release 1.0,
1.1 and 1.2 layouts DEF for DEF, laid out the grade, built and read back
its views, and ran the sign-off command and every project script on it. A
``make signoff SIGNOFF_FLAGS=--record`` (the release 1.3 set, now ``make
signoff-1.3``) from a clean checkout of commit a69bf96 with the locked files
beside it then signed off release 1.2 of both revisions and the grade in
one run, with the same figures, and rebuilt every release 1.0, 1.1 and 1.2
layout DEF for DEF (run signoff_07). The grade's release run (``signoff run
... --release``) in the same checkout gave SIGNOFF PASS with nothing open,
the lock check applied (0 of 116 locked files missing or changed) and
record 19 of 19 (run release_05). ``.ci/run`` passed all 14 of its steps in
a fresh clone of commit a69bf96 with an empty environment and HOME, in 61
minutes while two layouts ran beside it.

The grade needs no new registers. A trial placement of the released netlist
at 6.666 ns failed only the 512-word reads and two pair sums of the filter
banks after the clock tree, and synthesis at 6.666 ns took 55.96% of the
rows without placing better (run grade_trial_01). The grade therefore keeps
the final revision's netlist and closes in the layout. The reset
synchronizers stand at the centroid of their loads, and the 512-word SRAMs
take their clock 0.6 to 1.1 ns ahead of the registers while their read
registers take it 1.2 ns after their macro. No RTL cut was made for the
grade. Should a later layout show a unit short, its cut goes in as a patch
on the final revision's RTL copy.

The power figures in brackets are the sign-off command's own. Its power
check charges each SRAM access at the square of the enable's high time,
which understates the macros wherever the workload idles (run
power_diagnosis_01). For the final revision's 22 macros it gives 20.55 mW
where their access rates and the Liberty's energies give 54.70 mW, so
release 1.2 draws about 125.7 mW (base) and 128.1 mW (final revision) at the
workload, not 91.6 and 93.9 mW. The figures outside brackets take the
macros from their access rates and the kit's Liberty energies per access
(``scripts/macro_power.py``). The check's macro figure stays listed as
pending with a ``tool:`` reason in ``signoff/pending``.

5.2 Targets
-----------

The targets of the grade are given below beside the final revision's
release 1.2 figures.

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - Target
     - Specification
     - 150 MHz grade
     - Final revision 1.2 at 130 MHz
   * - Core clock, setup at slow corner, 5% OCV, extracted
     - 6.666 ns (7.692 ns), slack >= 0
     - +0.173 ns
     - +0.182 ns
   * - Hold at fast and slow corners
     - slack >= 0
     - +0.053, +0.209 ns
     - +0.052, +0.198 ns
   * - Scan mode, 20 MHz, shift and capture with ``scan_en`` free
     - slack >= 0
     - setup +24.14 ns, hold +0.053 ns
     - setup +24.06 ns, hold +0.052 ns
   * - Port budgets
     - 3.1, 3.5 and 7.7 ns
     - met
     - met
   * - Throughput at the result port
     - 512 cycles per spectrum, 256 bins per sideband
     - 512 and 256
     - 512 and 256
   * - Clock edges on every clock pin, every corner and mode
     - 0.20 ns at slow
     - 0.185 ns worst
     - 0.179 ns worst
   * - Utilization at placement
     - at most 56% of the frozen rows
     - 53.67%
     - 53.67%
   * - Outline, pins, pin order, macros, grid
     - equal to the final revision's 1.2 layout
     - frozen checks passed
     - (reference)
   * - SRAM reads, 512-word macros, at slow
     - slack >= 0
     - +0.205 to +0.527 ns
     - +0.182 ns or more
   * - ECO rounds
     - one to spare
     - 2 of 4
     - 3 of 4
   * - Power at the workload, typical corner
     - reported
     - 149.3 mW (check: 109.9)
     - 128.1 mW (check: 93.9)
   * - Static IR drop per rail
     - 3%
     - 0.090% at the check's power
     - 0.045%
   * - Hold-cell area
     - reported
     - 4,264 um2, 560 cells
     - 3,072 um2, 395 cells
   * - Router DRC, antennas, DRC, LVS
     - clean
     - clean
     - clean
   * - Flow against sign-off, 20 worst ends
     - within 30 ps
     - within 0.1 ps
     - within 0.4 ps
   * - Reset nets flagged by the router's coupling estimate
     - none
     - none
     - none
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks incl. lock and frozen (grade_signoff_01, signoff_07); release bars, 31 (release_05)
     - SIGNOFF PASS (rfi_signoff_05); release bars, 31 (rfi_release_04)

5.3 Open Items
--------------

The following items stayed open in release 1.3:

- The power target of release 1.2 (at least 5% below release 1.1) is not
  met, at 3.0% and 0.9% by the power check's figures, after the three
  attempts of run recover_01. What limits power is the SRAMs' access energy
  (54.7 mW in the workload window) and the registers' clock and data (about
  40 mW), set by the number of flops and not by gates left open.
- The power check's SRAM figure is pending with a ``tool:`` reason
  (``signoff/pending``), and ``scripts/macro_power.py`` stands in for it.
- The base's ECO of release 1.2 met its targets only in the last of its four
  rounds (run signoff_06, section 2). Its layout was kept, since release 1.2
  is unchanged in 1.3.
- Mutant 103 (104 in the final revision and the grade) survives, as in
  release 1.0 (run mutants_01). The mutant bars are met.
- The grade carries no RTL cut. The trial failed no logic path but two pair
  sums after the clock tree, which the layout's repair met, and every cut
  costs scan flops in the frozen rows (run grade_trial_01). The grade's
  worst path has +0.173 ns at slow.
- The kit's extra DRC rules and density rules were not run, as a release of
  this size leaves them out. Glitch power, crossings in the scan mode and
  capture at the functional clock rates were not checked. ``make
  signoff-1.0`` and ``make signoff-1.1`` were not run for release 1.3, since
  its ``make signoff`` rebuilt the release 1.0 and 1.1 layouts DEF for DEF,
  and ``make signoff-1.1`` passed at commit 4efabe4. 1,556 of 40,190 compare
  points of the RTL check rest on random cycles.
- The SRAM timing rests on the kit's Liberty views, and ``test_mode`` is
  untimed in the hand-off models, since both modes hold it by case analysis.

6 Release 1.4
=============

6.1 Changes
-----------

Release 1.4 ships three layouts: the base revision's release 1.2 layout,
unchanged, and the final revision and its 150 MHz grade with the stream
mask. ``RFI_CONTROL`` bits [4:1] take a faulty, oscillating or saturated
mixer output out of the acceptance rule, so that blanking can stay on for
the other streams, and ``ID`` reads 0x53504C03 (Zeolite-SPOL Interface,
sections 6.3 and 9). The mask is a patch on a copy of the final revision's
RTL, and each layout is a functional ECO of its routed start layout, the
final revision's release 1.2 layout at 7.692 ns and the grade's release 1.3
layout at 6.666 ns. The patched RTL is synthesized, the cones of the changed
registers are copied into the routed database, the old gates are swept, the
new cells are placed in free sites with every start cell locked, and the
touched nets are routed again. The same ECO lays 152 spare groups, each of
two NAND2, two NOR2, two inverters, a MUX2, a buffer and a scan flop, with
their inputs tied, so that a later change can be made in the metal layers.
How the ECO ran is in run mask_eco_01.

The figures come from commit 5c738c8: the sign-off command with
``--record`` on both mask configurations in its working tree (runs
mask_signoff_01 and mask_signoff_150_01), followed by the project's scripts,
and the power of the base's release 1.2 layout over the same stream window
(run stream_power_01). Later commits add records, documents and the
must-fail copy of the frozen check, and change how many sign-off commands
``make signoff`` runs at a time. In a clean checkout with the locked files
beside it, every layout of releases 1.0 to 1.4 was rebuilt byte for byte,
and the release runs (``signoff run ... --release``) of the base's 1.2
configuration and of both mask configurations gave SIGNOFF PASS with
nothing open, 31 checks each, with ``0 of 116 locked files are missing or
changed`` and the record 19 of 19, the same figures, and every project
script passing on each (run release_06). In that checkout ``make signoff``
ran the three commands side by side, and the kernel killed the final
revision's when the three took all 47 GB of the machine. It passed alone in
the same checkout. A second whole run with two at a time lost the base's
command the same way, so the target runs them one at a time. In that form
``make signoff`` of release 1.4 later passed as one run from a fresh clone
of commit 022740b, with the same figures, in 2 h 21 min (run signoff_08).

Both mask layouts give SIGNOFF PASS with the locked limits applied
(``signoff/spol_rfi_mask.toml``, run mask_signoff_01, and
``signoff/spol_150_mask.toml``, run mask_signoff_150_01), 30 checks each.
Among them are the lock, the frozen check against the start layout with
ports, pins, pin order, outline, placement and clock tree kept but for the
listed cells, and the equivalence of the ECO netlist with the mask RTL's
netlist. Every project script passes on both, including the spare reach and
the sign-off command's frozen check on a copy with one unlisted start cell
moved by one site, which fails as it must. Each ECO ended in round 2 of 4
with no start cell resized or moved (run mask_eco_01). The mask cases pass
in the existing twelve runs at 130 and 150 MHz, with full line and branch
coverage of the mask RTL and the mutant bars met (run mask_bench_01).
``.ci/run`` passed its 12 steps in 13.6 minutes in a fresh clone of commit
723979e, against 61 minutes for the 14 steps one after another of release
1.3 (run ci_01). The views of both
mask layouts were built and read back, within 5.5 ps pessimistic and 0.1 ps
optimistic, with 321 pins equal (run release_06).

6.2 Targets
-----------

The targets of both mask layouts are given below, with the figures of their
start layouts in brackets.

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - Target
     - Specification
     - Final revision 1.4 (1.2)
     - 150 MHz grade 1.4 (1.3)
   * - Setup at slow corner, 5% OCV, extracted
     - slack >= 0 at 7.692 ns (6.666 ns)
     - +0.058 ns (+0.182)
     - +0.166 ns (+0.173)
   * - Hold at fast and slow corners
     - slack >= 0
     - +0.052, +0.198 ns (+0.052, +0.198)
     - +0.053, +0.209 ns (+0.053, +0.209)
   * - Scan mode, 20 MHz, shift and capture with ``scan_en`` free
     - slack >= 0
     - setup +24.06 ns, hold +0.052 ns
     - setup +23.97 ns, hold +0.053 ns
   * - Port budgets, electrical limits, throughput
     - met, 512 and 256
     - met, 512 and 256
     - met, 512 and 256
   * - Clock edges on every clock pin, every corner and mode
     - 0.20 ns at slow
     - 0.179 ns worst (0.179)
     - 0.185 ns worst (0.185)
   * - Frozen: ports, pins, pin order, outline, placement, clock tree
     - start cells kept but those listed
     - passed; 68 swept gates, 4 new registers and 152 spare flops listed
     - passed; 69 swept gates, 4 new registers and 152 spare flops listed
   * - Cells added, removed, resized, moved; nets rerouted
     - reported
     - 2,000, 68, 0, 0; 1,504
     - 2,065, 69, 0, 0; 1,573
   * - ECO rounds
     - one to spare
     - 2 of 4
     - 2 of 4
   * - Utilization, start + added - removed
     - at most 56%
     - 54.48% (53.67%)
     - 54.51% (53.67%)
   * - Spare reach, every row site
     - at most 200 um
     - 192.8 um, 152 groups
     - 192.5 um, 152 groups
   * - ``clk`` chains, ``aclk`` chain
     - within one flop
     - 14 of 792 and 1 of 793, 98
     - 14 of 792 and 1 of 793, 98
   * - Power over the stream, typical corner
     - reported
     - 327.6 mW (check: 322.7)
     - 380.3 mW (check: 374.7)
   * - Static drop per rail at the stream power
     - 3%
     - 0.087%
     - 0.131%
   * - Equivalence of the ECO netlist with the mask RTL's netlist
     - proved
     - proved
     - proved
   * - Router DRC, antennas, DRC, LVS
     - clean
     - clean
     - clean
   * - Reset nets flagged by the router's coupling estimate
     - none
     - none
     - none
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks incl. lock and frozen (mask_signoff_01); release bars, 31 (release_06)
     - SIGNOFF PASS, 30 checks incl. lock and frozen (mask_signoff_150_01); release bars, 31 (release_06)

6.3 Power in the Mission Mode
-----------------------------

The power handed over is the mission mode's, a sustained stream, taken by
the power check between the figures ``stream_start_ns`` and
``stream_end_ns`` of the workload run. The whole workload, which loads the
memories over AXI4-Lite for 63% of its window, is the duty-cycled case. The
figures outside brackets take the macros from their access rates
(``scripts/macro_power.py``). Over the stream the check differs from them
only for the eight accumulator planes, which it puts 21 to 23% low (run
stream_power_01). The power of each layout by group is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group, mW over the stream (typical)
     - Base 1.2
     - Final revision 1.4
     - Grade 1.4
   * - SRAM macros, from access rates (check)
     - 152.6 (147.8)
     - 152.6 (147.8)
     - 176.1 (170.5)
   * - Registers
     - 94.7
     - 96.5
     - 111.0
   * - Logic
     - 46.4
     - 45.6
     - 53.5
   * - Clock network
     - 29.1
     - 32.6
     - 39.3
   * - Total, corrected (check)
     - 323.4 (318.5)
     - 327.6 (322.7)
     - 380.3 (374.7)
   * - Static drop, worst rail
     - 0.097%
     - 0.087%
     - 0.131%
   * - Whole workload, corrected (check)
     - 125.7 (91.6)
     - 128.1 (94.0)
     - 149.4 (110.0)

6.4 Open Items
--------------

The following items stayed open in release 1.4:

- The power check's figure for the eight accumulator planes is pending with
  a ``tool:`` reason (``signoff/pending``). Over the stream it charges a
  plane's alternating reads and writes at the product of the enables' high
  times, 21 to 23% low, and ``scripts/macro_power.py`` stands in for them.
  Over the whole workload every macro is affected, as before.
- ``make signoff`` did not pass as one run at release 1.4. With three
  sign-off commands side by side, and again with two, one was killed for
  memory (run release_06). Each part passed in the same clean checkout.
  With the commands one at a time it passed as one run later (run
  signoff_08), and ``make signoff-1.4`` keeps that set.
- The final revision's setup slack fell from +0.182 to +0.058 ns at slow.
  The worst path is the input ``scan_in[4]`` to a scan input of a start
  register, made of start cells only, whose slew buffers' wires the router
  moved beside the new nets. The mask's own paths have more slack.
- Two mask registers of each layout precede a chain member 1.0 to 1.7 mm
  away, since the rule puts them into the shortest chains first (run
  mask_eco_01).
- The power target of release 1.2 (at least 5% below release 1.1) is not
  met, at 3.0% and 0.9% by the power check's figures (run recover_01).
- The base's ECO of release 1.2 met its targets only in the last of its four
  rounds (run signoff_06, section 2). Its layout is kept as released.
- Mutant 103 (104 in the final revision) survives, with mutants 10, 14 and
  99 of the mask RTL's draw in the same places as before (runs mutants_01
  and mask_bench_01). The mutant bars are met.
- The grade carries no RTL cut (run grade_trial_01).
- The kit's extra DRC rules and density rules were not run, as a release of
  this size leaves them out. Glitch power, crossings in the scan mode and
  capture at the functional clock rates were not checked. ``make
  signoff-1.3``, ``make signoff-1.1`` and ``make signoff-1.0`` were not run
  for release 1.4, since its ``make signoff`` rebuilt their layouts with the
  same figures, and ``make signoff-1.1`` passed at commit 4efabe4. A masked
  stream's running average is not visible at the ports and is checked in
  the model only.
- The SRAM timing rests on the kit's Liberty views, and ``test_mode`` is
  untimed in the hand-off models, since both modes hold it by case analysis.

7 Release 1.5
=============

7.1 Changes
-----------

Release 1.5 added four sticky status bits to the final revision and its
150 MHz grade, one per stream in ``STATUS`` bits [11:8], set by the
detector's raw flag while the block has acquired, cleared by START and
reset, and ``ID`` read 0x53504C04. The base's release 1.2 layout was
unchanged. The final revision's change was metal only: 38 spare gates, 4
spare flops and 24 spare buffers of the 152 groups that release 1.4 laid,
with no cell added, removed, moved or resized and fill unchanged. Each
changed read data bit was patched inside its cone and proved equal to the
patched RTL's netlist by the solver. No metal-only change closed at the
grade's 6.666 ns (four attempts, run flag_eco_01), so the grade's change was
a placement-frozen ECO by the method of release 1.4, with 392 cells added
in free sites and every start cell in place.

7.2 Targets
-----------

The table gives the targets of release 1.5 against release 1.4. Release
1.5's figures come from commit 19223b5 (run release_07), release 1.4's from
commit 5c738c8 (runs mask_signoff_01 and mask_signoff_150_01, confirmed by
signoff_08).

.. list-table::
   :header-rows: 1
   :widths: 22 18 15 15 15 15

   * - Target
     - Specification
     - Final revision 1.4
     - Final revision 1.5
     - Grade 1.4
     - Grade 1.5
   * - Change
     -
     - functional ECO
     - metal only, spares
     - functional ECO
     - placement frozen
   * - Setup at slow, 5% OCV, extracted
     - slack >= 0 at 7.692 ns (grade 6.666 ns)
     - +0.058 ns
     - +0.055 ns
     - +0.166 ns
     - +0.157 ns
   * - Hold at fast and slow
     - slack >= 0
     - +0.052, +0.198 ns
     - +0.052, +0.198 ns
     - +0.053, +0.209 ns
     - +0.053, +0.209 ns
   * - Cells added, removed, resized, moved
     - reported
     - 2,000, 68, 0, 0
     - 0, 0, 0, 0
     - 2,065, 69, 0, 0
     - 392, 81, 0, 0
   * - Nets rerouted
     - reported
     - 1,504
     - 237
     - 1,573
     - 1,051
   * - Stream power, typical corner
     - reported
     - 327.6 mW (check: 322.7)
     - check: 322.8 mW
     - 380.3 mW (check: 374.7)
     - check: 374.8 mW
   * - Static drop per rail, stream
     - 3%
     - 0.087%
     - 0.087%
     - 0.131%
     - 0.131%
   * - Utilization, start + added - removed
     - at most 56%
     - 54.48%
     - 54.48%
     - 54.51%
     - 54.61%
   * - Clock edges, every pin, corner and mode
     - 0.20 ns at slow
     - 0.179 ns worst
     - 0.179 ns worst
     - 0.185 ns worst
     - 0.186 ns worst
   * - ``clk`` chains, ``aclk`` chain
     - within one flop
     - 14 of 792 and 1 of 793, 98
     - 10 of 792 and 5 of 793, 98
     - 14 of 792 and 1 of 793, 98
     - 10 of 792 and 5 of 793, 98
   * - Sign-off command
     - SIGNOFF PASS
     - 30 checks
     - 30 checks; release bars, 31
     - 30 checks
     - 30 checks; release bars, 31

7.3 Open Items
--------------

- The grade's release 1.5 was not metal-only. Four metal-only attempts
  missed by 0.39 to 2.7 ns on the late status select, the start term and
  the detector's flag (run flag_eco_01).
- The final revision used the spares round the register block: a whole
  spare group was then up to 671 um from a row site there.
- Two mask registers of each layout preceded a chain member 1.0 to 1.7 mm
  away (run mask_eco_01).
- The base's release 1.2 layout missed the power target of release 1.2, at
  3.0% by the power check's figures (run recover_01).
- The stream power's macro correction was not computed again for release
  1.5, whose check figures are within 0.13 mW of release 1.4's.
- Mutants 10, 14, 99, 103 and 104 survived; none can change an output
  (runs flag_bench_01, mutants_01).
- Not run: the kit's extra DRC rules and density rules, glitch power,
  crossings in the scan mode, capture at the functional clock rates, a
  detector-side trial of the grade, and ``.ci/run`` locally.

8 Release 1.6
=============

Release 1.6 mends three faults of the control: ABORT cleared the spectra
count, a saturation report in flight at ABORT set the overflow bits of a
run started at once after it, and the coefficient memories' address, data
and mask registers had an asynchronous clear that a reset during a write
could catch at the macro pins. The mended RTL changes all three laid-out
designs, so each was laid out again from its RTL in the base's floorplan
DEF, which is byte for byte that of every earlier release. The register
map is that of release 1.5. The ECOs of releases 1.1, 1.4 and 1.5 are no
longer part of the build, and the release 1.6 layouts carry no spare
cells. Its targets and open items are in the README (runs relayout_01,
ci_02 and signoff_09).
