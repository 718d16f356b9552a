.. ---------------------------------------------------------------------------
.. flag_bench_01.rst    Testbench of the flagged-stream bits, release 1.5
.. ---------------------------------------------------------------------------

Testbench of the Flagged-Stream Bits (flag_bench_01)
====================================================

1 Run
-----

Release 1.5 adds the sticky bits ``STATUS`` [11:8] to the final revision with
the stream mask and to its 150 MHz grade, and changes ``ID`` to 0x53504C04
(Zeolite-SPOL Specification, section 9.5). The model gives the bits as one
value per frame from acquisition, taken from the detectors' raw flags at the
threshold the testbench writes, and the case generator writes them to a new
file ``flagged.hex`` in every case folder. Nine new cases carry the bits'
own tests. The testbench is patched a third time, and its twelve runs keep
their plusargs. The RTL was taken as built by ``make flag-rtl``, and the
commands were run from the checkout at three threads::

    python3 model/spol_model.py --self-test
    python3 model/gen_cases.py
    signoff lock
    make flag-lint
    make flag-bench THREADS=3
    make flag-grade-bench THREADS=3
    signoff run (scratch configuration, release 1.4 RTL) -j 3 --only design,bench
    make check-reset and check-reset-netlist with the patched reset bench
    make flag-reset-check-bad

The self-test passed with one new item (``rfi status bits per stream``). The
generator left every existing case file byte-equal (``git diff --stat
tests/cases`` is empty, and only the new ``flagged.hex`` files and the nine
``flag_*`` folders are new), and the lock check gave::

    pass files: 0 of 116 locked files are missing or changed
    LOCK PASS

Every existing case reads 0 in bits [11:8] but for the RFI and mask cases,
since no noisy-sky window of the base cases passes m = 48. The testbench
patch, cases, model and design files of the runs below are those of commit
c92ffb1.

2 Cases
-------

The new cases are the noisy sky of the mask cases with bursts of 70 to 90
LSB, at m = 48. The generator checks that the flags are exactly the bursts,
that the first window after acquisition flags nothing, that the flush
zeros change no bit, and that the last value equals the flagged streams.
The table lists the cases. Bursts are given as stream, frame and window.

==============  ===========  ======  =====  ================================  =====  ==============================
Case            RFI_CONTROL  Frames  L      Bursts                            Bits   Purpose
==============  ===========  ======  =====  ================================  =====  ==============================
flag_stream0    0x01         12      2      (0, 7, 0)                         1      stream 0 alone
flag_stream1    0x01         12      2      (1, 7, 3)                         2      stream 1 alone
flag_stream2    0x01         12      2      (2, 7, 5), and (1, 0, 0) in the   4      stream 2 alone, first window
                                            first window                             seeds only
flag_stream3    0x01         12      2      (3, 7, 7)                         8      stream 3 alone
flag_masked     0x05         12      2      (1, 5, 4), (1, 9, 7)              2      masked, every spectrum
                                                                                     accepted
flag_disabled   0x00         12      2      (1, 5, 6), (3, 8, 1)              a      blanking off
flag_hold       0x01         22      2      (0, 4, 2), (3, 9, 7), (2, 16, 7)  f      stop, drain and hold
                                            (1, 19, 3)
flag_reset      0x01         10      1      (2, 4, 5)                         4      reset in mid-run
flag_abort      0x01         8       1      (3, 1, 7)                         8      ABORT with a window in flight
==============  ===========  ======  =====  ================================  =====  ==============================

In flag_stream0 to 3 the drains of L = 2 fall at spectra 5, 7, 9 and 11, so
the bit reads 0 in the first drain and 1 from the second on. In flag_hold
a stop in integration 5 drains at spectrum 15. The burst of frame 16 is the
last window of the frame after the drain spectrum and is decided while the
block drains, and the burst of frame 19 arrives after the block has stopped.
The value after the stop is therefore d, with stream 1 still 0, and the
value at the end of an unstopped run is f.

