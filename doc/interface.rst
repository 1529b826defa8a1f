Interface
=========

Valbonne-RNG takes samples, rate words and the epoch strobe on its west edge, returns search
results and epoch records on a 64-bit valid/ready stream on its east edge, and is controlled
through an AXI4-Lite slave on the east edge. The function behind these ports is given in
:doc:`specification`.

Ports
-----

Ports are listed in the order of the module header. Budgets are the external delays in
functional mode, counted from the mean clock arrival at the registers. In shift mode every port
has 10 ns in and out against the 40 ns clock. Every input is driven by sg13g2_buf_4 and every
output loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 9 10 10 37

   * - Port
     - Dir
     - Bits
     - Edge
     - Clock
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     - south-west corner
     -
     -
     - core clock, 8.51 ns
   * - ``rst_n``
     - in
     - 1
     - south
     - none
     - asynchronous
     - core reset, active low
   * - ``dm_sample0``, ``dm_sample1``
     - in
     - 10 each
     - west
     - ``clk``
     - 3.4 ns
     - sample of channel 0 and 1, two's complement
   * - ``dm_valid0``, ``dm_valid1``
     - in
     - 1 each
     - west
     - ``clk``
     - 3.4 ns
     - the sample of this cycle is valid
   * - ``dm_rate0``, ``dm_rate1``
     - in
     - 32 each
     - west
     - ``clk``
     - 3.4 ns
     - Doppler rate word, two's complement, 2^-32 chip per sample, used with a valid sample
   * - ``dm_epoch``
     - in
     - 1
     - west
     - ``clk``
     - 3.4 ns
     - epoch strobe, one cycle, shared by both channels
   * - ``res_data``
     - out
     - 64
     - east
     - ``clk``
     - 4.3 ns
     - result word
   * - ``res_valid``
     - out
     - 1
     - east
     - ``clk``
     - 4.3 ns
     - ``res_data`` holds a word
   * - ``res_ready``
     - in
     - 1
     - east
     - ``clk``
     - 4.3 ns
     - the receiver takes the word
   * - ``axi_phase``
     - out
     - 1
     - east
     - ``clk``
     - 4.3 ns
     - phase of ``axi_clk``
   * - ``axi_rst_n``
     - in
     - 1
     - east
     - none
     - asynchronous
     - AXI reset, active low
   * - ``s_axi_awaddr``, ``s_axi_awprot``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, in, out
     - 16, 3, 1, 1
     - east
     - ``axi_clk``
     - 8.5 ns
     - write address channel
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - east
     - ``axi_clk``
     - 8.5 ns
     - write data channel
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - east
     - ``axi_clk``
     - 8.5 ns
     - write response channel
   * - ``s_axi_araddr``, ``s_axi_arprot``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, in, out
     - 16, 3, 1, 1
     - east
     - ``axi_clk``
     - 8.5 ns
     - read address channel
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - east
     - ``axi_clk``
     - 8.5 ns
     - read data channel
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     - constant
     - 2.1 ns
     - low in functional mode, high in shift mode
   * - ``scan_in``
     - in
     - 8
     - south
     - ``clk``
     - 2.1 ns
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - ``clk``
     - 2.1 ns
     - scan chain outputs, in functional mode the last register of each chain

``axi_clk`` is made inside the block by dividing ``clk`` by two. It rises at the core edge that
ends a cycle in which ``axi_phase`` is high, so a master on ``clk`` drives and samples the AXI
signals at those edges. ``axi_phase`` toggles every core cycle while the AXI domain runs and is
low while the AXI domain is in reset.

Samples and strobes
-------------------

A sample is captured at every rising edge of ``clk`` at which ``dm_validC`` is high, with the
rate word of the same cycle. The channel uses it only while its enable bit in ``CTRL`` is set. A
sample that comes fewer than three cycles after the previous accepted sample of its channel is
dropped, counted in ``OVERRUNC`` and still advances the NCO. ``dm_epoch`` marks an epoch
boundary in the cycle in which it is high, for both channels. It opens a fold window, applies
pending lags or ends a tracking epoch, depending on the channel's state, and a sample captured
in the same cycle is the first sample after the boundary. While a channel tracks, epoch strobes
must be more than 100 cycles apart.

