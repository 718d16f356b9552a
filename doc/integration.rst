==============================
Zeolite-SPOL Integration Notes
==============================

1 Design
========

Zeolite-SPOL is the spectropolarimeter of one receiver beam, delivered as one
flat hard block named ``spol`` in IHP SG13G2. It exchanges samples and
results with the neighbouring capture and framing block on its south edge and
is controlled over AXI4-Lite from the west. Two revisions are delivered, the
base revision and the final revision with RFI blanking. The final revision
was laid out in the base's floorplan DEF, so both have the same outline,
pins, pin order, macro placement and supply grid, and the chip floorplan
does not change between them. The function is defined in the Zeolite-SPOL
Specification and the ports in the Zeolite-SPOL Interface.

These notes describe release 1.2 of both revisions, a new layout of each
from the same RTL and synthesis as releases 1.0 and 1.1, in the same
floorplan. Its outline, pins, pin order, macro placement and supply grid
equal release 1.1's (the sign-off command's frozen check of ports, pins,
pin order and outline, and the project's frozen check of macros and grid,
in runs signoff_06 and rfi_signoff_05), so the chip's floorplan and grid
do not change. The base layers change (runs recover_01 and recover_02):

- The SRAM clock pins are fed from higher up the clock tree, 0.40 ns ahead
  of the registers at the fast corner (about 0.9 ns at slow), so that the
  macros' hold is met in the tree rather than by delay cells. The read
  registers of the 512-word SRAMs no longer take a late clock.
- The scan chains follow the clock tree: the flops of a leaf follow each
  other. Each chain keeps its scan_in and scan_out pins and its clock
  domain; the order of the flops in each chain changed (section 6).
- The clock tree has smaller leaf buffers, the hold repair smaller margins,
  and cells on paths with setup slack to spare were made smaller after
  routing, down to +0.15 ns at slow.
- The reset trees have stronger drivers, and repeaters along the routed
  path of long nets. The reset's function and timing at the pins are those
  of section 5.

Hand-off views, clock arrivals and the port registers' skew below are those
of release 1.2.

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

``make recover-views`` and ``make rfi-recover-views`` build the views of
each revision's release 1.2 from a clean checkout, in
``build/spol_recover/views/`` and ``build/spol_rfi_recover/views/``, and
``make signoff`` builds them for both. Release 1.1's views come from
``make metal-eco-views`` and ``make rfi-metal-eco-views``, release 1.0's
from ``make views`` and ``make rfi-views``. Nothing built is committed.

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

The abstracts were read back into an empty chip and compared with the
block's flat timing (run views_03). The chip must propagate its clocks to
the block's clock pins and apply the block's 5% derates to the models.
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
the registers from the release 1.2 sign-off runs (both modes alike). The
SRAM clock pins are not registers and arrive about 0.9 ns earlier at slow.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Revision and clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
     - Run
   * - base, ``clk``
     - 2.056
     - 1.351
     - 0.941
     - signoff_06
   * - base, ``aclk``
     - 2.143
     - 1.345
     - 0.921
     - signoff_06
   * - final, ``clk``
     - 2.103
     - 1.380
     - 0.958
     - rfi_signoff_05
   * - final, ``aclk``
     - 2.159
     - 1.341
     - 0.907
     - rfi_signoff_05