3 Testbench
-----------

The patch ``eco/tb_flag.patch`` is applied after ``eco/tb.patch`` and
``eco/tb_mask.patch``, and ``eco/reset_check_flag.patch`` after the two
reset check patches. Every ``STATUS`` read checks that bits 31, [15:12] and
7 read 0, and the compare of the state flags now covers bits [15:0]. The
expected bits come from ``flagged.hex``. A read whose place in the frame
sequence is known only roughly is checked against two frames: every bit set
by the first must read 1, and no bit set after the second may. The read in
each drain, ahead of ``ACCEPTED``, takes the drain spectrum and the frame
after it, and the end of each case and the ABORT that follows take the last
value exactly. The table lists each required check and the run that
carries it.

=====  ===================================================  ==============================================
Check  What is checked                                      Run
=====  ===================================================  ==============================================
1      flag_stream0 to 3: only the stream's own bit, in     ``+test=review``
       each drain and at the end
2      flag_masked: bit 9 with ACCEPTED equal to L,         ``+test=review``
       mask_all and mask_stream0 to 3 likewise
3      flag_disabled and rfi_disabled: bits with            ``+test=review``
       blanking off
4      bits in each drain of one run, kept through refused  ``+test=review`` (every case),
       writes (STATUS, RFI_CONTROL, START while running),   ``+test=control`` (flag_hold)
       set while draining, kept after the drain, after a
       STATUS write, STOP and ABORT while stopped
5      START clears: the next START reads exactly 0x1       every run, ``+test=control`` (flag_hold)
6      reset in mid-run clears bits read as set before it   both ``+test=reset`` runs (flag_reset)
7      ABORT with the window of stream 3 in flight, START   ``+test=control`` (flag_abort)
       at once, 0x1 in the new run, over 12 leads and both
       bus phases; frame 0 of the next run sets nothing
8      ``ID`` reads 0x53504C04, bits [15:12] read 0         ``+test=control``, both ``+test=reset`` runs,
                                                            every STATUS read, four-state reset check
=====  ===================================================  ==============================================

The control run's own case (workload) must flag nothing, and the run fails
otherwise. Its stop at a rejected spectrum 3 (rfi_length4, which flags
stream 2 in frame 1 and streams 0 and 1 in frame 8) checks the bits against
the frame bounds of each read.

The review run now takes its 31 cases from a table through one call of
``run_case``. The simulator expands every task call in place, and with 31
calls the main process of the build grew to 50 MB of C++, which one
compiler process had not finished after 38 minutes. With one call it is
20 MB against 36 MB for the mask bench.

4 Results
---------

Both configurations passed lock, design, bench, coverage and mutants. The
130 MHz run gave::

    PASS  bench        16 of 16 items passed, 219 s
    PASS  coverage     135 of 135 items passed, 221 s
    PASS  mutants      2 of 2 items passed, 585 s
          all | 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
          control | 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF PARTIAL spol_rfi_flag (not signed off): 5 passed

and the 150 MHz run the same items in 220, 221 and 594 s. Each make target
took about 10 minutes. The table gives the figures of both runs beside
those of the mask bench (run mask_bench_01).

=========================  ==================  ==================  ==================
Figure                     Flag, 130 MHz       Flag, 150 MHz       Mask, 130 MHz
=========================  ==================  ==================  ==================
Bench runs                 12 of 12 pass       12 of 12 pass       12 of 12 pass
Lines covered              1,256 of 1,256      1,256 of 1,256      1,249 of 1,249
Branches covered           614 of 614          614 of 614          610 of 610
Mutants, all               28 of 30            28 of 30            28 of 30
Mutants, control           17 of 20            17 of 20            17 of 20
Simulation, twelve runs    12.0 s              12.2 s              14.5 s
=========================  ==================  ==================  ==================

No coverage exclusion was added, and the sign-off configurations were not
changed. The review run took about 4.2 s of the 12.0 s. ``+test=workload`` still
prints ``stream_start_ns`` (347,401.5 ns) and ``stream_end_ns`` (542,732.1
ns).

