# Zeolite-SPOL

Zeolite-SPOL is the full-Stokes, sideband-separating spectropolarimeter of one
receiver beam. It takes the two mixer outputs of each of two polarizations as
four 8-bit IF streams, filters them in four-tap polyphase filter banks, forms
two 512-point spectra, separates upper and lower sidebands into 256 bins each,
forms I, Q, U and V, and integrates them in eight 32-bit planes that software
controls over AXI4-Lite. The block `spol` is one flat level in IHP SG13G2 at
130 MHz, with 22 SRAM macros. It comes in two revisions, the base and the final
revision with RFI blanking, in one frozen outline, pin order, macro placement
and supply grid. The final revision also comes in a 150 MHz grade. It carries
a per-stream detector mask from release 1.4 and per-stream flagged bits from
release 1.5.

<img src="doc/images/spol_rfi_flag_eco.png" width="480" alt="Routed final revision with the status ECO's nets">

The picture shows the final revision's release 1.5 layout with the status
ECO's nets highlighted (run flag_eco_01, `make flag-picture`): the SRAM
macros in rows, the detector at the south-west, the register block in the
west gap between SRAM rows, and the flag signals crossing the macro field in
the channel near x = 755 um. The base revision's layout is in
`doc/images/spol_routed.png`.

## Release 1.5

Release 1.5 adds four sticky status bits to the final revision and its
150 MHz grade, one per stream in `STATUS[11:8]`, set by the detector's raw
flag while the block has acquired, cleared by START and reset, and `ID`
reads 0x53504C04 (specification section 9.5, interface 6.2 and 9). The base
revision's release 1.2 layout is unchanged. The final revision's change is
metal only: 38 spare gates, 4 spare flops and 24 spare buffers of the 152
groups that release 1.4 laid, with no cell added, removed, moved or resized
and fill unchanged. Each changed read data bit is patched inside its cone,
at a net with room for two spare gates, proved equal to the patched RTL's
netlist by the solver. No metal-only change closed at the grade's
6.666 ns (four attempts, run flag_eco_01), so **the grade's release 1.5 is
not metal-only**: it is a placement-frozen ECO by the method of release 1.4,
with 392 cells added in free sites and every start cell in place.

The table gives the targets of release 1.5 against release 1.4. Release
1.5's figures come from commit 19223b5 (run release_07; later commits hold
records and documents only); release 1.4's from
commit 5c738c8 (runs mask_signoff_01, mask_signoff_150_01, confirmed by
signoff_08).

| Target | Specification | Final revision 1.4 | Final revision 1.5 | Grade 1.4 | Grade 1.5 |
|---|---|---|---|---|---|
| Change | | functional ECO | metal only, spares | functional ECO | placement frozen |
| Setup at slow, 5% OCV, extracted | slack >= 0 at 7.692 ns (grade 6.666 ns) | +0.058 ns | +0.055 ns | +0.166 ns | +0.157 ns |
| Hold at fast and slow | slack >= 0 | +0.052, +0.198 ns | +0.052, +0.198 ns | +0.053, +0.209 ns | +0.053, +0.209 ns |
| Cells added, removed, resized, moved | reported | 2,000, 68, 0, 0 | 0, 0, 0, 0 | 2,065, 69, 0, 0 | 392, 81, 0, 0 |
| Nets rerouted | reported | 1,504 | 237 | 1,573 | 1,051 |
| Stream power, typical corner | reported | 327.6 mW (check: 322.7) | check: 322.8 mW | 380.3 mW (check: 374.7) | check: 374.8 mW |
| Static drop per rail, stream | 3% | 0.087% | 0.087% | 0.131% | 0.131% |
| Utilization, start + added - removed | at most 56% | 54.48% | 54.48% | 54.51% | 54.61% |
| Clock edges, every pin, corner and mode | 0.20 ns at slow | 0.179 ns worst | 0.179 ns worst | 0.185 ns worst | 0.186 ns worst |
| `clk` chains, `aclk` chain | within one flop | 14 of 792 and 1 of 793, 98 | 10 of 792 and 5 of 793, 98 | 14 of 792 and 1 of 793, 98 | 10 of 792 and 5 of 793, 98 |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks; release bars, 31 (release_07) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks; release bars, 31 (release_07) |

