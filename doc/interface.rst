======================
Zeolite-SPOL Interface
======================

1 Design
========

Zeolite-SPOL takes four 8-bit IF streams from the neighbouring capture and
framing block on its south edge, and returns integrated Stokes spectra to the
same block on the same edge. The control fabric reaches its registers and
coefficient memories through an AXI4-Lite subordinate on the west edge. No
interface has backpressure. The data path and the control rules are defined in
the Zeolite-SPOL Specification. This document gives what is seen at the ports
and registers, with the outcome wherever requests meet on one address or
resource.

2 Ports
=======

2.1 Port List
-------------

The ports of module ``spol`` are listed below. Every ``s_axi_*`` port is in
the ``aclk`` domain (port ``s_axi_aclk``), and every other data port is in the
``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 130 MHz (150 MHz in the 150 MHz grade)
   * - ``s_axi_aclk``
     - in
     - 1
     - 
     - AXI4-Lite clock, ``clk`` divided by two, rising with every other
       ``clk`` edge
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of both domains, active low, asynchronous assertion
   * - ``sample_data``
     - in
     - 32
     - ``clk``
     - stream s in bits [8s+7:8s], signed
   * - ``sample_valid``
     - in
     - 1
     - ``clk``
     - one sample of each stream is present
   * - ``sample_sync``
     - in
     - 1
     - ``clk``
     - marks position 0 of a frame, read only with ``sample_valid``
   * - ``result_data``
     - out
     - 128
     - ``clk``
     - I in [31:0], Q in [63:32], U in [95:64], V in [127:96], each a 32-bit
       signed total
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - a new word is delivered in this cycle
   * - ``result_tag``
     - out
     - 9
     - ``clk``
     - [8] sideband (0 upper, 1 lower), [7:0] bin k
   * - ``s_axi_awaddr``
     - in
     - 14
     - ``aclk``
     - write byte address
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``aclk``
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``aclk``
     - write address accepted
   * - ``s_axi_wdata``
     - in
     - 32
     - ``aclk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``aclk``
     - byte strobes
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``aclk``
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``aclk``
     - write data accepted
   * - ``s_axi_bresp``
     - out
     - 2
     - ``aclk``
     - write response, 00 OKAY or 10 SLVERR
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``aclk``
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``aclk``
     - write response taken
   * - ``s_axi_araddr``
     - in
     - 14
     - ``aclk``
     - read byte address
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``aclk``
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``aclk``
     - read address accepted
   * - ``s_axi_rdata``
     - out
     - 32
     - ``aclk``
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``aclk``
     - read response, 00 OKAY or 10 SLVERR
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``aclk``
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``aclk``
     - read data taken
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in ``func`` and 1 in ``shift``, the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in ``func`` and 1 in ``shift``, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``aclk``
     - scan chain inputs, one chain holds the ``aclk`` domain
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``aclk``
     - scan chain outputs, tied to 0 in the RTL

2.2 South-Edge Pin Order
------------------------

The south edge follows the neighbour's pin order. The sample bits are
interleaved by bit and then stream, and the result bits by bit and then Stokes
parameter. Positions are counted from the west end of the edge as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Position
     - Pin
     - Range
   * - 0
     - ``sample_valid``
     -
   * - 1
     - ``sample_sync``
     -
   * - 2 + 4b + s
     - ``sample_data[8s + b]``
     - b = 0 to 7, s = 0 to 3
   * - 34
     - ``result_valid``
     -
   * - 35 + i
     - ``result_tag[i]``
     - i = 0 to 8
   * - 44 + 4b + q
     - ``result_data[32q + b]``
     - b = 0 to 31, q = 0 (I) to 3 (V)

The edge thus begins ``sample_valid``, ``sample_sync``, ``sample_data[0]``,
``[8]``, ``[16]``, ``[24]``, ``[1]`` and ends ``result_data[31]``, ``[63]``,
``[95]``, ``[127]`` at position 171. The sample pins lie under the filter banks
in the west column and the result pins under the planes in the east column.

2.3 Port Timing
---------------