Both runs drew the same mutants with the same verdicts. The survivors are
mutants 10, 14, 99, 103 and 104, the survivors of run mask_bench_01 at the
same places (crossmult saturation, window restart, stage 2 pending flag,
bus strobe, filter 3 history valid). Each is answered in run mutants_01 by
a proof of equivalence, or for 103 and 104 by the reasoning of its section
2.1, so no test can catch them. None lies in the logic of release 1.5. The
draw did not reach the status bits, so they were tried with hand-made
mutants (section 5).

5 Must-Fail Runs
----------------

The patched bench was run once on the release 1.4 RTL, through a scratch
configuration outside the repository. Six runs failed as they must::

    FAIL  bench        10 of 16 items passed, 71 s
          review: case rfi_frame0: drain 0: STATUS 00000045, expected flagged bits 100
          gaps rfi_frame1 and rfi_step: the same in drains 0 and 6
          control: ID: read of 2010 gave 53504c03/00, expected 53504c04/00
          both reset runs: ID read completed before a reset 7 cycles in gave 53504c03/00

The bits were also tried with eleven hand-made mutants of the release 1.5
logic, selected by a plusarg in a scratch copy of the RTL and run over all
twelve runs. Every one was caught, as the table shows.

=======  ===============================================  ===========  ==============================================
Mutant   Change                                           Runs failed  First failure
=======  ===============================================  ===========  ==============================================
1        set whatever the state                           1            control, flag abort, lead 3 phase 1: 0x801
2        set in RUN only, not in DRAIN                    1            control, flag hold after the drain: 0x900
3        not cleared by START                             5            control, START for the flag hold: 0x701
4        no reset                                         2            reset, first reset: 0x500
5        masked flag in place of the raw flag             1            review, mask_stream0 drain 0: 0x045
6        flag taken only with blanking enabled            1            review, rfi_disabled drain 0: 0x045
7        stream index bit 0 inverted                      6            control, rejected spectrum 3: 0x845
8        cleared by a refused START                       1            control, flag hold after refused writes
10       flag without its valid                           1            control, flag abort after frame 0: 0x800
11       set in ACQUIRE as well                           1            control, flag abort, lead 3 phase 1: 0x801
12       stream index of the stage before                 6            control, rejected spectrum 3: 0x845
=======  ===============================================  ===========  ==============================================

Mutants 1 and 11 show that the ABORT sweep reaches the hazard of section
9.5. Only leads 3 and 4 of bus phase 1 put the stream 3 decision after the
START, in ACQUIRE. Mutant
10 survived the first version of the bench: the decision register still
held stream 3's flag from the run before, and every later run either
flagged stream 3 itself or never acquired. The run of frame 0 after that
flag was added for it, and the numbers 9 and 13 were not used.

The four-state reset check with the patched bench passed on the release
1.5 RTL and on the netlist in ``build/spol_rfi_flag/1_synth``, and failed on
the release 1.4 RTL at the ``ID`` read::

    RESET CHECK PASS: control outputs known in 1229 cycles after a 8-cycle reset
    release 1.5 reset check failed on the release 1.4 RTL at ID, as it must

``make flag-lint`` gave no findings.

6 Not Checked
-------------

Gate-level simulation (the gatesim check) was not run, nor any other
check beyond lock, design, bench, coverage and mutants. The drain reads
rest on the drain spectrum being decided before its drain begins and the
read ending in the frame after it. Both held in every case, but a read is
checked against two frames, so a bit set one frame late in the drain
would pass there and be caught only at the end or in flag_hold. The ABORT
sweep hits the hazard at one lead pair in one bus phase, so a faster bus
manager or a shorter pipeline could move it, which the sweep's twelve leads
allow for but do not prove. The hand-made mutants and the scratch
configuration are not kept as make targets. The mutant check stands for
the bench's must-fail case, as for the earlier revisions.
