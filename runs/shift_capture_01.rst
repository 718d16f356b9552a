.. ---------------------------------------------------------------------------
.. shift_capture_01.rst    Shift and capture timed on the release 1.0 layouts
.. ---------------------------------------------------------------------------

Shift and Capture Timed on the Release 1.0 Layouts (shift_capture_01)
=====================================================================

1 Constraints
-------------

Release 1.0 signed off the ``shift`` mode with ``scan_en`` held at 1 by case
analysis, so neither the scan-enable tree nor the capture cycle was timed.
The constraints of release 1.1, ``constraints/spol_shift_capture.sdc``,
differ from ``constraints/spol_shift.sdc`` in one line: ``scan_en`` is left
free, with ``test_mode`` still held at 1. Both clocks run at 20 MHz in
phase, and ``scan_en`` has the 40% port budget of every other input, so
shift (``scan_en`` high), capture (``scan_en`` low) and the paths from
``scan_en`` into every scan flop and clock gate are timed together. The
constraints of release 1.0 are unchanged.

2 Run
-----

``scripts/shift_timing.tcl`` times a routed DEF at one corner a session in
OpenROAD, with the final stage's extraction, and fails on any negative
slack or on a design with no timed path from ``scan_en``. It was run on
the release 1.0 layouts (commit 16680e0, layouts of commit c276b7e).

The table below gives the worst slack of all paths and of the paths from
``scan_en``.

=========  ======  ===============  ===============  =================  =================
Revision   Corner  Setup, all (ns)  Hold, all (ns)   Setup, scan_en     Hold, scan_en
=========  ======  ===============  ===============  =================  =================
Base       slow    +24.725          +0.326           +25.898            +0.506
Base       fast    +27.747          +0.089           +27.964            +0.188
Final      slow    +25.268          +0.363           +26.034            +1.227
Final      fast    +27.999          +0.127           +28.141            +0.493
=========  ======  ===============  ===============  =================  =================

Nothing fails, and no clock-gating check, slew, capacitance or fanout
limit is broken. The worst setup paths are the reset paths from ``rst_n``
under their 30 ns bound, as in release 1.0, and the worst hold paths are
the SRAM data inputs, also as before. The figures of all paths equal
release 1.0's shift mode, since the scan-enable paths are neither the worst
setup nor the worst hold paths.

The worst scan-enable path of the base at slow runs through a chain of 30
buffers and inverters of the tree to a filter history register:

::

  20.000   22.313 ^ input external delay
   0.065   22.379 ^ scan_en (in)
   0.079   22.458 v rebuffer28508/Y (sg13g2_inv_16)
   ...
   0.132   25.804 v fanout31419/X (sg13g2_buf_16)
   0.040   25.844 ^ rebuffer28551/Y (sg13g2_inv_4)
   0.000   25.844 ^ g_filter[2].u_pfb.history_word[15]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
           51.742   data required time
           25.898   slack (MET)

The tree takes 3.47 ns from the pin to the farthest scan-enable pin at
slow and 1.61 ns at fast. With the port budget of 20 ns, ``scan_en`` must
settle at the block's pin no later than 20 ns after a clock edge for the
next edge to capture, and the slack leaves 25.9 ns more. The layout flow
repaired these paths at 130 MHz with ``scan_en`` free, which is why they
meet 20 MHz with this much to spare.

3 Not Checked
-------------

Capture is timed with both clocks at 20 MHz in phase, as the tester runs
them. A capture at the functional clock rates (at-speed test) is not timed.
Crossings were not searched in this mode.
