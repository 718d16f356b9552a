.. ---------------------------------------------------------------------------
.. metal_eco_01.rst    Reset nets rewired on the release 1.0 layouts
.. ---------------------------------------------------------------------------

Reset Nets Rewired on the Release 1.0 Layouts (metal_eco_01)
============================================================

1 Diagnosis
-----------

The router's design repair warns of nets ahead of set or reset pins that
switching neighbours could move, and gives the worst net's share of the
supply. ``make noise-estimate`` repeats the repair on a routed layout with
every net and cell held, takes each named net out and runs again, so that
every flagged net is listed. On the release 1.0 layouts (commit c276b7e,
rebuilt exactly from the 1.0 flow) it gave the nets below. Length by layer
is that of the routed wires in the final DEF, and capacitance that of the
final stage's OpenROAD extraction at the fast corner, the one that sign-off
reads (``make metal-eco-diagnosis``, ``scripts/reset_nets.py``).

The table below lists each flagged net.

=========  ====================  ========  ===============================================  ========  ==========
Revision   Net                   Estimate  Length by layer (um)                             C (fF)    Driver
=========  ====================  ========  ===============================================  ========  ==========
Base       reset_tree_1766_1_4   0.66      1,895: M1 867, M2 201, M3 14, M4 276, M5 537     177.3     buf_8
Base       net21008              0.62      1,141: M1 219, M2 178, M3 40, M4 556, M5 148     114.3     buf_8
Final      net21566              0.69      1,766: M1 684, M2 95, M3 6, M4 362, M5 618      147.2     buf_8
=========  ====================  ========  ===============================================  ========  ==========

All three are double spaced (non-default rule of the 1.0 flow) and driven by
a ``sg13g2_buf_8`` whose output resistance at the fast corner is 0.22 kohm
(slope of its Liberty delay against load). The base's reset root net
(``net23631``, 630 um on one ``sg13g2_buf_16``, 611 um of it on Metal2,
default spacing and no repeater) was flagged at 0.78 at the route stage of
run layout_r6 and is not flagged on the final layout. All three flagged
nets carry long runs on Metal1 beside the cells' pins, and the 168 and 179
reset-tree nets longer than 150 um hold 4,727 um and 4,172 um of Metal1 in
all.

The extraction puts under 0.001 fF of coupling on each flagged net: its
couplings to the 6 to 21 neighbours it lists are each below the extractor's
threshold, and the rest is lumped to ground. Two glitch figures were
computed for every reset-tree net longer than 150 um:

- charge sharing with the driver off, Cc / (Cc + Cg);
- the driver's holding resistance Rh against each aggressor's fastest edge
  at the fast corner (``scripts/reset_aggressors.tcl``), sum of
  Rh x Cc / (slew / 0.6), capped at the charge figure.