Release 1.4's stream power takes the macros from their access rates
(`scripts/macro_power.py`), since the check puts the eight accumulator planes
21 to 23% low (run stream_power_01). That correction was not computed again
for release 1.5, whose check figures are within 0.13 mW of release 1.4's.

## Status

Closed:

- `make signoff` of release 1.5 passed as one run in a clean checkout with
  the locked files beside it: SIGNOFF PASS for the base's release 1.2 and
  both status layouts, 30 checks each with the lock applied, every project
  script passing and every must-fail copy failing (run release_07). The
  final revision's frozen check keeps the base layers (0 changes) and
  reports 0 cells added, removed, resized and moved. The release runs
  (`--release`) of both status configurations in the same checkout gave
  SIGNOFF PASS with nothing open, 31 checks each, `0 of 116 locked files
  are missing or changed` and record 19 of 19.
- `make signoff-1.4` (then `make signoff`) passed as one run in a clean
  checkout, with release 1.4's figures (run signoff_08).
- Bench, coverage (100% of lines and branches) and mutants of the 1.5 RTL at
  130 and 150 MHz, with nine new cases, and the bench failing on the 1.4 RTL
  (run flag_bench_01).

Open, with reasons:

- The grade's release 1.5 is not metal-only. Four metal-only attempts missed
  by 0.39 to 2.7 ns on the late status select, the start term and the
  detector's flag, with the register block's spare groups 150 to 300 um
  apart at 6.666 ns (run flag_eco_01, target `make flag-metal-grade`).
- The final revision used the spares round the register block: a whole
  spare group is now up to 671 um from a row site there, and NAND2 cells
  and buffers up to 570 um, against release 1.4's 200 um (run flag_eco_01).
- Two mask registers of each layout precede a chain member 1.0 to 1.7 mm
  away (run mask_eco_01). They stay until a new layout, since their link
  buffers are release 1.4 cells that a metal-only change cannot remove.
- The base's release 1.2 layout misses the power target of release 1.2 (at
  least 5% below release 1.1), at 3.0% by the power check's figures (run
  recover_01).
- Mutants 10, 14, 99, 103 and 104 survive; mutants_01 shows that none can
  change an output (runs flag_bench_01, mutants_01). The mutant bars are met.
- Not run: the kit's extra DRC rules and density rules, glitch power,
  crossings in the scan mode, capture at the functional clock rates, a
  detector-side trial of the grade, and `.ci/run` in this session.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, the proofs of the surviving mutants, and the sign-off command's
lock, design, bench, coverage and mutant checks on the base and on the final
revision with the mask and the status bits (`make flag-bench`). It lays out the base once at full
size (`make final`) and runs on it the early sign-off, the floorplan check
and its must-fail run, the sign-off command's layout and timing checks, and
the equivalence of both netlists with the RTL. The steps run side by side at
fixed thread counts, at most 15 threads in all, and each writes its log to
`build/ci/`. The last line counts the steps that passed and failed. The
other layouts, their sign-off, the views and the release runs are left to
`make signoff`. Stages rebuild only when the content of their inputs
changes.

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
make signoff          # release 1.5: the base's release 1.2 and both status layouts, with their own scripts
make signoff-1.4      # release 1.4: the base's release 1.2 and both mask layouts
make flag-eco-rfi     # the metal-only status ECO of the final revision (flag-eco-grade: placement-frozen, grade)
make flag-signoff-rfi # one status layout: views, sign-off run and own scripts (flag-signoff-grade)
make flag-bench       # the 1.5 RTL's lock, design, bench, coverage and mutants (flag-grade-bench: at 6.666 ns)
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

The project needs the installed `signoff` command (version 1.6d) for
sign-off, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' platform
files in `$FLOW_HOME`, OpenROAD, Yosys with SymbiYosys, Verilator, KLayout,
ImageMagick for the pictures, Python 3 with NumPy, the Z3 solver for the ECO's proofs, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with the step
each one runs.

Earlier releases and their figures are in `doc/release_history.rst`, and
the specification, interface, integration notes and design review in `doc/`.
