# Zeolite-SPOL

Zeolite-SPOL is the full-Stokes, sideband-separating spectropolarimeter of one
receiver beam. It takes the two mixer outputs of each of two polarizations as
four 8-bit IF streams, filters them in four-tap polyphase filter banks, forms
two 512-point spectra, separates upper and lower sidebands into 256 bins each,
forms I, Q, U and V, and integrates them in eight 32-bit planes that software
controls over AXI4-Lite. The block `spol` is one flat level in IHP SG13G2 at
130 MHz, with 22 SRAM macros. It comes in two revisions: the base revision,
and the final revision with RFI blanking, laid out in the base's frozen
outline, pins, macro placement and supply grid. The final revision also
comes in a 150 MHz grade, a drop-in in the same footprint for receivers with
a wider IF band.

<img src="doc/images/spol_routed.png" width="480" alt="Routed layout of spol">

The picture shows the routed base revision of release 1.2 (run
signoff_06, drawn by `make readme-picture BUILD=build/spol_recover`): the
SRAM macros in rows with the logic in the channels between them, the sample
and result pins on the south edge, and the clock, reset, AXI4-Lite and scan
pins on the west edge. The 150 MHz grade's layout is in
`doc/images/spol_150_routed.png`.

## Release 1.3

Release 1.3 is release 1.2 of both revisions, unchanged, and the 150 MHz
grade of the final revision. The grade runs `clk` at 6.666 ns and `aclk`
at 13.332 ns with the final revision's netlist, function, register map,
testbench and latency in cycles, and is laid out in the final revision's
release 1.2 footprint: outline, pins, pin order, macro placement and supply
grid are equal. It is signed off against its own locked limits
(`signoff/spol_150.toml`). How it was cut and clocked is in run
grade_trial_01, and its sign-off in run grade_signoff_01.

The grade's figures come from commit a69bf96: `make grade-signoff
SIGNOFF_FLAGS=--record` in a checkout of it with the locked files beside
it (run grade_signoff_01), which rebuilt the final revision's release 1.0,
1.1 and 1.2 layouts DEF for DEF, laid out the grade, built and read back
its views, and ran the sign-off command and every project script on it.
A `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
a69bf96 with the locked files beside it then signed off release 1.2 of
both revisions and the grade in one run, with the same figures, and
rebuilt every release 1.0, 1.1 and 1.2 layout DEF for DEF (run
signoff_07). The grade's release run (`signoff run ... --release`) in the
same checkout gave SIGNOFF PASS with nothing open, the lock check applied
(0 of 116 locked files missing or changed) and record 19 of 19 (run
release_05). Later commits add records, documents and report scripts
only.

| Target | Specification | 150 MHz grade | Final revision 1.2 at 130 MHz |
|---|---|---|---|
| Core clock, setup at slow corner, 5% OCV, extracted | 6.666 ns (7.692 ns), slack >= 0 | +0.173 ns | +0.182 ns |
| Hold at fast and slow corners | slack >= 0 | +0.053, +0.209 ns | +0.052, +0.198 ns |
| Scan mode, 20 MHz, shift and capture with `scan_en` free | slack >= 0 | setup +24.14 ns, hold +0.053 ns | setup +24.06 ns, hold +0.052 ns |
| Port budgets | 3.1, 3.5 and 7.7 ns | met | met |
| Throughput at the result port | 512 cycles per spectrum, 256 bins per sideband | 512 and 256 | 512 and 256 |
| Clock edges on every clock pin, every corner and mode | 0.20 ns at slow | 0.185 ns worst | 0.179 ns worst |
| Utilization at placement | at most 56% of the frozen rows | 53.67% | 53.67% |
| Outline, pins, pin order, macros, grid | equal to the final revision's 1.2 layout | frozen checks passed | (reference) |
| SRAM reads, 512-word macros, at slow | slack >= 0 | +0.205 to +0.527 ns | +0.182 ns or more |
| ECO rounds | one to spare | 2 of 4 | 3 of 4 |
| Power at the workload, typical corner | reported | 149.3 mW (check: 109.9) | 128.1 mW (check: 93.9) |
| Static IR drop per rail | 3% | 0.090% at the check's power | 0.045% |
| Hold-cell area | reported | 4,264 um2, 560 cells | 3,072 um2, 395 cells |
| Router DRC, antennas, DRC, LVS | clean | clean | clean |
| Flow against sign-off, 20 worst ends | within 30 ps | within 0.1 ps | within 0.4 ps |
| Reset nets flagged by the router's coupling estimate | none | none | none |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 30 checks incl. lock and frozen (grade_signoff_01, signoff_07); release bars, 31 (release_05) | SIGNOFF PASS (rfi_signoff_05); release bars, 31 (rfi_release_04) |

