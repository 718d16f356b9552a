==============================
Zeolite-SPOL Integration Notes
==============================

1 Design
========

Zeolite-SPOL is the spectropolarimeter of one receiver beam, delivered as one
flat hard block named ``spol`` in IHP SG13G2. It exchanges samples and
results with the neighbouring capture and framing block on its south edge and
is controlled over AXI4-Lite from the west. Three layouts are delivered: the
base revision, the final revision with RFI blanking, and the final
revision's 150 MHz grade (section 9). All three are laid out in the base's
floorplan DEF, so they have the same outline, pins, pin order, macro
placement and supply grid, and the chip floorplan does not change between
them. The function is defined in the Zeolite-SPOL Specification and the ports
in the Zeolite-SPOL Interface.

These notes describe release 1.6. ABORT keeps the spectra count
(``STATUS`` bits [30:16]) until the next START, and the overflow bits take
the FFTs' reports only in RUN and DRAIN, so a report still in flight at
ABORT does not mark a run started at once after it. A reset during a memory
write is covered in section 5. The register map and ``ID`` of each design
are those of the Zeolite-SPOL Interface, sections 6 and 9.

Each of the three designs is laid out from its RTL in the base's floorplan
DEF, which is the same file, byte for byte, as in every earlier release.
The sign-off command's frozen check of ports, pins, pin order and outline,
and the project's frozen check of macros and grid, pass against that DEF
for all three layouts (run signoff_09). The base layers (cells, clock tree,
scan order and wiring) are new in all three layouts, so test patterns,
timing models and parasitics must be taken from the release 1.6 views of
section 3. The base and the final revision use the layout settings of
``flow/recover.tcl``. The grade uses those of ``flow/spol_150.tcl``, which
start from the same settings and change only the SRAM clocks and the
placement of the reset synchronizers. The layouts have the following
features:

- The SRAM clock pins are fed from higher up the clock tree, so that the
  macros' hold is met in the tree rather than by delay cells. The clock
  tree stage schedules them 0.40 ns ahead of the registers at the fast
  corner, which it scales to 0.95 ns at slow in the base and 0.90 ns in
  the final revision (run signoff_09). The read registers of the 512-word
  SRAMs take no late clock. The grade differs (section 9).
- The scan chains follow the clock tree, so the flops of a leaf follow each
  other on their chain. Each chain keeps its ``scan_in`` and ``scan_out``
  pins and its clock domain (section 6).
- The clock tree's leaf buffers may be as small as ``sg13g2_buf_2``. The
  hold repair works to a margin of 0.03 ns before routing and 0.01 ns on the
  extracted wires, and cells on paths with setup slack to spare are made
  smaller after routing, down to +0.15 ns at slow.
- The reset trees are built of ``sg13g2_buf_8`` and ``sg13g2_buf_16``
  cells, with ``sg13g2_buf_16`` repeaters along the routed path of reset
  nets longer than 700 um. The reset's function and timing at the pins
  are those of section 5.
- A clock net with a pin slower than 0.19 ns has its driver upsized after
  routing, which keeps every clock pin within the limit of section 4.
- The layouts carry no spare cells. A later metal-only change would need
  spare cells laid first, which changes the base layers.

2 Outline and Pins
==================

The outline is a rectangle of 2,919.00 um by 2,245.00 um (6.553 mm2), with
the long edge south. The rows cover the core from (10.08, 11.34) um to
(2,908.80, 2,230.20) um, and the 22 SRAM macros stand in two columns with
their pins facing the logic. The pins are placed as below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Pins
     - Ports
   * - south
     - 172
     - sample input under the west column and result output under the east
       column, in the neighbour's pin order (Zeolite-SPOL Interface, section
       2.2), on Metal3 and Metal4
   * - west
     - 147
     - ``clk``, ``s_axi_aclk``, ``rst_n``, AXI4-Lite and scan
   * - north, east
     - 0
     - none
   * - top
     - 2
     - ``VDD`` and ``VSS`` on the TopMetal1 straps

