.. ---------------------------------------------------------------------------
.. mask_eco_01.rst    Stream mask ECO of both routed layouts
.. ---------------------------------------------------------------------------

Stream Mask ECO of Both Routed Layouts (mask_eco_01)
====================================================

``make mask-eco-rfi`` and ``make mask-eco-grade`` ran at 6 threads in the
working tree of commit a5be32c. Each starts from nothing but the final
database and parasitics of its start layout: the final revision's release
1.2 layout at 7.692 ns (``build/spol_rfi_recover``) and the 150 MHz grade's
release 1.3 layout at 6.666 ns (``build/spol_150``). The script is
``flow/mask_eco.tcl``. Figures below come from its log, from the OpenROAD
extraction of the result (``final/extracted_timing.log``) and from the
project's checks. Earlier attempts in the same session are listed at the
end.

1 Patch
-------

The patched RTL is synthesized with the final revision's script and
constraints (``make mask-synth``; 96,213 cells against 96,039). A full
synthesis restructures logic all over the netlist, so the registers to copy
are named: the read data bits [4:0] of ``RFI_CONTROL`` and ``ID``
(``u_ctrl.response_rdata``), and the detector's ``frame_flagged``,
``earlier_flagged[0]`` and ``accept``. ``scripts/eco_cones.py`` takes each
one's data cone from the new netlist back to registers and ports, and the
four new mask registers' cones with them::

    eco cones: 8 changed register inputs on 8 registers, 4 new registers,
               0 removed registers, 166 gates, 92 leaves

Every leaf is a register of the start netlist or one of the new ones. Gates
of the start netlist are not reused, because a structural match picked
copies in other units and weak start gates that then drove wires across
the die (attempt 3 below). The equivalence check of each ECO netlist with
the new netlist proves that no other register changed (runs
mask_signoff_01 and mask_signoff_150_01).

2 Edits
-------

=============================================  ==================  ==================
Step                                           Final revision      150 MHz grade
=============================================  ==================  ==================
Start cells without fill                       112,759             114,921
Gates of the replaced cones swept              68                  69
Start nets over the fanout limit of 8,         5                   3
new loads moved behind a buffer of their own
Plain clk leaves, reached by buffers alone    149                 195
Clock leaves of the mask registers             leaf_231 (3),       leaf_212 (2),
                                               leaf_115 (1)        leaf_132 (2)
New cells legalized, largest displacement      349.6 um            352.2 um
Spare groups                                   152 (1,824 cells)   152 (1,824 cells)
Spare cells, largest displacement in group     122.8 um            86.1 um
Nets rerouted                                  913                 1,127
=============================================  ==================  ==================

A new register stands at the sinks' mean of the nearest plain clk leaf with
room, so that its clock arrives with its neighbours' and no clock cell
changes. Its reset and scan enable come from the nearest net with room
that feeds the same pin of a register on the same clock and reset in the
start netlist. The largest displacements are gates of the detector's cone,
whose registers lie north and south of the macro field at x = 10 to
1,500 um, y = 320 to 920 um, where the halos leave no row.

The four mask registers went into the shortest clk chains first (three of
791 flops), then into the nearest chain of the shortest length. The
chains then held 792 flops each and 793 in one, and the aclk chain 98::

    final revision: scan_in[14], [4], [9] and [13], each ahead of the nearest member
    grade:          scan_in[4], [14], [9] and [9]

The shortest-first rule put two registers of each layout 1.0 to 1.7 mm from
the chain member they precede. Those shift nets are routed and buffered like
any other.

3 Spare groups
--------------

A group is two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two
``sg13g2_inv_1``, one ``sg13g2_mux2_1``, one ``sg13g2_buf_1`` and one
``sg13g2_sdfrbpq_1``, with every input on one of three ``sg13g2_tielo``
cells, and all twelve cells dont_touch. The flop's clock, scan enable and
reset are tied low, so it is held in reset and is on no clock tree and no
chain. ``scripts/spare_plan.py`` lays the anchors on a diamond lattice of
160 um (200 um less 40 um for the group's own extent), at row points
outside 50 um of any macro with 300 um2 free within 30 um, and adds anchors
at the worst covered point until every row point is reached. The group's
cells start side by side at the anchor and are legalized with the start
cells locked.

=============================================  ==================  ==================
Figure                                         Final revision      150 MHz grade
=============================================  ==================  ==================
Groups                                         152                 152
Largest distance from a row site               192.8 um            192.5 um
to a complete group (``spare_reach.py``)
Utilization, start + added - removed           54.48%              54.50%
=============================================  ==================  ==================

4 Repair rounds
---------------

Each round extracts the wires, times them and then repairs with every start
cell dont_touch and locked, so that only new cells are sized or added and
none of the start moves. Power recovery is off. The clock-edge step looks
only at the leaves that took a new register, and found none over 0.19 ns.

=====  ============================  ============================
Round  Final revision                150 MHz grade
=====  ============================  ============================
1      setup -2.048 ns, hold 0.053,  setup -3.235 ns, hold 0.054,
       2 electrical violations       5 electrical violations
2      setup +0.009 ns, hold 0.053,  setup +0.096 ns, hold 0.054,
       none                          none
=====  ============================  ============================

Both ended in round 2 of 4. Round 1's misses were the new cone's long nets
before design repair buffered them.

5 Before and after
------------------

OpenROAD extraction of the final wires, functional mode (scan_en and
test_mode low), as at sign-off:

=============================================  ==========  ==========  ==========  ==========
Figure                                         Final rev.  Final rev.  Grade       Grade
                                               1.2         with mask   1.3         with mask
=============================================  ==========  ==========  ==========  ==========
Setup, slow                                    +0.182 ns   +0.057 ns   +0.173 ns   +0.166 ns
Hold, fast                                     +0.052 ns   +0.052 ns   +0.053 ns   +0.053 ns
Hold, slow                                     +0.198 ns   +0.198 ns   +0.209 ns   +0.209 ns
Cells added, removed, resized, moved           -           2,000, 68,  -           2,065, 69,
                                                           0, 0                    0, 0
=============================================  ==========  ==========  ==========  ==========

The final revision's worst setup path is now the input ``scan_in[4]`` to a
scan input of ``u_sideband.u_separate_x.bin_im[7]``, a path of start cells
only, which lost 0.128 ns: the wires of its slew buffers were rerouted beside
the new nets. The figures of the sign-off command are in runs
mask_signoff_01 and mask_signoff_150_01.

6 Earlier attempts
------------------

1. Cones with start gates reused by structure and no fanout rule: the new
   register inputs took start nets over the fanout limit and the chain
   trace stopped at inverters on the shift paths, so two registers went
   into chains of 111 and 113 flops.
2. Repair free to resize start cells: the grade ended in round 3 of 3 with
   8 start cells resized and 3 moved by the repair's own legalization.
3. Start gates reused only where the netlist has one copy, start cells
   kept: setup -1.97 ns after four rounds, from a weak start inverter that
   drove the new cone across the macro field.
4. New nets named with bare brackets: OpenROAD's timing took them as bus
   bits and found no parasitics for them (a fast hold of +0.010 ns that the
   layout tool's own timing put at +0.181 ns).
5. Spare anchors on any row point: groups were legalized up to 330 um from
   their anchors in crowded rows, and the grade's reach was 203.3 um.