The grade needs no new registers. A trial placement of the released netlist
at 6.666 ns failed only the 512-word reads and two pair sums of the filter
banks after the clock tree, and synthesis at 6.666 ns took 55.96% of the
rows without placing better (run grade_trial_01), so the grade keeps the
final revision's netlist and closes in the layout: the reset synchronizers
stand at the centroid of their loads, and the 512-word SRAMs take their
clock 0.6 to 1.1 ns ahead of the registers while their read registers take
it 1.2 ns after their macro. The RTL cuts that the plan names were
therefore not made; should a later layout show a unit short, its cut goes
in as a patch on the final revision's RTL copy.

The power figures in brackets are the sign-off command's own. Its power
check charges each SRAM access at the square of the enable's high time,
which understates the macros wherever the workload idles (run
power_diagnosis_01), so the figures outside brackets take the macros from
their access rates and the kit's Liberty energies per access
(`scripts/macro_power.py`). The check's macro figure stays listed as pending
with a `tool:` reason in `signoff/pending`.

## Release 1.2

This is release 1.2 of both revisions: each laid out again from the same
RTL and synthesis as releases 1.0 and 1.1, in the same outline, pins, pin
order, macro placement and supply grid, so the chip's integration is
unchanged and the base layers change. The SRAM clock pins are tapped higher
up the clock tree, so that the macros' hold is met in skew instead of by
delay cells; the scan chains follow the clock tree; the tree's leaves are
smaller; the hold repair's margins come from the drift measured between
stages; cells on paths with setup slack are made smaller after routing,
down to a floor of +0.15 ns at slow; and the reset trees have stronger
drivers, and repeaters along the routed path of long nets (runs
recover_01, with the diagnosis of release 1.1, and recover_02).
The figures come from commit 4efabe4: one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of it, with the locked files
beside it, which built release 1.0 and 1.1 of both revisions, laid out
release 1.2 of both and ran the sign-off command and the project's own
scripts on both (runs signoff_06 and rfi_signoff_05), writing their
figures to `runs/signoff.csv`, and ended without error. The release runs
(`signoff run ... --release`) of both 1.2 configurations in the same
checkout then gave SIGNOFF PASS with nothing open, the lock check applied
(0 of 5 locked files missing or changed) and record 19 of 19 (runs
release_04 and rfi_release_04).
The earlier 1.2 runs of commit ab5cd7c (signoff_05, rfi_signoff_04,
release_03, rfi_release_03) left two reset nets of the base flagged.
Release 1.1's figures stay in runs signoff_04, rfi_signoff_03, release_02
and rfi_release_02, and release 1.0's in runs signoff_03, rfi_signoff_02,
release_01 and rfi_release_01. Records of every run are in `runs/`.