The neighbour is placed against the south edge, and the control fabric and
the clock and reset sources lie to the west. The port budgets assume the
external delays of the Zeolite-SPOL Interface, section 2.3: 3.1 ns into the
sample pins, 3.5 ns from the result pins and 7.7 ns on the AXI4-Lite pins,
counted from the mean clock arrival at the block's registers.

3 Hand-off Views
================

``make recover-views``, ``make rfi-relayout-views`` and ``make
grade-relayout-views`` build the views of the base, the final revision and
the grade from a clean checkout, in ``build/spol_recover/views/``,
``build/spol_rfi_relayout/views/`` and ``build/spol_150_relayout/views/``.
The layouts alone come from ``make recover-final``, ``make
rfi-relayout-final`` and ``make grade-relayout-final``, and ``make
signoff`` builds all three with their views. Nothing built is committed.
Each folder holds the files below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``final/spol.gds`` (one folder up)
     - the routed block with the kit's cell and SRAM layouts merged
   * - ``spol.lef``
     - abstract with the outline, the 321 pins and the obstructions
   * - ``spol.v``
     - routed Verilog netlist with the 16 scan chains, fill cells left out
   * - ``spol_func.sdc``, ``spol_shift.sdc``
     - constraints of each mode with plain numbers, readable without this
       project's tools; their port delays count from one register clock pin
       inside the block, so they are read with the netlist; the shift file
       is written from ``constraints/spol_shift_capture.sdc``
   * - ``spol_slow_1p08V_125C.spef``, ``spol_typ_1p20V_25C.spef``,
       ``spol_fast_1p32V_m40C.spef``
     - parasitics of the routed block, the extraction and corner scaling
       that the block was signed off with
   * - ``spol_func_CORNER.lib``, ``spol_shift_CORNER.lib``
     - timing abstract of each mode at the slow, typical and fast corners:
       setup and hold of every input, clock to output of every output and
       the pin capacitances, for ``clk`` and ``s_axi_aclk``; the shift
       models time the scan ports and ``scan_en``

The abstracts and models of all three layouts were read back into an empty
chip and compared with the block's flat timing at the slow and fast corners
in both modes (run signoff_09). At every read-back corner and mode the
models' port timing is within 8.4 ps of the flat timing on the pessimistic
side and 0.2 ps on the optimistic side, and the abstract's 321 pins equal
the DEF's. The chip must propagate its clocks to the block's clock pins and
apply the block's 5% derates to the models.
``scan_en`` has setup and hold arcs to ``clk`` and ``s_axi_aclk`` in the
shift models. ``test_mode`` is held by case analysis in both modes and
carries only its pin capacitance, and ``scan_en`` is held at 0 in the
functional models.

4 Clocking
==========

The block has two clock pins on the west edge. ``clk`` is the 130 MHz core
clock. ``s_axi_aclk`` is ``clk`` divided by two in the chip's clock
generator, and is the same clock that the control fabric uses. In mode
``func`` its rising edges must coincide with every other ``clk`` edge at the
block's pins, and paths between the domains are ordinary timed paths of one
core period that depend on that alignment. In mode ``shift`` both pins run
at 20 MHz in phase, so the clock generator must then drive ``s_axi_aclk`` at
the frequency of ``clk``.

The block balances its two trees inside, with the ``aclk`` tree delayed at
its root. The chip delivers the two clocks with their edges aligned at the
pins and budgets the insertion delays below, which are the mean arrivals at
the registers in the layouts of run signoff_09, timed with that run's
parasitics (``scripts/port_skew.tcl``, both modes alike). The SRAM clock
pins are not registers and arrive earlier (section 1).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Revision and clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
     - Run
   * - base, ``clk``
     - 2.331
     - 1.497
     - 1.019
     - signoff_09
   * - base, ``aclk``
     - 2.438
     - 1.516
     - 1.026
     - signoff_09
   * - final, ``clk``
     - 2.197
     - 1.438
     - 1.004
     - signoff_09
   * - final, ``aclk``
     - 2.343
     - 1.456
     - 0.983
     - signoff_09

