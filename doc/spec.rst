==========================
Zeolite-SPOL Specification
==========================

1 Design
========

Zeolite-SPOL is the digital back end of one beam of a dual-polarization
millimetre receiver. It takes the two mixer outputs of each polarization as
four 8-bit IF streams, separates the upper and lower sidebands into 256 bins
each, forms the Stokes parameters I, Q, U and V for each sideband and bin, and
integrates them in eight accumulation planes. The totals of an integration are
read out on the result port while the next integration begins. The chip
carries one such block per beam and no other DSP core.

The block is one flat level, module ``spol``, in IHP SG13G2 at 130 MHz. It
holds about 105,000 instances and 22 SRAM macros. The base revision is
delivered first. A final revision adds RFI blanking (section 9) in the same
outline, with identical pins and macro placement.

The main figures are listed below. Frequencies in the table assume the
neighbouring capture block delivers one sample per cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - Core clock ``clk``
     - 130 MHz (7.692 ns)
   * - AXI4-Lite clock ``s_axi_aclk``
     - 65 MHz, ``clk`` divided by two outside the block, in phase
   * - Input
     - four 8-bit signed streams, one sample per stream per cycle
   * - Spectrum
     - 512-sample frames, four-tap polyphase filter bank
   * - Bins
     - 256 per sideband, spaced 130 MHz / 512 = 253.9 kHz
   * - Result
     - 128 bits per cycle, one sideband's I, Q, U and V of one bin
   * - Integration
     - 1 to 16,384 spectra (3.94 us to 64.5 ms)
   * - Datapath width
     - ``DATA_WIDTH`` = 16, allowed from 12 to 16
   * - Memories
     - 22 SRAM macros, 2.178 mm2
   * - Outline
     - about 2.85 mm by 2.19 mm (6.24 mm2)

In normal operation software writes the window and calibration memories, the
integration length and the FFT shift schedule while the block is stopped, and
then starts it. The block finds the frame boundary at the next
``sample_sync``, fills the filter span during three frames and integrates from
spectrum 3 onwards. During the first spectrum of each later integration the
planes deliver the totals of the previous one on the result port. A stop ends
the current integration and drains it. Ports, registers and access outcomes
are given in the Zeolite-SPOL Interface document.

2 Data Path
===========

The units are listed below in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 7 20 7 42 24

   * - Section
     - Module
     - Copies
     - Function
     - Memories
   * - 2.1
     - ``spol_sample_in``
     - 1
     - input registers, frame position, acquisition
     - none
   * - 2.2
     - ``spol_window``
     - 1
     - window read, four taps per cycle to each filter bank
     - window 1P 512x64
   * - 2.2
     - ``spol_pfb``
     - 4
     - four-tap polyphase filter, one stream each
     - history 2P 512x32
   * - 2.3
     - ``spol_fft``
     - 2
     - 512-point radix-2\ :sup:`2` single-path delay feedback FFT
     - three 2P 256x32
   * - 2.4
     - ``spol_separate``
     - 2
     - bit-reversal and stream separation per bin
     - reorder 2P 512x32
   * - 2.5
     - ``spol_calibration``
     - 1
     - calibration reads for both combiners
     - calibration 1P 512x64
   * - 2.5
     - ``spol_combiner``
     - 2
     - 2x2 complex sideband combiner
     - none
   * - 2.6
     - ``spol_crossmult``
     - 1
     - I, Q, U and V per sideband, rounded to 18 bits
     - none
   * - 2.7
     - ``spol_accum``
     - 1
     - eight 32-bit planes, accumulate and drain
     - eight 1P 256x32
   * - 2.8
     - ``spol_result_out``
     - 1
     - result registers at the south-edge pins
     - none
   * - 2.9
     - ``spol_axil``, ``spol_ctrl``
     - 1
     - AXI4-Lite subordinate, registers, integration state
     - none

An item is one sample with ``sample_valid`` high. A stage advances only when
an item enters it. A gap in ``sample_valid`` therefore changes latency but not
results. The clock gate of each datapath unit is enabled by its item valid.
Valid and tag flags, the input registers at the pins and the result registers
load in each cycle and are not gated, which makes a flag fall during a gap
instead of holding its last value. The separation, calibration, combiner and
cross-multiplier units are grouped in one module, ``spol_sideband``.

The arithmetic below uses these definitions. W is ``DATA_WIDTH``. All values
are two's complement. sat\ :sub:`N`\ (x) clamps x to the N-bit signed range,
and rnd(x, s) = (x + 2\ :sup:`s-1`) >> s with an arithmetic shift, which
rounds halves upwards. br\ :sub:`b`\ (n) is the b-bit bit reversal of n.

2.1 Streams, Frames and Acceptance
----------------------------------

The four streams share ``sample_data`` as listed below. Samples are 8-bit
signed.

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 30

   * - Stream
     - Bits
     - Polarization
     - Mixer output
   * - 0
     - ``sample_data[7:0]``
     - X
     - A
   * - 1
     - ``sample_data[15:8]``
     - X
     - B
   * - 2
     - ``sample_data[23:16]``
     - Y
     - A
   * - 3
     - ``sample_data[31:24]``
     - Y
     - B