By both, the flagged nets read 0.000, and the worst reset-tree net is
``reset_repeater22597`` in the base at 0.283 (183.7 um, default spacing)
and ``reset_repeater22873`` in the final revision at 0.182, neither of
which the router flags. The router's figure therefore does not follow the
extracted coupling. Its help does not give its model. The probe
``make noise-driver-probe`` swaps one flagged net's driver for
``sg13g2_buf_16`` in a session that writes nothing, and the net was then no
longer flagged (``net21008`` on the base ECO layout, ``reset_tree_1901_1_4``
on the final revision's), so the estimate counts the driver's holding
resistance, and it rises with the net's length. The figures in this record
are the router's own unless a line names the charge or holding model.

2 Rule
------

Every reset-tree net longer than 150 um (``RESET_WIRE_LENGTH``) is rewired.
The shortest net that the router has flagged in any layout of the project
was the 630 um root net, and the estimate follows length, so a quarter of
that takes in every net that a later routing could lengthen into range. It
is the flow's ``NOISE_NET_LENGTH``, used for the SRAM inputs. That gives
168 nets in the base and 179 in the final revision.

``flow/metal_eco.tcl`` reads the release 1.0 final database with the final
stage's parasitics, gives those nets a rule of triple spacing on Metal2 to
Metal5, removes their wires, routes them globally on Metal3 to Metal5 and
then in detail with Metal2 as the lowest layer, so that none runs on Metal1
or along Metal2. Cells, fill cells and connections are not touched, and the
router moves neighbours only where it needs the room. It writes the
database, DEF, netlist and SDC of the ECO. ``make metal-eco`` and
``make rfi-metal-eco`` run it and then the OpenROAD extraction and the GDS
merge in ``build/spol_metal_eco`` and ``build/spol_rfi_metal_eco``.

3 Runs
------

Eight settings were routed on each revision before the rule was chosen. The
table below gives the router's flagged nets after each, with the setup
slack at slow from the extraction. Hold at fast stayed within 2 ps of 1.0
in every run.

========  =======  =====  ========  ======  =================================================  ================================
Run       Spacing  Width  Global    Lowest  Base: flagged (setup)                              Final: flagged (setup)
========  =======  =====  ========  ======  =================================================  ================================
1         x3       x1     M3 to M5  M1      net21008 0.63 (+0.300)                             net20287 0.71, reset_tree_1901_1_4 0.68 (+0.384)
2         x5       x1     M3 to M5  M1      reset_tree_1766_1_4 0.65 (+0.301)                  net20287 0.72, net21566 0.70 (+0.379)
3         x3       x2     M3 to M5  M1      net21008 0.64 (+0.298)                             net20287 0.70 (+0.395)
4         x3       x1     M4 to M5  M1      net21008 0.63 (+0.300)                             net20287 0.70, reset_tree_1901_1_4 0.68 (+0.385)
5         x4       x2     M3 to M5  M1      reset_tree_1766_1_4 0.65, net21008 0.65 (+0.301)   not run
6         x3       x2     M2 to M5  M1      net21008 0.64 (+0.298)                             net20287 0.70 (+0.391)
7         x3       x2     M3 to M5  M2      net21008 0.64 (+0.299)                             net20287 0.72 (+0.394)
8         x3       x1     M3 to M5  M2      net21008 0.63 (+0.299)                             reset_tree_1901_1_4 0.67 (+0.385)
========  =======  =====  ========  ======  =================================================  ================================

With Metal1 allowed to the detailed router (runs 1 to 6) a rewired net kept
up to 695 um of Metal1 (``net20287`` in run 3), since the global routes do
not bind it there. Wider spacing and wider wires moved the flagged net
from one to another without lowering the worst figure. Run 8 is the rule of
section 2: the flow's default width, no Metal1, the fewest flagged nets and
the lowest worst figure in both revisions.

4 Results
---------

The ECO of run 8 is the one that release 1.1 ships. The table below
compares it with release 1.0, from the ECO stage's extraction and the
router's estimate on each layout.

===============================  ========================  ========================
Figure                           Base, 1.0 / ECO           Final, 1.0 / ECO
===============================  ========================  ========================
Reset-tree nets rewired          168 of 1,883              179 of 1,992
Nets rerouted in all             474                       532
Flagged by the router            2 (0.66, 0.62) / 1        1 (0.69) / 1
Worst figure and net             0.66 / 0.63 net21008      0.69 / 0.67 reset_tree_1901_1_4
Reset wire on Metal1             4,727 um / 0              4,172 um / 0
Worst charge figure, extracted   0.283 / 0.005             0.182 / 0.003
Setup, func, slow                +0.302 / +0.299 ns        +0.386 / +0.385 ns
Hold, func, fast                 +0.089 / +0.089 ns        +0.127 / +0.127 ns
Setup and hold, shift, slow      +24.73 / +24.73 ns        +25.27 / +25.30 ns
Router DRC, antenna violations   0 / 0                     0 / 0
===============================  ========================  ========================

The nets rerouted in all are the sign-off command's count against the 1.0
DEF: the rewired nets and the neighbours that the router moved. The global
router left an overflow of 13 and 41 after its first pass in the two
revisions and cleared it in the same step, and 284 um and 31 um of the new
wire had to taper to the default width at pins.

5 What Remains
--------------

One net of each revision stays flagged, each driven by a ``sg13g2_buf_8``
over more than a millimetre:

- base, ``net21008`` (``reset_repeater22624`` to ``fanout21028`` and
  ``reset_tree_1766_0_2_buffer``), 0.63, 1,169 um after the ECO, on Metal3
  to Metal5. It was 0.62 on the 1.0 layout, where it was 1,141 um long.
- final revision, ``reset_tree_1901_1_4``, 0.67, 1,883 um after the ECO,
  of which 1,380 um on Metal5. It was 817 um on the 1.0 layout and not
  flagged there. With triple spacing the router found no direct channel
  for it on Metal4 and Metal5 and took it round, and the ECO has no bound
  on a rewired net's detour.

The probe cures both with a ``sg13g2_buf_16`` driver alone. Wiring cannot
lower the driver's holding resistance, and none of the eight settings
cleared the base's net. A shorter route for the second would need a bound
on detours in the ECO, which was not tried. A base-layer change cures all three that 1.0 and 1.1 flag: a
``sg13g2_buf_16`` in place of the ``sg13g2_buf_8`` driver of each (12.00
um wide against 6.24 um, so its row needs 5.76 um more room), or a repeater
halfway along. The base's reset root net, which the walk that keeps the
trees missed in 1.0, would take its repeater under the 500 um span of the
other tree nets. The ECO has rewired it at triple spacing, 636 um with 486
um on Metal4 and 123 um on Metal2, and the router no longer flags it.

6 Not Checked
-------------

No sign-off check judges noise, and the router's figure is an estimate
whose model its help does not give. The sign-off routing check holds the
rewired nets to the LEF's spacing, not to their triple-spacing rule, so the
spacing rests on the router's own check. The charge and holding figures rest on
the extraction's coupling, which lumps couplings under its threshold to
ground. No transistor-level simulation of a glitch was run.