The port budgets count from these means. The neighbouring blocks close
their timing against the arrivals at the registers behind each port group,
earliest to latest, from the same run (mean of early and late arrival, ns):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Revision and ports
     - Slow
     - Typical
     - Fast
   * - base, ``sample_*`` (34)
     - 2.221 to 2.251
     - 1.410 to 1.428
     - 0.954 to 0.965
   * - base, ``result_*`` (138)
     - 2.207 to 2.319
     - 1.382 to 1.467
     - 0.921 to 0.985
   * - base, AXI4-Lite (110)
     - 2.432 to 2.446
     - 1.512 to 1.523
     - 1.022 to 1.031
   * - final, ``sample_*``
     - 2.075 to 2.160
     - 1.370 to 1.411
     - 0.964 to 0.987
   * - final, ``result_*``
     - 2.163 to 2.253
     - 1.415 to 1.496
     - 0.996 to 1.059
   * - final, AXI4-Lite
     - 2.336 to 2.348
     - 1.450 to 1.462
     - 0.976 to 0.988

Every clock pin inside the block sees a transition of at most 0.20 ns at the
slow corner (Zeolite-SPOL Specification, section 4.4). The project's
clock-edge check on the extracted layouts finds at most 0.190 ns in the
base, 0.178 ns in the final revision and 0.188 ns in the grade, at slow in
both modes (run signoff_09). The chip must drive ``clk`` and
``s_axi_aclk`` with a transition no slower than that of a
``sg13g2_buf_4``, which the constraints assume.

5 Reset
=======

``rst_n`` is one active-low reset for both domains, and neither domain can be
reset alone. It may assert asynchronously, and it must stay low for at least
8 ``clk`` cycles (4 ``aclk`` cycles) with both clocks running. Each domain
releases it through a two-stage synchronizer on its own clock, so the
``clk`` domain leaves reset up to two ``clk`` cycles before the ``aclk``
domain. The AXI4-Lite port accepts no transfer until both are released, and
a transaction in flight at reset is dropped without a response, so the
control fabric is reset together with the block. Memory contents survive a
reset, including a write in progress. The address, data and byte-mask
registers of the window and calibration memories have no reset, so a reset
during a write drops only the macro's enables, and the word being written
keeps its old value or takes its new one. No other word changes. In
``test_mode`` the synchronizers are bypassed and the tester drives
the reset of every register directly.

6 Scan
======

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
with ``scan_en`` and ``test_mode`` on the west edge. Fifteen chains hold the
``clk`` domain and one the ``aclk`` domain, and none ends on a synchronizer
stage. Each chain follows the clock tree of its layout, so the order of the
flops in a chain is that of the release 1.6 netlist of section 3, and test
patterns are made from it. The chain lengths of each layout are given
below, from the project's scan check in run signoff_09.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layout
     - ``clk`` chains
     - ``aclk`` chain
   * - base
     - 14 of 760 flops and 1 of 759
     - 98 flops
   * - final revision and 150 MHz grade
     - 10 of 792 flops and 5 of 793
     - 98 flops

A test raises ``test_mode`` and keeps it high for the whole test, and runs
both clocks at 20 MHz in phase. It shifts with ``scan_en`` high and
captures with ``scan_en`` low. In ``func`` both inputs are 0. The scan
ports and ``scan_en`` are timed with 40% of the 50 ns period as external
delay, counted from the mean clock arrival at the registers.

The capture protocol is as follows:

1. Shift the chains with ``scan_en`` high.
2. After the last shift edge, drive ``scan_en`` low within 20 ns of that
   edge at the block's pin, and hold the scan inputs.
3. Give one capture edge on ``clk`` and ``s_axi_aclk`` together, a full
   period (50 ns) after the last shift edge.
4. Drive ``scan_en`` high again within 20 ns after the capture edge, and
   shift out.

``scan_en`` reaches all 11,497 scan flops of the base (11,983 in the final
revision and the grade) through a buffer tree. With the 20 ns budget its
paths have at least 25.8 ns of setup slack at slow in all three layouts
(run signoff_09). ``scan_en`` must not change before a clock edge has
passed the block's pin, since its hold slack at fast with no external delay
is only 0.24 ns in the base, 0.34 ns in the final revision and 0.31 ns in
the grade.