Registers
---------

Registers are 32 bits at word-aligned byte addresses in a 16-bit space. AxPROT is ignored. A
write whose WSTRB is not 4'hF gets SLVERR and changes nothing, at every address. Addresses not
listed read 0 with OKAY and ignore writes with OKAY. Write-only registers read 0. A write to a
read-only register gets OKAY and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 12 13 8 11 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - by level
     - [31:8] block code 0x524E47, [7:4] speed grade (0 for 117.5 MHz, 1 for 130 MHz), [3:0] mask
       revision of the grade. The 117.5 MHz grade reads 0x524E4701 in its base layers, 0x524E4702
       in the metal revision and 0x524E4703 in ``valbonne_rng_feco``. The 130 MHz grade reads
       0x524E4711.
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [0] channel 0 enable, [1] channel 1 enable, [4] code, 0 for T4B and 1 for T2B
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - [2:0] channel 0 state, [6:4] channel 1 state, [8] search busy, [9] result FIFO full, 32
       words present
   * - 0x000C
     - ``FLAGS``
     - RW1C
     - 0
     - sticky flags, [0] CLAMP0, [1] CLAMP1, [2] OVERRUN0, [3] OVERRUN1, [4] LOWPROMPT0,
       [5] LOWPROMPT1, [6] RECLOST
   * - 0x0010
     - ``ARM``
     - WO
     -
     - [0] arm channel 0, [1] arm channel 1
   * - 0x0014
     - ``WINDOW``
     - RW
     - 1024
     - [22:0] window length in samples, 1 to 2^22
   * - 0x0018
     - ``LOOP``
     - RW
     - 0
     - [15:0] K1, [31:16] K2
   * - 0x001C
     - ``PTHRESH``
     - RW
     - 0
     - [31:0] low-prompt threshold, compared as PTHRESH x 256 with the amplitude average
   * - 0x0020
     - ``NOMINAL0``
     - RW
     - 0
     - [31:0] nominal step of channel 0, 2^-32 chip per sample
   * - 0x0024
     - ``NOMINAL1``
     - RW
     - 0
     - [31:0] nominal step of channel 1
   * - 0x0028
     - ``OVERRUN0``
     - RO
     - 0
     - dropped samples of channel 0, saturating at 2^32 - 1
   * - 0x002C
     - ``OVERRUN1``
     - RO
     - 0
     - dropped samples of channel 1, saturating
   * - 0x0030
     - ``RECLOST``
     - RO
     - 0
     - epoch records dropped whole, saturating
   * - 0x0044
     - ``TIMEL``
     - RW
     - 0
     - [31:0] T[31:0] on read, the low half of a load on write (``valbonne_rng_feco`` only)
   * - 0x0048
     - ``TIMEH``
     - RW
     - 0
     - [15:0] the read latch on read, the write register on write (``valbonne_rng_feco`` only)
   * - 0x0400 to 0x07FC
     - ``TWIDDLE[0..255]``
     - WO
     -
     - entry i at 0x0400 + 4 i, {sin[31:16], cos[15:0]} of the angle 2 pi i / 1024

Bits not listed read 0 and are ignored on write.

Channel state
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Busy
   * - 0
     - idle
     - no
   * - 1
     - clearing the fold banks (320 cycles after an accepted ARM)
     - yes
   * - 2
     - waiting for the epoch strobe that opens the window
     - yes
   * - 3
     - folding, from the strobe that opens the window to edge 8 after its last sample
     - yes
   * - 4
     - queued for search or under search
     - yes
   * - 5
     - lags pending, until the epoch sample
     - yes
   * - 6
     - tracking
     - no

A tracking channel stays in state 6 until it is armed again or reset.

Register rules
~~~~~~~~~~~~~~

* ``ID[3:0]`` is raised by one in every later mask set of a grade, whether a metal revision or a
  functional ECO that changes the base layers. The block code in ``ID[31:8]`` stays the same.
* ``ARM`` arms every channel whose bit is set. If a named channel is busy or disabled, the write
  gets SLVERR and neither channel is armed. A write with both bits clear does nothing and gets
  OKAY. An accepted ARM latches ``WINDOW``, clears the channel's record flags and loop state and
  starts the clear. Software waits for state 2 before the strobe that should open the window.