The port budgets count from these means. The neighbouring blocks close
their timing against the arrivals at the registers behind each port group,
earliest to latest (``scripts/port_skew.tcl`` on the final layouts with the
runs' parasitics, mean of early and late arrival, ns):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Revision and ports
     - Slow
     - Typical
     - Fast
   * - base, ``sample_*`` (34)
     - 2.124 to 2.164
     - 1.369 to 1.396
     - 0.944 to 0.963
   * - base, ``result_*`` (138)
     - 1.841 to 1.992
     - 1.215 to 1.310
     - 0.850 to 0.917
   * - base, AXI4-Lite (110)
     - 2.140 to 2.147
     - 1.342 to 1.349
     - 0.919 to 0.926
   * - final, ``sample_*``
     - 2.009 to 2.078
     - 1.301 to 1.345
     - 0.899 to 0.929
   * - final, ``result_*``
     - 2.047 to 2.190
     - 1.319 to 1.431
     - 0.901 to 0.997
   * - final, AXI4-Lite
     - 2.155 to 2.165
     - 1.337 to 1.348
     - 0.901 to 0.913

Every clock pin inside the block sees a transition of at most 0.20 ns at the
slow corner (Zeolite-SPOL Specification, section 4.4). The chip must drive
``clk`` and ``s_axi_aclk`` with a transition no slower than that of a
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
reset. In ``test_mode`` the synchronizers are bypassed and the tester drives
the reset of every register directly.

6 Scan
======

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
with ``scan_en`` and ``test_mode`` on the west edge. Fifteen chains hold the
``clk`` domain and one the ``aclk`` domain, and none ends on a synchronizer
stage. In release 1.2 each chain follows the clock tree, so the order of
the flops in a chain differs from release 1.1's; test patterns are made
from the 1.2 netlist. The table below gives the chain lengths.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Revision
     - ``clk`` chains
     - ``aclk`` chain
   * - base
     - 15 of 759 or 760 flops
     - 98 flops
   * - final
     - 15 of 791 or 792 flops
     - 98 flops
   * - final with the mask, and its 150 MHz grade (release 1.4)
     - 14 of 792 flops and 1 of 793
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

``scan_en`` reaches all 11,497 scan flops (11,975 in the final revision)
through a buffer tree. With the 20 ns budget its paths
have at least 25.5 ns of setup slack at slow in both revisions (runs
signoff_06 and rfi_signoff_05). ``scan_en`` must not change before a clock
edge has passed the block's pin, since its hold slack is 0.37 ns at fast
with no external delay.

7 Power
=======

The block uses Metal1 rails, Metal5 straps and TopMetal1 straps. Its supply
pins are the TopMetal1 straps, which run north to south. TopMetal2 is left to
the chip, which feeds the block where its TopMetal2 straps, running east to
west, cross the block's TopMetal1 straps. The drop figures below assume a
TopMetal2 strap of each rail every 100 um or closer over the whole block, and
a wider pitch raises the drop inside the block.

The static drop limit is 3% per rail, 36 mV at the nominal 1.2 V, for the
whole path from the chip's supply to the cells. The block's own drop at the
power of the workload is given in section 8, and the chip's drop
up to the TopMetal2 crossings must fit in what remains of the 3%, which is
at least 2.94% in both revisions.

8 Revisions Compared
====================

The power workload loads and reads back the window and calibration memories
over AXI4-Lite and then streams samples, so the datapath is busy in 35.5% of
its window. The power check of the sign-off command charges each SRAM access
at the square of its enable's high time, which understates the macros by
that factor, so their figure here comes from the workload's access rates
and the kit's Liberty energies per access (run power_diagnosis_01). A
sustained stream, busy in every cycle, would take about 153 mW in the
macros and about 105 mW in the registers at 130 MHz. These are estimates
from the same activity, not a simulated workload. The static drops in the
table were computed at the power check's figures, and scale to about
0.070% and 0.061% at the corrected ones.

The figures below come from the whole sign-off runs signoff_06 (base) and
rfi_signoff_05 (final revision) of release 1.2, from a clean checkout of
commit 4efabe4. Timing is that of the extracted layout with 5% OCV
derates, setup at slow and hold at fast. Release 1.1's figures are in runs
signoff_04 and rfi_signoff_03, release 1.0's in signoff_03 and
rfi_signoff_02.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Final revision
   * - setup slack, ``func``, slow
     - +0.199 ns
     - +0.182 ns
   * - hold slack, ``func``, fast
     - +0.042 ns
     - +0.052 ns
   * - setup and hold slack, ``shift`` with capture
     - +23.42 ns, +0.042 ns
     - +24.06 ns, +0.052 ns
   * - setup and hold slack from ``scan_en``
     - +25.58 ns, +0.37 ns
     - +25.54 ns, +0.55 ns
   * - registers and scan flops
     - 11,497
     - 11,975
   * - placed cells, without fill
     - 111,826
     - 112,737
   * - rows filled at placement
     - 52.04%
     - 53.67%
   * - power at the workload, typical corner, macros from their access
       rates (the power check's own figure)
     - 125.7 mW (91.6 mW)
     - 128.1 mW (93.9 mW)
   * - of which SRAM macros, from their access rates (the power check's)
     - 54.7 mW (20.6 mW)
     - 54.7 mW (20.5 mW)
   * - static drop per rail, fed every 100 um
     - 0.051% (0.62 mV)
     - 0.045% (0.53 mV)
   * - router, DRC and LVS faults
     - none
     - none

9 150 MHz Grade
===============

The 150 MHz grade of the final revision takes ``clk`` at 150 MHz (6.666 ns)
and ``s_axi_aclk`` at 75 MHz (13.332 ns), divided by two from ``clk`` and in
phase with it as in section 4, with scan shift at 20 MHz. Its outline,
pins, pin order, macro placement and supply grid equal those of the final
revision's release 1.2 layout (the sign-off command's frozen check of
ports, pins, pin order and outline, and the project's frozen check of
macros and grid, run grade_signoff_01), so it drops into the same place in
the chip with the same grid. The netlist, register map and latency in
cycles are the final revision's.

The port budgets stay in nanoseconds: 3.1 ns for ``sample_*``, 3.5 ns for
``result_*`` and 7.7 ns for the AXI4-Lite ports, counted from the mean
register arrivals below. The SRAM clocks differ from release 1.2: the
512-word macros take their clock 0.6 to 1.1 ns ahead of the registers'
mean at slow, and their read registers 1.2 ns or more after their macro,
which does not concern the chip. The figures come from run
grade_signoff_01:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slow
     - Typical
     - Fast
   * - mean register arrival, ``clk`` (ns)
     - 2.117
     - 1.388
     - 0.963
   * - mean register arrival, ``aclk`` (ns)
     - 2.130
     - 1.337
     - 0.911
   * - ``sample_*`` registers (ns)
     - 2.006 to 2.038
     - 1.315 to 1.333
     - 0.911 to 0.928
   * - ``result_*`` registers (ns)
     - 1.976 to 2.146
     - 1.296 to 1.412
     - 0.900 to 0.984
   * - AXI4-Lite registers (ns)
     - 2.128 to 2.133
     - 1.334 to 1.340
     - 0.905 to 0.914

The grade's power at the workload is 149.3 mW at the typical corner, with
the SRAMs taken from their access rates (63.1 mW), against 109.9 mW in the
power check's own figure. A sustained stream, busy in every cycle, would
take about 177 mW in the SRAMs. The static drop at the check's power is
0.090% (1.08 mV) per rail, about 0.12% at the corrected power, fed as in
section 7. Its hand-off views (GDS, LEF, Liberty for both modes at three
corners, netlist, SPEF and SDC) are built by ``make grade-views`` and were
read back: at every read-back corner and mode the models' port timing is
within 5.1 ps of the flat timing on the pessimistic side and 0.1 ps on the
optimistic side, and the abstract's 321 pins equal the DEF's.

10 Release 1.4: Stream Mask and Spare Cells
===========================================

Release 1.4 ships the base revision's release 1.2 layout unchanged and the
final revision and its 150 MHz grade with the per-stream detector mask. The
two mask layouts are ECOs of the final revision's release 1.2 layout and of
the grade's release 1.3 layout, so their outline, pins, pin order, macro
placement, supply grid and clock tree equal those layouts' and the chip
integration of sections 2 to 5 and 9 is unchanged. Every cell of the start
layouts keeps its place but the 68 (69 in the grade) gates of the replaced
cones, which were removed (run mask_eco_01).

10.1 Register Map
-----------------

``RFI_CONTROL`` bits [4:1] hold the mask, and ``ID`` reads 0x53504C03. The
interface document gives the fields in section 6.3 and the revisions of the
map in section 9. Software written for the 0x53504C02 map must write 0 to
``RFI_CONTROL`` bits [4:1].

10.2 ECO Figures
----------------

The sign-off figures below come from runs mask_signoff_01 and
mask_signoff_150_01, the rest from run mask_eco_01.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Final revision 1.4
     - Grade 1.4
   * - cells added, removed, resized, moved
     - 2,000, 68, 0, 0
     - 2,065, 69, 0, 0
   * - nets rerouted (sign-off's count)
     - 1,504
     - 1,573
   * - repair rounds used
     - 2 of 4
     - 2 of 4
   * - setup at slow, before and after (ns)
     - +0.182, +0.058
     - +0.173, +0.166
   * - hold at fast, before and after (ns)
     - +0.052, +0.052
     - +0.053, +0.053
   * - utilization, start + added - removed
     - 54.48%
     - 54.51%

The four mask registers stand on ``clk`` leaves that had room under the
fanout limit of 8, and no clock-tree cell changed. They went into the
shortest ``clk`` chains first, so the chains now hold 792 flops and one 793,
as section 6 gives.

10.3 Spare Cells
----------------

Each layout holds 152 spare groups, named ``spare_NNN_*`` (NNN from 000 to
151). The table below lists a group's cells. Every input is tied low by one
of the group's three ``sg13g2_tielo`` cells, every output is open, and all
cells are dont_touch. The flop's clock, scan enable, data and reset are tied
low, so it is held in reset, on no clock tree and on no scan chain.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Instance
     - Master
     - Inputs tied to
   * - ``spare_NNN_nand2_0``, ``_nand2_1``
     - ``sg13g2_nand2_1``
     - ``spare_NNN_low_0``
   * - ``spare_NNN_nor2_0``, ``_nor2_1``
     - ``sg13g2_nor2_1``
     - ``spare_NNN_low_0``
   * - ``spare_NNN_inv_0``, ``_inv_1``
     - ``sg13g2_inv_1``
     - ``spare_NNN_low_1``
   * - ``spare_NNN_mux2``
     - ``sg13g2_mux2_1``
     - ``spare_NNN_low_1``
   * - ``spare_NNN_buf``
     - ``sg13g2_buf_1``
     - ``spare_NNN_low_1``
   * - ``spare_NNN_flop``
     - ``sg13g2_sdfrbpq_1``
     - ``spare_NNN_low_2``
   * - ``spare_NNN_tie_0`` to ``_tie_2``
     - ``sg13g2_tielo``
     - (drive ``spare_NNN_low_0`` to ``_low_2``)

A complete group stands within 192.8 um (Manhattan, to the group's farthest
cell) of every standard-cell row site of the final revision, and within
192.5 um in the grade (``scripts/spare_reach.py``). A metal-only change
takes a group's inputs off its tie net and wires its outputs, so the base
layers stay as they are.

10.4 Power in the Mission Mode
------------------------------

The block's mission mode is a sustained stream. The power and the static
drop below are the sign-off command's over the stream window of the power
workload (between its figures ``stream_start_ns`` and ``stream_end_ns``,
25,394 cycles with a sample in every one), at the typical corner. The SRAM
figure comes from the access rates and the Liberty's energies, since the
power check puts the accumulator planes 21 to 23% low (runs
stream_power_01, mask_signoff_01 and mask_signoff_150_01). The whole
workload, which loads the memories over AXI4-Lite for 63% of its window,
stands beside it as the duty-cycled case.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - mW over the stream
     - Base 1.2
     - Final revision 1.4
     - Grade 1.4
   * - SRAM macros
     - 152.6
     - 152.6
     - 176.1
   * - registers
     - 94.7
     - 96.5
     - 111.0
   * - logic
     - 46.4
     - 45.6
     - 53.5
   * - clock network
     - 29.1
     - 32.6
     - 39.3
   * - total
     - 323.4
     - 327.6
     - 380.3
   * - static drop, worst rail
     - 0.097%
     - 0.087%
     - 0.131%
   * - whole workload, total
     - 125.7
     - 128.1
     - 149.4

The drop is the block's own, with each rail fed as in section 7, and leaves
at least 2.86% of the 3% limit to the chip.

11 Release 1.5: Flagged-Stream Status
=====================================

Release 1.5 ships the base revision's release 1.2 layout unchanged and the
final revision and its 150 MHz grade with four sticky status bits, one per
stream, that show which stream the detector has flagged since the last
START. Both layouts are ECOs of their release 1.4 layouts, so outline,
pins, pin order, macro placement, supply grid and clock tree cells equal
those of release 1.4, and the chip integration of sections 2 to 5 and 9 is
unchanged. The final revision's change is metal only: no cell was added,
removed, moved or resized, and fill is unchanged. No metal-only change
closed in the grade at 6.666 ns, so the grade's change is a
placement-frozen ECO by the method of release 1.4, which adds cells in free
sites and keeps every start cell in place (run flag_eco_01).

11.1 Register Map
-----------------

``STATUS`` bits [11:8] are the flagged bits of streams 0 to 3, and ``ID``
reads 0x53504C04. The interface document gives the field in section 6.2
and the revisions of the map in section 9. Software written for the
0x53504C03 map reads bits [11:8] as 0 there, and must mask them now.

11.2 ECO Figures
----------------

The figures below come from run flag_eco_01, with the start at the
release 1.4 layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Final revision 1.5
     - Grade 1.5
   * - method
     - metal only, spare cells
     - placement frozen, new cells
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 392, 81, 0, 0
   * - spare cells taken
     - 66 in 26 groups
     - none
   * - functional setup at slow (ns)
     - +0.055
     - +0.157
   * - hold at fast and slow (ns)
     - +0.052, +0.198
     - +0.053, +0.209

The final revision's status registers are four spare flops
(``spare_103_flop``, ``spare_097_flop``, ``spare_098_flop``,
``spare_085_flop`` for streams 0 to 3), each on a plain ``clk`` leaf that had
room. They joined four ``clk`` chains, which now hold 792 and 793 flops.
The grade's status registers are new cells named after the RTL
(``u_ctrl.stream_flagged[0]`` to ``[3]``), all on ``clknet_leaf_108_clk``.

11.3 Spare Cells Left
---------------------

The final revision's change took spares around the register block. The
largest distance from a row site to the nearest spare left of each master
is given below (``scripts/spare_use.py``, run flag_eco_01). The grade keeps
all 152 groups of release 1.4 untaken.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Master
     - Untaken
     - Largest distance
   * - ``sg13g2_nand2_1``
     - 281
     - 567.3 um, at 803.76, 1362.69 um
   * - ``sg13g2_nor2_1``
     - 298
     - 245.3 um
   * - ``sg13g2_inv_1``
     - 295
     - 374.3 um
   * - ``sg13g2_mux2_1``
     - 152
     - 166.1 um
   * - ``sg13g2_buf_1``
     - 128
     - 586.3 um
   * - ``sg13g2_sdfrbpq_1``
     - 148
     - 382.9 um
   * - whole groups
     - 126
     - 671.2 um, at 674.16, 1317.33 um

A later change near the register block finds NAND2 cells and buffers
within about 570 um, and must reach further than release 1.4's 200 um for
a whole group.

12 Estimated or Not Checked
===========================

- The SRAM timing rests on the kit's SRAM Liberty views, which have no
  silicon correlation in this project. The read paths of the 512-word
  macros are the tightest paths of both revisions.
- The kit's extra DRC rules and its density rules were not run, as a release
  of this size leaves them out.
- Noise is judged by no sign-off check. The router's own estimate flags
  no net of either revision (runs signoff_06 and rfi_signoff_05).
- Capture is timed at 20 MHz only. At-speed capture is not timed.
- The macros' power is an estimate of the project's own
  (``scripts/macro_power.py``), since the power check's figure for them is
  too low by the enables' high time. Glitch power is not counted, and
  crossings were searched in the
  functional mode only.
- Over the stream only the eight accumulator planes differ from the power
  check by more than 5% (runs stream_power_01, mask_signoff_01 and
  mask_signoff_150_01); over the whole workload every macro does.
- A masked stream's running average still updates. From release 1.5 this
  shows at the ports, because a masked stream still sets its bit in
  ``STATUS`` bits [11:8], and a slow power ramp flags only against an average
  that does not follow it. The testbench compares the bits of masked streams
  with the model (run flag_bench_01), but no case puts a slow ramp on a
  masked stream, so the update is checked in the model only (run
  mask_bench_01) and not by the testbench.
- The untaken spare cells are placed, tied and routed to their tie cells,
  and their function is not simulated, since no output is used. The taken
  ones run in the gate-level simulations of the final revision's sign-off.
