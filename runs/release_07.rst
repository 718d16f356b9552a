.. ---------------------------------------------------------------------------
.. release_07.rst    Release 1.5 signed off as one make run
.. ---------------------------------------------------------------------------

Release 1.5 Signed Off as One Run (release_07)
==============================================

A fresh clone of the repository was made at commit 19223b5, with the
locked files beside it and an empty build folder, and
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in it once, from
22:10 to 00:25 (2 h 15 min wall clock). At that commit ``make signoff`` is
release 1.5. It built every layout of releases 1.0 to 1.5 from committed
files, the views of the three shipped layouts and the benches, then ran
the three sign-off commands one at a time at 8 threads, then every
project script of each layout. It ended::

    the base and both status layouts signed off

with exit status 0. The status ECOs in the clone gave the same results as
in the working tree (run flag_eco_01): the final revision's at 8 threads
wrote a DEF byte for byte equal to the one written at 6.

1 Sign-off commands
-------------------

Each command applied the lock and wrote its figures to
``runs/signoff.csv``, which gained the rows of both status configurations::

    SIGNOFF PASS spol_recover: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS spol_rfi_flag: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS spol_150_flag: 30 passed; not applicable: rebuilt, levels, faults, record

with ``0 of 116 locked files are missing or changed`` and ``0 pending rows
are not on the locked list`` in each. The frozen check of the final
revision kept ports, pins, pin order, outline, base layers and clock tree
(``base_layers: 0 changes``), with the four used spare flops listed as new
clock sinks; the grade's kept placement in place of base layers. The
equivalence check proved 11,983 of 11,983 registers' next states, clocks
and resets and 179 of 179 outputs equal to the patched RTL's netlist in
both layouts.

=====================================  ============  ==============  ==============
Figure                                 Base 1.2      Final rev 1.5   Grade 1.5
=====================================  ============  ==============  ==============
Setup at slow, functional              +0.199 ns     +0.055 ns       +0.157 ns
Hold at fast, functional               +0.042 ns     +0.052 ns       +0.053 ns
Hold at slow, functional               +0.196 ns     +0.198 ns       +0.209 ns
Power over the stream (check)          91.56 mW      322.81 mW       374.83 mW
Static drop                            0.051%        0.087%          0.131%
Cells added, removed, resized, moved   unchanged     0, 0, 0, 0      392, 81, 0, 0
Nets rerouted                          unchanged     237             1,051
=====================================  ============  ==============  ==============

The base's power is taken over the whole workload, as in release 1.2.

2 Own scripts
-------------

Every script of the three layouts passed, and every must-fail copy failed
as it must (34 such lines). Those of the final revision::

    RESET CHECK PASS: control outputs known in 1229 cycles after a 8-cycle reset
    CLOCK SLEW func/slow PASS: 17207 pins, worst 0.179 ns at clkbuf_4_8__f_clk/A against 0.200 ns
    CORRELATION PASS: largest difference 0.0001 ns
    SCAN SHIFT PASS: 16 chains, 128 bits each, longest chain 793
    PASS  utilization_limit      54.48% against at most 56.0%
    PASS  scan_chains            16 chains: 792/clk ... 793/clk ... 98/s_axi_aclk
    SPARE REACH PASS: 152 groups, every site within 192.8 um, against at most 200 um
    SPARE USE PASS: 66 taken in 26 groups, 0 start gates left unloaded, 126 whole groups within 671.2 um of every site
    SHIFT slow PASS: setup 24.061 ns, hold 0.198 ns; scan_en setup 25.532 ns, hold 1.409 ns
    noise estimate: no net flagged on build/spol_rfi_flag_eco
    fail base_layers: 2 changes: _085238_ ...
    frozen check failed the copy with a start cell moved, as it must

The grade's differ in these lines::

    CLOCK SLEW func/slow PASS: 17539 pins, worst 0.186 ns at clkbuf_1_1_0_clk/A against 0.200 ns
    PASS  utilization_limit      54.61% against at most 56.0%
    SHIFT slow PASS: setup 23.956 ns, hold 0.209 ns; scan_en setup 26.512 ns, hold 0.541 ns
    fail placement: 1 changes: _085238_ (was 48.0 1364.58 R0, is 48.48 1364.58 R0)

The clock edges are worst at slow in both modes (0.179 and 0.186 ns),
0.154 ns or less at typical and 0.134 ns at fast. The scan chains hold 10
of 792 and 5 of 793 flops in both layouts. The grade takes no spare cell,
so it has no spare use report, and its 152 groups keep their reach of
192.5 um. The views of both status layouts were built and read back at
each corner and mode (eight VIEWS PASS lines each).

3 Release bars
--------------

After the recorded run, the release runs of both status configurations
(``signoff run ... --release``) ran in the same clone, one at a time.

4 Release runs
--------------

Both passed with nothing open, from 00:25 to 01:25, each reading
``0 of 116 locked files are missing or changed`` and ``0 pending rows are
not on the locked list``, and the record check 19 of 19 figures within
their bounds of ``runs/signoff.csv``::

    SIGNOFF PASS spol_rfi_flag: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS spol_150_flag: 31 passed; not applicable: rebuilt, levels, faults

The figures equal those of section 1.

5 Not run
---------

``make signoff-1.3``, ``-1.1`` and ``-1.0`` were not run; this run rebuilt
their layouts. ``.ci/run`` was not run in this session.