* ``WINDOW`` accepts 1 to 2^22. Any other written word, also one with bits above 22 set, gets
  SLVERR and leaves the register unchanged.
* ``FLAGS`` bits are set by their events and cleared by writing 1. Writing 0 leaves a bit
  unchanged.
* ``TWIDDLE`` writes get SLVERR and change nothing while a channel is queued or under search,
  that is, when taken from the edge after a channel enters state 4 to the edge after its sixth
  search result enters the FIFO. Software loads the standard table, round(32767 sin) and
  round(32767 cos) of 2 pi i / 1024, before the first search.
* ``NOMINALC`` is used at every sample, ``CTRL[4]`` at every tracked sample, and ``LOOP`` and
  ``PTHRESH`` at every epoch. Clearing a channel's enable makes it ignore samples but keeps its
  work.
* A ``CTRL`` or ``NOMINALC`` write applies to every sample captured from the second edge after
  its taking edge. A sample captured at the taking edge or the next may see either value. If
  ``CTRL[4]`` is written within 100 cycles after a strobe of a tracking channel, that epoch's D
  may use either code's gain.
* A ``LOOP`` or ``PTHRESH`` write taken within 100 cycles after a strobe of a tracking channel
  applies to that epoch or to the next, each of K1, K2 and ``PTHRESH`` on its own.
* A read taken at an edge returns the value before that edge. Events change the registers at
  these edges:

  .. list-table::
     :header-rows: 1
     :widths: 45 55

     * - Event
       - Register changes at
     * - sample dropped (``OVERRUNC`` count)
       - the edge after the capture of the dropped sample
     * - sample dropped or step clamped (``FLAGS`` CLAMPC and OVERRUNC)
       - the second edge after the capture of the sample
     * - low prompt or record dropped (``FLAGS`` LOWPROMPTC, ``FLAGS[6]``, ``RECLOST``)
       - the 70th edge after the capture of the strobe that ends the epoch, or earlier
     * - ``STATUS`` state 1, for 320 cycles
       - the edge after the ARM's taking edge
     * - ``STATUS`` state 3
       - the edge after the strobe that opens the window
     * - ``STATUS`` state 4
       - edge 8 after the window's last sample
     * - ``STATUS`` state 5
       - the second edge after the sixth search result enters the FIFO
     * - ``STATUS[8]`` set
       - the second edge after a channel enters state 4, or the first if the channel enters
         state 4 between the edge at which ``STATUS[8]`` is cleared or an accepted ``TWIDDLE``
         write is taken and 14 edges after it, both included, while the search engine's clock
         gate is still open
     * - ``STATUS[8]`` cleared
       - the edge after the sixth search result enters the FIFO, unless another channel is then
         queued or under search
     * - ``STATUS`` state 6
       - the edge after the epoch sample

AXI transfers
~~~~~~~~~~~~~

The slave takes AW and W in either order or together, and performs the write when it holds
both. It keeps one write and one read outstanding, so AWREADY and WREADY stay low from the
acceptance of a write until its B handshake completes, and ARREADY stays low from the
acceptance of a read until its R handshake completes. BVALID with BRESP, and RVALID with RDATA
and RRESP, hold until the master takes them. Responses are OKAY (2'b00) or SLVERR (2'b10).

The register file takes every access at one rising edge of ``clk``, the taking edge. It is the
third core edge after the ``axi_clk`` edge of the AR handshake, or of the later of the AW and W
handshakes, and one core cycle before the ``axi_clk`` edge at which RVALID or BVALID rises. A
read and a write can be taken at the same edge, because the slave keeps one of each outstanding.

Time registers
~~~~~~~~~~~~~~

