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
a wider IF band. From release 1.4 the final revision and its grade carry a
per-stream detector mask, added as a functional ECO of their routed layouts.

<img src="doc/images/spol_routed.png" width="480" alt="Routed layout of spol">

The picture shows the routed base revision of release 1.2 (run
signoff_06, drawn by `make readme-picture BUILD=build/spol_recover`): the
SRAM macros in rows with the logic in the channels between them, the sample
and result pins on the south edge, and the clock, reset, AXI4-Lite and scan
pins on the west edge. The 150 MHz grade's layout is in
`doc/images/spol_150_routed.png`, and its release 1.4 layout with the mask
and the spare cells in `doc/images/spol_150_mask_routed.png` (run
mask_eco_01).

## Release 1.4

Release 1.4 ships three layouts: the base revision's release 1.2 layout,
unchanged, and the final revision and its 150 MHz grade with the stream
mask. `RFI_CONTROL` bits [4:1] take a faulty, oscillating or saturated
mixer output out of the acceptance rule, so that blanking can stay on for
the other streams, and `ID` reads 0x53504C03 (interface document, sections
6.3 and 9). The mask is a patch on a copy of the final revision's RTL, and
each layout is a functional ECO of its routed start layout: the final
revision's release 1.2 layout at 7.692 ns and the grade's release 1.3
layout at 6.666 ns. The patched RTL is synthesized, the cones of the
changed registers are copied into the routed database, the old gates are
swept, the new cells are placed in free sites with every start cell
locked, and the touched nets are routed again. The same ECO lays 152
spare groups, two NAND2, two NOR2, two inverters, a MUX2, a buffer and a
scan flop each, with their inputs tied, so that a later change can be made
in the metal layers. How the ECO ran is in run mask_eco_01.

The figures come from commit 5c738c8: the sign-off command with `--record`
on both mask configurations in its working tree (runs mask_signoff_01 and
mask_signoff_150_01), followed by the project's scripts, and the power of
the base's release 1.2 layout over the same stream window (run
stream_power_01). Later commits add records, documents, the must-fail
copy of the frozen check and a limit of two sign-off commands at a time.
In a clean checkout with the locked files beside it, every layout of
releases 1.0 to 1.4 was rebuilt byte for byte, and the release runs
(`signoff run ... --release`) of the base's 1.2 configuration and of both
mask configurations gave SIGNOFF PASS with nothing open, 31 checks each,
with `0 of 116 locked files are missing or changed` and the record 19 of
19, the same figures, and every project script passing on each (run
release_06). In that checkout `make signoff` ran the three commands side by
side, and the kernel killed the final revision's when the three took all
47 GB of the machine; it passed alone in the same checkout. A second whole
run with two at a time lost the base's command the same way, so the
target now runs them one at a time, and it has not passed as one run.