The port budgets are given below against the clock of each port at the
boundary. Inputs and outputs are registered at the pins.

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - Ports
     - Clock
     - External delay
     - Left inside the block
   * - ``sample_*``
     - ``clk``
     - input 3.1 ns
     - 4.36 ns
   * - ``result_*``
     - ``clk``
     - output 3.5 ns
     - 3.96 ns
   * - ``s_axi_*``
     - ``aclk``
     - input and output 7.7 ns
     - 7.45 ns
   * - scan ports, and every port in ``shift``
     - ``clk`` or ``aclk``
     - 40% of the 50 ns period
     - 

3 Sample Input
==============

A sample is taken in every ``clk`` cycle in which ``sample_valid`` is high,
and ``sample_valid`` may fall in any cycle for any number of cycles. Inputs are
ignored in STOPPED. After a start the first item with ``sample_sync`` high is
position 0 of frame 0. A later ``sample_sync`` that does not fall on position
0 sets ``STATUS.sync_error`` and does not realign. ``sample_sync`` is ignored
in a cycle with ``sample_valid`` low.

4 Result Output
===============

``result_valid`` is high only in a cycle that delivers a new word, and the
neighbour takes the word in that cycle. When ``result_valid`` is 0,
``result_data`` and ``result_tag`` are 0. The fields of a word are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Content
   * - ``result_data[31:0]``
     - I, 32-bit signed total
   * - ``result_data[63:32]``
     - Q, 32-bit signed total
   * - ``result_data[95:64]``
     - U, 32-bit signed total
   * - ``result_data[127:96]``
     - V, 32-bit signed total
   * - ``result_tag[8]``
     - sideband, 0 upper and 1 lower
   * - ``result_tag[7:0]``
     - bin k, natural bin number 0 to 255

A drain delivers 512 words in the order of the Zeolite-SPOL Specification,
section 2.8, one word per item of the spectrum that drains them. The latency
from the items to the words is set by the pipeline and is not specified, so a
testbench compares words by order and tag. The first integration after a
start delivers no words during its first spectrum. An abort can cut a drain
short, and the words delivered are then the leading part of the normal order.

5 AXI4-Lite
===========

The subordinate follows the AXI4-Lite rules of the AMBA AXI and ACE Protocol
Specification, with 14-bit byte addresses, 32-bit data and no PROT signals.
Address bits [1:0] are ignored. The following rules add to the protocol.

- One transaction is handled at a time.
- ``s_axi_awready`` and ``s_axi_wready`` rise together once both
  ``s_axi_awvalid`` and ``s_axi_wvalid`` are high, so the address and data of a
  write are accepted in one cycle.
- If a read and a write (both ``s_axi_awvalid`` and ``s_axi_wvalid`` high)
  are pending at the edge at which the idle subordinate chooses, the write
  goes first. The chosen ready rises at that edge, and the request is
  accepted at the next one. A write that arrives once ``s_axi_arready`` is
  high follows the read.
- The write response is returned only after the ``clk`` side has acted on the
  write, so a read issued after the response sees its effect.
- A read returns the value after all earlier writes.
- A response is 00 (OKAY) or 10 (SLVERR). A refused read returns data 0.
- ``s_axi_bresp`` is 0 while ``s_axi_bvalid`` is 0, and ``s_axi_rdata`` and
  ``s_axi_rresp`` are 0 while ``s_axi_rvalid`` is 0.

6 Registers and Memories
========================

6.1 Register Map
----------------

The address map of the base revision is listed below. "Stopped only" means
that the access is carried out only in STOPPED (Zeolite-SPOL Specification,
section 2.9) and is refused with SLVERR in the other states.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 14 26

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000 to 0x0FFF
     - window memory
     - read and write, stopped only
     - not changed
     - section 6.4
   * - 0x1000 to 0x1FFF
     - calibration memory
     - read and write, stopped only
     - not changed
     - section 6.4
   * - 0x2000
     - ``CONTROL``
     - write, reads 0
     - 0
     - commands
   * - 0x2004
     - ``STATUS``
     - read only
     - 0
     - state and sticky bits
   * - 0x2008
     - ``LENGTH``
     - read, write stopped only
     - 1
     - integration length
   * - 0x200C
     - ``SHIFT``
     - read, write stopped only
     - 0x1FF
     - FFT shift schedule
   * - 0x2010
     - ``ID``
     - read only
     - 0x53504C01
     - block and revision
   * - 0x2020 to 0x203F
     - reserved for the final revision
     - refused in the base
     -
     - section 6.3
   * - other addresses up to 0x3FFF
     - unmapped
     - refused
     -
     -