On ``valbonne_rng_feco`` software reads and loads the time count T (:doc:`specification`, Time
tags) through ``TIMEL`` and ``TIMEH``. Reads and writes use separate registers: a 16-bit read
latch holds the high half of T for ``TIMEH`` reads, and a 16-bit write register holds the high
half of a load for ``TIMEL`` writes. A read therefore cannot disturb a load in progress. Both are
0 after a core reset, and the write register keeps its value after a load. On every other level
0x0044 and 0x0048 are unmapped, and the addresses 0x0034, 0x0038 and 0x0040 stay unmapped on every
level.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Access
     - Effect at the taking edge
   * - ``TIMEL`` read
     - Returns T[31:0] of the cycle that ends at the taking edge, and loads T[47:32] of that cycle
       into the read latch.
   * - ``TIMEH`` read
     - Returns {16'h0000, read latch}, with the latch as it stands before the taking edge.
   * - ``TIMEH`` write
     - Sets the write register to WDATA[15:0]. WDATA[31:16] are ignored.
   * - ``TIMEL`` write
     - Loads T with V = {write register, WDATA[31:0]}. T is V in the cycle begun by the taking
       edge, the loading cycle, and V + 1 in the next.

To set the count, software writes ``TIMEH`` with the high half and then ``TIMEL`` with the low
half, and T takes the value in the loading cycle of the ``TIMEL`` write. A ``TIMEL`` read between
the two writes does not change the loaded value. To read the count, software reads ``TIMEL`` and
then ``TIMEH``. Both halves then come from the same cycle, so the value cannot tear at a carry
into T[32]. Two readers must not interleave their pairs of reads, because every ``TIMEL`` read
replaces the read latch.

Result stream
-------------

A word moves at a rising edge of ``clk`` at which ``res_valid`` and ``res_ready`` are both high.
While ``res_valid`` is high and ``res_ready`` low, ``res_data`` holds its value and ``res_valid``
stays high. Words leave in the order in which they entered the 32-word FIFO. The five words of
an epoch record are consecutive in the stream, with no other word between them. A channel's six
search results come in the order k = 5, 4, 3, 2, 1, 0.

Every word begins with a header. Unused bits are 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:60]
     - type, 4'h1 for a search result, 4'h2 for an epoch record word
   * - [59]
     - channel
   * - [58:56]
     - component k of a search result, or the index 0 to 4 of a record word

Search result
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [55:50]
     - shift s of the scan, 6-bit two's complement
   * - [47:40]
     - lag tau, 0 to N - 1, in bins (1/8 chip) by which the received component leads the NCO
   * - [31:0]
     - peak Re r[tau], sign-extended

Epoch record
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Index
     - Bits
     - Field
   * - 0
     - [55:40]
     - time tag T[15:0] of the strobe's cycle
   * - 0
     - [39:0]
     - E, early correlation of the epoch
   * - 1
     - [55:40]
     - time tag T[31:16]
   * - 1
     - [39:0]
     - P, prompt correlation
   * - 2
     - [55:40]
     - time tag T[47:32]
   * - 2
     - [39:0]
     - L, late correlation
   * - 3
     - [53:32]
     - chip counters at the epoch sample, {n5[4:0], n4[4:0], n3[3:0], n2[3:0], n1[2:0], n0[0]}
   * - 3
     - [31:0]
     - D, discriminator in 2^-24 chip
   * - 4
     - [55:48]
     - sequence number, records formed since tracking started, modulo 256, from 0
   * - 4
     - [47:40]
     - flags, [42] low prompt in this epoch, [41] clamp since ARM, [40] overrun since ARM
   * - 4
     - [31:0]
     - NCO fraction F at the epoch sample

