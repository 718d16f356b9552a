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

The picture shows the routed base revision of release 1.1 (run
metal_eco_01, drawn by `make readme-picture BUILD=build/spol_metal_eco`): the SRAM macros
in rows with the logic in the channels between them, the sample and result
pins on the south edge, and the clock, reset, AXI4-Lite and scan pins on the
west edge.

## Release 1.1

This is release 1.1 of both revisions, a metal-only ECO of release 1.0. Its
cells, fill cells, their places and the netlist equal release 1.0's, so the
base layers are unchanged. The long reset-tree nets are rewired on Metal3
to Metal5 at triple spacing (run metal_eco_01), and the scan mode now times
shift, capture and the scan-enable tree together (run shift_capture_01).
The figures come from commit 465f87b: one `make signoff` from a clean
checkout of it, which rebuilt both release 1.0 layouts exactly, applied the
ECO to each, and ran the sign-off command and the project's own scripts on
both (runs signoff_04 and rfi_signoff_03), which wrote their figures to
`runs/signoff.csv`. The release runs (`signoff run ... --release`) of both ECO
configurations then gave SIGNOFF PASS with nothing open and record 19 of 19
(runs release_02 and rfi_release_02). Release 1.0's
figures stay in runs signoff_03, rfi_signoff_02, release_01 and
rfi_release_01. Records of every run are in
`runs/`.

| Target | Specification | Base | Final revision |
|---|---|---|---|
| Core clock, setup at slow corner, 5% OCV, extracted | 7.692 ns, slack >= 0 | +0.299 ns | +0.385 ns |
| AXI4-Lite clock and port budgets | 15.384 ns, 7.7 ns in and out | met, in the slack above | met, in the slack above |
| Hold at fast and slow corners | slack >= 0 | +0.089 ns, +0.326 ns | +0.127 ns, +0.362 ns |
| Scan mode, 20 MHz, shift and capture with `scan_en` free | slack >= 0 | setup +24.73 ns, hold +0.089 ns | setup +25.30 ns, hold +0.127 ns |
| `scan_en` paths, 40% port budget | slack >= 0 | setup +25.90 ns, hold +0.19 ns | setup +26.03 ns, hold +0.49 ns |
| Clock edges on every clock pin | 0.20 ns at slow | 0.187 ns worst | 0.170 ns worst |
| Throughput at the result port | 512 cycles per spectrum, 256 bins per sideband | 512 and 256 | 512 and 256 |
| Instances | about 105,000 | 93,417 synthesized, 115,278 placed | 96,017 synthesized, 115,996 placed |
| Utilization at placement | 52% base, at most 56% final | 52.04% | 53.67% of the same rows |
| Outline | under 7 mm2, near 1.3:1, frozen | 2,919 x 2,245 um, 6.553 mm2 | the same, frozen check passed |
| Base layers and netlist | equal to release 1.0 | frozen check passed, 474 nets rerouted | frozen check passed, 532 nets rerouted |
| Static IR drop per rail | 3% | 0.102% at 94.4 mW | 0.041% at 94.8 mW |
| Router DRC, antennas, DRC, LVS | clean | clean | clean |
| Coverage and mutants | 90%, 85% and 70% | 100%, 27 of 30, 17 of 20 | 100%, 27 of 30, 17 of 20 |
| Flow against sign-off, 20 worst ends | within 30 ps | within 0.1 ps | within 0.1 ps |
| Reset nets flagged by the router's coupling estimate | none (no sign-off bar) | 1 net, 0.63 of the supply | 1 net, 0.67 of the supply |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks (signoff_04) | SIGNOFF PASS, 29 checks incl. frozen (rfi_signoff_03) |

## Status

Both revisions of release 1.1 are signed off. One `make signoff` from a
clean checkout gave SIGNOFF PASS for the base's ECO configuration
`signoff/spol_metal_eco.toml` (run signoff_04) and the final revision's
`signoff/spol_rfi_metal_eco.toml` (run rfi_signoff_03). Both start from
their revision's release 1.0 final layout and keep its netlist, base
layers, clock tree, ports, pins, pin order and outline, which the frozen
check confirms. The project's own scripts pass on both ECO layouts: the
four-state reset check on the RTL and the synthesized netlist, scan shift
through all 16 chains, the clock-edge limit of 0.20 ns at every corner and
mode, the floorplan and scan targets, the comparison of the flow's slack
with sign-off's at the 20 worst setup and hold endpoints, shift and
capture timing at slow and fast (and its must-fail run), and for the final
revision the frozen check of macros, pins, outline and supply grid against
the base's floorplan DEF (and its three must-fail copies). The hand-off
views of both were built from the ECO layouts and read back into an empty
chip (run views_03), and the integration notes are in
`doc/integration.rst`. The flow, constraints and RTL that built release
1.0 are unchanged, and the release 1.0 layouts that `make signoff` rebuilt
equal release 1.0's DEF for DEF; `make signoff-1.0` signs them off with
their own configurations, which was not run again for release 1.1. The
design is one flat level, so the sign-off command's own timing is the flat
timing of the block.

Open, with reasons:

- Noise is judged by no sign-off check. The router's own estimate still
  flags one reset-tree net of each revision, each driven by a
  `sg13g2_buf_8` over more than a millimetre: `net21008` in the base at
  0.63 of the supply (1,169 um) and `reset_tree_1901_1_4` in the final
  revision at 0.67 (1,883 um, which the rewiring lengthened from 817 um).
  The estimate counts the driver's holding resistance, and a
  `sg13g2_buf_16` driver alone clears each. No wiring setting that was
  tried cleared the base's net. The final revision's net was not flagged
  at its 1.0 length, so an ECO that bounds a rewired net's detour might
  clear it, which was not tried. A stronger driver or a repeater halfway
  along each, and a repeater on the base's reset root net, need a change
  to the base layers (run metal_eco_01).
- Mutant 103 (104 in the final revision) survives: a START just after a
  drain leaves an item in filter 3, whose extra history write is overwritten
  before any read, and no test reached an output difference. Its proof holds
  only outside that one-cycle stop (run mutants_01). The mutant bars are
  met (27 of 30, 17 of 20).
- Not run: the kit's extra DRC rules and density rules, which a release of
  this size leaves out; glitch power; crossings in the scan mode; capture
  at the functional clock rates. 1,552 of 40,190 compare points of the RTL
  check rest on random cycles.
- The SRAM timing rests on the kit's Liberty views, and `test_mode` is
  untimed in the hand-off models, since both modes hold it by case
  analysis.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, the sign-off command's lock, design, bench, coverage and mutant
checks, the proofs of the surviving mutants, the flow at full size through
routing, fill and GDS, the metal ECO of release 1.1, the early sign-off, the floorplan check, the sign-off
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
make signoff          # release 1.1 of both revisions: ECO, sign-off runs, own scripts and views
make signoff-1.0      # release 1.0 of both revisions, as before the ECO
```

The project needs the installed `signoff` command (version 1.6d), which is
the project's sign-off, the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD-flow-scripts' platform files in `$FLOW_HOME`, OpenROAD, Yosys with
SymbiYosys, Verilator, KLayout, ImageMagick for the pictures, Python 3 with
NumPy, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with the step each one runs.