| Target | Specification | Final revision 1.4 (1.2) | 150 MHz grade 1.4 (1.3) |
|---|---|---|---|
| Setup at slow corner, 5% OCV, extracted | slack >= 0 at 7.692 ns (6.666 ns) | +0.058 ns (+0.182) | +0.166 ns (+0.173) |
| Hold at fast and slow corners | slack >= 0 | +0.052, +0.198 ns (+0.052, +0.198) | +0.053, +0.209 ns (+0.053, +0.209) |
| Scan mode, 20 MHz, shift and capture with `scan_en` free | slack >= 0 | setup +24.06 ns, hold +0.052 ns | setup +23.97 ns, hold +0.053 ns |
| Port budgets, electrical limits, throughput | met, 512 and 256 | met, 512 and 256 | met, 512 and 256 |
| Clock edges on every clock pin, every corner and mode | 0.20 ns at slow | 0.179 ns worst (0.179) | 0.185 ns worst (0.185) |
| Frozen: ports, pins, pin order, outline, placement, clock tree | start cells kept but those listed | passed; 68 swept gates, 4 new registers and 152 spare flops listed | passed; 69 swept gates, 4 new registers and 152 spare flops listed |
| Cells added, removed, resized, moved; nets rerouted | reported | 2,000, 68, 0, 0; 1,504 | 2,065, 69, 0, 0; 1,573 |
| ECO rounds | one to spare | 2 of 4 | 2 of 4 |
| Utilization, start + added - removed | at most 56% | 54.48% (53.67%) | 54.51% (53.67%) |
| Spare reach, every row site | at most 200 um | 192.8 um, 152 groups | 192.5 um, 152 groups |
| `clk` chains, `aclk` chain | within one flop | 14 of 792 and 1 of 793, 98 | 14 of 792 and 1 of 793, 98 |
| Power over the stream, typical corner | reported | 327.6 mW (check: 322.7) | 380.3 mW (check: 374.7) |
| Static drop per rail at the stream power | 3% | 0.087% | 0.131% |
| Equivalence of the ECO netlist with the mask RTL's netlist | proved | proved | proved |
| Router DRC, antennas, DRC, LVS | clean | clean | clean |
| Reset nets flagged by the router's coupling estimate | none | none | none |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 30 checks incl. lock and frozen (mask_signoff_01); release bars, 31 (release_06) | SIGNOFF PASS, 30 checks incl. lock and frozen (mask_signoff_150_01); release bars, 31 (release_06) |

The power handed over is the mission mode's, a sustained stream, taken by
the power check between the figures `stream_start_ns` and
`stream_end_ns` of the workload run; the whole workload, which loads the
memories over AXI4-Lite for 63% of its window, is the duty-cycled case. The
figures outside brackets take the macros from their access rates
(`scripts/macro_power.py`); over the stream the check differs from them
only for the eight accumulator planes, which it puts 21 to 23% low (run
stream_power_01).

| Group, mW over the stream (typical) | Base 1.2 | Final revision 1.4 | Grade 1.4 |
|---|---|---|---|
| SRAM macros, from access rates (check) | 152.6 (147.8) | 152.6 (147.8) | 176.1 (170.5) |
| Registers | 94.7 | 96.5 | 111.0 |
| Logic | 46.4 | 45.6 | 53.5 |
| Clock network | 29.1 | 32.6 | 39.3 |
| Total, corrected (check) | 323.4 (318.5) | 327.6 (322.7) | 380.3 (374.7) |
| Static drop, worst rail | 0.097% | 0.087% | 0.131% |
| Whole workload, corrected (check) | 125.7 (91.6) | 128.1 (94.0) | 149.4 (110.0) |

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
A `make signoff SIGNOFF_FLAGS=--record` (the release 1.3 set, now `make
signoff-1.3`) from a clean checkout of commit a69bf96 with the locked files beside it then signed off release 1.2 of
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

- Both mask layouts give SIGNOFF PASS with the locked limits applied
  (`signoff/spol_rfi_mask.toml`, run mask_signoff_01, and
  `signoff/spol_150_mask.toml`, run mask_signoff_150_01), 30 checks each:
  lock, frozen against the start layout with ports, pins, pin order,
  outline, placement and clock tree kept but for the listed cells,
  equivalence of the ECO netlist with the mask RTL's netlist, the bench
  with the mask cases on the RTL and both netlists, coverage, mutants,
  setup at slow with 5% OCV and 230 ps at each period, hold at fast and
  slow, shift with capture and `scan_en` free, port budgets, electrical
  limits, power and static drop over the stream, DRC, LVS, antennas and
  throughput. Every project script passes on both: the four-state reset
  check on RTL and netlist, scan shift through all 16 chains with the new
  lengths, clock edges at most 0.185 ns at every corner and mode, flow
  against sign-off within 0.1 ps, floorplan and scan targets with the
  ECO's utilization and the spares counted apart, shift and capture, the
  noise estimate (no reset net flagged), the macro and grid check against
  the start, the spare reach, and the sign-off command's frozen check on a
  copy with one unlisted start cell moved by one site, which fails as it
  must. Each ECO ended in round 2 of 4 with no start cell resized or moved
  (run mask_eco_01).
