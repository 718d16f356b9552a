.. ---------------------------------------------------------------------------
.. recover_01.rst    Diagnosis and layout runs of release 1.2
.. ---------------------------------------------------------------------------

Diagnosis and Layout Runs of Release 1.2 (recover_01)
=====================================================

Release 1.2 lays out both revisions again from the synthesis of release
1.0 and 1.1, in the same floorplan, pins, macro placement and grid, to
recover hold-cell area and power and to cure the reset drivers in the base
layers. This record gives the diagnosis on the release 1.1 layouts, the
trials that chose the cures, and each development layout with what it
changed and gained. The release figures come from the sign-off runs of
``make signoff`` in a clean checkout (runs signoff_05 and rfi_signoff_04).

1 Diagnosis on Release 1.1
--------------------------

1.1 Power by group
~~~~~~~~~~~~~~~~~~

The sign-off command's power check writes the power of every instance at
the sustained workload (typical corner, mode ``func``) to
``power/instances.tsv`` of its run folder, and the registers and clock
network that it counts to ``power/clocks.log``. ``scripts/power_groups.py``
sums the instances by group: clock network as the check lists it (split
into leaf buffers, other tree buffers, clock gates, and the rest: aclk
balance, late read clock, clock-edge buffers), registers, hold cells (named
``hold*``), macros, reset and scan-enable trees, and the remaining logic. It
fails when the sum differs from the run's total by over 0.1%, or on a
missing file or an unparsed line. On the release 1.1 layouts (sign-off
folders of runs release_02 and rfi_release_02, the layouts of runs
signoff_04 and rfi_signoff_03):

=============================================  ==================  ==================
Group                                          Base, mW (cells)    Final, mW (cells)
=============================================  ==================  ==================
Registers                                      40.117 (11,497)     40.832 (11,975)
Macros                                         20.567 (22)         20.543 (22)
Logic                                          17.006 (95,120)     16.412 (95,132)
Clock leaf buffers                             9.142 (1,700)       9.476 (1,791)
Clock tree buffers above the leaves            6.045 (541)         5.955 (662)
Hold cells                                     0.841 (4,567)       0.840 (4,292)
Clock gates                                    0.379 (96)          0.434 (116)
Clock, other (balance, late read, edge)        0.278 (121)         0.257 (124)
Scan-enable and reset trees                    0.005               0.006
Sum of instances                               94.379              94.755
Sign-off command's total                       94.379              94.755
=============================================  ==================  ==================

The clock network is 15.843 and 16.122 mW, as the check itself reports.
The registers take 42%, nearly all of it internal power of the scan flops'
clock pins (``sg13g2_sdfrbpq_1``: 3.47 uW each at 130 MHz, flat in the
clock slew between 0.1 and 0.17 ns by its Liberty table), and only clock
gating cures that: 96 gates (116 in the final revision) gate part of the
registers, and the RTL and synthesis stay as released. With the macros'
20.6 mW, 64% of the power lies outside what a layout can change. The hold
cells take under 1% of the power, so halving their area gains little power.

1.2 Clock trees
~~~~~~~~~~~~~~~

``scripts/clock_tree.tcl`` on the release 1.1 layouts with the final
stage's parasitics, and the tree builder's own report of its run:

=============================================  ====================  ====================
Figure                                         Base                  Final revision
=============================================  ====================  ====================
Levels (tree builder)                          13                    13
Cells from port to deepest sink                15                    15
Tree cells, clock gates among them             2,422, 96             2,658, 116
Leaf buffers                                   1,687                 1,778
Clock wire (tree builder's estimate)           350 mm                367 mm
Register arrival at slow, min / mean / max     2.189 / 2.323 / 2.800 2.031 / 2.224 / 2.659
Register arrival at fast, min / mean / max     0.969 / 1.048 / 1.293 0.870 / 0.970 / 1.171
Tree builder's skew at its corner              154 ps                190 ps
Clock network power                            15.84 mW              16.12 mW
=============================================  ====================  ====================

The latest arrivals are the 288 read registers of the 512-word SRAMs,
which the late read clock holds 0.30 ns after their macro. The leaf
buffers were ``sg13g2_buf_4`` in 1,400 of 1,700 places and took 9.1 mW,
three fifths of the network; 185 ``sg13g2_buf_16`` took 3.8 mW.

1.3 Hold cells by class and by stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

By class, section 5 of run hold_cells_01: base 4,567 cells and 42,248 um2,
final revision 4,292 and 38,846 um2, of which the scan inputs take 2,255
(17,992 um2) and 2,100, and the SRAM address, data and control pins 1,261
(15,763 um2) and 1,205. By the stage that inserted them, from the repair's
count in each stage's log of the release 1.0 build (equal in 1.1):

===========  ==========  ==========
Stage        Base        Final
===========  ==========  ==========
Clock tree   1,193       1,136
Global route 737         528
ECO          2,637       2,628
===========  ==========  ==========

The ECO, which works on extracted wires equal to sign-off's, inserts most:
every stage pads each endpoint to HOLD_SLACK_MARGIN (0.1 ns) above the
specification's 50 ps, so each endpoint that the wires of the next stage
move below it is padded again.

2 Cures and Trials
------------------

Each cure is a flow step of its own, selected by a setting of
``flow/recover.tcl`` whose default keeps the 1.0 flow (section 5). Trials
at the clock-tree stage ran ``flow/cts.tcl`` on the base's release 1.0
placement at four threads; figures are the stage's own at the end of it.

=================================================  ======  ===========  =========  ==============
Tree stage trial (base)                            Levels  Latency ns   Setup ns   Hold cells
=================================================  ======  ===========  =========  ==============
1.1 settings                                       13      2.23-2.38    +0.315     1,193, 15,905
``sg13g2_buf_2`` allowed in the tree               13      2.42-2.61    +0.346     1,115, 14,112
Skew bound 0.25 ns                                 13      2.29-2.56    +0.431     1,109, 13,635
Both                                               13      1.98-2.29    +0.311     1,077, 13,347
``buf_2``, macro latency -0.8 ns built as skew     17      1.95-2.84    +0.302     625, 5,530
``buf_2``, SRAM clock taps, no late read clock     13      2.42-2.61    +0.401     296, 2,713
Same with the late read clock                      13      2.42-2.61    +0.382     372, 3,527
``buf_2``, taps, no late read, scan restitch       13      2.42-2.61    +0.268     99, 940
No ``sg13g2_buf_16`` in the tree (1.2 placement)   18      2.47-2.57    +0.402     (more clock)
``buf_2`` as the only sink-cluster driver          13      2.37-2.52    +0.411     (more leaves)
=================================================  ======  ===========  =========  ==============

The tree stage's power estimate, made with default activities, varied by
up to 40% between two equal trees and was not used; power was judged by the
sign-off command's power check on routed layouts.

**SRAM clock schedule** (``flow/sram_clock.tcl``). Building the macros'
latency into the tree as skew delayed every other register instead (17
levels, 0.45 ns more latency). The taps instead take each macro clock pin
off its leaf net and feed it from the tree net higher up whose driver
arrives SRAM_CLOCK_ADVANCE = 0.40 ns (at fast; about 0.9 ns at slow)
ahead of the registers' mean, through a ``sg13g2_buf_8`` where that net
comes nearest the macro. Nets that already drive eight loads are passed
over. The registers' mean arrival moved by up to 0.03 ns. Before the taps the
worst setup slack at the macro inputs was +1.35 ns (address), +2.93 ns
(data) and +1.44 ns (control) at slow, and the hold cells at them covered
library hold times of 0.30 to 0.39 ns. The read paths out of the macros
gain the advance, so the late read clock (103 buffers) is dropped
(LATE_READ_CLOCK = 0). The taps leave the registers' own clock as it was,
so the paths into the registers that drive the SRAMs keep their setup.
Sections 3 and 4 give the slack at the macro pins after routing.

**Clock-aware scan stitching** (``flow/scan_restitch.tcl``). After the
tree is built, each domain's flops are put in the order of a depth-first
walk of its tree (the flops of a leaf net or clock gate together, then the
nearest branch), synchronizer stages kept together, and cut into the
domain's chains of equal length (15 chains of 759 or 760 flops on clk, one
of 98 on aclk, as before; aclk's 98 flops allow no more). Links within
one clock net rose from 4,202 to 9,886 of 11,481. Repair buffers left on old
links (25) are removed.

**Shallower tree**. Leaves may be ``sg13g2_buf_2``, which the builder took
for 1,270 of 1,648 leaves within the same 0.154 ns slew aim, and the tree of
the release layouts has 11 or 12 levels (section 4). A skew bound of 0.25 ns
saved fewer hold cells than the taps and restitching and was not kept: the
bound stands in the tools' options (``tools/tools.mk``), shared with the
1.0 and 1.1 builds.

**Hold margin from measured drift**. On the stage databases of the first
complete trial (margin 0.1 ns), the hold slack of the 697 endpoints within
0.15 ns of a miss moved by at worst -0.041 ns from the tree stage to global
routes (1% beyond -0.021 ns), and of 557 such endpoints by at worst
-0.027 ns from global routes to extraction. HOLD_SLACK_MARGIN is therefore
0.03 ns at the tree and routing stages; the ECO works on extracted wires,
equal to sign-off's within 0.1 ps (run correlation_01), with 0.01 ns, and
repeats its rounds until hold is met.

**Post-route power recovery**. In the ECO's first round, on extracted
wires, cells on paths with slack are made smaller down to POWER_SETUP_FLOOR
= 0.15 ns at slow; should it end below the floor, setup repair takes it
back up. The released layouts keep at least +0.10 ns (section 4).

**Reset drivers**. The 1.0 flow kept each tree from repair by a walk from
the tree's own net, after which repeaters were inserted. A net between two
repeaters could be left out of the kept set, and later repair then put a
``sg13g2_buf_16`` driving 630 um to a ``sg13g2_buf_1`` on it (the base's
root, ``net23631``). In 1.2 the walk starts at the first net up from the
tree that a cell other than a buffer drives, and runs again after the
repeaters (RESET_KEEP_WALK); tree levels above the leaves and the
repeaters are ``sg13g2_buf_16``; loads of a kept net beyond 250 um from its
driver get a ``sg13g2_buf_16`` halfway (RESET_SPLIT_SPAN); every buffer
that drives a kept net with a load beyond 150 um becomes a
``sg13g2_buf_16`` (RESET_STRONG_SPAN); and the ECO puts a
``sg13g2_buf_16`` halfway along each kept net routed over 800 um
(RESET_ROUTE_LIMIT). Reset nets do not switch in function, so these cost
area, not power.

3 Development Layouts
---------------------

Full layouts of the base, and of the final revision where named, in the
main checkout at four threads (``make recover-final``, with the settings
overridden from the environment where named). A layout at four threads is
not the same layout as at eight, so these figures chose settings; the
release figures are in section 4.

================================================  ====================================================
Layout and change                                 Result
================================================  ====================================================
Reset repeaters every 300 um, eight passes        1,901 repeaters, reset recovery -61.8 ns at the
                                                  tree stage: the repeater halfway to the loads'
                                                  mean leaves a far load far. Dropped.
Hold margin 0.03 ns, 500 um repeaters             Global route -0.393 ns after two repair rounds, a
                                                  reset recovery path through ten repeaters; stopped
                                                  before detailed routing.
Hold margin 0.1 ns                                Routed, +0.708 / +0.084 ns extracted; the ECO
                                                  stopped on a tap buffer kept from repair, and the
                                                  taps gave nine loads to two tree nets. Taps are
                                                  no longer kept, and a full net takes no tap.
First complete 1.2 layout                         Base +0.133 / +0.050 ns; 412 hold cells inserted
                                                  (29, 345, 38 by stage); 90.844 mW by the sign-off
                                                  power check; router's estimate flags one net
                                                  (``net21323``, 0.73: a buf_8 over 418 um to one
                                                  flop). Final revision +0.248 / +0.059 ns, no net
                                                  flagged.
Power recovery on 100% of the paths               Same layout and 90.844 mW: the recovery stops at
                                                  the setup floor, not at the share of paths.
buf_16 drivers beyond 150 um, split beyond 400 um Base +0.225 / +0.023 ns, 730 hold cells,
                                                  5,968 um2, 91.33 mW; two nets flagged (0.72 and
                                                  0.65). Final revision +0.219 / +0.038 ns,
                                                  658 hold cells, 5,099 um2, no net flagged.
Repair slews to 1.5 ns instead of 1.0 ns          91.66 mW: slower edges cost more than the fewer
(SLEW_MARGIN 40, CAP_MARGIN 10)                   repair buffers save. Not kept.
Walk from the root, split beyond 250 um           Base +0.282 / +0.042 ns, two nets flagged (0.70
                                                  and 0.63, routed 1,786 and 1,223 um between pins
                                                  346 and 748 um apart). Final revision +0.150 /
                                                  +0.052 ns, no net flagged.
Same, ECO repeaters on kept nets routed over      Six kept nets took a repeater; the base's estimate
800 um (ECO stage on the layout above)            flags one net, 0.71 (``reset_route29976``: 346 um
                                                  between its pins, routed over 1.9 mm).
================================================  ====================================================

The base's remaining flagged net runs between (73, 1030) and (103, 1318) um,
near the west edge, and its routes go round an obstruction for over five
times the pins' distance. Its repeater, placed halfway, was legalized beside
the driver. It was not cured in this release; the README lists it.

4 Release Layouts
-----------------

Two clean sign-offs of release 1.2 were stopped before the one that the
release figures come from (run signoff_05 names it):

- At commit 3d5e6b6 the base gave SIGNOFF FAIL on ``electrical`` alone:
  the power recovery had made two buffers ``sg13g2_buf_1`` on nets that
  routing led over 2 mm (344 and 347 fF against 300 fF at slow), and an
  SRAM data pin reached 0.635 ns against 0.595 ns. Design repair prices
  wires by their estimate and saw none of it. Commit 399ef7f runs design
  repair after the recovery and upsizes the drivers of data nets over a
  limit on the extracted wires, in rounds until none is left. A trial of
  that ECO on the same routed layout passed the sign-off command's
  electrical check.
- At commit 399ef7f the base gave SIGNOFF PASS (30 checks passed, lock
  applied), but the project's clock-edge check failed: 15 clock pins over
  0.20 ns at slow, worst 0.333 ns at the input of a clock-edge buffer that
  the ECO had put halfway along a net whose driver stayed a ``sg13g2_buf_2``
  leaf. Commit ab5cd7c upsizes such a driver first and runs the ECO's
  rounds until no clock pin is over 0.19 ns. A trial on the same routed
  layout left one pin at 0.246 ns after two rounds, because the count of data
  nets replaced the count of clock pins in the loop's test; the commit mends that, and
  its first end-to-end run is the release run.

The release layouts are those of ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in a clean checkout of commit ab5cd7c (runs
signoff_05 and rfi_signoff_04), whose figures are given there.