After a start the block waits for an item with ``sample_sync`` high. That item
is position 0 of frame 0, and this event is called acquisition. The position
then counts items modulo 512, and the frame number f increases at each
position 0. ``sample_sync`` is read only together with ``sample_valid``. A
later sync that does not fall on position 0 sets the sticky ``sync_error``
status bit and does not realign the frame. Before acquisition the memory
enables stay low and nothing enters the data path. The address counters of
the history, delay lines and reorder buffer start at acquisition. A jump of
the position therefore cannot make a two-port macro read and write one address
in one cycle.

Spectrum f is the output computed for frame f. Its filter span holds frames
f-3 to f, and spectrum f is complete when f is 3 or more. Spectra 0 to 2 are
computed with zeros in place of the frames before acquisition and do not reach
the planes. A complete spectrum is accepted when it may be added to the
planes. In the base revision each complete spectrum is accepted, and the
final revision adds the RFI rule of section 9.3.

2.2 Window and Filter Bank
--------------------------

Window word p (p = 0 to 511) holds four signed 16-bit taps. Tap t (t = 0 to 3)
is bits [16t+15:16t] and weights frame f-t. The same four taps serve all four
streams at position p. The read register sits at the macro pins, and a second
register stage per pair of filter banks carries the taps to the multipliers.

For stream s, with x\ :sub:`f`\ [p] the sample of frame f at position p, the
filter output is::

    S       = h0[p]*x(f)[p] + h1[p]*x(f-1)[p] + h2[p]*x(f-2)[p] + h3[p]*x(f-3)[p]
    y(f)[p] = sat_W(rnd(S, 26 - W))

Each product of an 8-bit sample and a 16-bit tap takes 24 bits, and the sum
of four takes 26 bits without loss. Frames before acquisition count as zero.

History word p of each filter bank holds the three previous samples at
position p. Bits [7:0] hold x\ :sub:`f-1`\ [p], [15:8] hold x\ :sub:`f-2`\ [p],
[23:16] hold x\ :sub:`f-3`\ [p] and [31:24] are zero. Each item reads word p
and writes back the word shifted by one frame with the new sample in [7:0]
one or more cycles later. While f < t, the sample of frame f-t is read as
zero, which is why the history contents left from before acquisition need not
be cleared. The read and write addresses of one cycle always differ.

2.3 FFT
-------

Each polarization has one FFT. Its input item n (n = 0 to 511 in natural
order) is z[n] = y\ :sub:`a`\ [n] + j y\ :sub:`b`\ [n], where a and b are
streams 0 and 1 for polarization X and streams 2 and 3 for Y. The FFT is
defined by the following operations on one frame v[0..511] of complex values
with W-bit parts, in decimation in frequency.

::

    for pair p = 0, 1, 2, 3:
        M = 512 / 4^p,  H = M/2,  Q = M/4
        for each block at offset b = 0, M, 2M, ...:
            stage 2p+1 (BF2I):
                for i in 0..H-1:
                    a = v[b+i];  c = v[b+i+H]
                    v[b+i] = bf(a + c);  v[b+i+H] = bf(a - c)
            trivial rotation by -j:
                for i in 3Q..M-1:
                    (re, im) of v[b+i] becomes (sat_W(im), sat_W(-re))
            stage 2p+2 (BF2II):
                for h in {0, H}, for i in 0..Q-1:
                    a = v[b+h+i];  c = v[b+h+i+Q]
                    v[b+h+i] = bf(a + c);  v[b+h+i+Q] = bf(a - c)
            twiddle:
                for q in 0..M-1:
                    e = (q mod Q) * r(q div Q),  r = (0, 2, 1, 3)
                    v[b+q] = tw(v[b+q], e, M)
    stage 9:
        for i in 0..255:
            a = v[2i];  c = v[2i+1]
            v[2i] = bf(a + c);  v[2i+1] = bf(a - c)

A butterfly output bf(x) is formed on each part separately from the exact
(W+1)-bit sum. At stage s it is sat\ :sub:`W`\ (rnd(x, 1)) when bit s-1 of the
``SHIFT`` register is 1, and sat\ :sub:`W`\ (x) otherwise. The twiddle
multiplication is::

    wr = round_half_away( 2^14 * cos(2*pi*e/M))
    wi = round_half_away(-2^14 * sin(2*pi*e/M))
    tw.re = sat_W(rnd(vr*wr - vi*wi, 14))
    tw.im = sat_W(rnd(vr*wi + vi*wr, 14))

The twiddle factors are 16-bit signed with 1.0 = 16384 and are rounded half
away from zero. The twiddle is applied for all q, including e = 0, where it
is exact. The constants in the RTL are generated from this formula by a
committed script.

After stage 9, position n of v holds bin br\ :sub:`9`\ (n), and the FFT
delivers its items in the order n = 0 to 511. Any saturation in a butterfly,
a trivial rotation or a twiddle sets the sticky status bit ``overflow_x`` or
``overflow_y`` of that FFT. The FFT collects the saturations of a frame and
reports them with the frame's last output item, so the bit is set up to about
540 cycles after the saturation. The control takes these reports only in RUN
and DRAIN. An item that was in the FFT when ABORT halted the block can bring
its report out 20 to 30 cycles later, after an immediate START, and it must
not mark the new run. With the reset value ``SHIFT`` = 0x1FF all nine stages
halve, and the output is the DFT divided by 512. A twiddle can still raise
one part of a full-scale value by up to a factor of 1.41, and such an item
saturates and sets the overflow bit.