6.2 Register Fields
-------------------

The register fields are listed below. Bits not listed read 0 and are ignored
on write.

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 54

   * - Register
     - Bits
     - Name
     - Meaning
   * - ``CONTROL``
     - 0
     - ``START``
     - start a run (section 7.1)
   * - ``CONTROL``
     - 1
     - ``STOP``
     - stop after the current integration and its drain
   * - ``CONTROL``
     - 2
     - ``ABORT``
     - stop at once without a drain
   * - ``STATUS``
     - 0
     - ``running``
     - 1 in ACQUIRE and RUN
   * - ``STATUS``
     - 1
     - ``draining``
     - 1 in DRAIN
   * - ``STATUS``
     - 2
     - ``acquired``
     - 1 in RUN and DRAIN, from acquisition until the block stops
   * - ``STATUS``
     - 3
     - ``sync_error``
     - sticky, a sync off position 0 was seen, cleared by START
   * - ``STATUS``
     - 4
     - ``overflow_x``
     - sticky, FFT X saturated in RUN or DRAIN, cleared by START
   * - ``STATUS``
     - 5
     - ``overflow_y``
     - sticky, FFT Y saturated in RUN or DRAIN, cleared by START
   * - ``STATUS``
     - 6
     - ``integrating``
     - 1 from the first bin of spectrum 3 at the planes until the block stops
   * - ``STATUS``
     - 11:8
     - ``flagged``
     - sticky, bit 8 + s: the detector flagged a window of stream s in RUN or
       DRAIN, whatever the mask and the blanking enable. Cleared by START,
       kept when the block stops (release 1.5, reads 0 before it).
   * - ``STATUS``
     - 30:16
     - spectra count
     - spectra of the current integration completed at the planes, 0 to L-1.
       It returns to 0 at each integration boundary, is cleared by START and
       keeps its value when the block stops.
   * - ``LENGTH``
     - 14:0
     - L
     - integration length in spectra, 1 to 16,384
   * - ``SHIFT``
     - 8:0
     - schedule
     - bit s-1 set halves FFT stage s (s = 1 to 9)
   * - ``ID``
     - 31:0
     - identifier
     - 0x53504C01 in the base revision, 0x53504C02 in the final revision,
       0x53504C03 in the final revision with the stream mask (release 1.4),
       0x53504C04 with the flagged-stream bits (release 1.5)

The ``flagged`` bits number the streams as section 6.3 does. They and the
overflow bits are set only in RUN and DRAIN, so a decision or a saturation
report that reaches the control after ABORT and an immediate START marks
nothing in the new run. ABORT keeps the spectra count, as STOP does. Reset and START clear them,
and STOP, the end of a drain, ABORT and a refused write leave them as they
are. ``STATUS`` bits [15:12] read 0. The rule is given in the Zeolite-SPOL
Specification, section 9.5.

The value of ``LENGTH`` is bits [14:0] of the written word after the byte
strobes are applied. A value of 0 or above 16,384 is refused with SLVERR and
leaves the register unchanged.

6.3 Final Revision Registers
----------------------------

The final revision uses three addresses of the reserved range, listed below.
The rest of the range stays refused with SLVERR and reads 0. The detector and
the acceptance rule are defined in the Zeolite-SPOL Specification, section 9.

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 10 38

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x2020
     - ``RFI_CONTROL``
     - read, write stopped only
     - 0
     - [0] blanking enable; [4:1] stream mask, bit 1 + s set takes stream s
       out of the acceptance rule (release 1.4; reads 0 before it)
   * - 0x2024
     - ``RFI_THRESHOLD``
     - read, write stopped only
     - 0x30
     - [7:0] m, threshold multiple M = m/16, 24 to 255
   * - 0x2028
     - ``ACCEPTED``
     - read only
     - 0
     - [14:0] accepted spectra of the last drained integration, 0 to 16,384,
       cleared by START

Bits [4:0] of ``RFI_CONTROL`` are written together under byte strobe 0, and
only while the block is stopped. A write in ACQUIRE, RUN or DRAIN is refused
with SLVERR and changes neither the enable nor the mask. Bits [31:5] read 0.
Stream s is the stream in bits [8s+7:8s] of ``sample_data``. A masked
stream's windows are still measured and its running average still updated,
but its flags reject no spectrum. With blanking disabled the mask has no
effect, and with the mask clear the acceptance rule is that of releases 1.0
to 1.3. Software can tell the two register maps apart by ``ID`` (section 9).