The counters and the fraction are those at the epoch sample before its step, which is also the
NCO state in the strobe's cycle. The clamp and overrun bits cover every event from the last
accepted ARM to the sample before the strobe. The strobe's own sample counts in the next
record. The time tag is present on ``valbonne_rng_feco`` alone, and its bits read 0 on every
other level.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Twiddle write while a search runs or a channel is queued
     - SLVERR, the table is unchanged. A twiddle write accepted while the engine is idle lands
       before any search reads the table.
   * - ARM of a busy channel, or of a disabled one
     - SLVERR, no channel is armed and nothing changes, also when the other named channel is
       free.
   * - ARM of a tracking channel
     - Accepted. Tracking stops, the loop correction returns to 0 and the channel clears. A
       strobe captured up to the ARM's taking edge ends its epoch, and that record is sent, or
       dropped for room, as usual. A strobe captured after the taking edge finds the channel
       clearing.
   * - Epoch strobe while a channel clears
     - Ignored by that channel. The window opens at the first strobe in state 2.
   * - Epoch strobe in the cycle in which the sixth search result of a channel enters the FIFO
     - The order is free. The lags are applied at this strobe or the next one.
   * - AW before W, W before AW, or both together
     - The write is performed when both have arrived, and B follows. The outcome is the same in
       all three orders.
   * - Read and write of one register other than ``TIMEL`` in the same cycle of ``rng_regs``
     - The order is free. The read returns the old or the new value, and the write takes
       effect.
   * - ``TIMEL`` read and ``TIMEL`` write taken at the same edge
     - The read returns T[31:0] before the load, and the read latch takes T[47:32] before the
       load. T is loaded.
   * - ``TIMEL`` read and ``TIMEH`` write taken at the same edge
     - Both take effect. The read latch takes T[47:32] of the cycle before the edge, and the write
       register takes the written value.
   * - ``TIMEH`` read and a ``TIMEL`` or ``TIMEH`` write taken at the same edge
     - The read returns the read latch as it stood before the edge, and the write takes effect.
   * - Epoch strobe captured at the taking edge of a ``TIMEL`` write
     - The strobe's cycle is the loading cycle, and the record carries the loaded value V. A
       strobe captured one edge earlier carries the count before the load.
   * - Flag event and a write of 1 to the same ``FLAGS`` bit in the same cycle
     - The flag stays set.
   * - Counter event and a read of the counter in the same cycle
     - The order is free. The read returns the old or the new count.
   * - Epoch record offered with fewer than five FIFO words free beyond those already reserved
     - The record is dropped whole, ``RECLOST`` counts it and ``FLAGS[6]`` is set. Its
       sequence number is used up. No part of it appears on the stream.
   * - Both channels queued for search less than three cycles apart
     - The order is free. Either channel's six searches may come first, and the other's follow
       back to back. Otherwise the channel queued first is searched first.
   * - Search result with the FIFO full
     - The result waits and the engine stalls. No search result is ever dropped.
   * - Records of both channels offered in the same cycle
     - Channel 0's record is taken first, then channel 1's if five words are still free.
   * - Search result and a record offered in the same cycle
     - The order is free. The record is dropped only if fewer than five words remain free
       after the result.
   * - Valid samples of one channel closer than three cycles
     - The later sample is dropped, ``OVERRUNC`` counts it and ``FLAGS`` sets OVERRUNC. The NCO
       still advances by its step.
   * - Loop correction that pushes the step out of 0 to 2^32 - 1
     - The step is clamped to the nearer end and ``FLAGS`` sets CLAMPC.
   * - Amplitude average below PTHRESH x 256, or 0 as after an empty first epoch
     - D is 0, the record's low-prompt bit and ``FLAGS`` LOWPROMPTC are set, and the loop takes
       D = 0.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Seen at the ports
   * - ``rst_n`` low, core domain alone
     - With e1 the first rising edge of ``clk`` at which ``rst_n`` is low, AWREADY, WREADY and
       ARREADY fall at the first ``axi_clk`` edge after e2, which is e3 or e4, and a handshake at
       that edge is still taken. They stay low until the core domain is released. A transfer
       accepted but not answered is answered with SLVERR, read data 0, and BVALID or RVALID then
       waits for its ready as usual. A write counts as accepted from its first handshake, of AW
       or W. One that the core reset meets before both are taken gets SLVERR once the other
       arrives after the release, and changes nothing. ``res_valid`` is low
       throughout, and words in the FIFO are lost. ``axi_clk`` and ``axi_phase`` keep running.
   * - after ``rst_n`` rises
     - Every register reads its reset value, both channels are in state 0, and the FIFO is
       empty. The twiddle table keeps its entries. A transfer presented in the first cycle
       after the release waits for READY and then completes normally.
   * - ``axi_rst_n`` low, AXI domain alone
     - Any transfer in progress ends without a response, BVALID and RVALID fall, and
       ``axi_phase`` stops low. A write that reached the register file before the reset took
       effect is kept. The result stream, folding, searching and tracking go on.
   * - after ``axi_rst_n`` rises
     - ``axi_phase`` toggles again, the registers hold the values they had, and a transfer
       presented in the first cycle after the release waits for READY and then completes
       normally.

In both cases no port accepts a transfer while the logic behind it is in reset. With
``test_mode`` high the resets act directly on the registers, without the synchronizers.