The hardware has nine radix-2 stages with feedback delays of 256 down to 1
items and twiddle multipliers after stages 2, 4, 6 and 8. Delays 256, 128 and
64 each use one 2P 256x32 macro holding {im, re} with each part sign-extended
to 16 bits, and the read address is kept ahead of the write address. Delays 32
to 1 are registers. The output of frame f can need items of frame f+1 to leave
the pipeline.

2.4 Reorder and Separation
--------------------------

FFT item n is bin k = br\ :sub:`9`\ (n). For k other than 0 and 256 the
partner bin 512-k is item n XOR (2\ :sup:`j` - 1), where 2\ :sup:`j` is the
highest set bit of n. The reorder buffer is read in the order sigma(t) for
t = 0 to 511, with sigma(0) = 0, sigma(1) = 1, sigma(t) = t for even t, and
sigma(t) = t XOR (2\ :sup:`j` - 2) for odd t of 3 or more, where 2\ :sup:`j` is
the highest set bit of t. The even slot t = 2m then reads bin
k = br\ :sub:`8`\ (m) and the following odd slot its partner.

Because sigma is its own inverse, one 512-word buffer per polarization is
used in place. Even frames write item n at address n and read slot t at address
sigma(t). Odd frames write item n at address sigma(n) and read slot t at
address t. The reads of a frame start 256 items after its first write plus the
pipeline latency. The largest read-ahead is 254 items (slot 257 reads item
511). No entry is read before it is written or overwritten before it is read,
and no cycle reads and writes one address.

With Z the FFT output of the polarization and P = Z[(512-k) mod 512] the
partner (bin 0 is its own partner), the two stream spectra of bin k are::

    A.re = sat_W(rnd(zr + pr, 1))      A.im = sat_W(rnd(zi - pi, 1))
    B.re = sat_W(rnd(zi + pi, 1))      B.im = sat_W(rnd(pr - zr, 1))

that is A = (Z[k] + P*)/2 for stream a and B = (Z[k] - P*)/2j for stream b.
Bins leave in the order k = br\ :sub:`8`\ (m), m = 0 to 255, one bin per two
items. Item 1 (bin 256) is read and dropped. The later stages carry the bin
number with the data.

2.5 Sideband Combiner
---------------------

Each polarization forms upper = A + C1 B and lower = C2 A + B, with complex
coefficients C1 and C2 per bin and polarization. Calibration word
256 pol + k (pol 0 for X, 1 for Y) holds C1.re in bits [15:0], C1.im in
[31:16], C2.re in [47:32] and C2.im in [63:48], each signed Q2.14
(16384 = 1.0, range -2 to 2 - 2\ :sup:`-14`). The outputs are::

    upper.re = sat_W(ar + rnd(c1r*br - c1i*bi, 14))
    upper.im = sat_W(ai + rnd(c1r*bi + c1i*br, 14))
    lower.re = sat_W(br + rnd(c2r*ar - c2i*ai, 14))
    lower.im = sat_W(bi + rnd(c2r*ai + c2i*ar, 14))

The coefficients need the range beyond 1. With a gain ratio g between the two
mixer outputs, nulling the image needs C1 = j/g and C2 = jg. At g = 0.9 the
magnitude of C1 is 1.11, which a Q1.15 format cannot hold. Q2.14 covers gain
ratios from just above 0.5 to just below 2 (about 6 dB either way) at a
resolution of 6.1e-5.

The single port of the calibration macro reads one word per cycle, with the
polarizations alternating. One complex multiplier per polarization is shared
in time between C1 B and C2 A.

2.6 Cross-Multiplier
--------------------

For each sideband, with X and Y the combiner outputs of that sideband for
polarizations X and Y, the four sums are formed as exact (2W+2)-bit signed
values::

    I = xr^2 + xi^2 + yr^2 + yi^2
    Q = xr^2 + xi^2 - yr^2 - yi^2
    U = 2 (xr*yr + xi*yi)
    V = 2 (xi*yr - xr*yi)      upper sideband
    V = 2 (xr*yi - xi*yr)      lower sideband

Each word is the same bit field of its sum, bits [2W+1 : 2W-16], rounded and
saturated, word = sat\ :sub:`18`\ (rnd(sum, 2W-16)). At W = 16 this is bits
[33:16]. One bit field for all four keeps them on one scale. X = Y then
gives U = I, and Y = 0 gives Q = I, bit for bit.

The lower sideband reaches the IF conjugated. Its V is therefore formed with
the opposite sign, which gives a circularly polarized source the same V in
both sidebands. Its bins run downwards in sky frequency as k increases. The
upper sideband products are formed in even items and the lower in odd items on
one set of eight multipliers.

2.7 Accumulation and Drain
--------------------------

The eight planes are ordered {sideband, Stokes parameter}, as listed below.
The address of a plane is the bin k.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Plane
     - Upper sideband (planes 0 to 3)
     - Lower sideband (planes 4 to 7)
   * - I
     - 0
     - 4
   * - Q
     - 1
     - 5
   * - U
     - 2
     - 6
   * - V
     - 3
     - 7

A plane holds 32-bit signed totals of the sign-extended 18-bit words. With
integration length L, integration i covers spectra 3 + iL to 3 + iL + L - 1.
The first integration begins at spectrum 3, the first complete spectrum,
whether or not that spectrum is accepted. The length counts spectrum times,
not accepted spectra, and each delivered result covers L spectrum times.