7 Power
=======

The block uses Metal1 rails, Metal5 straps and TopMetal1 straps. Its supply
pins are the TopMetal1 straps, which run north to south. TopMetal2 is left to
the chip, which feeds the block where its TopMetal2 straps, running east to
west, cross the block's TopMetal1 straps. The drop figures below assume a
TopMetal2 strap of each rail every 100 um or closer over the whole block, and
a wider pitch raises the drop inside the block.

The static drop limit is 3% per rail, 36 mV at the nominal 1.2 V, for the
whole path from the chip's supply to the cells. The block's own drop is
given in section 8, and the chip's drop up to the TopMetal2 crossings must
fit in what remains of the 3%, which is at least 2.85% in all three
layouts.

8 Revisions Compared
====================

The power workload loads and reads back the window and calibration memories
over AXI4-Lite and then streams samples, so the datapath is busy in 35.5% of
its window. The block's mission mode is the sustained stream. The base's
sign-off configuration takes power and drop over the whole workload, and
those of the final revision and the grade over the stream alone (between
the workload's figures ``stream_start_ns`` and ``stream_end_ns``). The
base's power over the stream and the whole-workload power of the other two
layouts were not measured for release 1.6.

The figures below come from the whole sign-off run signoff_09 of release
1.6, ``make signoff`` in a clean clone of commit f00a91c, which laid out,
signed off and checked all three layouts. Timing is that of the extracted
layout with 5% OCV derates, setup at slow and hold at fast. The
``scan_en`` figures come from the project's shift and capture timing, the
hold cells from its hold-cell report (``scripts/hold_cells.tcl``) and the
filled rows from its floorplan check.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base
     - Final revision
     - 150 MHz grade
   * - setup slack, ``func``, slow
     - +0.239 ns
     - +0.226 ns
     - +0.083 ns
   * - hold slack, ``func``, fast
     - +0.039 ns
     - +0.046 ns
     - +0.043 ns
   * - setup and hold slack, ``shift`` with capture
     - +24.11 ns, +0.039 ns
     - +25.24 ns, +0.046 ns
     - +24.48 ns, +0.043 ns
   * - setup and hold slack from ``scan_en``
     - +25.93 ns, +0.24 ns
     - +25.88 ns, +0.34 ns
     - +26.57 ns, +0.31 ns
   * - registers and scan flops
     - 11,497
     - 11,983
     - 11,983
   * - placed cells, without fill
     - 109,444
     - 113,714
     - 114,622
   * - rows filled before placement
     - 51.25%
     - 53.55%
     - 53.55%
   * - hold cells
     - 705, 5,211 um2
     - 492, 3,894 um2
     - 1,156, 8,903 um2
   * - power, typical corner
     - 90.7 mW, whole workload
     - 320.8 mW, stream
     - 371.5 mW, stream
   * - static drop, worst rail, fed every 100 um
     - 0.056% (0.68 mV)
     - 0.094% (1.13 mV)
     - 0.141% (1.69 mV)
   * - router, DRC and LVS faults
     - none
     - none
     - none

The power over the stream at the typical corner is split below by the
power check's groups (run signoff_09).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mW over the stream
     - Final revision
     - 150 MHz grade
   * - SRAM macros
     - 147.8
     - 170.5
   * - registers
     - 96.4
     - 111.3
   * - logic
     - 45.7
     - 53.8
   * - clock network
     - 31.0
     - 35.9
   * - total
     - 320.8
     - 371.5
   * - SRAM macros from their access rates
     - 152.6
     - 176.1
   * - total with the macros from their access rates
     - 325.6
     - 377.1

The power check charges each SRAM access at the product of the enables'
separate high times, so its figure for the macros is low. Over the stream
this affects the eight accumulator planes, which the check puts 20.5 to
23.2% low, while the other 14 macros are within 5%. Over the whole
workload it affects every macro. The project's estimate from the access
rates and the kit's Liberty energies per access (``scripts/macro_power.py``,
``make stream-macro-power`` on each run's activity) gives the last two
rows. The base's figure over the whole workload is the check's own and
was not corrected. The static drops were computed at the check's power.

9 150 MHz Grade
===============

The 150 MHz grade of the final revision takes ``clk`` at 150 MHz (6.666 ns)
and ``s_axi_aclk`` at 75 MHz (13.332 ns), divided by two from ``clk`` and in
phase with it as in section 4, with scan shift at 20 MHz. It is laid out in
the base's floorplan DEF like the other two layouts (section 1), so it drops
into the same place in the chip with the same grid. Its RTL, register map
and latency in cycles are the final revision's.

The port budgets stay in nanoseconds: 3.1 ns for ``sample_*``, 3.5 ns for
``result_*`` and 7.7 ns for the AXI4-Lite ports, counted from the mean
register arrivals below. The SRAM clocks differ from the other two layouts,
which does not concern the chip. The 512-word macros are tapped from the
tree net that leaves each about 1.0 ns ahead of the registers' mean at
slow, and their read registers take a late clock that is grown until it
reaches them about 1.3 ns after their macro. These arrivals were not
measured on the extracted release 1.6 layout. The clock arrivals below come
from run signoff_09, in the same way as those of section 4.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slow
     - Typical
     - Fast
   * - mean register arrival, ``clk`` (ns)
     - 2.146
     - 1.392
     - 0.953
   * - mean register arrival, ``aclk`` (ns)
     - 2.233
     - 1.397
     - 0.953
   * - ``sample_*`` registers (ns)
     - 2.106 to 2.125
     - 1.360 to 1.376
     - 0.933 to 0.949
   * - ``result_*`` registers (ns)
     - 2.066 to 2.123
     - 1.338 to 1.385
     - 0.910 to 0.951
   * - AXI4-Lite registers (ns)
     - 2.231 to 2.236
     - 1.391 to 1.401
     - 0.946 to 0.958

The grade's power, drop and hold cells are given in section 8, and its
hand-off views in section 3.

10 Stream Mask
==============

The final revision and its 150 MHz grade carry the per-stream detector mask,
first shipped in release 1.4. ``RFI_CONTROL`` bits [4:1] hold the mask. The
Zeolite-SPOL Interface gives the fields in section 6.3 and the revisions of
the map in section 9. Software written for the 0x53504C02 map must write 0
to ``RFI_CONTROL`` bits [4:1].

11 Flagged-Stream Status
========================

The final revision and its 150 MHz grade carry four sticky status bits, one
per stream, first shipped in release 1.5. They show which stream the
detector has flagged since the last START. ``STATUS`` bits [11:8] are the
flagged bits of streams 0 to 3, and ``ID`` reads 0x53504C04. The
Zeolite-SPOL Interface gives the field in section 6.2 and the revisions of
the map in section 9. Software written for the 0x53504C03 map reads bits
[11:8] as 0 there, and must mask them now.

12 Estimated or Not Checked
===========================

- The SRAM timing rests on the kit's SRAM Liberty views, which have no
  silicon correlation in this project. The read paths of the 512-word
  macros are the tightest paths of the grade (run signoff_09).
- The kit's extra DRC rules and its density rules were not run, as a release
  of this size leaves them out.
- Noise is judged by no sign-off check. The router's own estimate flags
  no net in any of the three layouts (run signoff_09).
- Capture is timed at 20 MHz only. At-speed capture is not timed.
- The macros' power over the stream is the project's estimate from the
  access rates (section 8), since the power check's figure is too low by
  the enables' high time. The base's macros over the whole workload carry
  the check's figure alone.
- Glitch power is not counted, and crossings were searched in the
  functional mode only.
- A masked stream's running average still updates. This shows at the
  ports, because a masked stream still sets its bit in ``STATUS`` bits
  [11:8], and a slow power ramp flags only against an average that does not
  follow it. The testbench compares the bits of masked streams with the
  model (run flag_bench_01), but no case puts a slow ramp on a masked
  stream, so the update is checked in the model only (run mask_bench_01)
  and not by the testbench.
