.. ---------------------------------------------------------------------------
.. mask_bench_01.rst    Testbench of the stream mask, release 1.4
.. ---------------------------------------------------------------------------

Testbench of the Stream Mask (mask_bench_01)
============================================

1 Run
-----

Release 1.4 adds a per-stream detector mask to ``RFI_CONTROL`` (bits 4:1)
of the final revision and its 150 MHz grade, and changes ``ID`` to
0x53504C03. The reference model takes the mask as a fourth input of the
acceptance rule, and the case generator writes eight new case folders from
it. The final revision's testbench, patched once more, runs these cases and
the register checks of the mask inside its twelve existing runs, so the
design files keep their plusargs. The mask RTL was taken as built by
``make mask-rtl``. The commands were run from the checkout, with four
threads::

    python3 model/spol_model.py --self-test
    python3 model/gen_cases.py
    signoff lock
    signoff run signoff/spol_rfi_mask.toml -j 4 --only design,bench --out build/spol_rfi_mask/bench_dev
    make mask-bench THREADS=4
    make mask-grade-bench THREADS=4
    signoff run signoff/spol_rfi_recover.toml -j 4 --only design,bench --out build/spol_rfi_mask/bench_rfi
    make check-reset (mask RTL) and check-reset-netlist (mask netlist), with the patched reset bench
    make mask-reset-check-bad

The model's self-test passed with four new items. Regenerating every case
left each existing folder byte-equal (``git status tests/cases`` lists only
the eight new folders, and ``signoff lock`` gives LOCK PASS with 0 of 116
locked files missing or changed).

2 Cases
-------

Every mask case is the noisy sky of the RFI cases with bursts of 70 to 90 LSB
in chosen windows, at m = 48. The generator checks that the flags are
exactly those windows, that the mask changes neither flags nor averages,
that the same case without the mask rejects more spectra, and that a case
whose flags all fall on masked streams (or that has blanking off) equals a
run without detectors, word for word and in its accepted counts. The table
lists the cases. Bursts are given as stream, frame and window, and the last
column counts the spectra that blanking would reject without the mask.

==============  ========  ===========  ======  =====  ==================================  ==================  ==============
Case            Mask      RFI_CONTROL  Frames  L      Bursts                              Rejected spectra    Without mask
==============  ========  ===========  ======  =====  ==================================  ==================  ==============
mask_stream0    0001      0x03         12      2      (0, 4, 2), (0, 8, 7)                none                7 of 8
mask_stream1    0010      0x05         12      2      (1, 4, 2), (1, 8, 7)                none                7 of 8
mask_stream2    0100      0x09         12      2      (2, 4, 2), (2, 8, 7)                none                7 of 8
mask_stream3    1000      0x11         12      2      (3, 4, 2), (3, 8, 7)                none                7 of 8
mask_pair       1010      0x15         20      2      (1, 4, 3), (3, 4, 7), (2, 8, 5),    8-11, 14-17         12 of 16
                                                      (1, 14, 1), (2, 14, 1)
mask_frame_end  1000      0x11         20      4      (3, 5, 7), (2, 12, 7)               12-15               8 of 16
mask_all        1111      0x1F         16      3      six, on all four streams            none                11 of 12
mask_disabled   0101      0x0A         16      3      four, one on each stream            none, blanking off  11 of 12
==============  ========  ===========  ======  =====  ==================================  ==================  ==============

In mask_frame_end, window 7 of stream 3 is the last decision of frame 5, the
one that sets the current rejection and shifts into the earlier-frame flags,
and spectra 5 to 8 are all accepted (ACCEPTED 4, 4, 1, 3). In mask_stream3
the burst in window 7 of frame 8 takes the same path. In mask_disabled,
blanking on with the same mask would still reject 8 spectra, so the
accepted counts of L show that blanking is off and not that the mask hides
the flags.

3 Testbench
-----------

The patch ``eco/tb_mask.patch`` is applied after ``eco/tb.patch``, and
``eco/reset_check_mask.patch`` after ``eco/reset_check.patch``. The table
lists each required case and the run that carries it.

=====  ====================================================  ==============================================
Case   What is checked                                       Run
=====  ====================================================  ==============================================
1      mask_stream0 to 3: every result word and ACCEPTED     ``+test=review``
       in each drain, equal to an unflagged run
2      mask_pair: the unmasked stream still rejects          ``+test=review``
3      mask_frame_end: spectra f to f+3 accepted             ``+test=review``
4      mask_all: ACCEPTED equal to L                         ``+test=review``
5      mask_disabled: no effect with blanking off            ``+test=review``
6      writes refused with SLVERR and no change in ACQUIRE,  ``+test=control`` (all three states, read back
       RUN and DRAIN, all ones reads 0x1F, strobes,          after the drain), ``+test=review`` (RUN, in
       address bits and each mask bit alone                  each mask case); reset of the mask in both
                                                             ``+test=reset`` runs