In the first spectrum of integration i all bins of all planes are read. For
i of 1 or more the old total, which belongs to integration i-1, goes to the
result output. The write then stores the new word if the spectrum is
accepted, and zero otherwise. In the later spectra of an integration the write
stores the old total plus the new word if the spectrum is accepted, and the
old total otherwise. The drain therefore does not depend on acceptance, and a
rejected first spectrum neither loses nor repeats a total.

Each plane takes one bin per two items. A bin is read at item step e, the
read register loads at the next clock edge, the 32-bit add and the drain
select load the write-data register in one cycle, and the write goes at step
e+3 while step e+2 reads the next bin. Reads and writes of a single-port plane
thus fall on alternate items.

The totals cannot overflow. A word lies in -2\ :sup:`17` to
2\ :sup:`17` - 1, and 16,384 = 2\ :sup:`14` of them lie in -2\ :sup:`31` to
2\ :sup:`31` - 2\ :sup:`14`, inside the 32-bit range. A length of 16,385
could reach -2\ :sup:`31` - 2\ :sup:`17`, which is why longer lengths are
refused.

2.8 Result Order
----------------

Each drain delivers 512 words. For m = 0 to 255 and k = br\ :sub:`8`\ (m) it
delivers the upper-sideband word of bin k (tag {0, k}) and then the
lower-sideband word (tag {1, k}), one word per item of the spectrum that
drains them. Bins thus leave in 8-bit bit-reversed order, starting
0, 128, 64, 192, 32. A gap in ``sample_valid`` spaces the words out without
changing them. The first integration after a start has nothing to drain, and
``result_valid`` stays low during its first spectrum. The fields of
``result_data`` and ``result_tag`` are given in the Zeolite-SPOL Interface
document, section 4.

2.9 Start, Stop, Abort and Drain
--------------------------------

The control has four states, listed below. ``STATUS.running`` is 1 in
ACQUIRE and RUN, and ``STATUS.draining`` is 1 in DRAIN. The block is stopped
when both are 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Meaning
   * - STOPPED
     - after reset, and after a stop or abort has completed. The AXI4-Lite
       side owns the window and calibration memories.
   * - ACQUIRE
     - started, waiting for ``sample_sync``
   * - RUN
     - acquired, computing spectra and integrating from spectrum 3
   * - DRAIN
     - the last integration is complete and its totals are being delivered

START leaves STOPPED for ACQUIRE. It clears ``sync_error``, the overflow bits
and the spectra count.

STOP ends the run at the next point where no data is lost. In ACQUIRE, and in
RUN before the first bin of spectrum 3 has reached the planes, the block
returns to STOPPED at once and the pipeline contents are dropped. Later in
RUN the current integration i completes, and the block then enters DRAIN while
one more spectrum time of input (spectrum 3 + (i+1)L) passes the planes. In
that spectrum all bins are read and delivered and nothing is integrated. The
block then returns to STOPPED. The point of the immediate stop is spectrum 3,
the same point at which the first integration begins. A stop thus does not
cut an integration that has begun, and each delivered result holds L spectrum
times.

ABORT returns to STOPPED at once from any state, without a drain. A drain in
progress is cut off, and the words it has delivered are a leading part of the
normal drain order. The spectra count keeps its value until the next START. Because a stop that waits for its drain needs input
samples, ABORT is the way to stop a block whose input has halted or has not
synchronized.

Window, calibration, ``LENGTH`` and ``SHIFT`` change only in STOPPED, because
the data path reads both memories in each cycle of the other states. The
outcome of each command and access in each state is given in the
Zeolite-SPOL Interface document, section 7.

2.10 Size Parameter
-------------------

``DATA_WIDTH`` in ``spol_pkg`` sets the width of the FFTs, combiners and
cross-multiplier. It is planned at 16 and may be set from 12 to 16 once trial
synthesis gives the cell count. The rules above hold for each W in that
range. At 12 bits about a third fewer instances are expected, and the
throughput does not change.

3 Interfaces
============

No interface has backpressure. The ports are grouped by interface below,
with the die edge that carries them.

.. list-table::
   :header-rows: 1
   :widths: 22 56 10 12

   * - Interface
     - Ports
     - Pins
     - Edge
   * - Clocks and reset
     - ``clk``, ``s_axi_aclk``, ``rst_n``
     - 3
     - west
   * - Sample input
     - ``sample_data[31:0]``, ``sample_valid``, ``sample_sync``
     - 34
     - south
   * - Result output
     - ``result_data[127:0]``, ``result_valid``, ``result_tag[8:0]``
     - 138
     - south
   * - AXI4-Lite
     - ``s_axi_*``, 14-bit addresses, 32-bit data, no PROT
     - 110
     - west
   * - Scan
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - west

The south edge carries 172 pins in the neighbour's pin order and the west edge
147. The full port list, the pin order and the register map are in the
Zeolite-SPOL Interface document.

4 Clocks, Reset and Modes
=========================

4.1 Clocks
----------

The two clocks are defined below. These names, the mode names and the port
prefixes are the ones used by the sign-off limits.

.. list-table::
   :header-rows: 1
   :widths: 12 18 40 30

   * - Clock
     - Source
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - port ``clk``
     - 7.692 ns
     - 50 ns
   * - ``aclk``
     - port ``s_axi_aclk``
     - 15.384 ns, rising with every other ``clk`` edge at the pins
     - 50 ns, in phase with ``clk``

