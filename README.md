# Zeolite-SPOL

Zeolite-SPOL is the full-Stokes, sideband-separating spectropolarimeter of one
receiver beam. It takes the two mixer outputs of each of two polarizations as
four 8-bit IF streams, filters them in four-tap polyphase filter banks, forms
two 512-point spectra, separates upper and lower sidebands into 256 bins each,
forms I, Q, U and V, and integrates them in eight 32-bit planes that software
controls over AXI4-Lite. The block `spol` is one flat level in IHP SG13G2 at
130 MHz, with 22 SRAM macros. It comes in two revisions: the base revision,
and the final revision with RFI blanking, laid out in the base's frozen
outline, pins, macro placement and supply grid.

<img src="doc/images/spol_routed.png" width="480" alt="Routed layout of spol">

The picture shows the routed base revision of release 1.2 (run
signoff_06, drawn by `make readme-picture BUILD=build/spol_recover`): the
SRAM macros in rows with the logic in the channels between them, the sample
and result pins on the south edge, and the clock, reset, AXI4-Lite and scan
pins on the west edge.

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
| Power at the sustained workload | at least 5% below 1.1's | 91.56 mW, 3.0% below (94.38) | 93.91 mW, 0.9% below (94.76) |
| Setup floor of the power recovery | stated, at least +0.10 ns | +0.15 ns in the ECO, +0.199 ns signed off | +0.15 ns in the ECO, +0.182 ns signed off |
| Clock tree | shallower | 12 levels, clk 2.056 ns at slow (13, 2.212) | 13 levels, clk 2.103 ns at slow (13, 2.118) |
| Static IR drop per rail | 3% | 0.051% (0.102%) | 0.045% (0.041%) |
| Router DRC, antennas, DRC, LVS | clean | clean | clean |
| Flow against sign-off, 20 worst ends | within 30 ps | within 0.2 ps | within 0.4 ps |
| Reset nets flagged by the router's coupling estimate | none | none (1 net, 0.63) | none (1 net, 0.67) |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 30 checks incl. lock and frozen (signoff_06); release bars, 31 (release_04) | SIGNOFF PASS, 30 checks incl. lock and frozen (rfi_signoff_05); release bars, 31 (rfi_release_04) |

## Status

Both revisions of release 1.2 give SIGNOFF PASS with the locked limits
applied: `signoff/spol_recover.toml` (run signoff_06) and
`signoff/spol_rfi_recover.toml` (run rfi_signoff_05), each frozen against
its revision's release 1.1 layout for ports, pins, pin order and outline.
The project's own scripts pass on both 1.2 layouts: the router's noise
estimate (no reset net flagged, and it fails on the release 1.1
layouts), the four-state reset check on the RTL and the netlist, scan
shift through all 16 chains, the clock-edge limit of 0.20 ns at every
corner and mode (and its must-fail run), the floorplan and scan targets,
the comparison of the flow's slack with sign-off's, shift and capture
timing at slow and fast (and its must-fail run), the frozen check of
macros, pins, outline and supply grid against release 1.1 (and its three
must-fail copies), and the hold-cell report. The hand-off views of both
were built from the 1.2 layouts and read back (run signoff_06, section 4),
and `doc/integration.rst` gives the new clock arrivals and port register
skew. `make signoff-1.1` passed from a clean checkout of commit ff26a93
with the locked files beside it (runs spol_metal_eco and
spol_rfi_metal_eco, 31 checks each), and rebuilt the release 1.0 and 1.1
layouts DEF for DEF; the run of commit 4efabe4 rebuilt the 1.0 and 1.1
layouts of both revisions identically again, and `make signoff-1.1` then
passed in that clean checkout too (run signoff_06, section 8). `.ci/run` passed all 12 of
its steps in a fresh clone of commit 4efabe4 with an empty environment and
HOME, in 28 minutes. The design is one flat level, so the sign-off
command's own timing is the flat timing of the block.

Against the targets of release 1.2:

- Hold-cell area: met, 10,632 um2 in the base (at most 21,124) and
  3,072 um2 in the final revision (at most 19,423), from 42,248 and
  38,846 um2. The SRAM classes fell from 1,261 and 1,205 cells to 21 and
  none, the scan links from 2,255 and 2,100 to 6 and 1.
- Power: not met. 91.56 mW in the base (3.0% below 94.38, target
  89.6) and 93.91 mW in the final revision (0.9% below 94.76, target
  90.0). Three attempts are recorded in run recover_01: the 1.2 cures
  together (best base layout 90.84 mW), power recovery on every path with
  slack (no change: the setup floor ends it), and slower repair slews
  (91.66 mW, worse). What limits it: the registers (39.8 and 40.6 mW,
  nearly all their clock pins' internal power) and the macros (20.6 mW)
  take 64%, which only clock gating in the RTL would reduce; the hold
  cells took under 1 mW; and in the final revision the tree builder made a
  deeper tree than in the base (13 levels and 620 upper buffers against 12
  and 455), which ate the leaves' saving.
- Reset nets flagged by the router's estimate: met, none in either
  revision (release 1.1 had one in each). Commit 4efabe4 puts buf_16
  repeaters along the routed path of each kept reset net whose path to its
  farthest load is over 700 um, in placement rows only, in every ECO round
  (run recover_02); the two nets that run signoff_05 left flagged in the
  base were each routed round SRAMs, and the repeater that the earlier
  step put halfway between driver and loads had been legalized beside the
  driver. Nets that climb a channel between SRAMs without placement rows
  cannot be cut there; the longest kept reset net is now 1,181 um in the
  base (1,896 um before). No sign-off check judges noise.
- Setup floor: the power recovery stops at +0.15 ns at slow; the signed-off
  slack is +0.199 and +0.182 ns.
- Every other target of the specification is met as in release 1.1,
  including utilization (52.04% and 53.67%), throughput, static drop and
  the 0.20 ns clock edges.

Open, with reasons:

- The power target, above.
- The base's ECO met its targets only in the last of its four rounds
  (run signoff_06, section 2); a change that needs a fifth round would end
  the ECO with its targets open, which the project's clock-edge and noise
  checks would then report.
- Mutant 103 (104 in the final revision) survives: a START just after a
  drain leaves an item in filter 3, whose extra history write is overwritten
  before any read, and no test reached an output difference. Its proof holds
  only outside that one-cycle stop (run mutants_01). The mutant bars are
  met (27 of 30, 17 of 20).
- Not run: the kit's extra DRC rules and density rules, which a release of
  this size leaves out; glitch power; crossings in the scan mode; capture
  at the functional clock rates; `make signoff-1.0` was not run again
  for release 1.2 (its layouts were rebuilt identically by `make
  signoff`). 1,556 of 40,190 compare points of the RTL check rest on
  random cycles.
- The SRAM timing rests on the kit's Liberty views, and `test_mode` is
  untimed in the hand-off models, since both modes hold it by case
  analysis.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, the sign-off command's lock, design, bench, coverage and mutant
checks, the proofs of the surviving mutants, the release 1.0 flow at full
size through routing, fill and GDS, the release 1.2 layout of the base, the
early sign-off, the floorplan check, the sign-off
command's layout and timing checks on the final layout, and the equivalence
of both netlists with the RTL. Stages rebuild only when the content of their
inputs changes.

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
make signoff          # release 1.2 of both revisions: layouts, sign-off runs, own scripts and views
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