| Target | Specification | Base 1.2 (1.1) | Final revision 1.2 (1.1) |
|---|---|---|---|
| Core clock, setup at slow corner, 5% OCV, extracted | 7.692 ns, slack >= 0 | +0.199 ns (+0.299) | +0.182 ns (+0.385) |
| Hold at fast and slow corners | slack >= 0 | +0.042, +0.196 ns (+0.089, +0.326) | +0.052, +0.198 ns (+0.127, +0.362) |
| Scan mode, 20 MHz, shift and capture with `scan_en` free | slack >= 0 | setup +23.42 ns, hold +0.042 ns (+24.73, +0.089) | setup +24.06 ns, hold +0.052 ns (+25.30, +0.127) |
| `scan_en` paths, 40% port budget | slack >= 0 | setup +25.58 ns, hold +0.37 ns (+25.90, +0.19) | setup +25.54 ns, hold +0.55 ns (+26.03, +0.49) |
| Clock edges on every clock pin | 0.20 ns at slow | 0.179 ns worst (0.187) | 0.179 ns worst (0.170) |
| Throughput at the result port | 512 cycles per spectrum, 256 bins per sideband | 512 and 256 | 512 and 256 |
| Utilization at placement | 52% base, at most 56% final | 52.04% | 53.67% of the same rows |
| Outline, pins, macros, grid | equal to release 1.1 | frozen checks passed | frozen checks passed |
| Hold-cell area | at most half of 1.1's | 10,632 um2, 1,342 cells (42,248, 4,567) | 3,072 um2, 395 cells (38,846, 4,292) |
| Power at the workload, power check | at least 5% below 1.1's | 91.56 mW, 3.0% below (94.38) | 93.91 mW, 0.9% below (94.76) |
| Setup floor of the power recovery | stated, at least +0.10 ns | +0.15 ns in the ECO, +0.199 ns signed off | +0.15 ns in the ECO, +0.182 ns signed off |
| Clock tree | shallower | 12 levels, clk 2.056 ns at slow (13, 2.212) | 13 levels, clk 2.103 ns at slow (13, 2.118) |
| Static IR drop per rail | 3% | 0.051% (0.102%) | 0.045% (0.041%) |
| Router DRC, antennas, DRC, LVS | clean | clean | clean |
| Flow against sign-off, 20 worst ends | within 30 ps | within 0.2 ps | within 0.4 ps |
| Reset nets flagged by the router's coupling estimate | none | none (1 net, 0.63) | none (1 net, 0.67) |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 30 checks incl. lock and frozen (signoff_06); release bars, 31 (release_04) | SIGNOFF PASS, 30 checks incl. lock and frozen (rfi_signoff_05); release bars, 31 (rfi_release_04) |

## Status

Closed:

- The 150 MHz grade gives SIGNOFF PASS with the locked limits applied
  (`signoff/spol_150.toml`, run grade_signoff_01), frozen against the final
  revision's release 1.2 layout for ports, pins, pin order and outline, and
  every project script passes on it: the four-state reset check on the RTL
  and the netlist, scan shift through all 16 chains, the clock-edge limit
  of 0.20 ns at every corner and mode (and its must-fail run), the
  comparison of the flow's slack with sign-off's, the floorplan and scan
  targets, shift and capture at slow and fast (and its must-fail run), the
  frozen check of macros, pins, outline and grid (and its three must-fail
  copies), the noise estimate (no net flagged; it fails on the release 1.1
  layout, as it must) and the hold-cell report. Its views were built and
  read back. Its ECO ended in round 2 of 4. Its release run in a clean
  checkout of the same commit gave SIGNOFF PASS with nothing open and the
  lock check applied (run release_05).
- Both revisions of release 1.2 give SIGNOFF PASS with the locked limits
  applied: `signoff/spol_recover.toml` (run signoff_06) and
  `signoff/spol_rfi_recover.toml` (run rfi_signoff_05), each frozen against
  its revision's release 1.1 layout, with every project script passing,
  as recorded in run signoff_06. Their layouts are unchanged in release
  1.3: the flow options that the grade added are off for them, and both
  1.2 layouts and the final revision's 1.0 and 1.1 layouts were rebuilt DEF
  for DEF equal to those of commit 4efabe4. `make signoff-1.1` passed in a
  clean checkout of commit 4efabe4 (run signoff_06, section 8).
- The macros' power is explained (run power_diagnosis_01). The power check
  charges each SRAM access at the square of its enable's high time, 20.55
  mW for the final revision's 22 macros where their access rates and the
  Liberty's energies give 54.70 mW, so release 1.2 draws about 125.7 mW
  (base) and 128.1 mW (final revision) at the workload, not 91.6 and
  93.9 mW, and the grade 149.3 mW. The workload is busy in 35.5% of its
  window; a sustained stream would take about 153 mW in the macros at
  130 MHz. The clock gates are open in at most 36.9% of the cycles, as
  items flow, so gating by item valid has nothing left to save behind
  them.
- A clean `make signoff` of commit a69bf96 signed off release 1.2 of both
  revisions and the grade in one run, 30 checks each, and every project
  script passed on all three (run signoff_07).
- `.ci/run` passed all 14 of its steps, among them the grade's testbench,
  coverage and mutants at 6.666 ns and its flow through detailed routing,
  in a fresh clone of commit a69bf96 with an empty environment and HOME,
  in 61 minutes while two layouts ran beside it.