A write of ``RFI_THRESHOLD`` below 24 is refused with SLVERR and leaves the
register unchanged. As for ``LENGTH``, the range is checked on the value
after the byte strobes have merged the new bytes into the register. ``ACCEPTED`` is loaded when the drain of an integration
begins.

6.4 Window and Calibration Memories
-----------------------------------

Each memory word is 64 bits wide and is reached as two 32-bit halves, written
through the bit mask of the macro. The layout of the two memories is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Memory
     - Word address
     - Half at +0
     - Half at +4
   * - window, word p (0 to 511)
     - 0x0000 + 8p
     - tap 0 in [15:0], tap 1 in [31:16]
     - tap 2 in [15:0], tap 3 in [31:16]
   * - calibration, word 256 pol + k
     - 0x1000 + 8 (256 pol + k)
     - C1.re in [15:0], C1.im in [31:16]
     - C2.re in [15:0], C2.im in [31:16]

Taps are signed 16-bit, and tap t weights frame f-t. Calibration parts are
signed Q2.14 (16384 = 1.0). pol is 0 for X and 1 for Y. The contents are not
changed by reset and are undefined after power-up.

A byte lane whose strobe is 0 is masked off in the macro's bit mask and keeps
its value. In a register, a byte with strobe 0 keeps its value. ``CONTROL``
acts only when ``s_axi_wstrb[0]`` is 1, and a write with ``s_axi_wstrb[0]`` at
0 is answered OKAY with no effect.

7 Outcomes
==========

7.1 Commands in Each State
--------------------------

The outcome of each command bit in each state is listed below. When several
bits are set in one write, ABORT wins over STOP and STOP over START, and only
the winning command acts.

.. list-table::
   :header-rows: 1
   :widths: 13 17 17 20 18 15

   * - Command
     - STOPPED
     - ACQUIRE
     - RUN before spectrum 3
     - RUN from spectrum 3
     - DRAIN
   * - START
     - OKAY, to ACQUIRE
     - SLVERR, ignored
     - SLVERR, ignored
     - SLVERR, ignored
     - SLVERR, ignored
   * - STOP
     - OKAY, no effect
     - OKAY, to STOPPED at once
     - OKAY, to STOPPED at once
     - OKAY, integration completes, then DRAIN, then STOPPED
     - OKAY, no effect
   * - ABORT
     - OKAY, no effect
     - OKAY, to STOPPED
     - OKAY, to STOPPED
     - OKAY, to STOPPED, no drain
     - OKAY, to STOPPED, drain cut off

"RUN before spectrum 3" means that the first bin of spectrum 3 has not yet
reached the planes. A second STOP after a STOP that is waiting for the end of
its integration has no further effect and is answered OKAY. A write with none
of bits [2:0] set is answered OKAY and has no effect.

7.2 Accesses in Each State
--------------------------

The outcome of each access in and out of STOPPED is listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Access
     - STOPPED
     - ACQUIRE, RUN or DRAIN
   * - memory write
     - OKAY, written through the strobes
     - SLVERR, ignored
   * - memory read
     - OKAY, data
     - SLVERR, data 0
   * - ``LENGTH`` write of 1 to 16,384
     - OKAY, written
     - SLVERR, ignored
   * - ``LENGTH`` write of 0 or above 16,384
     - SLVERR, unchanged
     - SLVERR, unchanged
   * - ``SHIFT`` or ``RFI_CONTROL`` write, ``RFI_THRESHOLD`` write of 24 to 255
     - OKAY, written
     - SLVERR, ignored
   * - ``RFI_THRESHOLD`` write below 24
     - SLVERR, unchanged
     - SLVERR, unchanged
   * - ``CONTROL`` write
     - section 7.1
     - section 7.1
   * - ``STATUS``, ``ID`` or ``ACCEPTED`` write
     - SLVERR, ignored
     - SLVERR, ignored
   * - register read
     - OKAY, value
     - OKAY, value
   * - ``CONTROL`` read
     - OKAY, 0
     - OKAY, 0
   * - reserved or unmapped address
     - SLVERR, data 0
     - SLVERR, data 0

7.3 Requests That Meet
----------------------