The AXI4-Lite clock is divided from the core clock by the chip's clock
generator and enters on its own west-edge pin. It is the clock that the
control fabric uses, and the AXI4-Lite ports are timed against the clock that
the fabric sees. A divider inside the block would take its phase from the
release of reset, and in the wrong phase a fabric output would have 7.692 ns
against 7.7 ns of input delay plus 0.23 ns of uncertainty, a slack of
-0.24 ns before any wire.

The constraints create both clocks in phase and time them together, and the
sign-off configuration names them related. There are no virtual clocks, and
the AXI4-Lite port delays are given against ``aclk`` at its mean register
arrival. Transfers between the domains are timed paths of one core period and
need no synchronizer. A request from ``aclk`` to ``clk`` is carried by a
toggle, and the ``clk`` side acts on it once. Both trees are built from their
west-edge pins, and the ``aclk`` tree is delayed at its root to match the
insertion delay of the ``clk`` tree, which keeps the hold checks between the
domains to the skew of two balanced trees.

4.2 Reset
---------

``rst_n`` is active low. It asserts asynchronously and is released in each
domain by a two-stage ``spol_reset_sync``. One reset serves both domains, and
neither domain can be reset alone. The minimum reset length is 8 ``clk``
cycles (4 ``aclk`` cycles). This covers the two synchronizer stages of the
slower domain twice over, whatever the phase of ``aclk`` at which ``rst_n``
falls.

The reset acts in each domain as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Domain
     - Effect of reset
   * - ``clk``
     - The control returns to STOPPED. Acquisition, the frame position, the
       item and address counters and the valid flags of the data path are
       cleared, and ``result_valid`` is 0. ``LENGTH`` and ``SHIFT`` take their
       reset values, and the sticky status bits and the spectra count are
       cleared. Memory contents (window, calibration,
       history, delay lines, reorder and planes) are not changed. The
       address, data and byte-mask registers of the window and calibration
       memories have no reset, so a reset during a write drops only the
       enables, and the word keeps its old value or takes its new one.
   * - ``aclk``
     - The AXI4-Lite subordinate returns to idle with no transaction in
       flight, and the request and response toggles are cleared.