Open, with reasons:

- The power target of release 1.2 (at least 5% below release 1.1) is not
  met: 3.0% and 0.9% by the power check's figures, after the three attempts
  of run recover_01. What limits power is the SRAMs' access energy (54.7 mW
  in the workload window) and the registers' clock and data (about 40 mW),
  set by the number of flops and not by gates left open.
- The power check's SRAM figure is pending with a `tool:` reason
  (`signoff/pending`); `scripts/macro_power.py` stands in for it.
- The base's ECO of release 1.2 met its targets only in the last of its
  four rounds (run signoff_06, section 2). Its layout was kept, since
  release 1.2 is unchanged in 1.3.
- Mutant 103 (104 in the final revision and the grade) survives: a START
  just after a drain leaves an item in filter 3, whose extra history write
  is overwritten before any read, and no test reached an output
  difference. Its proof holds only outside that one-cycle stop (run
  mutants_01). The mutant bars are met.
- The grade has none of the RTL cuts that its plan names. The trial
  failed no logic path but two pair sums after the clock tree, which the
  layout's repair met, and every cut costs scan flops in the frozen rows
  (run grade_trial_01). The grade's worst path has +0.173 ns at slow.
- Not run: the kit's extra DRC rules and density rules, which a release of
  this size leaves out; glitch power; crossings in the scan mode; capture
  at the functional clock rates; `make signoff-1.0` and `make signoff-1.1`
  for release 1.3 (their layouts were rebuilt DEF for DEF by `make
  signoff`, and `make signoff-1.1` passed at commit 4efabe4). 1,556 of 40,190 compare points
  of the RTL check rest on random cycles.
- The SRAM timing rests on the kit's Liberty views, and `test_mode` is
  untimed in the hand-off models, since both modes hold it by case
  analysis.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, the proofs of the surviving mutants, and the sign-off command's
lock, design, bench, coverage and mutant checks on both shipped RTL
revisions, the base and the final revision with the detector mask (`make
mask-bench`). It lays out the base once at full size, through routing,
fill and GDS (`make final`), and on that layout runs the early sign-off, the
floorplan check and its must-fail run, the sign-off command's layout and
timing checks, and the equivalence of the synthesized and layout netlists
with the RTL.

The steps run side by side, each in a make of its own with a fixed thread
count, and the counts of the steps that run together add up to at most 15
threads. Every step runs even when another failed and writes its log to
`build/ci/`. The logs of the failed steps are printed, and the last line
counts the steps that passed and failed. The other layouts, the sign-off of
each layout with the project's own scripts, the 150 MHz grade's testbench,
the views and the release runs are left to `make signoff`. Stages rebuild
only when the content of their inputs changes.

```
make bench            # lock, design, bench, coverage and mutants
make formal           # proofs of the surviving mutants
make final            # synthesis through routing, ECO, fill, GDS and extraction
make layout-checks    # placement, routing, grid, constraints and slack
make equiv            # synthesized netlist against the RTL
make views            # GDS, netlist, LEF, Liberty, SPEF and SDC for the chip
make rfi-final        # the final revision in the base's floorplan DEF
make metal-eco        # release 1.1: the metal ECO of the base (rfi-metal-eco: final revision)
make recover-final    # release 1.2: the base laid out again (rfi-recover-final: final revision)
make signoff          # release 1.3: release 1.2 of both revisions and the 150 MHz grade, each signed off
make signoff-150      # the 150 MHz grade alone: layout, views, sign-off run and own scripts
make grade-trial      # the released final-revision netlist placed at 6.666 ns (grade-trial-paths lists its paths)
make grade-final      # the 150 MHz grade's layout (grade-views, grade-port-skew, grade-sram-schedule)
make signoff-1.1      # release 1.1 of both revisions: ECO, sign-off runs, own scripts and views
make signoff-1.0      # release 1.0 of both revisions, as before the ECO
make recover-port-skew # clock arrival at the port registers of both 1.2 layouts
```

The project needs the installed `signoff` command (version 1.6d), which is
the project's sign-off, the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD-flow-scripts' platform files in `$FLOW_HOME`, OpenROAD, Yosys with
SymbiYosys, Verilator, KLayout, ImageMagick for the pictures, Python 3 with
NumPy, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with the step each one runs.