Requests can meet on one address or resource in the cases below, with the
outcome of each.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AXI4-Lite access and data-path read of the window or calibration memory
     - They cannot meet. The AXI4-Lite side reaches the memories only in
       STOPPED, when the data path does not read them.
   * - memory access pending when a drain ends
     - It is judged in the state in which the ``clk`` side acts on it. It is
       either refused with no effect or carried out in full, and either order
       is allowed.
   * - read and write pending when the subordinate chooses (section 5)
     - The write goes first, and a read of the same address returns the new
       value.
   * - write while running or draining
     - Refused as in section 7.2, with no effect on the memory or register.
   * - STOP acting in the cycle in which spectrum 3 reaches the planes
     - Either the immediate stop or the stop after the integration is allowed.
   * - STOP acting in the cycle in which an integration ends at the planes
     - Either that integration or the next one is the last to be drained.
   * - ``sample_sync`` in the cycle in which START acts
     - Acquisition at that sync or at the next one is allowed.
   * - ABORT during a drain
     - The drain stops, and the words delivered are the leading part of the
       normal order.
   * - read and write of one two-port macro address in one cycle
     - Never made by the data path. The two-port wrapper asserts it.
   * - plane read and write
     - They fall on alternate items of the single port.
   * - calibration reads of the two combiners
     - They alternate between the polarizations, one word per cycle.

8 Reset at the Ports
====================

``rst_n`` must be held low for at least 8 ``clk`` cycles (4 ``aclk`` cycles)
with both clocks running. While it is low, and without waiting for a clock
edge, the outputs take the values listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Outputs
     - Value in reset
   * - ``result_valid``, ``result_data``, ``result_tag``
     - 0
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - 0
   * - ``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_rvalid``, ``s_axi_rdata``,
       ``s_axi_rresp``
     - 0

After ``rst_n`` rises, each domain is released on the second rising edge of
its own clock. An AXI4-Lite request may be presented in the first cycle after
``rst_n`` rises. The ready outputs first rise at the fourth rising edge of
``s_axi_aclk`` after ``rst_n`` rises, so a request presented at once is
accepted at the fifth. A transaction in progress when ``rst_n`` falls is
dropped without a response, and the fabric is reset with the block. A memory
write whose response had not been returned leaves the word with either its
old or its new value.

After reset the block is in STOPPED with ``LENGTH`` = 1, ``SHIFT`` = 0x1FF and
``STATUS`` = 0, and the final revision's ``RFI_CONTROL``, ``RFI_THRESHOLD``
and ``ACCEPTED`` take the values of section 6.3. The sample input is ignored
until a START. Memory contents are not changed by reset. There is no way to
reset one domain alone.

9 Register Map Revisions
========================

The register map changed three times. The table below lists each revision
of the map with its ``ID``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - ``ID``
     - Release
     - Change
   * - 0x53504C01
     - 1.0, base
     - First map: ``CONTROL``, ``STATUS``, ``LENGTH``, ``SHIFT``, ``ID`` and
       the two coefficient memories.
   * - 0x53504C02
     - 1.0, final revision
     - ``RFI_CONTROL`` (bit 0), ``RFI_THRESHOLD`` and ``ACCEPTED`` at 0x2020
       to 0x2028.
   * - 0x53504C03
     - 1.4, final revision and its 150 MHz grade
     - ``RFI_CONTROL`` bits [4:1] hold the stream mask.
   * - 0x53504C04
     - 1.5, final revision and its 150 MHz grade
     - ``STATUS`` bits [11:8] hold the flagged streams.

Releases before 1.4 ignore bits [4:1] of a write to ``RFI_CONTROL``. Software
written for the 0x53504C02 map that enables blanking with an all-ones word
would mask every stream on a 0x53504C03 block and so turn blanking off
without notice. Software for the 0x53504C02 map must therefore write 0 to
bits [4:1], and software for the new map writes the mask deliberately and
reads ``ID`` first.

On the 0x53504C03 map ``STATUS`` bits [11:8] always read 0. Software written
for that map reads them as 1 on a 0x53504C04 block once a stream has flagged a
window since START, whether or not blanking is enabled, and they stay 1 after
the block stops. The release 1.5 change needs no write, so every write of
the 0x53504C03 map keeps its meaning. Software that tests single ``STATUS``
fields sees no change. Software that compares the whole word, or a range of
bits that spans [11:8], with a fixed value must mask these bits first.