7      ``ID`` reads 0x53504C03                               ``+test=control``, both ``+test=reset`` runs,
                                                             four-state reset check
=====  ====================================================  ==============================================

Each mask case writes RFI_CONTROL with every bit inverted half a frame after
its first sync, expects SLVERR, reads the register back at its end, and
its results show that the acquisition saw one mask. The refused write in
DRAIN now belongs to the short set of accesses, which still fits in the
drain. The reset runs write 0x1E before their resets and read 0 after them,
so a mask register without reset fails there. The four-state reset check
reads ``RFI_CONTROL`` in the first cycle after reset as well as ``ID``.

Every existing run keeps its cases, and all twelve runs took 14.5 s of
simulation together (the sign-off command's figure), against 10.9 s for
the final revision's bench on its own RTL and the limit of 40 s. The
review run grew from about 3.1 s to 4.5 s. ``+test=workload`` is unchanged
and still prints ``stream_start_ns`` (347,401.5 ns) and ``stream_end_ns``
(542,732.1 ns), which the power check takes as its window.

4 Results
---------

Both configurations passed lock, design, bench, coverage and mutants. The
130 MHz run gave::

    PASS  bench        16 of 16 items passed, 564 s
    PASS  coverage     135 of 135 items passed, 563 s
    PASS  mutants      2 of 2 items passed, 884 s
          all | 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
          control | 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)

and the 150 MHz run the same items with 569, 570 and 866 s. Each make
target took about 14.5 minutes. The table gives the figures of both runs
beside those of the final revision (coverage from run signoff_03, mutants
from run mutants_01).

=========================  ==================  ==================  ==================
Figure                     Masked, 130 MHz     Masked, 150 MHz     Final revision
=========================  ==================  ==================  ==================
Bench runs                 12 of 12 pass       12 of 12 pass       12 of 12 pass
Lines covered              1,249 of 1,249      1,249 of 1,249      100%
Branches covered           610 of 610          610 of 610          100%
Mutants, all               28 of 30            28 of 30            27 of 30
Mutants, control           17 of 20            17 of 20            17 of 20
Simulation, twelve runs    14.5 s              13.3 s              10.9 s
=========================  ==================  ==================  ==================

Both runs drew the same mutants with the same verdicts. The survivors are
mutants 10, 14, 99, 103 and 104, at the same places as the final
revision's survivors of run mutants_01 (crossmult saturation, window
restart, stage 2 pending flag, bus strobe, filter 3 history valid), each
answered there by a proof or, for 104, by the reasoning of its section
2.1. None lies in the mask's logic, so no test was added for them. The
draw reached the mask's logic once: mutant 23, the raw flag stuck at 1 in
the masked flag, was caught by ``+test=gaps +case=rfi_frame1``. Mutants 93
and 106 on the RFI_CONTROL write path were caught by the same gap run and
by the control run.

The final revision's unchanged bench still passes on its own RTL
(``spol_rfi_recover.toml``, bench 16 of 16 items passed, 101 s). The
four-state reset check with the patched bench passed on the mask RTL and
on the mask netlist of ``make mask-synth``::

    make check-reset RESET_BENCH=build/spol_rfi_mask/tb/spol_reset_check_tb.sv \
      RTL_FILES="$(tr '\n' ' ' < build/spol_rfi_mask/files.txt)" CHECKS=build/spol_rfi_mask/bench_reset_check
    RESET CHECK PASS: control outputs known in 1229 cycles after a 8-cycle reset

The mask bench was also run once on the final revision's RTL, which has no
mask, through a configuration kept in the build folder only. Four runs
failed as they must: review (RFI_CONTROL read back 0x1 for 0x3, and
mask_stream0's words differed from drain 0 on), control (``ID`` 0x53504C02),
and both reset runs (the mask written before the resets read back 0). The
reset check fails on the same RTL at its ``ID`` read, which the target
``mask-reset-check-bad`` of ``eco/tb_mask.mk`` requires::

    mask reset check failed on the RTL without the mask at ID, as it must

5 Not Checked
-------------

No sign-off configuration needed a change, and no coverage exclusion was
added for the mask. The mutant draw of the default seed put only one mutant
in the mask's logic, so the mask cases rest on the run without the mask
above and on the model's checks, not on mutants of the mask bits. The
average of a masked stream cannot be observed through the ports while it
is masked, and the mask cannot change within an acquisition, so that the
averages still update was checked in the model only. Gate-level
simulation (the gatesim check) was not run. The bench's run on the unmasked RTL is
not kept as a make target, because it needs a sign-off configuration of its
own. The mutant check stands for the bench's must-fail case, as for the
earlier revisions.
