# Zeolite-SPOL

Zeolite-SPOL is the full-Stokes, sideband-separating spectropolarimeter of one
receiver beam. It takes the two mixer outputs of each of two polarizations as
four 8-bit IF streams, filters them in four-tap polyphase filter banks, forms
two 512-point spectra, separates upper and lower sidebands into 256 bins each,
forms I, Q, U and V, and integrates them in eight 32-bit planes that software
controls over AXI4-Lite. The block `spol` is one flat level in IHP SG13G2 at
130 MHz, with 22 SRAM macros. It comes in two revisions, the base and the final
revision with RFI blanking, in one frozen outline, pin order, macro placement
and supply grid. The final revision, which carries a per-stream detector mask
and per-stream flagged bits, also comes in a 150 MHz grade.

<img src="doc/images/spol_rfi_relayout.png" width="480" alt="Routed final revision, release 1.6">

The picture shows the final revision's release 1.6 layout (`make
rfi-relayout-picture`): the SRAM macros in rows, the sample input and result
output in the south band, and the register block in the west gap between
SRAM rows. The base revision's layout is in `doc/images/spol_routed.png`.

## Release 1.6

Release 1.6 mends three faults of the control in both revisions and the
grade. ABORT keeps the spectra count (`STATUS[30:16]`) until the next
START. The overflow bits take the FFTs' saturation reports only in RUN
and DRAIN, so a report in flight at ABORT does not mark a run started at
once after it. The address, data and byte-mask registers of the window
and calibration memories have no reset, so a reset during a write drops
only the enables, and no other word can change. The register map and `ID`
are those of release 1.5.

All three designs are laid out again from their RTL, in the base's
floorplan DEF, which is unchanged byte for byte, so the outline, pins, pin
order, macro placement and supply grid are those of every earlier release.
The base takes the layout settings of release 1.2, the final revision the
same, and the grade those of release 1.3. The ECO scripts and patches of
releases 1.1, 1.4 and 1.5 stay in `eco/` and `flow/` outside this build,
and run at commit d23b55f with the releases they made.

The table gives the targets against release 1.6's figures, which come from
commit f00a91c (run signoff_09, `make signoff` in a clean checkout; later commits
hold records and documents only).

| Target | Specification | Base | Final revision | Grade |
|---|---|---|---|---|
| Setup at slow, 5% OCV, extracted | slack >= 0 at 7.692 ns (grade 6.666 ns) | +0.239 ns | +0.226 ns | +0.083 ns |
| Hold at fast and slow | slack >= 0 | +0.039, +0.171 ns | +0.046, +0.177 ns | +0.043, +0.185 ns |
| Synthesized cells, buffers and ties aside | planned 105,000, at most 157,500 | 90,018 | 94,288 | 94,288 |
| Utilization of the rows, placed netlist | base 52% +- 0.5, every design at most 56% | 51.25% (open) | 53.55% | 53.55% |
| Power, typical corner | reported | 90.73 mW, workload (check) | 325.6 mW, stream (check: 320.8) | 377.1 mW, stream (check: 371.5) |
| Static drop per rail | 3% | 0.056% | 0.094% | 0.141% |
| Clock edges, every pin, corner and mode | 0.20 ns at slow | 0.190 ns worst | 0.178 ns worst | 0.188 ns worst |
| Hold cells | reported | 705, 5,211 um2 | 492, 3,894 um2 | 1,156, 8,903 um2 |
| `clk` chains, `aclk` chain | within one flop | 14 of 760 and 1 of 759, 98 | 5 of 793 and 10 of 792, 98 | 5 of 793 and 10 of 792, 98 |
| Outline, pins, pin order, macros, grid | those of the floorplan DEF | equal | equal | equal |
| Registers behind the coefficient memories' address, data and mask pins | no asynchronous clear or set | none of 46 | none of 46 | none of 46 |
| Nets flagged by the router's noise estimate | none | none | none | none |
| Sign-off command | SIGNOFF PASS | 30 checks; release bars, 31 | 30 checks; release bars, 31 | 30 checks; release bars, 31 |

The base's power is the check's figure over the whole workload, which
charges the SRAM macros too little (`signoff/pending`, row
`macro_power_workload`). The final revision and the grade are taken over
the stream, with the eight accumulator planes from their access rates
(`scripts/macro_power.py`, `make stream-macro-power`), since the check
puts them 20.5 to 23.2% low.

## Status

Closed:

- `make signoff` passed as one run in a clean checkout of commit f00a91c
  with the locked files beside it, in 2 h 06 min: SIGNOFF PASS for the
  base, the final revision and the grade, 30 checks each with the lock
  applied, every project script passing and every must-fail copy failing
  (run signoff_09). The release runs (`--release`) of the three
  configurations in the same checkout gave SIGNOFF PASS with nothing open,
  31 checks each, `0 of 116 locked files are missing or changed` and
  record 19 of 19.
- The three faults: the extra bench `tb/spol_stop_tb.sv`, which the
  configurations run in their coverage and mutant checks, fails on the
  release 1.5 RTL of both revisions and passes on the mended RTL, and
  `scripts/macro_reset.py` fails on the release 1.5 netlist (46 registers)
  and passes on every release 1.6 netlist (run relayout_01).
- `.ci/run` passed 12 of 12 steps in a clean clone of commit f00a91c with
  no HOME set, in 15 min (run ci_02).

Open, with reasons:

- The base fills 51.25% of the rows, below the 52% +- 0.5 that sized the
  core at RTL freeze. The mended base netlist synthesizes 1.7% smaller, and
  the outline is frozen (`signoff/pending`, row `floorplan_base_utilization`;
  run ci_02).
- The base misses the power target of release 1.2 (at least 5% below
  release 1.1's 94.4 mW by the power check), at 3.9%.
- The release 1.6 layouts carry no spare cells. Release 1.4's spare groups
  were laid by its ECO and are gone with the new layouts, so a later
  metal-only change needs spares laid first.
- The power check's SRAM figures are too low wherever a macro's enables
  are high together (`signoff/pending`, rows `macro_power_workload` and
  `macro_power_planes`), and `scripts/macro_power.py` stands in for them.
- Mutants 9, 13, 28, 98, 102 and 103 of the base's draw and 10, 14, 99,
  103 and 104 of the final revision's survive, the same six sites as
  before. Run mutants_01 proves that five cannot change an output. The
  mutant bars are met.
- Not run: the kit's extra DRC rules and density rules, glitch power,
  crossings in the scan mode, capture at the functional clock rates, and
  the extra bench on gate-level netlists (the gate-level check runs the
  design's own bench).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, the proofs of the surviving mutants, and the sign-off command's
lock, design, bench, coverage and mutant checks on the base and on the
final revision (`make flag-bench`), with the extra bench of ABORT in the
coverage and mutant checks. It lays out the base once at full size with
the flow's first settings (`make final`) and runs on it the early
sign-off, the floorplan check and its must-fail run, the sign-off
command's layout and timing checks, and the equivalence of both netlists
with the RTL. The steps run side by side at fixed thread counts, at most
15 threads in all, and each writes its log to `build/ci/`. The last line
counts the steps that passed and failed. The release layouts, their
sign-off, the views and the release runs are left to `make signoff`.
Stages rebuild only when the content of their inputs changes.

```
make bench                 # lock, design, bench, coverage and mutants of the base
make flag-bench            # the same for the final revision (flag-grade-bench: at 6.666 ns)
make formal                # proofs of the surviving mutants
make final                 # the base with the flow's first settings, through GDS and extraction
make layout-checks         # placement, routing, grid, constraints and slack of that layout
make equiv                 # synthesized netlist against the RTL
make recover-final         # the base's release layout (settings of flow/recover.tcl)
make rfi-relayout-final    # the final revision's release layout
make grade-relayout-final  # the 150 MHz grade's release layout (settings of flow/spol_150.tcl)
make signoff               # all three release layouts, their views, sign-off runs and own scripts
make rfi-relayout-signoff  # one layout's views, sign-off run and own scripts (grade-relayout-signoff)
make relayout-port-skew    # clock arrival at the port registers of the three layouts
make check-macro-reset     # the coefficient memories' write pins against asynchronous resets
make stream-power-base     # power and drop of the base over the stream window
make rfi-relayout-picture  # the README's picture
```

The project needs the installed `signoff` command (version 1.6d) for
sign-off, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' platform
files in `$FLOW_HOME`, OpenROAD, Yosys with SymbiYosys, Verilator, KLayout,
ImageMagick for the pictures, Python 3 with NumPy, and the synthesis,
layout, simulation and equivalence tools that `tools/README.rst` lists with
the step each one runs. The Z3 solver is needed only for the release 1.5
ECO at commit d23b55f.

Earlier releases and their figures are in `doc/release_history.rst`, and
the specification, interface, integration notes and design review in `doc/`.
