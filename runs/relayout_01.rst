.. ---------------------------------------------------------------------------
.. relayout_01.rst    Control faults mended and all three designs laid out again
.. ---------------------------------------------------------------------------

Control Faults and New Layouts (relayout_01)
============================================

1 Faults
--------

Three faults of the release 1.5 RTL were found in the base revision, the
final revision and the 150 MHz grade.

- ABORT cleared the spectra count (``STATUS`` [30:16]). The halt branch of
  the run-state register in ``spol_ctrl``, which ABORT shares with the
  immediate STOP, cleared the count. The immediate STOP acts only while the
  count is 0, so the clear mattered for ABORT alone.
- A saturation of an aborted run set the next run's overflow bits. The
  control collected the FFTs' reports in every state but STOPPED, and an
  item in the FFT at ABORT brings its frame's report out 20 to 30 cycles
  later, after an immediate START, in ACQUIRE.
- ``access_word``, ``access_high``, ``access_wdata`` and ``access_strobe``
  had an asynchronous clear and reach ``A_ADDR``, ``A_DIN`` and ``A_BM`` of
  both 1P 512x64 macros through a mux and an AND gate. A reset within the
  macro's setup time before the edge of a write clears them bit by bit while
  ``A_MEN`` and ``A_WEN`` are high, and another word can take zeros or part
  of the data. No zero-delay simulation shows this, because every register
  clears at the same instant there.

The fixes are in ``rtl/spol_ctrl.sv`` (commit 0eb958e): the halt branch
keeps the count, the overflow bits take reports only while
``STATUS.acquired`` is 1 (RUN and DRAIN), and the four access registers are
enabled registers without reset, loaded with the request. ``sync_error``
keeps its rule, since its report is one register behind the sample pins and
gated by the sample input's acquisition, which a stop clears. The rfi, mask
and flag patches were regenerated against the mended base, and the final
revision's copy differs from release 1.5's by the same three changes alone
(``diff -r`` of the two copies). The register map and ``ID`` do not change.

2 Tests
-------

The extra bench ``tb/spol_stop_tb.sv`` was built with the sign-off bench's
own simulator options and SRAM models and run directly on the release 1.5
RTL and the mended RTL of both revisions, 24 runs in all. The last lines:

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Run
     - Period
     - Release 1.5 RTL
     - Mended RTL
   * - base, ``+test=count``
     - 7.692
     - ``BENCH FAIL ... after ABORT at count 5: STATUS 00000000, expected 00050000``
     - BENCH PASS
   * - base, ``+test=overflow``, seeds 1 to 3
     - 7.692
     - ``BENCH FAIL ... STATUS 00000035 after four zero frames, expected 00000005`` (26, 26 and 25 errors)
     - BENCH PASS, 77 of 77 restarted runs clear
   * - final revision, both tests
     - 7.692
     - the same failures
     - BENCH PASS
   * - final revision, both tests
     - 6.666
     - the same failures
     - BENCH PASS

On the release 1.5 RTL every one of the 77 pairs (ABORT 0 to 10 items into
frame 3, START 0 to 6 ``aclk`` cycles after its response) read 0x00000035.
A wider sweep showed the bits set only where offset + 2 x delay is at most
23. The saturation guard of the bench (an overflow bit late in frame 2 of
the first run) never fired, so every pair saturated. The bench's own
failures were also seen: with ``SHIFT`` = 0x1FF the guard fires, a short
watchdog ends the run, and an unknown test name fails it.

With the bench added to the base's configuration as an extra bench, a
scratch sign-off run gave coverage PASS (100% of lines and branches, all
four runs BENCH PASS) and mutants PASS with 27 of 30 and 17 of 20, which is
what the main bench alone catches of this draw. The sign-off command's
``bench`` check runs the design's own bench only, so the extra bench is run
by the coverage and mutant checks.

3 Macro Reset Check
-------------------

``scripts/macro_reset.py`` traces the address, data and mask pins of both
1P 512x64 macros back through logic, with the run state held at STOPPED,
its reset value, and fails on a register with an asynchronous clear or set.
Results on synthesized and layout netlists:

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Netlist
     - Hold
     - Verdict
   * - base, release 1.5 RTL, synthesized
     - yes
     - FAIL, 46 of 46 registers (``access_word`` [8:0], ``access_high``,
       ``access_strobe`` [3:0], ``access_wdata`` [31:0])
   * - base, mended, synthesized
     - yes
     - PASS, 274 pins of 2 macros traced to 46 registers
   * - base, mended, synthesized
     - no
     - FAIL, 11 of 66 (``u_ctrl.state`` through the address select, and the
       calibration read counters behind its unselected side)
   * - final revision and grade, synthesized and laid out
     - yes, no
     - PASS, FAIL 11 of 66
   * - base, laid out
     - yes, no
     - PASS, FAIL 11 of 66

Each held register is checked to have a clear that gives the held value.
The error cases (an unparsed netlist, a pin net without a driver, a cell
without a Liberty function, no macro, a hold that matches nothing) each
stop the script with exit 1 on small netlists.

4 Floorplan and First Layouts
-----------------------------

The base's floorplan DEF, written from its gridded database, is byte for
byte the one that commit d23b55f writes (``cmp`` of the two files), so the
outline, rows, pins, pin order, macros and grid of every release 1.6 layout
are those of releases 1.0 to 1.5. The project's frozen check against that
DEF passed on all three layouts (321 pins, 172 south and 147 west, 89,393
supply shapes). The base synthesizes to 91,978 cells, against 93,439 for the
release 1.5 RTL with the same script.

The three layouts ran side by side at five threads each in the working tree
(the RTL and flow of commit 0eb958e). The flow's own figures after its ECO stage:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Settings
   * - base
     - +0.108
     - +0.040
     - release 1.2
   * - final revision
     - +0.140
     - +0.047
     - release 1.2
   * - grade, 6.666 ns
     - +0.090
     - +0.043
     - release 1.3

A trial sign-off of the grade's layout (checks size, structure, crossings,
frozen, placement, macros, grid, routing, antenna, parasitics, corners,
slack, clocks, electrical, sdc, constrained, exceptions and equivalence)
passed every one of them, with setup +0.083 ns and hold +0.043 ns. Power
and drop could not run, since the trial did not build the bench files that
they need; they ran in signoff_09.

5 Not Run
---------

Gate-level simulation of the extra bench, and the final revision's and the
grade's sign-off configurations with the extra bench, were not run here;
they ran in signoff_09.