- The mask cases (each stream masked alone, a masked and an unmasked
  stream together, a masked frame-end window, all streams masked,
  blanking off, refused writes, readback and the new `ID`) pass in the
  existing twelve runs at 130 and 150 MHz, with full line and branch
  coverage of the mask RTL and the mutant bars met (run mask_bench_01).
  The locked testbench, its patch and the locked cases are unchanged.
- `.ci/run` passes its 12 steps in 13.6 minutes, against 61 minutes for
  the 14 steps one after another of release 1.3 (run ci_01).
- Power is the mission mode's: the configurations of both mask layouts
  and the base's release 1.2 layout are measured over the stream window,
  and the macro estimate confirms the check for 14 of the 22 macros
  there (run stream_power_01).
- Release runs with the lock applied and nothing open: the base's 1.2
  configuration and both mask configurations, SIGNOFF PASS with 31 checks
  each, in a clean checkout where every layout of releases 1.0 to 1.4,
  both mask layouts included, was rebuilt byte for byte from committed
  files, and the views of both mask layouts were built and read back
  (within 5.5 ps pessimistic and 0.1 ps optimistic, 321 pins equal; run
  release_06).

Open, with reasons:

- The power check's figure for the eight accumulator planes is pending
  with a `tool:` reason (`signoff/pending`): over the stream it charges a
  plane's alternating reads and writes at the product of the enables'
  high times, 21 to 23% low. `scripts/macro_power.py` stands in for them.
  Over the whole workload every macro is affected, as before.
- `make signoff` has not passed as one run: with three sign-off commands
  side by side, and again with two, one was killed for memory (run
  release_06). Each part passed in the same clean checkout, and the target
  now runs the commands one at a time, which was not run as a whole.
- The final revision's setup slack fell from +0.182 to +0.058 ns at slow.
  The worst path is the input `scan_in[4]` to a scan input of a start
  register, made of start cells only, whose slew buffers' wires the router
  moved beside the new nets; the mask's own paths have more slack.
- Two mask registers of each layout precede a chain member 1.0 to 1.7 mm
  away, since the rule puts them into the shortest chains first.
- The power target of release 1.2 (at least 5% below release 1.1) is not
  met: 3.0% and 0.9% by the power check's figures (run recover_01).
- The base's ECO of release 1.2 met its targets only in the last of its
  four rounds (run signoff_06, section 2). Its layout is kept as released.
- Mutant 103 (104 in the final revision) survives, with mutants 10, 14
  and 99 of the mask RTL's draw in the same places as before (runs
  mutants_01 and mask_bench_01). The mutant bars are met.
- The grade has none of the RTL cuts that its plan names (run
  grade_trial_01).
- Not run: the kit's extra DRC rules and density rules, which a release of
  this size leaves out; glitch power; crossings in the scan mode; capture
  at the functional clock rates; `make signoff-1.3`, `make signoff-1.1` and
  `make signoff-1.0` for release 1.4 (their layouts were rebuilt by `make
  signoff` with the same figures, and `make signoff-1.1` passed at commit
  4efabe4). A masked stream's running average is not visible at the ports
  and is checked in the model only.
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
only when the content of their inputs changes. In a fresh clone of commit
723979e under `env -i` with an empty HOME, `.ci/run` passed all 12 steps
in 13.6 minutes on the 15-core machine (run ci_01).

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
make signoff          # release 1.4: the base's release 1.2 and both mask layouts, with their own scripts
make mask-eco-rfi     # the mask ECO of the final revision's 1.2 layout (mask-eco-grade: of the grade's 1.3 layout)
make mask-signoff-rfi # one mask layout: views, sign-off run and own scripts (mask-signoff-grade)
make mask-bench       # the mask RTL's lock, design, bench, coverage and mutants (mask-grade-bench: at 6.666 ns)
make stream-power-base # power and drop of the base's 1.2 layout over the stream window
make signoff-1.3      # release 1.3: release 1.2 of both revisions and the 150 MHz grade, each signed off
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