The synchronizers release on edges of their own clocks, and the ``clk``
domain leaves reset up to two ``clk`` cycles before the ``aclk`` domain. No
port accepts a transfer while the logic behind it is in reset.
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` stay low until both
domains are released, and the sample input is ignored until a start. Stale
plane contents do not reach the result port, because the first integration
after a start has nothing to drain. The port values during and after reset are
given in the Zeolite-SPOL Interface document, section 8.

In ``test_mode`` the synchronizers are bypassed. The tester then controls the
reset of all flip-flops directly and holds it released during shift.

4.3 Modes
---------

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift`` both are 1, both clocks run at 20 MHz in phase, and the test enable
of every clock gate (``scan_en``) holds it open. There is no capture mode to
sign off.

4.4 Clock Transition
--------------------

Every pin of both clock trees, in both modes, must see a transition of at
most 0.20 ns at the slow corner. The constraints of each mode set this limit
on the clock paths, the trees are built to it, and a check of the project
holds it at the slow, typical and fast corners. The value follows from the
kit's tables as below.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Figure (kit Liberty)
     - Value
   * - Sign-off limit on register clock pins
     - 0.150 ns at typical
   * - Output transition of ``sg13g2_buf_8`` and ``sg13g2_buf_16``, slow over
       typical at equal load
     - 1.53
   * - Typical limit carried to the slow corner
     - 0.150 ns x 1.53 = 0.23 ns
   * - SRAM clock pins, characterized input transition
     - 0.008 to 0.595 ns
   * - 1P 512x64 clock to read data, 0.107 to 0.192 ns of clock transition
     - +0.05 ns, out of the 0.23 to 0.37 ns margins of section 6
   * - ``sg13g2_sdfrbpq_1`` clock to Q, 0.097 to 0.174 ns of clock
       transition
     - +0.034 ns

The limit of 0.20 ns lies under the 0.23 ns that sign-off's typical limit
allows, which leaves about 15% for the routed wire that the tree builder
does not see, and in the lower third of the SRAM clock pins' range, where
their access times stay within 0.05 ns of the budgets.

5 Wrappers and Scan
===================

The SRAMs (``spol_sram_1p``, ``spol_sram_2p``), the clock gates
(``spol_clock_gate`` on ``sg13g2_slgcp_1``) and the reset synchronizers are
behind wrappers. The SRAM wrappers tie the BIST inputs off and ``A_DLY`` and
``B_DLY`` to 1. The two-port wrapper writes on port A and reads on port B, and
it carries an assertion that no cycle reads and writes one address, because
the macro has no conflict handling. The single-port wrapper reads only when it
does not write.

Each flip-flop is a scan flip-flop in one of 16 chains, driven from
``scan_in[15:0]`` and observed on ``scan_out[15:0]``. The chains are stitched
by placement after the first global placement. No chain mixes the two clocks.
One chain holds the ``aclk`` domain alone, and the other 15 chains hold the
``clk`` domain. No chain ends on a synchronizer stage. ``scan_en`` is
distributed by a buffer tree. In the RTL, ``scan_in`` is unused and
``scan_out`` is tied to 0 until the chains are stitched.

6 Timing Budgets
================

The budgets below use the kit's slow-corner Liberty (1.08 V, 125 C) with 5%
OCV and 230 ps of setup uncertainty on the 7.692 ns period, which leaves
7.462 ns. The SRAM delays are read at a clock slew of 0.107 ns and a load of
5 fF, and the setup of the capturing scan flip-flop is about 0.30 ns. The
SRAM figures rest on the SRAM Liberty and are estimates until layout.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Path
     - Fixed part
     - Left for wire, skew and clock derate
   * - 2P 512x32 read (history, reorder)
     - 6.606 ns x 1.05 + 0.30 ns = 7.24 ns
     - 0.23 ns
   * - 1P 512x64 read (window, calibration)
     - 6.468 ns x 1.05 + 0.30 ns = 7.09 ns
     - 0.37 ns
   * - 256-word reads
     - 5.30 ns x 1.05 + 0.30 ns = 5.87 ns
     - 1.6 ns
   * - SRAM input hold, data and mask
     - 1.03 to 1.05 ns slow, 0.40 to 0.41 ns fast
     - two delay cells per pin
   * - SRAM input hold, address and enables
     - 0.85 ns slow, 0.34 ns fast
     - one or two delay cells per pin
   * - Sample input to first register
     - 3.1 ns input delay
     - 4.36 ns
   * - Last register to result pin
     - 3.5 ns output delay
     - 3.96 ns
   * - AXI4-Lite in or out
     - 7.7 ns of 15.384 ns
     - 7.45 ns

Each 512-word read goes straight into a register placed at the macro data
pins, with no logic and a single load. The 0.23 ns and 0.37 ns margins are
too small for the wire and skew of a routed block. The read registers of all
eight 512-word macros therefore take their clock about 0.3 ns late, from
buffers on their leaf nets after the tree. The read paths gain the 0.3 ns, and
the paths that those registers launch are charged with it. These are window
to the second tap stage, history to the filter and write-back, reorder to
separation, and calibration to the combiners, each with 7.16 ns.

The SRAM data and mask inputs need more hold than their address inputs.
About 1,200 SRAM input pins take about 2,100 delay cells of about 0.035 mm2 in
all, which are counted in the area budget of section 7.1. The inputs and
outputs of the block are registered at the pins.

7 Floorplan
===========

7.1 Outline and Area
--------------------

The macros are listed below with their areas from the kit's LEF views.

.. list-table::
   :header-rows: 1
   :widths: 22 38 8 20 12

   * - Group
     - Macro
     - Count
     - Size (um)
     - Area (mm2)
   * - Window, calibration
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - 784.48 x 191.34
     - 0.300
   * - History, reorder
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 6
     - 685.49 x 219.77
     - 0.904
   * - FFT delays
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 6
     - 702.83 x 136.97
     - 0.578
   * - Planes
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 8
     - 416.64 x 118.78
     - 0.396

The 22 macros take 2.178 mm2. A 20 um halo around each adds 0.703 mm2, in
which no cell is placed. The outline is a rectangle near 1.3:1 with the long
edge south. The first estimate of the die is 2.85 mm by 2.19 mm (aspect
1.30, 6.24 mm2), under the 7 mm2 limit with the SRAMs. The width comes from
the two macro columns of section 7.2 (1,510 um and 1,290 um) and the height
from the 300 um south band and 1,850 um of macro stack above it, each with
the edge margins.

Utilization is the standard-cell area of the placed netlist, before the tree
and repair and without fill and decap cells, over the area of the
standard-cell rows. The rows are cut around the macros and their halos. The
core is sized for 52% with the base netlist and is fixed at RTL freeze. The
final revision must stay at or below 56% in the same rows.

The area budget follows from the estimate, neglecting the core margin at the
die edge::

    die                      2.850 mm x 2.190 mm        6.242 mm2
    macros                                              2.178 mm2
    halos, 20 um                                        0.703 mm2
    standard-cell rows                                  3.361 mm2
    base cell area at 52%                               1.748 mm2
    final cell area at 56%                              1.882 mm2

The base budget of 1.748 mm2 includes the 0.035 mm2 of SRAM hold cells and
gives about 16.6 um2 per instance at 105,000 instances. The RFI drop adds
about 8% of logic, and 52% x 1.08 = 56.2% would exceed the final limit. Its
logic is therefore budgeted at no more than 7.5% of the base cell area,
which gives 55.9%, and its patch is synthesized for a trial count before the
freeze. If both figures cannot hold, the outline is sized for 56% in the final
revision and the base figure is reported as it falls, which is
56% / 1.08 = 51.9% for an 8% drop. These figures are estimates until trial
synthesis gives the cell area, and the outline is then sized from the
measured area by the same rule.

7.2 Macro Columns
-----------------

The data path runs in a U, so that the result bus does not cross the filter
banks. Samples enter on the west part of the south edge, the FFTs run north
through the west column, separation and the combiners come back south through
the east column, and the results leave on the east part of the south edge.
The arrangement is sketched below.

::

     north +-------------------------------------+--------------------------------+
           | FFT delay macros, 3 rows of 2        | reorder X, reorder Y           |
           | FFT X and FFT Y logic bands          | separation, combiners          |
     west  |                                      | calibration                    |
     pins  | AXI4-Lite, control, reset, scan      | cross-multiplier               |
           | window, tap stage                    | planes, 4 rows of 2, facing    |
           | history macros, 2 rows of 2          | accumulate and drain band      |
           | filter banks, sample inputs          | result output registers        |
     south +--sample pins-------------------------+--result pins-------------------+
             about 1,510 um                         about 1,290 um

The columns are sized by their widest rows. Two 2P 256x32 macros side by side
with a 40 um channel need 1,446 um, and 1,486 um with the outer halos, which
sets the west column at about 1,510 um. Two planes side by side need 873 um, and the widest east macro, the
calibration 1P 512x64, is 784 um, which fits the east column of about
1,290 um.

The macro heights of the two stacks are summed below. Both fit the 1,850 um
above the south band, with logic bands between the rows.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Column
     - Rows
     - Macro height
   * - West
     - FFT delays 3 x 136.97 um, history 2 x 219.77 um, window 191.34 um
     - 1,042 um
   * - East
     - planes 4 x 118.78 um, reorder 2 x 219.77 um, calibration 191.34 um
     - 1,106 um

Macros are placed R0 or MX only, in rows whose data-pin edge faces the logic
that uses them, mostly as facing pairs around a shared logic band. Halos are
at least 20 um and channels at least 40 um. A 300 um band along the south edge
stays free of macros for the input and output registers. The FFT logic is
larger than the west column holds at 52%, and its later stages run east along
the north band. Space for the four RFI detectors of the final revision is left
beside the filter banks.

7.3 Pins
--------

The south edge carries 34 sample pins under the filter banks and 138 result
pins under the planes, 172 in all, at an average pitch of about 16.6 um over
2.85 mm. The 138 result pins fit the 1,290 um of the east column at about
9.3 um. The west edge carries 147 pins over 2.19 mm, about 14.9 um apart.

8 Power and Routing
===================

Signals are routed on Metal1 to Metal5. The grid has Metal1 rails, Metal5
straps over the standard cells and across the Metal4 supply pins of the
macros, and TopMetal1 straps that carry the supply pins of the block.
TopMetal2 is left to the chip. The supply is fed at the TopMetal1 points where
the chip's TopMetal2 straps cross, as the Zeolite-SPOL Integration Notes
state. The static drop is held to 3% per rail, judged at the power of the
workload that the testbench runs.

The clock trees are built from the west-edge ``clk`` and ``s_axi_aclk`` pins
with a cluster size of 8, the kit's fanout limit. The macro clock pins are on
the ``clk`` tree. The late clock of the 512-word read registers (section 6)
is applied only where the read path needs it.

9 Final Revision
================

9.1 Scope
---------

The final revision adds RFI blanking. Per stream, the power of each 64-sample
window is compared with a programmable multiple of that stream's running
average, a spectrum whose filter span holds a flagged window is kept out of
all planes, and a register counts the accepted spectra of each integration.
It adds no memory and no pins. The blanking is a patch applied to a copy of
the base RTL, and the base stays buildable. It is synthesized again and placed
in the frozen base floorplan with the same outline, pins and macro placement,
at no more than 56% utilization. Its registers are listed in the Zeolite-SPOL
Interface document, section 6.3.

9.2 Detector
------------

Window u (u = 0 to 7) of frame f holds positions 64u to 64u + 63. For each
stream, P is the sum of the squares of the 64 samples of a window, an unsigned
value of at most 2\ :sup:`20`. The running average of the stream is held as
an unsigned integer a in units of 1/16 of P, and the average power is a/16.
The threshold multiple is M = m/16, where m is ``RFI_THRESHOLD`` (24 to 255,
M = 1.5 to 15.94). The average and the flags are formed as follows, with >>>
an arithmetic shift of a signed difference.

::

    first window after acquisition:
        a    = max(16*P, 1024)
        flag = 0
    every later window:
        flag = (256*P > m*a)
        c    = flag ? (m*a) >> 4 : 16*P
        a    = max(a + ((c - a) >>> 6), 1024)

The comparison 256 P > m a is exact and tests P > M a/16. The average is
exponential over 2\ :sup:`6` = 64 windows (4,096 samples, eight frames). Each
window updates it, flagged or not, but a flagged window contributes only the
threshold M a/16 instead of its power. The floor of 1024 (a mean square of
1 LSB\ :sup:`2`) keeps a silent stream from holding the average at zero, where
every later window would be flagged. a needs 25 bits, because a flagged
window's contribution stays below 16 P. The detectors run from acquisition
whether or not blanking is enabled, and they start again at each acquisition.

A lasting step clears itself. Suppose the power of a stream steps from an
average A\ :sub:`0` to a constant P > M A\ :sub:`0`. Each flagged window
raises the average by the factor 1 + (M - 1)/64, less the truncations of the
rule, which take less than half of the rise because a is at least 1024 and M
at least 1.5. Flagging therefore ends after at most::

    n = ceil( ln(P / (M*A0)) / ln(1 + (M - 1)/128) )

windows. For M = 3 and a step of 10 dB, n is at most 78 windows, under ten
frames. The bound needs M > 1 with a margin for the truncations, which is why
m starts at 24 (M = 1.5).

9.3 Acceptance
--------------

The samples of frame f enter the filter spans of spectra f to f+3, and the
middle taps of the window carry most of the weight. A flagged window in frame
f, on any stream, therefore rejects spectra f to f+3. With blanking enabled,
a complete spectrum f is accepted when no window of frames f-3 to f is flagged
on any stream. With blanking disabled each complete spectrum is accepted, as
in the base revision.

Acceptance uses the accumulate rule of section 2.7 unchanged. The first
integration still begins at spectrum 3 whether or not it is accepted, a
rejected first spectrum of an integration still drains the previous totals,
and the immediate stop of section 2.9 still ends at spectrum 3. Each result
therefore covers L spectrum times, of which the accepted count says how many
were integrated.

The accepted count of an integration (0 to L) is latched when the drain of
its totals begins, and it is read with the totals it belongs to. This includes
the final drain after a stop.

9.4 Stream Mask
---------------

A receiver with one faulty, oscillating or saturated mixer output flags in
most frames on that stream, and the rule of section 9.3 then rejects nearly
every spectrum. Release 1.4 adds a mask of four bits, ``RFI_CONTROL`` bits
[4:1]. Bit 1 + s set takes stream s (s = 0 to 3, in the sample port's order)
out of the acceptance rule. The masked stream's windows are still measured,
its flag is still formed and its average is still updated by the rule of
section 9.2, but its flag rejects no spectrum. With blanking enabled, a
complete spectrum f is accepted when no window of frames f-3 to f is
flagged on an unmasked stream. With all mask bits clear the function equals
that of releases 1.0 to 1.3, and with blanking disabled the mask has no
effect.

The mask is applied behind the detector's registered decision flag. One
masked flag replaces the raw flag in every use on the acceptance side: the
flag of the current frame, the rejection of the current frame and the flags
of the three earlier frames. A masked stream's flag in the last window of
frame f therefore rejects none of spectra f to f+3. The average update keeps
the unmasked flag. The mask is written only while the block is stopped, and
the detectors restart at each acquisition, so no acquisition sees two mask
values. ``ID`` reads 0x53504C03 in release 1.4, as the Zeolite-SPOL Interface
document gives in sections 6.3 and 9.

9.5 Flagged Streams
-------------------

Release 1.5 adds four sticky bits, ``STATUS`` bits [11:8], so that software
can tell which stream flags before it decides on the mask. Bit 8 + s reads 1
when the detector has flagged at least one window of stream s (in the sample
port's order) since the last START. The bit is set by the detector's raw
flag, ahead of the mask and the enable, so a masked stream and a stream of a
block with blanking disabled still set their bits. The detectors run in every
acquisition whatever ``RFI_CONTROL`` holds.

A bit is set only while ``STATUS.acquired`` is 1, that is in RUN and DRAIN.
The detectors are cleared only at acquisition, and a window that was in
flight when ABORT halted the block delivers its decisions up to nine cycles
later. Those decisions can fall after an immediate START, in ACQUIRE, where
they must not mark the new run. The first window after acquisition only
loads the average (section 9.2), so it never sets a bit.

The table below lists what changes the bits.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - ``STATUS`` bits [11:8]
   * - reset
     - cleared
   * - START accepted in STOPPED
     - cleared
   * - window of stream s flagged in RUN or DRAIN
     - bit 8 + s set
   * - window decided in STOPPED or ACQUIRE
     - unchanged
   * - STOP, and the end of the drain that follows it
     - kept
   * - ABORT, in any state
     - kept
   * - refused write (SLVERR), including START while running
     - unchanged

``STATUS`` bits [15:12] read 0. ``ID`` reads 0x53504C04 in release 1.5. The
register fields, and what software written for the 0x53504C03 map reads, are
given in the Zeolite-SPOL Interface document, sections 6.2 and 9.

10 150 MHz Grade
================

10.1 Scope
----------

The 150 MHz grade is the final revision run from a faster clock, for
receivers with a wider IF band. ``clk`` runs at 150 MHz (6.666 ns) and
``aclk`` at 75 MHz (13.332 ns), divided by two from ``clk`` and rising with
every other ``clk`` edge as in section 4.1. Scan shift stays at 20 MHz.
Function, register map, ports, result order and the latency from sample to
result in cycles are those of the final revision, since the grade's netlist
is the final revision's. Its spectra are 512 cycles apart, so the bins of
a sideband are 150 MHz / 512 = 293.0 kHz apart.

The grade is a drop-in for the final revision: outline, pins, pin order,
macro placement and supply grid equal those of the final revision's release
1.2 layout. Its port budgets are those of section 6 in nanoseconds, so the
chip's timing at the pins does not change.

10.2 Timing
-----------

The budgets of section 6 leave 6.436 ns of a 6.666 ns period after setup
uncertainty. A read of a 512-word macro needs 7.09 ns (1P 512x64) to
7.24 ns (2P 512x32) at slow with the capturing register's setup, so those
eight macros take their clock ahead of the registers' mean, and their read
registers take it late, so that each read has about 1.2 ns more than a
period. The table gives the offsets at slow:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - Clock offset at slow
     - Reason
   * - 512-word macro clock pins
     - 0.6 to 1.1 ns ahead of the registers' mean
     - read within one period
   * - read registers of the 512-word macros
     - 1.2 ns or more after their macro
     - read within one period
   * - 256-word macro clock pins
     - about 0.9 ns ahead, as in release 1.2
     - hold at the macro inputs

The paths into the early macros (address, data, mask and enables) lose the
lead, and the paths from the late read registers the delay. Every read
stays registered at once, so no second read cycle is added and the latency
in cycles does not change.
