.. ---------------------------------------------------------------------------
.. recover_02.rst    Reset repeaters along the routed path (release 1.2)
.. ---------------------------------------------------------------------------

Reset Repeaters Along the Routed Path (recover_02)
==================================================

Release 1.2 at commit ab5cd7c left two reset-tree nets of the base flagged
by the router's coupling estimate (run signoff_05, section 5). This record
gives their cause, read on that layout, the change of commit 4efabe4, and
the development layouts that judged it. The release figures come from the
clean sign-off of that commit (run signoff_06).

1 Cause
-------

The flagged nets of the signoff_05 base layout (clean checkout of ab5cd7c,
``build/spol_recover/final/spol.odb``), read with an odb script:

=======================  ===========================================================
Net                      Wiring
=======================  ===========================================================
``reset_route29976``     buf_16 at (73, 1030) um below the SRAM ``u_window.u_memory``
                         (10 to 795 um across, 1,081 to 1,272 um up) to one buf_16 at
                         (104, 1318) um above it: 318 um apart, wire 1,896 um. No
                         layer crosses the macro upright, so the route runs east to
                         the channel at 795 to 890 um and back.
``reset_split22721``     buf_16 at (626, 316) um below the filter-bank SRAMs to a
                         buf_8 beside it and a buf_16 at (594, 932) um above them:
                         wire 1,122 um, up the channel between the two SRAM
                         columns.
=======================  ===========================================================

Both come from the ECO step of commit ab5cd7c, which gave each kept reset
net routed over 800 um one buf_16 halfway between its driver and the mean
of its far loads. Where that point lies inside a macro, the legalizer puts
the buffer at the nearest free site: ``reset_route29976`` is the output of
such a buffer, placed 37 um from the driver of the net it was to halve
(``net21323``, 1,786 um), and the buffer behind ``reset_split22721`` was
legalized at the far end of the channel, so that net still climbs it. The
longest kept reset nets after the step were 1,896, 1,488, 1,147 and
1,122 um.

No placement row lies in the channel between the two SRAM columns (at x
740 um: none from y 317.5 to 922.3 um beside the filter banks, and none
from 1,428.8 to 1,867.3 um beside the first two FFT stages), so a net that
climbs such a channel cannot be cut inside it. The final revision's layout
of the same commit (run rfi_signoff_04) had kept reset nets routed up to
1,148 um and none flagged, and the base one of 1,488 um unflagged, so the
length alone does not decide the estimate; the neighbours of the wire
count too.

2 Change
--------

``flow/reset_route.tcl``, sourced by the ECO (``flow/eco.tcl``), replaces
the halfway buffer:

- The net's routed wire is read with ``odb::dbWireDecoder`` as a graph of
  its segments (a point inside a segment splits it; vias join layers at one
  point; a pin reached by a patch alone is joined to the nearest point, and
  counted). Distances along the wire come from the driver's nearest point.
- A kept reset net (held from repair, with the double-spacing rule, not a
  clock net) whose path to its farthest load is over ``RESET_ROUTE_LIMIT``
  needs ceil(length / limit) - 1 repeaters, aimed at equal spacing along
  that path.
- Each aim moves along the path, in 5 um steps, to the nearest point that
  lies in a placement row or within 20 um of one, and at least
  ``RESET_ROUTE_GAP`` (100 um) from the driver, the far load and the
  repeater before it. An aim with no such point is dropped.
- The repeaters (sg13g2_buf_16, double spacing, held from repair) go in from
  the far end back: each drives the loads whose branch leaves the path
  within its piece, and the next repeater.
- The step runs in every ECO round, and a round ends the ECO only when no
  kept reset net has a cut left (as for clock edges and electrical limits).

``flow/recover.tcl`` sets ``RESET_ROUTE_LIMIT`` to 700 um (800 um before):
the estimate flagged nets at 1,122 um and more, none under 1,100 um, and
nets up to 1,488 um unflagged, so 700 um keeps every piece that can be cut
well below the shortest flagged one. Releases 1.0 and 1.1 do not set the
limit and are unchanged.

3 Development Layouts
---------------------

Layouts in the main checkout with the files of commit 4efabe4
(``make recover-final``: base at eight threads, final revision at seven; the
release layouts are at eight). Only the settings file changed ahead of the
ECO, and the routed base database was byte for byte that of run
signoff_05. Figures: the ECO's own log, the project's noise estimate
(``make noise-estimate``), ``signoff run ... --only slack,electrical``
(SIGNOFF PARTIAL, not a sign-off), and the clock-edge check
(``check-clock-slew``) on that run's parasitics.

============================================  ==========================================================
Layout and change                             Result
============================================  ==========================================================
Repeaters at the aims, wherever they lie      Base: 8, 4, 3 and 3 repeaters in four ECO rounds, and
(first form of the step, no row test)         three nets still over 700 um: aims in the row-less
                                              channel between the filter-bank SRAMs were legalized
                                              to either end of it, so each round added a repeater
                                              and the wire stayed 740 to 890 um. ECO setup +0.106 ns,
                                              two clock pins over 0.19 ns after round 4. The noise
                                              estimate flagged no net in either revision. Not kept:
                                              the rounds did not converge.
Repeaters in rows only (commit 4efabe4)       Base: 6 repeaters in round 1 and 2 in round 2; the ECO
                                              ends in round 4 with none to add, no clock pin over
                                              0.19 ns and no electrical violation; ECO setup +0.150,
                                              hold +0.042 ns. Longest kept reset net 1,181 um (up a
                                              row-less channel, 1,896 um before). Final revision: 4
                                              and 1 repeaters, ECO ends in round 3, +0.119 / +0.053 ns;
                                              longest 1,008 um. Noise estimate: no net flagged in
                                              either. ``--only slack,electrical``: base setup
                                              +0.199, hold +0.042 ns; final revision +0.182,
                                              +0.052 ns; both PASS. Clock edges at slow: 0.179 ns
                                              worst in both.
============================================  ==========================================================

The release layouts and their sign-off are in run signoff_06.
